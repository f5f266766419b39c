// ----------------------------------------------------------------------------
// sc_lookup.sv
// SC table, stash and hit select
// ----------------------------------------------------------------------------

module sc_lookup (
    input  logic         clk,
    input  logic         rst_n,
    // Test enable of the register files' clock gates
    input  logic         scan_en,
    input  logic         run,
    input  logic         run_next,
    input  logic         head_valid,
    input  logic         head_ready,
    output logic         run_front,

    input  logic         parse_valid,
    input  logic [63:0]  parse_sci,
    input  logic [31:0]  parse_pn,
    input  logic [3:0]   parse_flags,

    output logic         found_valid,
    output logic [7:0]   found_sa,
    output logic [1:0]   found_suite,
    output logic [31:0]  found_pn,
    output logic [3:0]   found_flags,
    output logic         no_sc_pulse,
    output logic         no_sa_pulse,

    input  logic         table_write_enable,
    input  logic         table_write_policy,
    input  logic         table_write_bank,
    input  logic [5:0]   table_write_row,
    input  logic [63:0]  table_write_data,
    input  logic         table_read_start,
    input  logic         table_read_policy,
    input  logic         table_read_bank,
    input  logic [5:0]   table_read_row,
    output logic         table_read_done,
    output logic [63:0]  table_read_data,
    output logic         slot_request,

    input  logic         row_valid_write,
    input  logic [1:0]   row_valid_word,
    input  logic [31:0]  row_valid_data,
    output logic [127:0] row_valid,
    input  logic         stash_valid_write,
    input  logic [3:0]   stash_valid_data,
    output logic [3:0]   stash_valid,
    input  logic         stash_write,
    input  logic [1:0]   stash_index,
    input  logic         stash_write_policy,
    input  logic [63:0]  stash_write_data,
    output logic [255:0] stash_key,
    output logic [255:0] stash_policy
);

    // ------------------------------------------------------------------------
    // Valid bits and stash
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_valid   <= '0;
            stash_valid <= '0;
        end else begin
            for (int word = 0; word < 4; word++) begin
                if (row_valid_write && row_valid_word == 2'(word))
                    row_valid[32*word +: 32] <= row_valid_data;
            end
            if (stash_valid_write)
                stash_valid <= stash_valid_data;
        end
    end

    // Writes and selects by a variable index are spelled out per entry, so
    // that every tool reads them as plain multiplexers.
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (stash_write && !stash_write_policy && stash_index == 2'(entry))
                stash_key[64*entry +: 64] <= stash_write_data;
            if (stash_write && stash_write_policy && stash_index == 2'(entry))
                stash_policy[64*entry +: 64] <= stash_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Stage valid bits
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [63:0] sci;
        logic [31:0] pn;
        logic [3:0]  flags;
        logic [5:0]  row0;
        logic [5:0]  row1;
    } head_t;

    logic [5:3] valid;
    head_t      head3;
    head_t      head4;
    logic [3:0] stash_match3;

    logic inject;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else if (run) begin
            valid[5] <= valid[4];
            valid[4] <= valid[3] & !inject;
            if (run_front)
                valid[3] <= parse_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: hash and stash compare
    // ------------------------------------------------------------------------

    logic [5:0] hash_row0;
    logic [5:0] hash_row1;
    logic [3:0] stash_match;

    sc_hash u_sc_hash (
        .sci  (parse_sci),
        .row0 (hash_row0),
        .row1 (hash_row1)
    );

    always_comb begin
        for (int entry = 0; entry < 4; entry++)
            stash_match[entry] = stash_valid[entry] & (stash_key[64*entry +: 64] == parse_sci);
    end

    always_ff @(posedge clk) begin
        if (run_front) begin
            head3        <= '{parse_sci, parse_pn, parse_flags, hash_row0, hash_row1};
            stash_match3 <= stash_match;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: macro read, row valid and stash SA
    // ------------------------------------------------------------------------

    // The AN picks the SA byte of each candidate policy ahead of the hit
    // select, so stage 5 starts from registers.
    logic [1:0]  an3;
    logic [63:0] stash_select;

    function automatic logic [7:0] sa_byte(input logic [63:0] policy, input logic [1:0] an);
        logic [7:0] sa;
        sa = policy[7:0];
        for (int index = 1; index < 4; index++) begin
            if (an == 2'(index))
                sa = policy[8*index +: 8];
        end
        return sa;
    endfunction

    assign an3 = head3.flags[1:0];

    always_comb begin
        stash_select = '0;
        for (int entry = 3; entry >= 0; entry--) begin
            if (stash_match3[entry])
                stash_select = stash_policy[64*entry +: 64];
        end
    end

    logic       row_valid0_4;
    logic       row_valid1_4;
    logic       stash_hit4;
    logic [7:0] stash_sa4;
    logic       stash_an_valid4;
    logic [1:0] stash_suite4;

    always_ff @(posedge clk) begin
        if (run) begin
            head4           <= head3;
            row_valid0_4    <= row_valid[{1'b0, head3.row0}];
            row_valid1_4    <= row_valid[{1'b1, head3.row1}];
            stash_hit4      <= |stash_match3;
            stash_sa4       <= sa_byte(stash_select, an3);
            stash_an_valid4 <= stash_select[6'd32 + 6'(an3)];
            stash_suite4    <= stash_select[37:36];
        end
    end

    // ------------------------------------------------------------------------
    // Table read slot
    // ------------------------------------------------------------------------

    // A table read uses an edge after which stage 4 needs no read data. A
    // running lookup gives one when a bubble moves into stage 4, or when
    // stage 1 is empty: stages 1 to 3 then hold for that edge and stage 4
    // takes a bubble. A stall of two cycles or more gives its first edge, and
    // stage 4's rows are read again on the next. mac_head_ready is lowered
    // for the read until it fires, except where an empty stage 1 is already
    // on its way into a running cycle.
    logic       read_pending;
    logic       read_policy;
    logic       read_bank;
    logic [5:0] read_row;
    logic       read_fire;
    logic       read_capture;
    logic       restore;

    assign read_fire    = read_pending & (run ? (!valid[3] | !head_valid) : (!valid[4] | !run_next));
    assign inject       = read_fire & run & valid[3];
    assign run_front    = run & !inject;
    assign slot_request = table_read_start | (read_pending & !read_fire & !(run_next & !head_ready));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending    <= 1'b0;
            read_capture    <= 1'b0;
            restore         <= 1'b0;
            table_read_done <= 1'b0;
        end else begin
            if (table_read_start)
                read_pending <= 1'b1;
            else if (read_fire)
                read_pending <= 1'b0;
            read_capture    <= read_fire;
            restore         <= read_fire & !run & valid[4];
            table_read_done <= read_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (table_read_start) begin
            read_policy <= table_read_policy;
            read_bank   <= table_read_bank;
            read_row    <= table_read_row;
        end
    end

    // ------------------------------------------------------------------------
    // Key and policy memories
    // ------------------------------------------------------------------------

    logic        read_enable;
    logic [5:0]  read_addr0;
    logic [5:0]  read_addr1;
    logic [63:0] key0;
    logic [63:0] key1;
    logic [63:0] policy0;
    logic [63:0] policy1;

    assign read_enable = read_fire | restore | (run & valid[3]);

    always_comb begin
        if (read_fire) begin
            read_addr0 = read_row;
            read_addr1 = read_row;
        end else if (run) begin
            read_addr0 = head3.row0;
            read_addr1 = head3.row1;
        end else begin
            read_addr0 = head4.row0;
            read_addr1 = head4.row1;
        end
    end

    regfile_64x64 u_key0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (read_addr0),
        .read_data    (key0),
        .write_enable (table_write_enable & !table_write_policy & !table_write_bank),
        .write_addr   (table_write_row),
        .write_data   (table_write_data)
    );

    regfile_64x64 u_key1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (read_addr1),
        .read_data    (key1),
        .write_enable (table_write_enable & !table_write_policy & table_write_bank),
        .write_addr   (table_write_row),
        .write_data   (table_write_data)
    );

    regfile_64x64 u_policy0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (read_addr0),
        .read_data    (policy0),
        .write_enable (table_write_enable & table_write_policy & !table_write_bank),
        .write_addr   (table_write_row),
        .write_data   (table_write_data)
    );

    regfile_64x64 u_policy1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (read_addr1),
        .read_data    (policy1),
        .write_enable (table_write_enable & table_write_policy & table_write_bank),
        .write_addr   (table_write_row),
        .write_data   (table_write_data)
    );

    always_ff @(posedge clk) begin
        if (read_capture) begin
            case ({read_policy, read_bank})
                2'b00:   table_read_data <= key0;
                2'b01:   table_read_data <= key1;
                2'b10:   table_read_data <= policy0;
                default: table_read_data <= policy1;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: key compare and hit select
    // ------------------------------------------------------------------------

    logic [1:0] an4;
    logic       bank0_hit;
    logic       bank1_hit;

    assign an4       = head4.flags[1:0];
    assign bank0_hit = row_valid0_4 & (key0 == head4.sci);
    assign bank1_hit = row_valid1_4 & (key1 == head4.sci);

    logic        hit5;
    logic        an_valid5;
    logic [7:0]  sa5;
    logic [1:0]  suite5;
    logic [31:0] pn5;
    logic [3:0]  flags5;

    always_ff @(posedge clk) begin
        if (run) begin
            hit5   <= stash_hit4 | bank0_hit | bank1_hit;
            pn5    <= head4.pn;
            flags5 <= head4.flags;
            if (stash_hit4) begin
                an_valid5 <= stash_an_valid4;
                sa5       <= stash_sa4;
                suite5    <= stash_suite4;
            end else if (bank0_hit) begin
                an_valid5 <= policy0[6'd32 + 6'(an4)];
                sa5       <= sa_byte(policy0, an4);
                suite5    <= policy0[37:36];
            end else begin
                an_valid5 <= policy1[6'd32 + 6'(an4)];
                sa5       <= sa_byte(policy1, an4);
                suite5    <= policy1[37:36];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: found SA
    // ------------------------------------------------------------------------

    assign found_valid = valid[5] & hit5 & an_valid5;
    assign found_sa    = sa5;
    assign found_suite = suite5;
    assign found_pn    = pn5;
    assign found_flags = flags5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            no_sc_pulse <= 1'b0;
            no_sa_pulse <= 1'b0;
        end else begin
            no_sc_pulse <= run & valid[5] & !hit5;
            no_sa_pulse <= run & valid[5] & hit5 & !an_valid5;
        end
    end

endmodule
