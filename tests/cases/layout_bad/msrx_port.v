// ----------------------------------------------------------------------------
// msrx_port.v
// Partition netlist with too many SLVT cells
// ----------------------------------------------------------------------------

module msrx_port (
  input  clk,
  input  d,
  output q
);

  wire [3:0] stage;

  DFFHQNx1_ASAP7_75t_SL first (.CLK(clk), .D(d), .QN(stage[0]));
  INVx1_ASAP7_75t_SL invert0 (.A(stage[0]), .Y(stage[1]));
  INVx1_ASAP7_75t_SL invert1 (.A(stage[1]), .Y(stage[2]));
  INVx1_ASAP7_75t_R invert2 (.A(stage[2]), .Y(stage[3]));
  DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(stage[3]), .QN(q));
endmodule
