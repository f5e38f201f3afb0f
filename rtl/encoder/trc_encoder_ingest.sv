// ============================================================================
// trc_encoder_ingest.sv
// Tree beats into the event buffer
// ============================================================================

module trc_encoder_ingest
    import trc_encoder_pkg::*;
#(
    parameter int BUFFER_LOG2 = 11
) (
    input  logic                   clk,
    input  logic                   clr_n,
    input  logic                   rst_n,
    input  logic                   restart,

    input  logic                   tree_valid,
    output logic                   tree_ready,
    input  logic [63:0]            tree_data,
    input  logic                   tree_last,
    input  logic                   tree_parity_error,

    output logic                   buffer_write,
    output logic [BUFFER_LOG2-1:0] buffer_address,
    output logic [67:0]            buffer_data,
    input  logic [BUFFER_LOG2:0]   release_pointer,

    output logic                   descriptor_write,
    output event_descriptor_t      descriptor,
    input  logic [5:0]             descriptor_used
);

    localparam logic [1:0] KIND_HEAD    = 2'd0;
    localparam logic [1:0] KIND_CHECKER = 2'd1;
    localparam logic [1:0] KIND_VALUES  = 2'd2;
    localparam logic [1:0] KIND_WINDOW  = 2'd3;

    // Beats accepted and not yet written, plus one cycle of stale room
    localparam int BUFFER_MARGIN     = 8;
    localparam int DESCRIPTOR_MARGIN = 4;
    localparam int BUFFER_DEPTH      = 1 << BUFFER_LOG2;

    // ========================================================================
    // Admission
    // ========================================================================
    logic                 room;
    logic [BUFFER_LOG2:0] write_pointer;
    logic [BUFFER_LOG2:0] buffer_used;

    assign buffer_used = write_pointer - release_pointer;
    assign tree_ready  = rst_n && room;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) room <= 1'b1;
        else if (rst_n) room <= (int'(buffer_used) < BUFFER_DEPTH - BUFFER_MARGIN)
                         && (int'(descriptor_used) < 32 - DESCRIPTOR_MARGIN);
    end

    // ========================================================================
    // Stage 0: input register
    // ========================================================================
    logic        take;
    logic [1:0]  arrival_kind;
    logic [7:0]  arrival_window_index;

    logic        s0_valid, s0_last, s0_parity;
    logic [1:0]  s0_kind;
    logic [7:0]  s0_window_index;
    logic [63:0] s0_data;

    assign take = tree_valid && tree_ready;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            arrival_kind         <= KIND_HEAD;
            arrival_window_index <= '0;
            s0_valid             <= 1'b0;
        end else if (rst_n) begin
            s0_valid <= take;
            if (take) begin
                if (tree_last) begin
                    arrival_kind         <= KIND_HEAD;
                    arrival_window_index <= '0;
                end else if (arrival_kind != KIND_WINDOW) begin
                    arrival_kind <= arrival_kind + 1'b1;
                end else begin
                    arrival_window_index <= arrival_window_index + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            s0_data         <= tree_data;
            s0_last         <= tree_last;
            s0_parity       <= tree_parity_error;
            s0_kind         <= arrival_kind;
            s0_window_index <= arrival_window_index;
        end
    end

    // ========================================================================
    // Stage 1: differences against the record and window references
    // ========================================================================
    logic [5:0]  event_number;
    logic        key_event;
    logic [47:0] previous_timestamp;
    logic [15:0] previous_checker;
    logic [31:0] previous_expected, previous_actual;
    logic [31:0] previous_word;
    logic [9:0]  word_count;

    logic        s1_valid, s1_last, s1_parity, s1_key, s1_second_valid;
    logic [1:0]  s1_kind;
    logic [7:0]  s1_window_index;
    logic [63:0] s1_data;
    logic [47:0] s1_timestamp_delta;
    logic [31:0] s1_high_delta, s1_low_delta;

    logic        head_key;
    logic [47:0] timestamp_reference;
    logic [15:0] checker_reference;
    logic [31:0] expected_reference, actual_reference, word_reference;

    assign head_key            = (event_number == '0);
    assign timestamp_reference = head_key  ? '0 : previous_timestamp;
    assign checker_reference   = key_event ? '0 : previous_checker;
    assign expected_reference  = key_event ? '0 : previous_expected;
    assign actual_reference    = key_event ? '0 : previous_actual;
    assign word_reference      = (s0_window_index == '0) ? '0 : previous_word;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            event_number <= '0;
            s1_valid     <= 1'b0;
        end else if (rst_n) begin
            s1_valid <= s0_valid;
            if (restart)                               event_number <= '0;
            else if (s0_valid && s0_kind == KIND_HEAD) event_number <= event_number + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (s0_valid) begin
            s1_data         <= s0_data;
            s1_last         <= s0_last;
            s1_parity       <= s0_parity;
            s1_kind         <= s0_kind;
            s1_window_index <= s0_window_index;
            s1_second_valid <= ({1'b0, s0_window_index, 1'b1} < word_count);

            case (s0_kind)
                KIND_HEAD: begin
                    key_event          <= head_key;
                    s1_key             <= head_key;
                    s1_timestamp_delta <= s0_data[63:16] - timestamp_reference;
                    previous_timestamp <= s0_data[63:16];
                end
                KIND_CHECKER: begin
                    s1_high_delta      <= {16'd0, s0_data[63:48] ^ checker_reference};
                    previous_checker   <= s0_data[63:48];
                    word_count         <= {1'b0, s0_data[47:39]} + {2'b0, s0_data[38:31]};
                end
                KIND_VALUES: begin
                    s1_high_delta      <= s0_data[63:32] ^ expected_reference;
                    s1_low_delta       <= s0_data[31:0] ^ actual_reference;
                    previous_expected  <= s0_data[63:32];
                    previous_actual    <= s0_data[31:0];
                end
                default: begin
                    s1_high_delta      <= s0_data[63:32] - word_reference;
                    s1_low_delta       <= s0_data[31:0] - s0_data[63:32];
                    previous_word      <= s0_data[31:0];
                end
            endcase
        end
    end

    // ========================================================================
    // Stage 2: classes and block cost
    // ========================================================================
    logic        s2_valid, s2_last, s2_parity, s2_key;
    logic [1:0]  s2_kind;
    logic [7:0]  s2_window_index;
    logic [7:0]  s2_head_bits;
    logic [16:0] s2_counts;
    logic [1:0]  s2_high_class, s2_low_class;
    logic [63:0] s2_field;
    logic signed [4:0] s2_cost;

    logic [1:0]  high_word_class, low_word_class;
    logic [1:0]  record_high_class, record_low_class;
    logic [1:0]  head_class, checker_field_class;

    assign head_class          = timestamp_class(s1_timestamp_delta);
    assign checker_field_class = checker_class(s1_high_delta[15:0]);
    assign record_high_class   = value_class(s1_high_delta);
    assign record_low_class    = value_class(s1_low_delta);
    assign high_word_class     = word_class(s1_high_delta);
    assign low_word_class      = s1_second_valid ? word_class(s1_low_delta) : 2'd0;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) s2_valid <= 1'b0;
        else if (rst_n) s2_valid <= s1_valid;
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_head_bits    <= s1_data[15:8];
            s2_counts       <= s1_data[47:31];
            s2_last         <= s1_last;
            s2_parity       <= s1_parity;
            s2_key          <= s1_key;
            s2_kind         <= s1_kind;
            s2_window_index <= s1_window_index;

            // Class 3 sends the field itself rather than its difference
            case (s1_kind)
                KIND_HEAD: begin
                    s2_high_class <= head_class;
                    s2_field      <= {(head_class == 2'd3) ? s1_data[63:16] : s1_timestamp_delta, 16'd0};
                end
                KIND_CHECKER: begin
                    s2_high_class <= checker_field_class;
                    s2_field      <= {48'd0, s1_high_delta[15:0]};
                end
                KIND_VALUES: begin
                    s2_high_class <= record_high_class;
                    s2_low_class  <= record_low_class;
                    s2_field      <= {(record_high_class == 2'd3) ? s1_data[63:32] : s1_high_delta,
                                      (record_low_class == 2'd3)  ? s1_data[31:0]  : s1_low_delta};
                end
                default: begin
                    s2_high_class <= high_word_class;
                    s2_low_class  <= low_word_class;
                    s2_field      <= s1_data;
                end
            endcase

            // Delta bytes less raw bytes of this beat
            s2_cost <= $signed({2'b0, word_bytes(high_word_class)})
                     + $signed({2'b0, word_bytes(low_word_class)})
                     + $signed({4'b0, ~s1_window_index[0]})
                     - (s1_second_valid ? 5'sd8 : 5'sd4);
        end
    end

    // ========================================================================
    // Stage 3: buffer writes and descriptor
    // ========================================================================
    logic [47:0]        held_timestamp;
    logic [4:0]         held_lane;
    logic [2:0]         held_flags;
    logic               held_key;
    logic [8:0]         held_pre_count;
    logic [7:0]         held_post_count;
    logic [7:0]         record_control;
    logic               parity_seen;
    logic [5:0]         raw_blocks;
    logic signed [9:0]  block_balance;

    logic signed [9:0]  balance_next;
    logic               block_end;
    logic [5:0]         raw_blocks_next;
    logic [2:0]         block_index;

    assign balance_next = block_balance + 10'(s2_cost);
    assign block_end    = s2_last || (s2_window_index[4:0] == 5'd31);
    assign block_index  = s2_window_index[7:5];

    always_comb begin
        raw_blocks_next = raw_blocks;
        if (s2_kind == KIND_WINDOW && block_end && !balance_next[9])
            raw_blocks_next[block_index] = 1'b1;
    end

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            write_pointer    <= '0;
            buffer_write     <= 1'b0;
            descriptor_write <= 1'b0;
        end else if (rst_n) begin
            buffer_write     <= s2_valid && (s2_kind != KIND_HEAD);
            descriptor_write <= s2_valid && s2_last;
            if (s2_valid && s2_kind != KIND_HEAD) write_pointer <= write_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            buffer_address <= write_pointer[BUFFER_LOG2-1:0];

            case (s2_kind)
                KIND_HEAD: begin
                    held_timestamp      <= s2_field[63:16];
                    held_lane           <= s2_head_bits[7:3];
                    held_flags          <= s2_head_bits[2:0];
                    held_key            <= s2_key;
                    record_control      <= {6'd0, s2_high_class};
                    parity_seen         <= 1'b0;
                    raw_blocks          <= '0;
                    block_balance       <= '0;
                end
                KIND_CHECKER: begin
                    buffer_data         <= {4'd0, held_timestamp, s2_field[15:0]};
                    held_pre_count      <= s2_counts[16:8];
                    held_post_count     <= s2_counts[7:0];
                    record_control[3:2] <= s2_high_class;
                end
                KIND_VALUES: begin
                    buffer_data         <= {4'd0, s2_field};
                    record_control[7:4] <= {s2_low_class, s2_high_class};
                end
                default: begin
                    buffer_data         <= {s2_low_class, s2_high_class, s2_field};
                    parity_seen         <= parity_seen || s2_parity;
                    raw_blocks          <= raw_blocks_next;
                    block_balance       <= block_end ? 10'sd0 : balance_next;
                end
            endcase

            descriptor.late           <= held_flags[2];
            descriptor.truncated      <= held_flags[1];
            descriptor.shortened      <= held_flags[0];
            descriptor.parity         <= parity_seen || (s2_kind == KIND_WINDOW && s2_parity);
            descriptor.key            <= held_key;
            descriptor.lane           <= held_lane;
            descriptor.pre_count      <= held_pre_count;
            descriptor.post_count     <= held_post_count;
            descriptor.record_control <= (s2_kind == KIND_VALUES) ? {s2_low_class, s2_high_class, record_control[3:0]}
                                                                 : record_control;
            descriptor.raw_blocks     <= (s2_kind == KIND_WINDOW) ? raw_blocks_next : '0;
        end
    end

endmodule
