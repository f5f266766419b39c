// ----------------------------------------------------------------------------
// sectag_parse.sv
// SecTAG checks, SCI select and parse register
// ----------------------------------------------------------------------------

module sectag_parse (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,

    input  logic         head_valid,
    input  logic [169:0] head_fields,

    output logic         parse_valid,
    output logic [63:0]  parse_sci,
    output logic [31:0]  parse_pn,
    output logic [3:0]   parse_flags,
    output logic         bad_tag_pulse
);

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    // head_fields holds head bits 207:134 and 127:32.
    logic [47:0] source_address;
    logic [15:0] ether_type;
    logic [7:0]  tci;
    logic [1:0]  short_length_high;
    logic [31:0] packet_number;
    logic [63:0] explicit_sci;

    assign source_address    = head_fields[169:122];
    assign ether_type        = head_fields[121:106];
    assign tci               = head_fields[105:98];
    assign short_length_high = head_fields[97:96];
    assign packet_number     = head_fields[95:64];
    assign explicit_sci      = head_fields[63:0];

    logic tci_version;
    logic tci_end_station;
    logic tci_sci_present;
    logic tci_single_copy;

    assign tci_version     = tci[7];
    assign tci_end_station = tci[6];
    assign tci_sci_present = tci[5];
    assign tci_single_copy = tci[4];

    // ------------------------------------------------------------------------
    // Malformed head
    // ------------------------------------------------------------------------

    // A PN field of 0 is malformed only under the 32-bit suites, which are
    // known after the policy read: replay_check drops such heads at stage 5.
    logic malformed;

    assign malformed = (ether_type != 16'h88E5)
                     | tci_version
                     | (tci_sci_present & tci_end_station)
                     | (tci_sci_present & tci_single_copy)
                     | (short_length_high != 2'b00);

    // ------------------------------------------------------------------------
    // Parse register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parse_valid   <= 1'b0;
            bad_tag_pulse <= 1'b0;
        end else begin
            bad_tag_pulse <= run & head_valid & malformed;
            if (run)
                parse_valid <= head_valid & !malformed;
        end
    end

    always_ff @(posedge clk) begin
        if (run) begin
            parse_sci   <= tci_sci_present ? explicit_sci : {source_address, 16'h0001};
            parse_pn    <= packet_number;
            parse_flags <= tci[3:0];
        end
    end

endmodule
