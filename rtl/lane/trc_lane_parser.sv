// ============================================================================
// trc_lane_parser.sv
// 8b/10b decode, word parser and CRC checks
// ============================================================================

module trc_lane_parser
    import trc_lane_pkg::*;
(
    input  logic         lane_clk,
    input  logic         lane_rst_n,

    input  logic         word_valid,
    input  logic [39:0]  word,

    output logic         word_done,
    output logic         word_error,

    output logic         probe_valid,
    output logic [31:0]  probe_data,

    output logic         heartbeat_done,
    output logic         heartbeat_good,
    output logic [47:0]  heartbeat_timestamp,

    output logic         record_done,
    output logic         record_good,
    output logic [47:0]  record_timestamp,
    output logic [15:0]  record_checker,
    output logic [31:0]  record_expected,
    output logic [31:0]  record_actual
);

    // ------------------------------------------------------------------------
    // Symbol split, one symbol per cycle
    // ------------------------------------------------------------------------

    // Each symbol's disparity is classed when the word is loaded, so the
    // running disparity loop is one gate deep.
    logic [39:0] pending;
    logic [3:0]  heavy;
    logic [3:0]  light;
    logic [2:0]  remaining;
    logic        rd;

    logic        half_valid;
    logic [9:0]  half_symbol;
    logic        half_rd;
    six_split_t  half;

    logic        split_valid;
    logic [9:0]  split_symbol;
    logic        split_rd;
    split_t      split;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            pending      <= '0;
            heavy        <= '0;
            light        <= '0;
            remaining    <= '0;
            rd           <= 1'b0;
            half_valid   <= 1'b0;
            half_symbol  <= '0;
            half_rd      <= 1'b0;
            half         <= '0;
        end else begin
            half_valid <= 1'b0;
            if (word_valid) begin
                pending   <= word;
                remaining <= 3'd4;
                for (int index = 0; index < 4; index++) begin
                    heavy[index] <= symbol_disparity(word[10*index +: 10], 1'b0);
                    light[index] <= !symbol_disparity(word[10*index +: 10], 1'b1);
                end
            end else if (remaining != 0) begin
                pending      <= {10'b0, pending[39:10]};
                heavy        <= {1'b0, heavy[3:1]};
                light        <= {1'b0, light[3:1]};
                remaining    <= remaining - 1'b1;
                half_valid   <= 1'b1;
                half_symbol  <= pending[9:0];
                half_rd      <= rd;
                half         <= symbol_six(pending[9:0]);
                rd           <= heavy[0] || (rd && !light[0]);
            end
        end
    end

    // 3b/4b half and K flag
    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            split_valid  <= 1'b0;
            split_symbol <= '0;
            split_rd     <= 1'b0;
            split        <= '0;
        end else begin
            split_valid <= half_valid;
            if (half_valid) begin
                split_symbol <= half_symbol;
                split_rd     <= half_rd;
                split        <= symbol_join(half);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol check, re-encode then compare
    // ------------------------------------------------------------------------

    logic       encoded_valid;
    logic [9:0] encoded_symbol;
    logic [9:0] encoded_expected;
    split_t     encoded;

    logic       symbol_valid;
    logic [1:0] symbol_index;
    logic [7:0] symbol_value;
    logic       symbol_k;
    logic       symbol_error;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            encoded_valid    <= 1'b0;
            encoded_symbol   <= '0;
            encoded_expected <= '0;
            encoded          <= '0;
            symbol_valid     <= 1'b0;
            symbol_index     <= '0;
            symbol_value     <= '0;
            symbol_k         <= 1'b0;
            symbol_error     <= 1'b0;
        end else begin
            encoded_valid <= split_valid;
            if (split_valid) begin
                encoded_symbol   <= split_symbol;
                encoded_expected <= symbol_encode(split.value, split.k, split_rd);
                encoded          <= split;
            end

            symbol_valid <= encoded_valid;
            if (encoded_valid) begin
                symbol_index <= symbol_valid ? symbol_index + 1'b1 : 2'd0;
                symbol_value <= encoded.value;
                symbol_k     <= encoded.k;
                symbol_error <= encoded_expected != encoded_symbol;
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
    logic [3:0]  kmask;
    logic        errors;
    logic        collected;
    logic [15:0] crc16;
    logic [7:0]  crc8;

    logic        in_record_data;
    assign in_record_data = (state == EXPECT_REC1) || (state == EXPECT_REC2) ||
                            (state == EXPECT_REC3) || (state == EXPECT_REC4);

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            bytes     <= '0;
            kmask     <= '0;
            errors    <= 1'b0;
            collected <= 1'b0;
            crc8      <= '0;
        end else begin
            collected <= symbol_valid && symbol_index == 2'd3;
            if (symbol_valid) begin
                bytes <= {bytes[23:0], symbol_value};
                kmask <= {kmask[2:0], symbol_k};
                errors <= (symbol_index == 2'd0) ? symbol_error : errors | symbol_error;

                // CRC-8 restarts on every word that may be heartbeat word 0
                if (state == EXPECT_HB1) begin
                    if (symbol_index != 2'd3) crc8 <= crc8_byte(crc8, symbol_value);
                end else if (symbol_index == 2'd0) begin
                    crc8 <= '0;
                end else begin
                    crc8 <= crc8_byte(crc8, symbol_value);
                end
            end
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

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            classified   <= 1'b0;
            is_heartbeat <= 1'b0;
            is_start     <= 1'b0;
            is_data      <= 1'b0;
            is_bad       <= 1'b0;
            crc16_match  <= 1'b0;
            crc8_match   <= 1'b0;
        end else begin
            classified <= collected;
            if (collected) begin
                is_heartbeat <= kmask == 4'b1000 && bytes[31:24] == K28_5;
                is_start     <= kmask == 4'b1000 && bytes[31:24] == K27_7 && bytes[23:0] == '0;
                is_data      <= kmask == 4'b0000;
                is_bad       <= errors || !((kmask == 4'b1000 && bytes[31:24] == K28_5) ||
                                            (kmask == 4'b1000 && bytes[31:24] == K27_7 && bytes[23:0] == '0) ||
                                            (kmask == 4'b1000 && bytes[31:24] == K28_0 && bytes[23:0] == '0) ||
                                            kmask == 4'b0000);
                crc16_match  <= bytes == {crc16, 16'h0000};
                crc8_match   <= crc8 == bytes[7:0];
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

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            state               <= EXPECT_ANY;
            crc16               <= 16'hFFFF;
            heartbeat_high      <= '0;
            record_bad          <= 1'b0;
            word_done           <= 1'b0;
            word_error          <= 1'b0;
            probe_valid         <= 1'b0;
            probe_data          <= '0;
            heartbeat_done      <= 1'b0;
            heartbeat_good      <= 1'b0;
            heartbeat_timestamp <= '0;
            record_done         <= 1'b0;
            record_good         <= 1'b0;
            record_timestamp    <= '0;
            record_checker      <= '0;
            record_expected     <= '0;
            record_actual       <= '0;
        end else begin
            word_done      <= classified;
            word_error     <= classified && (positional ? position_bad : is_bad);
            probe_valid    <= 1'b0;
            heartbeat_done <= 1'b0;
            record_done    <= 1'b0;

            // CRC-16 runs over the four record data words
            if (symbol_valid && in_record_data) crc16 <= crc16_byte(crc16, symbol_value);

            if (classified) begin
                if (positional) record_bad <= record_bad || position_bad;

                case (state)
                    EXPECT_ANY: begin
                        if (!is_bad && is_heartbeat) begin
                            heartbeat_high <= bytes[23:0];
                            state <= EXPECT_HB1;
                        end
                        if (!is_bad && is_start) begin
                            crc16      <= 16'hFFFF;
                            record_bad <= 1'b0;
                            state <= EXPECT_REC1;
                        end
                        if (!is_bad && is_data) begin
                            probe_valid <= 1'b1;
                            probe_data  <= bytes;
                        end
                    end
                    EXPECT_HB1: begin
                        heartbeat_done      <= 1'b1;
                        heartbeat_good      <= !position_bad && crc8_match;
                        heartbeat_timestamp <= {heartbeat_high, bytes[31:8]};
                        state <= EXPECT_ANY;
                    end
                    EXPECT_REC1: begin
                        record_timestamp[47:16] <= bytes;
                        state <= EXPECT_REC2;
                    end
                    EXPECT_REC2: begin
                        record_timestamp[15:0] <= bytes[31:16];
                        record_checker         <= bytes[15:0];
                        state <= EXPECT_REC3;
                    end
                    EXPECT_REC3: begin
                        record_expected <= bytes;
                        state <= EXPECT_REC4;
                    end
                    EXPECT_REC4: begin
                        record_actual <= bytes;
                        state <= EXPECT_REC5;
                    end
                    default: begin
                        record_done <= 1'b1;
                        record_good <= !record_bad && !position_bad && crc16_match;
                        state <= EXPECT_ANY;
                    end
                endcase
            end
        end
    end

endmodule
