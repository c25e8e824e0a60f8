// ============================================================================
// select_gate_check.sv : disabled pairs hold the energy squares and sums
// ============================================================================

module select_gate_check
  import imb_pkg::*;
(
  input logic                          clk,
  input logic                          flush,
  input logic                          read,
  input logic [$clog2(LANES / 2)-1:0]  pair,
  input logic [LANES-1:0]              lane_enable,
  input logic                          select_valid,
  input logic                          select_move,
  input logic                          square_valid,
  input logic                          square_enable,
  input logic                          lag_enable
);

  // Pair state by stage
  logic armed;
  logic select_off;
  logic square_off;
  int   held;

  initial begin
    armed = 1'b0;
    held  = 0;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      armed      <= 1'b1;
      select_off <= 1'b0;
      square_off <= 1'b0;
    end
    else begin
      if (read) begin
        select_off <= ~(lane_enable[2*pair] | lane_enable[2*pair+1]);
      end
      if (select_move) begin
        square_off <= select_off;
      end
    end
  end

  // Gate enables
  always_ff @(posedge clk) begin
    if (armed && !flush) begin
      if (select_valid && select_off) begin
        assert (!square_enable)
          else $error("square registers clocked for a pair with both lanes disabled");
      end
      if (square_valid && square_off) begin
        assert (!lag_enable)
          else $error("lag-sum registers clocked for a pair with both lanes disabled");
      end
      if (select_move && select_off) begin
        held <= held + 1;
      end
    end
  end

  final begin
    $display("SELECT GATE %0d disabled pairs held", held);
  end

endmodule

bind imb_energy select_gate_check u_select_gate_check (
  .clk           (clk),
  .flush         (flush),
  .read          (read),
  .pair          (pair),
  .lane_enable   (lane_enable),
  .select_valid  (select_valid),
  .select_move   (select_move),
  .square_valid  (square_valid),
  .square_enable (u_square_gate.enable),
  .lag_enable    (u_lag_gate.enable)
);
