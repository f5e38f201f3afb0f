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
    // The second register is the block RAM output register (REGMODE OUTREG),
    // which inference does not use. The word then leaves the RAM 0.8 ns
    // after the clock instead of 4.8 ns.
    logic [35:0] write_wide, read_wide;

    assign write_wide = {4'h0, write_data};
    assign read_data  = read_wide[31:0];

    PDPW16KD #(
        .DATA_WIDTH_W (36),
        .DATA_WIDTH_R (36),
        .REGMODE      ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
    ) block (
                .DI0(write_wide[0]), .DI1(write_wide[1]), .DI2(write_wide[2]), .DI3(write_wide[3]),
                .DI4(write_wide[4]), .DI5(write_wide[5]), .DI6(write_wide[6]), .DI7(write_wide[7]),
                .DI8(write_wide[8]), .DI9(write_wide[9]), .DI10(write_wide[10]), .DI11(write_wide[11]),
                .DI12(write_wide[12]), .DI13(write_wide[13]), .DI14(write_wide[14]), .DI15(write_wide[15]),
                .DI16(write_wide[16]), .DI17(write_wide[17]), .DI18(write_wide[18]), .DI19(write_wide[19]),
                .DI20(write_wide[20]), .DI21(write_wide[21]), .DI22(write_wide[22]), .DI23(write_wide[23]),
                .DI24(write_wide[24]), .DI25(write_wide[25]), .DI26(write_wide[26]), .DI27(write_wide[27]),
                .DI28(write_wide[28]), .DI29(write_wide[29]), .DI30(write_wide[30]), .DI31(write_wide[31]),
                .DI32(write_wide[32]), .DI33(write_wide[33]), .DI34(write_wide[34]), .DI35(write_wide[35]),
                .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]), .ADW3(write_address[3]),
                .ADW4(write_address[4]), .ADW5(write_address[5]), .ADW6(write_address[6]), .ADW7(write_address[7]),
                .ADW8(write_address[8]),
                .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
                .CEW(write_enable),
                .CLKW(clk),
                .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
                .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0),
                .ADR4(1'b0), .ADR5(read_address[0]), .ADR6(read_address[1]), .ADR7(read_address[2]),
                .ADR8(read_address[3]), .ADR9(read_address[4]), .ADR10(read_address[5]), .ADR11(read_address[6]),
                .ADR12(read_address[7]), .ADR13(read_address[8]),
                .CER(1'b1),
                .OCER(1'b1),
                .CLKR(clk),
                .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
                .RST(1'b0),
                .DO0(read_wide[0]), .DO1(read_wide[1]), .DO2(read_wide[2]), .DO3(read_wide[3]),
                .DO4(read_wide[4]), .DO5(read_wide[5]), .DO6(read_wide[6]), .DO7(read_wide[7]),
                .DO8(read_wide[8]), .DO9(read_wide[9]), .DO10(read_wide[10]), .DO11(read_wide[11]),
                .DO12(read_wide[12]), .DO13(read_wide[13]), .DO14(read_wide[14]), .DO15(read_wide[15]),
                .DO16(read_wide[16]), .DO17(read_wide[17]), .DO18(read_wide[18]), .DO19(read_wide[19]),
                .DO20(read_wide[20]), .DO21(read_wide[21]), .DO22(read_wide[22]), .DO23(read_wide[23]),
                .DO24(read_wide[24]), .DO25(read_wide[25]), .DO26(read_wide[26]), .DO27(read_wide[27]),
                .DO28(read_wide[28]), .DO29(read_wide[29]), .DO30(read_wide[30]), .DO31(read_wide[31]),
                .DO32(read_wide[32]), .DO33(read_wide[33]), .DO34(read_wide[34]), .DO35(read_wide[35])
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
