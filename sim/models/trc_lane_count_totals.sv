// ============================================================================
// trc_lane_count_totals.sv
// Running totals of a lane's narrow Gray counts
// ============================================================================

// The lane counts are narrower than their totals, so the totals are kept
// here from each count's step in every lane cycle. A lane reset clears the
// counts and keeps the totals, and a core reset clears both.
module trc_lane_count_totals
    import trc_chain_pkg::*;
(
    input  logic                 lane_clk,
    input  logic                 clear_n,
    input  logic                 restart_n,
    input  logic [LANE_BITS-1:0] lane_counts,
    output int                   totals [LANE_KINDS]
);

    logic [LANE_BITS-1:0] counts_last;

    function automatic int gray_value(logic [LANE_BITS-1:0] counts, int index);
        int value;
        value = 0;
        for (int bit_index = LANE_WIDTH[index] - 1; bit_index >= 0; bit_index--)
            value = (value << 1) | ((value & 1) ^ int'(counts[LANE_BASE[index] + bit_index]));
        return value;
    endfunction

    always @(negedge lane_clk) begin
        if (!clear_n) begin
            counts_last = '0;
            for (int index = 0; index < LANE_KINDS; index++) totals[index] = 0;
        end else if (!restart_n) begin
            counts_last = '0;
        end else begin
            for (int index = 0; index < LANE_KINDS; index++) begin
                automatic int range = 1 << LANE_WIDTH[index];
                totals[index] += (gray_value(lane_counts, index) - gray_value(counts_last, index) + range) % range;
            end
            counts_last = lane_counts;
        end
    end

endmodule
