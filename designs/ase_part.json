{
  "top": "ase_part",
  "files": [
    "rtl/ase_sram.sv",
    "rtl/ase_clock_gate.sv",
    "rtl/ase_intake.sv",
    "rtl/ase_channel_state.sv",
    "rtl/ase_calibration.sv",
    "rtl/ase_normalizer.sv",
    "rtl/ase_event_detector.sv",
    "rtl/ase_feature_builder.sv",
    "rtl/ase_front_end.sv",
    "rtl/ase_feature_queue.sv",
    "rtl/ase_mac_lane.sv",
    "rtl/ase_gate_unit.sv",
    "rtl/ase_classifier.sv",
    "rtl/ase_decision.sv",
    "rtl/ase_part_control.sv",
    "rtl/ase_reset_stage.sv",
    "rtl/ase_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.512,
      "target_ns": 7.512
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ase_tb",
    "files": [
      "rtl/ase_sync.sv",
      "rtl/ase_reset_sync.sv",
      "rtl/ase_scan_stage.sv",
      "rtl/ase_reg_port.sv",
      "rtl/ase_cfg_bus.sv",
      "rtl/ase_top_control.sv",
      "rtl/ase_weight_loader.sv",
      "rtl/ase_slot_distributor.sv",
      "rtl/ase_merge_path.sv",
      "rtl/ase_record_select.sv",
      "rtl/ase_merge.sv",
      "rtl/ase_top.sv",
      "tb/ase_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=long +seed=2",
      "+test=frontend +seed=3",
      "+test=backpressure +seed=4",
      "+test=images +seed=5",
      "+test=resets_core +seed=6",
      "+test=resets_reg +seed=7",
      "+test=resets_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=test_mode +seed=9",
      "+test=arbitration +seed=10",
      "+test=stall +seed=11",
      "+test=decision_edge +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ase_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ase_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
