module gated (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input [1:0] d;
 output [1:0] q;

 wire gated_clk;
 wire leaf_clk;
 wire always_on;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(leaf_clk));
 TIEHIx1_ASAP7_75t_L tie_0 (.H(always_on));
 ICGx1_ASAP7_75t_L \u_ring.u_out_gate.u_cell  (.CLK(leaf_clk), .ENA(always_on), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_ring.out_word[0]  (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(1'b0), .QN(q[0]));
 SDFHx1_ASAP7_75t_L \u_ring.out_word[1]  (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
endmodule
