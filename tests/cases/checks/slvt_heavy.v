// ============================================================================
// slvt_heavy.v : netlist with SLVT cells over their share
// ============================================================================

module imb (core_clk, enable, a, b, q);
  input core_clk;
  input enable;
  input [3:0] a;
  input [3:0] b;
  output [3:0] q;
  wire gated_clk;
  wire [3:0] sum;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .CLK(core_clk), .ENA(enable), .SE(1'b0));

  // Four of the nine cells are SLVT
  XOR2xp5_ASAP7_75t_SL u_sum_0 (.Y(sum[0]), .A(a[0]), .B(b[0]));
  XOR2xp5_ASAP7_75t_SL u_sum_1 (.Y(sum[1]), .A(a[1]), .B(b[1]));
  XOR2xp5_ASAP7_75t_SL u_sum_2 (.Y(sum[2]), .A(a[2]), .B(b[2]));
  XOR2xp5_ASAP7_75t_SL u_sum_3 (.Y(sum[3]), .A(a[3]), .B(b[3]));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.QN(q[0]), .D(sum[0]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.QN(q[1]), .D(sum[1]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[2] (.QN(q[2]), .D(sum[2]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[3] (.QN(q[3]), .D(sum[3]), .CLK(gated_clk));
endmodule
