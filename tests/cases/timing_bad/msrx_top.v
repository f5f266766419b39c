// ----------------------------------------------------------------------------
// msrx_top.v
// Two partitions, the second on a long clock branch
// ----------------------------------------------------------------------------

module msrx_top (
  input  clk,
  input  d,
  output q
);

  wire link;
  wire [11:0] late_clock;

  BUFx2_ASAP7_75t_R delay0  (.A(clk), .Y(late_clock[0]));
  BUFx2_ASAP7_75t_R delay1  (.A(late_clock[0]), .Y(late_clock[1]));
  BUFx2_ASAP7_75t_R delay2  (.A(late_clock[1]), .Y(late_clock[2]));
  BUFx2_ASAP7_75t_R delay3  (.A(late_clock[2]), .Y(late_clock[3]));
  BUFx2_ASAP7_75t_R delay4  (.A(late_clock[3]), .Y(late_clock[4]));
  BUFx2_ASAP7_75t_R delay5  (.A(late_clock[4]), .Y(late_clock[5]));
  BUFx2_ASAP7_75t_R delay6  (.A(late_clock[5]), .Y(late_clock[6]));
  BUFx2_ASAP7_75t_R delay7  (.A(late_clock[6]), .Y(late_clock[7]));
  BUFx2_ASAP7_75t_R delay8  (.A(late_clock[7]), .Y(late_clock[8]));
  BUFx2_ASAP7_75t_R delay9  (.A(late_clock[8]), .Y(late_clock[9]));
  BUFx2_ASAP7_75t_R delay10 (.A(late_clock[9]), .Y(late_clock[10]));
  BUFx2_ASAP7_75t_R delay11 (.A(late_clock[10]), .Y(late_clock[11]));

  msrx_port u_port0 (.clk(clk), .d(d), .q(link));
  msrx_port u_port1 (.clk(late_clock[11]), .d(link), .q(q));
endmodule
