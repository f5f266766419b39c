// ----------------------------------------------------------------------------
// replay_check.sv
// Window read, XPN recovery and late check
// ----------------------------------------------------------------------------

module replay_check (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic         replay_protect,

    input  logic         found_valid,
    input  logic [7:0]   found_sa,
    input  logic [1:0]   found_suite,
    input  logic [31:0]  found_pn,
    input  logic [3:0]   found_flags,

    output logic         lookup_read_enable,
    output logic [7:0]   lookup_read_sa,
    input  logic [255:0] lookup_read_data,
    input  logic         lookup_read_end,
    output logic [2:0]   lookup_pending,

    output logic         desc_write,
    output logic         late_drop,
    output logic [7:0]   late_sa,
    output logic [79:0]  desc_entry,
    output logic         pn_zero_drop
);

    typedef struct packed {
        logic [7:0]  sa;
        logic [1:0]  suite;
        logic [31:0] pn;
        logic [3:0]  flags;
    } frame_t;

    logic [8:6] valid;
    frame_t     frame6;
    frame_t     frame7;
    frame_t     frame8;

    // ------------------------------------------------------------------------
    // Stage 5: PN field of 0
    // ------------------------------------------------------------------------

    // Under the 32-bit suites 0 and 1 a PN field of 0 is malformed. Under the
    // XPN suites 2 and 3 it is the low half of a 64-bit PN and goes on.
    logic pn_zero5;
    logic accept5;

    assign pn_zero5     = (found_pn == 32'd0) & !found_suite[1];
    assign accept5      = found_valid & !pn_zero5;
    assign pn_zero_drop = run & found_valid & pn_zero5;

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid <= '0;
        else if (run)
            valid <= {valid[7:6], accept5};
    end

    assign lookup_pending = {2'b00, valid[6]} + {2'b00, valid[7]} + {2'b00, valid[8]};

    // ------------------------------------------------------------------------
    // Stage 5: window copy A read
    // ------------------------------------------------------------------------

    assign lookup_read_enable = run & accept5;
    assign lookup_read_sa     = found_sa;

    // ------------------------------------------------------------------------
    // Stage 6: bank select
    // ------------------------------------------------------------------------

    logic [63:0] lapn7;
    logic        end7;

    always_ff @(posedge clk) begin
        if (run) begin
            frame6 <= '{found_sa, found_suite, found_pn, found_flags};
            frame7 <= frame6;
            lapn7  <= lookup_read_data[64*frame6.sa[7:6] +: 64];
            end7   <= lookup_read_end;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: XPN recovery terms
    // ------------------------------------------------------------------------

    logic [31:0] upper8;
    logic [31:0] upper_next8;
    logic        pn_below8;
    logic        upper_ones8;
    logic        upper_zero8;
    logic        end8;

    always_ff @(posedge clk) begin
        if (run) begin
            frame8      <= frame7;
            upper8      <= lapn7[63:32];
            upper_next8 <= lapn7[63:32] + 32'd1;
            pn_below8   <= frame7.pn < lapn7[31:0];
            upper_ones8 <= &lapn7[63:32];
            upper_zero8 <= ~|lapn7[63:32];
            end8        <= end7;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 8: late check and descriptor
    // ------------------------------------------------------------------------

    // XPN < LAPN reduces to the terms below. With an XPN suite the upper half
    // steps past LAPN's unless it wraps from all ones. Otherwise the upper
    // half is 0. A window at its end bit is past every PN.
    logic        extended;
    logic [31:0] xpn_upper;
    logic        late;

    assign extended  = frame8.suite[1];
    assign xpn_upper = !extended ? 32'd0 : (pn_below8 ? upper_next8 : upper8);
    assign late      = replay_protect & (end8 | (extended ? (pn_below8 & upper_ones8) : (!upper_zero8 | pn_below8)));

    assign desc_write = run & valid[8] & !late;
    assign late_drop  = run & valid[8] & late;
    assign late_sa    = frame8.sa;
    assign desc_entry = {frame8.sa, xpn_upper, frame8.pn, 2'b00, frame8.suite, frame8.flags};

endmodule
