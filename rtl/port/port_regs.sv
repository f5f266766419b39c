// ----------------------------------------------------------------------------
// port_regs.sv
// Port register page and table access
// ----------------------------------------------------------------------------

module port_regs (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [10:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_done,
    output logic         cfg_error,
    output logic [31:0]  cfg_rdata,

    output logic         replay_protect,
    output logic [31:0]  replay_window,
    input  logic [3:0]   fence_active,

    input  logic         bad_tag_pulse,
    input  logic         pn_zero_drop,
    input  logic         no_sc_pulse,
    input  logic         no_sa_pulse,
    input  logic         stale_pulse,

    output logic         table_write_enable,
    output logic         table_read_start,
    output logic         table_policy,
    output logic         table_bank,
    output logic [5:0]   table_row,
    input  logic         table_read_done,
    input  logic [63:0]  table_read_data,

    output logic         row_valid_write,
    output logic [1:0]   row_valid_word,
    input  logic [127:0] row_valid,
    output logic         stash_valid_write,
    input  logic [3:0]   stash_valid,
    output logic         stash_write,
    output logic [1:0]   stash_index,
    output logic         stash_write_policy,
    input  logic [255:0] stash_key,
    input  logic [255:0] stash_policy,

    output logic         win_cfg_valid,
    output logic         win_cfg_write,
    output logic [7:0]   win_cfg_sa,
    input  logic         win_cfg_done,
    input  logic         win_cfg_error,
    input  logic [63:0]  win_cfg_rdata,

    output logic [63:0]  write_word
);

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    logic        request;
    logic        request_write;
    logic [10:0] request_addr;
    logic [31:0] request_wdata;

    // The request register has no reset, so that a request in the first
    // cycle after rst_n rises survives the registered internal reset.
    always_ff @(posedge clk) begin
        request       <= cfg_valid;
        request_write <= cfg_write;
        request_addr  <= cfg_addr;
        request_wdata <= cfg_wdata;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic is_ctrl;
    logic is_window_size;
    logic is_fence;
    logic is_counter;
    logic is_row_valid;
    logic is_stash_valid;
    logic is_stash;
    logic is_key;
    logic is_policy;
    logic is_window;
    logic is_high;
    logic is_wide;
    logic is_read_only;
    logic is_mapped;

    assign is_ctrl        = request_addr == 11'h000;
    assign is_window_size = request_addr == 11'h001;
    assign is_fence       = request_addr == 11'h002;
    assign is_counter     = request_addr[10:2] == 9'h001;
    assign is_row_valid   = request_addr[10:2] == 9'h010;
    assign is_stash_valid = request_addr == 11'h044;
    assign is_stash       = request_addr[10:4] == 7'h08;
    assign is_key         = request_addr[10:8] == 3'h1;
    assign is_policy      = request_addr[10:8] == 3'h2;
    assign is_window      = request_addr[10:9] == 2'h2;
    assign is_high        = request_addr[0];
    assign is_wide        = is_stash | is_key | is_policy | is_window;
    assign is_read_only   = is_fence | is_counter;
    assign is_mapped      = is_ctrl | is_window_size | is_read_only | is_row_valid
                          | is_stash_valid | is_wide;

    // ------------------------------------------------------------------------
    // Drop counters
    // ------------------------------------------------------------------------

    logic [31:0] bad_tag_count;
    logic [31:0] no_sc_count;
    logic [31:0] no_sa_count;
    logic [31:0] stale_count;

    // A malformed head at parse and an earlier head dropped at stage 5 for
    // its PN field can both come in one cycle, and both count. The two steps
    // are formed from the count alone, so the late drop only selects.
    logic [31:0] bad_tag_plus_one;
    logic [31:0] bad_tag_plus_two;

    assign bad_tag_plus_one = bad_tag_count + 32'd1;
    assign bad_tag_plus_two = bad_tag_count + 32'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bad_tag_count <= '0;
            no_sc_count   <= '0;
            no_sa_count   <= '0;
            stale_count   <= '0;
        end else begin
            if (bad_tag_pulse & pn_zero_drop)
                bad_tag_count <= bad_tag_plus_two;
            else if (bad_tag_pulse | pn_zero_drop)
                bad_tag_count <= bad_tag_plus_one;
            no_sc_count   <= no_sc_count + {31'd0, no_sc_pulse};
            no_sa_count   <= no_sa_count + {31'd0, no_sa_pulse};
            stale_count   <= stale_count + {31'd0, stale_pulse};
        end
    end

    // ------------------------------------------------------------------------
    // Immediate read data
    // ------------------------------------------------------------------------

    logic [31:0] counter_value;
    logic [63:0] stash_word;
    logic [31:0] immediate_rdata;

    always_comb begin
        case (request_addr[1:0])
            2'd0:    counter_value = bad_tag_count;
            2'd1:    counter_value = no_sc_count;
            2'd2:    counter_value = no_sa_count;
            default: counter_value = stale_count;
        endcase
    end

    assign stash_word = request_addr[1] ? stash_policy[64*request_addr[3:2] +: 64]
                                        : stash_key[64*request_addr[3:2] +: 64];

    always_comb begin
        immediate_rdata = '0;
        if (is_ctrl)
            immediate_rdata = {31'd0, replay_protect};
        if (is_window_size)
            immediate_rdata = replay_window;
        if (is_fence)
            immediate_rdata = {28'd0, fence_active};
        if (is_counter)
            immediate_rdata = counter_value;
        if (is_row_valid)
            immediate_rdata = row_valid[32*request_addr[1:0] +: 32];
        if (is_stash_valid)
            immediate_rdata = {28'd0, stash_valid};
        if (is_stash)
            immediate_rdata = stash_word[31:0];
    end

    // ------------------------------------------------------------------------
    // Request handling
    // ------------------------------------------------------------------------

    // A read of a high half returns the half held by the previous low-half
    // read. A key, policy or window low-half read, and a window high-half
    // write, wait for their unit. Every other request ends on the next edge.
    typedef enum logic [1:0] {
        IDLE,
        TABLE_WAIT,
        WINDOW_WAIT
    } state_t;

    state_t      state;
    logic [31:0] write_low;
    logic [31:0] read_high;

    logic wide_read;
    logic wide_write;

    assign wide_read  = request & !request_write & is_wide & !is_high;
    assign wide_write = request & request_write & is_wide & is_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state              <= IDLE;
            cfg_done           <= 1'b0;
            cfg_error          <= 1'b0;
            replay_protect     <= 1'b1;
            replay_window      <= '0;
            table_write_enable <= 1'b0;
            table_read_start   <= 1'b0;
            row_valid_write    <= 1'b0;
            stash_valid_write  <= 1'b0;
            stash_write        <= 1'b0;
            win_cfg_valid      <= 1'b0;
        end else begin
            cfg_done           <= 1'b0;
            cfg_error          <= 1'b0;
            table_write_enable <= 1'b0;
            table_read_start   <= 1'b0;
            row_valid_write    <= 1'b0;
            stash_valid_write  <= 1'b0;
            stash_write        <= 1'b0;
            win_cfg_valid      <= 1'b0;

            case (state)
                IDLE: begin
                    if (request) begin
                        if (!is_mapped || (request_write && is_read_only)) begin
                            cfg_done  <= 1'b1;
                            cfg_error <= 1'b1;
                        end else if (wide_read && (is_key || is_policy)) begin
                            table_read_start <= 1'b1;
                            state            <= TABLE_WAIT;
                        end else if ((wide_read || wide_write) && is_window) begin
                            win_cfg_valid <= 1'b1;
                            state         <= WINDOW_WAIT;
                        end else begin
                            cfg_done <= 1'b1;
                            if (request_write && is_ctrl)
                                replay_protect <= request_wdata[0];
                            if (request_write && is_window_size)
                                replay_window <= request_wdata;
                            if (request_write && is_row_valid)
                                row_valid_write <= 1'b1;
                            if (request_write && is_stash_valid)
                                stash_valid_write <= 1'b1;
                            if (wide_write && is_stash)
                                stash_write <= 1'b1;
                            if (wide_write && (is_key || is_policy))
                                table_write_enable <= 1'b1;
                        end
                    end
                end

                TABLE_WAIT: begin
                    if (table_read_done) begin
                        cfg_done <= 1'b1;
                        state    <= IDLE;
                    end
                end

                default: begin
                    if (win_cfg_done) begin
                        cfg_done  <= 1'b1;
                        cfg_error <= win_cfg_error;
                        state     <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (state == IDLE && request) begin
            table_policy       <= is_policy;
            table_bank         <= request_addr[7];
            table_row          <= request_addr[6:1];
            row_valid_word     <= request_addr[1:0];
            stash_index        <= request_addr[3:2];
            stash_write_policy <= request_addr[1];
            win_cfg_write      <= request_write;
            win_cfg_sa         <= request_addr[8:1];
            write_word         <= {request_wdata, write_low};
            if (request_write && is_wide && !is_high)
                write_low <= request_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && request) begin
            if (is_wide && is_high)
                cfg_rdata <= read_high;
            else
                cfg_rdata <= immediate_rdata;
            if (wide_read && is_stash)
                read_high <= stash_word[63:32];
        end else if (state == TABLE_WAIT && table_read_done) begin
            cfg_rdata <= table_read_data[31:0];
            read_high <= table_read_data[63:32];
        end else if (state == WINDOW_WAIT && win_cfg_done && !win_cfg_write) begin
            cfg_rdata <= win_cfg_rdata[31:0];
            read_high <= win_cfg_rdata[63:32];
        end
    end

endmodule
