// ============================================================================
// xcheck_forced_x.sv : four-state check with an unknown update valid
// ============================================================================

`timescale 1ns / 1ps

module xcheck_forced_x;

  xcheck_tb bench ();

  // Unknown for a few cycles once both resets have acted
  initial begin
    wait (bench.core_checked && bench.cfg_checked);
    repeat (50) @(negedge bench.core_clk);
    force bench.dut.upd_valid = 1'bx;
    repeat (3) @(negedge bench.core_clk);
    release bench.dut.upd_valid;
  end

endmodule
