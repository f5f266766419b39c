// ----------------------------------------------------------------------------
// regfile_64x64.sv
// Two-port 64x64 register file wrapper
// ----------------------------------------------------------------------------

// Each clock pin of the macro runs only on a cycle whose enable at that pin
// is high: the read clock with read_enable, the write clock with
// write_enable. A macro with its enable low neither reads nor writes and
// its read data hold, so a stopped clock gives the same outputs and
// contents. scan_en opens both gates while the scan chains shift, so the
// macro's contents are not kept through a scan test.
module regfile_64x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data
);

    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
