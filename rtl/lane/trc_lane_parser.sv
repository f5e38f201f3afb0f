// ============================================================================
// trc_lane_parser.sv
// 8b/10b decode, word parser and CRC checks
// ============================================================================

module trc_lane_parser
    import trc_lane_pkg::*;
(
    input  logic         lane_clk,
    input  logic         lane_clr_n,
    input  logic         lane_rst_n,

    input  logic         word_valid,
    input  logic [15:0]  word,

    output logic         word_done,
    output logic         word_error,

    output logic         probe_valid,
    output logic         record_word,
    output logic [31:0]  word_data,
    output logic [3:0]   word_parity,

    output logic         entry_next,
    output logic         heartbeat_done,
    output logic         heartbeat_good,
    output logic         good_heartbeat,
    output logic [47:0]  heartbeat_timestamp,

    output logic         record_done,
    output logic         record_good,
    output logic         good_record
);

    // ------------------------------------------------------------------------
    // Symbol decode
    // ------------------------------------------------------------------------

    // The front word moves down by a nibble every cycle, so symbol s sits at
    // bit 10s - 4t, t cycles after the word arrives. Symbols 0 and 2 are
    // picked at bit 0 (t = 0 and 5) and symbols 1 and 3 at bit 6 (t = 1 and
    // 6), which takes a 2:1 select where one fixed pick time per symbol took
    // a 4:1. Symbol 3 is collected three cycles before the next word's
    // symbol 0, which leaves the collected word in place for the heartbeat's
    // second row.
    logic [5:0]  pick_wait;
    logic        pick_high;
    logic        symbol_busy;
    logic [1:0]  busy_index;
    logic [9:0]  symbol_bits;
    logic        rd;

    logic        half_valid;
    logic [1:0]  half_index;
    six_split_t  half;

    assign pick_high = pick_wait[0] || pick_wait[5];

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            pick_wait   <= '0;
            symbol_busy <= 1'b0;
            busy_index  <= '0;
            symbol_bits <= '0;
            rd          <= 1'b0;
            half_valid  <= 1'b0;
            half_index  <= '0;
            half        <= '0;
        end else if (lane_rst_n) begin
            pick_wait   <= {pick_wait[4:0], word_valid};
            symbol_busy <= word_valid || pick_wait[0] || pick_wait[4] || pick_wait[5];
            half_valid  <= symbol_busy;
            if (word_valid || pick_wait[0] || pick_wait[4] || pick_wait[5]) begin
                symbol_bits <= pick_high ? word[15:6] : word[9:0];
                busy_index  <= {pick_wait[4] || pick_wait[5], pick_high};
            end
            if (symbol_busy) begin
                half       <= symbol_six(symbol_bits, rd);
                half_index <= busy_index;
                rd         <= symbol_disparity(symbol_bits, rd);
            end
        end
    end

    // 3b/4b check and K flag
    logic       symbol_valid;
    logic [1:0] symbol_index;
    logic [7:0] symbol_value;
    logic       symbol_k;
    logic       symbol_error;
    split_t     split;

    assign split = symbol_join(half);

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            symbol_valid <= 1'b0;
            symbol_index <= '0;
            symbol_value <= '0;
            symbol_k     <= 1'b0;
            symbol_error <= 1'b0;
        end else if (lane_rst_n) begin
            symbol_valid <= half_valid;
            if (half_valid) begin
                symbol_index <= half_index;
                symbol_value <= split.value;
                symbol_k     <= split.k;
                symbol_error <= split.error;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word collect and CRCs
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        EXPECT_ANY, EXPECT_HB1, EXPECT_REC1, EXPECT_REC2, EXPECT_REC3, EXPECT_REC4, EXPECT_REC5
    } expect_t;

    expect_t     state;
    logic [31:0] bytes;
    logic [3:0]  byte_parity;
    logic [3:0]  kmask;
    logic        errors;
    logic        collected;
    logic [15:0] crc16;
    logic [7:0]  crc8;

    // The CRC-16 also takes the two CRC bytes of word 5, and the CRC-8 the
    // CRC byte of heartbeat word 1, so that a good CRC leaves zero behind.
    // A zero test is half the size of a compare.
    logic        in_record_data;
    assign in_record_data = (state == EXPECT_REC1) || (state == EXPECT_REC2) ||
                            (state == EXPECT_REC3) || (state == EXPECT_REC4) ||
                            (state == EXPECT_REC5 && !symbol_index[1]);

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            bytes       <= '0;
            byte_parity <= '0;
            kmask       <= '0;
            errors      <= 1'b0;
            collected   <= 1'b0;
        end else if (lane_rst_n) begin
            collected <= symbol_valid && symbol_index == 2'd3;
            if (symbol_valid) begin
                bytes       <= {bytes[23:0], symbol_value};
                byte_parity <= {byte_parity[2:0], ^symbol_value};
                kmask       <= {kmask[2:0], symbol_k};
                errors      <= (symbol_index == 2'd0) ? symbol_error : errors | symbol_error;
            end
        end
    end

    // CRC-8 restarts on every word that may be heartbeat word 0, and
    // CRC-16 runs over the four record data words. Both restart before any
    // use. They take the lane clear, so that every lane clock flip-flop of
    // the lane shares one LSR net and the restarts go to the LUTs.
    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            crc8  <= '0;
            crc16 <= 16'hFFFF;
        end else begin
            if (symbol_valid && state != EXPECT_HB1 && symbol_index == 2'd0)
                crc8 <= '0;
            else if (symbol_valid)
                crc8 <= crc8_byte(crc8, symbol_value);

            if (state == EXPECT_ANY)
                crc16 <= 16'hFFFF;
            else if (symbol_valid && in_record_data)
                crc16 <= crc16_byte(crc16, symbol_value);
        end
    end

    // ------------------------------------------------------------------------
    // Word classes
    // ------------------------------------------------------------------------

    // Symbol 0 is in kmask bit 3 and bytes 31:24. The classes and CRC
    // matches are registered a cycle after the word is collected.
    logic is_heartbeat, is_start, is_data, is_bad;
    logic crc16_match, crc8_match;
    logic classified;

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            classified   <= 1'b0;
            is_heartbeat <= 1'b0;
            is_start     <= 1'b0;
            is_data      <= 1'b0;
            is_bad       <= 1'b0;
            crc16_match  <= 1'b0;
            crc8_match   <= 1'b0;
        end else if (lane_rst_n) begin
            classified <= collected;
            if (collected) begin
                is_heartbeat <= kmask == 4'b1000 && bytes[31:24] == K28_5;
                is_start     <= kmask == 4'b1000 && bytes[31:24] == K27_7;
                is_data      <= kmask == 4'b0000;
                is_bad       <= errors || !((kmask == 4'b1000 && (bytes[31:24] == K28_5 || bytes[31:24] == K27_7 ||
                                                                  bytes[31:24] == K28_0)) ||
                                            kmask == 4'b0000);
                crc16_match  <= crc16 == 0 && bytes[15:0] == 0;
                crc8_match   <= crc8 == 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    // A word in a heartbeat 1 or record position takes that position even
    // when it is an error word, and any K character there makes it one, so
    // a record always spans six words and a heartbeat two.
    logic [23:0] heartbeat_high;
    logic        positional;
    logic        position_bad;
    logic        record_bad;

    assign positional   = state != EXPECT_ANY;
    assign position_bad = is_bad || !is_data;

    // A heartbeat or record ends in the next cycle
    assign entry_next   = classified && (state == EXPECT_HB1 || state == EXPECT_REC5);

    // The collected word stays in place until the next word's first symbol,
    // at least four cycles after the outputs below, so it is passed on
    // without a copy. Byte parity is taken once per symbol on the way in.
    assign word_data           = bytes;
    assign word_parity         = byte_parity;
    assign heartbeat_timestamp = {heartbeat_high, bytes[31:8]};

    // The good entry strobes are set in the same branch as the done and
    // good flags, so each equals done && good in every cycle. The capture
    // and training enables take one flip-flop in place of an AND of two.
    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            state               <= EXPECT_ANY;
            heartbeat_high      <= '0;
            record_bad          <= 1'b0;
            word_done           <= 1'b0;
            word_error          <= 1'b0;
            probe_valid         <= 1'b0;
            record_word         <= 1'b0;
            heartbeat_done      <= 1'b0;
            heartbeat_good      <= 1'b0;
            good_heartbeat      <= 1'b0;
            record_done         <= 1'b0;
            record_good         <= 1'b0;
            good_record         <= 1'b0;
        end else if (lane_rst_n) begin
            word_done      <= classified;
            word_error     <= classified && (positional ? position_bad : is_bad);
            probe_valid    <= 1'b0;
            record_word    <= 1'b0;
            heartbeat_done <= 1'b0;
            good_heartbeat <= 1'b0;
            record_done    <= 1'b0;
            good_record    <= 1'b0;

            if (classified) begin
                if (positional) record_bad <= record_bad || position_bad;

                case (state)
                    EXPECT_ANY: begin
                        if (!is_bad && is_heartbeat) begin
                            heartbeat_high <= bytes[23:0];
                            state <= EXPECT_HB1;
                        end
                        if (!is_bad && is_start) begin
                            record_bad <= 1'b0;
                            state <= EXPECT_REC1;
                        end
                        if (!is_bad && is_data) probe_valid <= 1'b1;
                    end
                    EXPECT_HB1: begin
                        heartbeat_done      <= 1'b1;
                        heartbeat_good      <= !position_bad && crc8_match;
                        good_heartbeat      <= !position_bad && crc8_match;
                        state <= EXPECT_ANY;
                    end
                    EXPECT_REC1, EXPECT_REC2, EXPECT_REC3, EXPECT_REC4: begin
                        record_word <= 1'b1;
                        state <= expect_t'(3'(increment(16'(state))));
                    end
                    default: begin
                        record_done <= 1'b1;
                        record_good <= !record_bad && !position_bad && crc16_match;
                        good_record <= !record_bad && !position_bad && crc16_match;
                        state <= EXPECT_ANY;
                    end
                endcase
            end
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Good entry strobes against done and good
    // ------------------------------------------------------------------------

    always_ff @(posedge lane_clk) begin
        if (good_heartbeat != (heartbeat_done && heartbeat_good))
            $error("trc_lane_parser: good heartbeat %0d where done and good give %0d",
                   good_heartbeat, heartbeat_done && heartbeat_good);
        if (good_record != (record_done && record_good))
            $error("trc_lane_parser: good record %0d where done and good give %0d",
                   good_record, record_done && record_good);
    end
`endif

endmodule
