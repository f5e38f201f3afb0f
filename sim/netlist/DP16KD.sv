// ============================================================================
// DP16KD.sv
// ECP5 dual-port block RAM model for netlist runs
// ============================================================================

// Two configurations are modelled, those that synth_ecp5 maps memories to:
// both ports of equal width up to 18 bits, and the 36-bit pseudo dual port,
// in which port A writes {DIB, DIA} with byte enables ADA3 to ADA0 and port
// B reads {DOB, DOA}. Output registers, chip selects and RST are not
// modelled and stop the run when used. INITVAL is not modelled either, and
// the netlist writer checks that it is zero. The array and the output
// latches start unknown, as in the PDPW16KD model, so a four-state run shows
// a read of a word that was never written.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter         REGMODE_A    = "NOREG",
    parameter         REGMODE_B    = "NOREG",
    parameter         WRITEMODE_A  = "NORMAL",
    parameter         WRITEMODE_B  = "NORMAL",
    parameter         CLKAMUX      = "CLKA",
    parameter         CLKBMUX      = "CLKB",
    parameter         CSDECODE_A   = "0b000",
    parameter         CSDECODE_B   = "0b000",
    /* verilator lint_off UNUSEDPARAM */
    parameter         RESETMODE           = "SYNC",
    parameter         ASYNC_RESET_RELEASE = "SYNC",
    parameter         GSR                 = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ========================================================================
    // Configuration
    // ========================================================================
    localparam integer WIDE  = (DATA_WIDTH_A == 36);
    localparam integer WIDTH = WIDE ? 36 : DATA_WIDTH_A;
    localparam integer SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3
                             : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
    localparam integer DEPTH = 16384 >> SHIFT;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model %m: port widths %0d and %0d differ", DATA_WIDTH_A, DATA_WIDTH_B);
        if (!(WIDTH == 36 || WIDTH == 18 || WIDTH == 9 || WIDTH == 4 || WIDTH == 2 || WIDTH == 1))
            $fatal(1, "DP16KD model %m: width %0d", WIDTH);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD model %m: output registers are not modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model %m: inverted clocks are not modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model %m: chip select decode is not modelled");
    end

    // ========================================================================
    // Pins
    // ========================================================================
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] pins_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                          ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] pins_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                          ADB4, ADB3, ADB2, ADB1, ADB0};

    wire [13:0] address_a = pins_a >> SHIFT;
    wire [13:0] address_b = pins_b >> SHIFT;

    // Byte enables sit in the low address pins of the 18 and 36-bit modes
    wire [3:0]  enable_a  = WIDTH == 36 ? pins_a[3:0] : WIDTH == 18 ? {2'b11, pins_a[1:0]} : 4'b1111;
    wire [3:0]  enable_b  = WIDTH == 18 ? {2'b11, pins_b[1:0]} : 4'b1111;

    wire [35:0] write_a = WIDE ? {data_b, data_a} : {18'h0, data_a};
    wire [35:0] write_b = {18'h0, data_b};

    // ========================================================================
    // Array and ports
    // ========================================================================
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [35:0]      latch_a;
    reg [35:0]      latch_b;

    function [35:0] merge_bytes(input [35:0] old_word, input [35:0] new_word, input [3:0] enable);
        integer byte_index;
        begin
            merge_bytes = old_word;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                if (enable[byte_index]) merge_bytes[byte_index*9 +: 9] = new_word[byte_index*9 +: 9];
        end
    endfunction

    always @(posedge CLKA) begin
        if (CEA) begin
            if (WEA) begin
                if (!WIDE && WRITEMODE_A == "READBEFOREWRITE") latch_a <= {{(36-WIDTH){1'b0}}, memory[address_a]};
                memory[address_a] <= merge_bytes(memory[address_a], write_a, enable_a);
                if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= merge_bytes(memory[address_a], write_a, enable_a);
            end else if (!WIDE) begin
                latch_a <= {{(36-WIDTH){1'b0}}, memory[address_a]};
            end
        end
    end

    always @(posedge CLKB) begin
        if (CEB) begin
            if (WEB && !WIDE) begin
                if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= {{(36-WIDTH){1'b0}}, memory[address_b]};
                memory[address_b] <= merge_bytes(memory[address_b], write_b, enable_b);
                if (WRITEMODE_B == "WRITETHROUGH") latch_b <= merge_bytes(memory[address_b], write_b, enable_b);
            end else begin
                latch_b <= {{(36-WIDTH){1'b0}}, memory[address_b]};
            end
        end
    end

    // A write through port B of the 36-bit mode, a reset or a chip select
    // would give results that this model does not reproduce.
    always @(posedge CLKA or posedge CLKB) begin
        if (RSTA === 1'b1 || RSTB === 1'b1 || (WIDE && WEB === 1'b1)
                || {CSA2, CSA1, CSA0, CSB2, CSB1, CSB0} !== 6'b0)
            $fatal(1, "DP16KD model %m: reset, chip select or a port B write in 36-bit mode");
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? latch_b[17:0] : latch_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? latch_b[35:18] : latch_b[17:0];

endmodule
