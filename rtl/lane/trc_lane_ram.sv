// ============================================================================
// trc_lane_ram.sv
// 512 x 36 dual-clock block RAM
// ============================================================================

module trc_lane_ram (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [35:0] write_data,

    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [35:0] read_data
);

    logic [35:0] memory [512];

    always_ff @(posedge write_clk) begin
        if (write_enable) memory[write_address] <= write_data;
    end

    always_ff @(posedge read_clk) begin
        if (read_enable) read_data <= memory[read_address];
    end

endmodule
