// ============================================================================
// trc_encoder_pkg.sv
// Log format classes and event descriptor
// ============================================================================

package trc_encoder_pkg;

    // ------------------------------------------------------------------------
    // Event descriptor, written once the whole event is buffered
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic       late;
        logic       truncated;
        logic       shortened;
        logic       parity;
        logic       key;
        logic [4:0] lane;
        logic [8:0] pre_count;
        logic [7:0] post_count;
        logic [7:0] record_control;
        logic [5:0] raw_blocks;
    } event_descriptor_t;

    // ------------------------------------------------------------------------
    // Field classes
    // ------------------------------------------------------------------------
    function automatic logic [1:0] timestamp_class(input logic [47:0] delta);
        if (delta == '0)                                       timestamp_class = 2'd0;
        else if (delta[47:7] == '0 || delta[47:7] == '1)       timestamp_class = 2'd1;
        else if (delta[47:15] == '0 || delta[47:15] == '1)     timestamp_class = 2'd2;
        else                                                   timestamp_class = 2'd3;
    endfunction

    function automatic logic [1:0] checker_class(input logic [15:0] difference);
        if (difference == '0)             checker_class = 2'd0;
        else if (difference[15:8] == '0)  checker_class = 2'd1;
        else                              checker_class = 2'd2;
    endfunction

    function automatic logic [1:0] value_class(input logic [31:0] difference);
        if (difference == '0)              value_class = 2'd0;
        else if (difference[31:8] == '0)   value_class = 2'd1;
        else if (difference[31:16] == '0)  value_class = 2'd2;
        else                               value_class = 2'd3;
    endfunction

    function automatic logic [1:0] word_class(input logic [31:0] delta);
        if (delta == '0)                                   word_class = 2'd0;
        else if (delta[31:7] == '0 || delta[31:7] == '1)   word_class = 2'd1;
        else if (delta[31:15] == '0 || delta[31:15] == '1) word_class = 2'd2;
        else                                               word_class = 2'd3;
    endfunction

    // ------------------------------------------------------------------------
    // Bytes sent per class
    // ------------------------------------------------------------------------
    function automatic logic [2:0] word_bytes(input logic [1:0] field_class);
        case (field_class)
            2'd0:    word_bytes = 3'd0;
            2'd1:    word_bytes = 3'd1;
            2'd2:    word_bytes = 3'd2;
            default: word_bytes = 3'd4;
        endcase
    endfunction

    function automatic logic [2:0] timestamp_bytes(input logic [1:0] field_class);
        case (field_class)
            2'd0:    timestamp_bytes = 3'd0;
            2'd1:    timestamp_bytes = 3'd1;
            2'd2:    timestamp_bytes = 3'd2;
            default: timestamp_bytes = 3'd6;
        endcase
    endfunction

    // Left-aligned bytes of a 32-bit field, as the class sends them
    function automatic logic [63:0] word_field(input logic [31:0] value, input logic [1:0] field_class);
        case (field_class)
            2'd0:    word_field = '0;
            2'd1:    word_field = {value[7:0], 56'd0};
            2'd2:    word_field = {value[15:0], 48'd0};
            default: word_field = {value, 32'd0};
        endcase
    endfunction

    function automatic logic [63:0] shift_bytes(input logic [63:0] value, input logic [3:0] byte_offset);
        shift_bytes = value >> {byte_offset, 3'd0};
    endfunction

endpackage
