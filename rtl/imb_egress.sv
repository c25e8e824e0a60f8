// ============================================================================
// imb_egress.sv : update stream output FIFO with credit return
// ============================================================================

module imb_egress
  import imb_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Messages from the update engine
  input  logic             push,
  input  logic [UPD_W-1:0] push_data,
  output logic             credit_return,

  // Update stream
  output logic [UPD_W-1:0] upd_data,
  output logic             upd_valid,
  input  logic             upd_ready
);

  // The output register is the sixteenth entry.
  localparam int STORE_DEPTH = EGRESS_DEPTH - 1;
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 1);

  logic [UPD_W-1:0]       store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  logic [UPD_W-1:0]       store_head;
  logic [UPD_W-1:0]       output_value;
  logic [COUNT_W-1:0]     count;
  logic [COUNT_W-1:0]     count_up;
  logic [COUNT_W-1:0]     count_down;
  logic [COUNT_W-1:0]     count_taken;
  logic [COUNT_W-1:0]     count_held;
  logic                   stored_taken;
  logic                   stored_held;
  logic                   stored;
  logic                   take;
  logic                   output_load;
  logic                   output_open;
  logic                   output_clk;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  // Every message is written into the store, also one that goes straight to
  // the output register, so that upd_ready, which arrives late from the port,
  // never reaches the write side. count holds the messages not yet taken.
  assign take        = ~upd_valid | upd_ready;
  assign output_load = take & (stored | push);

  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  // Next count and flag are formed for both outcomes, so that upd_ready only
  // selects between them.
  assign count_taken  = (stored & ~push) ? count_down : count;
  assign count_held   = push ? count_up : count;
  assign stored_taken = (stored & ~push) ? (count_down != '0) : stored;
  assign stored_held  = stored | push;

  // Pointers are one-hot rings, so that the read is a plain AND-OR.
  function automatic logic [STORE_DEPTH-1:0] advance(input logic [STORE_DEPTH-1:0] pointer);
    return {pointer[STORE_DEPTH-2:0], pointer[STORE_DEPTH-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select  <= STORE_DEPTH'(1);
      read_select   <= STORE_DEPTH'(1);
      count         <= '0;
      stored        <= 1'b0;
      upd_valid     <= 1'b0;
      credit_return <= 1'b0;
    end
    else begin
      if (push) begin
        write_select <= advance(write_select);
      end
      if (output_load) begin
        read_select <= advance(read_select);
      end
      count         <= take ? count_taken : count_held;
      stored        <= take ? stored_taken : stored_held;
      upd_valid     <= ~take | stored | push;
      credit_return <= upd_valid & upd_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic             entry_clk;
    logic [UPD_W-1:0] entry_data;

    imb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_select[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign store[slot] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      store_head = store_head | (store[slot] & {UPD_W{read_select[slot]}});
    end
  end

  // upd_ready arrives late from the port, so it reaches the register only as
  // a data enable, and the value behind that enable is settled without it.
  // The gate opens whenever a message could load. The register has no reset,
  // since upd_valid qualifies it.
  assign output_open  = stored | push;
  assign output_value = stored ? store_head : push_data;

  imb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (take) begin
      upd_data <= output_value;
    end
  end

  // Credits keep the store from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !take && count == COUNT_W'(STORE_DEPTH)));
    end
  end

endmodule
