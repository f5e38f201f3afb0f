// ============================================================================
// trc_gray_sync.sv
// Counter crossing as Gray code
// ============================================================================

// The source count must step by at most one per destination cycle pair, so
// that every synchronized value is one the source has held.
module trc_gray_sync #(
    parameter int WIDTH = 16
) (
    input  logic             source_clk,
    input  logic             source_clr_n,
    input  logic             source_rst_n,
    input  logic [WIDTH-1:0] source_count,
    input  logic             destination_clk,
    input  logic             destination_clr_n,
    input  logic             destination_rst_n,
    output logic [WIDTH-1:0] destination_count
);

    logic [WIDTH-1:0] source_gray;
    logic [WIDTH-1:0] destination_gray;

    always_ff @(posedge source_clk or negedge source_clr_n) begin
        if (!source_clr_n) source_gray <= '0;
        else if (source_rst_n) source_gray <= source_count ^ (source_count >> 1);
    end

    trc_sync #(.WIDTH(WIDTH)) sync (
        .clk      (destination_clk),
        .clr_n    (destination_clr_n),
        .rst_n    (destination_rst_n),
        .async_in (source_gray),
        .sync_out (destination_gray)
    );

    // Decode and register, so the XOR chain does not reach the user's logic
    logic [WIDTH-1:0] decoded;

    // Each bit is a reduction XOR of the bits above it, which maps to a tree
    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++)
            decoded[bit_index] = ^(destination_gray >> bit_index);
    end

    always_ff @(posedge destination_clk or negedge destination_clr_n) begin
        if (!destination_clr_n) destination_count <= '0;
        else if (destination_rst_n) destination_count <= decoded;
    end

endmodule
