# ase_top: slot distributor, register port, weight loader and merge around four partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                      # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.0                  # share of the 3% rail budget at the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.512               # a crossing or asynchronous input is bounded by one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.512                  # 64 x 2.08 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["rej_*"]
modes = ["func"]
input_ns = [0.0, 3.4]              # rej_ready
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.0]              # rec_ready
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "event_step_margin_cycles"
value = "150 + 30 * (8 - bench_mac_lanes) - bench_event_step_cycles"
min = 0

[[goal]]
figure = "reject_latency_margin_cycles"
value = "190 + 30 * (8 - bench_mac_lanes) - bench_reject_latency_cycles"
min = 0

[[goal]]
figure = "events_per_sample_margin"
value = "bench_events_per_sample - bench_mac_lanes / 8"
min = 0

[[goal]]
figure = "bench_sample_overruns"
max = 0

[[goal]]
figure = "die_area_um2"
max = 5750000                      # 5:1 strip on four partitions at 52% starting utilization
