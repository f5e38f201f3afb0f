// ============================================================================
// tb_encoder.sv
// Encoder and slot builder against model vectors
// ============================================================================

module tb_encoder;

    // ========================================================================
    // Settings, read from the first line of the beat file
    // ========================================================================
    string case_directory;
    int    timeout_us            = 1000;
    int    input_gap_percent     = 0;
    int    byte_stall_percent    = 0;
    int    slot_stall_percent    = 0;
    int    check_timer           = 0;
    int    cycle_limit_per_event = 0;
    int    seed                  = 1;

    // ========================================================================
    // Design under test
    // ========================================================================
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        tree_valid = 1'b0, tree_ready, tree_last = 1'b0, tree_parity_error = 1'b0;
    logic [63:0] tree_data = '0;

    logic        byte_valid, byte_ready, byte_start;
    logic [63:0] byte_data;
    logic [3:0]  byte_count;
    logic        logged_valid;
    logic [4:0]  logged_lane;

    logic        byte_gate = 1'b0;
    logic        builder_valid, builder_ready;

    logic        slot_valid, slot_ready = 1'b1, slot_last;
    logic [63:0] slot_data;
    logic [15:0] slot_timeout;

    always #5 clk = ~clk;

    assign slot_timeout  = 16'(timeout_us);
    assign builder_valid = byte_valid && !byte_gate;
    assign byte_ready    = builder_ready && !byte_gate;

    trc_encoder encoder (
        .clk               (clk),
        .clr_n             (rst_n),
        .rst_in_n          (rst_n),
        .tree_valid        (tree_valid),
        .tree_ready        (tree_ready),
        .tree_data         (tree_data),
        .tree_last         (tree_last),
        .tree_parity_error (tree_parity_error),
        .byte_valid        (byte_valid),
        .byte_ready        (byte_ready),
        .byte_data         (byte_data),
        .byte_count        (byte_count),
        .byte_start        (byte_start),
        .logged_valid      (logged_valid),
        .logged_lane       (logged_lane)
    );

    trc_slot_builder builder (
        .clk          (clk),
        .clr_n        (rst_n),
        .rst_in_n     (rst_n),
        .slot_timeout (slot_timeout),
        .byte_valid   (builder_valid),
        .byte_ready   (builder_ready),
        .byte_data    (byte_data),
        .byte_count   (byte_count),
        .byte_start   (byte_start),
        .slot_valid   (slot_valid),
        .slot_ready   (slot_ready),
        .slot_data    (slot_data),
        .slot_last    (slot_last)
    );

    // ========================================================================
    // Expected streams, in sections split by resets
    // ========================================================================
    typedef byte unsigned byte_queue_t[$];

    byte_queue_t event_bytes [$];
    int          event_lanes [$];
    string       slot_lines [$];
    int          first_event [$];
    int          first_slot [$];
    int          section = 0;
    int          sections = 1;

    function automatic byte_queue_t hex_bytes(string text);
        byte_queue_t result;
        for (int i = 0; i + 1 < text.len(); i += 2)
            result.push_back(8'(text.substr(i, i + 1).atohex()));
        return result;
    endfunction

    function automatic int section_events(int part);
        return ((part + 1 < sections) ? first_event[part + 1] : event_bytes.size()) - first_event[part];
    endfunction

    function automatic int section_slots(int part);
        return ((part + 1 < sections) ? first_slot[part + 1] : slot_lines.size()) - first_slot[part];
    endfunction

    task automatic load_expected();
        int    fd;
        string line, tag, text;
        int    lane;

        first_event.push_back(0);
        fd = $fopen({case_directory, "/events.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/events.txt", case_directory);
        while ($fgets(line, fd) > 0) begin
            if (line.len() < 1 || line[0] == "#") continue;
            if (line[0] == "R") begin
                first_event.push_back(event_bytes.size());
                continue;
            end
            if ($sscanf(line, "%s %d %s", tag, lane, text) != 3 || tag != "E")
                $fatal(1, "unparsed event line: %s", line);
            event_bytes.push_back(hex_bytes(text));
            event_lanes.push_back(lane);
        end
        $fclose(fd);
        sections = first_event.size();

        first_slot.push_back(0);
        fd = $fopen({case_directory, "/slots.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/slots.txt", case_directory);
        while ($fgets(line, fd) > 0) begin
            if (line.len() < 1 || line[0] == "#") continue;
            if (line[0] == "R") begin
                first_slot.push_back(slot_lines.size());
                continue;
            end
            if ($sscanf(line, "%s %s", tag, text) != 2 || tag != "S" || text.len() != 2048)
                $fatal(1, "unparsed slot line: %s", line);
            slot_lines.push_back(text);
        end
        $fclose(fd);
        if (first_slot.size() != sections) $fatal(1, "event and slot files differ in sections");
    endtask

    // ========================================================================
    // Cycle count and stall generators
    // ========================================================================
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge clk) begin
        byte_gate  <= ($urandom_range(99) < byte_stall_percent);
        slot_ready <= !($urandom_range(99) < slot_stall_percent);
    end

    // ========================================================================
    // Encoder output monitor
    // ========================================================================
    int     event_index = 0;
    int     byte_index = 0;
    int     bytes_total = 0;
    int     events_done = 0;
    int     logged_count = 0;
    int     started_lanes [$];
    longint byte_cycles [$];
    longint first_byte_cycle = -1;
    longint last_byte_cycle = 0;

    always @(posedge clk) begin
        if (rst_n && byte_valid && byte_ready) begin
            if (byte_count == 0 || byte_count > 8)
                $fatal(1, "beat with byte count %0d", byte_count);
            if (byte_start != (byte_index == 0))
                $fatal(1, "start flag %0b at byte %0d of event %0d", byte_start, byte_index, event_index);
            if (byte_start) started_lanes.push_back(event_lanes[first_event[section] + event_index]);
            for (int i = 0; i < int'(byte_count); i++) begin
                byte unsigned expected_byte, actual_byte;
                if (event_index >= section_events(section))
                    $fatal(1, "byte beyond the last expected event");
                if (byte_index >= event_bytes[first_event[section] + event_index].size())
                    $fatal(1, "beat crosses the end of event %0d", event_index);
                expected_byte = event_bytes[first_event[section] + event_index][byte_index];
                actual_byte   = byte_data[63 - 8 * i -: 8];
                if (actual_byte != expected_byte)
                    $fatal(1, "event %0d byte %0d: got %02x, expected %02x",
                           event_index, byte_index, actual_byte, expected_byte);
                byte_cycles.push_back(cycle);
                byte_index++;
                bytes_total++;
            end
            if (byte_index == event_bytes[first_event[section] + event_index].size()) begin
                byte_index = 0;
                event_index++;
                events_done++;
            end
            if (first_byte_cycle < 0) first_byte_cycle = cycle;
            last_byte_cycle = cycle;
        end

        if (rst_n && logged_valid) begin
            if (started_lanes.size() == 0) $fatal(1, "logged pulse with no event started");
            if (logged_lane != 5'(started_lanes.pop_front()))
                $fatal(1, "logged lane %0d out of order", logged_lane);
            logged_count++;
        end
    end

    // ========================================================================
    // Slot monitor
    // ========================================================================
    int     slot_index = 0;
    int     slot_beat = 0;
    int     slots_total = 0;
    int     timer_slots = 0;
    int     payload_offset = 0;
    longint slot_first_cycle = 0;

    always @(posedge clk) begin
        if (rst_n && slot_valid && slot_ready) begin
            string       text;
            logic [63:0] expected_word;
            if (slot_index >= section_slots(section)) $fatal(1, "slot beyond the last expected slot");
            text = slot_lines[first_slot[section] + slot_index];
            expected_word = {32'(text.substr(16 * slot_beat, 16 * slot_beat + 7).atohex()),
                             32'(text.substr(16 * slot_beat + 8, 16 * slot_beat + 15).atohex())};
            if (slot_data != expected_word)
                $fatal(1, "slot %0d beat %0d: got %016x, expected %016x",
                       slot_index, slot_beat, slot_data, expected_word);
            if (slot_last != (slot_beat == 127))
                $fatal(1, "slot %0d: last flag %0b at beat %0d", slot_index, slot_last, slot_beat);
            if (slot_beat == 0) slot_first_cycle = cycle;
            if (slot_beat == 1) check_slot_timer(expected_word);
            slot_beat++;
            if (slot_beat == 128) begin
                slot_beat = 0;
                slot_index++;
                slots_total++;
            end
        end
    end

    // A timer slot leaves exactly the timeout after its first payload byte
    // left the encoder, plus the builder's input register, close cycle and
    // output pipeline. The case must not stall either builder port.
    localparam longint BUILDER_LATENCY = 5;

    task automatic check_slot_timer(logic [63:0] header);
        int     length;
        longint latency, nominal;
        length = int'(header[63:48]);
        if (header[0]) begin
            timer_slots++;
            if (check_timer != 0) begin
                if (payload_offset >= byte_cycles.size()) $fatal(1, "timer slot before its bytes");
                latency = slot_first_cycle - byte_cycles[payload_offset];
                nominal = longint'(timeout_us) * 75;
                if (latency != nominal + BUILDER_LATENCY)
                    $fatal(1, "timer slot %0d left %0d cycles after its first byte, expected %0d",
                           slot_index, latency, nominal + BUILDER_LATENCY);
            end
        end
        payload_offset += length;
    endtask

    // ========================================================================
    // Beat driver
    // ========================================================================
    int     beats_sent = 0;
    int     resets_done = 0;
    longint first_beat_cycle = -1;
    longint last_beat_cycle = 0;

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic send_beat(logic [63:0] data, logic last, logic parity);
        while ($urandom_range(99) < input_gap_percent) @(negedge clk);
        tree_valid        = 1'b1;
        tree_data         = data;
        tree_last         = last;
        tree_parity_error = parity;
        do @(posedge clk); while (!tree_ready);
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beats_sent++;
        @(negedge clk);
        tree_valid = 1'b0;
    endtask

    // Reset in mid-traffic, then offer a beat from the release on. Each unit
    // holds one final reset stage, so its ports must refuse the beat at the
    // first edge and take it at the second.
    task automatic pulse_reset(int length, logic [63:0] data, logic last, logic parity);
        rst_n = 1'b0;
        wait_cycles(length);
        section++;
        event_index = 0;
        byte_index  = 0;
        slot_index  = 0;
        slot_beat   = 0;
        payload_offset = 0;
        started_lanes.delete();
        byte_cycles.delete();
        rst_n             = 1'b1;
        tree_valid        = 1'b1;
        tree_data         = data;
        tree_last         = last;
        tree_parity_error = parity;
        @(posedge clk);
        if (tree_ready)     $fatal(1, "tree port ready before its reset stage released");
        if (builder_ready)  $fatal(1, "byte port ready before its reset stage released");
        @(posedge clk);
        if (!tree_ready)    $fatal(1, "tree port refused a beat in the first cycle after reset");
        if (!builder_ready) $fatal(1, "byte port not ready in the first cycle after reset");
        beats_sent++;
        resets_done++;
        @(negedge clk);
        tree_valid = 1'b0;
    endtask

    task automatic run_beats();
        int          fd, count, last, parity;
        string       line, tag;
        logic [63:0] data;
        logic        reset_pending;
        int          reset_length;

        reset_pending = 1'b0;
        reset_length  = 0;
        fd = $fopen({case_directory, "/beats.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/beats.txt", case_directory);
        while ($fgets(line, fd) > 0) begin
            if (line.len() < 1 || line[0] == "#" || line[0] == "C") continue;
            case (line[0])
                "B": begin
                    if ($sscanf(line, "%s %h %d %d", tag, data, last, parity) != 4)
                        $fatal(1, "unparsed beat line: %s", line);
                    if (reset_pending) pulse_reset(reset_length, data, 1'(last), 1'(parity));
                    else               send_beat(data, 1'(last), 1'(parity));
                    reset_pending = 1'b0;
                end
                "I": begin
                    if ($sscanf(line, "%s %d", tag, count) != 2) $fatal(1, "unparsed idle line: %s", line);
                    wait_cycles(count);
                end
                "R": begin
                    if ($sscanf(line, "%s %d", tag, reset_length) != 2) $fatal(1, "unparsed reset line: %s", line);
                    @(negedge clk);
                    reset_pending = 1'b1;
                end
                default: $fatal(1, "unparsed line: %s", line);
            endcase
        end
        $fclose(fd);
    endtask

    task automatic read_settings();
        int    fd;
        string line, tag;
        fd = $fopen({case_directory, "/beats.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/beats.txt", case_directory);
        if ($fgets(line, fd) <= 0) $fatal(1, "empty beat file");
        if ($sscanf(line, "%s %d %d %d %d %d %d %d", tag, timeout_us, input_gap_percent,
                    byte_stall_percent, slot_stall_percent, check_timer,
                    cycle_limit_per_event, seed) != 8 || tag != "C")
            $fatal(1, "first line of beats.txt is not a settings line: %s", line);
        $fclose(fd);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        if (!$value$plusargs("case=%s", case_directory)) $fatal(1, "no +case= given");
        read_settings();
        void'($urandom(seed));
        load_expected();

        wait_cycles(4);
        rst_n = 1'b1;
        run_beats();

        // Drain, with room for the timer to close the last slot
        for (int waited = 0; waited < 75 * timeout_us + 200000; waited++) begin
            if (event_index == section_events(section) && slot_index == section_slots(section))
                break;
            @(negedge clk);
        end
        wait_cycles(200);

        if (event_index != section_events(section))
            $fatal(1, "%0d of %0d events of the last section seen", event_index, section_events(section));
        if (slot_index != section_slots(section) || slot_beat != 0)
            $fatal(1, "%0d of %0d slots of the last section seen", slot_index, section_slots(section));
        if (resets_done != sections - 1)
            $fatal(1, "%0d resets done, %0d expected", resets_done, sections - 1);
        if (logged_count != event_index && resets_done == 0)
            $fatal(1, "%0d logged pulses for %0d events", logged_count, event_index);

        // Steady rate at the encoder output, with the tree port never idle
        if (cycle_limit_per_event > 0) begin
            longint span;
            span = last_byte_cycle - first_byte_cycle + 1;
            $display("tb_encoder: %0d cycles from first to last byte for %0d events, %0.1f per event, tree port %0d cycles for %0d beats",
                     span, events_done, real'(span) / real'(events_done), last_beat_cycle - first_beat_cycle + 1, beats_sent);
            if (span > longint'(cycle_limit_per_event) * events_done)
                $fatal(1, "took more than %0d cycles per event", cycle_limit_per_event);
        end

        $display("tb_encoder: PASS %s: %0d beats, %0d events, %0d bytes, %0d slots (%0d by timer), %0d resets",
                 case_directory, beats_sent, events_done, bytes_total, slots_total, timer_slots, resets_done);
        $finish;
    end

    initial begin
        #2_000_000_000;
        $fatal(1, "watchdog: simulation did not finish");
    end

endmodule
