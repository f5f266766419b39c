// ----------------------------------------------------------------------------
// sc_hash.sv
// Bank row indices from the SCI
// ----------------------------------------------------------------------------

module sc_hash (
    input  logic [63:0] sci,
    output logic [5:0]  row0,
    output logic [5:0]  row1
);

    logic [63:0] mixed;

    assign mixed = sci ^ (sci << 7);

    always_comb begin
        row0 = {2'b00, sci[63:60]};
        row1 = {2'b00, mixed[63:60]};
        for (int slice = 0; slice < 10; slice++) begin
            row0 = row0 ^ sci[6*slice +: 6];
            row1 = row1 ^ mixed[6*slice +: 6];
        end
    end

endmodule
