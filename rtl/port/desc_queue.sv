// ----------------------------------------------------------------------------
// desc_queue.sv
// Descriptor queue with registered output
// ----------------------------------------------------------------------------

module desc_queue #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write,
    input  logic [79:0] write_data,
    output logic        almost_full,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [79:0] desc_data
);

    // The output register is one of the DEPTH entries, so the store holds
    // one fewer.
    localparam int STORE      = DEPTH - 1;
    localparam int PTR_BITS   = $clog2(STORE);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [79:0]           entries [STORE];
    logic [PTR_BITS-1:0]   write_ptr;
    logic [PTR_BITS-1:0]   read_ptr;
    logic [COUNT_BITS-1:0] stored;
    logic [COUNT_BITS-1:0] count;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // desc_ready is the load enable of the output register and the one input
    // that meets logic before a register, since a source with a registered
    // output cannot otherwise move a descriptor every cycle. Every descriptor
    // is written to the store, and one that goes straight to the output
    // register is popped on the same edge. This keeps desc_ready off the
    // store's write enables.
    logic taken;
    logic load;
    logic store_nonempty;
    logic pop;

    assign taken          = desc_valid & desc_ready;
    assign load           = !desc_valid | desc_ready;
    assign store_nonempty = stored != '0;
    assign pop            = load & (store_nonempty | write);

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (write)
            entries[write_ptr] <= write_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            stored    <= '0;
            count     <= '0;
        end else begin
            if (write)
                write_ptr <= (write_ptr == PTR_BITS'(STORE - 1)) ? '0 : write_ptr + 1'b1;
            if (pop)
                read_ptr <= (read_ptr == PTR_BITS'(STORE - 1)) ? '0 : read_ptr + 1'b1;
            stored <= stored + COUNT_BITS'(write) - COUNT_BITS'(pop);
            count  <= count + COUNT_BITS'(write) - COUNT_BITS'(taken);
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n)
            desc_valid <= 1'b0;
        else if (load)
            desc_valid <= store_nonempty | write;
    end

    // The store need not be a power of two deep, so the oldest entry is
    // selected by comparison rather than by indexing past its end.
    logic [79:0] oldest;

    always_comb begin
        oldest = '0;
        for (int entry = 0; entry < STORE; entry++) begin
            if (read_ptr == PTR_BITS'(entry))
                oldest = entries[entry];
        end
    end

    always_ff @(posedge clk) begin
        if (load)
            desc_data <= store_nonempty ? oldest : write_data;
    end

    // Two free entries cover the heads that pass the input stage before the
    // registered stall reaches the pipeline.
    assign almost_full = count >= COUNT_BITS'(DEPTH - 2);

endmodule
