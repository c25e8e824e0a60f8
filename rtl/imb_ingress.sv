// ============================================================================
// imb_ingress.sv : sample stream slave with slot and field tracking
// ============================================================================

module imb_ingress
  import imb_pkg::*;
#(
  parameter int LAGS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Sample stream
  input  logic [TDATA_W-1:0]          s_axis_tdata,
  input  logic [TUSER_W-1:0]          s_axis_tuser,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  // Core state
  input  logic                        cfg_rst_core,
  input  logic                        clear_active,
  input  logic                        slot_drained,
  input  logic                        snapshot_hold,
  input  logic                        held_clear,

  // Lane groups with an enabled lane, four lanes of one chain each
  input  logic [FEED_GROUPS-1:0]      group_enable,

  // Beats to the lanes, one cycle after slot_start, one copy per group
  output logic                        sample_valid,
  output logic [5:0]                  sample_beat,
  output logic [FEED_GROUPS*4*SAMPLE_W-1:0]  sample_data,
  output logic [FEED_GROUPS*2*SNAP_W-1:0]    sample_sum,
  output logic [FEED_GROUPS*2*SNAP_W-1:0]    sample_diff,

  // Slot and field events
  output logic                        slot_start,
  output logic                        field_start,
  output logic [FIELD_W-1:0]          field_index,
  output logic [CHAINS*BEAM_W-1:0]    rx_beam,
  output logic                        field_close,
  output logic                        slot_active,
  output logic                        sample_held,
  output logic [15:0]                 framing_errors
);

  localparam int BEAT_W      = 6;
  localparam int CLOSE_W     = 4;
  localparam int CLOSE_BEAT  = close_beat(LAGS);
  localparam int FIELD_BEATS = 32;
  localparam int CHAIN_BITS  = TDATA_W / CHAINS;

  // The first window of a newer field can close on its beat 31.
  localparam int HOLD_BEAT   = FIELD_BEATS - 1;

  logic flush;

  assign flush = rst | clear_active;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic               slot_open;
  logic               draining;
  logic               drained;
  logic               closing;
  logic [BEAT_W-1:0]  beat;
  logic               close_pending;
  logic [CLOSE_W-1:0] close_at;

  // Decisions for the next beat, from registers only
  logic [BEAT_W-1:0]  beat_next;
  logic               start_allowed;
  logic               too_early;
  logic               last_beat;
  logic               previous_close;
  logic               hold_now;
  logic               hold_after;

  assign beat_next      = beat + 1'b1;
  assign start_allowed  = slot_open & ~closing & ~cfg_rst_core & (beat_next >= BEAT_W'(FIELD_BEATS));
  assign too_early      = slot_open & (beat_next < BEAT_W'(FIELD_BEATS));
  assign last_beat      = slot_open & (beat_next == BEAT_W'(CLOSE_BEAT));
  assign previous_close = slot_open & close_pending & (beat_next == BEAT_W'(close_at));
  assign hold_now       = beat >= BEAT_W'(HOLD_BEAT - 1);
  assign hold_after     = beat_next >= BEAT_W'(HOLD_BEAT - 1);

  // Beat events
  logic accept;
  logic marked;
  logic slot_begin;
  logic field_begin;
  logic framing;
  logic slot_end;
  logic close_now;
  logic load;
  logic port_load;

  assign accept      = s_axis_tvalid & s_axis_tready;
  assign marked      = s_axis_tuser[0];
  assign slot_begin  = accept & marked & ~slot_open;
  assign field_begin = slot_begin | (accept & marked & start_allowed);
  assign framing     = accept & marked & too_early;
  assign slot_end    = accept & last_beat & ~(marked & start_allowed);
  assign close_now   = accept & (last_beat | previous_close);
  assign load        = accept & (slot_open | marked);
  assign port_load   = s_axis_tvalid & (slot_open | marked);

  // Next state
  logic slot_open_next;
  logic draining_next;
  logic closing_next;
  logic close_pending_next;
  logic hold_next;
  logic ready_next;

  assign slot_open_next     = slot_begin | (slot_open & ~slot_end);
  assign draining_next      = slot_end | (draining & ~drained);
  assign closing_next       = slot_open_next & (closing | cfg_rst_core);
  assign close_pending_next = (field_begin & ~slot_begin & ~last_beat) | (close_pending & ~(accept & previous_close));

  // Ready falls before a beat that could close a window of the newer field
  // while the energy unit still reads the snapshots of the older one.
  always_comb begin
    if (field_begin) begin
      hold_next = 1'b0;
    end
    else if (load) begin
      hold_next = snapshot_hold & slot_open_next & hold_after;
    end
    else begin
      hold_next = snapshot_hold & slot_open & hold_now;
    end
  end

  assign ready_next = ~clear_active & ~draining_next & ~hold_next;

  // The drained flag is registered, so a new slot starts no earlier than
  // three cycles after the last beat of the previous one.
  always_ff @(posedge clk) begin
    if (flush) begin
      s_axis_tready <= 1'b0;
      slot_open     <= 1'b0;
      draining      <= 1'b0;
      drained       <= 1'b0;
      closing       <= 1'b0;
      close_pending <= 1'b0;
    end
    else begin
      s_axis_tready <= ready_next;
      slot_open     <= slot_open_next;
      draining      <= draining_next;
      drained       <= slot_drained;
      closing       <= closing_next;
      close_pending <= close_pending_next;
    end
  end

  assign slot_active = slot_open | draining;

  // These gates open on registered terms only, because the sample stream
  // arrives too late for a gate enable. Each register then holds its value
  // unless the beat loads it.
  logic start_open;

  assign start_open = s_axis_tready & (~slot_open | start_allowed);

  // Beat position in the newest field
  logic beat_clk;

  imb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (s_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (field_begin) begin
      beat <= '0;
    end
    else if (load) begin
      beat <= beat_next;
    end
  end

  // Beat of the newer field on which the older field's last window closes
  logic close_load;
  logic close_clk;

  assign close_load = field_begin & ~slot_begin;

  imb_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (s_axis_tready & start_allowed),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (close_load) begin
      close_at <= CLOSE_W'(BEAT_W'(CLOSE_BEAT) - beat_next);
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic port_valid;
  logic port_close;
  logic framing_seen;

  always_ff @(posedge clk) begin
    if (flush) begin
      port_valid   <= 1'b0;
      port_close   <= 1'b0;
      sample_valid <= 1'b0;
      field_close  <= 1'b0;
      slot_start   <= 1'b0;
      field_start  <= 1'b0;
      framing_seen <= 1'b0;
    end
    else begin
      port_valid   <= load;
      port_close   <= close_now;
      sample_valid <= port_valid;
      field_close  <= port_close;
      slot_start   <= slot_begin;
      field_start  <= field_begin;
      framing_seen <= framing;
    end
  end

  // Field context from tuser
  logic context_clk;

  imb_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start_open),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (field_begin) begin
      field_index <= s_axis_tuser[FIELD_W:1];
      rx_beam     <= s_axis_tuser[FIELD_W+1 +: CHAINS*BEAM_W];
    end
  end

  // --------------------------------------------------------------------------
  // Sample registers
  // --------------------------------------------------------------------------

  // Each group of four lanes has its own port register, which takes the beat
  // straight from the pins, and a feed register behind it, which adds the
  // sums and differences of sample pairs and drives the long wires to the
  // lanes. Both load only while one of the group's lanes is enabled, so that
  // a disabled group sees no toggles on its wires or inputs.
  logic feed_clk;

  imb_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    sample_beat <= beat;
  end

  for (genvar group = 0; group < FEED_GROUPS; group++) begin : g_group
    localparam int CHAIN = group / GROUPS_PER_CHAIN;

    logic                  port_clk;
    logic                  group_clk;
    logic [CHAIN_BITS-1:0] port_data;
    logic [2*SNAP_W-1:0]   pair_sum;
    logic [2*SNAP_W-1:0]   pair_diff;
    logic [CHAIN_BITS-1:0] feed_data;
    logic [2*SNAP_W-1:0]   feed_sum;
    logic [2*SNAP_W-1:0]   feed_diff;

    // The lanes take the new enables with slot_start, so a slot's first two
    // beats load every group's port register. Outside a slot the gate runs
    // while ready is high, since any beat may open the slot. Ready is part of
    // the gate enable, so the hold select leaves it out to save a level on
    // the valid's path to some 400 registers.
    imb_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (s_axis_tready & (~slot_open | slot_start | group_enable[group])),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (port_load) begin
        port_data <= s_axis_tdata[CHAIN_BITS*CHAIN +: CHAIN_BITS];
      end
    end

    // Sum and difference of the low and high sample, I then Q
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [SAMPLE_W-1:0] lo;
      logic signed [SAMPLE_W-1:0] hi;

      assign lo                                = port_data[SAMPLE_W*part +: SAMPLE_W];
      assign hi                                = port_data[2*SAMPLE_W+SAMPLE_W*part +: SAMPLE_W];
      assign pair_sum[SNAP_W*part +: SNAP_W]   = SNAP_W'(lo) + SNAP_W'(hi);
      assign pair_diff[SNAP_W*part +: SNAP_W]  = SNAP_W'(lo) - SNAP_W'(hi);
    end

    imb_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (port_valid & (slot_start | group_enable[group])),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      feed_data <= port_data;
      feed_sum  <= pair_sum;
      feed_diff <= pair_diff;
    end

    assign sample_data[CHAIN_BITS*group +: CHAIN_BITS] = feed_data;
    assign sample_sum[2*SNAP_W*group +: 2*SNAP_W]      = feed_sum;
    assign sample_diff[2*SNAP_W*group +: 2*SNAP_W]     = feed_diff;
  end

  // --------------------------------------------------------------------------
  // Sample held (STATUS bit 3)
  // --------------------------------------------------------------------------

  // Set in each cycle in which a beat of an open slot is held back. An open
  // slot is never draining, and its ready is low only after the snapshot
  // hold lowered it, so the held beat is held for unread snapshots. The clear
  // comes from a write of STATUS in cfg_clk and spans two core_clk cycles: it
  // acts in the first, and a set in the same cycle wins.
  logic held_set;
  logic held_clear_seen;
  logic held_clear_now;

  assign held_set       = s_axis_tvalid & ~s_axis_tready & slot_open;
  assign held_clear_now = held_clear & ~held_clear_seen;

  always_ff @(posedge clk) begin
    held_clear_seen <= held_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_held <= 1'b0;
    end
    else begin
      sample_held <= held_set | (sample_held & ~held_clear_now);
    end
  end

  // --------------------------------------------------------------------------
  // Framing errors
  // --------------------------------------------------------------------------

  // The count saturates and is cleared by core reset only.
  logic framing_enable;
  logic framing_clk;
  logic framing_step;

  assign framing_enable = rst | framing_seen;
  assign framing_step   = ~&framing_errors;

  imb_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (framing_enable),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      framing_errors <= '0;
    end
    else begin
      framing_errors <= framing_errors + 16'(framing_step);
    end
  end

endmodule
