// ============================================================================
// trc_lane_ram.sv
// 512 x 36 dual-clock block RAM
// ============================================================================

// With OUTPUT_REGISTER set, a read enabled by read_enable lands in the read
// latch and output_enable moves it into the output register, as in the
// block RAM with REGMODE OUTREG. Synthesis with TRC_RAM_PRIMITIVES takes that
// register from the block RAM itself, which inference does not use, and
// simulation reads the inferred code, which matches it in every cycle.
module trc_lane_ram #(
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [35:0] write_data,

    input  logic        read_clk,
    input  logic        read_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        output_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [8:0]  read_address,
    output logic [35:0] read_data
);

`ifdef TRC_RAM_PRIMITIVES
    localparam bit PRIMITIVE = OUTPUT_REGISTER;

    if (PRIMITIVE) begin : block_ram
        trc_block_ram block (
            .write_clk     (write_clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .read_clk      (read_clk),
            .read_enable   (read_enable),
            .output_enable (output_enable),
            .read_address  (read_address),
            .read_data     (read_data)
        );
    end
`else
    localparam bit PRIMITIVE = 1'b0;
`endif

    if (!PRIMITIVE) begin : inferred
        logic [35:0] memory [512];

        always_ff @(posedge write_clk) begin
            if (write_enable) memory[write_address] <= write_data;
        end

        if (OUTPUT_REGISTER) begin : registered
            logic [35:0] read_latch;

            always_ff @(posedge read_clk) begin
                if (read_enable)   read_latch <= memory[read_address];
                if (output_enable) read_data  <= read_latch;
            end
        end else begin : latched
            always_ff @(posedge read_clk) begin
                if (read_enable) read_data <= memory[read_address];
            end
        end
    end

endmodule
