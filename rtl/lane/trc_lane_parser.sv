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
    output logic         record_word,
    output logic [31:0]  word_data,

    output logic         heartbeat_done,
    output logic         heartbeat_good,
    output logic [47:0]  heartbeat_timestamp,

    output logic         record_done,
    output logic         record_good
);

    // ------------------------------------------------------------------------
    // Symbol decode, one symbol per cycle
    // ------------------------------------------------------------------------

    // The decode takes two registered steps and one plain delay, so a word
    // still reaches the parser output eight cycles after it is loaded.
    logic [39:0] pending;
    logic [2:0]  remaining;
    logic        rd;

    logic        half_valid;
    six_split_t  half;

    logic        split_valid;
    split_t      split;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            pending    <= '0;
            remaining  <= '0;
            rd         <= 1'b0;
            half_valid <= 1'b0;
            half       <= '0;
        end else begin
            half_valid <= 1'b0;
            if (word_valid) begin
                pending   <= word;
                remaining <= 3'd4;
            end else if (remaining != 0) begin
                pending    <= {10'b0, pending[39:10]};
                remaining  <= remaining - 1'b1;
                half_valid <= 1'b1;
                half       <= symbol_six(pending[9:0], rd);
                rd         <= symbol_disparity(pending[9:0], rd);
            end
        end
    end

    // 3b/4b check and K flag
    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            split_valid <= 1'b0;
            split       <= '0;
        end else begin
            split_valid <= half_valid;
            if (half_valid) begin
                split <= symbol_join(half);
            end
        end
    end

    logic       delay_valid;
    split_t     delayed;

    logic       symbol_valid;
    logic [1:0] symbol_index;
    logic [7:0] symbol_value;
    logic       symbol_k;
    logic       symbol_error;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            delay_valid  <= 1'b0;
            delayed      <= '0;
            symbol_valid <= 1'b0;
            symbol_index <= '0;
            symbol_value <= '0;
            symbol_k     <= 1'b0;
            symbol_error <= 1'b0;
        end else begin
            delay_valid <= split_valid;
            if (split_valid) delayed <= split;

            symbol_valid <= delay_valid;
            if (delay_valid) begin
                symbol_index <= symbol_valid ? symbol_index + 1'b1 : 2'd0;
                symbol_value <= delayed.value;
                symbol_k     <= delayed.k;
                symbol_error <= delayed.error;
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
                is_start     <= kmask == 4'b1000 && bytes[31:24] == K27_7;
                is_data      <= kmask == 4'b0000;
                is_bad       <= errors || !((kmask == 4'b1000 && (bytes[31:24] == K28_5 || bytes[31:24] == K27_7 ||
                                                                  bytes[31:24] == K28_0)) ||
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
            record_word         <= 1'b0;
            word_data           <= '0;
            heartbeat_done      <= 1'b0;
            heartbeat_good      <= 1'b0;
            heartbeat_timestamp <= '0;
            record_done         <= 1'b0;
            record_good         <= 1'b0;
        end else begin
            word_done      <= classified;
            word_error     <= classified && (positional ? position_bad : is_bad);
            probe_valid    <= 1'b0;
            record_word    <= 1'b0;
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
                            word_data   <= bytes;
                        end
                    end
                    EXPECT_HB1: begin
                        heartbeat_done      <= 1'b1;
                        heartbeat_good      <= !position_bad && crc8_match;
                        heartbeat_timestamp <= {heartbeat_high, bytes[31:8]};
                        state <= EXPECT_ANY;
                    end
                    EXPECT_REC1, EXPECT_REC2, EXPECT_REC3, EXPECT_REC4: begin
                        record_word <= 1'b1;
                        word_data   <= bytes;
                        state <= expect_t'(state + 1'b1);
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
