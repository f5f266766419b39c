// ----------------------------------------------------------------------------
// head_in_cone.sv
// Lookup cone views for the lost run reset
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Units outside the cone
// ----------------------------------------------------------------------------

// Only head_in, sectag_parse, sc_lookup and replay_check see run. The
// descriptor queue stays in the cone as well, because it loads desc_entry
// into desc_data without a write. Left out are replay_update (with
// fence_table and the eight window macros), cnt_send and port_regs. Each of
// them is replaced below by a unit that drives its outputs from free inputs
// shared by both copies, which covers every value the real unit can give.
// It also shows the cone's signals as cone_use, an output that is compared,
// in exactly the form in which the real unit reads them:
//
//   replay_update  lookup_read_sa only under lookup_read_enable (window copy
//                  A read address and bank enables), and desc_write,
//                  late_drop, lookup_pending and lookup_read_enable
//   cnt_send       late_sa only under late_valid (FIFO write)
//   port_regs      drop pulses, table read data, row valid and stash
//
// Every output of the three that the cone reads is a register output, so no
// path runs through the cut within a cycle. Equal states of these units and
// equal cone_use in a cycle keep their states equal in the next, so the
// comparison on the cone carries over to the whole partition.

module replay_update (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         vrd_valid,
    input  logic [72:0]  vrd_data,
    output logic         vrd_ready,
    output logic         res_valid,
    output logic         res_accept,
    input  logic         replay_protect,
    input  logic [31:0]  replay_window,
    input  logic         lookup_read_enable,
    input  logic [7:0]   lookup_read_sa,
    output logic [255:0] lookup_read_data,
    output logic         lookup_read_end,
    input  logic         desc_write,
    input  logic         late_drop,
    input  logic [2:0]   lookup_pending,
    input  logic         win_cfg_valid,
    input  logic         win_cfg_write,
    input  logic [7:0]   win_cfg_sa,
    input  logic [63:0]  win_cfg_wdata,
    output logic         win_cfg_done,
    output logic         win_cfg_error,
    output logic [63:0]  win_cfg_rdata,
    output logic [3:0]   fence_active,
    output logic         stale_pulse,
    output logic         upd_valid,
    output logic [7:0]   upd_sa,
    output logic         upd_ok,
    input  logic         update_stall
);

    (* anyseq, keep *) logic [340:0] free_outputs;
    (* keep *) logic [13:0] cone_use;

    assign {vrd_ready, res_valid, res_accept, lookup_read_data, lookup_read_end, win_cfg_done,
            win_cfg_error, win_cfg_rdata, fence_active, stale_pulse, upd_valid,
            upd_sa, upd_ok} = free_outputs;

    assign cone_use = {lookup_read_enable, lookup_read_enable ? lookup_read_sa : 8'd0,
                       desc_write, late_drop, lookup_pending};

endmodule

module cnt_send (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       late_valid,
    input  logic [7:0] late_sa,
    input  logic       upd_valid,
    input  logic [7:0] upd_sa,
    input  logic       upd_ok,
    output logic       update_stall,
    output logic       cnt_valid,
    output logic [7:0] cnt_sa,
    output logic       cnt_ok,
    input  logic       cnt_credit
);

    (* anyseq, keep *) logic [10:0] free_outputs;
    (* keep *) logic [8:0] cone_use;

    assign {update_stall, cnt_valid, cnt_sa, cnt_ok} = free_outputs;

    assign cone_use = {late_valid, late_valid ? late_sa : 8'd0};

endmodule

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

    (* anyseq, keep *) logic [161:0] free_outputs;
    (* keep *) logic [712:0] cone_use;

    assign {cfg_done, cfg_error, cfg_rdata, replay_protect, replay_window,
            table_write_enable, table_read_start, table_policy, table_bank,
            table_row, row_valid_write, row_valid_word, stash_valid_write,
            stash_write, stash_index, stash_write_policy, win_cfg_valid,
            win_cfg_write, win_cfg_sa, write_word} = free_outputs;

    assign cone_use = {bad_tag_pulse, pn_zero_drop, no_sc_pulse, no_sa_pulse,
                       table_read_done, table_read_data, row_valid, stash_valid,
                       stash_key, stash_policy};

endmodule

// ----------------------------------------------------------------------------
// Cone state as compared
// ----------------------------------------------------------------------------

// The port view with the cone's state as extra outputs, for the unbounded
// proof. Control state is compared as it is, and each stage's data only with
// the stage's valid bit, which makes the comparison hold by induction.
module head_in_cone_view (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          mac_head_valid,
    output logic          mac_head_ready,
    input  logic [255:0]  mac_head_data,
    output logic          desc_valid,
    input  logic          desc_ready,
    output logic [79:0]   desc_data,
    input  logic          vrd_valid,
    output logic          vrd_ready,
    input  logic [72:0]   vrd_data,
    output logic          res_valid,
    output logic          res_accept,
    output logic          cnt_valid,
    output logic [7:0]    cnt_sa,
    output logic          cnt_ok,
    input  logic          cnt_credit,
    input  logic          cfg_valid,
    input  logic          cfg_write,
    input  logic [10:0]   cfg_addr,
    input  logic [31:0]   cfg_wdata,
    output logic          cfg_done,
    output logic          cfg_error,
    output logic [31:0]   cfg_rdata,
    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [9:0]    scan_in,
    output logic [9:0]    scan_out,
    output logic [176:0]  head_state,
    output logic [99:0]   parse_data,
    output logic [16:0]   lookup_control,
    output logic [289:0]  lookup_data,
    output logic [255:0]  macro_data,
    output logic [2:0]    check_control,
    output logic [270:0]  check_data,
    output logic [18:0]   queue_control,
    output logic [1199:0] queue_store,
    output logic [79:0]   queue_data
);

    head_in_run_view u_view (.*);

    // ------------------------------------------------------------------------
    // Head input and parse
    // ------------------------------------------------------------------------

    // run differs between the copies for one cycle after a reset edge that
    // found stall_held low. Every valid bit is then 0, so run is compared
    // only while a stage holds a head.
    logic quiet;

    assign quiet = !u_view.u_port.u_head_in.head_valid
                 & !u_view.u_port.u_sectag_parse.parse_valid
                 & (u_view.u_port.u_sc_lookup.valid == '0)
                 & (u_view.u_port.u_replay_check.valid == '0);

    assign head_state = {u_view.u_port.reset_n,
                         u_view.u_port.u_head_in.offered,
                         u_view.u_port.u_head_in.accepted,
                         u_view.u_port.u_head_in.stall_held,
                         u_view.u_port.u_head_in.run & !quiet,
                         u_view.u_port.u_head_in.head_fields,
                         u_view.u_port.u_sectag_parse.parse_valid,
                         u_view.u_port.u_sectag_parse.bad_tag_pulse};

    assign parse_data = u_view.u_port.u_sectag_parse.parse_valid
                      ? {u_view.u_port.u_sectag_parse.parse_sci,
                         u_view.u_port.u_sectag_parse.parse_pn,
                         u_view.u_port.u_sectag_parse.parse_flags}
                      : '0;

    // ------------------------------------------------------------------------
    // SC lookup
    // ------------------------------------------------------------------------

    logic [5:3] lookup_valid;

    assign lookup_valid = u_view.u_port.u_sc_lookup.valid;

    assign lookup_control = {lookup_valid,
                             u_view.u_port.u_sc_lookup.read_pending,
                             u_view.u_port.u_sc_lookup.read_capture,
                             u_view.u_port.u_sc_lookup.restore,
                             u_view.u_port.u_sc_lookup.read_policy,
                             u_view.u_port.u_sc_lookup.read_bank,
                             u_view.u_port.u_sc_lookup.read_row,
                             u_view.u_port.u_sc_lookup.no_sc_pulse,
                             u_view.u_port.u_sc_lookup.no_sa_pulse,
                             u_view.u_port.u_sc_lookup.table_read_done};

    assign lookup_data[289:174] = lookup_valid[3]
                                ? {u_view.u_port.u_sc_lookup.head3,
                                   u_view.u_port.u_sc_lookup.stash_match3}
                                : '0;

    assign lookup_data[173:48] = lookup_valid[4]
                               ? {u_view.u_port.u_sc_lookup.head4,
                                  u_view.u_port.u_sc_lookup.row_valid0_4,
                                  u_view.u_port.u_sc_lookup.row_valid1_4,
                                  u_view.u_port.u_sc_lookup.stash_hit4,
                                  u_view.u_port.u_sc_lookup.stash_sa4,
                                  u_view.u_port.u_sc_lookup.stash_an_valid4,
                                  u_view.u_port.u_sc_lookup.stash_suite4}
                               : '0;

    assign lookup_data[47:0] = lookup_valid[5]
                             ? {u_view.u_port.u_sc_lookup.hit5,
                                u_view.u_port.u_sc_lookup.an_valid5,
                                u_view.u_port.u_sc_lookup.sa5,
                                u_view.u_port.u_sc_lookup.suite5,
                                u_view.u_port.u_sc_lookup.pn5,
                                u_view.u_port.u_sc_lookup.flags5}
                             : '0;

    // The macros' read data registers load only on read_enable, which is
    // compared through port_use, from free data shared by both copies.
    assign macro_data = {u_view.u_port.u_sc_lookup.key0,
                         u_view.u_port.u_sc_lookup.key1,
                         u_view.u_port.u_sc_lookup.policy0,
                         u_view.u_port.u_sc_lookup.policy1};

    // ------------------------------------------------------------------------
    // Replay check and descriptor queue
    // ------------------------------------------------------------------------

    logic [8:6] check_valid;

    assign check_valid   = u_view.u_port.u_replay_check.valid;
    assign check_control = check_valid;

    assign check_data[270:225] = check_valid[6] ? u_view.u_port.u_replay_check.frame6 : '0;

    assign check_data[224:114] = check_valid[7]
                               ? {u_view.u_port.u_replay_check.frame7,
                                  u_view.u_port.u_replay_check.lapn7,
                                  u_view.u_port.u_replay_check.end7}
                               : '0;

    assign check_data[113:0] = check_valid[8]
                             ? {u_view.u_port.u_replay_check.frame8,
                                u_view.u_port.u_replay_check.upper8,
                                u_view.u_port.u_replay_check.upper_next8,
                                u_view.u_port.u_replay_check.pn_below8,
                                u_view.u_port.u_replay_check.upper_ones8,
                                u_view.u_port.u_replay_check.upper_zero8,
                                u_view.u_port.u_replay_check.end8}
                             : '0;

    assign queue_control = {u_view.u_port.u_desc_queue.write_ptr,
                            u_view.u_port.u_desc_queue.read_ptr,
                            u_view.u_port.u_desc_queue.stored,
                            u_view.u_port.u_desc_queue.count,
                            u_view.u_port.u_desc_queue.desc_valid};

    for (genvar entry = 0; entry < 15; entry++) begin : g_queue_store
        assign queue_store[80*entry +: 80] = u_view.u_port.u_desc_queue.entries[entry];
    end

    assign queue_data = u_view.u_port.u_desc_queue.desc_valid
                      ? u_view.u_port.u_desc_queue.desc_data
                      : '0;

endmodule
