// ============================================================================
// trellis_ff_low_reset.v
// Flip-flops with an active-low reset, mapped to TRELLIS_FF with LSR inverted
// ============================================================================
//
// The Lattice mapping of yosys accepts only active-high resets, so every
// active-low reset reached its flip-flops through an inverter LUT of its own.
// Each inverter made a new LSR net and so a new control set, and nextpnr-ecp5
// lets only one control set use the flip-flops of a logic tile. These cells
// use the slice's LSR inversion instead, so that every flip-flop of one reset
// net shares one LSR net. Cell names follow the yosys fine cells:
// $_DFF_<clock><reset><value>_ and $_DFFE_<clock><reset><value><enable>_.

(* techmap_celltype = "$_DFF_PN0_ $_DFF_PN1_ $_DFF_NN0_ $_DFF_NN1_" *)
module trc_dff_low_reset (input D, C, R, output Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    localparam CLOCK = (_TECHMAP_CELLTYPE_ == "$_DFF_NN0_" || _TECHMAP_CELLTYPE_ == "$_DFF_NN1_") ? "INV" : "CLK";
    localparam VALUE = (_TECHMAP_CELLTYPE_ == "$_DFF_PN1_" || _TECHMAP_CELLTYPE_ == "$_DFF_NN1_") ? "SET" : "RESET";
    TRELLIS_FF #(.GSR("AUTO"), .CEMUX("1"), .CLKMUX(CLOCK), .LSRMUX("INV"), .REGSET(VALUE), .SRMODE("ASYNC"))
        _TECHMAP_REPLACE_ (.CLK(C), .LSR(R), .DI(D), .Q(Q));
    wire _TECHMAP_REMOVEINIT_Q_ = 1'b1;
endmodule

(* techmap_celltype = "$_DFFE_PN0P_ $_DFFE_PN1P_ $_DFFE_NN0P_ $_DFFE_NN1P_ $_DFFE_PN0N_ $_DFFE_PN1N_ $_DFFE_NN0N_ $_DFFE_NN1N_" *)
module trc_dffe_low_reset (input D, C, E, R, output Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    localparam CLOCK  = (_TECHMAP_CELLTYPE_ == "$_DFFE_NN0P_" || _TECHMAP_CELLTYPE_ == "$_DFFE_NN1P_" ||
                         _TECHMAP_CELLTYPE_ == "$_DFFE_NN0N_" || _TECHMAP_CELLTYPE_ == "$_DFFE_NN1N_") ? "INV" : "CLK";
    localparam VALUE  = (_TECHMAP_CELLTYPE_ == "$_DFFE_PN1P_" || _TECHMAP_CELLTYPE_ == "$_DFFE_NN1P_" ||
                         _TECHMAP_CELLTYPE_ == "$_DFFE_PN1N_" || _TECHMAP_CELLTYPE_ == "$_DFFE_NN1N_") ? "SET" : "RESET";
    localparam ENABLE = (_TECHMAP_CELLTYPE_ == "$_DFFE_PN0N_" || _TECHMAP_CELLTYPE_ == "$_DFFE_PN1N_" ||
                         _TECHMAP_CELLTYPE_ == "$_DFFE_NN0N_" || _TECHMAP_CELLTYPE_ == "$_DFFE_NN1N_") ? "INV" : "CE";
    TRELLIS_FF #(.GSR("AUTO"), .CEMUX(ENABLE), .CLKMUX(CLOCK), .LSRMUX("INV"), .REGSET(VALUE), .SRMODE("ASYNC"))
        _TECHMAP_REPLACE_ (.CLK(C), .CE(E), .LSR(R), .DI(D), .Q(Q));
    wire _TECHMAP_REMOVEINIT_Q_ = 1'b1;
endmodule

(* techmap_celltype = "$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_NN0_ $_SDFF_NN1_" *)
module trc_sdff_low_reset (input D, C, R, output Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    localparam CLOCK = (_TECHMAP_CELLTYPE_ == "$_SDFF_NN0_" || _TECHMAP_CELLTYPE_ == "$_SDFF_NN1_") ? "INV" : "CLK";
    localparam VALUE = (_TECHMAP_CELLTYPE_ == "$_SDFF_PN1_" || _TECHMAP_CELLTYPE_ == "$_SDFF_NN1_") ? "SET" : "RESET";
    TRELLIS_FF #(.GSR("AUTO"), .CEMUX("1"), .CLKMUX(CLOCK), .LSRMUX("INV"), .REGSET(VALUE), .SRMODE("LSR_OVER_CE"))
        _TECHMAP_REPLACE_ (.CLK(C), .LSR(R), .DI(D), .Q(Q));
    wire _TECHMAP_REMOVEINIT_Q_ = 1'b1;
endmodule

(* techmap_celltype = "$_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_NN0P_ $_SDFFE_NN1P_ $_SDFFE_PN0N_ $_SDFFE_PN1N_ $_SDFFE_NN0N_ $_SDFFE_NN1N_" *)
module trc_sdffe_low_reset (input D, C, E, R, output Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    localparam CLOCK  = (_TECHMAP_CELLTYPE_ == "$_SDFFE_NN0P_" || _TECHMAP_CELLTYPE_ == "$_SDFFE_NN1P_" ||
                         _TECHMAP_CELLTYPE_ == "$_SDFFE_NN0N_" || _TECHMAP_CELLTYPE_ == "$_SDFFE_NN1N_") ? "INV" : "CLK";
    localparam VALUE  = (_TECHMAP_CELLTYPE_ == "$_SDFFE_PN1P_" || _TECHMAP_CELLTYPE_ == "$_SDFFE_NN1P_" ||
                         _TECHMAP_CELLTYPE_ == "$_SDFFE_PN1N_" || _TECHMAP_CELLTYPE_ == "$_SDFFE_NN1N_") ? "SET" : "RESET";
    localparam ENABLE = (_TECHMAP_CELLTYPE_ == "$_SDFFE_PN0N_" || _TECHMAP_CELLTYPE_ == "$_SDFFE_PN1N_" ||
                         _TECHMAP_CELLTYPE_ == "$_SDFFE_NN0N_" || _TECHMAP_CELLTYPE_ == "$_SDFFE_NN1N_") ? "INV" : "CE";
    TRELLIS_FF #(.GSR("AUTO"), .CEMUX(ENABLE), .CLKMUX(CLOCK), .LSRMUX("INV"), .REGSET(VALUE), .SRMODE("LSR_OVER_CE"))
        _TECHMAP_REPLACE_ (.CLK(C), .CE(E), .LSR(R), .DI(D), .Q(Q));
    wire _TECHMAP_REMOVEINIT_Q_ = 1'b1;
endmodule
