// ----------------------------------------------------------------------------
// msrx_port.v
// Partition with a window read path too long for its clock
// ----------------------------------------------------------------------------

module msrx_port (
  input  clk,
  input  d,
  output q
);

  wire address;
  wire [63:0] read_data;
  wire [3:0] select;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(address));
  fakeregfile_64x64 \u_win_a0.u_macro  (.rclk(clk), .wclk(clk), .ren_in(1'b1), .wen_in(1'b0),
    .raddr_in({5'b0, address}), .rdata_out(read_data));
  INVx1_ASAP7_75t_R select0 (.A(read_data[0]), .Y(select[0]));
  INVx1_ASAP7_75t_R select1 (.A(select[0]), .Y(select[1]));
  INVx1_ASAP7_75t_R select2 (.A(select[1]), .Y(select[2]));
  INVx1_ASAP7_75t_R select3 (.A(select[2]), .Y(select[3]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(select[3]), .QN(q));
endmodule
