// ============================================================================
// imb_tb.sv : self-checking top-level testbench of imb
// ============================================================================

`timescale 1ns / 1ps

module imb_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int PROGRAM_WORDS = 4096;
  localparam int EXPECT_WORDS  = 8192;
  localparam int HISTORY_WORDS = 4096;
  localparam int POOL_BEATS    = 512;
  localparam int EGRESS_DEPTH  = 16;
  localparam int CLEAR_CYCLES  = 256;
  localparam int FIELD_CYCLES  = 32;
  localparam int LATENCY_LIMIT = 64;
  localparam int RESET_HOLD    = 4;
  localparam int WAIT_LIMIT    = 50000;
  localparam int RUN_LIMIT     = 2000000;
  localparam int ERROR_LIMIT   = 20;
  localparam int PROMPT_LIMIT  = 4;
  localparam int HELD_HISTORY  = 64;

  localparam logic [16:0] CONTROL_ADDRESS = 17'h00004;
  localparam logic [16:0] STATUS_ADDRESS  = 17'h00008;
  localparam int          SAMPLE_HELD     = 3;

  // A window read returns the value of its entry at some cycle between the
  // address and the data. Messages trail the bank writes by the update
  // pipeline and the egress FIFO, and a share write follows its group, so the
  // history is searched this many messages either side of the read.
  localparam int HISTORY_SLACK = EGRESS_DEPTH + 8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Command words, as written by the case generator
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_POWERUP        = 8'h01;
  localparam logic [7:0] OP_CYCLES         = 8'h02;
  localparam logic [7:0] OP_LOG            = 8'h03;
  localparam logic [7:0] OP_FIELD          = 8'h10;
  localparam logic [7:0] OP_WAIT_MARK      = 8'h11;
  localparam logic [7:0] OP_WAIT_STREAM    = 8'h12;
  localparam logic [7:0] OP_FLUSH          = 8'h13;
  localparam logic [7:0] OP_GAPS           = 8'h14;
  localparam logic [7:0] OP_READY          = 8'h15;
  localparam logic [7:0] OP_AXI_TIMING     = 8'h16;
  localparam logic [7:0] OP_WRITE          = 8'h20;
  localparam logic [7:0] OP_READ           = 8'h21;
  localparam logic [7:0] OP_READ_HISTORY   = 8'h22;
  localparam logic [7:0] OP_WAIT_AXI       = 8'h23;
  localparam logic [7:0] OP_WAIT_AR        = 8'h24;
  localparam logic [7:0] OP_READ_EITHER    = 8'h25;
  localparam logic [7:0] OP_WRITE_READ     = 8'h26;
  localparam logic [7:0] OP_CORE_RESET     = 8'h30;
  localparam logic [7:0] OP_CFG_RESET      = 8'h31;
  localparam logic [7:0] OP_WAIT_RESET     = 8'h32;
  localparam logic [7:0] OP_SEGMENT        = 8'h33;
  localparam logic [7:0] OP_WAIT_DRAIN     = 8'h34;
  localparam logic [7:0] OP_WAIT_UPD_IDLE  = 8'h35;
  localparam logic [7:0] OP_MESSAGE_MARK   = 8'h36;
  localparam logic [7:0] OP_CHECK_MESSAGES = 8'h37;
  localparam logic [7:0] OP_CHECK_TREADY   = 8'h38;
  localparam logic [7:0] OP_WAIT_TREADY    = 8'h39;
  localparam logic [7:0] OP_WAIT_HELD      = 8'h3A;
  localparam logic [7:0] OP_FIGURES        = 8'h40;

  // Command flags
  localparam int FIELD_START         = 0;
  localparam int FIELD_MARK          = 1;
  localparam int FIELD_FIGURE        = 2;
  localparam int FIELD_LATENCY       = 3;
  localparam int FIELD_LATENCY_CHECK = 4;
  localparam int FIELD_CONSTANT      = 5;
  localparam int FIELD_OPEN_FIRST    = 6;
  localparam int FIELD_OPEN_REST     = 7;
  localparam int ACCESS_NONBLOCKING  = 0;
  localparam int ACCESS_ALLOW_ERROR  = 1;
  localparam int ACCESS_ALLOW_ABORT  = 2;
  localparam int ACCESS_PROMPT       = 3;
  localparam int ACCESS_HELD         = 4;
  localparam int ACCESS_CLEAR_OPEN   = 5;
  localparam int HELD_OPEN           = 0;
  localparam int HELD_MARKED         = 1;
  localparam int RESET_BLOCKING      = 0;
  localparam int RESET_KEEP_ACCESS   = 1;
  localparam int SEGMENT_CUT         = 0;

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
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  imb dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every rising edge of core_clk, so its rising edges
  // coincide with those of core_clk. It is assigned first so that the bench
  // sees both clocks settled at each core edge.
  real period_ns = 0.68;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    forever begin
      #(period_ns / 2.0);
      if (!core_clk)
        cfg_clk = ~cfg_clk;
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  string        test_name = "";
  string        then_name = "";
  int           seed      = 1;
  logic [127:0] program_rom [PROGRAM_WORDS];
  logic [63:0]  expect_rom  [EXPECT_WORDS];
  logic [63:0]  history_rom [HISTORY_WORDS];
  logic [191:0] pool_rom    [POOL_BEATS];

  // Cases are read from the tree that holds this file, so that a patched copy
  // of the sources runs on its own cases from the project's root.
  function automatic string case_folder();
    string source;
    int    cut;
    source = `__FILE__;
    cut = source.len() - 12;
    if (cut > 0 && source.substr(cut, source.len() - 1) == "tb/imb_tb.sv")
      return {source.substr(0, cut - 1), "tests/cases/"};
    return "tests/cases/";
  endfunction

  task automatic load_case(string name);
    program_rom[0] = '1;
    $readmemh({case_folder(), name, "/program.hex"}, program_rom);
    $readmemh({case_folder(), name, "/expect.hex"}, expect_rom);
    $readmemh({case_folder(), name, "/history.hex"}, history_rom);
  endtask

  // ==========================================================================
  // Shared state
  // ==========================================================================

  typedef struct packed {
    logic [8:0]  pool_index;
    logic        start;
    logic [25:0] tuser;
    logic        mark;
    logic [15:0] mark_id;
    logic        figure;
    logic        last_sample;
    logic        latency_check;
    logic [23:0] message_index;
    logic [15:0] pre_gap;
    logic [25:0] junk;
    logic        constant;
    logic        open;
    logic [95:0] level;
  } beat_t;

  typedef struct packed {
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [15:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    logic [127:0] extension;
    logic [31:0]  pc;
  } access_t;

  int errors = 0;
  bit finished = 1'b0;
  int case_start_cycle = 0;
  int case_start_total = 0;

  // Owned by the rising-edge monitor
  int          cycle = 0;
  int          core_since_fall = 0;
  int          core_since_release = 0;
  bit          core_released = 1'b0;
  int          cfg_since_fall = 0;
  int          cfg_since_release = 0;
  bit          cfg_released = 1'b0;
  bit          accept_seen = 1'b0;
  bit          tready_seen = 1'b0;
  int          marks_accepted = 0;
  int          beats_accepted = 0;
  int          pointer = 0;
  int          segment_end = 0;
  bit          segment_cut = 1'b0;
  int          segment_number = -1;
  int          segments_applied = 0;
  int          received_total = 0;
  int          upd_idle_run = 0;
  bit          upd_pending = 1'b0;
  logic [63:0] upd_held = '0;
  int          latency_start [int];
  bit          latency_checked [int];
  int          field_cycles_worst = 0;
  int          field_updates_least = 0;
  int          latency_worst = 0;
  int          field_start_cycle = -1;
  int          field_message_count = 0;
  bit          field_updates_seen = 1'b0;
  int          cfg_sample_id = 0;
  bit          aw_seen = 1'b0;
  bit          w_seen = 1'b0;
  bit          b_seen = 1'b0;
  bit          ar_seen = 1'b0;
  bit          r_seen = 1'b0;
  logic [1:0]  bresp_seen = '0;
  logic [31:0] rdata_seen = '0;
  logic [1:0]  rresp_seen = '0;
  int          ar_pointer = 0;
  int          r_pointer = 0;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  bit          b_pending = 1'b0;
  bit          r_pending = 1'b0;
  logic [1:0]  b_held = '0;
  logic [33:0] r_held = '0;
  bit          prompt_waiting = 1'b0;
  int          prompt_age = 0;
  bit          held_seen = 1'b0;
  bit          held_open_seen = 1'b0;
  bit          held_marked_seen = 1'b0;
  int          held_clear_at = -1;
  int          clear_open_until = -1;
  bit          write_done = 1'b0;
  logic [1:0]  held_reference [HELD_HISTORY];
  logic [1:0]  held_read_seen = '0;
  bit          held_read_open = 1'b0;

  // Owned by the falling-edge drivers
  int          pc = 0;
  bit          running = 1'b0;
  bit          command_started = 1'b0;
  int          command_count = 0;
  int          wait_cycles = 0;
  int          core_reset_left = 0;
  int          core_reset_age = 1000000;
  int          cfg_reset_left = 0;
  int          reset_access_left = 0;
  logic [31:0] random_state = 32'h1;
  beat_t       stream_queue [$];
  beat_t       current_beat = '0;
  beat_t       next_beat = '0;
  bit          presenting = 1'b0;
  bit          have_next = 1'b0;
  int          gap_left = 0;
  int          gap_probability = 0;
  int          gap_longest = 1;
  int          marks_pushed = 0;
  int          ready_mode = 0;
  int          ready_probability = 0;
  int          ready_burst = 1;
  int          ready_spacing = 0;
  int          burst_left = 0;
  bit          axi_random = 1'b0;
  access_t     access_queue [$];
  access_t     access = '0;
  bit          access_active = 1'b0;
  bit          need_aw = 1'b0;
  bit          need_w = 1'b0;
  bit          need_b = 1'b0;
  bit          need_ar = 1'b0;
  bit          need_r = 1'b0;
  int          aw_delay = 0;
  int          w_delay = 0;
  int          ar_delay = 0;
  int          cfg_consumed_id = 0;
  int          ar_issued = 0;
  int          ar_done = 0;
  int          segment_requests = 0;
  int          segment_next_start = 0;
  int          segment_next_count = 0;
  bit          segment_next_cut = 1'b0;
  int          message_mark = 0;
  int          tready_check_until = 0;
  bit          tready_check_level = 1'b0;
  bit          figures_on = 1'b0;
  bit          figures_used = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string describe(logic [63:0] message);
    string text;
    text = $sformatf("chain %0d code %0d tx %0d rx %0d P %0d SINR %0d", message[62:61],
                     message[60:58], message[57:53], message[52:48], message[47:16],
                     $signed(message[15:0]));
    if (message[63])
      text = {text, " last"};
    return text;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (figures_used) begin
      $display("FIGURE field_cycles %0d", field_cycles_worst);
      $display("FIGURE field_updates %0d", field_updates_least);
      $display("FIGURE update_latency_cycles %0d", latency_worst);
    end
    $display("run %s: %0d cycles, %0d messages, %0d errors", test_name, cycle - case_start_cycle,
             received_total - case_start_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at cycle %0d (command %0d): %s", cycle, pc, text);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // Pseudo-random numbers (own generator, so runs repeat on every simulator)
  // ==========================================================================

  function automatic logic [31:0] draw();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int draw_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(draw() % limit);
  endfunction

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'(seed) * 32'h9E3779B9 ^ 32'h2545F491;
    if (random_state == 0)
      random_state = 32'h1;
    load_case(test_name);
    $readmemh({case_folder(), "payload.hex"}, pool_rom);
    if (program_rom[0][127:120] !== OP_POWERUP) begin
      $display("ERROR: no cases for run '%s' (give +test=NAME)", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    for (int index = 0; index < HELD_HISTORY; index++)
      held_reference[index] = 2'b11;

    // Both resets are low from time 0 for the lengths of the first command
    core_reset_left = int'(program_rom[0][111:96]);
    cfg_reset_left = int'(program_rom[0][95:64]);
    pc = 1;
    running = 1'b1;
  end

  // ==========================================================================
  // Monitor and checks (rising edges)
  // ==========================================================================

  always @(posedge core_clk) begin
    bit cfg_edge;
    bit core_held;
    bit cfg_held;

    cfg_edge = cfg_clk;
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
      finish_run();
    end

    // Core reset edges
    if (!core_rst_n) begin
      if (core_since_release != 0 || !core_released && core_since_fall == 0)
        core_since_fall = 0;
      clear_open_until = -1;
      core_since_fall = core_since_fall + 1;
      core_since_release = 0;
    end else begin
      core_released = 1'b1;
      if (core_since_fall < 1000000)
        core_since_fall = core_since_fall + 1;
      if (core_since_release < 1000000)
        core_since_release = core_since_release + 1;
    end
    // The outputs that a reset holds low are low from the fifth edge of its clock
    // after the pin falls until the second edge after it rises
    core_held = core_since_fall > RESET_HOLD && core_since_release <= 2;

    // Outputs held low by the core reset
    if (core_held) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low in core reset");
      if (upd_valid !== 1'b0)
        fail("upd_valid not low in core reset");
    end
    if (core_rst_n && core_since_release >= 1 && core_since_release <= CLEAR_CYCLES &&
        s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready high %0d cycles after core reset, during the clear",
                     core_since_release));
    if (core_released && core_since_release > 2) begin
      if ($isunknown(s_axis_tready) || $isunknown(upd_valid))
        fail("s_axis_tready or upd_valid unknown");
      if (upd_valid === 1'b1 && $isunknown(upd_data))
        fail("upd_data unknown while upd_valid");
    end
    if (tready_check_until >= cycle && s_axis_tready !== tready_check_level)
      fail($sformatf("s_axis_tready is %b, expected %b", s_axis_tready, tready_check_level));

    // Sample stream
    tready_seen = s_axis_tready === 1'b1;
    accept_seen = s_axis_tvalid && s_axis_tready === 1'b1;
    held_seen = presenting && core_rst_n && s_axis_tready === 1'b0;
    held_open_seen = held_seen && (current_beat.open || cycle <= clear_open_until);
    held_marked_seen = held_seen && current_beat.mark && int'(current_beat.mark_id) == marks_pushed;
    if (accept_seen) begin
      beats_accepted = beats_accepted + 1;
      if (current_beat.mark)
        marks_accepted = int'(current_beat.mark_id);
      if (current_beat.start && current_beat.figure && figures_on) begin
        if (field_start_cycle >= 0 && cycle - field_start_cycle > field_cycles_worst)
          field_cycles_worst = cycle - field_start_cycle;
        if (field_start_cycle >= 0 && cycle - field_start_cycle > FIELD_CYCLES)
          fail($sformatf("field took %0d cycles in the sustained run", cycle - field_start_cycle));
        field_start_cycle = cycle;
      end
      if (current_beat.last_sample) begin
        latency_start[int'(current_beat.message_index)] = cycle;
        latency_checked[int'(current_beat.message_index)] = current_beat.latency_check;
      end
    end

    // Segment change posted by the program. A segment cut by a core reset or a
    // clear may end early, since the in-order check already makes what left an
    // in-order prefix of its list. Any other segment must be complete.
    if (segments_applied != segment_requests) begin
      if (segment_number >= 0 && !segment_cut && pointer != segment_end)
        fail($sformatf("segment %0d ended after message %0d of %0d", segment_number,
                       pointer, segment_end));
      segment_number = segment_number + 1;
      pointer = segment_next_start;
      segment_end = segment_next_start + segment_next_count;
      segment_cut = segment_next_cut;
      segments_applied = segment_requests;
    end

    // Update stream: every transfer against the expected list, in order. Outputs
    // are not judged before the first core reset has acted.
    if (core_released && upd_valid === 1'b1 && upd_ready === 1'b1) begin
      received_total = received_total + 1;
      if (pointer >= segment_end)
        fail($sformatf("message beyond the %0d expected in segment %0d: %s",
                       segment_end, segment_number, describe(upd_data)));
      else if (upd_data !== expect_rom[pointer])
        fail($sformatf("message %0d: expected %s, got %s", pointer,
                       describe(expect_rom[pointer]), describe(upd_data)));
      if (latency_start.exists(pointer)) begin
        int latency;
        latency = cycle - latency_start[pointer];
        if (figures_on && latency > latency_worst)
          latency_worst = latency;
        if (latency_checked[pointer] && latency > LATENCY_LIMIT)
          fail($sformatf("message %0d left %0d cycles after its field's last sample",
                         pointer, latency));
        latency_start.delete(pointer);
      end
      if (figures_on) begin
        field_message_count = field_message_count + 1;
        if (upd_data[63]) begin
          if (!field_updates_seen || field_message_count < field_updates_least)
            field_updates_least = field_message_count;
          field_updates_seen = 1'b1;
          field_message_count = 0;
        end
      end
      pointer = pointer + 1;
    end

    // upd_valid and upd_data hold until upd_ready, except in a core reset
    if (upd_pending && core_rst_n && core_since_release > 3) begin
      if (upd_valid !== 1'b1)
        fail("upd_valid fell without a transfer");
      else if (upd_data !== upd_held)
        fail("upd_data changed while waiting for upd_ready");
    end
    upd_pending = upd_valid === 1'b1 && upd_ready !== 1'b1;
    upd_held = upd_data;
    upd_idle_run = upd_valid === 1'b1 ? 0 : upd_idle_run + 1;

    // SAMPLE_HELD as the rules give it, as {may be 1, may be 0} after each
    // edge. A clear acts on the core edge after the cfg_clk edge that
    // completes its write, and a hold on that edge wins. The core reset
    // clears the flag within RESET_HOLD edges of the pin.
    begin
      int entry;
      int previous;

      entry = cycle % HELD_HISTORY;
      previous = (cycle - 1) % HELD_HISTORY;
      if (!core_rst_n)
        held_reference[entry] = core_since_fall <= RESET_HOLD ? held_reference[previous] | 2'b01 : 2'b01;
      else if (held_open_seen)
        held_reference[entry] = 2'b10;
      else if (held_clear_at == cycle)
        held_reference[entry] = 2'b01;
      else
        held_reference[entry] = held_reference[previous];
    end

    // Control interface, on the cfg_clk edges
    if (cfg_edge) begin
      if (!cfg_rst_n) begin
        if (cfg_since_release != 0 || !cfg_released && cfg_since_fall == 0)
          cfg_since_fall = 0;
        cfg_since_fall = cfg_since_fall + 1;
        cfg_since_release = 0;
      end else begin
        cfg_released = 1'b1;
        if (cfg_since_fall < 1000000)
          cfg_since_fall = cfg_since_fall + 1;
        if (cfg_since_release < 1000000)
          cfg_since_release = cfg_since_release + 1;
      end
      cfg_held = cfg_since_fall > RESET_HOLD && cfg_since_release <= 2;

      if (cfg_held && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 ||
                       s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
                       s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid output not low in control reset");
      if (cfg_released && cfg_since_release > 2 &&
          $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                      s_axil_rvalid}))
        fail("AXI4-Lite ready or valid output unknown");

      cfg_sample_id = cfg_sample_id + 1;
      aw_seen = s_axil_awvalid && s_axil_awready === 1'b1;
      w_seen = s_axil_wvalid && s_axil_wready === 1'b1;
      b_seen = s_axil_bready && s_axil_bvalid === 1'b1;
      ar_seen = s_axil_arvalid && s_axil_arready === 1'b1;
      r_seen = s_axil_rready && s_axil_rvalid === 1'b1;
      bresp_seen = s_axil_bresp;
      rdata_seen = s_axil_rdata;
      rresp_seen = s_axil_rresp;
      if (ar_seen)
        ar_pointer = pointer;

      // A register read is served in the cfg_clk cycle after its address and
      // returns the flag as it stands after the core edge in its middle
      if (held_read_open)
        held_read_seen = held_reference[(cycle - 1) % HELD_HISTORY];
      held_read_open = ar_seen;

      // A window read with its macro free has rvalid high PROMPT_LIMIT edges after
      // the address, which the monitor samples at the edge after that. A late one
      // ends the run, since the program may be waiting for it with upd_ready low.
      if (prompt_waiting) begin
        prompt_age = prompt_age + 1;
        if (s_axil_rvalid === 1'b1) begin
          prompt_waiting = 1'b0;
        end else if (prompt_age > PROMPT_LIMIT) begin
          prompt_waiting = 1'b0;
          fail($sformatf("read 0x%05x (command %0d): no rvalid %0d cfg_clk cycles after its address",
                         s_axil_araddr, access.pc, prompt_age));
          finish_run();
        end
      end
      if (ar_seen && access_active && access.op == OP_READ && access.flags[ACCESS_PROMPT]) begin
        prompt_waiting = 1'b1;
        prompt_age = 0;
      end
      if (r_seen)
        r_pointer = pointer;

      // A write takes effect in the cfg_clk cycle after its address and data
      // are both taken. The synchronized control reset is asserted from the
      // second edge after the pin falls, and a STATUS write that takes effect
      // in it clears nothing.
      write_done = (aw_seen || w_seen) && !(aw_count > b_count && w_count > b_count) &&
                   aw_count + int'(aw_seen) > b_count && w_count + int'(w_seen) > b_count;
      if (write_done && (cfg_rst_n ? cfg_since_release > 2 : cfg_since_fall == 1) &&
          s_axil_wstrb[0] && s_axil_awaddr[16:2] == STATUS_ADDRESS[16:2] &&
          s_axil_wdata[SAMPLE_HELD])
        held_clear_at = cycle + 1;

      // The core takes CONTROL.CLEAR at the core_clk edge in the middle of the
      // next cfg_clk cycle, and the slot stays open for one more core_clk cycle
      if (write_done && cfg_rst_n && cfg_since_release > 2 && s_axil_wstrb[0] &&
          s_axil_awaddr[16:2] == CONTROL_ADDRESS[16:2] && s_axil_wdata[0] &&
          access_active && access.flags[ACCESS_CLEAR_OPEN])
        clear_open_until = cycle + 4;

      // Responses only for accepted requests, held until taken
      if (!cfg_rst_n) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_pending = 1'b0;
        r_pending = 1'b0;
        prompt_waiting = 1'b0;
      end else if (cfg_since_release > 2) begin
        if (b_pending && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held))
          fail("bvalid or bresp changed before bready");
        if (r_pending && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held))
          fail("rvalid, rresp or rdata changed before rready");
        if (s_axil_bvalid === 1'b1 && b_count >= (aw_count < w_count ? aw_count : w_count))
          fail("bvalid without an accepted write");
        if (s_axil_rvalid === 1'b1 && r_count >= ar_count)
          fail("rvalid without an accepted read");

        // One write and one read at a time, so a ready stays low from its
        // handshake until the response is taken
        if (s_axil_awready === 1'b1 && aw_count > b_count)
          fail("awready high while a write is in progress");
        if (s_axil_wready === 1'b1 && w_count > b_count)
          fail("wready high while a write is in progress");
        if (s_axil_arready === 1'b1 && ar_count > r_count)
          fail("arready high while a read is in progress");

        aw_count = aw_count + int'(aw_seen);
        w_count = w_count + int'(w_seen);
        b_count = b_count + int'(b_seen);
        ar_count = ar_count + int'(ar_seen);
        r_count = r_count + int'(r_seen);
        b_pending = s_axil_bvalid === 1'b1 && !s_axil_bready;
        r_pending = s_axil_rvalid === 1'b1 && !s_axil_rready;
        b_held = s_axil_bresp;
        r_held = {s_axil_rresp, s_axil_rdata};
      end
    end
  end

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  task automatic flush_stream();
    stream_queue.delete();
    have_next = 1'b0;
    presenting = 1'b0;
    gap_left = 0;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic push_field(logic [127:0] command);
    int count;
    int first;
    beat_t beat;

    count = int'(command[79:64]);
    first = int'(command[95:80]);
    for (int index = 0; index < count; index++) begin
      beat = '0;
      beat.pool_index = 9'((first + index) % POOL_BEATS);
      beat.start = index == 0 && command[112 + FIELD_START];
      beat.tuser = command[57:32];
      beat.mark = command[112 + FIELD_MARK] && index == int'(command[31:24]);
      beat.figure = command[112 + FIELD_FIGURE];
      beat.last_sample = index == 31 &&
                         (command[112 + FIELD_LATENCY] || command[112 + FIELD_LATENCY_CHECK]);
      beat.latency_check = command[112 + FIELD_LATENCY_CHECK];
      beat.message_index = command[23:0];
      beat.pre_gap = index == 0 ? command[111:96] : 16'd0;
      beat.junk = draw_below(1 << 25) << 1;
      beat.constant = command[112 + FIELD_CONSTANT];
      beat.open = index == 0 ? command[112 + FIELD_OPEN_FIRST]
                             : command[112 + FIELD_OPEN_REST] &&
                               (command[63:58] == 0 || index < int'(command[63:58]));
      beat.level = program_rom[pc + 1][95:0];
      if (beat.mark) begin
        marks_pushed = marks_pushed + 1;
        beat.mark_id = 16'(marks_pushed);
      end
      stream_queue.push_back(beat);
    end
  endtask

  task automatic drive_stream();
    logic [31:0] noise;

    if (!core_rst_n) begin
      s_axis_tvalid = 1'b0;
      presenting = 1'b0;
      return;
    end
    if (presenting && accept_seen)
      presenting = 1'b0;
    if (!presenting) begin
      if (!have_next && stream_queue.size() != 0) begin
        next_beat = stream_queue.pop_front();
        have_next = 1'b1;
        gap_left = int'(next_beat.pre_gap);
        if (gap_probability != 0 && draw_below(256) < gap_probability)
          gap_left = gap_left + 1 + draw_below(gap_longest);
      end
      if (have_next) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end else begin
          current_beat = next_beat;
          have_next = 1'b0;
          presenting = 1'b1;
        end
      end
    end

    // Idle cycles carry noise, field_start included, which must be ignored
    if (presenting) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = current_beat.constant ? level_beat(current_beat.level)
                                           : pool_rom[current_beat.pool_index];
      s_axis_tuser = current_beat.start ? current_beat.tuser : current_beat.junk;
    end else begin
      noise = draw();
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {6{noise}};
      s_axis_tuser = noise[25:0];
    end
  endtask

  // Both samples of chain c take {Q, I} from bits 24c + 23 : 24c
  function automatic logic [191:0] level_beat(logic [95:0] level);
    logic [191:0] tdata;
    for (int chain = 0; chain < 4; chain++)
      tdata[48*chain +: 48] = {2{level[24*chain +: 24]}};
    return tdata;
  endfunction

  function automatic bit stream_idle();
    return stream_queue.size() == 0 && !have_next && !presenting;
  endfunction

  // ==========================================================================
  // Update ready driver
  // ==========================================================================

  task automatic drive_ready();
    case (ready_mode)
      0: upd_ready = 1'b1;
      3: upd_ready = 1'b0;
      default: begin
        if (burst_left > 0) begin
          burst_left = burst_left - 1;
          upd_ready = 1'b0;
        end else if (ready_mode == 2 && ready_spacing != 0 && draw_below(ready_spacing) == 0) begin
          burst_left = draw_below(ready_burst);
          upd_ready = 1'b0;
        end else begin
          upd_ready = draw_below(256) >= ready_probability;
        end
      end
    endcase
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  function automatic bit history_holds(access_t item, logic [31:0] value, int first, int last);
    logic [31:0] in_force;
    int          index;
    bit          found;

    in_force = history_rom[item.c][31:0];
    found = 1'b0;
    for (int row = int'(item.c); row < int'(item.c + item.d); row++) begin
      index = $signed(history_rom[row][63:32]);
      if (index <= first)
        in_force = history_rom[row][31:0];
      else if (index <= last && history_rom[row][31:0] == value)
        found = 1'b1;
    end
    return found || in_force == value;
  endfunction

  task automatic check_write(access_t item, logic [1:0] response);
    if (response !== item.a[5:4])
      fail($sformatf("write 0x%05x (command %0d): bresp %0d, expected %0d", item.b[16:0],
                     item.pc, response, item.a[5:4]));
  endtask

  task automatic check_read(access_t item, logic [31:0] data, logic [1:0] response);
    bit ok;
    bit error_allowed;

    ok = 1'b0;
    error_allowed = item.flags[ACCESS_ALLOW_ERROR] && response === SLVERR && data === 32'd0;
    case (item.op)
      OP_READ:
        ok = (data & item.d) === item.c && response === item.a[1:0];
      OP_READ_EITHER:
        ok = response === OKAY && (data === item.c || data === item.d);
      OP_WRITE_READ:
        ok = response === OKAY &&
             (data === item.extension[63:32] || data === item.extension[31:0]);
      OP_READ_HISTORY:
        ok = response === OKAY &&
             history_holds(item, data, ar_pointer - 1 - HISTORY_SLACK,
                           r_pointer - 1 + HISTORY_SLACK);
      default:
        ok = 1'b0;
    endcase
    if (!ok && !error_allowed && item.op == OP_READ_HISTORY)
      fail($sformatf("read 0x%05x (command %0d): got 0x%08x resp %0d, not a value of the entry near messages %0d to %0d",
                     item.b[16:0], item.pc, data, response, ar_pointer, r_pointer));
    else if (!ok && !error_allowed)
      fail($sformatf("read 0x%05x (command %0d): got 0x%08x resp %0d, expected 0x%08x resp %0d",
                     item.op == OP_WRITE_READ ? item.extension[80:64] : item.b[16:0], item.pc,
                     data, response, item.c, item.op == OP_READ ? item.a[1:0] : OKAY));

    // SAMPLE_HELD against the bench's own account of holds and clears
    if (item.flags[ACCESS_HELD] && response === OKAY &&
        (item.op == OP_WRITE_READ ? item.extension[80:64] : item.b[16:0]) == STATUS_ADDRESS &&
        !(data[SAMPLE_HELD] === 1'b1 ? held_read_seen[1] : data[SAMPLE_HELD] === 1'b0 && held_read_seen[0]))
      fail($sformatf("read STATUS (command %0d): SAMPLE_HELD %b, not a value that the holds and clears allow",
                     item.pc, data[SAMPLE_HELD]));
  endtask

  task automatic consume_handshakes();
    if (cfg_sample_id == cfg_consumed_id)
      return;
    cfg_consumed_id = cfg_sample_id;
    if (!access_active)
      return;
    if (aw_seen && need_aw) begin
      s_axil_awvalid = 1'b0;
      need_aw = 1'b0;
    end
    if (w_seen && need_w) begin
      s_axil_wvalid = 1'b0;
      need_w = 1'b0;
    end
    if (b_seen && need_b) begin
      s_axil_bready = 1'b0;
      need_b = 1'b0;
      check_write(access, bresp_seen);
    end
    if (ar_seen && need_ar) begin
      s_axil_arvalid = 1'b0;
      need_ar = 1'b0;
      ar_done = ar_done + 1;
    end
    if (r_seen && need_r) begin
      s_axil_rready = 1'b0;
      need_r = 1'b0;
      check_read(access, rdata_seen, rresp_seen);
    end
    if (!need_aw && !need_w && !need_b && !need_ar && !need_r)
      access_active = 1'b0;
  endtask

  task automatic abort_access();
    consume_handshakes();
    if (access_active && !access.flags[ACCESS_ALLOW_ABORT])
      fail($sformatf("access of command %0d abandoned by the control reset", access.pc));
    if (access_active && need_ar)
      ar_done = ar_done + 1;
    access_active = 1'b0;
    need_aw = 1'b0;
    need_w = 1'b0;
    need_b = 1'b0;
    need_ar = 1'b0;
    need_r = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Runs half a core cycle before each rising edge of cfg_clk
  task automatic drive_axi();
    consume_handshakes();
    if (!cfg_rst_n) begin
      if (reset_access_left == 0) begin
        if (access_active)
          abort_access();
        return;
      end
      reset_access_left = reset_access_left - 1;
    end

    if (!access_active && access_queue.size() != 0) begin
      access = access_queue.pop_front();
      access_active = 1'b1;
      need_aw = access.op == OP_WRITE || access.op == OP_WRITE_READ;
      need_w = need_aw;
      need_b = need_aw;
      need_ar = !need_aw || access.op == OP_WRITE_READ;
      need_r = need_ar;
      aw_delay = axi_random && access.op != OP_WRITE_READ ? draw_below(3) : 0;
      w_delay = axi_random && access.op != OP_WRITE_READ ? draw_below(3) : 0;
      ar_delay = axi_random && access.op != OP_WRITE_READ ? draw_below(3) : 0;
      s_axil_awaddr = access.b[16:0];
      s_axil_wdata = access.c;
      s_axil_wstrb = access.a[3:0];
      s_axil_araddr = access.op == OP_WRITE_READ ? access.extension[80:64] : access.b[16:0];
      if (need_ar)
        ar_issued = ar_issued + 1;
    end

    if (access_active) begin
      if (need_aw && !s_axil_awvalid) begin
        if (aw_delay == 0)
          s_axil_awvalid = 1'b1;
        else
          aw_delay = aw_delay - 1;
      end
      if (need_w && !s_axil_wvalid) begin
        if (w_delay == 0)
          s_axil_wvalid = 1'b1;
        else
          w_delay = w_delay - 1;
      end
      if (need_ar && !s_axil_arvalid) begin
        if (ar_delay == 0)
          s_axil_arvalid = 1'b1;
        else
          ar_delay = ar_delay - 1;
      end
      if (need_b)
        s_axil_bready = axi_random ? draw_below(3) != 0 : 1'b1;
      if (need_r)
        s_axil_rready = axi_random ? draw_below(3) != 0 : 1'b1;
    end
  endtask

  function automatic bit axi_idle();
    return access_queue.size() == 0 && !access_active;
  endfunction

  // ==========================================================================
  // Second case
  // ==========================================================================

  // The case named by +then= runs after a passed case in the same simulation.
  // It starts from its own power-up, with both resets low from this cycle and
  // the drivers back at their defaults.
  task automatic start_next_case();
    $display("run %s: %0d cycles, %0d messages, %0d errors", test_name,
             cycle - case_start_cycle, received_total - case_start_total, errors);
    test_name = then_name;
    then_name = "";
    load_case(test_name);
    if (program_rom[0][127:120] !== OP_POWERUP) begin
      fail($sformatf("no cases for run '%s'", test_name));
      finish_run();
      return;
    end
    $display("run %s follows at cycle %0d", test_name, cycle);
    case_start_cycle = cycle;
    case_start_total = received_total;

    // Power-up
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_left = int'(program_rom[0][111:96]);
    cfg_reset_left = int'(program_rom[0][95:64]);
    core_reset_age = 0;
    reset_access_left = 0;
    flush_stream();
    abort_access();

    // Driver defaults
    latency_start.delete();
    latency_checked.delete();
    gap_probability = 0;
    gap_longest = 1;
    ready_mode = 0;
    burst_left = 0;
    axi_random = 1'b0;
    tready_check_until = 0;

    // The interpreter steps past the power-up word
    pc = 0;
  endtask

  // ==========================================================================
  // Program interpreter
  // ==========================================================================

  // Returns 1 when the command has completed, 0 while it waits
  task automatic execute(input logic [127:0] command, output bit done);
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    access_t     item;

    op = command[127:120];
    flags = command[119:112];
    a = command[111:96];
    b = command[95:64];
    c = command[63:32];
    done = 1'b1;

    case (op)
      OP_END: begin
        if (!segment_cut && pointer != segment_end)
          fail($sformatf("run ended after message %0d of %0d", pointer, segment_end));
        if (!stream_idle())
          fail("run ended with beats not accepted");
        if (then_name != "" && errors == 0)
          start_next_case();
        else
          finish_run();
      end

      OP_POWERUP:
        done = 1'b1;

      OP_LOG:
        $display("phase %0d at cycle %0d", a, cycle);

      OP_CYCLES: begin
        if (!command_started) begin
          command_started = 1'b1;
          command_count = int'(b);
        end
        if (command_count > 0) begin
          command_count = command_count - 1;
          done = 1'b0;
        end
      end

      // Stream
      OP_FIELD:
        push_field(command);
      OP_WAIT_MARK:
        done = marks_accepted == marks_pushed;
      OP_WAIT_STREAM:
        done = stream_idle();
      OP_FLUSH:
        flush_stream();
      OP_GAPS: begin
        gap_probability = int'(a);
        gap_longest = int'(b) > 0 ? int'(b) : 1;
      end
      OP_READY: begin
        ready_mode = int'(a);
        ready_probability = int'(b);
        ready_burst = int'(c) > 0 ? int'(c) : 1;
        ready_spacing = int'(command[31:0]);
      end

      // Control interface
      OP_AXI_TIMING:
        axi_random = a[0];
      OP_WRITE, OP_READ, OP_READ_HISTORY, OP_READ_EITHER, OP_WRITE_READ: begin
        if (!command_started) begin
          command_started = 1'b1;
          item = '0;
          item.op = op;
          item.flags = flags;
          item.a = a;
          item.b = b;
          item.c = c;
          item.d = command[31:0];
          item.extension = op == OP_WRITE_READ ? program_rom[pc + 1] : '0;
          item.pc = pc;
          access_queue.push_back(item);
        end
        done = flags[ACCESS_NONBLOCKING] || axi_idle();
      end
      OP_WAIT_AXI:
        done = axi_idle();
      OP_WAIT_AR:
        done = ar_done == ar_issued;

      // Resets
      OP_CORE_RESET: begin
        if (!command_started) begin
          command_started = 1'b1;
          core_rst_n = 1'b0;
          core_reset_left = int'(a);
          core_reset_age = 0;
          flush_stream();
        end
        done = !flags[RESET_BLOCKING] || core_rst_n;
      end
      // With RESET_KEEP_ACCESS the master goes on for the two edges before the
      // synchronized reset asserts, so that a write can take effect in its
      // first cycle
      OP_CFG_RESET: begin
        if (!command_started) begin
          command_started = 1'b1;
          cfg_rst_n = 1'b0;
          cfg_reset_left = int'(a);
          if (flags[RESET_KEEP_ACCESS])
            reset_access_left = 2;
          else
            abort_access();
        end
        done = !flags[RESET_BLOCKING] || cfg_rst_n;
      end
      OP_WAIT_RESET:
        done = core_rst_n && cfg_rst_n;

      // Expected messages
      OP_SEGMENT: begin
        if (core_reset_age < RESET_HOLD) begin
          done = 1'b0;
        end else begin
          if (!command_started) begin
            command_started = 1'b1;
            segment_next_start = int'(b);
            segment_next_count = int'(c);
            segment_next_cut = flags[SEGMENT_CUT];
            segment_requests = segment_requests + 1;
          end
          done = segments_applied == segment_requests;
        end
      end
      OP_WAIT_DRAIN:
        done = segments_applied == segment_requests && pointer >= int'(b);
      OP_WAIT_UPD_IDLE:
        done = upd_idle_run >= int'(b);
      OP_MESSAGE_MARK:
        message_mark = received_total;
      OP_CHECK_MESSAGES:
        if (received_total - message_mark < int'(b) || received_total - message_mark > int'(c))
          fail($sformatf("%0d messages left after the mark, expected %0d to %0d",
                         received_total - message_mark, b, c));

      // Sample port checks
      OP_CHECK_TREADY: begin
        tready_check_level = flags[0];
        tready_check_until = cycle + int'(b);
      end
      OP_WAIT_TREADY:
        done = core_rst_n && core_since_release > RESET_HOLD && tready_seen;

      // A beat held back by s_axis_tready, in an open slot or the marked one
      OP_WAIT_HELD: begin
        done = held_seen && (!flags[HELD_OPEN] || held_open_seen) &&
               (!flags[HELD_MARKED] || held_marked_seen);
        if (!done && flags[HELD_MARKED] && marks_accepted == marks_pushed) begin
          fail($sformatf("marked beat %0d accepted without being held", marks_pushed));
          done = 1'b1;
        end
      end

      // Figures of the sustained workload
      OP_FIGURES: begin
        figures_on = flags[0];
        if (flags[0]) begin
          figures_used = 1'b1;
          field_start_cycle = -1;
          field_message_count = 0;
        end
      end

      default: begin
        fail($sformatf("unknown command 0x%02x", op));
        finish_run();
      end
    endcase
  endtask

  // WRITE_READ and a FIELD of constant samples carry a second word
  function automatic bit extended(logic [127:0] command);
    return command[127:120] == OP_WRITE_READ ||
           command[127:120] == OP_FIELD && command[112 + FIELD_CONSTANT];
  endfunction

  task automatic interpret();
    bit done;
    int steps;

    steps = 0;
    done = 1'b1;
    while (running && !finished && steps < 256) begin
      execute(program_rom[pc], done);
      if (!done)
        break;
      pc = pc + (extended(program_rom[pc]) ? 2 : 1);
      command_started = 1'b0;
      wait_cycles = 0;
      steps = steps + 1;
    end
    if (!done) begin
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > WAIT_LIMIT) begin
        fail($sformatf("watchdog: command %0d (0x%02x) waited %0d cycles, message %0d of %0d, %0d beats accepted, %0d queued, s_axis_tready %b, upd_valid %b",
                       pc, program_rom[pc][127:120], wait_cycles, pointer, segment_end,
                       beats_accepted, stream_queue.size() + int'(have_next) + int'(presenting),
                       s_axis_tready, upd_valid));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Drivers (falling edges)
  // ==========================================================================

  // Inputs change on falling edges of core_clk and are sampled by the design
  // on the next rising edge. The control interface moves only before rising
  // edges of cfg_clk, and reset lengths count the edges of their own clock.
  always @(negedge core_clk) begin
    if (core_reset_age < 1000000)
      core_reset_age = core_reset_age + 1;
    if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0)
        core_rst_n = 1'b1;
    end
    if (cfg_clk && cfg_reset_left > 0) begin
      cfg_reset_left = cfg_reset_left - 1;
      if (cfg_reset_left == 0)
        cfg_rst_n = 1'b1;
    end

    interpret();
    drive_stream();
    drive_ready();
    if (!cfg_clk)
      drive_axi();
  end

endmodule
