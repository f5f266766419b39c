// ----------------------------------------------------------------------------
// fence_table.sv
// Stale-verdict fences after window writes
// ----------------------------------------------------------------------------

// Descriptor and verdict numbers are 16-bit and compared with serial
// arithmetic, which holds while fewer than 32,768 descriptors are outstanding.
module fence_table (
    input  logic        clk,
    input  logic        rst_n,

    // stale check of the verdict in V2
    input  logic        check_valid,
    input  logic [7:0]  check_sa,
    output logic        check_stale,

    // allocation by a window write in V2
    input  logic        allocate,
    input  logic [7:0]  allocate_sa,
    output logic        full,

    // the window write reaches copy A on the coming edge
    input  logic        write_edge,

    // lookup accounting
    input  logic        desc_write,
    input  logic        late_drop,
    input  logic [2:0]  lookup_pending,
    input  logic        lookup_read_enable,

    output logic [3:0]  fence_active
);

    localparam int ENTRIES = 4;

    // ------------------------------------------------------------------------
    // Descriptor and verdict numbers
    // ------------------------------------------------------------------------

    logic [15:0] desc_count;
    logic [15:0] desc_count_next;
    logic [15:0] verdict_count;
    logic        head_leaves;

    assign desc_count_next = desc_count + {15'd0, desc_write};
    assign head_leaves     = desc_write | late_drop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_count    <= '0;
            verdict_count <= '0;
        end else begin
            desc_count <= desc_count_next;
            if (check_valid)
                verdict_count <= verdict_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // An entry waits from allocation until the write reaches copy A. It then
    // counts the heads that read the old value and are still in the lookup,
    // and its count follows the descriptor count until they have all left.
    // While it follows, every verdict of its SA lies below the count and is
    // stale, as those verdicts belong to heads that read before the write.
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] entry_waiting;
    logic [7:0]         entry_sa        [ENTRIES];
    logic [15:0]        entry_count     [ENTRIES];
    logic [3:0]         entry_remaining [ENTRIES];

    logic [ENTRIES-1:0] entry_open;
    logic [ENTRIES-1:0] entry_hit;
    logic [ENTRIES-1:0] entry_expired;
    logic [ENTRIES-1:0] entry_free;
    logic [ENTRIES-1:0] entry_select;
    logic [3:0]         heads_at_write;

    assign heads_at_write = {1'b0, lookup_pending} + {3'd0, lookup_read_enable};

    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic [15:0] verdict_minus_count;

        assign entry_open[index] = entry_valid[index]
                                 & (entry_waiting[index] | (entry_remaining[index] != 4'd0));

        assign verdict_minus_count = verdict_count - entry_count[index];

        assign entry_hit[index] = entry_valid[index]
                                & (entry_sa[index] == check_sa)
                                & verdict_minus_count[15];

        assign entry_expired[index] = !entry_open[index] & !verdict_minus_count[15];
    end

    assign check_stale  = check_valid & (|entry_hit);
    assign fence_active = entry_valid;
    assign full         = &entry_valid;

    // lowest free entry
    assign entry_free   = ~entry_valid;
    assign entry_select = entry_free & (~entry_free + 4'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= '0;
            entry_waiting <= '0;
        end else begin
            for (int index = 0; index < ENTRIES; index++) begin
                if (allocate && entry_select[index]) begin
                    entry_valid[index]   <= 1'b1;
                    entry_waiting[index] <= 1'b1;
                end else if (entry_waiting[index] && write_edge) begin
                    entry_waiting[index] <= 1'b0;
                end else if (entry_valid[index] && entry_expired[index]) begin
                    entry_valid[index] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (allocate && entry_select[index]) begin
                entry_sa[index]        <= allocate_sa;
                entry_count[index]     <= desc_count_next;
                entry_remaining[index] <= '0;
            end else if (entry_waiting[index] && write_edge) begin
                entry_count[index]     <= desc_count_next;
                entry_remaining[index] <= heads_at_write - {3'd0, head_leaves};
            end else if (entry_open[index]) begin
                entry_count[index]     <= desc_count_next;
                entry_remaining[index] <= entry_remaining[index] - {3'd0, head_leaves};
            end
        end
    end

endmodule
