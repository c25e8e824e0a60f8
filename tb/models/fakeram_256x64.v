// ============================================================================
// fakeram_256x64.v : behavioural simulation model of the SRAM macro
// ============================================================================

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] mem [0:255];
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
      rd_out <= {64{1'bx}};
    end
    else begin
      for (index = 0; index < 256; index = index + 1) begin
        mem[index] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule
