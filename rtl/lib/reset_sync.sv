// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, both edges, with scan bypass
// ----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    // Both edges are synchronized because every register behind this takes
    // its reset through D; an asynchronous assertion would race the clock.
    logic stage1;
    logic stage2;
    logic stage3;

    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign rst_out_n = scan_mode ? rst_in_n : stage3;

endmodule
