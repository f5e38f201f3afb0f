// ============================================================================
// PDPW16KD.sv
// ECP5 pseudo dual-port block RAM model, 512 x 36
// ============================================================================

// Only the 512 x 36 configuration that the design uses is modelled. A read
// enabled by CER is held in the read latch, and with REGMODE OUTREG the
// output register takes the latch when OCER is high, as in the vendor
// library. Byte enables, chip selects and RST are not modelled, so the byte
// enables must stay high and the others low.
module PDPW16KD #(
    parameter int DATA_WIDTH_W = 36,
    parameter int DATA_WIDTH_R = 36,
    parameter     REGMODE      = "NOREG",
    /* verilator lint_off UNUSEDPARAM */
    parameter     RESETMODE    = "SYNC",
    parameter     GSR          = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic DI0, DI1, DI2, DI3, DI4, DI5,
    input  logic DI6, DI7, DI8, DI9, DI10, DI11,
    input  logic DI12, DI13, DI14, DI15, DI16, DI17,
    input  logic DI18, DI19, DI20, DI21, DI22, DI23,
    input  logic DI24, DI25, DI26, DI27, DI28, DI29,
    input  logic DI30, DI31, DI32, DI33, DI34, DI35,
    input  logic ADW0, ADW1, ADW2, ADW3, ADW4, ADW5,
    input  logic ADW6, ADW7, ADW8, BE0, BE1, BE2,
    input  logic BE3, CEW, CLKW, CSW0, CSW1, CSW2,
    input  logic ADR0, ADR1, ADR2, ADR3, ADR4, ADR5,
    input  logic ADR6, ADR7, ADR8, ADR9, ADR10, ADR11,
    input  logic ADR12, ADR13, CER, OCER, CLKR, CSR0,
    input  logic CSR1, CSR2, RST,
    output logic DO0, DO1, DO2, DO3, DO4, DO5,
    output logic DO6, DO7, DO8, DO9, DO10, DO11,
    output logic DO12, DO13, DO14, DO15, DO16, DO17,
    output logic DO18, DO19, DO20, DO21, DO22, DO23,
    output logic DO24, DO25, DO26, DO27, DO28, DO29,
    output logic DO30, DO31, DO32, DO33, DO34, DO35
);

    logic [35:0] write_word, read_latch, output_register;
    logic [35:0] memory [512];
    logic [8:0]  write_address, read_address;

    assign write_word    = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    assign read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};

    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
            $fatal(1, "PDPW16KD model: only 36-bit ports are modelled");
    end

    always @(posedge CLKW) begin
        if (CEW) memory[write_address] <= write_word;
    end

    always @(posedge CLKR) begin
        if (CER)  read_latch      <= memory[read_address];
        if (OCER) output_register <= read_latch;
    end

    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} =
        (REGMODE == "OUTREG") ? output_register : read_latch;

    always @(posedge CLKR) begin
        if (RST || CSR0 || CSR1 || CSR2 || CSW0 || CSW1 || CSW2 || !(BE0 && BE1 && BE2 && BE3))
            $error("PDPW16KD model: reset, chip selects and byte enables are not modelled");
    end

endmodule
