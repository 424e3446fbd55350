module top (clk, d, q);
 input clk;
 input d;
 output q;

 wire leaf_clk;
 wire lost_clk;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(leaf_clk));
 SDFHx1_ASAP7_75t_L \u_in.q_reg  (.CLK(leaf_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
 svr_lane_x12 \g_lane[0].u_lane  (.clk(lost_clk), .lane_data(d));
endmodule
