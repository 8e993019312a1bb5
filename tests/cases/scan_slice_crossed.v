// Slice with two chains whose ends are crossed at the scan outputs
module atu_slice (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0, a1, b0;
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L g0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 assign scan_out[1] = a1;
 assign scan_out[0] = b0;
endmodule
