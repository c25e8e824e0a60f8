// ============================================================================
// imb_lane.sv : correlator lane of one chain and one code
// ============================================================================

module imb_lane
  import imb_pkg::*;
#(
  parameter int LAGS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear_active,
  input  logic                      scan_en,

  // Ingress feed register of the lane's group
  input  logic                      sample_valid,
  input  logic [5:0]                sample_beat,
  input  logic [4*SAMPLE_W-1:0]     sample_data,
  input  logic [2*SNAP_W-1:0]       sample_sum,
  input  logic [2*SNAP_W-1:0]       sample_diff,
  input  logic                      slot_start,
  input  logic                      slot_active,

  // Configuration of this lane, latched at slot start
  input  logic                      cfg_enable,
  input  logic [CHIPS-1:0]          cfg_code,
  input  logic [OFFSET_W-1:0]       cfg_offset,
  output logic                      enabled,

  // Closed-window sums, lag l at [2*SNAP_W*l +: 2*SNAP_W]
  output logic [LAGS*2*SNAP_W-1:0]  snapshot
);

  localparam int COUNT_W = $clog2(CHIPS / 2);

  logic flush;

  assign flush = rst | clear_active;

  // Lane clock
  // Every gate and flop of the lane hangs on this gate, which runs for a
  // flush, a slot start and an enabled lane's open slot. A disabled lane then
  // keeps the tree below it still, down to its last gate.
  logic lane_enable;
  logic lane_clk;

  imb_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (flush | slot_start | (lane_enable & slot_active)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Slot configuration
  // --------------------------------------------------------------------------

  logic [OFFSET_W-1:0] offset;
  logic                config_clk;

  imb_clock_gate u_config_gate (
    .clk         (lane_clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    lane_enable <= cfg_enable;
    offset      <= cfg_offset;
  end

  logic beat;

  assign beat    = sample_valid & lane_enable;
  assign enabled = lane_enable;

  // --------------------------------------------------------------------------
  // Sample copy
  // --------------------------------------------------------------------------

  logic                  copy_clk;
  logic [4*SAMPLE_W-1:0] samples;
  logic [2*SNAP_W-1:0]   samples_sum;
  logic [2*SNAP_W-1:0]   samples_diff;

  imb_clock_gate u_copy_gate (
    .clk         (lane_clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    samples      <= sample_data;
    samples_sum  <= sample_sum;
    samples_diff <= sample_diff;
  end

  // Beat flags of the copy stage
  logic copy_valid;
  logic rotate_pending;
  logic window_active;

  always_ff @(posedge lane_clk) begin
    if (flush) begin
      copy_valid     <= 1'b0;
      rotate_pending <= 1'b0;
    end
    else begin
      copy_valid     <= beat;
      rotate_pending <= window_active;
    end
  end

  // --------------------------------------------------------------------------
  // Code register
  // --------------------------------------------------------------------------

  // The code rotates by two chips for each beat of the lag-0 window and is
  // back in place after the window's 32 beats. It turns one cycle after the
  // beat, so a beat that follows at once reads the next two chips.
  logic             code_enable;
  logic             code_clk;
  logic [CHIPS-1:0] code;
  logic [1:0]       chips_now;

  assign code_enable = slot_start | rotate_pending;

  imb_clock_gate u_code_gate (
    .clk         (lane_clk),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // A new slot starts after the last rotation of the previous one, so the
  // local flag can pick the source.
  always_ff @(posedge code_clk) begin
    if (rotate_pending) begin
      code <= {code[1:0], code[CHIPS-1:2]};
    end
    else begin
      code <= cfg_code;
    end
  end

  assign chips_now = rotate_pending ? code[3:2] : code[1:0];

  // --------------------------------------------------------------------------
  // Chip sequencer
  // --------------------------------------------------------------------------

  // The lag-0 window opens at beat o/2 of each field and runs for 32 beats.
  // Later lags take the same chip stream delayed by one sample per lag, so
  // the windows of two fields follow each other without overlap.
  logic               running;
  logic [COUNT_W-1:0] chip_pair;
  logic               start_beat;
  logic [COUNT_W-1:0] pair_index;
  logic               window_end;

  assign start_beat    = sample_beat == {3'b000, offset[OFFSET_W-1:1]};
  assign window_active = beat & (start_beat | running);
  assign pair_index    = start_beat ? '0 : chip_pair;
  assign window_end    = window_active & (&pair_index);

  // An odd offset starts the window on a high sample, so the low sample takes
  // the chip held from the previous beat.
  logic held_chip;
  logic held_valid;
  logic held_last;
  logic lo_chip;
  logic lo_valid;
  logic lo_last;
  logic hi_chip;
  logic hi_valid;
  logic hi_last;

  always_comb begin
    if (offset[0]) begin
      lo_chip  = held_chip;
      lo_valid = held_valid;
      lo_last  = held_last;
      hi_chip  = chips_now[0];
      hi_valid = window_active;
      hi_last  = 1'b0;
    end
    else begin
      lo_chip  = chips_now[0];
      lo_valid = window_active;
      lo_last  = 1'b0;
      hi_chip  = chips_now[1];
      hi_valid = window_active;
      hi_last  = window_end;
    end
  end

  // Chip stream of the beat: entry 0 the high sample, entry 1 the low one and
  // entries 2 and up the samples of earlier beats, one entry per lag of delay
  logic [LAGS:0]   stream_chip;
  logic [LAGS:0]   stream_valid;
  logic [LAGS:0]   stream_last;
  logic [LAGS-2:0] history_chip;
  logic [LAGS-2:0] history_valid;
  logic [LAGS-2:0] history_last;

  assign stream_chip  = {history_chip, lo_chip, hi_chip};
  assign stream_valid = {history_valid, lo_valid, hi_valid};
  assign stream_last  = {history_last, lo_last, hi_last};

  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = flush | beat;

  imb_clock_gate u_sequence_gate (
    .clk         (lane_clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (flush) begin
      running       <= 1'b0;
      held_valid    <= 1'b0;
      held_last     <= 1'b0;
      history_valid <= '0;
      history_last  <= '0;
    end
    else begin
      running       <= window_active & ~window_end;
      held_valid    <= window_active;
      held_last     <= window_end;
      history_valid <= stream_valid[LAGS-2:0];
      history_last  <= stream_last[LAGS-2:0];
    end
  end

  always_ff @(posedge sequence_clk) begin
    chip_pair    <= pair_index + 1'b1;
    held_chip    <= chips_now[1];
    history_chip <= stream_chip[LAGS-2:0];
  end

  // --------------------------------------------------------------------------
  // Lags
  // --------------------------------------------------------------------------

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    imb_lag u_lag (
      .clk          (lane_clk),
      .flush        (flush),
      .scan_en      (scan_en),
      .beat         (beat),
      .lo_chip      (stream_chip[lag+1]),
      .lo_in_window (stream_valid[lag+1]),
      .lo_last      (stream_last[lag+1]),
      .hi_chip      (stream_chip[lag]),
      .hi_in_window (stream_valid[lag]),
      .hi_last      (stream_last[lag]),
      .copy_valid   (copy_valid),
      .sample_lo    (samples[2*SAMPLE_W-1:0]),
      .sample_hi    (samples[4*SAMPLE_W-1:2*SAMPLE_W]),
      .sample_sum   (samples_sum),
      .sample_diff  (samples_diff),
      .snapshot     (snapshot[2*SNAP_W*lag +: 2*SNAP_W])
    );
  end

endmodule
