// ============================================================================
// trc_reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

// The chain is cleared by clr_n and releases STAGES edges after async_rst_n
// rises. Where async_rst_n falls only with clr_n, several synchronizers can
// share one clear net, and so one control set.
module trc_reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic clr_n,
    input  logic async_rst_n,
    output logic rst_n
);

    logic [STAGES-1:0] chain;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) chain <= '0;
        else        chain <= {chain[STAGES-2:0], async_rst_n};
    end

    assign rst_n = chain[STAGES-1];

endmodule
