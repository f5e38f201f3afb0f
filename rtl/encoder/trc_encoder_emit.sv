// ============================================================================
// trc_encoder_emit.sv
// Buffered events into log byte beats
// ============================================================================

module trc_encoder_emit
    import trc_encoder_pkg::*;
#(
    parameter int BUFFER_LOG2 = 11
) (
    input  logic                   clk,
    input  logic                   clr_n,
    input  logic                   rst_n,

    input  logic                   descriptor_valid,
    input  event_descriptor_t      descriptor,
    output logic                   descriptor_read,

    output logic                   buffer_read,
    output logic [BUFFER_LOG2-1:0] buffer_address,
    input  logic [67:0]            buffer_q,
    output logic [BUFFER_LOG2:0]   release_pointer,

    output logic                   byte_valid,
    input  logic                   byte_ready,
    output logic [63:0]            byte_data,
    output logic [3:0]             byte_count,
    output logic                   byte_start,
    output logic                   logged_valid,
    output logic [4:0]             logged_lane
);

    localparam logic [2:0] PHASE_HEADER   = 3'd0;
    localparam logic [2:0] PHASE_RECORD_A = 3'd1;
    localparam logic [2:0] PHASE_RECORD_B = 3'd2;
    localparam logic [2:0] PHASE_BLOCK    = 3'd3;
    localparam logic [2:0] PHASE_ENTRY    = 3'd4;

    localparam logic [1:0] ITEM_IMMEDIATE = 2'd0;
    localparam logic [1:0] ITEM_RECORD_A  = 2'd1;
    localparam logic [1:0] ITEM_RECORD_B  = 2'd2;
    localparam logic [1:0] ITEM_ENTRY     = 2'd3;

    // Items are issued only while the output FIFO has room for every item
    // already in flight at two beats each, so the pipeline never stalls on
    // the output port.
    localparam int OUTPUT_LOG2      = 4;
    localparam int CREDIT_THRESHOLD = 4;

    logic stall;
    logic credit;

    // ========================================================================
    // Issue: one item per cycle
    // ========================================================================
    logic [2:0]            phase;
    logic [5:0]            current_raw_blocks;
    logic [7:0]            current_record_control;
    logic [4:0]            current_lane;
    logic [7:0]            entry_index, last_entry;
    logic [9:0]            words_left;
    logic [BUFFER_LOG2:0]  read_pointer;

    logic                  issue, group_second, item_reads_buffer;
    logic [1:0]            item_kind;
    logic [47:0]           item_immediate;
    logic [2:0]            item_immediate_count;
    logic [3:0]            item_classes;
    logic                  item_raw, item_group_first, item_has_partner;
    logic                  item_two_words, item_first_window, item_start;
    logic [9:0]            head_word_count;
    logic [5:0]            block_count_minus_one;

    assign group_second = (phase == PHASE_ENTRY) && entry_index[0];

    // A group's second entry is issued right behind its first, whatever the
    // credit, because the first is formatted while the second is one stage
    // behind it.
    assign issue = !stall && (group_second || (credit && (phase != PHASE_HEADER || descriptor_valid)));

    assign head_word_count       = {1'b0, descriptor.pre_count} + {2'b0, descriptor.post_count};
    assign block_count_minus_one = (words_left >= 10'd64) ? 6'd63 : 6'(words_left - 1'b1);

    always_comb begin
        item_kind            = ITEM_IMMEDIATE;
        item_immediate       = '0;
        item_immediate_count = 3'd0;
        item_classes         = '0;
        item_raw             = current_raw_blocks[entry_index[7:5]];
        item_group_first     = !entry_index[0];
        item_has_partner     = !entry_index[0] && (entry_index != last_entry);
        item_two_words       = (words_left >= 10'd2);
        item_first_window    = (entry_index == '0);
        item_start           = 1'b0;
        item_reads_buffer    = 1'b0;

        case (phase)
            PHASE_HEADER: begin
                item_immediate       = {3'd0, descriptor.key, descriptor.parity, descriptor.shortened,
                                        descriptor.truncated, descriptor.late,
                                        3'd0, descriptor.lane,
                                        7'd0, descriptor.pre_count,
                                        descriptor.post_count,
                                        descriptor.record_control};
                item_immediate_count = 3'd6;
                item_start           = 1'b1;
            end
            PHASE_RECORD_A: begin
                item_kind            = ITEM_RECORD_A;
                item_classes         = current_record_control[3:0];
                item_reads_buffer    = 1'b1;
            end
            PHASE_RECORD_B: begin
                item_kind            = ITEM_RECORD_B;
                item_classes         = current_record_control[7:4];
                item_reads_buffer    = 1'b1;
            end
            PHASE_BLOCK: begin
                item_immediate       = {item_raw, 1'b0, block_count_minus_one, 40'd0};
                item_immediate_count = 3'd1;
            end
            default: begin
                item_kind            = ITEM_ENTRY;
                item_reads_buffer    = 1'b1;
            end
        endcase
    end

    assign descriptor_read = issue && (phase == PHASE_HEADER);
    assign buffer_read     = !stall;
    assign buffer_address  = read_pointer[BUFFER_LOG2-1:0];
    assign release_pointer = read_pointer;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            phase        <= PHASE_HEADER;
            read_pointer <= '0;
        end else if (rst_n) begin
            if (issue) begin
                if (item_reads_buffer) read_pointer <= read_pointer + 1'b1;

                case (phase)
                    PHASE_HEADER:   phase <= PHASE_RECORD_A;
                    PHASE_RECORD_A: phase <= PHASE_RECORD_B;
                    PHASE_RECORD_B: phase <= (words_left == '0) ? PHASE_HEADER : PHASE_BLOCK;
                    PHASE_BLOCK:    phase <= PHASE_ENTRY;
                    default: begin
                        if (entry_index == last_entry)      phase <= PHASE_HEADER;
                        else if (entry_index[4:0] == 5'd31) phase <= PHASE_BLOCK;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            case (phase)
                PHASE_HEADER: begin
                    current_raw_blocks     <= descriptor.raw_blocks;
                    current_record_control <= descriptor.record_control;
                    current_lane           <= descriptor.lane;
                    words_left             <= head_word_count;
                    last_entry             <= 8'((head_word_count - 1'b1) >> 1);
                    entry_index            <= '0;
                end
                PHASE_ENTRY: begin
                    entry_index <= entry_index + 1'b1;
                    words_left  <= item_two_words ? words_left - 10'd2 : '0;
                end
                default: ;
            endcase
        end
    end

    // ========================================================================
    // Stage 1: buffer output, stage 2: fabric copy
    // ========================================================================
    // The block RAM clock-to-output takes half the cycle, so its data is
    // registered again before any logic.
    logic        e1_valid, e2_valid;
    logic [1:0]  e1_kind, e2_kind;
    logic [47:0] e1_immediate, e2_immediate;
    logic [2:0]  e1_immediate_count, e2_immediate_count;
    logic [3:0]  e1_classes, e2_classes;
    logic        e1_raw, e1_group_first, e1_has_partner, e1_two_words, e1_first_window, e1_start;
    logic        e2_raw, e2_group_first, e2_has_partner, e2_two_words, e2_first_window, e2_start;
    logic [4:0]  e1_lane, e2_lane;
    logic [63:0] e2_words;
    logic        e2_split;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
        end else if (rst_n) begin
            if (!stall) begin
                e1_valid <= issue;
                e2_valid <= e1_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            e1_kind            <= item_kind;
            e1_immediate       <= item_immediate;
            e1_immediate_count <= item_immediate_count;
            e1_classes         <= item_classes;
            e1_raw             <= item_raw;
            e1_group_first     <= item_group_first;
            e1_has_partner     <= item_has_partner;
            e1_two_words       <= item_two_words;
            e1_first_window    <= item_first_window;
            e1_start           <= item_start;
            e1_lane            <= (phase == PHASE_HEADER) ? descriptor.lane : current_lane;

            e2_kind            <= e1_kind;
            e2_immediate       <= e1_immediate;
            e2_immediate_count <= e1_immediate_count;
            e2_classes         <= (e1_kind == ITEM_ENTRY) ? buffer_q[67:64] : e1_classes;
            e2_raw             <= e1_raw;
            e2_group_first     <= e1_group_first;
            e2_has_partner     <= e1_has_partner;
            e2_two_words       <= e1_two_words;
            e2_first_window    <= e1_first_window;
            e2_start           <= e1_start;
            e2_lane            <= e1_lane;
            e2_words           <= buffer_q[63:0];
        end
    end

    // Two class-3 words behind a control byte make nine bytes
    assign e2_split = e2_valid && e2_kind == ITEM_ENTRY && !e2_raw && e2_group_first
                   && e2_classes == 4'hF;

    // ========================================================================
    // Stage 3: window differences
    // ========================================================================
    logic        e3_valid;
    logic [1:0]  e3_kind;
    logic [47:0] e3_immediate;
    logic [2:0]  e3_immediate_count;
    logic [3:0]  e3_classes;
    logic        e3_raw, e3_group_first, e3_has_partner, e3_two_words, e3_start, e3_split;
    logic [4:0]  e3_lane;
    logic [63:0] e3_words;
    logic [31:0] e3_high_delta, e3_low_delta;
    logic [2:0]  e3_low_offset;
    logic [3:0]  e3_entry_count;
    logic [31:0] previous_word;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            e3_valid <= 1'b0;
            stall    <= 1'b0;
        end else if (rst_n) begin
            stall <= !stall && e2_split;
            if (!stall) e3_valid <= e2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            e3_kind            <= e2_kind;
            e3_immediate       <= e2_immediate;
            e3_immediate_count <= e2_immediate_count;
            e3_classes         <= e2_classes;
            e3_raw             <= e2_raw;
            e3_group_first     <= e2_group_first;
            e3_has_partner     <= e2_has_partner;
            e3_two_words       <= e2_two_words;
            e3_start           <= e2_start;
            e3_lane            <= e2_lane;
            e3_split           <= e2_split;
            e3_words           <= e2_words;
            e3_high_delta      <= e2_words[63:32] - (e2_first_window ? 32'd0 : previous_word);
            e3_low_delta       <= e2_words[31:0] - e2_words[63:32];
            e3_low_offset      <= e2_split ? 3'd0 : {2'd0, e2_group_first} + word_bytes(e2_classes[1:0]);
            e3_entry_count     <= {3'd0, e2_group_first} + {1'b0, word_bytes(e2_classes[1:0])}
                                + {1'b0, word_bytes(e2_classes[3:2])};
            if (e2_valid && e2_kind == ITEM_ENTRY) previous_word <= e2_words[31:0];
        end
    end

    // ========================================================================
    // Stage 4: byte chunk
    // ========================================================================
    logic [63:0] chunk;
    logic [3:0]  chunk_count;

    logic        split_first, split_second, send_control, send_high, send_low;
    logic [7:0]  control;
    logic [2:0]  timestamp_length, checker_length;
    logic [63:0] timestamp_part, checker_part, high_part, low_part;

    assign split_first  = e3_split && stall;
    assign split_second = e3_split && !stall;
    assign send_control = e3_group_first && !split_second;
    assign send_high    = !split_second;
    assign send_low     = !split_first;

    // Entry offsets and count
    // The low field's byte offset and the entry's byte count are added in
    // stage 3, because the stage 4 shifts would otherwise wait for the add.
    // Within a split the offset is zero, and the count is five bytes for
    // the first beat (control and high field) and four for the second.

    // The partner entry of a group is one stage behind
    assign control = {e3_has_partner ? e2_classes : 4'd0, e3_classes};

    always_comb begin
        timestamp_length = timestamp_bytes(e3_classes[1:0]);
        checker_length   = word_bytes(e3_classes[3:2]);
        case (e3_classes[1:0])
            2'd0:    timestamp_part = '0;
            2'd1:    timestamp_part = {e3_words[23:16], 56'd0};
            2'd2:    timestamp_part = {e3_words[31:16], 48'd0};
            default: timestamp_part = {e3_words[63:16], 16'd0};
        endcase
        checker_part = word_field({16'd0, e3_words[15:0]}, e3_classes[3:2]);

        high_part      = send_high ? word_field(e3_high_delta, e3_classes[1:0]) : '0;
        low_part       = send_low  ? word_field(e3_low_delta,  e3_classes[3:2]) : '0;

        case (e3_kind)
            ITEM_IMMEDIATE: begin
                chunk       = {e3_immediate, 16'd0};
                chunk_count = {1'b0, e3_immediate_count};
            end
            ITEM_RECORD_A: begin
                chunk       = timestamp_part | shift_bytes(checker_part, {1'b0, timestamp_length});
                chunk_count = {1'b0, timestamp_length} + {1'b0, checker_length};
            end
            ITEM_RECORD_B: begin
                chunk       = word_field(e3_words[63:32], e3_classes[1:0])
                            | shift_bytes(word_field(e3_words[31:0], e3_classes[3:2]),
                                          {1'b0, word_bytes(e3_classes[1:0])});
                chunk_count = {1'b0, word_bytes(e3_classes[1:0])} + {1'b0, word_bytes(e3_classes[3:2])};
            end
            default: begin
                if (e3_raw) begin
                    chunk       = e3_two_words ? e3_words : {e3_words[63:32], 32'd0};
                    chunk_count = e3_two_words ? 4'd8 : 4'd4;
                end else begin
                    chunk       = (send_control ? {control, 56'd0} : 64'd0)
                                | shift_bytes(high_part, {3'd0, e3_group_first})
                                | shift_bytes(low_part, {1'b0, e3_low_offset});
                    chunk_count = e3_split ? (stall ? 4'd5 : 4'd4) : e3_entry_count;
                end
            end
        endcase
    end

    logic        e4_valid, e4_start;
    logic [63:0] e4_data;
    logic [3:0]  e4_count;
    logic [4:0]  e4_lane;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) e4_valid <= 1'b0;
        else if (rst_n) e4_valid <= e3_valid && (chunk_count != '0);
    end

    always_ff @(posedge clk) begin
        e4_data  <= chunk;
        e4_count <= chunk_count;
        e4_start <= e3_start;
        e4_lane  <= e3_lane;
    end

    // ========================================================================
    // Output FIFO
    // ========================================================================
    logic [OUTPUT_LOG2:0] output_used;
    logic [73:0]          output_head;

    trc_small_fifo #(.WIDTH(74), .DEPTH_LOG2(OUTPUT_LOG2)) output_fifo (
        .clk         (clk),
        .clr_n       (clr_n),
        .rst_n       (rst_n),
        .flush       (1'b0),
        .write_valid (e4_valid),
        .write_data  ({e4_lane, e4_start, e4_count, e4_data}),
        .read_valid  (byte_valid),
        .read_ready  (byte_ready),
        .read_data   (output_head),
        .used        (output_used)
    );

    assign byte_data  = output_head[63:0];
    assign byte_count = output_head[67:64];
    assign byte_start = output_head[68];

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            credit       <= 1'b1;
            logged_valid <= 1'b0;
            logged_lane  <= '0;
        end else if (rst_n) begin
            credit       <= (int'(output_used) <= CREDIT_THRESHOLD);
            logged_valid <= byte_valid && byte_ready && byte_start;
            logged_lane  <= output_head[73:69];
        end
    end

endmodule
