// ============================================================================
// trc_merge_link.sv
// Tree link register stage, with or without skid buffer
// ============================================================================

// A beat is {first, last, parity_error, data[63:0]}. The bound and the join
// token nibble are registered every cycle beside the beats and never wait.
// Without the skid buffer, push_ready follows ready combinationally, so such
// a link must sit below a parent whose own ready is registered.
module trc_merge_link #(
    parameter bit SKID = 1'b1
) (
    input  logic        core_clk,
    input  logic        core_clr_n,
    input  logic        core_rst_n,

    input  logic        push_valid,
    output logic        push_ready,
    input  logic [66:0] push_beat,
    input  logic [52:0] push_bound,
    input  logic        push_join_valid,
    input  logic [3:0]  push_join_nibble,

    output logic        valid,
    input  logic        ready,
    output logic [66:0] beat,
    output logic [52:0] bound,
    output logic        join_valid,
    output logic [3:0]  join_nibble
);

    logic pop;

    assign pop = valid && ready;

    if (SKID) begin : skid_stage
        logic        skid_valid;
        logic [66:0] skid_beat;
        logic        push;

        assign push_ready = !skid_valid;
        assign push       = push_valid && push_ready;

        // The output beat is reset so that last and parity_error are never
        // unknown. The skid register is read only behind skid_valid.
        always_ff @(posedge core_clk or negedge core_clr_n) begin
            if (!core_clr_n) begin
                valid      <= 1'b0;
                skid_valid <= 1'b0;
                beat       <= '0;
            end else if (core_rst_n) begin
                if (pop || !valid) valid <= skid_valid || push;
                if (pop)                   skid_valid <= 1'b0;
                else if (valid && push)    skid_valid <= 1'b1;
                if (pop || !valid)         beat <= skid_valid ? skid_beat : push_beat;
            end
        end

        always_ff @(posedge core_clk) begin
            if (valid && !pop && push) skid_beat <= push_beat;
        end
    end else begin : plain_stage
        assign push_ready = pop || !valid;

        always_ff @(posedge core_clk or negedge core_clr_n) begin
            if (!core_clr_n) begin
                valid <= 1'b0;
                beat  <= '0;
            end else if (core_rst_n) begin
                if (push_ready) begin
                    valid <= push_valid;
                    beat  <= push_beat;
                end
            end
        end
    end

    // Bound and join token
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            bound       <= '0;
            join_valid  <= 1'b0;
            join_nibble <= '0;
        end else if (core_rst_n) begin
            bound       <= push_bound;
            join_valid  <= push_join_valid;
            join_nibble <= push_join_nibble;
        end
    end

endmodule
