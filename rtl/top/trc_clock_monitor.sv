// ============================================================================
// trc_clock_monitor.sv
// Clock presence by toggle monitor
// ============================================================================

module trc_clock_monitor #(
    parameter int SILENCE_LIMIT    = 75,
    parameter int EDGES_TO_PRESENT = 4
) (
    input  logic monitored_clk,
    input  logic clk,
    input  logic clr_n,
    input  logic rst_n,
    output logic present
);

    localparam int SILENCE_WIDTH = $clog2(SILENCE_LIMIT + 1);
    localparam int EDGE_WIDTH    = $clog2(EDGES_TO_PRESENT + 1);

    // Toggle in the monitored domain
    // The divider has no reset, because the monitor must see the clock while
    // the monitored domain is held in reset. Its edges are 8 source cycles
    // apart, slow enough for a two-flop synchronizer at the sampling clock.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] divider = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge monitored_clk)
        divider <= divider + 1'b1;

    // Edge detection
    logic toggle_sync, toggle_previous;

    trc_sync toggle_crossing (
        .clk      (clk),
        .clr_n    (clr_n),
        .rst_n    (rst_n),
        .async_in (divider[3]),
        .sync_out (toggle_sync)
    );

    logic [SILENCE_WIDTH-1:0] silence;
    logic [EDGE_WIDTH-1:0]    edges;
    logic                     toggled, silent;

    assign toggled = toggle_sync != toggle_previous;
    assign silent  = silence == SILENCE_WIDTH'(SILENCE_LIMIT);

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            toggle_previous <= 1'b0;
            silence         <= '0;
            edges           <= '0;
            present         <= 1'b0;
        end else if (rst_n) begin
            toggle_previous <= toggle_sync;

            if (toggled)     silence <= '0;
            else if (!silent) silence <= silence + 1'b1;

            if (silent)
                edges <= '0;
            else if (toggled && edges != EDGE_WIDTH'(EDGES_TO_PRESENT))
                edges <= edges + 1'b1;

            present <= !silent && edges == EDGE_WIDTH'(EDGES_TO_PRESENT);
        end
    end

endmodule
