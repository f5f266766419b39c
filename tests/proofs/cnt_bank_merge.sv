// ----------------------------------------------------------------------------
// cnt_bank_merge.sv
// Merge count bound of one counter bank
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Counter memory with free read data
// ----------------------------------------------------------------------------

// No merge count or schedule decision depends on the read data, so any value
// the memory could return is allowed.
module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    (* anyseq *) logic [63:0] free_data;

    assign rd_out = free_data;

endmodule

// ----------------------------------------------------------------------------
// Environment, invariants and bound
// ----------------------------------------------------------------------------

module cnt_bank_merge #(
    parameter int LIMIT = 128
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [3:0]          update_valid,
    input  logic                read_valid,
    input  logic                read_return,
    input  logic                cleared,
    input  logic [7:0]          entry_valid,
    input  logic [7:0][4:0]     entry_row,
    input  logic [7:0][7:0]     entry_drop,
    input  logic                lock_valid,
    input  logic [2:0]          lock_index,
    input  logic [6:0]          lock_row,
    input  logic [7:0]          locked,
    input  logic                read_pending,
    input  logic                write_now,
    input  logic                stage1_valid,
    input  logic                stage2_valid
);

    logic started = 1'b0;
    logic reading;

    always_ff @(posedge clk)
        started <= 1'b1;

    // One counter read at a time
    always_ff @(posedge clk) begin
        if (!rst_n)
            reading <= 1'b0;
        else if (read_valid)
            reading <= 1'b1;
        else if (read_return)
            reading <= 1'b0;
    end

    // Environment
    always_comb begin
        if (!started)
            assume (!rst_n);
        if (!cleared)
            assume (update_valid == 4'd0);
        if (reading)
            assume (!read_valid);
    end

    // Invariants that hold after the first reset
    always_comb begin
        if (started) begin
            if (!cleared)
                assert (entry_valid == 8'd0 && !lock_valid && !stage1_valid && !stage2_valid);
            if (cleared)
                assert (write_now == stage2_valid);
            assert (reading == (read_pending || read_return));
            if (lock_valid) begin
                assert (locked == 8'd1 << lock_index);
                assert (entry_valid[lock_index]);
                assert (lock_row == {lock_index[2:1], entry_row[lock_index]});
            end else begin
                assert (locked == 8'd0);
            end
            for (int p = 0; p < 4; p++)
                if (entry_valid[2*p] && entry_valid[2*p+1] && entry_row[2*p] == entry_row[2*p+1])
                    assert (locked[2*p] != locked[2*p+1]);
        end
    end

    // Bound on every pending entry
    always_comb begin
        if (started)
            for (int e = 0; e < 8; e++)
                if (entry_valid[e])
                    assert (entry_drop[e] < 8'(LIMIT));
    end

endmodule

bind cnt_bank cnt_bank_merge #(.LIMIT(`MERGE_LIMIT)) u_merge (.*);
