// ----------------------------------------------------------------------------
// ahb_cdc.sv
// Four-phase request handshake between hclk and clk
// ----------------------------------------------------------------------------

module ahb_cdc (
    input  logic        hclk,
    input  logic        bus_rst_n,
    input  logic        port_rst_hclk_n,
    input  logic        request_valid,
    input  logic [13:0] request_addr,
    input  logic        request_write,
    input  logic [31:0] request_wdata,
    output logic        request_busy,
    output logic        response_valid,
    output logic [31:0] response_rdata,
    output logic        response_error,

    input  logic        clk,
    input  logic        port_rst_n,
    input  logic        bus_rst_clk_n,
    output logic        port_request_valid,
    output logic [13:0] port_request_addr,
    output logic        port_request_write,
    output logic [31:0] port_request_wdata,
    input  logic        port_response_valid,
    input  logic [31:0] port_response_rdata,
    input  logic        port_response_error
);

    // ------------------------------------------------------------------------
    // hclk side
    // ------------------------------------------------------------------------

    logic        hclk_rst_n;
    logic        request;
    logic        acknowledge;
    logic        acknowledge_hclk;
    logic [13:0] held_addr;
    logic        held_write;
    logic [31:0] held_wdata;

    assign hclk_rst_n = bus_rst_n && port_rst_hclk_n;

    sync_2ff u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hclk_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_hclk)
    );

    always_ff @(posedge hclk) begin
        if (!hclk_rst_n)
            request <= 1'b0;
        else if (request_valid)
            request <= 1'b1;
        else if (acknowledge_hclk)
            request <= 1'b0;
    end

    always_ff @(posedge hclk) begin
        if (request_valid) begin
            held_addr  <= request_addr;
            held_write <= request_write;
            held_wdata <= request_wdata;
        end
    end

    assign request_busy   = request || acknowledge_hclk;
    assign response_valid = request && acknowledge_hclk;

    // ------------------------------------------------------------------------
    // clk side
    // ------------------------------------------------------------------------

    logic        clk_rst_n;
    logic        request_clk;
    logic        active;
    logic [31:0] held_rdata;
    logic        held_error;

    assign clk_rst_n = port_rst_n && bus_rst_clk_n;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (clk_rst_n),
        .data_in  (request),
        .data_out (request_clk)
    );

    assign port_request_valid = request_clk && !active && !acknowledge;

    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            active      <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (port_request_valid)
                active <= 1'b1;
            if (active && port_response_valid) begin
                active      <= 1'b0;
                acknowledge <= 1'b1;
            end
            if (acknowledge && !request_clk)
                acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (active && port_response_valid) begin
            held_rdata <= port_response_rdata;
            held_error <= port_response_error;
        end
    end

    // ------------------------------------------------------------------------
    // Held data crossing
    // ------------------------------------------------------------------------

    // Each held word is stable for the whole time the other side samples it,
    // because it changes only while its control bit is low on both sides.
    assign port_request_addr  = held_addr;
    assign port_request_write = held_write;
    assign port_request_wdata = held_wdata;
    assign response_rdata     = held_rdata;
    assign response_error     = held_error;

endmodule
