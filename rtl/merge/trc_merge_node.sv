// ============================================================================
// trc_merge_node.sv
// Two-input key compare-select node
// ============================================================================

module trc_merge_node (
    input  logic        core_clk,
    input  logic        core_clr_n,
    input  logic        core_rst_in_n,

    // Child links, input 0 and input 1
    input  logic [1:0]       child_valid,
    output logic [1:0]       child_ready,
    input  logic [1:0][66:0] child_beat,
    input  logic [1:0][52:0] child_bound,
    input  logic [1:0]       child_join_valid,
    input  logic [1:0][3:0]  child_join_nibble,

    // Parent link
    output logic        valid,
    input  logic        ready,
    output logic [66:0] beat,
    output logic [52:0] bound,
    output logic        join_valid,
    output logic [3:0]  join_nibble
);

    // Final reset stage
    logic core_rst_n;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    localparam int FIRST = 66;
    localparam int LAST  = 65;
    localparam int LATE  = 10;

    // ------------------------------------------------------------------------
    // Current event
    // ------------------------------------------------------------------------
    logic        current;
    logic        side;
    logic        sending;
    logic        sending_late;
    logic        highest_due;
    logic [52:0] highest;

    logic        parent_ready;
    logic        forward;
    logic        finished;
    logic [66:0] forward_beat;

    // Child ready leaves the node from its own registers and does not wait
    // for the child's valid, so no combinational path runs from a child to
    // this node and back. A child pops only with its own valid.
    assign forward_beat = side ? child_beat[1] : child_beat[0];
    assign forward      = current && (side ? child_valid[1] : child_valid[0]) && parent_ready;
    assign finished     = forward && forward_beat[LAST];
    assign child_ready  = {current && side && parent_ready, current && !side && parent_ready};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    // Heads and bounds are all link registers. A late head passes without a
    // compare, and the side still sending is not a candidate in the cycle its
    // last beat leaves. Every compare is written with < alone, because yosys
    // maps <= and > on 53 bits to a carry chain plus an inverting LUT per bit.
    logic [1:0]       head;
    logic [1:0][52:0] head_key;
    logic [1:0]       head_late;
    logic [1:0]       candidate;
    logic             compare;
    logic             select;
    logic             winner;
    // Read by the merge testbench's covers
    /* verilator lint_off UNUSEDSIGNAL */
    logic [52:0]      winner_key;
    /* verilator lint_on UNUSEDSIGNAL */

    assign head_key[0]  = child_beat[0][63:11];
    assign head_key[1]  = child_beat[1][63:11];
    assign head_late[0] = child_beat[0][LATE];
    assign head_late[1] = child_beat[1][LATE];
    assign head[0]      = child_valid[0] && child_beat[0][FIRST] && !(current && !side);
    assign head[1]      = child_valid[1] && child_beat[1][FIRST] && !(current && side);
    assign candidate[0] = head[0] && (head_late[0] || !(child_bound[1] < head_key[0]));
    assign candidate[1] = head[1] && (head_late[1] || !(child_bound[0] < head_key[1]));

    assign compare    = !current || finished;
    assign select     = compare && (candidate[0] || candidate[1]);
    assign winner     = candidate[1] && (!candidate[0] || head_late[1]);
    assign winner_key = winner ? head_key[1] : head_key[0];

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            current      <= 1'b0;
            side         <= 1'b0;
            sending      <= 1'b0;
            sending_late <= 1'b0;
            highest_due  <= 1'b0;
            highest      <= '0;
        end else if (core_rst_n) begin
            if (compare) current <= candidate[0] || candidate[1];
            if (select)  side    <= winner;

            // Highest released key, counted at selection. Selections that are
            // not late come in key order, and a late key never raises F, so
            // the last such key serves without a compare. It is loaded from
            // the forward select in the cycle after the selection, while the
            // winner's first beat still waits in its child's link register,
            // so the two head keys need no select of their own.
            highest_due <= select && !(winner ? head_late[1] : head_late[0]);
            if (highest_due) highest <= forward_beat[63:11];

            // The key of the event in flight is taken from its first beat as
            // it passes. Until then the child's bound already covers it.
            if (finished) begin
                sending <= 1'b0;
            end else if (forward && forward_beat[FIRST]) begin
                sending      <= 1'b1;
                sending_late <= forward_beat[LATE];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Published bound
    // ------------------------------------------------------------------------
    // While an event that is not late is in flight, its key is the bound.
    // Both child bounds lie at or above it from its selection on, because
    // the other child qualified it and the sending child's later events
    // follow it, so no compare against the children is needed. The pipeline
    // model checks the rule through drops and rejoins. The key in flight is
    // the highest key, which is loaded no later than the event's first beat
    // leaves and changes only after the next selection.
    logic [52:0] sending_key;
    logic [52:0] children_bound;
    logic [52:0] node_bound;

    assign sending_key    = highest;
    assign children_bound = (child_bound[1] < child_bound[0]) ? child_bound[1] : child_bound[0];
    assign node_bound     = (sending && !sending_late) ? sending_key : children_bound;

    // ------------------------------------------------------------------------
    // Join token
    // ------------------------------------------------------------------------
    // A token is 16 nibbles on consecutive cycles, most significant first:
    // 3 zero bits and the lane, then 3 zero bits and the 53-bit value. Its
    // second nibble takes a copy of the highest key, which then holds every
    // selection made before the first nibble arrived, and each value nibble
    // leaves as the larger of the token and the copy until they differ.
    // Leaves send tokens in separate slots 32 cycles apart, so two never
    // meet here, and an idle child sends zero nibbles.
    logic        token_valid;
    logic [3:0]  token_nibble;
    logic [3:0]  token_index;
    logic [52:0] token_highest;
    logic        token_above;
    logic        token_below;
    logic [63:0] highest_word;
    logic [3:0]  highest_nibble;
    logic [3:0]  raised_nibble;

    assign token_valid    = |child_join_valid;
    assign token_nibble   = child_join_nibble[0] | child_join_nibble[1];
    assign highest_word   = {11'd0, token_highest};
    assign highest_nibble = highest_word[4*(15 - token_index) +: 4];

    always_comb begin
        raised_nibble = token_nibble;
        if (token_index >= 4'd2 && !token_above &&
            (token_below || token_nibble < highest_nibble))
            raised_nibble = highest_nibble;
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            token_index <= '0;
            token_above <= 1'b0;
            token_below <= 1'b0;
        end else if (core_rst_n) begin
            if (!token_valid) begin
                token_index <= '0;
                token_above <= 1'b0;
                token_below <= 1'b0;
            end else begin
                token_index <= token_index + 4'd1;
                if (token_index >= 4'd2 && !token_above && !token_below) begin
                    token_above <= highest_nibble < token_nibble;
                    token_below <= token_nibble < highest_nibble;
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (token_valid && token_index == 4'd1) token_highest <= highest;
    end

    // ------------------------------------------------------------------------
    // Parent link stage
    // ------------------------------------------------------------------------
    trc_merge_link uplink (
        .core_clk         (core_clk),
        .core_clr_n       (core_clr_n),
        .core_rst_n       (core_rst_n),
        .push_valid       (forward),
        .push_ready       (parent_ready),
        .push_beat        (forward_beat),
        .push_bound       (node_bound),
        .push_join_valid  (token_valid),
        .push_join_nibble (token_valid ? raised_nibble : 4'd0),
        .valid            (valid),
        .ready            (ready),
        .beat             (beat),
        .bound            (bound),
        .join_valid       (join_valid),
        .join_nibble      (join_nibble)
    );

`ifndef SYNTHESIS
    always @(posedge core_clk) begin
        if (&child_join_valid)
            $error("trc_merge_node: two join tokens in one cycle");
        if (!token_valid && token_index != 4'd0)
            $error("trc_merge_node: join token of %0d nibbles", token_index);
    end
`endif

endmodule
