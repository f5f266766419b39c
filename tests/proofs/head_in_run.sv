// ----------------------------------------------------------------------------
// head_in_run.sv
// Port views for the lost run reset comparison
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Register file with free read data
// ----------------------------------------------------------------------------

// The read data is an input of the comparison, shared by both copies. That
// stands for equal memories only while both copies use the memory alike, so
// port_use is compared as an output.
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    (* anyseq, keep *) logic [63:0] free_data;
    (* keep *) logic [134:0] port_use;

    assign port_use = {ren_in, ren_in ? raddr_in : 6'd0,
                       wen_in, wen_in ? {waddr_in, wdata_in & wmask_in} : 70'd0};

    always_ff @(posedge rclk) begin
        if (ren_in)
            rdata_out <= free_data;
    end

endmodule

// ----------------------------------------------------------------------------
// Port outputs as compared
// ----------------------------------------------------------------------------

// With RAW_OUTPUTS every output counts in every cycle. Otherwise data outputs
// count only with their valid or done signal.
module head_in_run_view (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mac_head_valid,
    output logic         mac_head_ready,
    input  logic [255:0] mac_head_data,
    output logic         desc_valid,
    input  logic         desc_ready,
    output logic [79:0]  desc_data,
    input  logic         vrd_valid,
    output logic         vrd_ready,
    input  logic [72:0]  vrd_data,
    output logic         res_valid,
    output logic         res_accept,
    output logic         cnt_valid,
    output logic [7:0]   cnt_sa,
    output logic         cnt_ok,
    input  logic         cnt_credit,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [10:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_done,
    output logic         cfg_error,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    logic [79:0] desc_data_port;
    logic        res_accept_port;
    logic [7:0]  cnt_sa_port;
    logic        cnt_ok_port;
    logic        cfg_error_port;
    logic [31:0] cfg_rdata_port;

    msrx_port u_port (
        .mac_head_valid (mac_head_valid),
        .mac_head_ready (mac_head_ready),
        .mac_head_data  (mac_head_data),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data_port),
        .vrd_valid      (vrd_valid),
        .vrd_ready      (vrd_ready),
        .vrd_data       (vrd_data),
        .res_valid      (res_valid),
        .res_accept     (res_accept_port),
        .clk            (clk),
        .rst_n          (rst_n),
        .cnt_valid      (cnt_valid),
        .cnt_sa         (cnt_sa_port),
        .cnt_ok         (cnt_ok_port),
        .cnt_credit     (cnt_credit),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_done       (cfg_done),
        .cfg_error      (cfg_error_port),
        .cfg_rdata      (cfg_rdata_port),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

`ifdef RAW_OUTPUTS
    assign desc_data  = desc_data_port;
    assign res_accept = res_accept_port;
    assign cnt_sa     = cnt_sa_port;
    assign cnt_ok     = cnt_ok_port;
    assign cfg_error  = cfg_error_port;
    assign cfg_rdata  = cfg_rdata_port;
`else
    assign desc_data  = desc_valid ? desc_data_port : '0;
    assign res_accept = res_valid & res_accept_port;
    assign cnt_sa     = cnt_valid ? cnt_sa_port : '0;
    assign cnt_ok     = cnt_valid & cnt_ok_port;
    assign cfg_error  = cfg_done & cfg_error_port;
    assign cfg_rdata  = cfg_done ? cfg_rdata_port : '0;
`endif

endmodule
