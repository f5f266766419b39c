// ----------------------------------------------------------------------------
// four_state_tb.sv
// No unknown control output of msrx_top after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    msrx_top_tb bench ();

    // ------------------------------------------------------------------------
    // Port domain
    // ------------------------------------------------------------------------

    // rst_n has acted once it has been low for six clk cycles before an edge.
    // From then on every control output is checked in every cycle, through
    // later resets too.
    localparam int PORT_EFFECT = 6;

    int     port_low;
    logic   port_acted;
    longint port_checks;

    initial begin
        port_low    = 0;
        port_acted  = 1'b0;
        port_checks = 0;
    end

    always @(posedge bench.clk) begin
        port_low = bench.rst_n === 1'b0 ? port_low + 1 : 0;
        if (port_low > PORT_EFFECT)
            port_acted = 1'b1;
        if (port_acted) begin
            port_checks++;
            if ($isunknown({bench.head_ready, bench.desc_valid, bench.vrd_ready, bench.res_valid,
                            bench.res_accept}))
                $error("unknown port control output: head_ready %b desc_valid %b vrd_ready %b res_valid %b res_accept %b",
                       bench.head_ready, bench.desc_valid, bench.vrd_ready, bench.res_valid, bench.res_accept);
            if ($isunknown(bench.scan_out))
                $error("unknown scan_out %h", bench.scan_out);
        end
    end

    // ------------------------------------------------------------------------
    // Bus domain
    // ------------------------------------------------------------------------

    logic   bus_acted;
    longint bus_checks;

    initial begin
        bus_acted  = 1'b0;
        bus_checks = 0;
    end

    always @(posedge bench.hclk) begin
        if (bus_acted) begin
            bus_checks++;
            if ($isunknown({bench.ahb_hreadyout, bench.ahb_hresp}))
                $error("unknown bus output: hreadyout %b hresp %b", bench.ahb_hreadyout, bench.ahb_hresp);
        end
        if (bench.ahb_hresetn === 1'b0)
            bus_acted = 1'b1;
    end

    final
        $display("four-state check: %0d clk and %0d hclk cycles without an unknown control output",
                 port_checks, bus_checks);

endmodule
