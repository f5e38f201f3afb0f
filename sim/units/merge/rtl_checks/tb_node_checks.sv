// ============================================================================
// tb_node_checks.sv
// Directed checks of one merge node
// ============================================================================

module tb_node_checks;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;

    always #6.667 core_clk = ~core_clk;

    logic [1:0]       child_valid = '0, child_ready;
    logic [1:0][66:0] child_beat = '0;
    logic [1:0][52:0] child_bound = '0;
    logic [1:0]       child_join_valid = '0;
    logic [1:0][3:0]  child_join_nibble = '0;
    logic             valid, ready = 1'b1, join_valid;
    logic [66:0]      beat;
    logic [52:0]      bound;
    logic [3:0]       join_nibble;

    trc_merge_node dut (.*, .core_clr_n(core_rst_n), .core_rst_in_n(core_rst_n));

    int errors = 0;
    int collide = 0;

    task automatic fail(string message);
        errors++;
        $display("ERROR tb_node_checks: %s", message);
    endtask

    function automatic logic [66:0] first_beat(logic [47:0] stamp, logic [4:0] lane, logic late);
        return {1'b1, 1'b0, 1'b0, stamp, lane, late, 10'h0};
    endfunction

    // Three-beat events offered on both inputs, each held until taken
    logic [52:0] logged [$];
    int          beats_out = 0;

    always @(posedge core_clk) begin
        if (valid && ready) begin
            if (beat[66]) logged.push_back(beat[63:11]);
            beats_out++;
        end
    end

    // Each input sends the beats queued for it, three per event
    logic [66:0] queue_left [$];
    logic [66:0] queue_right [$];

    always @(posedge core_clk) begin
        if (child_valid[0] && child_ready[0]) void'(queue_left.pop_front());
        if (child_valid[1] && child_ready[1]) void'(queue_right.pop_front());
        child_valid[0] <= queue_left.size() > 0;
        child_valid[1] <= queue_right.size() > 0;
        if (queue_left.size() > 0)  child_beat[0] <= queue_left[0];
        if (queue_right.size() > 0) child_beat[1] <= queue_right[0];
    end

    // A token is 16 nibbles, most significant first, of 3 zero bits, the
    // lane, 3 zero bits and the key. It is driven and sampled on the falling
    // edge, away from the DUT's edge, and leaves one cycle after it enters.
    task automatic send_token(logic [4:0] lane, logic [52:0] value, logic [52:0] expected);
        logic [63:0] word_in;
        logic [63:0] word_out;
        word_in  = {3'd0, lane, 3'd0, value};
        word_out = '0;
        for (int index = 0; index <= 16; index++) begin
            @(negedge core_clk);
            if (index > 0) begin
                if (!join_valid) fail($sformatf("token nibble %0d missing", index - 1));
                word_out = {word_out[59:0], join_nibble};
            end
            child_join_valid  = (index < 16) ? ((collide != 0) ? 2'b11 : 2'b01) : 2'b00;
            child_join_nibble = (index < 16) ? {4'd0, word_in[4*(15 - index) +: 4]} : '0;
        end
        @(negedge core_clk);
        if (join_valid) fail("token longer than 16 nibbles");
        if (word_out != {3'd0, lane, 3'd0, expected})
            fail($sformatf("token lane %0d value %h, expected lane %0d value %h",
                           word_out[60:56], word_out[52:0], lane, expected));
        repeat (4) @(negedge core_clk);
    endtask

    task automatic offer(int side, logic [47:0] stamp, logic [4:0] lane, logic late);
        logic [66:0] beats [3];
        beats = '{first_beat(stamp, lane, late), {3'b000, 64'd1}, {3'b010, 64'd2}};
        foreach (beats[index]) begin
            if (side == 0) queue_left.push_back(beats[index]);
            else           queue_right.push_back(beats[index]);
        end
    endtask

    initial begin
        void'($value$plusargs("collide=%d", collide));
        repeat (3) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);

        // Smaller key first, with each bound at the other head
        child_bound[0] <= {48'd100, 5'd1};
        child_bound[1] <= {48'd90, 5'd2};
        offer(0, 48'd100, 5'd1, 1'b0);
        offer(1, 48'd90, 5'd2, 1'b0);
        repeat (4) @(posedge core_clk);
        child_bound[1] <= {48'd200, 5'd31};
        repeat (20) @(posedge core_clk);
        child_bound[0] <= '1;
        child_bound[1] <= '1;
        repeat (4) @(posedge core_clk);
        if (logged.size() != 2 || logged[0] != {48'd90, 5'd2} || logged[1] != {48'd100, 5'd1})
            fail($sformatf("release order wrong, %0d events logged", logged.size()));

        // A late head passes below the other bound
        child_bound[1] <= {48'd10, 5'd2};
        offer(0, 48'd50, 5'd1, 1'b1);
        repeat (6) @(posedge core_clk);
        if (logged.size() != 3 || logged[2] != {48'd50, 5'd1})
            fail("late event not passed without a compare");

        // A token below the highest released key, 100 lane 1, is raised to
        // it, and one above it passes unchanged.
        send_token(7, {48'd60, 5'd31}, {48'd100, 5'd1});
        send_token(9, {48'd120, 5'd31}, {48'd120, 5'd31});
        send_token(3, {48'd100, 5'd0}, {48'd100, 5'd1});

        repeat (4) @(posedge core_clk);
        if (errors == 0) $display("PASS tb_node_checks");
        else             $display("FAIL tb_node_checks: %0d errors", errors);
        $finish;
    end

endmodule
