// ----------------------------------------------------------------------------
// cnt_xbar.sv
// Counter update queues, credits and bank crossbar
// ----------------------------------------------------------------------------

module cnt_xbar (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 counters_ready,

    input  logic [3:0]           cnt_valid,
    input  logic [3:0][7:0]      cnt_sa,
    input  logic [3:0]           cnt_ok,
    output logic [3:0]           cnt_credit,

    output logic [7:0][3:0]      bank_valid,
    output logic [3:0][4:0]      bank_row,
    output logic [3:0]           bank_ok,
    input  logic [7:0][3:0]      bank_ready
);

    localparam int DEPTH = 16;

    logic [3:0]      head_valid;
    logic [3:0][2:0] head_bank;
    logic [3:0][4:0] head_row;
    logic [3:0]      head_ok;
    logic [3:0]      take;

    for (genvar p = 0; p < 4; p++) begin : gen_queue

        // --------------------------------------------------------------------
        // Input queue
        // --------------------------------------------------------------------

        // Each slot holds {ok, row, bank}, the bank worked out on the way in
        logic [DEPTH-1:0][8:0] slot;
        logic [3:0]            write_pointer;
        logic [3:0]            read_pointer;
        logic [4:0]            count;
        logic                  load;
        logic [8:0]            next;
        logic [2:0]            in_bank;

        assign load    = (count != 5'd0) && (!head_valid[p] || take[p]);
        assign next    = slot[read_pointer];
        assign in_bank = cnt_sa[p][2:0] ^ cnt_sa[p][5:3] ^ {2'(p), 1'b0} ^ {1'b0, cnt_sa[p][7:6]};

        always_ff @(posedge clk) begin
            if (cnt_valid[p])
                slot[write_pointer] <= {cnt_ok[p], cnt_sa[p][7:3], in_bank};
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer  <= '0;
                count         <= '0;
            end else begin
                if (cnt_valid[p])
                    write_pointer <= write_pointer + 4'd1;
                if (load)
                    read_pointer <= read_pointer + 4'd1;
                count <= count + {4'd0, cnt_valid[p]} - {4'd0, load};
            end
        end

        // --------------------------------------------------------------------
        // Head register
        // --------------------------------------------------------------------

        always_ff @(posedge clk) begin
            if (!rst_n)
                head_valid[p] <= 1'b0;
            else if (load)
                head_valid[p] <= 1'b1;
            else if (take[p])
                head_valid[p] <= 1'b0;
        end

        always_ff @(posedge clk) begin
            if (load) begin
                head_bank[p] <= next[2:0];
                head_row[p]  <= next[7:3];
                head_ok[p]   <= next[8];
            end
        end

        assign take[p] = head_valid[p] && bank_ready[head_bank[p]][p];

        // --------------------------------------------------------------------
        // Credits
        // --------------------------------------------------------------------

        // Sixteen credits are owed once the counters are clear, then one
        // for each update taken from the queue.
        logic [4:0] owed;
        logic       granted;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                owed          <= '0;
                granted       <= 1'b0;
                cnt_credit[p] <= 1'b0;
            end else begin
                cnt_credit[p] <= take[p] || (owed != 5'd0);
                if (counters_ready && !granted) begin
                    owed    <= 5'(DEPTH);
                    granted <= 1'b1;
                end else if (!take[p] && (owed != 5'd0)) begin
                    owed <= owed - 5'd1;
                end
            end
        end

    end

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    always_comb begin
        for (int b = 0; b < 8; b++)
            for (int p = 0; p < 4; p++)
                bank_valid[b][p] = head_valid[p] && (head_bank[p] == 3'(b));
    end

    assign bank_row = head_row;
    assign bank_ok  = head_ok;

endmodule
