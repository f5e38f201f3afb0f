// ============================================================================
// shared_memory.sv
// RAM written and read in two clocks outside a FIFO
// ============================================================================
// arguments: --port-clock write_*=clk_a --port-clock read_address=clk_b
// expect: FAIL unsynchronized crossing

module shared_memory (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       write_enable,
    input  logic [3:0] write_address,
    input  logic [7:0] write_data,
    input  logic [3:0] read_address,
    output logic [7:0] read_data
);

    logic [7:0] memory [16];

    always_ff @(posedge clk_a) if (write_enable) memory[write_address] <= write_data;
    always_ff @(posedge clk_b) read_data <= memory[read_address];

endmodule
