// ----------------------------------------------------------------------------
// link_stage.sv
// Valid and data register on a long link
// ----------------------------------------------------------------------------

module link_stage #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             valid_in,
    input  logic [WIDTH-1:0] data_in,
    output logic             valid_out,
    output logic [WIDTH-1:0] data_out
);

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid_out <= 1'b0;
        else
            valid_out <= valid_in;
    end

    // Data is not reset, since every reader qualifies it with the valid bit
    always_ff @(posedge clk) begin
        data_out <= data_in;
    end

endmodule
