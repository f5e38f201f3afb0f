// ============================================================================
// trc_merge.sv
// Merge tree of 24 leaves and 23 nodes
// ============================================================================

module trc_merge #(
    parameter int LANES = 24
) (
    input  logic             core_clk,
    input  logic             core_clr_n,
    input  logic             core_rst_in_n,
    input  logic [3:0]       core_rst_group_in_n,

    input  logic [LANES-1:0] lane_enable,
    input  logic [1:0]       link_present,

    // Lane core sides
    input  logic [LANES-1:0] fifo_valid,
    input  logic [35:0]      fifo_row        [LANES],
    output logic [LANES-1:0] fifo_ready,
    output logic [9:0]       ring_address    [LANES],
    output logic [LANES-1:0] ring_advance,
    input  logic [71:0]      ring_data       [LANES],
    input  logic [15:0]      written_count   [LANES],
    output logic [LANES-1:0] record_consumed,
    output logic [LANES-1:0] drop_done,
    input  logic [3:0]       lane_status     [LANES],
    output logic [LANES-1:0] lane_dropped,

    // Root link to the encoder
    output logic             valid,
    input  logic             ready,
    output logic [63:0]      data,
    output logic             last,
    output logic             parity_error,

    // Lane counter pulses
    output logic [LANES-1:0] count_drop,
    output logic [LANES-1:0] count_late,
    output logic [LANES-1:0] count_truncated,
    output logic [LANES-1:0] count_discarded,
    output logic [LANES-1:0] count_parity
);

    // ========================================================================
    // Tree shape
    // ========================================================================
    // Links 0 to 23 leave the leaves, link 24 + n leaves node n. Each side
    // has four groups of three lanes: node 2t joins lanes 3t + 1 and 3t + 2,
    // node 2t + 1 joins lane 3t and node 2t. Nodes 8 and 9 pair the groups,
    // node 10 is the side's top and node 22 the root.
    localparam int SIDE_LANES    = 12;
    localparam int SIDE_NODES    = 11;
    localparam int NODES         = 2 * SIDE_NODES + 1;
    localparam int LINKS         = LANES + NODES;
    localparam int ROOT          = NODES - 1;
    localparam int RETURN_STAGES = 4;

    function automatic int node_link(int node);
        return LANES + node;
    endfunction

    // The tree shape is computed only at elaboration, so its lines are kept
    // out of line coverage, where they could never be hit.
    // verilator coverage_off
    function automatic int child_link(int node, int input_index);
        int side  = node / SIDE_NODES;
        int local_node = node % SIDE_NODES;
        int base  = side * SIDE_LANES;
        int first = side * SIDE_NODES;
        if (node == ROOT)
            return node_link(input_index == 0 ? SIDE_NODES - 1 : 2 * SIDE_NODES - 1);
        if (local_node < 8) begin
            int group = local_node / 2;
            if (local_node % 2 == 0)
                return base + 3 * group + 1 + input_index;
            return input_index == 0 ? base + 3 * group : node_link(first + local_node - 1);
        end
        if (local_node == 8)  return node_link(first + (input_index == 0 ? 1 : 3));
        if (local_node == 9)  return node_link(first + (input_index == 0 ? 5 : 7));
        return node_link(first + (input_index == 0 ? 8 : 9));
    endfunction
    // verilator coverage_on

    // ========================================================================
    // Reset stages
    // ========================================================================
    // A leaf or side node takes the pass stage of its group of six lanes, and
    // the root the central one. Nodes 8 and 9 of a side go with the group
    // below them, and the side's top node with the second group.
    function automatic int node_group(int node);
        int local_node = node % SIDE_NODES;
        int half = local_node < 8 ? local_node / 4 : local_node == 8 ? 0 : 1;
        return 2 * (node / SIDE_NODES) + half;
    endfunction

    logic core_rst_n;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    // ========================================================================
    // Links
    // ========================================================================
    logic [LINKS-1:0]       link_valid;
    logic [LINKS-1:0]       link_ready;
    logic [LINKS-1:0][66:0] link_beat;
    logic [LINKS-1:0][52:0] link_bound;
    logic [LINKS-1:0]       link_join_valid;
    logic [LINKS-1:0][3:0]  link_join_nibble;

    // ========================================================================
    // Join slots and return bus
    // ========================================================================
    // A leaf with a rejoining heartbeat at its head asks for a grant and
    // reads the heartbeat in the cycle of its grant. Grants go round robin,
    // at most one in GRANT_CYCLES, so a token of 16 nibbles has passed every
    // node and the return bus before the next one arrives, path lengths
    // differing by one level.
    localparam int GRANT_CYCLES = 18;

    logic [LANES-1:0] join_request;
    logic [LANES-1:0] join_grant;
    logic [LANES-1:0] join_after_last;
    logic [LANES-1:0] join_first;
    logic [LANES-1:0] join_pick;
    logic [4:0]       grant_wait;

    // A leaf's request follows its lane's FIFO head without a register, and
    // the leaves lie around the die, so the request passes a register beside
    // its leaf and another beside the arbiter, and the grant a register
    // beside the leaf. Every grant reaches its leaf one cycle late, so grants
    // stay GRANT_CYCLES apart at the leaves too. A leaf asks until its grant
    // arrives, and its request is seen for at most three cycles after the
    // grant, while the arbiter waits GRANT_CYCLES - 1, so no stale request
    // is granted. The leaf-side registers are cleared with their leaf and
    // load no other value while it is held in reset.
    logic [LANES-1:0] request_sent;
    logic [LANES-1:0] request_seen;
    logic [LANES-1:0] leaf_grant;

    for (genvar lane = 0; lane < LANES; lane++) begin : join_stages
        logic sent, granted;

        always_ff @(posedge core_clk or negedge core_rst_group_in_n[lane / 6]) begin
            if (!core_rst_group_in_n[lane / 6]) begin
                sent    <= 1'b0;
                granted <= 1'b0;
            end else begin
                sent    <= join_request[lane];
                granted <= join_grant[lane];
            end
        end

        assign request_sent[lane] = sent;
        assign leaf_grant[lane]   = granted;
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n)     request_seen <= '0;
        else if (core_rst_n) request_seen <= request_sent;
    end

    // Lowest request above the last grant, else lowest request. One
    // decrement gives both the lowest request and the lanes above it.
    logic [LANES-1:0] first_less;

    always_comb begin
        join_first = request_seen & join_after_last;
        if (join_first == '0) join_first = request_seen;
        first_less = join_first - LANES'(1);
        join_pick  = join_first & ~first_less;
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            join_grant      <= '0;
            join_after_last <= '0;
            grant_wait      <= '0;
        end else if (core_rst_n) begin
            join_grant <= '0;
            if (grant_wait != '0) begin
                grant_wait <= grant_wait - 5'd1;
            end else if (request_seen != '0) begin
                join_grant      <= join_pick;
                join_after_last <= ~(join_first ^ first_less);
                grant_wait      <= 5'(GRANT_CYCLES - 1);
            end
        end
    end

    // The root's token register is followed by one register per tree level
    // below it, five in all, and the last of them is kept apart per side.
    logic [RETURN_STAGES-1:0]      return_valid;
    logic [RETURN_STAGES-1:0][3:0] return_nibble;
    logic [1:0]                    side_return_valid;
    logic [1:0][3:0]               side_return_nibble;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            return_valid      <= '0;
            side_return_valid <= '0;
        end else if (core_rst_n) begin
            return_valid      <= {return_valid[RETURN_STAGES-2:0], link_join_valid[node_link(ROOT)]};
            side_return_valid <= {2{return_valid[RETURN_STAGES-1]}};
        end
    end

    always_ff @(posedge core_clk) begin
        return_nibble      <= {return_nibble[RETURN_STAGES-2:0], link_join_nibble[node_link(ROOT)]};
        side_return_nibble <= {2{return_nibble[RETURN_STAGES-1]}};
    end

    // ========================================================================
    // Leaves
    // ========================================================================
    for (genvar lane = 0; lane < LANES; lane++) begin : leaves
        localparam int SIDE = lane / SIDE_LANES;

        trc_leaf #(.LANE(lane)) leaf (
            .core_clk        (core_clk),
            .core_clr_n      (core_rst_group_in_n[lane / 6]),
            .core_rst_in_n   (core_rst_group_in_n[lane / 6]),
            .lane_enable     (lane_enable[lane]),
            .link_present    (link_present[SIDE]),
            .fifo_valid      (fifo_valid[lane]),
            .fifo_row        (fifo_row[lane]),
            .fifo_ready      (fifo_ready[lane]),
            .ring_address    (ring_address[lane]),
            .ring_advance    (ring_advance[lane]),
            .ring_data       (ring_data[lane]),
            .written_count   (written_count[lane]),
            .record_consumed (record_consumed[lane]),
            .drop_done       (drop_done[lane]),
            .lane_status     (lane_status[lane]),
            .lane_dropped    (lane_dropped[lane]),
            .join_request    (join_request[lane]),
            .join_grant      (leaf_grant[lane]),
            .return_valid    (side_return_valid[SIDE]),
            .return_nibble   (side_return_nibble[SIDE]),
            .valid           (link_valid[lane]),
            .ready           (link_ready[lane]),
            .beat            (link_beat[lane]),
            .bound           (link_bound[lane]),
            .join_valid      (link_join_valid[lane]),
            .join_nibble     (link_join_nibble[lane]),
            .count_drop      (count_drop[lane]),
            .count_late      (count_late[lane]),
            .count_truncated (count_truncated[lane]),
            .count_discarded (count_discarded[lane]),
            .count_parity    (count_parity[lane])
        );
    end

    // ========================================================================
    // Nodes
    // ========================================================================
    for (genvar node = 0; node < NODES; node++) begin : nodes
        localparam int LEFT  = child_link(node, 0);
        localparam int RIGHT = child_link(node, 1);
        localparam int OUT   = node_link(node);

        logic [1:0] child_ready;

        assign link_ready[LEFT]  = child_ready[0];
        assign link_ready[RIGHT] = child_ready[1];

        trc_merge_node node_unit (
            .core_clk          (core_clk),
            .core_clr_n        (node == ROOT ? core_rst_in_n : core_rst_group_in_n[node_group(node)]),
            .core_rst_in_n     (node == ROOT ? core_rst_in_n : core_rst_group_in_n[node_group(node)]),
            .child_valid       ({link_valid[RIGHT], link_valid[LEFT]}),
            .child_ready       (child_ready),
            .child_beat        ({link_beat[RIGHT], link_beat[LEFT]}),
            .child_bound       ({link_bound[RIGHT], link_bound[LEFT]}),
            .child_join_valid  ({link_join_valid[RIGHT], link_join_valid[LEFT]}),
            .child_join_nibble ({link_join_nibble[RIGHT], link_join_nibble[LEFT]}),
            .valid             (link_valid[OUT]),
            .ready             (link_ready[OUT]),
            .beat              (link_beat[OUT]),
            .bound             (link_bound[OUT]),
            .join_valid        (link_join_valid[OUT]),
            .join_nibble       (link_join_nibble[OUT])
        );
    end

    // ========================================================================
    // Root link
    // ========================================================================
    localparam int ROOT_LINK = LANES + ROOT;

    assign valid                 = link_valid[ROOT_LINK];
    assign link_ready[ROOT_LINK] = ready;
    assign data                  = link_beat[ROOT_LINK][63:0];
    assign parity_error          = link_beat[ROOT_LINK][64];
    assign last                  = link_beat[ROOT_LINK][65];

endmodule
