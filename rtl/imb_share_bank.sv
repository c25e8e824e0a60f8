// ============================================================================
// imb_share_bank.sv : share memory with held word and merge
// ============================================================================

module imb_share_bank
  import imb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Access from the update engine
  input  logic                    access,
  input  logic                    write,
  input  logic                    clear,
  input  logic [SHARE_ADDR_W-1:0] address,
  input  logic [SHARE_WORD_W-1:0] write_word,
  input  logic                    merge,
  input  logic [CODE_W-1:0]       write_entry,
  input  logic [POWER_W-1:0]      entry_value,
  input  logic                    keep_word,
  input  logic                    read_back,
  input  logic [CODE_W-1:0]       read_back_select,

  // Read data
  output logic [SHARE_WORD_W-1:0] held_word,
  output logic [POWER_W-1:0]      read_back_entry
);

  localparam int ENTRY_W = POWER_W;

  logic [SHARE_WORD_W-1:0] read_word;
  logic [SHARE_WORD_W-1:0] merged_word;
  logic                    keep_q;
  logic                    read_back_q;
  logic                    held_clk;
  logic                    read_back_clk;

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_q      <= 1'b0;
      read_back_q <= 1'b0;
    end
    else begin
      keep_q      <= access & ~write & keep_word;
      read_back_q <= access & ~write & read_back;
    end
  end

  // --------------------------------------------------------------------------
  // Held word and read-back register
  // --------------------------------------------------------------------------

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
    merged_word = write_word;
    for (int entry = 0; entry < CODES; entry++) begin
      if (merge && write_entry == CODE_W'(entry)) begin
        merged_word[ENTRY_W*entry +: ENTRY_W] = entry_value;
      end
    end
    if (clear) begin
      merged_word = '0;
    end
  end

  fakeram7_64x256 u_macro (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (merged_word),
    .clk     (clk),
    .ce_in   (access)
  );

  // The macro has one port, so no read may be asked for in a write cycle
  always_ff @(posedge clk) begin
    if (!rst && access && write) begin
      assert (!(keep_word || read_back));
    end
  end

endmodule
