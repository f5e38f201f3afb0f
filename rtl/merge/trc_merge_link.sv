// ============================================================================
// trc_merge_link.sv
// Tree link register stage with skid buffer
// ============================================================================

// A beat is {first, last, parity_error, data[63:0]}. The bound and the join
// token are registered every cycle beside the beats and never wait.
module trc_merge_link (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        push_valid,
    output logic        push_ready,
    input  logic [66:0] push_beat,
    input  logic [52:0] push_bound,
    input  logic        push_join_valid,
    input  logic [4:0]  push_join_lane,
    input  logic [52:0] push_join_value,

    output logic        valid,
    input  logic        ready,
    output logic [66:0] beat,
    output logic [52:0] bound,
    output logic        join_valid,
    output logic [4:0]  join_lane,
    output logic [52:0] join_value
);

    logic        skid_valid;
    logic [66:0] skid_beat;
    logic        pop;
    logic        push;

    assign push_ready = !skid_valid;
    assign pop        = valid && ready;
    assign push       = push_valid && push_ready;

    // The output beat is reset so that last and parity_error are never
    // unknown. The skid register is read only behind skid_valid.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            valid      <= 1'b0;
            skid_valid <= 1'b0;
            beat       <= '0;
        end else begin
            if (pop || !valid) valid <= skid_valid || push;
            if (pop)                   skid_valid <= 1'b0;
            else if (valid && push)    skid_valid <= 1'b1;
            if (pop || !valid)         beat <= skid_valid ? skid_beat : push_beat;
        end
    end

    always_ff @(posedge core_clk) begin
        if (valid && !pop && push) skid_beat <= push_beat;
    end

    // Bound and join token
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bound      <= '0;
            join_valid <= 1'b0;
            join_lane  <= '0;
            join_value <= '0;
        end else begin
            bound      <= push_bound;
            join_valid <= push_join_valid;
            join_lane  <= push_join_lane;
            join_value <= push_join_value;
        end
    end

endmodule
