// ============================================================================
// power_sram.v : SRAM models of the power runs, read data held
// ============================================================================

// The macros hold their read data while they are not enabled, and start
// with every word and the read data at zero. The testbench's models drive
// the read data unknown while a macro is idle and start unknown, which
// hides every toggle of the read data and of the logic behind it.

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer     index;

  initial begin
    for (index = 0; index <= 255; index = index + 1) begin
      mem[index] = {128{1'b0}};
    end
    rd_out = {128{1'b0}};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] mem [0:255];
  integer     index;

  initial begin
    for (index = 0; index <= 255; index = index + 1) begin
      mem[index] = {64{1'b0}};
    end
    rd_out = {64{1'b0}};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule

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

  initial begin
    for (index = 0; index <= 63; index = index + 1) begin
      mem[index] = {256{1'b0}};
    end
    rd_out = {256{1'b0}};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
