// ============================================================================
// trc_sdram_io.sv
// SDRAM pin registers and clock pin
// ============================================================================

module trc_sdram_io (
    input  logic        sdram_clk,
    input  logic        sdram_clk_shifted,
    input  logic        sdram_clr_n,
    input  logic        sdram_rst_in_n,

    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_oe,
    output logic [31:0] dq_in,
    input  logic        read_strobe,
    output logic        read_valid,

    output logic        sdram_clk_pin,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // Final reset stage
    logic sdram_rst_n;

    trc_reset_stage sdram_reset_stage (
        .clk      (sdram_clk),
        .clr_n    (sdram_clr_n),
        .rst_in_n (sdram_rst_in_n),
        .rst_n    (sdram_rst_n)
    );

    // ------------------------------------------------------------------------
    // Command, address and mask registers
    // ------------------------------------------------------------------------
    // syn_useioff makes nextpnr pack each flop into the IOLOGIC of its pin and
    // fail the run if it cannot. keep on each process stops yosys from merging
    // flops with equal inputs (the four DQM bits, the 32 DQ enables), because
    // one flop can sit in only one IOLOGIC. The reset values hold a NOP with
    // every byte masked, as the controller does in its own reset.
    localparam int COMMAND_BITS = 24;

    logic [COMMAND_BITS-1:0] command_next, command_reset, command_pin;

    assign command_next  = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
    assign command_reset = {5'b11111, 2'b00, 13'd0, 4'hF};

    for (genvar bit_index = 0; bit_index < COMMAND_BITS; bit_index++) begin : command_registers
        (* syn_useioff *) logic pin;

        (* keep *)
        always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
            if (!sdram_clr_n) pin <= command_reset[bit_index];
            else if (sdram_rst_n) pin <= command_next[bit_index];
        end

        assign command_pin[bit_index] = pin;
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = command_pin;

    // ------------------------------------------------------------------------
    // Data bus
    // ------------------------------------------------------------------------
    // The enable is held as a float level. yosys then folds the two inversions
    // of the tristate buffer and its pad (T = !E) into a direct connection, and
    // the register can sit in the IOLOGIC as its TSREG. This needs synth_ecp5
    // -iopad, because nextpnr puts an inverter on T when it makes the pad.
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : dq_registers
        (* syn_useioff *) logic out_pin, float_pin, in_pin;

        (* keep *)
        always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
            if (!sdram_clr_n) begin
                out_pin   <= 1'b0;
                float_pin <= 1'b1;
                in_pin    <= 1'b0;
            end else if (sdram_rst_n) begin
                out_pin   <= dq_out[bit_index];
                float_pin <= !dq_oe;
                in_pin    <= sdram_dq[bit_index];
            end
        end

        assign sdram_dq[bit_index] = float_pin ? 1'bz : out_pin;
        assign dq_in[bit_index]    = in_pin;
    end

    // Bus drive as seen at the pins, which the testbench's SDRAM model samples
    /* verilator lint_off UNUSEDSIGNAL */
    logic sdram_dq_oe;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sdram_dq_oe = !dq_registers[0].float_pin;

    // ------------------------------------------------------------------------
    // Read strobe alignment
    // ------------------------------------------------------------------------
    // The controller expects read data CAS latency plus one cycle after its
    // command register. The pin registers add a cycle on the way out and one
    // on the way in, so its strobe is delayed two cycles to meet the data.
    logic read_strobe_delayed;

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            read_strobe_delayed <= 1'b0;
            read_valid          <= 1'b0;
        end else if (sdram_rst_n) begin
            read_strobe_delayed <= read_strobe;
            read_valid          <= read_strobe_delayed;
        end
    end

    // ------------------------------------------------------------------------
    // Clock pin
    // ------------------------------------------------------------------------
    // An output DDR cell on the shifted clock gives the clock pin the same
    // path out of the IOLOGIC as the registered pins.
    ODDRX1F clock_pin (
        .SCLK (sdram_clk_shifted),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk_pin)
    );

endmodule
