// ============================================================================
// trc_slot_builder.sv
// Log bytes into 1 KiB slots
// ============================================================================

module trc_slot_builder #(
    parameter int CYCLES_PER_US = 75
) (
    input  logic        clk,
    input  logic        clr_n,
    input  logic        rst_in_n,
    input  logic [15:0] slot_timeout,

    // Spill path restart, every slot held is dropped
    input  logic        restart = 1'b0,

    // Byte beats from the encoder
    input  logic        byte_valid,
    output logic        byte_ready,
    input  logic [63:0] byte_data,
    input  logic [3:0]  byte_count,
    input  logic        byte_start,

    // Closed slots
    output logic        slot_valid,
    input  logic        slot_ready,
    output logic [63:0] slot_data,
    output logic        slot_last
);

    // Final reset stage
    logic rst_n;

    trc_reset_stage reset_stage (
        .clk      (clk),
        .clr_n    (clr_n),
        .rst_in_n (rst_in_n),
        .rst_n    (rst_n)
    );

    localparam logic [6:0]  LAST_PAYLOAD_WORD = 7'd125;
    localparam logic [63:0] HEADER_FIRST_WORD = 64'h0101_0000_0000_0000;
    localparam int          OUTPUT_LOG2       = 3;
    localparam int          CREDIT_THRESHOLD  = 4;

    logic [2:0] closed_slots;
    logic       writable;
    logic       timer_due;

    assign writable = (closed_slots != 3'd4);

    // ========================================================================
    // Input register
    // ========================================================================
    logic        in_valid, in_start;
    logic [63:0] in_data;
    logic [3:0]  in_count;
    logic        consume;
    logic        seeking;
    logic        skip;

    // After a restart, beats are dropped until a key event starts, because
    // the events before it are coded against records the host never gets.
    // Bit 4 of an event's first byte marks a key event.
    assign skip       = in_valid && seeking && !(in_start && in_data[60]);
    assign consume    = in_valid && !skip && writable && !timer_due;
    assign byte_ready = rst_n && (!in_valid || consume || skip);

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) in_valid <= 1'b0;
        else if (rst_n) in_valid <= (byte_valid && byte_ready) || (in_valid && !consume && !skip);
    end

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n)       seeking <= 1'b0;
        else if (rst_n) begin
            if (restart) seeking <= 1'b1;
            else if (consume) seeking <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (byte_valid && byte_ready) begin
            in_data  <= byte_data & ~(64'hFFFF_FFFF_FFFF_FFFF >> {byte_count, 3'd0});
            in_count <= byte_count;
            in_start <= byte_start;
        end
    end

    // ========================================================================
    // Packing into payload words
    // ========================================================================
    logic [63:0]  partial;
    logic [2:0]   fill;
    logic [6:0]   word_count;
    logic [1:0]   write_slot;
    logic         has_start;
    logic [9:0]   first_start;
    logic [7:0]   start_count;

    logic [3:0]   combined;
    logic [127:0] spread;
    logic         word_done, slot_full, close_by_timer, slot_empty;
    logic [9:0]   first_start_next;
    logic         has_start_next;
    logic [7:0]   start_count_next;

    assign combined       = {1'b0, fill} + in_count;
    assign spread         = {partial, 64'd0} | ({in_data, 64'd0} >> {fill, 3'd0});
    assign word_done      = consume && combined[3];
    assign slot_full      = word_done && (word_count == LAST_PAYLOAD_WORD);
    assign slot_empty     = (word_count == '0) && (fill == '0);

    // A due timer waits while all four buffers hold closed slots
    assign close_by_timer = timer_due && writable;

    always_comb begin
        first_start_next = first_start;
        has_start_next   = has_start;
        start_count_next = start_count;
        if (consume && in_start) begin
            if (!has_start) first_start_next = {word_count, fill};
            has_start_next   = 1'b1;
            start_count_next = start_count + 1'b1;
        end
    end

    // Slot buffer, one 128-word slot per quarter
    logic [63:0] slot_buffer [512];
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [63:0] buffer_write_data;

    assign buffer_write         = word_done || (close_by_timer && fill != '0);
    assign buffer_write_address = {write_slot, word_count + 7'd2};
    assign buffer_write_data    = word_done ? spread[127:64] : partial;

    always_ff @(posedge clk) begin
        if (buffer_write) slot_buffer[buffer_write_address] <= buffer_write_data;
    end

    // Header word 1 and payload word count of each closed slot
    logic [63:0] header [4];
    logic [6:0]  payload_words [4];

    always_ff @(posedge clk) begin
        if (slot_full) begin
            header[write_slot]        <= {16'd1008, has_start_next ? {6'd0, first_start_next} : 16'hFFFF,
                                          8'd0, start_count_next, 16'd0};
            payload_words[write_slot] <= 7'd126;
        end else if (close_by_timer) begin
            header[write_slot]        <= {6'd0, word_count, fill, has_start ? {6'd0, first_start} : 16'hFFFF,
                                          8'd0, start_count, 16'd1};
            payload_words[write_slot] <= word_count + {6'd0, fill != '0};
        end
    end

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            partial     <= '0;
            fill        <= '0;
            word_count  <= '0;
            write_slot  <= '0;
            has_start   <= 1'b0;
            first_start <= '0;
            start_count <= '0;
        end else if (rst_n) begin
            if (restart) begin
                partial     <= '0;
                fill        <= '0;
                word_count  <= '0;
                write_slot  <= '0;
                has_start   <= 1'b0;
                start_count <= '0;
            end else if (close_by_timer) begin
                partial     <= '0;
                fill        <= '0;
                word_count  <= '0;
                write_slot  <= write_slot + 1'b1;
                has_start   <= 1'b0;
                start_count <= '0;
            end else if (consume) begin
                partial     <= word_done ? spread[63:0] : spread[127:64];
                fill        <= combined[2:0];
                word_count  <= slot_full ? 7'd0 : word_count + {6'd0, word_done};
                has_start   <= has_start_next && !slot_full;
                first_start <= first_start_next;
                start_count <= slot_full ? 8'd0 : start_count_next;
                if (slot_full) write_slot <= write_slot + 1'b1;
            end
        end
    end

    // ========================================================================
    // Timer from the first payload byte of a slot
    // ========================================================================
    logic       timer_active;
    logic [6:0] prescaler;
    logic [15:0] elapsed_us;
    logic       timer_start, timer_stop, microsecond;

    assign timer_start = consume && (slot_empty || (slot_full && combined[2:0] != '0));
    assign timer_stop  = close_by_timer || (slot_full && combined[2:0] == '0);
    assign microsecond = timer_active && (prescaler == 7'(CYCLES_PER_US - 1));

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            timer_active <= 1'b0;
            timer_due    <= 1'b0;
            prescaler    <= '0;
            elapsed_us   <= '0;
        end else if (rst_n) begin
            if (restart || timer_start || timer_stop) begin
                timer_active <= timer_start && !restart;
                timer_due    <= 1'b0;
                prescaler    <= '0;
                elapsed_us   <= '0;
            end else if (timer_active) begin
                prescaler <= microsecond ? 7'd0 : prescaler + 1'b1;
                if (microsecond) begin
                    elapsed_us <= elapsed_us + 1'b1;
                    if (elapsed_us + 1'b1 >= slot_timeout) timer_due <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Drain closed slots, header first
    // ========================================================================
    logic [1:0] read_slot;
    logic [6:0] read_word;
    logic       credit, drain;
    logic       slot_closed;

    assign slot_closed = slot_full || close_by_timer;
    assign drain       = (closed_slots != '0) && credit;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            closed_slots <= '0;
            read_slot    <= '0;
            read_word    <= '0;
        end else if (rst_n) begin
            if (restart) begin
                closed_slots <= '0;
                read_slot    <= '0;
                read_word    <= '0;
            end else begin
                closed_slots <= closed_slots + {2'd0, slot_closed} - {2'd0, drain && read_word == 7'd127};
                if (drain) begin
                    read_word <= read_word + 1'b1;
                    if (read_word == 7'd127) read_slot <= read_slot + 1'b1;
                end
            end
        end
    end

    logic        o1_valid, o1_last, o1_zero;
    logic [1:0]  o1_select;
    logic [63:0] o1_header, buffer_q;

    always_ff @(posedge clk) begin
        if (drain) buffer_q <= slot_buffer[{read_slot, read_word}];
    end

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) o1_valid <= 1'b0;
        else if (rst_n) o1_valid <= drain && !restart;
    end

    always_ff @(posedge clk) begin
        o1_last   <= (read_word == 7'd127);
        o1_select <= (read_word == 7'd0) ? 2'd0 : (read_word == 7'd1) ? 2'd1 : 2'd2;
        o1_header <= header[read_slot];
        o1_zero   <= (read_word - 7'd2) >= payload_words[read_slot];
    end

    // Words past the payload are sent as zero instead of being cleared in
    // the buffer
    logic [63:0] o1_data;

    always_comb begin
        case (o1_select)
            2'd0:    o1_data = HEADER_FIRST_WORD;
            2'd1:    o1_data = o1_header;
            default: o1_data = o1_zero ? 64'd0 : buffer_q;
        endcase
    end

    logic [OUTPUT_LOG2:0] output_used;
    logic                 queued_valid, queued_last;
    logic [63:0]          queued_data;
    logic [6:0]           output_beat;
    logic                 finishing;

    trc_small_fifo #(.WIDTH(65), .DEPTH_LOG2(OUTPUT_LOG2)) output_fifo (
        .clk         (clk),
        .clr_n       (clr_n),
        .rst_n       (rst_n),
        .flush       (restart),
        .write_valid (o1_valid),
        .write_data  ({o1_last, o1_data}),
        .read_valid  (queued_valid),
        .read_ready  (slot_ready && !finishing),
        .read_data   ({queued_last, queued_data}),
        .used        (output_used)
    );

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) credit <= 1'b1;
        else if (rst_n) credit <= (int'(output_used) <= CREDIT_THRESHOLD);
    end

    // A restart in the middle of a slot leaves the spill manager waiting for
    // the rest of it, which it drops. The remaining beats are sent as zero.
    assign slot_valid = finishing || queued_valid;
    assign slot_data  = finishing ? 64'd0 : queued_data;
    assign slot_last  = finishing ? output_beat == 7'd127 : queued_last;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            output_beat <= '0;
            finishing   <= 1'b0;
        end else if (rst_n) begin
            if (slot_valid && slot_ready) output_beat <= output_beat + 1'b1;

            if (restart)
                finishing <= output_beat != 7'd0;
            else if (slot_valid && slot_ready && slot_last)
                finishing <= 1'b0;
        end
    end

endmodule
