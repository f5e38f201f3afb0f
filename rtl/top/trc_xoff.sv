// ============================================================================
// trc_xoff.sv
// XOFF output drivers of one side
// ============================================================================

module trc_xoff #(
    parameter int GROUP_LANES = 6
) (
    input  logic                     lane_clk,
    input  logic                     lane_clr_n,
    input  logic                     lane_rst_in_n,
    input  logic [2*GROUP_LANES-1:0] lane_request,

    input  logic                     core_clk,
    input  logic                     core_clr_n,
    input  logic                     core_rst_in_n,
    input  logic                     link_present,
    input  logic                     lane_hold_n,
    input  logic                     spill_xoff,
    input  logic [1:0]               enable,
    output logic [1:0]               xoff
);

    // Final reset stages
    logic lane_rst_n, core_rst_n;

    trc_reset_stage lane_reset_stage (
        .clk      (lane_clk),
        .clr_n    (lane_clr_n),
        .rst_in_n (lane_rst_in_n),
        .rst_n    (lane_rst_n)
    );

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    // Group requests
    // The OR of six lanes is registered before it crosses, so the
    // synchronizer never sees a glitch between two lanes.
    logic [1:0] group_request;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            group_request <= '0;
        end else if (lane_rst_n) begin
            for (int group = 0; group < 2; group++)
                group_request[group] <= |lane_request[group*GROUP_LANES +: GROUP_LANES];
        end
    end

    // Side up
    // The lane requests are rebuilt some lane cycles after the release, so
    // the side is shown up only four cycles after this stage. Otherwise XOFF
    // would fall for a few cycles between the release and the request.
    logic [3:0] up_delay;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) up_delay <= '0;
        else if (lane_rst_n) up_delay <= {up_delay[2:0], 1'b1};
    end

    // Requests, side up and spill level in core_clk
    logic [1:0] request_sync;
    logic       side_up, spill_sync;

    trc_sync #(.WIDTH(4)) crossing (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n),
        .async_in ({group_request, up_delay[3], spill_xoff}),
        .sync_out ({request_sync, side_up, spill_sync})
    );

    // Output registers
    // They run on core_clk, so that XOFF stays asserted while the side is in
    // reset with its link clock present and its lanes cannot take records.
    // The hold of a lane reset raises XOFF in the next cycle, because the
    // lanes stop taking entries when they see it, before the clear. A side
    // without its link clock leaves XOFF to the spill level, because a halt
    // would stall the other side for as long as the clock is away.
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            xoff <= '0;
        end else if (core_rst_n) begin
            for (int group = 0; group < 2; group++)
                xoff[group] <= enable[group]
                             && (spill_sync || request_sync[group] || (link_present && (!side_up || !lane_hold_n)));
        end
    end

endmodule
