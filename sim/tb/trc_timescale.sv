// ============================================================================
// trc_timescale.sv
// Time unit for the testbench compilation
// ============================================================================

// Listed first, so Icarus applies it to every file that follows
`timescale 1ns / 1ps
