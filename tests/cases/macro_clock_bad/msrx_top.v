// ----------------------------------------------------------------------------
// msrx_top.v
// A counter memory clocked three buffers behind its registers, where the
// top's settings aim it 100 ps ahead of them at SS
// ----------------------------------------------------------------------------

module msrx_top (
  input        clk,
  input  [1:0] d,
  output       q
);

  wire        clk_root;
  wire        clk_leaf;
  wire [2:0]  late_clock;
  wire [1:0]  address;
  wire [63:0] read_data;

  // The registers' tree: a root and a leaf buffer
  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R leaf (.A(clk_root), .Y(clk_leaf));

  // The memory's clock runs on from the registers' leaf
  BUFx2_ASAP7_75t_R late0 (.A(clk_leaf), .Y(late_clock[0]));
  BUFx2_ASAP7_75t_R late1 (.A(late_clock[0]), .Y(late_clock[1]));
  BUFx2_ASAP7_75t_R late2 (.A(late_clock[1]), .Y(late_clock[2]));

  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(clk_leaf), .D(d[0]), .QN(address[0]));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(clk_leaf), .D(d[1]), .QN(address[1]));
  fakeram7_128x64 \u_cnt_bank0.u_sram.u_macro  (.clk(late_clock[2]), .ce_in(1'b1), .we_in(1'b0),
    .addr_in({5'b0, address}), .wd_in(64'b0), .rd_out(read_data));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_leaf), .D(read_data[0]), .QN(q));
endmodule
