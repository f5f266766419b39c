// ----------------------------------------------------------------------------
// scan_bad.v
// Two scan chains, the second cut short
// ----------------------------------------------------------------------------

// Chain 1 is listed with three flops, but the middle flop's output is left
// unused and the last flop takes the first one's output.
module scan_bad (clk, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0_q, a1_q, b0_q, b1_q;

  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a0_q), .QN(a1_q));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a1_q), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0_q));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0_q), .QN(b1_q));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b0_q), .QN(scan_out[1]));
endmodule
