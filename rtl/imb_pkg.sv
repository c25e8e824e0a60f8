// ============================================================================
// imb_pkg.sv : shared sizes of the interference map builder
// ============================================================================

package imb_pkg;

  // Array sizes
  localparam int CHAINS      = 4;
  localparam int CODES       = 8;
  localparam int LANES       = CHAINS * CODES;
  localparam int BEAMS       = 32;
  localparam int FIELDS      = 32;
  localparam int CHIPS       = 64;

  // Feed register groups, four lanes of one chain each
  localparam int GROUPS_PER_CHAIN = 2;
  localparam int FEED_GROUPS      = CHAINS * GROUPS_PER_CHAIN;
  localparam int GROUP_LANES      = CODES / GROUPS_PER_CHAIN;

  // Field widths
  localparam int BEAM_W      = 5;
  localparam int FIELD_W     = 5;
  localparam int LANE_W      = 5;
  localparam int CODE_W      = 3;
  localparam int CHAIN_W     = 2;
  localparam int OFFSET_W    = 4;
  localparam int SHIFT_W     = 4;

  // Arithmetic widths
  localparam int SAMPLE_W    = 12;
  localparam int ACC_W       = 19;
  localparam int SNAP_W      = ACC_W - 6;
  localparam int ENERGY_W    = 28;
  localparam int POWER_W     = 32;
  localparam int NOISE_W     = 32;
  localparam int DENOM_W     = 36;
  localparam int LOG_W       = 16;

  // Stream widths
  localparam int TDATA_W     = 192;
  localparam int TUSER_W     = 26;
  localparam int UPD_W       = 64;

  // Control interface
  localparam int AXIL_ADDR_W = 17;
  localparam int AXIL_DATA_W = 32;
  localparam int RB_ADDR_W   = 15;
  localparam int SCAN_CHAINS = 16;

  // Queue depths
  localparam int EGRESS_DEPTH  = 16;
  localparam int CONTEXT_DEPTH = 3;
  localparam int ENERGY_DEPTH  = 16;

  // Macro geometry
  localparam int BANK_ADDR_W  = 8;
  localparam int POWER_WORD_W = 128;
  localparam int SINR_WORD_W  = 64;
  localparam int SHARE_ADDR_W = 6;
  localparam int SHARE_WORD_W = 256;
  localparam int CLEAR_CYCLES = 256;

  // Read-back spaces
  localparam logic [1:0] RB_POWER = 2'd1;
  localparam logic [1:0] RB_SINR  = 2'd2;
  localparam logic [1:0] RB_SHARE = 2'd3;

  // Beat on which the latest window of a field closes
  function automatic int close_beat(input int lags);
    return (77 + lags) / 2;
  endfunction

endpackage
