// ----------------------------------------------------------------------------
// cnt_send.sv
// Counter update FIFO and credit link
// ----------------------------------------------------------------------------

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

    localparam int DEPTH      = 16;
    localparam int STALL_FILL = 8;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic       credit_in;
    logic [4:0] credits;
    logic       send;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            credits   <= '0;
        end else begin
            credit_in <= cnt_credit;
            credits   <= credits + {4'd0, credit_in} - {4'd0, send};
        end
    end

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    // A verdict update and a late drop can arrive together. The verdict's
    // update takes the first free slot and the late drop the next.
    logic [8:0] entries [DEPTH];
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [3:0] late_slot;
    logic [4:0] fill;
    logic [4:0] fill_next;
    logic [1:0] writes;

    assign writes    = {1'b0, upd_valid} + {1'b0, late_valid};
    assign late_slot = write_pointer + {3'd0, upd_valid};
    assign send      = (fill != 5'd0) & (credits != 5'd0);
    assign fill_next = fill + {3'd0, writes} - {4'd0, send};

    always_ff @(posedge clk) begin
        if (upd_valid)
            entries[write_pointer] <= {upd_sa, upd_ok};
        if (late_valid)
            entries[late_slot] <= {late_sa, 1'b0};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
            update_stall  <= 1'b0;
            cnt_valid     <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {2'd0, writes};
            read_pointer  <= read_pointer + {3'd0, send};
            fill          <= fill_next;
            update_stall  <= (fill_next >= 5'(STALL_FILL));
            cnt_valid     <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send)
            {cnt_sa, cnt_ok} <= entries[read_pointer];
    end

    // overflow check
    // The check is armed by the first reset only, because the fill count is
    // arbitrary until the reset has reached this register. The flag feeds
    // nothing but the assertion, so synthesis removes it.
    logic check_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            check_armed <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (check_armed && rst_n)
            assert (fill_next <= 5'(DEPTH))
                else $error("counter update FIFO overflow");
    end

endmodule
