// ----------------------------------------------------------------------------
// replay_update.sv
// Verdict pipeline, replay window update and fences
// ----------------------------------------------------------------------------

module replay_update (
    input  logic         clk,
    input  logic         rst_n,
    // Test enable of the register files' clock gates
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

    // ------------------------------------------------------------------------
    // Verdict capture and window access slot
    // ------------------------------------------------------------------------

    // A window access takes the verdict slot on the edge after its request,
    // when vrd_ready is low. It then travels down the pipeline in place of a
    // verdict, so it meets forwarding and fences in verdict order.
    logic        in_valid;
    logic        in_ready;
    logic [72:0] in_data;
    logic        cfg_waiting;
    logic        cfg_slot;
    logic        cfg_write;
    logic [7:0]  cfg_sa;
    logic [63:0] cfg_wdata;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vrd_ready   <= 1'b0;
            in_valid    <= 1'b0;
            in_ready    <= 1'b0;
            cfg_waiting <= 1'b0;
            cfg_slot    <= 1'b0;
        end else begin
            vrd_ready   <= !update_stall && !win_cfg_valid;
            in_valid    <= vrd_valid;
            in_ready    <= vrd_ready;
            cfg_waiting <= win_cfg_valid;
            cfg_slot    <= cfg_waiting;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= vrd_data;
        if (win_cfg_valid) begin
            cfg_write <= win_cfg_write;
            cfg_sa    <= win_cfg_sa;
            cfg_wdata <= win_cfg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // V1: copy B read
    // ------------------------------------------------------------------------

    logic        v1_verdict;
    logic        v1_valid;
    logic [7:0]  v1_sa;
    logic [63:0] v1_pn;
    logic [3:0]  copy_b_read_enable;

    assign v1_verdict = in_valid & in_ready;
    assign v1_valid   = v1_verdict | cfg_slot;
    assign v1_sa      = cfg_slot ? cfg_sa : in_data[71:64];
    assign v1_pn      = cfg_slot ? cfg_wdata : in_data[63:0];

    for (genvar bank = 0; bank < 4; bank++) begin : g_copy_b_read
        assign copy_b_read_enable[bank] = v1_valid & (v1_sa[7:6] == bank);
    end

    logic        v2_verdict;
    logic        v2_cfg;
    logic        v2_cfg_write;
    logic        v2_ok;
    logic [7:0]  v2_sa;
    logic [63:0] v2_pn;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            v2_verdict   <= 1'b0;
            v2_cfg       <= 1'b0;
            v2_cfg_write <= 1'b0;
        end else begin
            v2_verdict   <= v1_verdict;
            v2_cfg       <= cfg_slot;
            v2_cfg_write <= cfg_slot & cfg_write;
        end
    end

    always_ff @(posedge clk) begin
        v2_ok <= in_data[72];
        v2_sa <= v1_sa;
        v2_pn <= v1_pn;
    end

    // ------------------------------------------------------------------------
    // V2: bank select, forwarding base, candidate, fence check
    // ------------------------------------------------------------------------

    logic [63:0] copy_b_read_data [4];
    logic [63:0] copy_b_lapn;
    logic        copy_b_end;

    assign copy_b_lapn = copy_b_read_data[v2_sa[7:6]];

    // The data read for V2 misses every result written on the edge of the
    // read or later. The two already registered are forwarded here, and the
    // one being computed in V3 is forwarded in the loop.
    logic        result_write;
    logic [7:0]  result_sa;
    logic [63:0] result_lapn_a;
    logic [63:0] result_lapn_b;
    logic        result_end;
    logic        delayed_write;
    logic [7:0]  delayed_sa;
    logic [63:0] delayed_lapn;
    logic        delayed_end;
    logic        forward_result;
    logic        forward_delayed;
    logic [63:0] v2_base;
    logic        v2_base_end;

    assign forward_result  = result_write & (result_sa == v2_sa);
    assign forward_delayed = delayed_write & (delayed_sa == v2_sa);

    always_comb begin
        if (forward_result) begin
            v2_base     = result_lapn_b;
            v2_base_end = result_end;
        end else if (forward_delayed) begin
            v2_base     = delayed_lapn;
            v2_base_end = delayed_end;
        end else begin
            v2_base     = copy_b_lapn;
            v2_base_end = copy_b_end;
        end
    end

    // The candidate is taken in 66 bits. Bit 65 is set for a negative
    // difference, and bit 64 only for 2^64. A window at 2^64 accepts no PN:
    // it is kept as 2^64 - 1 with its end bit set.
    logic [65:0] window_difference;
    logic [63:0] window_candidate;
    logic        window_candidate_end;
    logic [63:0] v2_candidate;
    logic        v2_candidate_end;

    assign window_difference = {2'b00, v2_pn} + 66'd1 - {34'd0, replay_window};

    always_comb begin
        if (window_difference[65])
            window_candidate = '0;
        else if (window_difference[64])
            window_candidate = '1;
        else
            window_candidate = window_difference[63:0];
    end

    assign window_candidate_end = !window_difference[65] & window_difference[64];
    assign v2_candidate         = v2_cfg_write ? v2_pn : window_candidate;
    assign v2_candidate_end     = !v2_cfg_write & window_candidate_end;

    // fence check and allocation
    logic fence_stale;
    logic fence_full;
    logic fence_allocate;
    logic result_cfg_write;

    assign fence_allocate = v2_cfg_write & !fence_full;

    fence_table u_fence_table (
        .clk                (clk),
        .rst_n              (rst_n),
        .check_valid        (v2_verdict),
        .check_sa           (v2_sa),
        .check_stale        (fence_stale),
        .allocate           (fence_allocate),
        .allocate_sa        (v2_sa),
        .full               (fence_full),
        .write_edge         (result_cfg_write),
        .desc_write         (desc_write),
        .late_drop          (late_drop),
        .lookup_pending     (lookup_pending),
        .lookup_read_enable (lookup_read_enable),
        .fence_active       (fence_active)
    );

    logic        v3_verdict;
    logic        v3_cfg;
    logic        v3_cfg_write;
    logic        v3_cfg_error;
    logic        v3_stale;
    logic        v3_ok;
    logic        v3_same_sa;
    logic [7:0]  v3_sa;
    logic [63:0] v3_pn;
    logic [63:0] v3_candidate;
    logic        v3_candidate_end;
    logic [63:0] v3_base;
    logic        v3_base_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            v3_verdict   <= 1'b0;
            v3_cfg       <= 1'b0;
            v3_cfg_write <= 1'b0;
            v3_cfg_error <= 1'b0;
            v3_stale     <= 1'b0;
        end else begin
            v3_verdict   <= v2_verdict;
            v3_cfg       <= v2_cfg;
            v3_cfg_write <= fence_allocate;
            v3_cfg_error <= v2_cfg_write & fence_full;
            v3_stale     <= fence_stale;
        end
    end

    always_ff @(posedge clk) begin
        v3_ok        <= v2_ok;
        v3_same_sa   <= (v2_sa == v3_sa);
        v3_sa        <= v2_sa;
        v3_pn        <= v2_pn;
        v3_candidate     <= v2_candidate;
        v3_candidate_end <= v2_candidate_end;
        v3_base          <= v2_base;
        v3_base_end      <= v2_base_end;
    end

    // ------------------------------------------------------------------------
    // V3: window loop
    // ------------------------------------------------------------------------

    // Both compares are made against the previous result and against the
    // base, and the forwarding select comes after them, so the loop from the
    // result register is one compare and two selects.
    logic        forward_previous;
    logic        late_against_result;
    logic        late_against_base;
    logic        advance_against_result;
    logic        advance_against_base;
    logic        late;
    logic        advance;
    logic        good;
    logic        take_candidate;
    logic [63:0] current_lapn;
    logic [63:0] next_lapn;
    logic        current_end;
    logic        next_end;
    logic [3:0]  v3_bank;

    assign forward_previous = v3_same_sa & result_write;

    assign late_against_result    = result_end | (v3_pn < result_lapn_b);
    assign late_against_base      = v3_base_end | (v3_pn < v3_base);
    assign advance_against_result = {v3_candidate_end, v3_candidate} > {result_end, result_lapn_b};
    assign advance_against_base   = {v3_candidate_end, v3_candidate} > {v3_base_end, v3_base};

    assign late    = replay_protect & (forward_previous ? late_against_result : late_against_base);
    assign advance = forward_previous ? advance_against_result : advance_against_base;
    assign good    = v3_verdict & !v3_stale & v3_ok & !late;

    assign take_candidate = v3_cfg_write | (good & advance);
    assign current_lapn   = forward_previous ? result_lapn_b : v3_base;
    assign current_end    = forward_previous ? result_end : v3_base_end;
    assign next_lapn      = take_candidate ? v3_candidate : current_lapn;
    assign next_end       = take_candidate ? v3_candidate_end : current_end;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_decode
        assign v3_bank[bank] = (v3_sa[7:6] == bank);
    end

    // ------------------------------------------------------------------------
    // V4: window write, counter update, result
    // ------------------------------------------------------------------------

    // The result register is kept once per copy, because each drives 256
    // write data pins. Copy B's register also feeds the loop.
    logic [3:0] result_bank_write;
    logic       result_verdict;
    logic       result_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_write      <= 1'b0;
            result_bank_write <= '0;
            result_cfg_write  <= 1'b0;
            result_verdict    <= 1'b0;
            result_accept     <= 1'b0;
            upd_valid         <= 1'b0;
            upd_ok            <= 1'b0;
            stale_pulse       <= 1'b0;
            win_cfg_done      <= 1'b0;
            win_cfg_error     <= 1'b0;
        end else begin
            result_write      <= take_candidate;
            result_bank_write <= take_candidate ? v3_bank : 4'd0;
            result_cfg_write  <= v3_cfg_write;
            result_verdict    <= v3_verdict;
            result_accept     <= good;
            upd_valid         <= v3_verdict & !v3_stale;
            upd_ok            <= good;
            stale_pulse       <= v3_verdict & v3_stale;
            win_cfg_done      <= v3_cfg;
            win_cfg_error     <= v3_cfg_error;
        end
    end

    always_ff @(posedge clk) begin
        result_sa     <= v3_sa;
        result_lapn_a <= next_lapn;
        result_lapn_b <= next_lapn;
        result_end    <= next_end;
        upd_sa        <= v3_sa;
    end

    assign win_cfg_rdata = result_lapn_b;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid     <= 1'b0;
            res_accept    <= 1'b0;
            delayed_write <= 1'b0;
        end else begin
            res_valid     <= result_verdict;
            res_accept    <= result_accept;
            delayed_write <= result_write;
        end
    end

    always_ff @(posedge clk) begin
        delayed_sa   <= result_sa;
        delayed_lapn <= result_lapn_b;
        delayed_end  <= result_end;
    end

    // ------------------------------------------------------------------------
    // Window end bits
    // ------------------------------------------------------------------------

    // One bit per SA beside both window copies, written with them and read on
    // the same edges, so a read and a write of one SA on one edge return the
    // old bit. Like the window memories, the bits keep their values through
    // rst_n.
    logic [255:0] window_end;

    always_ff @(posedge clk) begin
        for (int sa = 0; sa < 256; sa++) begin
            if (result_write && result_sa == 8'(sa))
                window_end[sa] <= result_end;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_read_enable)
            lookup_read_end <= window_end[lookup_read_sa];
        if (v1_valid)
            copy_b_end <= window_end[v1_sa];
    end

    // ------------------------------------------------------------------------
    // Window macros
    // ------------------------------------------------------------------------

    logic [3:0]  copy_a_read_enable;
    logic [63:0] copy_a_read_data [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_copy_a_read
        assign copy_a_read_enable[bank]         = lookup_read_enable & (lookup_read_sa[7:6] == bank);
        assign lookup_read_data[64*bank +: 64] = copy_a_read_data[bank];
    end

    regfile_64x64 u_win_a0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_a_read_enable[0]),
        .read_addr    (lookup_read_sa[5:0]),
        .read_data    (copy_a_read_data[0]),
        .write_enable (result_bank_write[0]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_a)
    );

    regfile_64x64 u_win_a1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_a_read_enable[1]),
        .read_addr    (lookup_read_sa[5:0]),
        .read_data    (copy_a_read_data[1]),
        .write_enable (result_bank_write[1]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_a)
    );

    regfile_64x64 u_win_a2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_a_read_enable[2]),
        .read_addr    (lookup_read_sa[5:0]),
        .read_data    (copy_a_read_data[2]),
        .write_enable (result_bank_write[2]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_a)
    );

    regfile_64x64 u_win_a3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_a_read_enable[3]),
        .read_addr    (lookup_read_sa[5:0]),
        .read_data    (copy_a_read_data[3]),
        .write_enable (result_bank_write[3]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_a)
    );

    regfile_64x64 u_win_b0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_b_read_enable[0]),
        .read_addr    (v1_sa[5:0]),
        .read_data    (copy_b_read_data[0]),
        .write_enable (result_bank_write[0]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_b)
    );

    regfile_64x64 u_win_b1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_b_read_enable[1]),
        .read_addr    (v1_sa[5:0]),
        .read_data    (copy_b_read_data[1]),
        .write_enable (result_bank_write[1]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_b)
    );

    regfile_64x64 u_win_b2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_b_read_enable[2]),
        .read_addr    (v1_sa[5:0]),
        .read_data    (copy_b_read_data[2]),
        .write_enable (result_bank_write[2]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_b)
    );

    regfile_64x64 u_win_b3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (copy_b_read_enable[3]),
        .read_addr    (v1_sa[5:0]),
        .read_data    (copy_b_read_data[3]),
        .write_enable (result_bank_write[3]),
        .write_addr   (result_sa[5:0]),
        .write_data   (result_lapn_b)
    );

endmodule
