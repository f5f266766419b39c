// ----------------------------------------------------------------------------
// clock_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------------

// The gate drives one register file clock pin (about 25 fF). The kit's x1
// gate takes about 179 ps with 357 ps of transition at SS into that load,
// past the 320 ps slew limit; the x8 gate takes about 63 ps and 93 ps. The
// layout keeps this cell as it stands.
//
// The enable is latched while clk is low, so gated_clk rises only on an
// edge whose enable (or scan_en) was high before it. scan_en opens the gate
// while the scan chains shift.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    ICGx8DC_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
