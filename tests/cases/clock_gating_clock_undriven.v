module gated (clk, scan_en, enable, d, q);
 input clk;
 input scan_en;
 input enable;
 input [2:0] d;
 output [2:0] q;

 wire gated_clk;
 wire leaf_clk;
 wire lost_clk;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(leaf_clk));
 ICGx1_ASAP7_75t_L \u_gate.u_cell  (.CLK(leaf_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_out.q_reg[0]  (.CLK(leaf_clk), .D(d[0]), .SE(scan_en), .SI(1'b0), .QN(q[0]));
 SDFHx1_ASAP7_75t_L \u_out.q_reg[1]  (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
 SDFHx1_ASAP7_75t_L \u_out.q_reg[2]  (.CLK(lost_clk), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
endmodule
