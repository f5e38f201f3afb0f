// ============================================================================
// trc_crossing_check.sv
// Reset rules at one side of a clock crossing
// ============================================================================

// The far reset is seen through the near side's own synchronizers, so an
// accepted transfer is an error only once the far side has been in reset for
// more than GRACE near cycles.
module trc_crossing_check #(
    parameter int    GRACE = 4,
    parameter string SIDE  = "write"
) (
    input logic near_clk,
    input logic near_rst_n,
    input logic far_rst_n,
    input logic offered,
    input logic accepted
);

    int far_cycles  = 0;
    bit both_before = 1'b0;
    bit reset_seen  = 1'b0;

    always @(posedge near_clk) begin
        far_cycles = far_rst_n ? 0 : far_cycles + 1;

        if (accepted && far_cycles > GRACE)
            $display("ERROR %t crossing %m: %s side accepted with the far side in reset for %0d cycles",
                     $realtime, SIDE, far_cycles);

        // First cycle after both resets end, power-on excluded
        if (near_rst_n && far_rst_n && !both_before && reset_seen) begin
            $display("FIRST-CYCLE %t %m %s offered=%0d accepted=%0d", $realtime, SIDE, offered, accepted);
            if (offered && !accepted)
                $display("ERROR %t crossing %m: %s side refused a transfer in the first cycle after reset",
                         $realtime, SIDE);
        end
        if (both_before && !(near_rst_n && far_rst_n)) reset_seen = 1'b1;
        both_before = near_rst_n && far_rst_n;
    end

endmodule

// ----------------------------------------------------------------------------
// Every instance of the common crossing cells
// ----------------------------------------------------------------------------
bind trc_async_fifo trc_crossing_check #(.SIDE("write")) write_check (
    .near_clk   (write_clk),
    .near_rst_n (write_rst_n),
    .far_rst_n  (read_rst_n),
    .offered    (write_valid),
    .accepted   (write_valid && write_ready)
);

bind trc_async_fifo trc_crossing_check #(.SIDE("read")) read_check (
    .near_clk   (read_clk),
    .near_rst_n (read_rst_n),
    .far_rst_n  (write_rst_n),
    .offered    (read_valid),
    .accepted   (read_valid && read_ready)
);

bind trc_handshake trc_crossing_check #(.SIDE("source")) source_check (
    .near_clk   (source_clk),
    .near_rst_n (source_rst_n),
    .far_rst_n  (destination_rst_n),
    .offered    (source_valid),
    .accepted   (source_valid && source_ready)
);
