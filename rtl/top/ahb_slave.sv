// ----------------------------------------------------------------------------
// ahb_slave.sv
// AHB-Lite slave with local ID and STATUS registers
// ----------------------------------------------------------------------------

module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        port_rst_n,

    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    output logic        request_valid,
    output logic [13:0] request_addr,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        request_busy,
    input  logic        response_valid,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    localparam logic [31:0] ID_VALUE   = 32'h4D53_5258;
    localparam logic [5:0]  WAIT_LIMIT = 6'd35;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    logic transfer;
    logic word_access;
    logic local_page;
    logic id_hit;
    logic status_hit;
    logic remote_page;
    logic bad_local;
    logic bad_remote;
    logic bad_transfer;

    assign transfer     = hsel && htrans[1] && hready;
    assign word_access  = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    assign local_page   = (haddr[15:13] == 3'd0);
    assign id_hit       = (haddr[12:2] == 11'd0);
    assign status_hit   = (haddr[12:2] == 11'd1);
    assign remote_page  = !local_page && (haddr[15:13] <= 3'd5);
    assign bad_local    = local_page && !status_hit && !(id_hit && !hwrite);
    assign bad_remote   = remote_page && !port_rst_n;
    assign bad_transfer = !word_access || bad_local || bad_remote || (!local_page && !remote_page);

    // ------------------------------------------------------------------------
    // Data phase state
    // ------------------------------------------------------------------------

    logic       waiting;
    logic       issued;
    logic       status_write;
    logic       status_bit;
    logic [5:0] wait_count;
    logic       give_up;

    assign give_up = !port_rst_n || (wait_count == WAIT_LIMIT);

    // ------------------------------------------------------------------------
    // Timed-out request
    // ------------------------------------------------------------------------

    // A request that times out before the crossing takes it is kept, with its
    // write data, and passed ahead of the next request once the crossing is
    // free, because software is told that a timed-out transfer still lands.
    // Only one is kept: a request that times out while another still waits
    // here is not performed.
    logic        kept;
    logic [13:0] kept_addr;
    logic        kept_write;
    logic [31:0] kept_wdata;
    logic        pass_kept;
    logic        pass_waiting;
    logic        keep_waiting;
    logic [13:0] waiting_addr;
    logic        waiting_write;

    assign pass_kept    = kept && !request_busy;
    assign pass_waiting = waiting && !issued && !kept && !request_busy && !give_up;
    assign keep_waiting = waiting && !issued && give_up && port_rst_n && (!kept || pass_kept);

    always_ff @(posedge hclk) begin
        if (!hresetn || !port_rst_n) begin
            kept <= 1'b0;
        end else begin
            if (pass_kept)
                kept <= 1'b0;
            if (keep_waiting)
                kept <= 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (keep_waiting) begin
            kept_addr  <= waiting_addr;
            kept_write <= waiting_write;
            kept_wdata <= hwdata;
        end
    end

    assign request_valid = pass_kept || pass_waiting;
    assign request_addr  = kept ? kept_addr : waiting_addr;
    assign request_write = kept ? kept_write : waiting_write;
    assign request_wdata = kept ? kept_wdata : hwdata;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hreadyout    <= 1'b1;
            hresp        <= 1'b0;
            waiting      <= 1'b0;
            issued       <= 1'b0;
            status_write <= 1'b0;
            wait_count   <= '0;
        end else if (waiting) begin
            wait_count <= wait_count + 6'd1;
            if (pass_waiting)
                issued <= 1'b1;
            if (issued && response_valid) begin
                waiting   <= 1'b0;
                issued    <= 1'b0;
                hreadyout <= response_error ? 1'b0 : 1'b1;
                hresp     <= response_error;
            end else if (give_up) begin
                waiting <= 1'b0;
                issued  <= 1'b0;
                hresp   <= 1'b1;
            end
        end else if (hresp && !hreadyout) begin
            hreadyout <= 1'b1;
        end else begin
            hresp        <= 1'b0;
            status_write <= 1'b0;
            if (transfer) begin
                if (bad_transfer) begin
                    hreadyout <= 1'b0;
                    hresp     <= 1'b1;
                end else if (remote_page) begin
                    hreadyout  <= 1'b0;
                    waiting    <= 1'b1;
                    wait_count <= '0;
                end else begin
                    status_write <= hwrite;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data and request fields
    // ------------------------------------------------------------------------

    // A STATUS read returns the register's next value, the port reset included.

    always_ff @(posedge hclk) begin
        if (waiting && issued && response_valid)
            hrdata <= response_rdata;
        else if (!waiting && hreadyout && transfer)
            hrdata <= status_hit ? {31'd0, !port_rst_n || (status_bit && !(status_write && hwdata[0]))} : ID_VALUE;
    end

    always_ff @(posedge hclk) begin
        if (!waiting && hreadyout && transfer) begin
            waiting_addr  <= haddr[15:2];
            waiting_write <= hwrite;
        end
    end

    // ------------------------------------------------------------------------
    // STATUS
    // ------------------------------------------------------------------------

    // Set by the port reset and not cleared by hresetn, so the record of a
    // port reset survives a bus reset until software clears it.
    always_ff @(posedge hclk) begin
        if (!port_rst_n)
            status_bit <= 1'b1;
        else if (status_write && hwdata[0])
            status_bit <= 1'b0;
    end

endmodule
