// ============================================================================
// EHXPLLL.sv
// Behavioural model of the ECP5 PLL
// ============================================================================

// Phase is (CPHASE - (DIV - 1) + FPHASE / 8) VCO cycles, the convention of
// the Lattice PLL generator. LOCK rises PLL_LOCK_DELAY input cycles after the
// CLKI period settles. Dynamic phase shift and the ENCLKOx gates are not
// modelled.
// verilator lint_off BLKSEQ
// verilator lint_off MULTIDRIVEN
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
// verilator lint_off WIDTHEXPAND
// verilator lint_off ZERODLY
module EHXPLLL #(
    parameter integer CLKI_DIV         = 1,
    parameter integer CLKFB_DIV        = 1,
    parameter integer CLKOP_DIV        = 8,
    parameter integer CLKOS_DIV        = 8,
    parameter integer CLKOS2_DIV       = 8,
    parameter integer CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter integer CLKOP_CPHASE     = 0,
    parameter integer CLKOS_CPHASE     = 0,
    parameter integer CLKOS2_CPHASE    = 0,
    parameter integer CLKOS3_CPHASE    = 0,
    parameter integer CLKOP_FPHASE     = 0,
    parameter integer CLKOS_FPHASE     = 0,
    parameter integer CLKOS2_FPHASE    = 0,
    parameter integer CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Divider arithmetic
    // ------------------------------------------------------------------------
    function automatic integer feedback_divider();
        case (FEEDBK_PATH)
            "CLKOP", "INT_OP":   return CLKOP_DIV;
            "CLKOS", "INT_OS":   return CLKOS_DIV;
            "CLKOS2", "INT_OS2": return CLKOS2_DIV;
            "CLKOS3", "INT_OS3": return CLKOS3_DIV;
            default:             return CLKOP_DIV;
        endcase
    endfunction

    localparam integer FEEDBACK_DIV = feedback_divider();
    localparam integer VCO_MULTIPLY = CLKFB_DIV * FEEDBACK_DIV;

    function automatic integer output_div(input integer index);
        case (index)
            0:       return CLKOP_DIV;
            1:       return CLKOS_DIV;
            2:       return CLKOS2_DIV;
            default: return CLKOS3_DIV;
        endcase
    endfunction

    function automatic real output_phase(input integer index);
        case (index)
            0:       return CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
            1:       return CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
            2:       return CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
            default: return CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    function automatic bit output_enabled(input integer index);
        case (index)
            0:       return CLKOP_ENABLE == "ENABLED";
            1:       return CLKOS_ENABLE == "ENABLED";
            2:       return CLKOS2_ENABLE == "ENABLED";
            default: return CLKOS3_ENABLE == "ENABLED";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Input period and lock
    // ------------------------------------------------------------------------
    realtime input_period = 0.0;
    realtime last_input_edge = 0.0;
    realtime vco_period = 0.0;
    integer  stable_edges = 0;
    logic    locked = 1'b0;
    logic    held;
    event    start_outputs;

    assign held = (PLLRST_ENA == "ENABLED" && RST) || (STDBY_ENABLE == "ENABLED" && STDBY);

    always @(posedge CLKI or posedge held) begin
        if (held) begin
            stable_edges = 0;
            locked       = 1'b0;
        end else begin
            realtime measured;
            measured = $realtime - last_input_edge;
            if (last_input_edge > 0.0 && input_period > 0.0
                    && measured < 1.01 * input_period && measured > 0.99 * input_period) begin
                if (stable_edges < PLL_LOCK_DELAY) stable_edges = stable_edges + 1;
            end else begin
                stable_edges = 0;
                locked       = 1'b0;
            end
            input_period    = measured;
            last_input_edge = $realtime;
            vco_period      = input_period * CLKI_DIV / VCO_MULTIPLY;

            if (!locked && stable_edges == PLL_LOCK_DELAY) begin
                if (1000.0 / vco_period < 400.0 || 1000.0 / vco_period > 800.0)
                    $error("EHXPLLL %m: VCO %0.1f MHz outside 400 to 800 MHz", 1000.0 / vco_period);
                locked = 1'b1;
                -> start_outputs;
            end
        end
    end

    // Lock falls when CLKI stops for four of its periods
    always begin
        #(input_period > 0.0 ? input_period : 40.0);
        if (locked && input_period > 0.0 && $realtime - last_input_edge > 4.0 * input_period) begin
            locked       = 1'b0;
            stable_edges = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    logic [3:0] clock_out = '0;

    for (genvar index = 0; index < 4; index++) begin : outputs
        realtime next_edge;

        always begin
            @(start_outputs);
            clock_out[index] = 1'b0;
            if (output_enabled(index)) begin
                next_edge = $realtime + vco_period * output_phase(index);
                while (locked) begin
                    if (next_edge > $realtime) #(next_edge - $realtime);
                    if (locked) clock_out[index] = !clock_out[index];
                    next_edge = next_edge + vco_period * output_div(index) / 2.0;
                end
                clock_out[index] = 1'b0;
            end
        end
    end

    assign CLKOP    = clock_out[0];
    assign CLKOS    = clock_out[1];
    assign CLKOS2   = clock_out[2];
    assign CLKOS3   = clock_out[3];
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = clock_out[0];

endmodule

// verilator lint_on BLKSEQ
// verilator lint_on MULTIDRIVEN
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
// verilator lint_on WIDTHEXPAND
// verilator lint_on ZERODLY
