// ============================================================================
// trc_xoff.sv
// XOFF output drivers of one side
// ============================================================================

module trc_xoff #(
    parameter int GROUP_LANES = 6
) (
    input  logic                     lane_clk,
    input  logic                     lane_rst_n,
    input  logic [2*GROUP_LANES-1:0] lane_request,
    input  logic                     spill_xoff,
    input  logic [1:0]               enable,
    output logic [1:0]               xoff
);

    // Spill level and enables from other domains
    logic       spill_sync;
    logic [1:0] enable_sync;

    trc_sync #(.WIDTH(3)) crossing (
        .clk      (lane_clk),
        .rst_n    (lane_rst_n),
        .async_in ({spill_xoff, enable}),
        .sync_out ({spill_sync, enable_sync})
    );

    // Output registers
    // XOFF is released while the side is in reset, because a side without its
    // link clock must not halt the emulator for the other side.
    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            xoff <= '0;
        end else begin
            for (int group = 0; group < 2; group++)
                xoff[group] <= enable_sync[group]
                             && (spill_sync || |lane_request[group*GROUP_LANES +: GROUP_LANES]);
        end
    end

endmodule
