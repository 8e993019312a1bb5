// Top of eight two-chain slices; the scan enable of u_slice5 is tied low
module atu_slice (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0, b0, b1;
 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 INVx1_ASAP7_75t_L o0 (.A(a0), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL g0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_L g1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b1));
 assign scan_out[1] = b1;
endmodule

module atu_top (core_clk, apb_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input apb_clk;
 input scan_en;
 input [19:0] scan_in;
 output [19:0] scan_out;
 wire t16, t17, t18, t19;
 atu_slice u_slice0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
 atu_slice u_slice1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[3:2]), .scan_out(scan_out[3:2]));
 atu_slice u_slice2 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[5:4]), .scan_out(scan_out[5:4]));
 atu_slice u_slice3 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[7:6]), .scan_out(scan_out[7:6]));
 atu_slice u_slice4 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[9:8]), .scan_out(scan_out[9:8]));
 atu_slice u_slice5 (.core_clk(core_clk), .scan_en(1'b0), .scan_in(scan_in[11:10]), .scan_out(scan_out[11:10]));
 atu_slice u_slice6 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[13:12]), .scan_out(scan_out[13:12]));
 atu_slice u_slice7 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[15:14]), .scan_out(scan_out[15:14]));
 SDFHx1_ASAP7_75t_L c16 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(t16));
 INVx1_ASAP7_75t_L i16 (.A(t16), .Y(scan_out[16]));
 SDFHx1_ASAP7_75t_L c17 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(t17));
 INVx1_ASAP7_75t_L i17 (.A(t17), .Y(scan_out[17]));
 SDFHx1_ASAP7_75t_L c18 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(t18));
 INVx1_ASAP7_75t_L i18 (.A(t18), .Y(scan_out[18]));
 SDFHx1_ASAP7_75t_L c19 (.CLK(apb_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(t19));
 assign scan_out[19] = t19;
endmodule
