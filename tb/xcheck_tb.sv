// ============================================================================
// xcheck_tb.sv : four-state check of the outputs through both resets
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS    = 0.68;
  localparam int  RESET_CYCLES = 4;
  localparam int  WAIT_LIMIT   = 5000;

  localparam logic [16:0] REG_ID          = 17'h00000;
  localparam logic [16:0] REG_STATUS      = 17'h00008;
  localparam logic [16:0] REG_LANE_ENABLE = 17'h00010;
  localparam logic [16:0] REG_CODE_LO     = 17'h00080;
  localparam logic [16:0] REG_CODE_HI     = 17'h00084;
  localparam logic [16:0] WINDOW_POWER    = 17'h08000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Every input is driven to a known value from time 0, so any unknown
  // output comes from the design's own state.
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
  logic         s_axil_bready  = 1'b1;
  logic [16:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b1;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  imb dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every rising edge of core_clk, so their rising edges
  // coincide.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Reset ages and checks
  // ==========================================================================

  // A domain is checked from the 4th edge of its clock after its pin first
  // falls, which is when the reset must have acted, and from then on.
  int  core_age = 0;
  int  cfg_age = 0;
  bit  core_checked = 1'b0;
  bit  cfg_checked = 1'b0;
  int  cycles_checked = 0;
  int  updates = 0;
  int  reads = 0;
  int  errors = 0;

  always @(posedge core_clk) begin
    core_age = core_rst_n ? core_age : core_age + 1;
    if (core_age >= RESET_CYCLES)
      core_checked = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_age = cfg_rst_n ? cfg_age : cfg_age + 1;
    if (cfg_age >= RESET_CYCLES)
      cfg_checked = 1'b1;
  end

  task automatic unknown(string name, logic [63:0] value);
    errors = errors + 1;
    if (errors <= 20)
      $error("%0t: %s is %b", $time, name, value);
  endtask

  // Outputs change only on rising edges, so they are judged in mid-cycle.
  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(s_axis_tready))
        unknown("s_axis_tready", 64'(s_axis_tready));
      if ($isunknown(upd_valid))
        unknown("upd_valid", 64'(upd_valid));
      if (upd_valid === 1'b1 && $isunknown(upd_data))
        unknown("upd_data with upd_valid", upd_data);
      if (upd_valid === 1'b1 && upd_ready)
        updates = updates + 1;
    end
    if (cfg_checked) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready}))
        unknown("s_axil_awready, wready, arready", 64'({s_axil_awready, s_axil_wready, s_axil_arready}));
      if ($isunknown({s_axil_bvalid, s_axil_bresp}))
        unknown("s_axil_bvalid, bresp", 64'({s_axil_bvalid, s_axil_bresp}));
      if ($isunknown({s_axil_rvalid, s_axil_rresp}))
        unknown("s_axil_rvalid, rresp", 64'({s_axil_rvalid, s_axil_rresp}));
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
        unknown("s_axil_rdata with rvalid", 64'(s_axil_rdata));
    end
    if (core_checked && cfg_checked)
      cycles_checked = cycles_checked + 1;
  end

  // ==========================================================================
  // Control interface
  // ==========================================================================

  // The master moves just before rising edges of cfg_clk, where the
  // registered readies it sees are those of the coming edge.
  task automatic cfg_edge();
    @(negedge core_clk iff !cfg_clk);
  endtask

  task automatic count_wait(inout int waited, input string what);
    waited = waited + 1;
    if (waited > WAIT_LIMIT) begin
      $error("%0t: no %s", $time, what);
      $finish;
    end
  endtask

  task automatic write(logic [16:0] address, logic [31:0] value);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int waited = 0;

    cfg_edge();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = value;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    while (!(aw_done && w_done)) begin
      aw_done = aw_done || s_axil_awready === 1'b1;
      w_done = w_done || s_axil_wready === 1'b1;
      cfg_edge();
      s_axil_awvalid = s_axil_awvalid && !aw_done;
      s_axil_wvalid = s_axil_wvalid && !w_done;
      count_wait(waited, "write address or data ready");
    end
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      cfg_edge();
      count_wait(waited, "write response");
    end
    cfg_edge();
  endtask

  task automatic read(logic [16:0] address);
    int waited = 0;

    cfg_edge();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) begin
      cfg_edge();
      count_wait(waited, "read address ready");
    end
    cfg_edge();
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      cfg_edge();
      count_wait(waited, "read data");
    end
    reads = reads + 1;
    cfg_edge();
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Sends beats with a field_start every 32 beats for the given number of
  // fields, then tail beats without one. A beat is taken on the edge after
  // a falling edge at which tready is high.
  task automatic stream(int fields, int tail);
    int beat = 0;
    int total = 32 * fields + tail;
    bit taken = 1'b0;
    int waited = 0;

    while (beat < total) begin
      @(negedge core_clk);
      if (taken)
        beat = beat + 1;
      if (beat == total)
        break;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {6{$urandom()}};
      s_axis_tuser  = (beat % 32 == 0 && beat < 32 * fields) ? 26'h1 : 26'h0;
      taken = s_axis_tready === 1'b1;
      if (taken)
        waited = 0;
      else
        count_wait(waited, "s_axis_tready for a beat");
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = '0;
  endtask

  task automatic wait_ready();
    int waited = 0;

    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      count_wait(waited, "s_axis_tready");
    end
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    cfg_edge();
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) cfg_edge();
    cfg_rst_n = 1'b1;
  endtask

  task automatic configure();
    write(REG_CODE_LO, 32'h9E3779B9);
    write(REG_CODE_HI, 32'h7F4A7C15);
    write(REG_LANE_ENABLE, 32'h0000_0101);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // A registered output known before any clock edge means the run did
    // not start from unknown state, and would prove nothing.
    #(PERIOD_NS / 4.0);
    if (!$isunknown(s_axis_tready) && !$isunknown(upd_valid)) begin
      errors = errors + 1;
      $error("outputs are known before the first clock edge: not a four-state start");
    end

    // Both resets together at their minimum length
    fork
      begin
        wait (core_age >= RESET_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        wait (cfg_age >= RESET_CYCLES);
        cfg_edge();
        cfg_rst_n = 1'b1;
      end
    join

    // Traffic after the first clear
    read(REG_ID);
    read(WINDOW_POWER);
    configure();
    wait_ready();
    stream(2, 10);
    repeat (200) @(negedge core_clk);
    read(WINDOW_POWER);

    // Core reset alone, in mid-field
    fork
      stream(2, 10);
      begin
        repeat (20) @(negedge core_clk);
        pulse_core_reset();
      end
    join
    read(REG_STATUS);
    wait_ready();
    stream(2, 10);
    repeat (200) @(negedge core_clk);

    // Control reset alone, during a window read and a slot
    fork
      stream(2, 10);
      begin
        repeat (20) @(negedge core_clk);
        cfg_edge();
        s_axil_araddr  = WINDOW_POWER;
        s_axil_arvalid = 1'b1;
        pulse_cfg_reset();
        s_axil_arvalid = 1'b0;
      end
    join
    read(REG_STATUS);
    configure();
    wait_ready();
    stream(1, 10);
    repeat (200) @(negedge core_clk);
    read(WINDOW_POWER);

    // The check is void unless every output was exercised
    if (updates == 0 || reads == 0)
      $error("no update or read was seen (%0d updates, %0d reads)", updates, reads);
    $display("checked %0d cycles, %0d updates, %0d reads, %0d errors",
             cycles_checked, updates, reads, errors);
    if (errors == 0 && updates > 0 && reads > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
