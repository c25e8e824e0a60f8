// ============================================================================
// gating_ungated.v : netlist with flops moved out of their gate
// ============================================================================

module imb (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated_clk;
  wire buffered_clk;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .CLK(core_clk), .ENA(enable), .SE(1'b0));
  BUFx2_ASAP7_75t_R u_clock_buffer (.Y(buffered_clk), .A(gated_clk));

  // Behind the gate, one of them through a clock buffer
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.QN(q[0]), .D(d[0]), .CLK(buffered_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.QN(q[1]), .D(d[1]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[2] (.QN(q[2]), .D(d[2]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[3] (.QN(q[3]), .D(d[3]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[4] (.QN(q[4]), .D(d[4]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[5] (.QN(q[5]), .D(d[5]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[6] (.QN(q[6]), .D(d[6]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[7] (.QN(q[7]), .D(d[7]), .CLK(gated_clk));

  // Moved out of the gate onto the raw clock
  DFFHQNx1_ASAP7_75t_R \q_reg[8] (.QN(q[8]), .D(d[8]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[9] (.QN(q[9]), .D(d[9]), .CLK(core_clk));
endmodule
