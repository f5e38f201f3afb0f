// ============================================================================
// trc_reset_stage.sv
// Registered stage of a reset tree
// ============================================================================

// The stage is cleared by its domain's root, clr_n, and released one edge
// after its parent. The flip-flops behind it take clr_n as their clear and
// the stage as a hold, so every flip-flop of a domain shares one LSR net and
// one control set, and each unit still leaves reset on its own stage.
module trc_reset_stage #(
    parameter int STAGES = 1
) (
    input  logic clk,
    input  logic clr_n,
    input  logic rst_in_n,
    output logic rst_n
);

    // Simulation checks in some units also sample the stage output. The net
    // is kept so that timing reports name the stage that drives it.
    /* verilator lint_off SYNCASYNCNET */
    (* keep *) logic [STAGES-1:0] chain;
    /* verilator lint_on SYNCASYNCNET */

    // Kept, because the stages of different units are identical flip-flops
    // and synthesis would otherwise merge them back into one long reset net.
    (* keep *)
    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) chain <= '0;
        else        chain <= STAGES'({chain, rst_in_n});
    end

    assign rst_n = chain[STAGES-1];

`ifdef TRC_RESET_CHECKS
    // The flip-flops behind the stage keep their cleared value while it is
    // low only if the stage never falls without its clear.
    logic released;

    always @(rst_n) begin
        if (released && !rst_n && clr_n)
            $error("trc_reset_stage: stage fell while its clear stayed released");
        released = rst_n;
    end
`endif

endmodule
