// =============================================================================
// ase_gate_check.sv : open clock gate check in test mode
// =============================================================================

package ase_gate_check_pkg;

  bit     session;
  int     gates;
  int     gates_checked;
  longint edges_checked;
  int     misses;

endpackage

// =============================================================================
// Gate
// =============================================================================
// Checked against the top's test_mode pin and not the wrapper's test_enable
// input, so a gate wired to the wrong test enable is caught as well.

module ase_gate_check (
    input logic clk,
    input logic gclk
);

  import ase_gate_check_pkg::*;

  int rises;
  int rises_at_fall;
  bit open_at_fall;
  bit checked;

  initial gates++;

  always @(posedge gclk)
    rises++;

  // The cell's latch follows its enables while clk is low, so a rising edge
  // is due at gclk when test_mode was high from the falling edge before.
  always @(negedge clk) begin
    if (open_at_fall && session) begin
      edges_checked++;
      if (!checked)
        gates_checked++;
      checked = 1'b1;
      if (rises == rises_at_fall) begin
        misses++;
        if (misses <= 10)
          $display("ERROR time %0t: %m: a clock edge in test mode did not reach gclk", $time);
        if (misses == 1)
          $display("BENCH FAIL");
      end
    end
    open_at_fall = session;
    rises_at_fall = rises;
  end

endmodule

// =============================================================================
// Test mode pin
// =============================================================================

module ase_gate_check_session (
    input logic test_mode
);

  import ase_gate_check_pkg::*;

  initial session = 1'b0;

  always @(posedge test_mode) begin
    session = 1'b1;
    $display("NOTE clock gate check on at %0t with %0d gates bound", $time, gates);
  end

  // A gate whose clock never ran in the session is a miss too
  always @(negedge test_mode) begin
    session = 1'b0;
    $display("NOTE clock gates: %0d bound, %0d checked, %0d edges in test mode, %0d missed",
             gates, gates_checked, edges_checked, misses);
    if (gates == 0 || (gates_checked != gates && misses == 0)) begin
      misses++;
      $display("ERROR %0d of %0d clock gates saw no clock edge in test mode", gates - gates_checked, gates);
      $display("BENCH FAIL");
    end
  end

endmodule

// Binds reach inside the design, which the sign-off bench must not do, so
// only make sim builds this file.
bind ase_clock_gate ase_gate_check u_gate_check (
    .clk  (clk),
    .gclk (gclk)
);

bind ase_top ase_gate_check_session u_gate_check_session (
    .test_mode (test_mode)
);
