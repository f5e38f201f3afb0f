// ============================================================================
// trc_link_clock.sv
// Link clock edge buffer, divider and lane reset
// ============================================================================

module trc_link_clock
    import trc_lane_pkg::*;
#(
    parameter int LANES = 12
) (
    input  logic link_clk,
    input  logic core_clk,
    input  logic core_clr_n,
    input  logic core_rst_in_n,
    input  logic lane_reset_request,
    output logic lane_eclk,
    output logic lane_clk,
    output logic lane_rst_n,
    output logic lane_hold_n,
    output logic [LANES-1:0] lane_freeze_n,
    output logic present,
    output logic ready
);

    // Final reset stage
    logic core_rst_n;

    // Lane reset count, see below
    logic [5:0] hold_count;
    logic       freeze_n;
    logic       lane_clear_n;
    logic       cleared;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    // Edge clock and divider
    logic eclk_stop, divider_reset;

    ECLKSYNCB edge_sync (
        .ECLKI (link_clk),
        .STOP  (eclk_stop),
        .ECLKO (lane_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (lane_eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (lane_clk)
    );

    // Presence seen from core_clk
    trc_clock_monitor monitor (
        .monitored_clk (lane_clk),
        .clk           (core_clk),
        .clr_n         (core_clr_n),
        .rst_n         (core_rst_n),
        .present       (present)
    );

    // Gearing start sequence
    // The divider leaves reset while the edge clock is stopped, so every
    // IDDRX2F of the bank starts from the same divider phase. The sequence
    // pauses the lane clock for 12 core cycles, well inside the monitor's
    // 1 us silence limit, so it does not retrigger itself.
    typedef enum logic [2:0] {
        WAIT_CLOCK,
        STOP_EDGE,
        RESET_DIVIDER,
        RELEASE_DIVIDER,
        RUNNING
    } gearing_state_t;

    gearing_state_t state;
    logic [1:0]     step;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            state         <= WAIT_CLOCK;
            step          <= '0;
            eclk_stop     <= 1'b0;
            divider_reset <= 1'b0;
            ready         <= 1'b0;
        end else if (core_rst_n) begin
            step <= step + 1'b1;

            case (state)
                // A lane reset that has started reaches its clear before the
                // edge clock restarts
                WAIT_CLOCK: begin
                    step <= '0;
                    if (present && cleared) begin
                        state     <= STOP_EDGE;
                        eclk_stop <= 1'b1;
                    end
                end

                STOP_EDGE:
                    if (step == 2'd3) begin
                        state         <= RESET_DIVIDER;
                        divider_reset <= 1'b1;
                    end

                RESET_DIVIDER:
                    if (step == 2'd3) begin
                        state         <= RELEASE_DIVIDER;
                        divider_reset <= 1'b0;
                    end

                RELEASE_DIVIDER:
                    if (step == 2'd3) begin
                        state     <= RUNNING;
                        eclk_stop <= 1'b0;
                        ready     <= 1'b1;
                    end

                RUNNING: begin
                    step <= '0;
                    if (!present) begin
                        state <= WAIT_CLOCK;
                        ready <= 1'b0;
                    end
                end

                default: state <= WAIT_CLOCK;
            endcase
        end
    end

    // Lane domain reset
    // The hold starts a lane reset and leaves the unit, because the core
    // side must see the start of the reset while the link clock is stopped.
    // The lanes stop taking entries when they see the hold, the core side
    // freezes its copies LANE_STOP_CYCLES later, once the entries already
    // taken are visible, and the clear follows a cycle after the freeze. A
    // reset that has started runs to its clear, so the hold lasts at least
    // LANE_STOP_CYCLES + 2 cycles. The core reset clears all three at once
    // and leaves the count at its end, so the clear stays low until the
    // hold rises.
    assign cleared = hold_count == 6'(LANE_STOP_CYCLES + 1);

    logic freeze_next_n;

    assign freeze_next_n = lane_hold_n || hold_count < 6'(LANE_STOP_CYCLES);

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            lane_hold_n   <= 1'b0;
            freeze_n      <= 1'b0;
            lane_clear_n  <= 1'b0;
            hold_count    <= 6'(LANE_STOP_CYCLES + 1);
        end else if (core_rst_n) begin
            lane_hold_n   <= ready && !lane_reset_request && (lane_hold_n || cleared);
            freeze_n      <= freeze_next_n;
            lane_clear_n  <= freeze_n;
            if (lane_hold_n)   hold_count <= '0;
            else if (!cleared) hold_count <= hold_count + 6'd1;
        end
    end

    // Each lane takes the freeze from a kept copy of its own, placed beside
    // the lane's core side. One register fanned out across the side, and its
    // route to the farthest lane took 6 to 7 ns of the core period before
    // the lane's own logic. The copies are cleared by a sibling of the final
    // stage, placed with them, in place of the card's core reset net. The
    // sibling equals the final stage at every edge, and it keeps a copy low
    // until the edge after its release as the hold keeps the freeze, so a
    // copy takes no hold and equals the freeze at every edge.
    logic freeze_rst_n;

    trc_reset_stage freeze_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (freeze_rst_n)
    );

`ifndef SYNTHESIS
    always @(posedge core_clk)
        if (freeze_rst_n != core_rst_n)
            $error("trc_link_clock: the freeze copies' reset stage differs from the final stage");
`endif

    for (genvar lane = 0; lane < LANES; lane++) begin : freeze_copies
        (* keep *) logic copy_n;

        (* keep *)
        always_ff @(posedge core_clk or negedge freeze_rst_n) begin
            if (!freeze_rst_n) copy_n <= 1'b0;
            else               copy_n <= freeze_next_n;
        end

        assign lane_freeze_n[lane] = copy_n;

`ifndef SYNTHESIS
        always @(posedge core_clk)
            if (copy_n != freeze_n)
                $error("trc_link_clock: a lane freeze copy differs from the freeze");
`endif
    end

    trc_reset_sync lane_reset (
        .clk         (lane_clk),
        .clr_n       (lane_clear_n),
        .async_rst_n (lane_clear_n),
        .rst_n       (lane_rst_n)
    );

endmodule
