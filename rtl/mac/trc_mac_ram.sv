// ============================================================================
// trc_mac_ram.sv
// Block RAM of 512 words with registered output
// ============================================================================

// The word at read_address appears on read_data two cycles later. A read of
// a word written in the same cycle returns either value, and the users never
// do it.
module trc_mac_ram (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

`ifdef TRC_RAM_PRIMITIVES
    // The second register is the block RAM output register, which inference
    // does not use.
    logic [35:0] write_wide, read_wide;

    assign write_wide = {4'h0, write_data};
    assign read_data  = read_wide[31:0];

    trc_block_ram block (
        .write_clk     (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_wide),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .output_enable (1'b1),
        .read_address  (read_address),
        .read_data     (read_wide)
    );
`else
    (* no_rw_check *) logic [31:0] memory [512];
    logic [31:0] read_word;

    always_ff @(posedge clk) begin
        if (write_enable) memory[write_address] <= write_data;
        read_word <= memory[read_address];
        read_data <= read_word;
    end
`endif

endmodule
