// ============================================================================
// trc_lane_front.sv
// DELAYF, IDDRX2F, 4:40 gearbox and comma snap
// ============================================================================

module trc_lane_front
    import trc_lane_pkg::*;
(
    input  logic        lane_clk,
    input  logic        lane_eclk,
    input  logic        lane_clr_n,
    input  logic        lane_rst_n,
    input  logic        serial_in,

    input  logic        delay_loadn,
    input  logic        delay_move,

    input  logic        snap_enable,
    output logic        comma_seen,
    output logic        snapped,

    output logic        word_valid,
    output logic [15:0] word
);

    // ------------------------------------------------------------------------
    // I/O cells
    // ------------------------------------------------------------------------

    logic       delayed;
    logic [3:0] nibble_raw;

    // The cell defaults, DEL_MODE "USER_DEFINED" and DEL_VALUE 0, are the
    // ones wanted and are not overridden, because read_slang sees the cell
    // library without parameters. CFLAG is not needed, since the tap is only
    // loaded to 0 and stepped up.
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF input_delay (
        .A         (serial_in),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F deserializer (
        .D       (delayed),
        .SCLK    (lane_clk),
        .ECLK    (lane_eclk),
        .RST     (!lane_rst_n),
        .ALIGNWD (1'b0),
        .Q0      (nibble_raw[0]),
        .Q1      (nibble_raw[1]),
        .Q2      (nibble_raw[2]),
        .Q3      (nibble_raw[3])
    );

    // ------------------------------------------------------------------------
    // Raw history, bit 0 oldest
    // ------------------------------------------------------------------------

    logic [15:0] history;
    logic [15:0] history_next;

    assign history_next = {nibble_raw, history[15:4]};

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) history <= '0;
        else if (lane_rst_n) history <= history_next;
    end

    // ------------------------------------------------------------------------
    // Comma detect
    // ------------------------------------------------------------------------

    // K28.5 is matched at four start offsets of the oldest nibble, so every
    // bit position of the stream is tried once. The match is made on the
    // next history and registered beside it, so the flag and offset equal
    // those of the held history in every cycle and the snap enables start
    // at flip-flops.
    localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
    localparam logic [9:0] COMMA_PLUS  = 10'b1010000011;

    logic [3:0] comma_next;
    logic [1:0] offset_next;
    logic       comma_any;
    logic [1:0] comma_offset;

    always_comb begin
        offset_next = '0;
        for (int start = 3; start >= 0; start--) begin
            comma_next[start] = (history_next[start +: 10] == COMMA_MINUS) || (history_next[start +: 10] == COMMA_PLUS);
            if (comma_next[start]) offset_next = 2'(start);
        end
    end

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            comma_any    <= 1'b0;
            comma_offset <= '0;
        end else if (lane_rst_n) begin
            comma_any    <= |comma_next;
            comma_offset <= offset_next;
        end
    end

    // ------------------------------------------------------------------------
    // Gearbox
    // ------------------------------------------------------------------------

    // A comma seen now starts the word that completes eight cycles later,
    // so it is already at symbol 0 when the phase reads 1. The word is not
    // copied out. It keeps shifting by a nibble a cycle, and the parser
    // picks each symbol from where it has reached.
    logic [1:0]  bit_offset;
    logic [3:0]  phase;
    logic [3:0]  nibble;
    logic [39:0] assembly;
    logic        aligned_comma;
    logic        discard;

    assign nibble        = history[4 + bit_offset +: 4];
    assign word          = assembly[15:0];
    assign aligned_comma = (comma_offset == bit_offset) && (phase == 4'd1);

    always_ff @(posedge lane_clk or negedge lane_clr_n) begin
        if (!lane_clr_n) begin
            bit_offset <= '0;
            phase      <= '0;
            assembly   <= '0;
            word_valid <= 1'b0;
            comma_seen <= 1'b0;
            snapped    <= 1'b0;
            discard    <= 1'b0;
        end else if (lane_rst_n) begin
            assembly   <= {nibble, assembly[39:4]};
            word_valid <= 1'b0;
            comma_seen <= comma_any;
            snapped    <= 1'b0;

            if (phase == 4'd9) begin
                phase <= '0;
                word_valid <= !discard;
                discard    <= 1'b0;
            end else begin
                phase <= 4'(increment(16'(phase)));
            end

            // The word in flight mixes two offsets and is dropped
            if (snap_enable && comma_any && !aligned_comma) begin
                bit_offset <= comma_offset;
                phase      <= 4'd2;
                discard    <= 1'b1;
                snapped    <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Registered comma match against the held history
    // ------------------------------------------------------------------------

    logic [3:0] comma_at;
    logic [1:0] offset_at;

    always_comb begin
        offset_at = '0;
        for (int start = 3; start >= 0; start--) begin
            comma_at[start] = (history[start +: 10] == COMMA_MINUS) || (history[start +: 10] == COMMA_PLUS);
            if (comma_at[start]) offset_at = 2'(start);
        end
    end

    always_ff @(posedge lane_clk) begin
        if (comma_any != |comma_at || comma_offset != offset_at)
            $error("trc_lane_front: comma %0d at %0d registered where the history gives %0d at %0d",
                   comma_any, comma_offset, |comma_at, offset_at);
    end
`endif

endmodule
