// ----------------------------------------------------------------------------
// head_in.sv
// Head input register and lookup stall control
// ----------------------------------------------------------------------------

module head_in (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         mac_head_valid,
    output logic         mac_head_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] mac_head_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic         queue_almost_full,
    input  logic         update_stall,
    input  logic         slot_request,
    output logic         run,
    output logic         run_next,

    output logic         head_valid,
    output logic [169:0] head_fields
);

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    logic offered;
    logic accepted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offered  <= 1'b0;
            accepted <= 1'b0;
        end else begin
            offered  <= mac_head_valid;
            accepted <= mac_head_ready;
        end
    end

    // Only bytes 6 to 27 carry fields that the lookup uses, and of the short
    // length only its two upper bits.
    always_ff @(posedge clk) begin
        head_fields <= {mac_head_data[207:134], mac_head_data[127:32]};
    end

    assign head_valid = offered & accepted;

    // ------------------------------------------------------------------------
    // Ready and stall
    // ------------------------------------------------------------------------

    // A stall lowers mac_head_ready at once and freezes the pipeline one
    // cycle later, so a head accepted on an edge always leaves the input
    // register on the next. A slot request lowers only mac_head_ready, which
    // leaves the input register empty for a table read.
    logic stall;
    logic stall_held;

    assign stall = queue_almost_full | update_stall;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mac_head_ready <= 1'b0;
            stall_held     <= 1'b1;
            run            <= 1'b0;
        end else begin
            mac_head_ready <= !stall && !slot_request;
            stall_held     <= stall;
            run            <= !stall_held;
        end
    end

    assign run_next = !stall_held;

endmodule
