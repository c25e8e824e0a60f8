// ============================================================================
// clear_request_tb.sv : CONTROL.CLEAR written as a clear ends
// ============================================================================

`timescale 1ns / 1ps

module clear_request_tb;

  import imb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          LAGS         = 2;
  localparam int          CLOSE_BEAT   = close_beat(LAGS);
  localparam int          FIELD        = 5;
  localparam int          FIRST_OFFSET = -5;
  localparam int          LAST_OFFSET  = 1;
  localparam int          MESSAGE_WAIT = 150;
  localparam int          WAIT_LIMIT   = 4000;
  localparam int          RUN_LIMIT    = 200000;
  localparam real         PERIOD_NS    = 0.625;

  localparam logic [16:0] CONTROL      = 17'h00004;
  localparam logic [16:0] STATUS       = 17'h00008;
  localparam logic [16:0] LANE_ENABLE  = 17'h00010;
  localparam logic [16:0] EMA_SHIFT    = 17'h00014;
  localparam logic [16:0] SCHEDULE     = 17'h00400;
  localparam int          CLEAR_BUSY   = 1;
  localparam int          CORE_RESET   = 2;

  // Receive beam of chain c and transmit beam of code n in FIELD
  function automatic logic [4:0] rx_beam(int chain);
    return 5'(3 + 7 * chain);
  endfunction

  function automatic logic [4:0] tx_beam(int code);
    return 5'(9 + 2 * code);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk       = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic [191:0] s_axis_tdata   = '0;
  logic [25:0]  s_axis_tuser   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  upd_data;
  logic         upd_valid;
  logic         upd_ready      = 1'b1;
  logic [16:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [16:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [15:0]  scan_out;

  imb #(
    .LAGS (LAGS)
  ) dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .upd_data       (upd_data),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Core probes
  wire       request  = dut.u_regs.clear_request;
  wire       writing  = dut.u_update.clear_writing;
  wire [7:0] address  = dut.u_update.clear_address;
  wire       clearing = dut.u_update.clearing;

  // cfg_clk is toggled ahead of core_clk in the same step, as at the ports
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      if (!core_clk)
        cfg_clk = ~cfg_clk;
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int          cycle;
  bit          failed;

  // Trial state, set by the trial and the monitor
  bit          end_armed;
  bit          request_armed;
  int          clear_end;
  bit          end_aligned;
  int          request_edge;
  bit          request_before;
  bit          clearing_before;
  int          extra_clears;
  int          pending;
  bit          ready_risen;
  int          low_run;
  int          longest_low;
  bit          streaming;
  int          beat;
  bit          counting;
  int          messages;
  int          bad_messages;
  int          last_flags;

  // Handshakes at the last cfg_clk edge
  bit          aw_seen;
  bit          w_seen;
  bit          b_seen;
  bit          ar_seen;
  bit          r_seen;
  logic [1:0]  response_seen;
  logic [31:0] rdata_seen;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT)
      give_up("watchdog: run limit reached");

    // Clear end E and the request's first core edge
    if (end_armed && writing && address == 8'hFF) begin
      clear_end = cycle;
      end_aligned = cfg_clk;
      end_armed = 1'b0;
    end
    if (request_armed && request && !request_before) begin
      request_edge = cycle;
      request_armed = 1'b0;
    end
    request_before = request;

    if (clearing && !writing && !end_armed && clear_end == 0)
      pending = pending + 1;

    // Clears and sample ready after E
    if (clear_end != 0 && !end_armed) begin
      if (clearing && !clearing_before)
        extra_clears = extra_clears + 1;
      if (s_axis_tready === 1'b1) begin
        ready_risen = 1'b1;
        low_run = 0;
      end
      else if (ready_risen) begin
        low_run = low_run + 1;
        if (low_run > longest_low)
          longest_low = low_run;
      end
    end
    clearing_before = clearing;

    // Sample stream
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (streaming && beat == 0 && clear_end != 0)
        counting = 1'b1;
      beat = beat + 1;
    end

    // Update stream, lane order with all lanes enabled
    if (upd_valid === 1'b1 && counting) begin
      int lane;
      int chain;
      int code;

      lane = messages % LANES;
      chain = lane / CODES;
      code = lane % CODES;
      if (upd_data[63] !== (lane == LANES - 1) || upd_data[62:61] !== 2'(chain) ||
          upd_data[60:58] !== 3'(code) || upd_data[57:53] !== tx_beam(code) ||
          upd_data[52:48] !== rx_beam(chain) || upd_data[47:16] == 0 || upd_data[47:44] != 0) begin
        bad_messages = bad_messages + 1;
        $display("  message %0d: 0x%016x not that of lane %0d", messages, upd_data, lane);
      end
      last_flags = last_flags + int'(upd_data[63]);
      messages = messages + 1;
    end

    // Control interface
    if (cfg_clk) begin
      aw_seen = s_axil_awvalid && s_axil_awready === 1'b1;
      w_seen = s_axil_wvalid && s_axil_wready === 1'b1;
      b_seen = s_axil_bready && s_axil_bvalid === 1'b1;
      ar_seen = s_axil_arvalid && s_axil_arready === 1'b1;
      r_seen = s_axil_rready && s_axil_rvalid === 1'b1;
      if (b_seen)
        response_seen = s_axil_bresp;
      if (r_seen) begin
        response_seen = s_axil_rresp;
        rdata_seen = s_axil_rdata;
      end
    end
  end

  // ==========================================================================
  // Front end
  // ==========================================================================

  // Beats d = 0 to CLOSE_BEAT of the slot's only field. A beat is held
  // unchanged until it is accepted.
  always @(negedge core_clk) begin
    s_axis_tvalid = streaming && beat <= CLOSE_BEAT;
    s_axis_tdata = {6{32'(beat) * 32'h9E3779B9 ^ 32'h2545F491}};
    s_axis_tuser = '0;
    if (beat == 0)
      s_axis_tuser = {rx_beam(3), rx_beam(2), rx_beam(1), rx_beam(0), 5'(FIELD), 1'b1};
  end

  task automatic start_field();
    beat = 0;
    streaming = 1'b1;
  endtask

  task automatic finish_field();
    for (int count = 0; beat <= CLOSE_BEAT; count++)
      idle(count, "beat CLOSE_BEAT of the field");
    streaming = 1'b0;
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic give_up(string text);
    $display("ERROR: %s", text);
    $display("CLEAR REQUEST FAIL");
    $fatal(1, "clear request test stopped");
  endtask

  task automatic idle(int count, string what);
    if (count > WAIT_LIMIT)
      give_up($sformatf("timeout waiting for %s", what));
    @(negedge core_clk);
  endtask

  // To the falling core_clk edge before the next rising edge of cfg_clk
  task automatic cfg_tick();
    do
      @(negedge core_clk);
    while (cfg_clk);
  endtask

  task automatic axi_write(logic [16:0] target, logic [31:0] data);
    cfg_tick();
    s_axil_awaddr = target;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int count = 0; s_axil_bready; count++) begin
      if (count > 100)
        give_up($sformatf("write 0x%05x not answered", target));
      cfg_tick();
      if (aw_seen)
        s_axil_awvalid = 1'b0;
      if (w_seen)
        s_axil_wvalid = 1'b0;
      if (b_seen) begin
        s_axil_bready = 1'b0;
        if (response_seen !== 2'b00)
          give_up($sformatf("write 0x%05x: response %0d", target, response_seen));
      end
    end
  endtask

  task automatic axi_read(logic [16:0] target, output logic [31:0] data);
    cfg_tick();
    s_axil_araddr = target;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int count = 0; s_axil_rready; count++) begin
      if (count > 100)
        give_up($sformatf("read 0x%05x not answered", target));
      cfg_tick();
      if (ar_seen)
        s_axil_arvalid = 1'b0;
      if (r_seen) begin
        s_axil_rready = 1'b0;
        if (response_seen !== 2'b00)
          give_up($sformatf("read 0x%05x: response %0d", target, response_seen));
      end
    end
    data = rdata_seen;
  endtask

  // The core reset is released before a core_clk edge in the middle of a
  // cfg_clk cycle or before one that it shares with cfg_clk
  task automatic core_reset(bit middle);
    core_rst_n = 1'b0;
    repeat (6)
      @(negedge core_clk);
    while (cfg_clk !== middle)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  function automatic string signed_text(int value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  // ==========================================================================
  // Trials
  // ==========================================================================

  int trial;
  bit covered [2][2][FIRST_OFFSET:LAST_OFFSET];

  // A trial opens with a core reset. With gap < 0 the clear after the reset
  // is the one under test. Otherwise a slot runs one field first, and
  // CONTROL.CLEAR is written gap cfg_clk cycles after its beat CLOSE_BEAT. The
  // second write of CONTROL.CLEAR goes out once the clear address reaches
  // 255 - lead.
  task automatic run_trial(bit middle, int gap, int lead);
    logic [31:0] status_early;
    logic [31:0] status_late;
    bit          second;
    bit          pass;
    int          offset;
    string       kind;
    string       phase;

    trial = trial + 1;
    streaming = 1'b0;
    counting = 1'b0;
    end_armed = 1'b0;
    request_armed = 1'b0;
    clear_end = 0;
    request_edge = 0;
    extra_clears = 0;
    ready_risen = 1'b0;
    low_run = 0;
    longest_low = 0;
    messages = 0;
    bad_messages = 0;
    last_flags = 0;
    core_reset(middle);
    pending = 0;

    if (gap >= 0) begin
      for (int count = 0; s_axis_tready !== 1'b1; count++)
        idle(count, "the ready after the reset");
      start_field();
      finish_field();
      repeat (gap)
        cfg_tick();
      pending = 0;
      axi_write(CONTROL, 32'h1);
    end
    for (int count = 0; !writing; count++)
      idle(count, "the writes of the clear");

    // Field start held through the clear, second request near its end
    start_field();
    end_armed = 1'b1;
    request_armed = 1'b1;
    for (int count = 0; !(writing && address >= 8'(255 - lead)); count++) begin
      if (count > WAIT_LIMIT || !writing)
        give_up("clear address not reached");
      cfg_tick();
    end
    axi_write(CONTROL, 32'h1);

    for (int count = 0; !counting; count++)
      idle(count, "the field start");
    axi_read(STATUS, status_early);
    finish_field();
    repeat (MESSAGE_WAIT)
      @(negedge core_clk);
    axi_read(STATUS, status_late);
    if (end_armed || request_armed)
      give_up("clear end or request not seen");

    // A request from E + 1 on comes after the clear and starts another
    offset = request_edge - clear_end;
    second = offset > 0;
    pass = extra_clears == int'(second) && status_early[CLEAR_BUSY] == second &&
           (longest_low >= CLEAR_CYCLES) == second &&
           messages == (second ? 0 : LANES) && last_flags == int'(!second) && bad_messages == 0 &&
           !status_late[CLEAR_BUSY] && !status_late[CORE_RESET];
    kind = $sformatf("write%0d", gap);
    if (gap < 0)
      kind = "reset";
    phase = "aligned";
    if (!end_aligned)
      phase = "middle";
    $display("trial %2d  %-6s  pending %2d  E %-7s  offset %-3s  clears %0d  busy %0d%0d  ready low %3d  messages %2d  last %0d  %s",
             trial, kind, pending, phase, signed_text(offset),
             1 + extra_clears, status_early[CLEAR_BUSY], status_late[CLEAR_BUSY], longest_low,
             messages, last_flags, pass ? "PASS" : "FAIL");
    if (!pass)
      failed = 1'b1;
    if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET)
      covered[gap >= 0][end_aligned][offset] = 1'b1;
  endtask

  initial begin
    // Both resets, then the registers that the field latches
    repeat (10)
      @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8)
      cfg_tick();
    axi_write(LANE_ENABLE, 32'hFFFF_FFFF);
    axi_write(EMA_SHIFT, 32'd2);
    for (int code = 0; code < CODES; code++)
      axi_write(SCHEDULE + 17'(4 * (FIELDS * code + FIELD)), 32'(tx_beam(code)));

    // Clears after a core reset, ending on either phase
    for (int middle = 0; middle < 2; middle++)
      for (int lead = 3; lead < 14; lead += 2)
        run_trial(middle[0], -1, lead);

    // Clears written after a field. After the shorter gaps the clear meets
    // no update in flight, after the longer ones it waits for the update
    // pipeline to empty and ends on the other phase.
    for (int gap = 0; gap < 4; gap++)
      for (int lead = 3; lead < 14; lead += 2)
        run_trial(1'b0, gap, lead);

    // The request is first seen at a core_clk edge in the middle of a cfg_clk
    // cycle, so an aligned E gives the odd offsets and a middle E the even ones
    for (int written = 0; written < 2; written++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        if (!covered[written][0][offset] && !covered[written][1][offset]) begin
          $display("ERROR: offset %s not reached in the clears %s", signed_text(offset),
                   written ? "written to CONTROL" : "after a core reset");
          failed = 1'b1;
        end

    if (failed) begin
      $display("CLEAR REQUEST FAIL");
      $fatal(1, "clear request test failed");
    end
    $display("CLEAR REQUEST PASS");
    $finish;
  end

endmodule
