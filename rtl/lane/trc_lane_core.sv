// ============================================================================
// trc_lane_core.sv
// Core-side FIFO rows, ring read and returned counts
// ============================================================================

module trc_lane_core
    import trc_lane_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_clr_n,
    input  logic        core_rst_n,

    input  logic [9:0]  visible_rows,
    output logic        fifo_read_enable,
    output logic [8:0]  fifo_read_address,
    input  logic [35:0] fifo_read_data,

    output logic        fifo_valid,
    output logic [35:0] fifo_row,
    input  logic        fifo_ready,

    input  logic [9:0]  ring_address,
    input  logic        ring_advance,
    output logic [8:0]  ring_even_address,
    output logic [8:0]  ring_odd_address,
    input  logic [35:0] ring_even_data,
    input  logic [35:0] ring_odd_data,
    output logic [71:0] ring_data,

    input  logic        record_consumed,
    output logic [5:0]  consumed_crossing,
    output logic        released_toggle,

    // Restart after a lane reset
    input  logic        read_hold,
    input  logic        flush,
    output logic        drained
);

    // ------------------------------------------------------------------------
    // FIFO head
    // ------------------------------------------------------------------------

    // The block RAM output is the head row. Its type is registered a cycle
    // after the read, so that the slow RAM clock-to-output only reaches the
    // row port, and a row 0 is offered only when its whole entry is visible.
    // The visible rows arrive registered from their synchronizer.
    logic [9:0] fetch_pointer;
    logic       loaded;
    logic       head_valid;
    logic [1:0] head_type;
    logic [2:0] entry_left;
    logic [2:0] entry_last;
    logic [9:0] waiting;
    logic       take;
    logic       in_record;
    logic       offered;

    always_comb begin
        case (head_type)
            ROW_RECORD:    entry_last = 3'(RECORD_ROWS - 1);
            ROW_HEARTBEAT: entry_last = 3'(HEARTBEAT_ROWS - 1);
            default:       entry_last = 3'd0;
        endcase
    end

    assign fifo_row          = fifo_read_data;
    // The head row is the one just below the fetch pointer, so the rows
    // still waiting behind the head are counted from there.
    assign waiting           = visible_rows - fetch_pointer;
    assign fifo_valid        = head_valid && offered;
    assign take              = fifo_valid && fifo_ready;
    assign fifo_read_enable  = waiting != 0 && !loaded && (!head_valid || take) && !read_hold;
    assign fifo_read_address = fetch_pointer[8:0];

    // Head offer
    // The offer is registered, because the leaf's take fans out widely. Its
    // next value is decided for both outcomes of the take from registers
    // alone, and the take only selects one. The visible rows of this cycle
    // can only grow, so the offer is never early, and a row 0 just loaded is
    // offered a cycle later, once its type is known.
    logic [9:0] waiting_less;
    logic       read_possible;
    logic [2:0] entry_left_taken;
    logic       offer_kept;
    logic       offer_taken;

    function automatic logic entry_visible(logic [9:0] rows, logic [2:0] last);
        return rows[9:3] != 0 || !less_than(16'(rows[2:0]), 16'(last));
    endfunction

    assign waiting_less     = visible_rows + ~fetch_pointer;
    assign read_possible    = waiting != 0 && !loaded && !read_hold;
    assign entry_left_taken = (entry_left == 0) ? entry_last : 3'(decrement(16'(entry_left)));
    assign offer_kept       = entry_left != 0 ||
                              (!loaded && entry_visible((read_possible && !head_valid) ? waiting_less : waiting, entry_last));
    assign offer_taken      = entry_left_taken != 0 ||
                              (!loaded && entry_visible(read_possible ? waiting_less : waiting, entry_last));

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)     offered <= 1'b0;
        else if (core_rst_n) offered <= !flush && (take ? offer_taken : offer_kept);
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            fetch_pointer <= '0;
            loaded        <= 1'b0;
            head_valid    <= 1'b0;
            head_type     <= '0;
            entry_left    <= '0;
        end else if (core_rst_n) begin
            loaded  <= fifo_read_enable;
            if (flush)                 fetch_pointer <= '0;
            else if (fifo_read_enable) fetch_pointer <= 10'(increment(16'(fetch_pointer)));
            if (flush) begin
                head_valid <= 1'b0;
            end else if (loaded) begin
                head_valid <= 1'b1;
                head_type  <= fifo_read_data[35:34];
            end else if (take) begin
                head_valid <= 1'b0;
            end
            if (take) entry_left <= entry_left_taken;
        end
    end

    // The rows of the copy from before a lane reset are drained when no
    // whole entry is left and the leaf holds no record. A head row that is
    // not offered belongs to an entry that the copy shows in part, which is
    // dropped by the flush. The flush comes only with no read in flight and
    // no entry in part, so it leaves no row behind.
    logic holding;

    // The drain test is registered. It is used only while the lane is held,
    // when the visible rows stand still and nothing is offered, so it keeps
    // its value into the flush, which a simulation check confirms.
    logic drained_now;

    assign drained_now = !(head_valid && entry_visible(waiting, entry_last)) && !loaded && entry_left == 0 &&
                         (head_valid || waiting == 0) && !holding;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)     drained <= 1'b0;
        else if (core_rst_n) drained <= drained_now;
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
        if (core_rst_n && flush && !drained_now)
            $error("trc_lane_core: flush while rows are still held or offered");
    end
`endif

    // ------------------------------------------------------------------------
    // Ring read
    // ------------------------------------------------------------------------

    // The swap select travels beside its pair through the RAM's read latch
    // and output register, with the same enable and, like them, no reset.
    logic odd_fetched;
    logic odd_first;

    assign ring_odd_address  = ring_address[9:1];
    assign ring_even_address = ring_address[0] ? 9'(increment(16'(ring_address[9:1]))) : ring_address[9:1];
    assign ring_data         = odd_first ? {ring_even_data, ring_odd_data} : {ring_odd_data, ring_even_data};

    always_ff @(posedge core_clk) begin
        if (ring_advance) begin
            odd_fetched <= ring_address[0];
            odd_first   <= odd_fetched;
        end
    end

    // ------------------------------------------------------------------------
    // Returned counts
    // ------------------------------------------------------------------------

    // A record's five rows are released by its consume, so a record in the
    // leaf keeps its FIFO places, and the lane sees the release in the
    // consumed count. The leaf holds one record at a time, from the take of
    // its last row to its consume, and consumes are at least three cycles
    // apart, so the consumed count crosses as it steps. A heartbeat's rows
    // are released when its second row is taken, by a toggle of the
    // released level. Two toggles are at least two core cycles apart, which
    // is slower than two lane cycles.
    logic taking_record;

    assign taking_record = (entry_left == 0) ? (head_type == ROW_RECORD) : in_record;

    // A flush restarts the returned counts with the lane
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            consumed_crossing <= '0;
            released_toggle   <= 1'b0;
            holding           <= 1'b0;
            in_record         <= 1'b0;
        end else if (core_rst_n) begin
            if (flush) begin
                released_toggle   <= 1'b0;
                consumed_crossing <= '0;
                holding           <= 1'b0;
                in_record         <= 1'b0;
            end else begin
                if (take && !in_record && entry_left == 3'd1) released_toggle <= !released_toggle;
                if (take) in_record <= taking_record;
                if (take && taking_record && entry_left == 3'd1) holding <= 1'b1;
                else if (record_consumed)                         holding <= 1'b0;
                if (record_consumed) consumed_crossing <= 6'(increment(16'(consumed_crossing)));
            end
        end
    end

`ifndef SYNTHESIS
    // Consume spacing
    int since_consumed;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            since_consumed <= 3;
        end else begin
            if (record_consumed && since_consumed < 3)
                $error("trc_lane_core: records consumed %0d cycles apart, at least 3 expected", since_consumed);
            since_consumed <= record_consumed ? 1 : (since_consumed < 3 ? since_consumed + 1 : 3);
        end
    end
`endif

endmodule
