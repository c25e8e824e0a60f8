// ============================================================================
// imb_sinr_bank.sv : SINR matrix bank with held word and merge
// ============================================================================

module imb_sinr_bank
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
  input  logic [LOG_W-1:0]       entry_value,
  input  logic                   keep_word,
  input  logic                   read_back,
  input  logic [1:0]             read_back_select,

  // Read data
  output logic [LOG_W-1:0]       read_back_entry
);

  localparam int ENTRY_W = LOG_W;

  logic [SINR_WORD_W-1:0] read_word;
  logic [SINR_WORD_W-1:0] held_word;
  logic [SINR_WORD_W-1:0] write_word;
  logic                   keep_q;
  logic                   read_back_q;
  logic                   held_clk;
  logic                   read_back_clk;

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

  always_comb begin
    write_word = held_word;
    write_word[ENTRY_W*write_entry +: ENTRY_W] = entry_value;
    if (clear) begin
      write_word = '0;
    end
  end

  fakeram_256x64 u_macro (
    .rd_out  (read_word),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (access)
  );

endmodule
