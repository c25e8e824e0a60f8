// ============================================================================
// gating_spare.v : gated netlist with two tied-off spare flops
// ============================================================================

module imb (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input [7:0] d;
  output [7:0] q;
  wire gated_clk;
  wire spare_c00_lo;
  wire spare_c01_lo;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .CLK(core_clk), .ENA(enable), .SE(1'b0));

  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.QN(q[0]), .D(d[0]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.QN(q[1]), .D(d[1]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[2] (.QN(q[2]), .D(d[2]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[3] (.QN(q[3]), .D(d[3]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[4] (.QN(q[4]), .D(d[4]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[5] (.QN(q[5]), .D(d[5]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[6] (.QN(q[6]), .D(d[6]), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[7] (.QN(q[7]), .D(d[7]), .CLK(gated_clk));

  // Spare flops on their ties count in neither share figure
  TIELOx1_ASAP7_75t_R spare_c00_tielo (.L(spare_c00_lo));
  SDFHx1_ASAP7_75t_R spare_c00_flop0 (.QN(), .D(spare_c00_lo), .SI(spare_c00_lo), .SE(spare_c00_lo),
                                      .CLK(spare_c00_lo));
  TIELOx1_ASAP7_75t_R spare_c01_tielo (.L(spare_c01_lo));
  SDFHx1_ASAP7_75t_R spare_c01_flop0 (.QN(), .D(spare_c01_lo), .SI(spare_c01_lo), .SE(spare_c01_lo),
                                      .CLK(spare_c01_lo));
endmodule
