// ============================================================================
// imb_log2.sv : base-2 logarithm in signed 8.8, two stages
// ============================================================================

module imb_log2
  import imb_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] value,
  output logic [LOG_W-1:0] result
);

  localparam int POSITION_W = $clog2(WIDTH);
  localparam int FRACTION_W = 8;

  logic [POSITION_W-1:0] position;
  logic                  found;
  logic [WIDTH-1:0]      value_q;
  logic [POSITION_W-1:0] position_q;
  logic [POSITION_W-1:0] zeros_q;
  logic                  found_q;
  logic [FRACTION_W-1:0] fraction;
  logic                  stage_clk;

  // --------------------------------------------------------------------------
  // Leading one, registered with the value
  // --------------------------------------------------------------------------

  always_comb begin
    position = '0;
    found = 1'b0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        position = POSITION_W'(bit_index);
        found = 1'b1;
      end
    end
  end

  imb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    value_q    <= value;
    position_q <= position;
    zeros_q    <= POSITION_W'(WIDTH - 1) - position;
    found_q    <= found;
  end

  // --------------------------------------------------------------------------
  // Bits below the leading one, truncated
  // --------------------------------------------------------------------------

  assign fraction = FRACTION_W'((value_q << zeros_q) >> (WIDTH - 1 - FRACTION_W));

  // Zero maps to -128.0
  assign result = found_q ? {(LOG_W - FRACTION_W)'(position_q), fraction} : {1'b1, {(LOG_W-1){1'b0}}};

endmodule
