// ----------------------------------------------------------------------------
// counter_wrap_tb.sv
// Counter wrap at 2^32 through a preloaded counter row
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module counter_wrap_tb;

    msrx_top_tb bench ();

    logic [6:0]  row;
    logic [2:0]  bank;
    logic [1:0]  port;
    logic [7:0]  sa;
    logic [63:0] value;

    // Row and bank of the global SA number {port, sa}, as the counter banks place it
    initial begin
        wait (bench.preload_request === 1'b1);
        port  = 2'(bench.preload_port);
        sa    = 8'(bench.preload_sa);
        row   = {port, sa[7:3]};
        bank  = sa[2:0] ^ sa[5:3] ^ {port, 1'b0} ^ {1'b0, sa[7:6]};
        value = {2{bench.PRELOAD_VALUE}};
        case (bank)
            3'd0: bench.dut.u_cnt_bank0.u_sram.u_macro.mem[row] = value;
            3'd1: bench.dut.u_cnt_bank1.u_sram.u_macro.mem[row] = value;
            3'd2: bench.dut.u_cnt_bank2.u_sram.u_macro.mem[row] = value;
            3'd3: bench.dut.u_cnt_bank3.u_sram.u_macro.mem[row] = value;
            3'd4: bench.dut.u_cnt_bank4.u_sram.u_macro.mem[row] = value;
            3'd5: bench.dut.u_cnt_bank5.u_sram.u_macro.mem[row] = value;
            3'd6: bench.dut.u_cnt_bank6.u_sram.u_macro.mem[row] = value;
            default: bench.dut.u_cnt_bank7.u_sram.u_macro.mem[row] = value;
        endcase
        $display("preloaded bank %0d row %0d for port %0d sa %0d", bank, row, port, sa);
        bench.preload_done = 1'b1;
    end

endmodule
