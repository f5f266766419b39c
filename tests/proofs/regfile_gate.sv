// ----------------------------------------------------------------------------
// regfile_gate.sv
// Gated register file wrapper against release 1.3's ungated wrapper
// ----------------------------------------------------------------------------

// Both wrappers take the same inputs. The gated one is rtl/lib/regfile_64x64.sv
// with its two clock_gate wrappers and the gate and macro models of models/;
// the ungated one is release 1.3's wrapper in regfile_64x64_r13.sv, on the
// same macro model. From any common start, the read data and all 64 rows of
// the two macros must be equal in every step.
//
// The proof runs with multiclock on, so each clock is a signal and every
// flip-flop of the macro model takes its input at a rising edge of its own
// pin; the gate model's latch is transparent while clk is low and holds while
// it is high. Without multiclock every flip-flop would take its input in
// every step and the clock gates would be proved nothing about. clk is a free
// input: it may rise or fall in any step, and stay still for any number of
// steps, and every other input may change in any step, also while clk is high
// and in the step in which clk rises. That covers an alternating clk with
// inputs that change just after its rising edge, as the partition drives
// them, and more.
//
// The common start: until the first rising edge of clk, clk is low (so no
// gate's latch holds a value from before the start and no pin sees an edge
// at the start) and both macros hold the same rows and read data, of any
// value. Nothing else is fixed at the start.
//
// With SCAN_EN_LOW scan_en is 0 in every step; otherwise it is free.
module regfile_gate (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_addr,
    input  logic        write_enable,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data
);

    logic [63:0] gated_data;
    logic [63:0] ungated_data;

    regfile_64x64 u_gated (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (gated_data),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data)
    );

    regfile_64x64_r13 u_ungated (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (ungated_data),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data)
    );

    // Set on the first rising edge of clk
    logic started = 1'b0;

    always_ff @(posedge clk)
        started <= 1'b1;

    // Environment
    always_comb begin
`ifdef SCAN_EN_LOW
        assume (!scan_en);
`endif
        if (!started) begin
            assume (!clk);
            assume (gated_data == ungated_data);
            for (int row = 0; row < 64; row++)
                assume (u_gated.u_macro.mem[row] == u_ungated.u_macro.mem[row]);
        end
    end

    // Same read data and contents in every step
    always_comb begin
        assert (gated_data == ungated_data);
        for (int row = 0; row < 64; row++)
            assert (u_gated.u_macro.mem[row] == u_ungated.u_macro.mem[row]);
    end

endmodule
