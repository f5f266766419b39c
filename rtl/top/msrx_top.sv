// ----------------------------------------------------------------------------
// msrx_top.sv
// MACsec ingress lookup and replay checker, four ports
// ----------------------------------------------------------------------------

module msrx_top (
    input  logic         clk,
    input  logic         hclk,
    input  logic         rst_n,

    input  logic         mac0_head_valid,
    output logic         mac0_head_ready,
    input  logic [255:0] mac0_head_data,
    output logic         gcm0_desc_valid,
    input  logic         gcm0_desc_ready,
    output logic [79:0]  gcm0_desc_data,
    input  logic         gcm0_vrd_valid,
    output logic         gcm0_vrd_ready,
    input  logic [72:0]  gcm0_vrd_data,
    output logic         gcm0_res_valid,
    output logic         gcm0_res_accept,

    input  logic         mac1_head_valid,
    output logic         mac1_head_ready,
    input  logic [255:0] mac1_head_data,
    output logic         gcm1_desc_valid,
    input  logic         gcm1_desc_ready,
    output logic [79:0]  gcm1_desc_data,
    input  logic         gcm1_vrd_valid,
    output logic         gcm1_vrd_ready,
    input  logic [72:0]  gcm1_vrd_data,
    output logic         gcm1_res_valid,
    output logic         gcm1_res_accept,

    input  logic         mac2_head_valid,
    output logic         mac2_head_ready,
    input  logic [255:0] mac2_head_data,
    output logic         gcm2_desc_valid,
    input  logic         gcm2_desc_ready,
    output logic [79:0]  gcm2_desc_data,
    input  logic         gcm2_vrd_valid,
    output logic         gcm2_vrd_ready,
    input  logic [72:0]  gcm2_vrd_data,
    output logic         gcm2_res_valid,
    output logic         gcm2_res_accept,

    input  logic         mac3_head_valid,
    output logic         mac3_head_ready,
    input  logic [255:0] mac3_head_data,
    output logic         gcm3_desc_valid,
    input  logic         gcm3_desc_ready,
    output logic [79:0]  gcm3_desc_data,
    input  logic         gcm3_vrd_valid,
    output logic         gcm3_vrd_ready,
    input  logic [72:0]  gcm3_vrd_data,
    output logic         gcm3_res_valid,
    output logic         gcm3_res_accept,
    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [47:0]  scan_in,
    output logic [47:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       top_rst_n;
    logic       port_rst_hclk_n;
    logic       bus_rst_clk_n;
    logic [3:0] partition_rst_n;

    reset_sync u_port_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (top_rst_n)
    );

    reset_sync u_port_reset_hclk_sync (
        .clk       (hclk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (port_rst_hclk_n)
    );

    // The bus reset crosses from a register, so that the port keeps an
    // ordinary hclk budget and hold check and the crossing starts at a flop.
    logic bus_rst_hclk_n;

    always_ff @(posedge hclk) begin
        bus_rst_hclk_n <= ahb_hresetn;
    end

    reset_sync u_bus_reset_sync (
        .clk       (clk),
        .rst_in_n  (bus_rst_hclk_n),
        .scan_mode (scan_mode),
        .rst_out_n (bus_rst_clk_n)
    );

    // One flop per partition, so each long reset wire starts at a register
    always_ff @(posedge clk) begin
        partition_rst_n <= {4{top_rst_n}};
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic        bus_request_valid;
    logic [13:0] bus_request_addr;
    logic        bus_request_write;
    logic [31:0] bus_request_wdata;
    logic        bus_request_busy;
    logic        bus_response_valid;
    logic [31:0] bus_response_rdata;
    logic        bus_response_error;

    logic        port_request_valid;
    logic [13:0] port_request_addr;
    logic        port_request_write;
    logic [31:0] port_request_wdata;
    logic        port_response_valid;
    logic [31:0] port_response_rdata;
    logic        port_response_error;

    ahb_slave u_ahb_slave (
        .hclk           (hclk),
        .hresetn        (ahb_hresetn),
        .port_rst_n     (port_rst_hclk_n),
        .hsel           (ahb_hsel),
        .haddr          (ahb_haddr),
        .htrans         (ahb_htrans),
        .hwrite         (ahb_hwrite),
        .hsize          (ahb_hsize),
        .hwdata         (ahb_hwdata),
        .hready         (ahb_hready),
        .hreadyout      (ahb_hreadyout),
        .hrdata         (ahb_hrdata),
        .hresp          (ahb_hresp),
        .request_valid  (bus_request_valid),
        .request_addr   (bus_request_addr),
        .request_write  (bus_request_write),
        .request_wdata  (bus_request_wdata),
        .request_busy   (bus_request_busy),
        .response_valid (bus_response_valid),
        .response_rdata (bus_response_rdata),
        .response_error (bus_response_error)
    );

    ahb_cdc u_ahb_cdc (
        .hclk                (hclk),
        .bus_rst_n           (ahb_hresetn),
        .port_rst_hclk_n     (port_rst_hclk_n),
        .request_valid       (bus_request_valid),
        .request_addr        (bus_request_addr),
        .request_write       (bus_request_write),
        .request_wdata       (bus_request_wdata),
        .request_busy        (bus_request_busy),
        .response_valid      (bus_response_valid),
        .response_rdata      (bus_response_rdata),
        .response_error      (bus_response_error),
        .clk                 (clk),
        .port_rst_n          (top_rst_n),
        .bus_rst_clk_n       (bus_rst_clk_n),
        .port_request_valid  (port_request_valid),
        .port_request_addr   (port_request_addr),
        .port_request_write  (port_request_write),
        .port_request_wdata  (port_request_wdata),
        .port_response_valid (port_response_valid),
        .port_response_rdata (port_response_rdata),
        .port_response_error (port_response_error)
    );

    logic [3:0]       cfg_valid;
    logic             cfg_write;
    logic [10:0]      cfg_addr;
    logic [31:0]      cfg_wdata;
    logic [3:0]       cfg_done;
    logic [3:0]       cfg_error;
    logic [3:0][31:0] cfg_rdata;
    logic             counters_ready;
    logic [7:0]       count_read_valid;
    logic [6:0]       count_read_row;
    logic [7:0]       count_read_return;
    logic [7:0][63:0] count_read_data;

    reg_decode u_reg_decode (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .bus_rst_n         (bus_rst_clk_n),
        .counters_ready    (counters_ready),
        .request_valid     (port_request_valid),
        .request_addr      (port_request_addr),
        .request_write     (port_request_write),
        .request_wdata     (port_request_wdata),
        .response_valid    (port_response_valid),
        .response_rdata    (port_response_rdata),
        .response_error    (port_response_error),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_done          (cfg_done),
        .cfg_error         (cfg_error),
        .cfg_rdata         (cfg_rdata),
        .count_read_valid  (count_read_valid),
        .count_read_row    (count_read_row),
        .count_read_return (count_read_return),
        .count_read_data   (count_read_data)
    );

    // ------------------------------------------------------------------------
    // Partition links
    // ------------------------------------------------------------------------

    logic [3:0]       port_cfg_valid;
    logic [3:0]       port_cfg_write;
    logic [3:0][10:0] port_cfg_addr;
    logic [3:0][31:0] port_cfg_wdata;
    logic [3:0]       port_cfg_done;
    logic [3:0]       port_cfg_error;
    logic [3:0][31:0] port_cfg_rdata;
    logic [3:0]       port_cnt_valid;
    logic [3:0][7:0]  port_cnt_sa;
    logic [3:0]       port_cnt_ok;
    logic [3:0]       port_cnt_credit;
    logic [3:0]       cnt_valid;
    logic [3:0][7:0]  cnt_sa;
    logic [3:0]       cnt_ok;
    logic [3:0]       cnt_credit;

    for (genvar p = 0; p < 4; p++) begin : gen_link

        link_stage #(
            .WIDTH (44)
        ) u_cfg_request (
            .clk       (clk),
            .rst_n     (top_rst_n),
            .valid_in  (cfg_valid[p]),
            .data_in   ({cfg_write, cfg_addr, cfg_wdata}),
            .valid_out (port_cfg_valid[p]),
            .data_out  ({port_cfg_write[p], port_cfg_addr[p], port_cfg_wdata[p]})
        );

        link_stage #(
            .WIDTH (33)
        ) u_cfg_response (
            .clk       (clk),
            .rst_n     (top_rst_n),
            .valid_in  (port_cfg_done[p]),
            .data_in   ({port_cfg_error[p], port_cfg_rdata[p]}),
            .valid_out (cfg_done[p]),
            .data_out  ({cfg_error[p], cfg_rdata[p]})
        );

        link_stage #(
            .WIDTH (9)
        ) u_cnt_update (
            .clk       (clk),
            .rst_n     (top_rst_n),
            .valid_in  (port_cnt_valid[p]),
            .data_in   ({port_cnt_ok[p], port_cnt_sa[p]}),
            .valid_out (cnt_valid[p]),
            .data_out  ({cnt_ok[p], cnt_sa[p]})
        );

    end

    always_ff @(posedge clk) begin
        if (!top_rst_n)
            port_cnt_credit <= '0;
        else
            port_cnt_credit <= cnt_credit;
    end

    // ------------------------------------------------------------------------
    // Port partitions
    // ------------------------------------------------------------------------

    msrx_port u_port0 (
        .clk            (clk),
        .rst_n          (partition_rst_n[0]),
        .mac_head_valid (mac0_head_valid),
        .mac_head_ready (mac0_head_ready),
        .mac_head_data  (mac0_head_data),
        .desc_valid     (gcm0_desc_valid),
        .desc_ready     (gcm0_desc_ready),
        .desc_data      (gcm0_desc_data),
        .vrd_valid      (gcm0_vrd_valid),
        .vrd_ready      (gcm0_vrd_ready),
        .vrd_data       (gcm0_vrd_data),
        .res_valid      (gcm0_res_valid),
        .res_accept     (gcm0_res_accept),
        .cnt_valid      (port_cnt_valid[0]),
        .cnt_sa         (port_cnt_sa[0]),
        .cnt_ok         (port_cnt_ok[0]),
        .cnt_credit     (port_cnt_credit[0]),
        .cfg_valid      (port_cfg_valid[0]),
        .cfg_write      (port_cfg_write[0]),
        .cfg_addr       (port_cfg_addr[0]),
        .cfg_wdata      (port_cfg_wdata[0]),
        .cfg_done       (port_cfg_done[0]),
        .cfg_error      (port_cfg_error[0]),
        .cfg_rdata      (port_cfg_rdata[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[9:0]),
        .scan_out       (scan_out[9:0])
    );

    msrx_port u_port1 (
        .clk            (clk),
        .rst_n          (partition_rst_n[1]),
        .mac_head_valid (mac1_head_valid),
        .mac_head_ready (mac1_head_ready),
        .mac_head_data  (mac1_head_data),
        .desc_valid     (gcm1_desc_valid),
        .desc_ready     (gcm1_desc_ready),
        .desc_data      (gcm1_desc_data),
        .vrd_valid      (gcm1_vrd_valid),
        .vrd_ready      (gcm1_vrd_ready),
        .vrd_data       (gcm1_vrd_data),
        .res_valid      (gcm1_res_valid),
        .res_accept     (gcm1_res_accept),
        .cnt_valid      (port_cnt_valid[1]),
        .cnt_sa         (port_cnt_sa[1]),
        .cnt_ok         (port_cnt_ok[1]),
        .cnt_credit     (port_cnt_credit[1]),
        .cfg_valid      (port_cfg_valid[1]),
        .cfg_write      (port_cfg_write[1]),
        .cfg_addr       (port_cfg_addr[1]),
        .cfg_wdata      (port_cfg_wdata[1]),
        .cfg_done       (port_cfg_done[1]),
        .cfg_error      (port_cfg_error[1]),
        .cfg_rdata      (port_cfg_rdata[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[19:10]),
        .scan_out       (scan_out[19:10])
    );

    msrx_port u_port2 (
        .clk            (clk),
        .rst_n          (partition_rst_n[2]),
        .mac_head_valid (mac2_head_valid),
        .mac_head_ready (mac2_head_ready),
        .mac_head_data  (mac2_head_data),
        .desc_valid     (gcm2_desc_valid),
        .desc_ready     (gcm2_desc_ready),
        .desc_data      (gcm2_desc_data),
        .vrd_valid      (gcm2_vrd_valid),
        .vrd_ready      (gcm2_vrd_ready),
        .vrd_data       (gcm2_vrd_data),
        .res_valid      (gcm2_res_valid),
        .res_accept     (gcm2_res_accept),
        .cnt_valid      (port_cnt_valid[2]),
        .cnt_sa         (port_cnt_sa[2]),
        .cnt_ok         (port_cnt_ok[2]),
        .cnt_credit     (port_cnt_credit[2]),
        .cfg_valid      (port_cfg_valid[2]),
        .cfg_write      (port_cfg_write[2]),
        .cfg_addr       (port_cfg_addr[2]),
        .cfg_wdata      (port_cfg_wdata[2]),
        .cfg_done       (port_cfg_done[2]),
        .cfg_error      (port_cfg_error[2]),
        .cfg_rdata      (port_cfg_rdata[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[29:20]),
        .scan_out       (scan_out[29:20])
    );

    msrx_port u_port3 (
        .clk            (clk),
        .rst_n          (partition_rst_n[3]),
        .mac_head_valid (mac3_head_valid),
        .mac_head_ready (mac3_head_ready),
        .mac_head_data  (mac3_head_data),
        .desc_valid     (gcm3_desc_valid),
        .desc_ready     (gcm3_desc_ready),
        .desc_data      (gcm3_desc_data),
        .vrd_valid      (gcm3_vrd_valid),
        .vrd_ready      (gcm3_vrd_ready),
        .vrd_data       (gcm3_vrd_data),
        .res_valid      (gcm3_res_valid),
        .res_accept     (gcm3_res_accept),
        .cnt_valid      (port_cnt_valid[3]),
        .cnt_sa         (port_cnt_sa[3]),
        .cnt_ok         (port_cnt_ok[3]),
        .cnt_credit     (port_cnt_credit[3]),
        .cfg_valid      (port_cfg_valid[3]),
        .cfg_write      (port_cfg_write[3]),
        .cfg_addr       (port_cfg_addr[3]),
        .cfg_wdata      (port_cfg_wdata[3]),
        .cfg_done       (port_cfg_done[3]),
        .cfg_error      (port_cfg_error[3]),
        .cfg_rdata      (port_cfg_rdata[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[39:30]),
        .scan_out       (scan_out[39:30])
    );

    // Chains 40 to 47 are stitched through the top's registers after placement
    assign scan_out[47:40] = '0;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [7:0][3:0] bank_valid;
    logic [3:0][4:0] bank_row;
    logic [3:0]      bank_ok;
    logic [7:0][3:0] bank_ready;
    logic [7:0]      bank_cleared;

    always_ff @(posedge clk) begin
        if (!top_rst_n)
            counters_ready <= 1'b0;
        else
            counters_ready <= &bank_cleared;
    end

    cnt_xbar u_cnt_xbar (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .counters_ready (counters_ready),
        .cnt_valid      (cnt_valid),
        .cnt_sa         (cnt_sa),
        .cnt_ok         (cnt_ok),
        .cnt_credit     (cnt_credit),
        .bank_valid     (bank_valid),
        .bank_row       (bank_row),
        .bank_ok        (bank_ok),
        .bank_ready     (bank_ready)
    );

    cnt_bank u_cnt_bank0 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[0]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[0]),
        .read_valid   (count_read_valid[0]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[0]),
        .read_data    (count_read_data[0]),
        .cleared      (bank_cleared[0])
    );

    cnt_bank u_cnt_bank1 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[1]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[1]),
        .read_valid   (count_read_valid[1]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[1]),
        .read_data    (count_read_data[1]),
        .cleared      (bank_cleared[1])
    );

    cnt_bank u_cnt_bank2 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[2]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[2]),
        .read_valid   (count_read_valid[2]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[2]),
        .read_data    (count_read_data[2]),
        .cleared      (bank_cleared[2])
    );

    cnt_bank u_cnt_bank3 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[3]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[3]),
        .read_valid   (count_read_valid[3]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[3]),
        .read_data    (count_read_data[3]),
        .cleared      (bank_cleared[3])
    );

    cnt_bank u_cnt_bank4 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[4]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[4]),
        .read_valid   (count_read_valid[4]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[4]),
        .read_data    (count_read_data[4]),
        .cleared      (bank_cleared[4])
    );

    cnt_bank u_cnt_bank5 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[5]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[5]),
        .read_valid   (count_read_valid[5]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[5]),
        .read_data    (count_read_data[5]),
        .cleared      (bank_cleared[5])
    );

    cnt_bank u_cnt_bank6 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[6]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[6]),
        .read_valid   (count_read_valid[6]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[6]),
        .read_data    (count_read_data[6]),
        .cleared      (bank_cleared[6])
    );

    cnt_bank u_cnt_bank7 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .update_valid (bank_valid[7]),
        .update_row   (bank_row),
        .update_ok    (bank_ok),
        .update_ready (bank_ready[7]),
        .read_valid   (count_read_valid[7]),
        .read_row     (count_read_row),
        .read_return  (count_read_return[7]),
        .read_data    (count_read_data[7]),
        .cleared      (bank_cleared[7])
    );

endmodule
