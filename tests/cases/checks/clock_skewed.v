// ============================================================================
// clock_skewed.v : clock tree with one branch twelve buffers deep
// ============================================================================

module clock_skewed (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  wire [12:0] branch;
  wire root;

  BUFx4_ASAP7_75t_R u_root (.Y(root), .A(clk));
  BUFx2_ASAP7_75t_R u_branch_0 (.Y(branch[0]), .A(root));
  BUFx2_ASAP7_75t_R u_branch_1 (.Y(branch[1]), .A(branch[0]));
  BUFx2_ASAP7_75t_R u_branch_2 (.Y(branch[2]), .A(branch[1]));
  BUFx2_ASAP7_75t_R u_branch_3 (.Y(branch[3]), .A(branch[2]));
  BUFx2_ASAP7_75t_R u_branch_4 (.Y(branch[4]), .A(branch[3]));
  BUFx2_ASAP7_75t_R u_branch_5 (.Y(branch[5]), .A(branch[4]));
  BUFx2_ASAP7_75t_R u_branch_6 (.Y(branch[6]), .A(branch[5]));
  BUFx2_ASAP7_75t_R u_branch_7 (.Y(branch[7]), .A(branch[6]));
  BUFx2_ASAP7_75t_R u_branch_8 (.Y(branch[8]), .A(branch[7]));
  BUFx2_ASAP7_75t_R u_branch_9 (.Y(branch[9]), .A(branch[8]));
  BUFx2_ASAP7_75t_R u_branch_10 (.Y(branch[10]), .A(branch[9]));
  BUFx2_ASAP7_75t_R u_branch_11 (.Y(branch[11]), .A(branch[10]));
  BUFx2_ASAP7_75t_R u_branch_12 (.Y(branch[12]), .A(branch[11]));

  // Two registers at the root, two at the end of the long branch
  DFFHQNx1_ASAP7_75t_R u_near_0 (.QN(q[0]), .D(d[0]), .CLK(root));
  DFFHQNx1_ASAP7_75t_R u_near_1 (.QN(q[1]), .D(d[1]), .CLK(root));
  DFFHQNx1_ASAP7_75t_R u_far_0 (.QN(q[2]), .D(d[2]), .CLK(branch[12]));
  DFFHQNx1_ASAP7_75t_R u_far_1 (.QN(q[3]), .D(d[3]), .CLK(branch[12]));
endmodule
