// Two short chains; the middle flop of chain 1 has its scan enable tied low
module scan_pair (core_clk, scan_en, scan_in, scan_out, d);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 wire a0, a1, a2, b0, b1, b2;
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 INVx1_ASAP7_75t_SL i0 (.A(a0), .Y(a1));
 SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_L o0 (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L g0 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_L g1 (.CLK(core_clk), .D(d), .SE(1'b0), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_L g2 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(b1), .QN(b2));
 assign scan_out[1] = b2;
endmodule
