// ============================================================================
// scan_spare.v : netlist with a spare flop stitched into a chain
// ============================================================================

module imb (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire spare_c00_lo;
  wire [2:0] chain0_q;
  wire [2:0] chain1_q;
  wire spare_q;

  // Chain 0, with the spare flop between its second and third flops
  SDFHx1_ASAP7_75t_R \f_reg[0] (.QN(chain0_q[0]), .D(chain0_q[2]), .SI(scan_in[0]), .SE(scan_en), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R \f_reg[1] (.QN(chain0_q[1]), .D(chain0_q[0]), .SI(chain0_q[0]), .SE(scan_en), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R \f_reg[2] (.QN(chain0_q[2]), .D(chain0_q[1]), .SI(spare_q), .SE(scan_en), .CLK(core_clk));
  INVx1_ASAP7_75t_R u_out0 (.Y(scan_out[0]), .A(chain0_q[2]));

  // Chain 1
  SDFHx1_ASAP7_75t_R \g_reg[0] (.QN(chain1_q[0]), .D(chain1_q[2]), .SI(scan_in[1]), .SE(scan_en), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R \g_reg[1] (.QN(chain1_q[1]), .D(chain1_q[0]), .SI(chain1_q[0]), .SE(scan_en), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R \g_reg[2] (.QN(chain1_q[2]), .D(chain1_q[1]), .SI(chain1_q[1]), .SE(scan_en), .CLK(core_clk));
  INVx1_ASAP7_75t_R u_out1 (.Y(scan_out[1]), .A(chain1_q[2]));

  // Spare cluster, its clock and enable tied low
  TIELOx1_ASAP7_75t_R spare_c00_tielo (.L(spare_c00_lo));
  SDFHx1_ASAP7_75t_R spare_c00_flop0 (.QN(spare_q), .D(spare_c00_lo), .SI(chain0_q[1]), .SE(spare_c00_lo),
                                      .CLK(spare_c00_lo));
endmodule
