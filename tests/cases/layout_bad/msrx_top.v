// ----------------------------------------------------------------------------
// msrx_top.v
// Top netlist within the SLVT share
// ----------------------------------------------------------------------------

module msrx_top (
  input  clk,
  input  d,
  output q
);

  wire [3:0] link;

  BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(link[0]));
  msrx_port u_port0 (.clk(clk), .d(link[0]), .q(link[1]));
  msrx_port u_port1 (.clk(clk), .d(link[1]), .q(link[2]));
  msrx_port u_port2 (.clk(clk), .d(link[2]), .q(link[3]));
  msrx_port u_port3 (.clk(clk), .d(link[3]), .q(q));
endmodule
