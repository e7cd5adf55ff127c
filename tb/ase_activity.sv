// =============================================================================
// ase_activity.sv : value dump of the workload's steady phase
// =============================================================================

module ase_activity;

  string path = "activity.vcd";

  // The simulator ignores $dumpoff, so the dump starts with the steady phase
  // and the run stops at its end. Nothing after the steady phase is checked.
  initial begin
    void'($value$plusargs("activity_vcd=%s", path));
    wait (ase_tb.steady_active);
    $display("NOTE activity dump from %0t ps to %s", $time, path);
    $dumpfile(path);
    $dumpvars(0, ase_tb.dut);
    wait (!ase_tb.steady_active);
    $display("NOTE activity dump ends at %0t ps", $time);
    $dumpflush;
    $display("ACTIVITY DONE");
    $finish;
  end

endmodule

bind ase_tb ase_activity u_activity ();
