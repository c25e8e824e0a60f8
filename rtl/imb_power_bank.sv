// ============================================================================
// imb_power_bank.sv : power matrix bank with held word and merge
// ============================================================================

module imb_power_bank
  import imb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Access from the update engine
  input  logic                   access,
  input  logic                   write,
  input  logic                   clear,
  input  logic [BANK_ADDR_W-1:0] address,
  input  logic [1:0]             write_entry,
  input  logic [POWER_W-1:0]     entry_value,
  input  logic                   read_engine,
  input  logic [1:0]             read_select,
  input  logic                   keep_word,
  input  logic                   read_back,
  input  logic [1:0]             read_back_select,

  // Read data
  output logic [POWER_W-1:0]     read_entry,
  output logic [POWER_W-1:0]     read_back_entry
);

  localparam int ENTRY_W = POWER_W;
  localparam int ENTRIES = POWER_WORD_W / ENTRY_W;

  logic [POWER_WORD_W-1:0] read_word;
  logic [POWER_WORD_W-1:0] held_word;
  logic [POWER_WORD_W-1:0] write_word;
  logic [ENTRY_W-1:0]      entry_word;
  logic [1:0]              read_select_q;
  logic                    engine_read_q;
  logic                    entry_valid;
  logic                    keep_q;
  logic                    read_back_q;
  logic                    held_clk;
  logic                    entry_clk;
  logic                    read_back_clk;

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_read_q <= 1'b0;
      entry_valid   <= 1'b0;
      keep_q        <= 1'b0;
      read_back_q   <= 1'b0;
    end
    else begin
      engine_read_q <= access & ~write & read_engine;
      entry_valid   <= engine_read_q;
      keep_q        <= access & ~write & keep_word;
      read_back_q   <= access & ~write & read_back;
    end
  end

  always_ff @(posedge clk) begin
    read_select_q <= read_select;
  end

  // --------------------------------------------------------------------------
  // Entry for the engine, held word and read-back register
  // --------------------------------------------------------------------------

  // The entry is registered beside the macro and crosses to the engine in
  // the next cycle, zero unless this bank was read.
  imb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (engine_read_q),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_word <= read_word[ENTRY_W*read_select_q +: ENTRY_W];
  end

  assign read_entry = entry_word & {ENTRY_W{entry_valid}};

  imb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (keep_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= read_word;
  end

  imb_clock_gate u_read_back_gate (
    .clk         (clk),
    .enable      (read_back_q),
    .test_enable (scan_en),
    .gated_clk   (read_back_clk)
  );

  always_ff @(posedge read_back_clk) begin
    read_back_entry <= read_word[ENTRY_W*read_back_select +: ENTRY_W];
  end

  // --------------------------------------------------------------------------
  // Entry merge and macro
  // --------------------------------------------------------------------------

  // The entry is placed by a compare per position rather than an indexed
  // part-select write, which some simulators get wrong in netlist form.
  always_comb begin
    write_word = held_word;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_entry == 2'(entry)) begin
        write_word[ENTRY_W*entry +: ENTRY_W] = entry_value;
      end
    end
    if (clear) begin
      write_word = '0;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (access)
  );

  // The macro has one port, so no read may be asked for in a write cycle
  always_ff @(posedge clk) begin
    if (!rst && access && write) begin
      assert (!(read_engine || keep_word || read_back));
    end
  end

endmodule
