// ============================================================================
// fakeram7_64x256.v : behavioural simulation model of the SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];
  integer     index;

  // An unknown enable, write or address spoils every word, as the silicon may.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end
    else begin
      for (index = 0; index < 64; index = index + 1) begin
        mem[index] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
