// ============================================================================
// trc_lane_pkg.sv
// Lane code tables, CRCs and FIFO row layout
// ============================================================================

package trc_lane_pkg;

    // ------------------------------------------------------------------------
    // Symbols and row types
    // ------------------------------------------------------------------------

    localparam logic [7:0] K28_0 = 8'h1C;
    localparam logic [7:0] K28_5 = 8'hBC;
    localparam logic [7:0] K27_7 = 8'hFB;

    localparam logic [1:0] ROW_RECORD    = 2'b01;
    localparam logic [1:0] ROW_HEARTBEAT = 2'b10;

    localparam int RECORD_ROWS    = 5;
    localparam int HEARTBEAT_ROWS = 2;
    localparam int RECORD_LIMIT   = 32;

    // Core cycles from the start of a lane reset to the freeze of the core
    // side's copies. The lane sees the hold within 3 lane cycles and then
    // takes no entry. An entry taken before is committed within 5 more and
    // published within 15 more, 230 ns at 100 MHz, and its row pointer
    // reaches the core's copy 3 core cycles later. 32 core cycles are
    // 320 ns even at 100 MHz.
    // It is used by the link clock unit, which starts the reset.
    /* verilator lint_off UNUSEDPARAM */
    localparam int LANE_STOP_CYCLES = 32;
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------
    // Counter steps
    // ------------------------------------------------------------------------

    // Counters step through these LUT forms rather than a carry chain, which
    // costs about five cells more than its length once packed. Callers cast
    // to their width, and the unused bits are trimmed.
    function automatic logic [15:0] increment(input logic [15:0] value);
        logic [15:0] result;
        logic        carry;
        carry = 1'b1;
        for (int i = 0; i < 16; i++) begin
            result[i] = value[i] ^ carry;
            carry     = carry & value[i];
        end
        return result;
    endfunction

    function automatic logic [15:0] decrement(input logic [15:0] value);
        logic [15:0] result;
        logic        borrow;
        borrow = 1'b1;
        for (int i = 0; i < 16; i++) begin
            result[i] = value[i] ^ borrow;
            borrow    = borrow & !value[i];
        end
        return result;
    endfunction

    // Compares in LUT form, for the same reason. Against a constant the
    // chain folds to a few LUTs.
    function automatic logic not_above(input logic [15:0] value, input logic [15:0] limit);
        logic result;
        result = 1'b1;
        for (int i = 0; i < 16; i++)
            result = limit[i] ? (!value[i] || result) : (!value[i] && result);
        return result;
    endfunction

    function automatic logic less_than(input logic [15:0] value, input logic [15:0] limit);
        return !not_above(limit, value);
    endfunction

    // A Gray count of 2 to 6 bits steps in place, so the register that
    // crosses is the count itself. At even parity bit 0 flips, otherwise
    // the bit above the lowest set bit, and the top bit also takes the
    // wrap. The caller keeps the parity in a flip-flop of its own. The
    // width must be a constant, so that each bit folds to its own term.
    function automatic logic [5:0] gray_step(input logic [5:0] gray, input logic odd, input int width);
        logic [5:0] result;
        logic       clear_below;
        result      = gray;
        result[0]   = gray[0] ^ !odd;
        clear_below = odd;
        for (int i = 1; i < 6; i++) begin
            if (i == width - 1)     result[i] = gray[i] ^ clear_below;
            else if (i < width - 1) result[i] = gray[i] ^ (clear_below && gray[i-1]);
            clear_below = clear_below && !gray[i-1];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // 8b/10b sub-block tables
    // ------------------------------------------------------------------------

    // Sub-blocks are written a..i and f..j with a and f as the MSB. Index 0
    // of a 10-bit symbol is bit a, the first bit on the wire.

    function automatic logic [5:0] six_minus(input logic [4:0] x);
        case (x)
            5'd0:  return 6'b100111;  5'd1:  return 6'b011101;
            5'd2:  return 6'b101101;  5'd3:  return 6'b110001;
            5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
            5'd6:  return 6'b011001;  5'd7:  return 6'b111000;
            5'd8:  return 6'b111001;  5'd9:  return 6'b100101;
            5'd10: return 6'b010101;  5'd11: return 6'b110100;
            5'd12: return 6'b001101;  5'd13: return 6'b101100;
            5'd14: return 6'b011100;  5'd15: return 6'b010111;
            5'd16: return 6'b011011;  5'd17: return 6'b100011;
            5'd18: return 6'b010011;  5'd19: return 6'b110010;
            5'd20: return 6'b001011;  5'd21: return 6'b101010;
            5'd22: return 6'b011010;  5'd23: return 6'b111010;
            5'd24: return 6'b110011;  5'd25: return 6'b100110;
            5'd26: return 6'b010110;  5'd27: return 6'b110110;
            5'd28: return 6'b001110;  5'd29: return 6'b101110;
            5'd30: return 6'b011110;  default: return 6'b101011;
        endcase
    endfunction

    // Unbalanced sub-blocks invert at positive disparity, as does D.07
    function automatic logic six_unbalanced(input logic [4:0] x);
        case (x)
            5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
            5'd24, 5'd27, 5'd29, 5'd30, 5'd31: return 1'b1;
            default:                           return 1'b0;
        endcase
    endfunction

    function automatic logic [5:0] six_code(input logic [4:0] x, input logic rd);
        logic [5:0] code;
        code = six_minus(x);
        if (rd && (six_unbalanced(x) || x == 5'd7)) code = ~code;
        return code;
    endfunction

    function automatic logic [3:0] four_code(input logic [2:0] y, input logic rd, input logic alternate);
        logic [3:0] code;
        case (y)
            3'd0:    code = 4'b1011;
            3'd1:    code = 4'b1001;
            3'd2:    code = 4'b0101;
            3'd3:    code = 4'b1100;
            3'd4:    code = 4'b1101;
            3'd5:    code = 4'b1010;
            3'd6:    code = 4'b0110;
            default: code = alternate ? 4'b0111 : 4'b1110;
        endcase
        if (rd && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) code = ~code;
        return code;
    endfunction

    // Most 6-bit codes carry EDCBA as sent in abcde. The rest flip the bits
    // shown below, and codes that are not valid decode to anything.
    function automatic logic [4:0] six_decode(input logic [5:0] code);
        logic [4:0] flip;
        case (code)
            6'b000101, 6'b000111, 6'b001001, 6'b010001, 6'b100001, 6'b110000: flip = 5'b11111;
            6'b000110, 6'b001010, 6'b010010, 6'b100010:                       flip = 5'b10000;
            6'b011101, 6'b101101, 6'b110101, 6'b111001:                       flip = 5'b01111;
            6'b010100, 6'b010111:                                             flip = 5'b10101;
            6'b011000, 6'b011011:                                             flip = 5'b00110;
            6'b100100, 6'b100111:                                             flip = 5'b11001;
            6'b101000, 6'b101011:                                             flip = 5'b01010;
            6'b001100:                                                        flip = 5'b10100;
            6'b110011:                                                        flip = 5'b01011;
            default:                                                          flip = 5'b00000;
        endcase
        return {code[1], code[2], code[3], code[4], code[5]} ^ flip;
    endfunction

    function automatic logic [2:0] four_decode(input logic [3:0] code);
        case (code)
            4'b1011, 4'b0100: return 3'd0;
            4'b1001:          return 3'd1;
            4'b0101:          return 3'd2;
            4'b1100, 4'b0011: return 3'd3;
            4'b1101, 4'b0010: return 3'd4;
            4'b1010:          return 3'd5;
            4'b0110:          return 3'd6;
            default:          return 3'd7;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // 8b/10b symbol encode
    // ------------------------------------------------------------------------

    function automatic logic [9:0] symbol_encode(input logic [7:0] value, input logic k, input logic rd);
        logic [4:0] x;
        logic [2:0] y;
        logic [5:0] six;
        logic [3:0] four;
        logic       rd_six;
        logic       alternate;
        x = value[4:0];
        y = value[7:5];

        // K28.y at RD- is 001111 followed by the RD+ data sub-block, and
        // every K symbol at RD+ is the complement of its RD- form.
        if (k) begin
            six  = (x == 5'd28) ? 6'b001111 : six_minus(x);
            four = (x == 5'd28) ? four_code(y, 1'b1, y == 3'd7) : 4'b1000;
            if (rd) begin
                six  = ~six;
                four = ~four;
            end
        end else begin
            six    = six_code(x, rd);
            rd_six = rd ^ six_unbalanced(x);
            alternate = rd_six ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                               : (x == 5'd17 || x == 5'd18 || x == 5'd20);
            four = four_code(y, rd_six, alternate);
        end
        return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    endfunction

    // ------------------------------------------------------------------------
    // 8b/10b symbol decode
    // ------------------------------------------------------------------------

    // A symbol is valid only if it encodes back to itself at the current
    // running disparity. Rather than encode again, the 6-bit sub-block and
    // the disparity are reduced to a few flags, and the 4-bit sub-block is
    // checked against them. Value and K are left undefined for an invalid
    // symbol, because every word holding one is an error word.
    typedef struct packed {
        logic [4:0] x;
        logic       valid;
        logic       k28;
        logic       rd;
        logic       alternate;
        logic       partner;
        logic [3:0] four;
    } six_split_t;

    typedef struct packed {
        logic [7:0] value;
        logic       k;
        logic       error;
    } split_t;

    function automatic six_split_t symbol_six(input logic [9:0] symbol, input logic rd);
        six_split_t result;
        logic [5:0] six;
        logic [2:0] ones;
        six              = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
        ones             = 3'($countones(symbol[5:0]));
        result.x         = six_decode(six);
        result.k28       = six == (rd ? 6'b110000 : 6'b001111);
        result.valid     = rd ? (ones == 3'd3 && six != 6'b111000) || (ones == 3'd2 && six != 6'b000011)
                              : (ones == 3'd3 && six != 6'b000111) || (ones == 3'd4 && six != 6'b111100);
        result.rd        = (ones > 3'd3) || (ones == 3'd3 && rd);
        result.alternate = result.rd ? (result.x == 5'd11 || result.x == 5'd13 || result.x == 5'd14)
                                     : (result.x == 5'd17 || result.x == 5'd18 || result.x == 5'd20);
        result.partner   = result.x == 5'd23 || result.x == 5'd27 || result.x == 5'd29 || result.x == 5'd30;
        result.four      = {symbol[6], symbol[7], symbol[8], symbol[9]};
        return result;
    endfunction

    // Taken at negative disparity, the data and K28 sub-blocks share seven
    // codes and differ only in the two forms of y = 7.
    function automatic split_t symbol_join(input six_split_t part);
        split_t     result;
        logic [3:0] four;
        logic       common;
        four   = part.rd ? ~part.four : part.four;
        common = four == 4'b1011 || four == 4'b1100 || four == 4'b1101 || four == 4'b0110 ||
                 four == 4'b1010 || four == 4'b0101 || four == 4'b1001;
        result.value = {four_decode((part.k28 && !part.rd) ? ~part.four : part.four), part.x};
        result.k     = part.k28 || (part.partner && (part.four == 4'b0111 || part.four == 4'b1000));
        result.error = !part.valid || !(common ||
                                        (four == 4'b1110 && !part.k28 && !part.alternate) ||
                                        (four == 4'b0111 && (part.k28 || part.alternate || part.partner)));
        return result;
    endfunction

    // The running disparity is recovered per sub-block. After the 6-bit and
    // then the 4-bit sub-block it follows the sub-block's own disparity. A
    // neutral sub-block keeps it, except the two that have a form for each
    // disparity: abcdei 111000 (D.7) and fghj 1100 (x.3) are sent only at
    // negative disparity, and 000111 and 0011 only at positive. For a valid
    // code this is the usual rule, and after an error it resynchronizes on
    // the next unbalanced or two-form sub-block. Index 0 is bit a, so abcdei
    // 111000 is symbol[5:0] 6'b000111 and fghj 1100 is symbol[9:6] 4'b0011.
    function automatic logic symbol_disparity(input logic [9:0] symbol, input logic rd);
        logic [2:0] six_ones;
        logic [2:0] four_ones;
        logic       rd_six;
        six_ones  = 3'($countones(symbol[5:0]));
        four_ones = 3'($countones(symbol[9:6]));
        if (six_ones > 3'd3)                rd_six = 1'b1;
        else if (six_ones < 3'd3)           rd_six = 1'b0;
        else if (symbol[5:0] == 6'b000111)  rd_six = 1'b0;
        else if (symbol[5:0] == 6'b111000)  rd_six = 1'b1;
        else                                rd_six = rd;
        if (four_ones > 3'd2)               return 1'b1;
        else if (four_ones < 3'd2)          return 1'b0;
        else if (symbol[9:6] == 4'b0011)    return 1'b0;
        else if (symbol[9:6] == 4'b1100)    return 1'b1;
        else                                return rd_six;
    endfunction

    typedef struct packed {
        logic [7:0] value;
        logic       k;
        logic       error;
        logic       rd;
    } decoded_t;

    function automatic decoded_t symbol_decode(input logic [9:0] symbol, input logic rd);
        decoded_t result;
        split_t   split;
        split        = symbol_join(symbol_six(symbol, rd));
        result.value = split.value;
        result.k     = split.k;
        result.error = split.error;
        result.rd    = symbol_disparity(symbol, rd);
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // CRCs, one byte per call, most significant bit first
    // ------------------------------------------------------------------------

    function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
        logic [15:0] next;
        next = crc ^ {data, 8'h00};
        for (int i = 0; i < 8; i++)
            next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
        return next;
    endfunction

    function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
        logic [7:0] next;
        next = crc ^ data;
        for (int i = 0; i < 8; i++)
            next = next[7] ? {next[6:0], 1'b0} ^ 8'h07 : {next[6:0], 1'b0};
        return next;
    endfunction

    function automatic logic [35:0] with_parity(input logic [31:0] word);
        return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0], word};
    endfunction

endpackage
