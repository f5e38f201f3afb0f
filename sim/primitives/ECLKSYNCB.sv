// ============================================================================
// ECLKSYNCB.sv
// ECP5 edge clock gate behavioural model
// ============================================================================

// STOP is taken while ECLKI is low, so the output never glitches
module ECLKSYNCB (
    input  logic ECLKI,
    input  logic STOP,
    output logic ECLKO
);

    logic stopped;

    initial stopped = 1'b0;

    always @(ECLKI or STOP) begin
        if (!ECLKI) stopped = STOP;
    end

    assign ECLKO = ECLKI && !stopped;

endmodule
