// ============================================================================
// imb_lag.sv : I and Q accumulators of one correlator lag
// ============================================================================

module imb_lag
  import imb_pkg::*;
(
  input  logic                   clk,
  input  logic                   flush,
  input  logic                   scan_en,

  // Chips of this lag for the beat entering the lane copy
  input  logic                   beat,
  input  logic                   lo_chip,
  input  logic                   lo_in_window,
  input  logic                   lo_last,
  input  logic                   hi_chip,
  input  logic                   hi_in_window,
  input  logic                   hi_last,

  // Lane copy of that beat one cycle later, each value {Q, I}
  input  logic                   copy_valid,
  input  logic [2*SAMPLE_W-1:0]  sample_lo,
  input  logic [2*SAMPLE_W-1:0]  sample_hi,
  input  logic [2*SNAP_W-1:0]    sample_sum,
  input  logic [2*SNAP_W-1:0]    sample_diff,

  // Sums of the last closed window, {Q, I}
  output logic [2*SNAP_W-1:0]    snapshot
);

  // --------------------------------------------------------------------------
  // Chip decode, one cycle ahead of the sums
  // --------------------------------------------------------------------------

  // Two samples under chips of equal sign add as +-(lo + hi), and under
  // chips of opposite sign as +-(lo - hi), so one operand enters the sum.
  // A negative term is inverted and its +1 enters as the adder's carry. A
  // window that closes on the low sample leaves the high sample to open the
  // next window.
  logic lo_close_next;
  logic hi_add_next;
  logic negate_next;

  assign lo_close_next = lo_in_window & lo_last;
  assign hi_add_next   = hi_in_window & ~lo_close_next;
  assign negate_next   = lo_in_window ? ~lo_chip : ~hi_chip;

  // Decoded controls, cleared after their beat
  logic select_sum;
  logic select_diff;
  logic select_lo;
  logic select_hi;
  logic term_carry;
  logic lo_close;
  logic hi_close;
  logic opener_use;
  logic opener_negative;
  logic control_enable;
  logic control_clk;

  assign control_enable = flush | beat | copy_valid;

  imb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (flush | ~beat) begin
      select_sum      <= 1'b0;
      select_diff     <= 1'b0;
      select_lo       <= 1'b0;
      select_hi       <= 1'b0;
      term_carry      <= 1'b0;
      lo_close        <= 1'b0;
      hi_close        <= 1'b0;
      opener_use      <= 1'b0;
      opener_negative <= 1'b0;
    end
    else begin
      select_sum      <= lo_in_window & hi_add_next & (lo_chip == hi_chip);
      select_diff     <= lo_in_window & hi_add_next & (lo_chip != hi_chip);
      select_lo       <= lo_in_window & ~hi_add_next;
      select_hi       <= hi_add_next & ~lo_in_window;
      term_carry      <= (lo_in_window | hi_add_next) & negate_next;
      lo_close        <= lo_close_next;
      hi_close        <= hi_in_window & hi_last;
      opener_use      <= lo_close_next & hi_in_window;
      opener_negative <= ~hi_chip;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators, part 0 I and part 1 Q
  // --------------------------------------------------------------------------

  // The term enters the adder as its only carry. An opener is loaded already
  // negated, since a second carry into the sum would lengthen the
  // accumulator loop, which sets the lanes' clock at 625 ps.
  logic [ACC_W-1:0] acc [2];
  logic [ACC_W-1:0] acc_next [2];
  logic [ACC_W-1:0] sum [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [SAMPLE_W-1:0] lo;
    logic [SAMPLE_W-1:0] hi;
    logic [SNAP_W-1:0]   pair_sum;
    logic [SNAP_W-1:0]   pair_diff;
    logic [SNAP_W-1:0]   chosen;
    logic [ACC_W-1:0]    term;
    logic [ACC_W-1:0]    hi_wide;
    logic [ACC_W-1:0]    opener;

    assign lo        = sample_lo[SAMPLE_W*part +: SAMPLE_W];
    assign hi        = sample_hi[SAMPLE_W*part +: SAMPLE_W];
    assign pair_sum  = sample_sum[SNAP_W*part +: SNAP_W];
    assign pair_diff = sample_diff[SNAP_W*part +: SNAP_W];

    assign chosen = ({SNAP_W{select_sum}} & pair_sum)
                  | ({SNAP_W{select_diff}} & pair_diff)
                  | ({SNAP_W{select_lo}} & {lo[SAMPLE_W-1], lo})
                  | ({SNAP_W{select_hi}} & {hi[SAMPLE_W-1], hi});

    assign term    = {{(ACC_W-SNAP_W){chosen[SNAP_W-1]}}, chosen} ^ {ACC_W{term_carry}};
    assign hi_wide = {{(ACC_W-SAMPLE_W){hi[SAMPLE_W-1]}}, hi};
    assign opener  = {ACC_W{opener_use}} & (opener_negative ? -hi_wide : hi_wide);

    assign sum[part] = acc[part] + term + ACC_W'(term_carry);

    always_comb begin
      acc_next[part] = sum[part];
      if (lo_close) begin
        acc_next[part] = opener;
      end
      else if (hi_close) begin
        acc_next[part] = '0;
      end
    end
  end

  logic acc_enable;
  logic acc_clk;

  assign acc_enable = flush | select_sum | select_diff | select_lo | select_hi;

  imb_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (flush) begin
      acc[0] <= '0;
      acc[1] <= '0;
    end
    else begin
      acc[0] <= acc_next[0];
      acc[1] <= acc_next[1];
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot of the closing window, sums shifted right by 6
  // --------------------------------------------------------------------------

  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = lo_close | hi_close;

  imb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {sum[1][ACC_W-1:ACC_W-SNAP_W], sum[0][ACC_W-1:ACC_W-SNAP_W]};
  end

endmodule
