// ----------------------------------------------------------------------------
// msrx_port.sv
// Port partition: lookup, replay window and registers
// ----------------------------------------------------------------------------

module msrx_port #(
    parameter int DESC_DEPTH = 16
) (
    input  logic         mac_head_valid,
    output logic         mac_head_ready,
    input  logic [255:0] mac_head_data,
    output logic         desc_valid,
    input  logic         desc_ready,
    output logic [79:0]  desc_data,
    input  logic         vrd_valid,
    output logic         vrd_ready,
    input  logic [72:0]  vrd_data,
    output logic         res_valid,
    output logic         res_accept,

    input  logic         clk,
    input  logic         rst_n,
    output logic         cnt_valid,
    output logic [7:0]   cnt_sa,
    output logic         cnt_ok,
    input  logic         cnt_credit,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [10:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_done,
    output logic         cfg_error,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset capture
    // ------------------------------------------------------------------------

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Head input and parse
    // ------------------------------------------------------------------------

    logic         queue_almost_full;
    logic         update_stall;
    logic         slot_request;
    logic         run;
    logic         run_next;
    logic         run_front;
    logic         head_valid;
    logic [169:0] head_fields;

    head_in u_head_in (
        .clk               (clk),
        .rst_n             (reset_n),
        .mac_head_valid    (mac_head_valid),
        .mac_head_ready    (mac_head_ready),
        .mac_head_data     (mac_head_data),
        .queue_almost_full (queue_almost_full),
        .update_stall      (update_stall),
        .slot_request      (slot_request),
        .run               (run),
        .run_next          (run_next),
        .head_valid        (head_valid),
        .head_fields       (head_fields)
    );

    logic        parse_valid;
    logic [63:0] parse_sci;
    logic [31:0] parse_pn;
    logic [3:0]  parse_flags;
    logic        bad_tag_pulse;

    sectag_parse u_sectag_parse (
        .clk           (clk),
        .rst_n         (reset_n),
        .run           (run_front),
        .head_valid    (head_valid),
        .head_fields   (head_fields),
        .parse_valid   (parse_valid),
        .parse_sci     (parse_sci),
        .parse_pn      (parse_pn),
        .parse_flags   (parse_flags),
        .bad_tag_pulse (bad_tag_pulse)
    );

    // ------------------------------------------------------------------------
    // SC lookup
    // ------------------------------------------------------------------------

    logic         found_valid;
    logic [7:0]   found_sa;
    logic [1:0]   found_suite;
    logic [31:0]  found_pn;
    logic [3:0]   found_flags;
    logic         no_sc_pulse;
    logic         no_sa_pulse;
    logic         table_write_enable;
    logic         table_read_start;
    logic         table_policy;
    logic         table_bank;
    logic [5:0]   table_row;
    logic         table_read_done;
    logic [63:0]  table_read_data;
    logic         row_valid_write;
    logic [1:0]   row_valid_word;
    logic [127:0] row_valid;
    logic         stash_valid_write;
    logic [3:0]   stash_valid;
    logic         stash_write;
    logic [1:0]   stash_index;
    logic         stash_write_policy;
    logic [255:0] stash_key;
    logic [255:0] stash_policy;
    logic [63:0]  write_word;

    sc_lookup u_sc_lookup (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .run                (run),
        .run_next           (run_next),
        .head_valid         (head_valid),
        .head_ready         (mac_head_ready),
        .run_front          (run_front),
        .parse_valid        (parse_valid),
        .parse_sci          (parse_sci),
        .parse_pn           (parse_pn),
        .parse_flags        (parse_flags),
        .found_valid        (found_valid),
        .found_sa           (found_sa),
        .found_suite        (found_suite),
        .found_pn           (found_pn),
        .found_flags        (found_flags),
        .no_sc_pulse        (no_sc_pulse),
        .no_sa_pulse        (no_sa_pulse),
        .table_write_enable (table_write_enable),
        .table_write_policy (table_policy),
        .table_write_bank   (table_bank),
        .table_write_row    (table_row),
        .table_write_data   (write_word),
        .table_read_start   (table_read_start),
        .table_read_policy  (table_policy),
        .table_read_bank    (table_bank),
        .table_read_row     (table_row),
        .table_read_done    (table_read_done),
        .table_read_data    (table_read_data),
        .slot_request       (slot_request),
        .row_valid_write    (row_valid_write),
        .row_valid_word     (row_valid_word),
        .row_valid_data     (write_word[63:32]),
        .row_valid          (row_valid),
        .stash_valid_write  (stash_valid_write),
        .stash_valid_data   (write_word[35:32]),
        .stash_valid        (stash_valid),
        .stash_write        (stash_write),
        .stash_index        (stash_index),
        .stash_write_policy (stash_write_policy),
        .stash_write_data   (write_word),
        .stash_key          (stash_key),
        .stash_policy       (stash_policy)
    );

    // ------------------------------------------------------------------------
    // Replay check and descriptor queue
    // ------------------------------------------------------------------------

    logic         replay_protect;
    logic [31:0]  replay_window;
    logic         lookup_read_enable;
    logic [7:0]   lookup_read_sa;
    logic [255:0] lookup_read_data;
    logic         lookup_read_end;
    logic [2:0]   lookup_pending;
    logic         desc_write;
    logic         late_drop;
    logic [7:0]   late_sa;
    logic [79:0]  desc_entry;
    logic         pn_zero_drop;

    replay_check u_replay_check (
        .clk                (clk),
        .rst_n              (reset_n),
        .run                (run),
        .replay_protect     (replay_protect),
        .found_valid        (found_valid),
        .found_sa           (found_sa),
        .found_suite        (found_suite),
        .found_pn           (found_pn),
        .found_flags        (found_flags),
        .lookup_read_enable (lookup_read_enable),
        .lookup_read_sa     (lookup_read_sa),
        .lookup_read_data   (lookup_read_data),
        .lookup_read_end    (lookup_read_end),
        .lookup_pending     (lookup_pending),
        .desc_write         (desc_write),
        .late_drop          (late_drop),
        .late_sa            (late_sa),
        .desc_entry         (desc_entry),
        .pn_zero_drop       (pn_zero_drop)
    );

    desc_queue #(
        .DEPTH (DESC_DEPTH)
    ) u_desc_queue (
        .clk         (clk),
        .rst_n       (reset_n),
        .write       (desc_write),
        .write_data  (desc_entry),
        .almost_full (queue_almost_full),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_data   (desc_data)
    );

    // ------------------------------------------------------------------------
    // Verdict side
    // ------------------------------------------------------------------------

    logic        win_cfg_valid;
    logic        win_cfg_write;
    logic [7:0]  win_cfg_sa;
    logic        win_cfg_done;
    logic        win_cfg_error;
    logic [63:0] win_cfg_rdata;
    logic [3:0]  fence_active;
    logic        stale_pulse;
    logic        upd_valid;
    logic [7:0]  upd_sa;
    logic        upd_ok;

    replay_update u_replay_update (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .vrd_valid          (vrd_valid),
        .vrd_data           (vrd_data),
        .vrd_ready          (vrd_ready),
        .res_valid          (res_valid),
        .res_accept         (res_accept),
        .replay_protect     (replay_protect),
        .replay_window      (replay_window),
        .lookup_read_enable (lookup_read_enable),
        .lookup_read_sa     (lookup_read_sa),
        .lookup_read_data   (lookup_read_data),
        .lookup_read_end    (lookup_read_end),
        .desc_write         (desc_write),
        .late_drop          (late_drop),
        .lookup_pending     (lookup_pending),
        .win_cfg_valid      (win_cfg_valid),
        .win_cfg_write      (win_cfg_write),
        .win_cfg_sa         (win_cfg_sa),
        .win_cfg_wdata      (write_word),
        .win_cfg_done       (win_cfg_done),
        .win_cfg_error      (win_cfg_error),
        .win_cfg_rdata      (win_cfg_rdata),
        .fence_active       (fence_active),
        .stale_pulse        (stale_pulse),
        .upd_valid          (upd_valid),
        .upd_sa             (upd_sa),
        .upd_ok             (upd_ok),
        .update_stall       (update_stall)
    );

    cnt_send u_cnt_send (
        .clk          (clk),
        .rst_n        (reset_n),
        .late_valid   (late_drop),
        .late_sa      (late_sa),
        .upd_valid    (upd_valid),
        .upd_sa       (upd_sa),
        .upd_ok       (upd_ok),
        .update_stall (update_stall),
        .cnt_valid    (cnt_valid),
        .cnt_sa       (cnt_sa),
        .cnt_ok       (cnt_ok),
        .cnt_credit   (cnt_credit)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    port_regs u_port_regs (
        .clk                (clk),
        .rst_n              (reset_n),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_done           (cfg_done),
        .cfg_error          (cfg_error),
        .cfg_rdata          (cfg_rdata),
        .replay_protect     (replay_protect),
        .replay_window      (replay_window),
        .fence_active       (fence_active),
        .bad_tag_pulse      (bad_tag_pulse),
        .pn_zero_drop       (pn_zero_drop),
        .no_sc_pulse        (no_sc_pulse),
        .no_sa_pulse        (no_sa_pulse),
        .stale_pulse        (stale_pulse),
        .table_write_enable (table_write_enable),
        .table_read_start   (table_read_start),
        .table_policy       (table_policy),
        .table_bank         (table_bank),
        .table_row          (table_row),
        .table_read_done    (table_read_done),
        .table_read_data    (table_read_data),
        .row_valid_write    (row_valid_write),
        .row_valid_word     (row_valid_word),
        .row_valid          (row_valid),
        .stash_valid_write  (stash_valid_write),
        .stash_valid        (stash_valid),
        .stash_write        (stash_write),
        .stash_index        (stash_index),
        .stash_write_policy (stash_write_policy),
        .stash_key          (stash_key),
        .stash_policy       (stash_policy),
        .win_cfg_valid      (win_cfg_valid),
        .win_cfg_write      (win_cfg_write),
        .win_cfg_sa         (win_cfg_sa),
        .win_cfg_done       (win_cfg_done),
        .win_cfg_error      (win_cfg_error),
        .win_cfg_rdata      (win_cfg_rdata),
        .write_word         (write_word)
    );

endmodule
