// ============================================================================
// trc_reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

module trc_reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst_n
);

    logic [STAGES-1:0] chain;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) chain <= '0;
        else              chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign rst_n = chain[STAGES-1];

endmodule
