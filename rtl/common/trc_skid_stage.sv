// ============================================================================
// trc_skid_stage.sv
// Register stage with a registered input ready
// ============================================================================

// The input ready is a flip-flop, so no path runs from out_ready back to the
// source. A word that arrives while the output stalls waits in the spare
// register. rst_n must equal clr_n at every edge, so the data registers take
// no reset term, and what they load while empty is never offered.
module trc_skid_stage #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             clr_n,
    input  logic             rst_n,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             out_free;

    assign in_ready = rst_n && !spare_valid;
    assign out_free = !out_valid || out_ready;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (rst_n) begin
            if (out_free) out_valid <= spare_valid || in_valid;
            spare_valid <= !out_free && (spare_valid || in_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (out_free)     out_data   <= spare_valid ? spare_data : in_data;
        if (!spare_valid) spare_data <= in_data;
    end

`ifndef SYNTHESIS
    // Every word taken at the input leaves at the output once, in order.
    logic [WIDTH-1:0] taken [$];

    always @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            taken.delete();
        end else begin
            if (out_valid && out_ready) begin
                if (taken.size() == 0)
                    $error("trc_skid_stage: a word offered that was never taken");
                else if (taken.pop_front() != out_data)
                    $error("trc_skid_stage: a word left out of order or changed");
            end
            if (in_valid && in_ready) taken.push_back(in_data);
            if (taken.size() > 2)
                $error("trc_skid_stage: more than two words held");
        end
    end
`endif

endmodule
