// ============================================================================
// trc_fifo_ram.sv
// Block RAM of 1,024 x 18 with write-through head port
// ============================================================================

// Port A writes through to head_data, and port B only writes. The two ports
// must not use one address in the same cycle.
module trc_fifo_ram #(
    parameter int WIDTH = 18
) (
    input  logic             clk,
    input  logic             head_write,
    input  logic [9:0]       head_address,
    output logic [WIDTH-1:0] head_data,
    input  logic             tail_write,
    input  logic [9:0]       tail_address,
    input  logic [WIDTH-1:0] write_data
);

`ifdef TRC_RAM_PRIMITIVES
    // Address bits 1:0 are the byte enables of the 18-bit mode
    logic [17:0] data_in, head_out;
    logic [13:0] head_pins, tail_pins;

    assign data_in   = 18'(write_data);
    assign head_pins = {head_address, 4'b0011};
    assign tail_pins = {tail_address, 4'b0011};
    assign head_data = head_out[WIDTH-1:0];

    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .REGMODE_A    ("NOREG"),
        .REGMODE_B    ("NOREG"),
        .WRITEMODE_A  ("WRITETHROUGH"),
        .WRITEMODE_B  ("NORMAL"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
    ) block (
        .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]), .DIA4(data_in[4]), .DIA5(data_in[5]),
        .DIA6(data_in[6]), .DIA7(data_in[7]), .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
        .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]), .DIA16(data_in[16]), .DIA17(data_in[17]),
        .ADA0(head_pins[0]), .ADA1(head_pins[1]), .ADA2(head_pins[2]), .ADA3(head_pins[3]), .ADA4(head_pins[4]), .ADA5(head_pins[5]),
        .ADA6(head_pins[6]), .ADA7(head_pins[7]), .ADA8(head_pins[8]), .ADA9(head_pins[9]), .ADA10(head_pins[10]), .ADA11(head_pins[11]),
        .ADA12(head_pins[12]), .ADA13(head_pins[13]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(head_write), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA0(head_out[0]), .DOA1(head_out[1]), .DOA2(head_out[2]), .DOA3(head_out[3]), .DOA4(head_out[4]), .DOA5(head_out[5]),
        .DOA6(head_out[6]), .DOA7(head_out[7]), .DOA8(head_out[8]), .DOA9(head_out[9]), .DOA10(head_out[10]), .DOA11(head_out[11]),
        .DOA12(head_out[12]), .DOA13(head_out[13]), .DOA14(head_out[14]), .DOA15(head_out[15]), .DOA16(head_out[16]), .DOA17(head_out[17]),
        .DIB0(data_in[0]), .DIB1(data_in[1]), .DIB2(data_in[2]), .DIB3(data_in[3]), .DIB4(data_in[4]), .DIB5(data_in[5]),
        .DIB6(data_in[6]), .DIB7(data_in[7]), .DIB8(data_in[8]), .DIB9(data_in[9]), .DIB10(data_in[10]), .DIB11(data_in[11]),
        .DIB12(data_in[12]), .DIB13(data_in[13]), .DIB14(data_in[14]), .DIB15(data_in[15]), .DIB16(data_in[16]), .DIB17(data_in[17]),
        .ADB0(tail_pins[0]), .ADB1(tail_pins[1]), .ADB2(tail_pins[2]), .ADB3(tail_pins[3]), .ADB4(tail_pins[4]), .ADB5(tail_pins[5]),
        .ADB6(tail_pins[6]), .ADB7(tail_pins[7]), .ADB8(tail_pins[8]), .ADB9(tail_pins[9]), .ADB10(tail_pins[10]), .ADB11(tail_pins[11]),
        .ADB12(tail_pins[12]), .ADB13(tail_pins[13]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(tail_write), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0)
    );
`else
    logic [WIDTH-1:0] memory [1024];

    always_ff @(posedge clk) begin
        if (tail_write) memory[tail_address] <= write_data;
        if (head_write) memory[head_address] <= write_data;
        head_data <= head_write ? write_data : memory[head_address];
    end
`endif

endmodule
