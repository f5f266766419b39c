// ----------------------------------------------------------------------------
// window_tb.sv
// Traffic phase of the power workload runs, read beside the locked benches
// ----------------------------------------------------------------------------

// Each module instantiates a level's bench unchanged and watches its ports
// and memories from outside, so the bench runs as the sign-off's power check
// runs it (same test, seed and period plusargs). At the end it prints:
//
//   WINDOW first_head_ns T    the clock edge ahead of the first head handshake,
//                             at which the bench drives the first head
//   WINDOW last_verdict_ns T  the clock edge that takes the last verdict of
//                             the traffic phase
//   WINDOW end_ns T           the end of the run
//   RATE NAME WHOLE INSIDE    a per-cycle figure over the whole run and
//                             inside the window
//
// The traffic phase is the first run of heads and verdicts: at the top it
// ends at the last verdict before a gap of IDLE_CYCLES without any head or
// verdict at any port (the bench's drain leaves 300 idle cycles before its
// mixed tail). A register file clock pin runs in a cycle when its gate's
// enable is high ahead of that cycle's rising edge; an SRAM's enable duty is
// the share of cycles with its enable high ahead of the edge.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Shared bookkeeping
// ----------------------------------------------------------------------------

package window_pkg;

    localparam int IDLE_CYCLES = 100;

    // Counts of one per-cycle figure, whole run and inside the window; the
    // window is only known at the end, so every cycle keeps its count.
    class rate;
        string   name;
        int      per_cycle [$];
        realtime at_edge   [$];

        function new(string name);
            this.name = name;
        endfunction

        function void sample(realtime at, int count);
            per_cycle.push_back(count);
            at_edge.push_back(at);
        endfunction

        function string report(realtime from, realtime to);
            longint whole = 0, in_window = 0;
            int     cycles = 0;
            foreach (per_cycle[i]) begin
                whole += per_cycle[i];
                if (at_edge[i] > from && at_edge[i] <= to) begin
                    in_window += per_cycle[i];
                    cycles++;
                end
            end
            return $sformatf("RATE %s %0.4f %0.4f", name, real'(whole) / per_cycle.size(),
                             cycles ? real'(in_window) / cycles : 0.0);
        endfunction
    endclass

    // The traffic phase: the edge ahead of the first head handshake and the
    // edge of the last verdict handshake
    class phase;
        realtime first_head   = -1;
        realtime last_verdict = -1;
        realtime previous     = 0;
        int      heads        = 0;
        int      verdicts     = 0;

        // One clock edge with this many head and verdict handshakes
        function void edge_seen(realtime at, int head_count, int verdict_count);
            if (head_count && first_head < 0)
                first_head = previous;
            if (first_head >= 0) begin
                heads    += head_count;
                verdicts += verdict_count;
                if (verdict_count)
                    last_verdict = at;
            end
            previous = at;
        endfunction

        function void print(realtime at_end);
            $display("WINDOW first_head_ns %0.3f", first_head);
            $display("WINDOW last_verdict_ns %0.3f", last_verdict);
            $display("WINDOW end_ns %0.3f", at_end);
            $display("WINDOW heads %0d verdicts %0d", heads, verdicts);
        endfunction
    endclass

endpackage

// Read and write gate enables of a partition's twelve register files, under
// the partition instance PORT
`define REGFILE_ENABLES(PORT) \
    ( int'(PORT.u_sc_lookup.u_key0.read_enable) + int'(PORT.u_sc_lookup.u_key0.write_enable) \
    + int'(PORT.u_sc_lookup.u_key1.read_enable) + int'(PORT.u_sc_lookup.u_key1.write_enable) \
    + int'(PORT.u_sc_lookup.u_policy0.read_enable) + int'(PORT.u_sc_lookup.u_policy0.write_enable) \
    + int'(PORT.u_sc_lookup.u_policy1.read_enable) + int'(PORT.u_sc_lookup.u_policy1.write_enable) \
    + int'(PORT.u_replay_update.u_win_a0.read_enable) + int'(PORT.u_replay_update.u_win_a0.write_enable) \
    + int'(PORT.u_replay_update.u_win_a1.read_enable) + int'(PORT.u_replay_update.u_win_a1.write_enable) \
    + int'(PORT.u_replay_update.u_win_a2.read_enable) + int'(PORT.u_replay_update.u_win_a2.write_enable) \
    + int'(PORT.u_replay_update.u_win_a3.read_enable) + int'(PORT.u_replay_update.u_win_a3.write_enable) \
    + int'(PORT.u_replay_update.u_win_b0.read_enable) + int'(PORT.u_replay_update.u_win_b0.write_enable) \
    + int'(PORT.u_replay_update.u_win_b1.read_enable) + int'(PORT.u_replay_update.u_win_b1.write_enable) \
    + int'(PORT.u_replay_update.u_win_b2.read_enable) + int'(PORT.u_replay_update.u_win_b2.write_enable) \
    + int'(PORT.u_replay_update.u_win_b3.read_enable) + int'(PORT.u_replay_update.u_win_b3.write_enable) )

// ----------------------------------------------------------------------------
// Partition
// ----------------------------------------------------------------------------

module port_window_tb;
    import window_pkg::*;

    msrx_port_tb bench ();

    phase traffic    = new();
    rate  clock_pins = new("regfile_clock_pins");

    // Enables of the twelve register files' read and write gates
    function automatic int enabled();
        return `REGFILE_ENABLES(bench.dut);
    endfunction

    always @(posedge bench.clk) begin
        clock_pins.sample($realtime, enabled());
        traffic.edge_seen($realtime, int'(bench.mac_head_valid === 1'b1 && bench.mac_head_ready === 1'b1),
                          int'(bench.vrd_valid === 1'b1 && bench.vrd_ready === 1'b1));
    end

    final begin
        traffic.print($realtime);
        $display("%s", clock_pins.report(traffic.first_head, traffic.last_verdict));
    end
endmodule

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------

module top_window_tb;
    import window_pkg::*;

    msrx_top_tb bench ();

    phase traffic      = new();
    int   idle         = 0;
    bit   closed       = 1'b0;
    rate  clock_pins   = new("regfile_clock_pins");
    rate  sram_enables = new("sram_enable_duty");
    int   head_now, verdict_now;

    // Four partitions: the figure is per partition
    function automatic int enabled();
        return `REGFILE_ENABLES(bench.dut.u_port0) + `REGFILE_ENABLES(bench.dut.u_port1)
             + `REGFILE_ENABLES(bench.dut.u_port2) + `REGFILE_ENABLES(bench.dut.u_port3);
    endfunction

    // Eight counter banks: the figure is per SRAM
    function automatic int sram_on();
        return int'(bench.dut.u_cnt_bank0.u_sram.enable) + int'(bench.dut.u_cnt_bank1.u_sram.enable)
             + int'(bench.dut.u_cnt_bank2.u_sram.enable) + int'(bench.dut.u_cnt_bank3.u_sram.enable)
             + int'(bench.dut.u_cnt_bank4.u_sram.enable) + int'(bench.dut.u_cnt_bank5.u_sram.enable)
             + int'(bench.dut.u_cnt_bank6.u_sram.enable) + int'(bench.dut.u_cnt_bank7.u_sram.enable);
    endfunction

    always @(posedge bench.clk) begin
        head_now    = 0;
        verdict_now = 0;
        for (int p = 0; p < 4; p++) begin
            head_now    += int'(bench.head_valid[p] === 1'b1 && bench.head_ready[p] === 1'b1);
            verdict_now += int'(bench.vrd_valid[p] === 1'b1 && bench.vrd_ready[p] === 1'b1);
        end
        // 4 partitions and 8 memories: the samples are scaled in the report
        clock_pins.sample($realtime, enabled());
        sram_enables.sample($realtime, sram_on());
        if (!closed) begin
            traffic.edge_seen($realtime, head_now, verdict_now);
            if (traffic.first_head >= 0) begin
                idle = (head_now || verdict_now) ? 0 : idle + 1;
                if (idle >= IDLE_CYCLES)
                    closed = 1'b1;
            end
        end
    end

    final begin
        traffic.print($realtime);
        $display("%s partitions 4", clock_pins.report(traffic.first_head, traffic.last_verdict));
        $display("%s memories 8", sram_enables.report(traffic.first_head, traffic.last_verdict));
    end
endmodule
