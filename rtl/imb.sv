// ============================================================================
// imb.sv : interference map builder top level
// ============================================================================

module imb
  import imb_pkg::*;
#(
  parameter int LAGS = 2
) (
  input  logic                     core_clk,
  input  logic                     cfg_clk,
  input  logic                     core_rst_n,
  input  logic                     cfg_rst_n,

  // Sample stream
  input  logic [TDATA_W-1:0]       s_axis_tdata,
  input  logic [TUSER_W-1:0]       s_axis_tuser,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  // Update stream
  output logic [UPD_W-1:0]         upd_data,
  output logic                     upd_valid,
  input  logic                     upd_ready,

  // Control
  input  logic [AXIL_ADDR_W-1:0]   s_axil_awaddr,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [AXIL_DATA_W-1:0]   s_axil_wdata,
  input  logic [AXIL_DATA_W/8-1:0] s_axil_wstrb,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  output logic [1:0]               s_axil_bresp,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  input  logic [AXIL_ADDR_W-1:0]   s_axil_araddr,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  output logic [AXIL_DATA_W-1:0]   s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,

  // Test
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int SNAPSHOT_W = LAGS * 2 * SNAP_W;
  localparam int CHAIN_BITS = TDATA_W / CHAINS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic cfg_rst;

  imb_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  imb_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  // Configuration bus, cfg_clk
  logic [LANES-1:0]                cfg_lane_enable;
  logic [SHIFT_W-1:0]              cfg_ema_shift;
  logic [CHAINS*NOISE_W-1:0]       cfg_noise_floor;
  logic [CODES*BEAM_W-1:0]         cfg_sched_beam;
  logic [CODES*CHIPS-1:0]          cfg_code;
  logic [LANES*OFFSET_W-1:0]       cfg_offset;
  logic [CODES*FIELDS*BEAM_W-1:0]  cfg_schedule;

  // Control and read-back
  logic                            clear_request;
  logic                            rb_req;
  logic [RB_ADDR_W-1:0]            rb_addr;
  logic                            rb_ack;
  logic [AXIL_DATA_W-1:0]          rb_data;

  // Core state
  logic                            core_in_reset;
  logic                            clear_busy;
  logic                            clear_active;
  logic                            slot_drained;
  logic                            slot_active;
  logic                            sample_held;
  logic                            held_clear;
  logic [15:0]                     framing_errors;

  // Ingress to lanes and update engine
  logic                            sample_valid;
  logic [5:0]                      sample_beat;
  logic [FEED_GROUPS*CHAIN_BITS-1:0]  sample_data;
  logic [FEED_GROUPS*2*SNAP_W-1:0]    sample_sum;
  logic [FEED_GROUPS*2*SNAP_W-1:0]    sample_diff;
  logic [LANES-1:0]                   lane_enabled;
  logic [FEED_GROUPS-1:0]             group_enable;
  logic                            slot_start;
  logic                            field_start;
  logic [FIELD_W-1:0]              field_index;
  logic [CHAINS*BEAM_W-1:0]        rx_beam;
  logic                            field_close;

  // Lanes to energy to update engine
  logic [LANES*SNAPSHOT_W-1:0]     snapshot;
  logic                            snapshot_hold;
  logic                            energy_valid;
  logic [LANE_W-1:0]               energy_lane;
  logic [ENERGY_W-1:0]             energy_value;
  logic                            energy_pop;
  logic [LANES-1:0]                slot_lane_enable;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  imb_ingress #(
    .LAGS (LAGS)
  ) u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cfg_rst_core   (cfg_rst),
    .clear_active   (clear_active),
    .slot_drained   (slot_drained),
    .snapshot_hold  (snapshot_hold),
    .held_clear     (held_clear),
    .group_enable   (group_enable),
    .sample_valid   (sample_valid),
    .sample_beat    (sample_beat),
    .sample_data    (sample_data),
    .sample_sum     (sample_sum),
    .sample_diff    (sample_diff),
    .slot_start     (slot_start),
    .field_start    (field_start),
    .field_index    (field_index),
    .rx_beam        (rx_beam),
    .field_close    (field_close),
    .slot_active    (slot_active),
    .sample_held    (sample_held),
    .framing_errors (framing_errors)
  );

  // --------------------------------------------------------------------------
  // Correlator lanes, lane j = 8c + n
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < FEED_GROUPS; group++) begin : g_group
    assign group_enable[group] = |lane_enabled[GROUP_LANES*group +: GROUP_LANES];
  end

  // Lane pairs
  // Each pair of lanes 2i and 2i + 1 hangs on a gate of its own, which runs
  // whenever either lane gate below it may run. The clock tree from this
  // gate to the two lane gates then stands still for a disabled pair.
  logic [LANES/2-1:0] pair_clk;
  logic               lane_flush;

  assign lane_flush = core_rst | clear_active;

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    imb_clock_gate u_pair_gate (
      .clk         (core_clk),
      .enable      (lane_flush | slot_start | ((lane_enabled[2*pair] | lane_enabled[2*pair+1]) & slot_active)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[pair])
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int GROUP = j / GROUP_LANES;
    localparam int CODE  = j % CODES;

    imb_lane #(
      .LAGS (LAGS)
    ) u_lane (
      .clk          (pair_clk[j/2]),
      .rst          (core_rst),
      .clear_active (clear_active),
      .scan_en      (scan_en),
      .sample_valid (sample_valid),
      .sample_beat  (sample_beat),
      .sample_data  (sample_data[CHAIN_BITS*GROUP +: CHAIN_BITS]),
      .sample_sum   (sample_sum[2*SNAP_W*GROUP +: 2*SNAP_W]),
      .sample_diff  (sample_diff[2*SNAP_W*GROUP +: 2*SNAP_W]),
      .slot_start   (slot_start),
      .slot_active  (slot_active),
      .cfg_enable   (cfg_lane_enable[j]),
      .cfg_code     (cfg_code[CHIPS*CODE +: CHIPS]),
      .cfg_offset   (cfg_offset[OFFSET_W*j +: OFFSET_W]),
      .enabled      (lane_enabled[j]),
      .snapshot     (snapshot[SNAPSHOT_W*j +: SNAPSHOT_W])
    );
  end

  // --------------------------------------------------------------------------
  // Energy
  // --------------------------------------------------------------------------

  imb_energy #(
    .LAGS (LAGS)
  ) u_energy (
    .clk           (core_clk),
    .rst           (core_rst),
    .clear_active  (clear_active),
    .scan_en       (scan_en),
    .field_close   (field_close),
    .snapshot_hold (snapshot_hold),
    .snapshot      (snapshot),
    .lane_enable   (slot_lane_enable),
    .energy_valid  (energy_valid),
    .energy_lane   (energy_lane),
    .energy_value  (energy_value),
    .energy_pop    (energy_pop)
  );

  // --------------------------------------------------------------------------
  // Update engine, memory banks and egress
  // --------------------------------------------------------------------------

  imb_update u_update (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .field_start     (field_start),
    .field_index     (field_index),
    .rx_beam         (rx_beam),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_ema_shift   (cfg_ema_shift),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_sched_beam  (cfg_sched_beam),
    .cfg_schedule    (cfg_schedule),
    .energy_valid    (energy_valid),
    .energy_lane     (energy_lane),
    .energy_value    (energy_value),
    .energy_pop      (energy_pop),
    .lane_enable     (slot_lane_enable),
    .clear_request   (clear_request),
    .rb_req          (rb_req),
    .rb_addr         (rb_addr),
    .rb_ack          (rb_ack),
    .rb_data         (rb_data),
    .slot_drained    (slot_drained),
    .clear_active    (clear_active),
    .clear_busy      (clear_busy),
    .core_in_reset   (core_in_reset),
    .upd_data        (upd_data),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready)
  );

  // --------------------------------------------------------------------------
  // Control interface and register file
  // --------------------------------------------------------------------------

  imb_regs u_regs (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_ema_shift   (cfg_ema_shift),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_sched_beam  (cfg_sched_beam),
    .cfg_code        (cfg_code),
    .cfg_offset      (cfg_offset),
    .cfg_schedule    (cfg_schedule),
    .clear_request   (clear_request),
    .rb_req          (rb_req),
    .rb_addr         (rb_addr),
    .rb_ack          (rb_ack),
    .rb_data         (rb_data),
    .core_in_reset   (core_in_reset),
    .clear_busy      (clear_busy),
    .slot_active     (slot_active),
    .sample_held     (sample_held),
    .framing_errors  (framing_errors),
    .held_clear      (held_clear)
  );

endmodule
