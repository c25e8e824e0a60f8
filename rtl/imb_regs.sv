// ============================================================================
// imb_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module imb_regs
  import imb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // AXI4-Lite slave, address bits 1:0 unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_W-1:0]          s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            s_axil_awvalid,
  output logic                            s_axil_awready,
  input  logic [AXIL_DATA_W-1:0]          s_axil_wdata,
  input  logic [AXIL_DATA_W/8-1:0]        s_axil_wstrb,
  input  logic                            s_axil_wvalid,
  output logic                            s_axil_wready,
  output logic [1:0]                      s_axil_bresp,
  output logic                            s_axil_bvalid,
  input  logic                            s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_W-1:0]          s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            s_axil_arvalid,
  output logic                            s_axil_arready,
  output logic [AXIL_DATA_W-1:0]          s_axil_rdata,
  output logic [1:0]                      s_axil_rresp,
  output logic                            s_axil_rvalid,
  input  logic                            s_axil_rready,

  // Configuration bus
  output logic [LANES-1:0]                cfg_lane_enable,
  output logic [SHIFT_W-1:0]              cfg_ema_shift,
  output logic [CHAINS*NOISE_W-1:0]       cfg_noise_floor,
  output logic [CODES*BEAM_W-1:0]         cfg_sched_beam,
  output logic [CODES*CHIPS-1:0]          cfg_code,
  output logic [LANES*OFFSET_W-1:0]       cfg_offset,
  output logic [CODES*FIELDS*BEAM_W-1:0]  cfg_schedule,

  // Clear command and matrix read-back
  output logic                            clear_request,
  output logic                            rb_req,
  output logic [RB_ADDR_W-1:0]            rb_addr,
  input  logic                            rb_ack,
  input  logic [AXIL_DATA_W-1:0]          rb_data,

  // Core status
  input  logic                            core_in_reset,
  input  logic                            clear_busy,
  input  logic                            slot_active,
  input  logic                            sample_held,
  input  logic [15:0]                     framing_errors,

  // SAMPLE_HELD clear, a write of 1 to STATUS bit 3
  output logic                            held_clear
);

  localparam logic [AXIL_DATA_W-1:0] ID_VALUE = 32'h494D_4202;
  localparam int                     STRB_W   = AXIL_DATA_W / 8;

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    REGION_NONE,
    REGION_ID,
    REGION_CONTROL,
    REGION_STATUS,
    REGION_LANE_ENABLE,
    REGION_EMA_SHIFT,
    REGION_NOISE_FLOOR,
    REGION_SCHED_BEAM,
    REGION_CODE,
    REGION_OFFSET,
    REGION_SCHEDULE,
    REGION_WINDOW
  } region_t;

  // Decoded on the word address, so address bits 1:0 are ignored
  function automatic region_t decode(input logic [AXIL_ADDR_W-1:2] word);
    casez (word)
      15'b000_0000_0000_0000: decode = REGION_ID;
      15'b000_0000_0000_0001: decode = REGION_CONTROL;
      15'b000_0000_0000_0010: decode = REGION_STATUS;
      15'b000_0000_0000_0100: decode = REGION_LANE_ENABLE;
      15'b000_0000_0000_0101: decode = REGION_EMA_SHIFT;
      15'b000_0000_0000_10??: decode = REGION_NOISE_FLOOR;
      15'b000_0000_0001_0???: decode = REGION_SCHED_BEAM;
      15'b000_0000_0010_????: decode = REGION_CODE;
      15'b000_0000_010?_????: decode = REGION_OFFSET;
      15'b000_0001_????_????: decode = REGION_SCHEDULE;
      15'b01?_????_????_????: decode = REGION_WINDOW;
      15'b10?_????_????_????: decode = REGION_WINDOW;
      15'b110_0000_????_????: decode = REGION_WINDOW;
      default:                decode = REGION_NONE;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic                   aw_fire;
  logic                   w_fire;
  logic                   aw_held;
  logic                   w_held;
  logic                   aw_held_next;
  logic                   w_held_next;
  logic                   bvalid_next;
  logic                   write_now;
  logic                   write_error;
  logic                   write_slverr;
  logic                   aw_clk;
  logic                   w_clk;
  logic [AXIL_ADDR_W-1:2] aw_addr;
  logic [AXIL_DATA_W-1:0] w_data;
  logic [STRB_W-1:0]      w_strb;

  assign aw_fire      = s_axil_awvalid & s_axil_awready;
  assign w_fire       = s_axil_wvalid & s_axil_wready;
  assign write_now    = aw_held & w_held;
  assign write_error  = aw_addr[AXIL_ADDR_W-1] | aw_addr[AXIL_ADDR_W-2];
  assign aw_held_next = (aw_held & ~write_now) | aw_fire;
  assign w_held_next  = (w_held & ~write_now) | w_fire;
  assign bvalid_next  = (s_axil_bvalid & ~s_axil_bready) | write_now;

  // Ready rises again only after the response is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      write_slverr   <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready  <= ~w_held_next & ~bvalid_next;
      s_axil_bvalid  <= bvalid_next;
      if (write_now) begin
        write_slverr <= write_error;
      end
    end
  end

  // Responses are OKAY or SLVERR, so bit 0 is always low
  assign s_axil_bresp = {write_slverr, 1'b0};

  // Held address and data
  imb_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axil_awaddr[AXIL_ADDR_W-1:2];
  end

  imb_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  // Every bank gate also opens during reset, and the shared write value is
  // forced to zero then, so the banks need no reset logic of their own.

  region_t                             write_region;
  logic [AXIL_DATA_W-1:0]              write_value;
  logic                                lane_write;
  logic                                ema_write;
  logic                                noise_write;
  logic                                beam_write;
  logic                                code_write;
  logic                                offset_write;
  logic                                schedule_write;
  logic                                ema_enable;
  logic                                ema_clk;
  logic [LANES-1:0]                    lane_enable;
  logic [SHIFT_W-1:0]                  ema_shift;
  logic [CHAINS-1:0][NOISE_W-1:0]      noise_floor;
  logic [CODES-1:0][BEAM_W-1:0]        sched_beam;
  logic [2*CODES-1:0][AXIL_DATA_W-1:0] code;
  logic [LANES-1:0][OFFSET_W-1:0]      offset;
  logic [CODES*FIELDS-1:0][BEAM_W-1:0] schedule;

  assign write_region   = decode(aw_addr);
  assign write_value    = rst ? '0 : w_data;
  assign lane_write     = write_now & (write_region == REGION_LANE_ENABLE);
  assign ema_write      = write_now & (write_region == REGION_EMA_SHIFT);
  assign noise_write    = write_now & (write_region == REGION_NOISE_FLOOR);
  assign beam_write     = write_now & (write_region == REGION_SCHED_BEAM);
  assign code_write     = write_now & (write_region == REGION_CODE);
  assign offset_write   = write_now & (write_region == REGION_OFFSET);
  assign schedule_write = write_now & (write_region == REGION_SCHEDULE);

  // The bank gates hang on a gate of their own, which runs only for a write
  // or a reset. Otherwise the tree up to some 380 bank gates would toggle in
  // every cycle.
  logic file_clk;

  imb_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (rst | write_now),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  // Lane enables
  for (genvar b = 0; b < STRB_W; b++) begin : g_lane_enable
    logic       enable;
    logic       gated_clk;
    logic [7:0] value;

    assign enable = rst | (lane_write & w_strb[b]);

    imb_clock_gate u_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_value[8*b +: 8];
    end

    assign lane_enable[8*b +: 8] = value;
  end

  // EMA shift
  assign ema_enable = rst | (ema_write & w_strb[0]);

  imb_clock_gate u_ema_gate (
    .clk         (file_clk),
    .enable      (ema_enable),
    .test_enable (scan_en),
    .gated_clk   (ema_clk)
  );

  always_ff @(posedge ema_clk) begin
    ema_shift <= write_value[SHIFT_W-1:0];
  end

  // Noise floors
  for (genvar c = 0; c < CHAINS; c++) begin : g_noise_floor
    for (genvar b = 0; b < STRB_W; b++) begin : g_byte
      logic       enable;
      logic       gated_clk;
      logic [7:0] value;

      assign enable = rst | (noise_write & (aw_addr[3:2] == 2'(c)) & w_strb[b]);

      imb_clock_gate u_gate (
        .clk         (file_clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_value[8*b +: 8];
      end

      assign noise_floor[c][8*b +: 8] = value;
    end
  end

  // Scheduled beams
  for (genvar n = 0; n < CODES; n++) begin : g_sched_beam
    logic              enable;
    logic              gated_clk;
    logic [BEAM_W-1:0] value;

    assign enable = rst | (beam_write & (aw_addr[4:2] == 3'(n)) & w_strb[0]);

    imb_clock_gate u_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_value[BEAM_W-1:0];
    end

    assign sched_beam[n] = value;
  end

  // Codes, word 2n + 1 holding chips 63 to 32 of code n
  for (genvar w = 0; w < 2 * CODES; w++) begin : g_code
    for (genvar b = 0; b < STRB_W; b++) begin : g_byte
      logic       enable;
      logic       gated_clk;
      logic [7:0] value;

      assign enable = rst | (code_write & (aw_addr[5:2] == 4'(w)) & w_strb[b]);

      imb_clock_gate u_gate (
        .clk         (file_clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_value[8*b +: 8];
      end

      assign code[w][8*b +: 8] = value;
    end
  end

  // Arrival offsets
  for (genvar j = 0; j < LANES; j++) begin : g_offset
    logic                enable;
    logic                gated_clk;
    logic [OFFSET_W-1:0] value;

    assign enable = rst | (offset_write & (aw_addr[6:2] == 5'(j)) & w_strb[0]);

    imb_clock_gate u_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_value[OFFSET_W-1:0];
    end

    assign offset[j] = value;
  end

  // Schedule table, entry 32n + f
  for (genvar i = 0; i < CODES * FIELDS; i++) begin : g_schedule
    logic              enable;
    logic              gated_clk;
    logic [BEAM_W-1:0] value;

    assign enable = rst | (schedule_write & (aw_addr[9:2] == 8'(i)) & w_strb[0]);

    imb_clock_gate u_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_value[BEAM_W-1:0];
    end

    assign schedule[i] = value;
  end

  // Configuration bus
  assign cfg_lane_enable = lane_enable;
  assign cfg_ema_shift   = ema_shift;
  assign cfg_noise_floor = noise_floor;
  assign cfg_sched_beam  = sched_beam;
  assign cfg_code        = code;
  assign cfg_offset      = offset;
  assign cfg_schedule    = schedule;

  // Clear command
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_now & (write_region == REGION_CONTROL) & w_strb[0] & w_data[0];
    end
  end

  // SAMPLE_HELD clear, write-one-to-clear. The flip-flop takes the decode of
  // the write registers' next state on the edge that loads them, so the clear
  // still rises in the cycle in which the write takes effect, and its path to
  // core_clk starts at a flip-flop. A write in a control reset clears nothing.
  // The first cycle of a reset is not known a cycle ahead, so the reset term
  // follows the flip-flop.
  logic status_next;
  logic held_bit_next;
  logic held_strb_next;
  logic held_clear_next;
  logic held_clear_q;

  assign status_next     = aw_fire ? (decode(s_axil_awaddr[AXIL_ADDR_W-1:2]) == REGION_STATUS) : (write_region == REGION_STATUS);
  assign held_bit_next   = w_fire ? s_axil_wdata[3] : w_data[3];
  assign held_strb_next  = w_fire ? s_axil_wstrb[0] : w_strb[0];
  assign held_clear_next = aw_held_next & w_held_next & status_next & held_strb_next & held_bit_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_clear_q <= 1'b0;
    end else begin
      held_clear_q <= held_clear_next;
    end
  end

  assign held_clear = held_clear_q & ~rst;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic                   ar_fire;
  logic                   ar_enable;
  logic                   ar_clk;
  logic [AXIL_ADDR_W-1:2] ar_addr;
  logic                   read_pending;
  logic                   read_pending_next;
  logic                   window_read;
  logic                   core_busy;
  logic                   read_local;
  logic                   read_abort;
  logic                   read_ack;
  logic                   read_done;
  logic                   rvalid_next;
  logic                   r_enable;
  logic                   r_clk;
  logic                   read_slverr;
  region_t                read_region;
  logic [AXIL_DATA_W-1:0] register_value;
  logic [AXIL_DATA_W-1:0] read_value;

  assign ar_fire   = s_axil_arvalid & s_axil_arready;
  assign ar_enable = rst | ar_fire;

  // Held read address, which is also the read-back address to the core
  imb_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_enable),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= rst ? '0 : s_axil_araddr[AXIL_ADDR_W-1:2];
  end

  assign rb_addr = {ar_addr[AXIL_ADDR_W-1:AXIL_ADDR_W-2], ar_addr[RB_ADDR_W-1:2]};

  // Window reads wait for the previous acknowledge to fall before raising
  // a request, and give up with SLVERR while the core is reset or cleared.
  assign read_region       = decode(ar_addr);
  assign core_busy         = core_in_reset | clear_busy;
  assign window_read       = read_pending & (read_region == REGION_WINDOW);
  assign read_local        = read_pending & (read_region != REGION_WINDOW);
  assign read_abort        = window_read & core_busy;
  assign read_ack          = window_read & ~core_busy & rb_req & rb_ack;
  assign read_done         = read_local | read_abort | read_ack;
  assign read_pending_next = (read_pending & ~read_done) | ar_fire;
  assign rvalid_next       = (s_axil_rvalid & ~s_axil_rready) | read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending   <= 1'b0;
      rb_req         <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      read_pending   <= read_pending_next;
      rb_req         <= window_read & ~core_busy & ~rb_ack;
      s_axil_arready <= ~read_pending_next & ~rvalid_next;
      s_axil_rvalid  <= rvalid_next;
    end
  end

  // Register read
  always_comb begin
    case (read_region)
      REGION_ID:          register_value = ID_VALUE;
      REGION_STATUS:      register_value = {framing_errors, 12'd0, sample_held, core_in_reset, clear_busy, slot_active};
      REGION_LANE_ENABLE: register_value = lane_enable;
      REGION_EMA_SHIFT:   register_value = AXIL_DATA_W'(ema_shift);
      REGION_NOISE_FLOOR: register_value = noise_floor[ar_addr[3:2]];
      REGION_SCHED_BEAM:  register_value = AXIL_DATA_W'(sched_beam[ar_addr[4:2]]);
      REGION_CODE:        register_value = code[ar_addr[5:2]];
      REGION_OFFSET:      register_value = AXIL_DATA_W'(offset[ar_addr[6:2]]);
      REGION_SCHEDULE:    register_value = AXIL_DATA_W'(schedule[ar_addr[9:2]]);
      default:            register_value = '0;
    endcase
  end

  assign read_value = window_read ? (core_busy ? '0 : rb_data) : register_value;
  assign r_enable   = rst | read_done;

  // Read response
  imb_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_enable),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axil_rdata <= rst ? '0 : read_value;
    read_slverr  <= read_abort & ~rst;
  end

  assign s_axil_rresp = {read_slverr, 1'b0};

endmodule
