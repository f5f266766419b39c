// ----------------------------------------------------------------------------
// reg_decode.sv
// Register request routing to port pages and counters
// ----------------------------------------------------------------------------

module reg_decode (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              bus_rst_n,
    input  logic              counters_ready,

    input  logic              request_valid,
    input  logic [13:0]       request_addr,
    input  logic              request_write,
    input  logic [31:0]       request_wdata,
    output logic              response_valid,
    output logic [31:0]       response_rdata,
    output logic              response_error,

    output logic [3:0]        cfg_valid,
    output logic              cfg_write,
    output logic [10:0]       cfg_addr,
    output logic [31:0]       cfg_wdata,
    input  logic [3:0]        cfg_done,
    input  logic [3:0]        cfg_error,
    input  logic [3:0][31:0]  cfg_rdata,

    output logic [7:0]        count_read_valid,
    output logic [6:0]        count_read_row,
    input  logic [7:0]        count_read_return,
    input  logic [7:0][63:0]  count_read_data
);

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    logic        txn_rst_n;
    logic        pending;
    logic        issued;
    logic [13:0] addr;
    logic        write;
    logic [31:0] wdata;

    assign txn_rst_n = rst_n && bus_rst_n;

    always_ff @(posedge clk) begin
        if (request_valid) begin
            addr  <= request_addr;
            write <= request_write;
            wdata <= request_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic [1:0] port;
    logic       port_page;
    logic       count_page;
    logic [1:0] count_port;
    logic [7:0] count_sa;
    logic [2:0] count_bank;
    logic       count_high;

    assign port       = addr[12:11] - 2'd1;
    assign port_page  = (addr[13:11] != 3'd0) && (addr[13:11] <= 3'd4);
    assign count_page = (addr[13:11] == 3'd5);
    assign count_port = addr[10:9];
    assign count_sa   = addr[8:1];
    assign count_high = addr[0];
    assign count_bank = count_sa[2:0] ^ count_sa[5:3] ^ {count_port, 1'b0} ^ {1'b0, count_sa[7:6]};

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [3:0] cfg_busy;
    logic       count_busy;
    logic       deciding;
    logic       answer_error;
    logic       answer_high;
    logic       issue_count;
    logic       issue_cfg;

    assign deciding     = pending && !issued;
    assign answer_error = deciding && (!counters_ready || !(port_page || count_page) || (count_page && write));
    assign answer_high  = deciding && !answer_error && count_page && count_high;
    assign issue_count  = deciding && !answer_error && count_page && !count_high && !count_busy;
    assign issue_cfg    = deciding && !answer_error && port_page && !cfg_busy[port];

    // Busy flags follow the links themselves, so only the port reset clears
    // them. After a bus reset a new request waits for the old answer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_busy   <= '0;
            count_busy <= 1'b0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (issue_cfg && (port == 2'(p)))
                    cfg_busy[p] <= 1'b1;
                else if (cfg_done[p])
                    cfg_busy[p] <= 1'b0;
            end
            if (issue_count)
                count_busy <= 1'b1;
            else if (|count_read_return)
                count_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid        <= '0;
            count_read_valid <= '0;
        end else begin
            for (int p = 0; p < 4; p++)
                cfg_valid[p] <= issue_cfg && (port == 2'(p));
            for (int b = 0; b < 8; b++)
                count_read_valid[b] <= issue_count && (count_bank == 3'(b));
        end
    end

    always_ff @(posedge clk) begin
        cfg_write      <= write;
        cfg_addr       <= addr[10:0];
        cfg_wdata      <= wdata;
        count_read_row <= {count_port, count_sa[7:3]};
    end

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    logic [63:0] count_word;
    logic        cfg_answer;
    logic        count_answer;

    always_comb begin
        count_word = '0;
        for (int b = 0; b < 8; b++)
            count_word = count_word | count_read_data[b];
    end

    assign cfg_answer   = pending && issued && port_page && cfg_done[port];
    assign count_answer = pending && issued && count_page && (|count_read_return);

    logic [31:0] held_high;

    always_ff @(posedge clk) begin
        if (!txn_rst_n) begin
            pending        <= 1'b0;
            issued         <= 1'b0;
            response_valid <= 1'b0;
            held_high      <= '0;
        end else begin
            response_valid <= answer_error || answer_high || cfg_answer || count_answer;
            if (request_valid)
                pending <= 1'b1;
            else if (answer_error || answer_high || cfg_answer || count_answer)
                pending <= 1'b0;
            if (issue_count || issue_cfg)
                issued <= 1'b1;
            else if (cfg_answer || count_answer)
                issued <= 1'b0;
            if (count_answer)
                held_high <= count_word[63:32];
        end
    end

    always_ff @(posedge clk) begin
        if (answer_error)
            response_error <= 1'b1;
        else if (answer_high || count_answer)
            response_error <= 1'b0;
        else if (cfg_answer)
            response_error <= cfg_error[port];
    end

    always_ff @(posedge clk) begin
        if (answer_high)
            response_rdata <= held_high;
        else if (count_answer)
            response_rdata <= count_word[31:0];
        else if (cfg_answer)
            response_rdata <= cfg_rdata[port];
    end

endmodule
