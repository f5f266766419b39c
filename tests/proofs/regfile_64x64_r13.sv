// ----------------------------------------------------------------------------
// regfile_64x64_r13.sv
// Release 1.3's register file wrapper, for the clock gate proof only
// ----------------------------------------------------------------------------

// This is the regfile_64x64 wrapper of release 1.3 (commit a8d0686) with its
// module name changed: both clock pins of the macro run on clk directly. The
// proof of regfile_gate.sby compares the gated wrapper of release 1.4 with
// it. No design or bench reads this file.
module regfile_64x64_r13 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [5:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
