// ============================================================================
// tb_trc_regs.sv
// Self-checking testbench for the register unit
// ============================================================================

`timescale 1ns/1ps

module tb_trc_regs;

    import trc_chain_pkg::*;

    localparam int LANES = 24;

    // Cycles from the operation word to its answer
    localparam int LANE_ANSWER_CYCLES  = 4 + PASS_DOWN + SIDE_LANES + PASS_UP + 1;
    localparam int RESET_ANSWER_CYCLES = 3;

    logic core_clk = 0, tx_clk = 0, lane_clk = 0;
    logic core_rst_n = 0;

    always #6.667ns core_clk = !core_clk;
    always #4ns     tx_clk   = !tx_clk;
    always #5.1ns   lane_clk = !lane_clk;

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    logic        request_valid = 0, request_ready;
    logic [32:0] request_data = '0;
    logic        response_valid, response_ready, response_complete, response_abort;
    logic        request_open = 1'b1;
    logic [32:0] response_data;
    logic [7:0]  response_sent_count;

    logic [LANES-1:0][LANE_BITS-1:0] lane_counts = '0;
    logic [3:0]             lane_status [LANES] = '{default: '0};
    logic [LANES-1:0]       lane_dropped = '0;
    logic [1:0]             side_rst_n = 2'b00, side_hold_n = 2'b00;
    logic [LANES-1:0]       lane_rst_n = '1;
    logic                   logged_valid = 0;
    logic [4:0]             logged_lane  = '0;
    logic [LANES-1:0]       count_late = '0, count_truncated = '0, count_drop = '0;
    logic [LANES-1:0]       count_parity = '0, count_discarded = '0;
    logic [7:0]             slots_written_count = '0, slots_resent_count = '0, credits_ignored_count = '0;
    logic [7:0]             frames_dropped_count = '0, fcs_error_count = '0;
    logic [7:0]             slots_sent_count;
    logic [31:0]            slots_lost_total = '0;
    logic [16:0]            ring_fill = 17'd1234;

    logic        flash_cs_n, flash_mosi, flash_miso, reload_request;
    logic [3:0]  control;
    logic [3:0]  xoff_enable;
    logic [31:0] spill_raise, spill_release, resend_timeout, status_interval, card_ip;
    logic [31:0] events_logged_total, events_lost_total;
    logic [15:0] slot_timeout;
    logic [47:0] card_mac;

    trc_regs #(.LANES(LANES)) dut (
        .core_clk              (core_clk),
        .core_clr_n            (core_rst_n),
        .core_rst_in_n         (core_rst_n),
        .request_valid         (request_valid),
        .request_ready         (request_ready),
        .request_data          (request_data),
        .request_open          (request_open),
        .response_valid        (response_valid),
        .response_ready        (response_ready),
        .response_data         (response_data),
        .response_complete     (response_complete),
        .response_abort        (response_abort),
        .response_sent_count   (response_sent_count),
        .control               (control),
        .xoff_enable           (xoff_enable),
        .spill_raise           (spill_raise),
        .spill_release         (spill_release),
        .slot_timeout          (slot_timeout),
        .resend_timeout        (resend_timeout),
        .status_interval       (status_interval),
        .card_ip               (card_ip),
        .card_mac              (card_mac),
        .status_levels         (16'h0103),
        .settings              (head_settings),
        .side_ready            (side_ready),
        .chain_out_valid       (head_valid),
        .chain_out_ready       (head_ready),
        .chain_out             (head_slot),
        .chain_in_valid        (tail_valid),
        .chain_in_ready        (tail_ready),
        .chain_in              (tail_slot),
        .logged_valid          (logged_valid),
        .logged_lane           (logged_lane),
        .slots_written_count   (slots_written_count),
        .slots_sent_count      (slots_sent_count),
        .slots_resent_count    (slots_resent_count),
        .slots_lost_total      (slots_lost_total),
        .credits_ignored_count (credits_ignored_count),
        .frames_dropped_count  (frames_dropped_count),
        .fcs_error_count       (fcs_error_count),
        .ring_fill             (ring_fill),
        .events_logged_total   (events_logged_total),
        .events_lost_total     (events_lost_total),
        .flash_cs_n            (flash_cs_n),
        .flash_mosi            (flash_mosi),
        .flash_miso            (flash_miso),
        .reload_request        (reload_request)
    );


    // ------------------------------------------------------------------------
    // Lane chains, built as at the top level
    // ------------------------------------------------------------------------

    logic [1:0]     head_valid, head_ready, tail_valid, tail_ready, side_ready;
    chain_slot_t    head_slot [2];
    chain_slot_t    tail_slot [2];
    lane_settings_t head_settings [2];

    logic [LANES-1:0] lane_in_valid, lane_in_ready, lane_out_valid, lane_out_ready, lane_enable;
    chain_slot_t      lane_in_slot      [LANES];
    chain_slot_t      lane_out_slot     [LANES];
    lane_settings_t   lane_in_settings  [LANES];
    lane_settings_t   lane_out_settings [LANES];

    for (genvar side = 0; side < 2; side++) begin : chains
        localparam int FIRST = side * SIDE_LANES;
        localparam int LAST  = FIRST + SIDE_LANES - 1;

        logic [PASS_DOWN:0] down_valid, down_ready;
        chain_slot_t        down_slot     [PASS_DOWN+1];
        lane_settings_t     down_settings [PASS_DOWN+1];
        logic [PASS_UP:0]   up_valid, up_ready;
        chain_slot_t        up_slot [PASS_UP+1];

        assign down_valid[0]    = head_valid[side];
        assign head_ready[side] = down_ready[0];
        assign down_slot[0]     = head_slot[side];
        assign down_settings[0] = head_settings[side];

        for (genvar stage = 0; stage < PASS_DOWN; stage++) begin : down
            trc_pass_stage #(.WIDTH($bits(chain_slot_t))) pass (
                .clk(core_clk), .clr_n(core_rst_n), .rst_n(core_rst_n),
                .in_valid(down_valid[stage]), .in_ready(down_ready[stage]), .in_data(down_slot[stage]),
                .out_valid(down_valid[stage+1]), .out_ready(down_ready[stage+1]), .out_data(down_slot[stage+1])
            );

            always_ff @(posedge core_clk or negedge core_rst_n)
                if (!core_rst_n) down_settings[stage+1] <= SETTINGS_RESET;
                else             down_settings[stage+1] <= down_settings[stage];
        end

        assign lane_in_valid[FIRST]    = down_valid[PASS_DOWN];
        assign down_ready[PASS_DOWN]   = lane_in_ready[FIRST];
        assign lane_in_slot[FIRST]     = down_slot[PASS_DOWN];
        assign lane_in_settings[FIRST] = down_settings[PASS_DOWN];

        for (genvar lane = FIRST + 1; lane <= LAST; lane++) begin : links
            assign lane_in_valid[lane]    = lane_out_valid[lane-1];
            assign lane_out_ready[lane-1] = lane_in_ready[lane];
            assign lane_in_slot[lane]     = lane_out_slot[lane-1];
            assign lane_in_settings[lane] = lane_out_settings[lane-1];
        end

        assign up_valid[0]          = lane_out_valid[LAST];
        assign lane_out_ready[LAST] = up_ready[0];
        assign up_slot[0]           = lane_out_slot[LAST];

        for (genvar stage = 0; stage < PASS_UP; stage++) begin : up
            trc_pass_stage #(.WIDTH($bits(chain_slot_t))) pass (
                .clk(core_clk), .clr_n(core_rst_n), .rst_n(core_rst_n),
                .in_valid(up_valid[stage]), .in_ready(up_ready[stage]), .in_data(up_slot[stage]),
                .out_valid(up_valid[stage+1]), .out_ready(up_ready[stage+1]), .out_data(up_slot[stage+1])
            );
        end

        assign tail_valid[side]  = up_valid[PASS_UP];
        assign up_ready[PASS_UP] = tail_ready[side];
        assign tail_slot[side]   = up_slot[PASS_UP];

        trc_reset_sync side_reset_seen (
            .clk(core_clk), .clr_n(core_rst_n && side_hold_n[side] && side_rst_n[side]), .async_rst_n(core_rst_n && side_hold_n[side] && side_rst_n[side]), .rst_n(side_ready[side])
        );
    end

    // Lane-side settings of every lane
    logic [8:0] lane_pre_length  [LANES];
    logic [7:0] lane_post_length [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        localparam int SIDE = lane / SIDE_LANES;

        /* verilator lint_off PINCONNECTEMPTY */
        trc_lane_regs #(.LANE(lane)) registers (
            .core_clk        (core_clk),
            .core_clr_n      (core_rst_n),
            .core_rst_n      (core_rst_n),
            .lane_hold_n     (side_hold_n[SIDE]),
            .crossing_clr_n  (core_rst_n && side_hold_n[SIDE] && side_rst_n[SIDE] && lane_rst_n[lane]),
            .crossing_rst_n  (),
            .lane_clk        (lane_clk),
            .lane_clr_n      (side_rst_n[SIDE] && lane_rst_n[lane]),
            .lane_rst_n      (side_rst_n[SIDE] && lane_rst_n[lane]),
            .lane_counts     (lane_counts[lane]),
            .pre_length      (lane_pre_length[lane]),
            .post_length     (lane_post_length[lane]),
            .ring_threshold  (),
            .queue_threshold (),
            .status          (lane_status[lane]),
            .dropped         (lane_dropped[lane]),
            .count_late      (count_late[lane]),
            .count_truncated (count_truncated[lane]),
            .count_drop      (count_drop[lane]),
            .count_parity    (count_parity[lane]),
            .count_discarded (count_discarded[lane]),
            .lane_enable     (lane_enable[lane]),
            .settings_in     (lane_in_settings[lane]),
            .settings_out    (lane_out_settings[lane]),
            .chain_in_valid  (lane_in_valid[lane]),
            .chain_in_ready  (lane_in_ready[lane]),
            .chain_in        (lane_in_slot[lane]),
            .chain_out_valid (lane_out_valid[lane]),
            .chain_out_ready (lane_out_ready[lane]),
            .chain_out       (lane_out_slot[lane])
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // Lane sides leave reset after the core, as at the top level
    initial begin
        wait (core_rst_n === 1'b1);
        repeat (3) @(posedge core_clk);
        side_hold_n <= 2'b11;
        repeat (4) @(posedge lane_clk);
        side_rst_n <= 2'b11;
    end

    // ------------------------------------------------------------------------
    // Lane operation timing
    // ------------------------------------------------------------------------
    // Each lane operation is timed from the cycle its operation word is
    // taken to the first cycle its answer is offered.
    int lane_latency[$];
    int lane_cycle = -1;

    always @(posedge core_clk) begin
        if (dut.state == dut.OPERATION && request_valid && request_ready && dut.lane_operation)
            lane_cycle = 0;
        else if (lane_cycle >= 0)
            lane_cycle++;
        if (dut.state == dut.ANSWER_OPERATION && lane_cycle >= 0) begin
            lane_latency.push_back(lane_cycle);
            lane_cycle = -1;
        end
    end

    // Planted fault: every lane read takes its data from the other side's
    // chain, which the LANE_STATE checks of both sides must stop
    logic [1:0] planted_side;
    bit         side_forced = 1'b0;

    always @(negedge core_clk) begin
        if ($test$plusargs("plant_side_fault")) begin
            if (dut.state == dut.LANE_WAIT && !side_forced) begin
                planted_side = {dut.read_side[0], dut.read_side[1]};
                force dut.read_side = planted_side;
                side_forced = 1'b1;
            end else if (dut.state != dut.LANE_WAIT && side_forced) begin
                release dut.read_side;
                side_forced = 1'b0;
            end
        end
    end

    trc_spi_flash flash_model (
        .sck  (dut.flash.flash_clock.mclk_pin),
        .cs_n (flash_cs_n),
        .mosi (flash_mosi),
        .miso (flash_miso)
    );

    // ------------------------------------------------------------------------
    // Transmit side, built as in the MAC
    // ------------------------------------------------------------------------

    logic tx_hold_n, tx_rst_n, tx_seen_at_core, core_tx_rst_n;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) tx_hold_n <= 1'b0;
        else             tx_hold_n <= !control[3];
    end

    trc_reset_sync tx_reset (.clk(tx_clk), .clr_n(tx_hold_n), .async_rst_n(tx_hold_n), .rst_n(tx_rst_n));

    trc_reset_sync #(.STAGES(2)) tx_seen (.clk(core_clk), .clr_n(tx_rst_n), .async_rst_n(1'b1), .rst_n(tx_seen_at_core));

    trc_reset_stage response_write_stage (
        .clk(core_clk), .clr_n(core_rst_n && tx_seen_at_core), .rst_in_n(core_rst_n), .rst_n(core_tx_rst_n)
    );

    logic        tx_word_valid;
    logic        tx_word_ready = 1'b1;
    logic [32:0] tx_word;

    trc_async_fifo #(.WIDTH(33), .DEPTH_LOG2(9), .COMMIT(1'b1)) response_fifo (
        .write_clk   (core_clk),
        .write_clr_n (core_tx_rst_n),
        .write_rst_n (core_tx_rst_n),
        .write_valid (response_valid),
        .write_ready (response_ready),
        .write_data  (response_data),
        .write_used  (),
        .read_clk    (tx_clk),
        .read_clr_n  (tx_rst_n),
        .read_rst_n  (tx_rst_n),
        .read_valid  (tx_word_valid),
        .read_ready  (tx_word_ready),
        .read_data   (tx_word),
        .write_commit(response_complete),
        .write_abort (response_abort)
    );

    // Reader: checks the framing of every datagram and counts whole ones.
    // A transmit reset throws away a datagram in progress.
    logic [31:0] tx_words[$];
    logic [31:0] answers[$][$];
    int          tx_expected = 0, framing_errors = 0;
    logic [7:0]  tx_sent = '0, tx_sent_shown;
    bit          sent_count_frozen = 1'b0;

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            tx_words.delete();
            tx_expected = 0;
            tx_sent <= '0;
        end else if (tx_word_valid && tx_word_ready) begin
            if (tx_word[32] != (tx_words.size() == 0)) framing_errors++;
            if (tx_word[32]) tx_words.delete();
            tx_words.push_back(tx_word[31:0]);
            if (tx_words.size() == 5) tx_expected = 5 + 2 * int'(tx_word[31:16]);
            if (tx_words.size() == tx_expected) begin
                answers.push_back(tx_words);
                tx_words.delete();
                tx_expected = 0;
                tx_sent <= tx_sent + 1'b1;
            end
        end
    end

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n)              tx_sent_shown <= '0;
        else if (!sent_count_frozen) tx_sent_shown <= tx_sent;
    end

    trc_gray_sync #(.WIDTH(8)) sent_to_core (
        .source_clk(tx_clk), .source_clr_n(tx_rst_n), .source_rst_n(tx_rst_n), .source_count(tx_sent_shown),
        .destination_clk(core_clk), .destination_clr_n(core_rst_n), .destination_rst_n(core_rst_n), .destination_count(response_sent_count)
    );

    // The slot count follows only the core reset, as in the MAC
    logic [7:0] tx_slots = '0;
    logic       tx_count_clr_n;

    trc_reset_sync tx_count_reset (.clk(tx_clk), .clr_n(core_rst_n), .async_rst_n(core_rst_n), .rst_n(tx_count_clr_n));

    always @(posedge tx_clk or negedge tx_count_clr_n)
        if (!tx_count_clr_n) tx_slots <= '0;

    trc_gray_sync #(.WIDTH(8)) slots_to_core (
        .source_clk(tx_clk), .source_clr_n(tx_count_clr_n), .source_rst_n(tx_count_clr_n), .source_count(tx_slots),
        .destination_clk(core_clk), .destination_clr_n(core_rst_n), .destination_rst_n(core_rst_n), .destination_count(slots_sent_count)
    );

    // ------------------------------------------------------------------------
    // Request stream
    // ------------------------------------------------------------------------

    logic [32:0] request_words[$];

    always @(posedge core_clk) begin
        if (request_valid && request_ready) void'(request_words.pop_front());
        request_valid <= core_rst_n && request_open && request_words.size() != 0;
        request_data  <= (request_words.size() != 0) ? request_words[0] : '0;
    end

    int failures = 0;

    task automatic check(bit condition, string message);
        if (!condition) begin
            failures++;
            $display("FAIL %s", message);
        end else begin
            $display("pass %s", message);
        end
    endtask

    // Operations are {op, address, data}, the answer is {op, status, address}
    // and data for each.
    task automatic send(logic [63:0] operations[$]);
        request_words.push_back({1'b1, 32'h0200_0000});
        request_words.push_back({1'b0, 32'h0010_9C40});
        request_words.push_back({1'b0, 32'hC0A8_010A});
        request_words.push_back({1'b0, 32'h1301_7777});
        request_words.push_back({1'b0, 16'(operations.size()), 16'h0});
        foreach (operations[index]) begin
            request_words.push_back({1'b0, operations[index][63:56], 8'h00, operations[index][47:32]});
            request_words.push_back({1'b0, operations[index][31:0]});
        end
    endtask

    task automatic transact(logic [63:0] operations[$], output logic [31:0] answer[$]);
        int expected;
        expected = answers.size() + 1;
        send(operations);
        for (int cycle = 0; cycle < 20000 && answers.size() < expected; cycle++) @(posedge core_clk);
        if (answers.size() >= expected) answer = answers[expected-1];
        else                            answer = '{};
    endtask

    function automatic logic [15:0] lane_address(int lane, logic [7:0] offset);
        return 16'h0100 + 16'(lane * 64) + 16'(offset);
    endfunction

    // Status bytes of the first operations, as text
    function automatic string answer_status(logic [31:0] answer[$], int count);
        string text = "";
        for (int index = 0; index < count && 5 + 2 * index < answer.size(); index++)
            text = {text, index == 0 ? "" : " ", $sformatf("%0d", answer[5 + 2 * index][23:16])};
        return text;
    endfunction

    function automatic bit latency_within(int limit);
        foreach (lane_latency[index]) if (lane_latency[index] > limit) return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic [63:0] read_op(logic [15:0] address);
        return {8'h01, 8'h00, address, 32'h0};
    endfunction

    function automatic logic [63:0] write_op(logic [15:0] address, logic [31:0] data);
        return {8'h02, 8'h00, address, data};
    endfunction

    task automatic read_register(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
        logic [63:0] operations[$];
        logic [31:0] answer[$];
        operations.push_back(read_op(address));
        transact(operations, answer);
        if (answer.size() == 7) begin
            value  = answer[6];
            status = answer[5][23:16];
        end else begin
            value  = 'x;
            status = 8'hFF;
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane count source, Gray count in a lane clock
    // ------------------------------------------------------------------------

    // Each kind steps at its highest lasting rate. Code errors stop at 16
    // in 256 words with an alignment loss, so they are spread one in 16
    // words here.
    localparam int BUMP_SPACING [LANE_KINDS] = '{100, 100, 60, 160, 20, 2560, 10};

    int lane_increments [LANES][8];
    int bumps_running = 0;

    // The lane counts restart with the core reset, as in the lanes
    always @(negedge core_rst_n) begin
        lane_counts <= '0;
        for (int lane = 0; lane < LANES; lane++)
            for (int kind = 0; kind < 8; kind++) lane_increments[lane][kind] = 0;
    end

    task automatic bump_lane(int lane, int kind, int times);
        for (int step = 0; step < times; step++) begin
            logic [6:0] binary;
            repeat (BUMP_SPACING[kind]) @(posedge lane_clk);
            lane_increments[lane][kind]++;
            binary = 7'(lane_increments[lane][kind] % (1 << LANE_WIDTH[kind]));
            for (int bit_index = 0; bit_index < LANE_WIDTH[kind]; bit_index++)
                lane_counts[lane][LANE_BASE[kind] + bit_index] <= binary[bit_index] ^ binary[bit_index + 1];
        end
    endtask

    task automatic pulse_logged(int lane, int times);
        for (int step = 0; step < times; step++) begin
            @(posedge core_clk);
            logged_valid <= 1'b1;
            logged_lane  <= 5'(lane);
            @(posedge core_clk);
            logged_valid <= 1'b0;
            repeat (2) @(posedge core_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [63:0] operations[$];
        logic [31:0] answer[$];
        logic [31:0] value;
        logic [7:0]  status;
        logic [31:0] expected_values[$];
        logic [15:0] addresses[$];
        bit          all_match;
        int          lane_base;

        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (300) @(posedge core_clk);

        // Planted fault: drops of lane 4 three cycles apart, which the
        // spacing check of the lane slice must stop
        if ($test$plusargs("plant_spacing_fault")) begin
            for (int pulse = 0; pulse < 2; pulse++) begin
                @(negedge core_clk) count_drop[4] = 1'b1;
                @(negedge core_clk) count_drop[4] = 1'b0;
                repeat (1) @(negedge core_clk);
            end
            repeat (10) @(posedge core_clk);
            $display("tb_trc_regs: planted spacing fault not caught");
        end

        // Planted fault: the counter address moves while its read waits,
        // which the address check of the statistics engine must stop
        if ($test$plusargs("plant_address_fault")) begin
            operations.delete();
            operations.push_back(read_op(lane_address(5, 8'h00)));
            send(operations);
            @(posedge dut.bus_read_request);
            @(negedge core_clk) force dut.held_address = lane_address(6, 8'h00);
            @(negedge core_clk) release dut.held_address;
            repeat (10) @(posedge core_clk);
            $display("tb_trc_regs: planted address fault not caught");
        end

        // Reset values
        addresses       = '{16'h0000, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0024,
                            16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h0040, 16'h0044, 16'h0048,
                            16'h0800, 16'h0804, 16'h0808, 16'h000C, 16'h0084};
        expected_values = '{32'h5452_4331, 32'h0, 32'd256, 32'd64, 32'h00FF_FFFF, 32'hF, 32'd96, 32'd13,
                            32'd61440, 32'd49152, 32'd1000, 32'd20, 32'd1000, 32'hC0A8_0132, 32'h0000_020A,
                            32'h5452_4300, 32'h0, 32'h0, 32'h0, 32'h0103, 32'd1234};
        operations.delete();
        foreach (addresses[index]) operations.push_back(read_op(addresses[index]));
        transact(operations, answer);
        all_match = answer.size() == 5 + 2 * addresses.size();
        if (all_match)
            foreach (addresses[index])
                if (answer[6 + 2 * index] != expected_values[index] || answer[5 + 2 * index][23:16] != 8'd0) begin
                    all_match = 1'b0;
                    $display("  0x%04h read 0x%08h", addresses[index], answer[6 + 2 * index]);
                end
        check(all_match, "reset values");
        check(answer.size() > 4 && answer[3] == 32'h0301_7777 && answer[0] == 32'h0200_0000,
              "response header and destination");

        // Write and read of one register in one datagram, in order
        operations = '{read_op(16'h0014), write_op(16'h0014, 32'd32), read_op(16'h0014)};
        transact(operations, answer);
        check(answer.size() == 11 && answer[6] == 32'd64 && answer[8] == 32'd32 && answer[10] == 32'd32
              && dut.post_length == 8'd32, "write then read in datagram order");

        // Status codes and clamping
        operations = '{write_op(16'h0000, 32'h1), read_op(16'h003C), write_op(16'h0100, 32'h5),
                       {8'h07, 8'h00, 16'h0010, 32'h0}, write_op(16'h0010, 32'd300), read_op(16'h0010),
                       read_op(16'h0050), read_op(16'h0138)};
        transact(operations, answer);
        check(answer.size() == 21 && answer[5][23:16] == 8'd2 && answer[7][23:16] == 8'd1
              && answer[9][23:16] == 8'd2 && answer[11][23:16] == 8'd1 && answer[15][23:16] == 8'd0
              && answer[16] == 32'd256 && answer[17][23:16] == 8'd0 && answer[19][23:16] == 8'd1,
              "status codes, read only, missing, bad op, clamp");

        // Thresholds clamped to the largest that a halt can release
        operations = '{write_op(16'h0020, 32'd1000), write_op(16'h0024, 32'd32), read_op(16'h0020), read_op(16'h0024),
                       write_op(16'h0020, 32'd698), write_op(16'h0024, 32'd15), read_op(16'h0020), read_op(16'h0024),
                       write_op(16'h0020, 32'd697), write_op(16'h0024, 32'd14), read_op(16'h0020), read_op(16'h0024),
                       write_op(16'h0020, 32'h0001_0060), write_op(16'h0024, 32'h0000_004D), read_op(16'h0020),
                       read_op(16'h0024), write_op(16'h0020, 32'd705), read_op(16'h0020),
                       write_op(16'h0020, 32'd96), write_op(16'h0024, 32'd13)};
        transact(operations, answer);
        check(answer.size() == 5 + 2 * 20 && answer[10] == 32'd697 && answer[12] == 32'd14
              && answer[18] == 32'd697 && answer[20] == 32'd14 && answer[26] == 32'd697 && answer[28] == 32'd14
              && answer[34] == 32'd697 && answer[36] == 32'd14 && answer[40] == 32'd697
              && dut.ring_threshold == 10'd96 && dut.queue_threshold == 6'd13,
              "RING_THRESHOLD above 697 and QUEUE_THRESHOLD above 14 stored as those limits");

        // LANE_STATE through both chains, and a lane write, each answered
        // within the chain bound
        lane_status[7]  = 4'b0101;
        lane_dropped[7] = 1'b1;
        lane_status[19] = 4'b1010;
        lane_latency.delete();
        operations = '{read_op(lane_address(7, 8'h30)), read_op(lane_address(19, 8'h30)),
                       read_op(lane_address(0, 8'h30)), read_op(lane_address(23, 8'h30)),
                       write_op(lane_address(12, 8'h30), 32'h1)};
        transact(operations, answer);
        check(answer.size() == 15 && answer[6] == 32'h15 && answer[8] == 32'h0A && answer[10] == 32'h0
              && answer[12] == 32'h0 && answer[14] == 32'h1
              && answer_status(answer, 5) == "0 0 0 0 2",
              "LANE_STATE of both sides read through the chains, a lane write is read only");
        check(lane_latency.size() == 5 && latency_within(LANE_ANSWER_CYCLES),
              $sformatf("lane answers within %0d cycles (%p)", LANE_ANSWER_CYCLES, lane_latency));

        // Time-out in the cycle that the answer's data reaches the tail. The
        // tag match is held off and the wait count moved to its last cycle,
        // so the answer must be a lane in reset with data 0 and not 0x15.
        fork
            begin
                operations = '{read_op(lane_address(7, 8'h30))};
                transact(operations, answer);
            end
            begin
                wait (dut.state == dut.LANE_WAIT);
                @(negedge core_clk) force dut.lane_sent = 1'b0;
                @(negedge core_clk iff (tail_valid[0] && tail_slot[0].request && tail_slot[0].tag == dut.lane_tag));
                force dut.lane_waited = 6'd63;
                @(negedge core_clk) release dut.lane_waited;
                release dut.lane_sent;
            end
        join
        check(answer.size() == 7 && answer_status(answer, 1) == "3" && answer[6] == 32'h0,
              $sformatf("lane read that times out as its data arrives answers status 3 and data 0 (0x%0h)",
                        answer.size() == 7 ? answer[6] : 32'hX));

        // Side B in reset: its lanes are answered at once, side A as before,
        // and the crossing port of a side B lane is not ready
        side_hold_n[1] <= 1'b0;
        side_rst_n[1]  <= 1'b0;
        repeat (2) @(posedge core_clk);
        lane_latency.delete();
        operations = '{write_op(lane_address(14, 8'h00), 32'h5), read_op(lane_address(20, 8'h30)),
                       read_op(lane_address(3, 8'h30)), read_op(lane_address(20, 8'h00))};
        transact(operations, answer);
        check(answer.size() == 13 && answer_status(answer, 4) == "3 3 0 0"
              && answer[6] == 32'h5 && answer[8] == 32'h0,
              "side B in reset: lanes 14 and 20 answer status 3, lane 3 and a lane 20 counter answer 0");
        check(lane_latency.size() == 3 && lane_latency[0] <= RESET_ANSWER_CYCLES
              && lane_latency[1] <= RESET_ANSWER_CYCLES && lane_latency[2] <= LANE_ANSWER_CYCLES,
              $sformatf("answers at once for side B, within the chain bound for side A (%p)", lane_latency));
        begin
            bit ready_in_reset, ready_running;
            ready_in_reset = 1'b0;
            ready_running  = 1'b0;
            repeat (40) begin
                @(posedge core_clk);
                ready_in_reset |= lanes[14].registers.settings_to_lane.source_ready;
                ready_running  |= lanes[3].registers.settings_to_lane.source_ready;
            end
            check(!ready_in_reset && ready_running, "settings crossing of a side in reset is never ready");
        end

        // A lane in reset while its side runs is answered by its slice
        side_hold_n[1] <= 1'b1;
        repeat (4) @(posedge lane_clk);
        side_rst_n[1] <= 1'b1;
        lane_rst_n[5] <= 1'b0;
        repeat (4) @(posedge core_clk);
        lane_latency.delete();
        operations = '{read_op(lane_address(5, 8'h30)), read_op(lane_address(20, 8'h30))};
        transact(operations, answer);
        check(answer.size() == 9 && answer_status(answer, 2) == "3 0" && answer[8] == 32'h0,
              "lane 5 in reset answers status 3 from its slice, lane 20 answers again after its side reset");
        check(lane_latency.size() == 2 && latency_within(LANE_ANSWER_CYCLES),
              $sformatf("slice answers within %0d cycles (%p)", LANE_ANSWER_CYCLES, lane_latency));
        lane_rst_n[5] <= 1'b1;

        // Settings reach every lane through the settings chains
        begin
            bit settings_match;
            operations = '{write_op(16'h0010, 32'd100), write_op(16'h0014, 32'd20), write_op(16'h0018, 32'hFF0FFF)};
            transact(operations, answer);
            repeat (75) @(posedge core_clk);
            settings_match = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                if (lane_pre_length[lane] != 9'd100 || lane_post_length[lane] != 8'd20
                    || lane_enable[lane] != !(lane >= 12 && lane < 16))
                    settings_match = 1'b0;
            check(settings_match, "lengths and enables held in every lane within 1 us of the write");
            operations = '{write_op(16'h0010, 32'd256), write_op(16'h0014, 32'd32), write_op(16'h0018, 32'hFFFFFF)};
            transact(operations, answer);
        end

        // Lane-domain counts
        fork
            bump_lane(5, 0, 40);
            bump_lane(23, 6, 70);
            bump_lane(0, 1, 3);
        join
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(5 * 64) + 16'h00, value, status);
        check(value == 32'd40, "lane 5 EVENTS_SEEN from its Gray count");
        read_register(16'h0100 + 16'(23 * 64) + 16'h28, value, status);
        check(value == 32'd70, "lane 23 RING_OVERRUNS past the 6-bit wrap");
        read_register(16'h0064, value, status);
        check(value == 32'd3 && events_lost_total == 32'd3, "EVENTS_LOST_TOTAL sums the lane counts");

        // Core pulses
        pulse_logged(2, 17);
        @(posedge core_clk) count_parity[7] <= 1'b1;
        repeat (5) @(posedge core_clk);
        count_parity[7] <= 1'b0;
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(2 * 64) + 16'h04, value, status);
        check(value == 32'd17, "lane 2 EVENTS_LOGGED from pulses");
        read_register(16'h0100 + 16'(7 * 64) + 16'h2C, value, status);
        check(value == 32'd5, "lane 7 PARITY_ERRORS from pulses");
        read_register(16'h0060, value, status);
        check(value == 32'd17, "EVENTS_LOGGED_TOTAL");

        // Reads of a counter that changes every cycle never go back, and
        // the count is exact once the pulses stop
        begin
            bit monotonic;
            logic [31:0] last;
            monotonic = 1'b1;
            last      = '0;
            fork
                begin
                    count_parity[9] <= 1'b1;
                    repeat (8000) @(posedge core_clk);
                    count_parity[9] <= 1'b0;
                end
                for (int round = 0; round < 6; round++) begin
                    operations.delete();
                    for (int index = 0; index < 8; index++) operations.push_back(read_op(16'h0100 + 16'(9 * 64) + 16'h2C));
                    transact(operations, answer);
                    for (int index = 0; index < 8; index++) begin
                        if (answer.size() != 21 || answer[6 + 2 * index] < last) monotonic = 1'b0;
                        if (answer.size() == 21) last = answer[6 + 2 * index];
                    end
                end
            join
            check(monotonic && last != 0, $sformatf("reads during pulses rise steadily (last %0d)", last));
        end
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(9 * 64) + 16'h2C, value, status);
        check(value == 32'd8000, $sformatf("lane 9 PARITY_ERRORS after 8000 cycles of pulses (%0d)", value));

        // Every lane and kind at its highest rate at once
        begin
            int core_expected [LANES][6];
            int logged_before [LANES];
            bit all_exact;
            for (int lane = 0; lane < LANES; lane++) begin
                for (int kind = 0; kind < 6; kind++) core_expected[lane][kind] = 0;
            end
            // Counts so far, read back before the burst
            for (int lane = 0; lane < LANES; lane++) begin
                read_register(16'h0100 + 16'(lane * 64) + 16'h04, value, status);
                logged_before[lane] = int'(value);
            end
            fork
                for (int lane = 0; lane < LANES; lane++)
                    for (int kind = 0; kind < 7; kind++)
                        fork
                            automatic int fork_lane = lane, fork_kind = kind;
                            begin
                                bumps_running++;
                                bump_lane(fork_lane, fork_kind, (fork_kind == 5) ? 12 : 300);
                                bumps_running--;
                            end
                        join_none
                begin
                    @(negedge core_clk);
                    for (int cycle = 0; cycle < 3000; cycle++) begin
                        for (int lane = 0; lane < LANES; lane++) begin
                            count_parity[lane]    = 1'b1;
                            count_late[lane]      = (cycle + lane) % 3 == 0;
                            count_truncated[lane] = (cycle + 2 * lane) % 3 == 1;
                            count_drop[lane]      = (cycle + lane) % 4 == 0;
                            count_discarded[lane] = (cycle + lane) % 5 == 2;
                            core_expected[lane][1] += int'(count_late[lane]);
                            core_expected[lane][2] += int'(count_truncated[lane]);
                            core_expected[lane][3] += int'(count_drop[lane]);
                            core_expected[lane][4] += 1;
                            core_expected[lane][5] += int'(count_discarded[lane]);
                        end
                        logged_valid = cycle % 3 == 0;
                        logged_lane  = 5'((cycle / 3) % LANES);
                        if (logged_valid) core_expected[logged_lane][0] += 1;
                        @(negedge core_clk);
                    end
                    count_parity = '0; count_late = '0; count_truncated = '0;
                    count_drop = '0; count_discarded = '0; logged_valid = 1'b0;
                end
            join
            wait fork;
            wait (bumps_running == 0);
            repeat (600) @(posedge core_clk);
            all_exact = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                logic [15:0] offsets[13];
                int          wanted[13];
                offsets = '{16'h00, 16'h08, 16'h14, 16'h18, 16'h1C, 16'h20, 16'h28,
                            16'h04, 16'h0C, 16'h10, 16'h24, 16'h2C, 16'h34};
                for (int kind = 0; kind < 7; kind++) wanted[kind] = lane_increments[lane][kind];
                wanted[7]  = logged_before[lane] + core_expected[lane][0];
                for (int kind = 1; kind < 6; kind++) wanted[7 + kind] = core_expected[lane][kind];
                if (lane == 9) wanted[11] += 8000;
                if (lane == 7) wanted[11] += 5;
                operations.delete();
                foreach (offsets[index]) operations.push_back(read_op(16'h0100 + 16'(lane * 64) + offsets[index]));
                transact(operations, answer);
                if (answer.size() != 31) begin
                    all_exact = 1'b0;
                    $display("  lane %0d: no answer", lane);
                end else begin
                    foreach (offsets[index])
                        if (answer[6 + 2 * index] != 32'(wanted[index])) begin
                            all_exact = 1'b0;
                            $display("  lane %0d offset 0x%02h read %0d expected %0d", lane, offsets[index],
                                     answer[6 + 2 * index], wanted[index]);
                        end
                end
            end
            check(all_exact, "every lane counter exact after all sources ran at their highest rates");
            read_register(16'h0064, value, status);
            check(value == 32'(3 + 300 * LANES) && events_lost_total == value,
                  $sformatf("EVENTS_LOST_TOTAL and its output follow the lane counts (%0d)", value));
        end

        // Global counts from the other domains, with a lost count that jumps
        // by a whole ring
        begin
            logic [31:0] sent_before;
            read_register(16'h006C, sent_before, status);
            slots_written_count   <= 8'd200;
            slots_resent_count    <= 8'd7;
            credits_ignored_count <= 8'd3;
            frames_dropped_count  <= 8'd250;
            fcs_error_count       <= 8'd1;
            slots_lost_total      <= 32'd65537;
            repeat (300) @(posedge core_clk);
            slots_written_count   <= 8'd44;
            frames_dropped_count  <= 8'd4;
            repeat (300) @(posedge core_clk);
            operations = '{read_op(16'h0068), read_op(16'h0070), read_op(16'h0074), read_op(16'h0078),
                           read_op(16'h007C), read_op(16'h0080), read_op(16'h0084)};
            transact(operations, answer);
            check(answer.size() == 19 && answer[6] == 32'd300 && answer[8] == 32'd7 && answer[10] == 32'd65537
                  && answer[12] == 32'd3 && answer[14] == 32'd260 && answer[16] == 32'd1 && answer[18] == 32'd1234,
                  "global counters follow their counts through an 8-bit wrap and a ring-sized jump");
        end

        // Clear with increments in the write cycle and in the clear cycle.
        // Globals drop the first and keep the second, lane counters keep
        // both because a lane clear acts at the next poll.
        fork
            begin
                operations = '{write_op(16'h0050, 32'h3)};
                transact(operations, answer);
            end
            begin
                @(negedge core_clk iff (dut.bus_write && dut.decode_address == 16'h0050));
                logged_valid = 1'b1;
                logged_lane  = 5'd3;
                @(negedge core_clk);
                check(dut.clear_globals && dut.clear_lanes, "second pulse placed in the clear cycle");
                logged_lane  = 5'd2;
                @(negedge core_clk);
                logged_valid = 1'b0;
            end
        join
        repeat (600) @(posedge core_clk);
        operations = '{read_op(16'h0100 + 16'(2 * 64) + 16'h04), read_op(16'h0100 + 16'(3 * 64) + 16'h04),
                       read_op(16'h0060), read_op(16'h0074), read_op(16'h0100 + 16'(5 * 64)), read_op(16'h0068)};
        transact(operations, answer);
        check(answer.size() == 17 && answer[6] == 32'd1 && answer[8] == 32'd1,
              "lane counters keep the increments of the write and clear cycles");
        check(answer.size() == 17 && answer[10] == 32'd1 && events_logged_total == 32'd1,
              "global counter keeps only the increment of the clear cycle");
        check(answer.size() == 17 && answer[12] == 32'd0 && answer[14] == 32'd0 && answer[16] == 32'd0,
              "cleared counters read 0");
        bump_lane(5, 0, 2);
        repeat (600) @(posedge core_clk);
        read_register(16'h0100 + 16'(5 * 64), value, status);
        check(value == 32'd2, "lane count after clear counts new increments only");

        // Flash program, read back, erase, region fault
        operations.delete();
        for (int index = 0; index < 4; index++)
            operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hA0B0_C0D0 + 32'(index)));
        for (int index = 4; index < 64; index++)
            if (index < 24) operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hFFFF_FFFF));
        transact(operations, answer);
        operations.delete();
        for (int index = 24; index < 64; index++) operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hFFFF_FFFF));
        operations = operations[0:31];
        transact(operations, answer);
        operations.delete();
        for (int index = 56; index < 64; index++) operations.push_back(write_op(16'h0900 + 16'(4 * index), 32'hFFFF_FFFF));
        operations.push_back(write_op(16'h0804, 32'h0001_2300));
        operations.push_back(write_op(16'h0800, 32'd3));
        transact(operations, answer);
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);
        check(flash_model.programs == 1 && flash_model.read_byte(32'h012300) == 8'hA0
              && flash_model.read_byte(32'h012307) == 8'hD1 && flash_model.violations == 0,
              "page program reaches the flash");
        operations = '{write_op(16'h0900, 32'h0), write_op(16'h0904, 32'h0), write_op(16'h0800, 32'd1)};
        transact(operations, answer);
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);
        read_register(16'h0904, value, status);
        check(value == 32'hA0B0_C0D1, "page read back into the buffer");
        operations = '{write_op(16'h0800, 32'd2)};
        transact(operations, answer);
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);
        check(flash_model.erases == 1 && flash_model.read_byte(32'h012300) == 8'hFF, "sector erase");
        operations = '{write_op(16'h0804, 32'h0070_0000), write_op(16'h0800, 32'd3), read_op(16'h0808)};
        transact(operations, answer);
        repeat (2000) @(posedge core_clk);
        check(answer.size() == 11 && answer[10] == 32'h4 && flash_model.programs == 1,
              "program at 0x700000 refused with region fault");
        operations = '{write_op(16'h0804, 32'h006F_FF00), write_op(16'h0800, 32'd2), read_op(16'h0808)};
        transact(operations, answer);
        check(answer.size() == 11 && answer[10][2] == 1'b0 && answer[10][0] == 1'b1, "erase at 0x6FFF00 accepted");
        do begin
            repeat (200) @(posedge core_clk);
            read_register(16'h0808, value, status);
        end while (value[0]);

        // Reload waits for its response to leave
        sent_count_frozen = 1'b1;
        operations = '{write_op(16'h0FFC, 32'h5245_4C44)};
        transact(operations, answer);
        repeat (300) @(posedge core_clk);
        check(reload_request == 1'b0 && dut.reload_armed, "reload held until the response has gone");
        sent_count_frozen = 1'b0;
        for (int cycle = 0; cycle < 40 && !reload_request; cycle++) @(posedge core_clk);
        check(reload_request == 1'b1, "reload requested after the response");

        // Transmit reset by CONTROL bit 3 with a response in progress, then
        // a read taken in the first cycle the response port accepts
        begin
            int          answers_before, ready_cycle, write_cycle;
            logic [31:0] sent_before;
            read_register(16'h006C, sent_before, status);
            for (int step = 0; step < 5; step++) begin
                repeat (10) @(posedge tx_clk);
                tx_slots <= tx_slots + 1'b1;
            end
            repeat (50) @(posedge core_clk);

            answers_before = answers.size();
            send('{write_op(16'h0008, 32'h8)});
            wait (request_words.size() == 0 && control[3]);
            repeat (50) @(posedge core_clk);
            check(!tx_rst_n && !response_ready && answers.size() == answers_before,
                  "CONTROL bit 3 resets the transmit side and drops the response");

            send('{write_op(16'h0008, 32'h0)});
            send('{read_op(16'h0000)});
            ready_cycle = -1;
            write_cycle = -1;
            for (int cycle = 0; cycle < 2000 && write_cycle < 0; cycle++) begin
                @(negedge core_clk);
                if (response_ready && ready_cycle < 0)       ready_cycle = cycle;
                if (response_valid && response_ready)        write_cycle = cycle;
            end
            check(ready_cycle >= 0 && write_cycle == ready_cycle,
                  $sformatf("response written in the first cycle the port accepts (%0d, %0d)", ready_cycle, write_cycle));
            for (int cycle = 0; cycle < 2000 && answers.size() == answers_before; cycle++) @(posedge core_clk);
            check(answers.size() == answers_before + 1 && answers[answers_before].size() == 7 && answers[answers_before][6] == 32'h5452_4331
                  && tx_rst_n, "card out of transmit reset answers the read, the two writes got no response");

            // Both bit changes inside one datagram
            answers_before = answers.size();
            send('{read_op(16'h0010), write_op(16'h0008, 32'h8), read_op(16'h0014), write_op(16'h0008, 32'h0),
                   read_op(16'h0018)});
            operations = '{read_op(16'h0014)};
            transact(operations, answer);
            check(answers.size() == answers_before + 1 && answer.size() == 7 && answer[6] == 32'd32 && control == 4'h0,
                  "datagram that sets and clears bit 3 is dropped whole, the next one answered");
            read_register(16'h006C, value, status);
            check(value == sent_before + 32'd5, $sformatf("SLOTS_SENT does not jump over a transmit reset (%0d)", value - sent_before));

            // Slots that finish while CONTROL bit 3 is set, before the
            // transmit reset reaches them, still count
            send('{write_op(16'h0008, 32'h8)});
            wait (request_words.size() == 0 && control[3]);
            for (int step = 0; step < 3; step++) begin
                repeat (10) @(posedge tx_clk);
                tx_slots <= tx_slots + 1'b1;
            end
            repeat (400) @(posedge core_clk);
            send('{write_op(16'h0008, 32'h0)});
            wait (request_words.size() == 0 && !control[3]);
            read_register(16'h006C, value, status);
            check(value == sent_before + 32'd8,
                  $sformatf("SLOTS_SENT keeps the slots counted while CONTROL bit 3 is set (%0d)", value - sent_before));
            check(framing_errors == 0, $sformatf("no partial response reached the transmit side (%0d)", framing_errors));
        end

        // Request FIFO flushed in mid-request, as by a receive reset. The
        // write before the cut stays done, the cut datagram gets no response
        // and none of its response words reach the transmit side.
        begin
            int answers_before, aborts;
            answers_before = answers.size();
            aborts = 0;
            send('{write_op(16'h0034, 32'h1234_5678), read_op(16'h0034), read_op(16'h0014)});
            repeat (3) void'(request_words.pop_back());
            wait (request_words.size() == 0);
            repeat (20) @(posedge core_clk);
            check(dut.state == dut.DATA, "register unit waits for the data word of the cut datagram");
            @(negedge core_clk) request_open = 1'b0;
            for (int cycle = 0; cycle < 20; cycle++) begin
                @(posedge core_clk);
                if (response_abort) aborts++;
            end
            @(negedge core_clk) request_open = 1'b1;
            check(aborts == 1 && dut.state == dut.HEADER, "cut datagram dropped once the flush is seen");
            operations = '{read_op(16'h0034)};
            transact(operations, answer);
            check(answers.size() == answers_before + 1 && answer.size() == 7 && answer[6] == 32'h1234_5678,
                  "only the request after the flush is answered, and the write before the cut was done");
            check(framing_errors == 0, "no response word of the cut datagram reached the transmit side");
        end

        // Core reset in mid-request, then a request in the first cycle after it
        request_words.push_back({1'b1, 32'h0200_0000});
        request_words.push_back({1'b0, 32'h0010_9C40});
        repeat (3) @(posedge core_clk);
        core_rst_n <= 1'b0;
        request_words.delete();
        answers.delete();
        repeat (5) @(posedge core_clk);
        core_rst_n <= 1'b1;
        send('{read_op(16'h0014)});
        begin
            int open_cycle, take_cycle;
            open_cycle = -1;
            take_cycle = -1;
            for (int cycle = 0; cycle < 200 && take_cycle < 0; cycle++) begin
                @(negedge core_clk);
                if (response_ready && open_cycle < 0)   open_cycle = cycle;
                if (request_valid && request_ready)     take_cycle = cycle;
            end
            check(open_cycle >= 0 && take_cycle == open_cycle,
                  $sformatf("after core reset a request is taken in the first cycle the response port accepts (%0d, %0d)",
                            open_cycle, take_cycle));
        end
        for (int cycle = 0; cycle < 2000 && answers.size() == 0; cycle++) @(posedge core_clk);
        check(answers.size() == 1 && answers[0].size() == 7 && answers[0][6] == 32'd64,
              "that request is answered with the reset value");
        repeat (300) @(posedge core_clk);
        read_register(16'h0014, value, status);
        check(value == 32'd64 && status == 8'd0, "register read after core reset returns the reset value");

        if (failures == 0) $display("tb_trc_regs: PASS");
        else               $display("tb_trc_regs: FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_trc_regs: FAIL (time-out)");
        $finish;
    end

endmodule
