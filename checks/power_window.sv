// ============================================================================
// power_window.sv : measurement window around a testbench run
// ============================================================================

`timescale 1ns / 1ps

module power_window;

  imb_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  // The window opens on an accepted beat, so that the idle and loaded runs
  // are measured alike after their set-up writes.
  int start_beat = 128;
  int length     = 1024;
  bit stop       = 1'b0;

  int  beats        = 0;
  int  cycles       = 0;
  int  field_starts = 0;
  int  updates      = 0;
  bit  opened       = 1'b0;
  bit  closed       = 1'b0;
  real open_ns      = 0.0;

  initial begin
    void'($value$plusargs("window_start_beat=%d", start_beat));
    void'($value$plusargs("window_cycles=%d", length));
    stop = $test$plusargs("window_stop");
  end

  // Counts
  always @(posedge bench.core_clk) begin
    if (opened && !closed) begin
      cycles = cycles + 1;
      if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
        if (bench.s_axis_tuser[0] === 1'b1)
          field_starts = field_starts + 1;
      end
      if (bench.upd_valid === 1'b1 && bench.upd_ready === 1'b1)
        updates = updates + 1;
      if (cycles == length) begin
        closed = 1'b1;
        $display("WINDOW close_ns %0.3f cycles %0d field_starts %0d updates %0d",
                 $realtime, cycles, field_starts, updates);
        if (stop)
          $finish;
      end
    end

    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1)
      beats = beats + 1;
    if (!opened && beats == start_beat) begin
      opened  = 1'b1;
      open_ns = $realtime;
      $display("WINDOW open_ns %0.3f", open_ns);
    end
  end

  final begin
    if (!closed)
      $display("WINDOW incomplete after %0d of %0d cycles", cycles, length);
  end

endmodule
