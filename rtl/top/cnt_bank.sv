// ----------------------------------------------------------------------------
// cnt_bank.sv
// Counter bank with merging read-modify-write engine
// ----------------------------------------------------------------------------

module cnt_bank (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      update_valid,
    input  logic [3:0][4:0] update_row,
    input  logic [3:0]      update_ok,
    output logic [3:0]      update_ready,

    input  logic            read_valid,
    input  logic [6:0]      read_row,
    output logic            read_return,
    output logic [63:0]     read_data,

    output logic            cleared
);

    // Entry 2p+k belongs to port p, so rows of different ports never meet in
    // one entry and a port never waits for another port's free entry.
    localparam int ENTRIES = 8;

    // ------------------------------------------------------------------------
    // Pending table
    // ------------------------------------------------------------------------

    // Eight bits of merged count per entry are enough, because round-robin
    // issue reaches every waiting entry within about 50 cycles and an entry
    // takes at most one update a cycle.
    logic [ENTRIES-1:0]      entry_valid;
    logic [ENTRIES-1:0][4:0] entry_row;
    logic [ENTRIES-1:0][7:0] entry_ok;
    logic [ENTRIES-1:0][7:0] entry_drop;

    logic                    lock_valid;
    logic [2:0]              lock_index;
    logic [6:0]              lock_row;
    logic                    read_now;

    logic [ENTRIES-1:0]      locked;
    logic [ENTRIES-1:0]      match;
    logic [ENTRIES-1:0]      allocate;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++)
            match[e] = entry_valid[e] && !locked[e] && (entry_row[e] == update_row[e/2]);
        for (int p = 0; p < 4; p++) begin
            update_ready[p]   = match[2*p] || match[2*p+1] || !entry_valid[2*p] || !entry_valid[2*p+1];
            allocate[2*p]     = !match[2*p+1] && !entry_valid[2*p];
            allocate[2*p+1]   = !match[2*p] && entry_valid[2*p] && !entry_valid[2*p+1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (update_valid[e/2] && allocate[e])
                    entry_valid[e] <= 1'b1;
                else if (read_now && locked[e])
                    entry_valid[e] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (update_valid[e/2] && allocate[e]) begin
                entry_row[e]  <= update_row[e/2];
                entry_ok[e]   <= {7'd0, update_ok[e/2]};
                entry_drop[e] <= {7'd0, !update_ok[e/2]};
            end else if (update_valid[e/2] && match[e]) begin
                entry_ok[e]   <= entry_ok[e] + {7'd0, update_ok[e/2]};
                entry_drop[e] <= entry_drop[e] + {7'd0, !update_ok[e/2]};
            end
        end
    end

    // Merged count overflow
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int e = 0; e < ENTRIES; e++)
                assert (!(update_valid[e/2] && match[e] && ((&entry_ok[e]) || (&entry_drop[e]))))
                    else $error("cnt_bank: merged count of entry %0d overflows", e);
        end
    end

    // ------------------------------------------------------------------------
    // Read scheduling
    // ------------------------------------------------------------------------

    logic                    stage1_valid;
    logic [6:0]              stage1_row;
    logic [7:0]              stage1_ok;
    logic [7:0]              stage1_drop;
    logic                    stage2_valid;
    logic [6:0]              stage2_row;
    logic [63:0]             stage2_word;

    logic [ENTRIES-1:0]      eligible;
    logic [ENTRIES-1:0]      eligible_upper;
    logic [2:0]              pointer;
    logic [2:0]              pick;
    logic                    pick_valid;

    // A row stays out of the schedule from its read until its write-back has
    // reached the macro, so the next read of that row sees the new count.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            eligible[e] = entry_valid[e] && !locked[e]
                       && !(stage1_valid && (stage1_row == {2'(e/2), entry_row[e]}))
                       && !(stage2_valid && (stage2_row == {2'(e/2), entry_row[e]}))
                       && !(lock_valid && (lock_row == {2'(e/2), entry_row[e]}));
            eligible_upper[e] = eligible[e] && (3'(e) >= pointer);
        end
    end

    always_comb begin
        pick       = '0;
        pick_valid = 1'b0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (eligible[e]) begin
                pick       = 3'(e);
                pick_valid = 1'b1;
            end
        end
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (eligible_upper[e])
                pick = 3'(e);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock_valid <= 1'b0;
            locked     <= '0;
            pointer    <= '0;
        end else if (pick_valid && (!lock_valid || read_now)) begin
            lock_valid <= 1'b1;
            locked     <= ENTRIES'(1) << pick;
            pointer    <= pick + 3'd1;
        end else if (read_now) begin
            lock_valid <= 1'b0;
            locked     <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!lock_valid || read_now) begin
            lock_index <= pick;
            lock_row   <= {pick[2:1], entry_row[pick]};
        end
    end

    // ------------------------------------------------------------------------
    // Macro access
    // ------------------------------------------------------------------------

    logic [6:0]  clear_row;
    logic        read_pending;
    logic [6:0]  read_pending_row;
    logic        write_now;
    logic        write_next;
    logic        read_slot;
    logic        sram_enable;
    logic [6:0]  sram_addr;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;

    assign write_next      = (!cleared && (clear_row != 7'd127)) || stage1_valid;
    assign read_slot       = !write_now && read_pending;
    assign read_now        = !write_now && !read_pending && lock_valid;
    assign sram_enable     = write_now || read_pending || lock_valid;
    assign sram_write_data = cleared ? stage2_word : 64'd0;

    // The write slot is registered a cycle early, so read_now, which has a
    // wide fan-out, is one gate from the flops.
    always_ff @(posedge clk) begin
        if (!rst_n)
            write_now <= 1'b1;
        else
            write_now <= write_next;
    end

    always_comb begin
        if (!cleared)
            sram_addr = clear_row;
        else if (stage2_valid)
            sram_addr = stage2_row;
        else if (read_pending)
            sram_addr = read_pending_row;
        else
            sram_addr = lock_row;
    end

    sram_128x64 u_sram (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (write_now),
        .addr         (sram_addr),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cleared   <= 1'b0;
            clear_row <= '0;
        end else if (!cleared) begin
            clear_row <= clear_row + 7'd1;
            if (clear_row == 7'd127)
                cleared <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= read_now;
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_row  <= lock_row;
        stage1_ok   <= entry_ok[lock_index];
        stage1_drop <= entry_drop[lock_index];
        stage2_row  <= stage1_row;
        stage2_word <= {sram_read_data[63:32] + {24'd0, stage1_drop},
                        sram_read_data[31:0] + {24'd0, stage1_ok}};
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_return  <= 1'b0;
        end else begin
            if (read_valid)
                read_pending <= 1'b1;
            else if (read_slot)
                read_pending <= 1'b0;
            read_return <= read_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid)
            read_pending_row <= read_row;
    end

    assign read_data = read_return ? sram_read_data : 64'd0;

endmodule
