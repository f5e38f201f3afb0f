// ============================================================================
// trellis_io_map.v
// I/O pads as plain assignments for Verilator
// ============================================================================

// Verilator rejects the T === 1'bz test of the yosys TRELLIS_IO model, so
// the Verilator netlist replaces each pad by the assignments that the model
// makes. Input and output pads of this design never connect T.
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = I;
        end else if (DIR == "BIDIR") begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : unknown_pad
            _TECHMAP_FAIL_ unknown_direction ();
        end
    endgenerate

endmodule
