// ============================================================================
// trc_lane_source.sv
// Emulator lane transmitter for testbenches
// ============================================================================

// Words come from a hex file, one {kmask[3:0], value[31:0]} per line with
// kmask bit k marking byte k as a K character, or from push_word(). The
// line runs at 400 Mb/s, bit n at phase_ps + 2500 n ps plus a triangular
// wander of wander_ps peak over wander_words words.
module trc_lane_source #(
    parameter int HALT_WORDS = 32
) (
    input  logic xoff,
    output logic serial
);

    // ------------------------------------------------------------------------
    // 8b/10b encoder
    // ------------------------------------------------------------------------

    // Standard tables, RD- forms, a and f first in each string
    localparam string SIX_MINUS [32] = '{
        "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
        "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
        "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
        "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"
    };
    localparam string FOUR_MINUS [8] = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};

    function automatic int ones_of(string bits);
        int count = 0;
        foreach (bits[i]) if (bits[i] == "1") count++;
        return count;
    endfunction

    function automatic string invert(string bits);
        string result = bits;
        foreach (bits[i]) result[i] = (bits[i] == "1") ? "0" : "1";
        return result;
    endfunction

    // Returns the symbol a first and updates the running disparity
    function automatic string encode_symbol(logic [7:0] value, logic k, inout logic rd);
        int    x = int'(value[4:0]);
        int    y = int'(value[7:5]);
        logic  rd_six;
        string six, four, symbol;
        if (k) begin
            if (x == 28) begin
                six  = "001111";
                four = (y == 7) ? "1000" : FOUR_MINUS[y];
                if (ones_of(four) == 3 || y == 3) four = invert(four);
            end else begin
                six  = SIX_MINUS[x];
                four = "1000";
            end
            symbol = {six, four};
            if (rd) symbol = invert(symbol);
        end else begin
            six = SIX_MINUS[x];
            if (rd && (ones_of(six) != 3 || x == 7)) six = invert(six);
            rd_six = (ones_of(six) == 3) ? rd : (ones_of(six) > 3);
            four = FOUR_MINUS[y];
            if (y == 7 && ((!rd_six && (x == 17 || x == 18 || x == 20)) ||
                           (rd_six && (x == 11 || x == 13 || x == 14))))
                four = "0111";
            if (rd_six && (ones_of(four) != 2 || y == 3)) four = invert(four);
            symbol = {six, four};
        end
        if (ones_of(symbol) != 5) rd = (ones_of(symbol) > 5);
        return symbol;
    endfunction

    // ------------------------------------------------------------------------
    // Stream and settings
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [3:0]  kmask;
        logic [31:0] value;
    } lane_word_t;

    localparam lane_word_t IDLE_WORD = '{kmask: 4'b1000, value: 32'h1C00_0000};

    lane_word_t stream [$];

    int phase_ps     = 0;
    int wander_ps    = 0;
    int wander_words = 4000;
    int halt_delay   = HALT_WORDS / 2;

    function automatic void push_word(logic [3:0] kmask, logic [31:0] value);
        stream.push_back('{kmask: kmask, value: value});
    endfunction

    function automatic int load_file(string path);
        int          file;
        int          count = 0;
        logic [35:0] line_word;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "trc_lane_source: cannot open %s", path);
        while ($fscanf(file, "%h\n", line_word) == 1) begin
            push_word(line_word[35:32], line_word[31:0]);
            count++;
        end
        $fclose(file);
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Injections, by transmitted word number or by stream word
    // ------------------------------------------------------------------------

    // Stream word injections follow the word through any halt, so a case's
    // fault table can be applied as written

    int flips [int];
    int invalid_from = -1, invalid_symbols = 0;
    int silence_from = -1, silence_words = 0;
    int stop_from = -1;
    int d31_from = -1;
    bit d31_done = 1'b0;

    int stream_flips [int];
    int stream_invalid_from = -1, stream_invalid_symbols = 0;

    function automatic void inject_stream_flip(int stream_word, int bit_number);
        stream_flips[stream_word] = bit_number;
    endfunction

    function automatic void inject_stream_invalid(int stream_word, int symbols);
        stream_invalid_from    = stream_word;
        stream_invalid_symbols = symbols;
    endfunction

    function automatic void inject_flip(int word_number, int bit_number);
        flips[word_number] = bit_number;
    endfunction

    function automatic void inject_invalid(int word_number, int symbols);
        invalid_from    = word_number;
        invalid_symbols = symbols;
    endfunction

    function automatic void inject_silence(int word_number, int words);
        silence_from  = word_number;
        silence_words = words;
    endfunction

    function automatic void inject_stop(int word_number);
        stop_from = word_number;
    endfunction

    // Flips bit d of the first heartbeat symbol 0 of word 1 at or after the
    // given word that holds D3.1 at RD-, which turns it into D4.1
    function automatic void inject_d31_flip(int word_number);
        d31_from = word_number;
        d31_done = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Word selection with halt on XOFF
    // ------------------------------------------------------------------------

    int         sent_words = 0;
    int         stream_sent = 0;
    int         current_stream = -1;
    int         xoff_words = 0;
    int         halted_words = 0;
    int         halt_latency = -1;
    int         positional = 0;
    bit         halted = 1'b0;
    bit         after_heartbeat = 1'b0;
    lane_word_t last_heartbeat [2];
    int         heartbeat_repeat = 0;
    bit         have_heartbeat = 1'b0;

    function automatic lane_word_t next_word();
        lane_word_t chosen;

        current_stream = -1;

        // Halt once XOFF has been seen long enough and the next stream word
        // is a probe word
        xoff_words = xoff ? xoff_words + 1 : 0;
        if (!xoff) halted = 1'b0;
        else if (!halted && xoff_words > halt_delay && positional == 0 &&
                 (stream.size() == 0 || stream[0].kmask == 4'b0000)) begin
            halted       = 1'b1;
            halt_latency = xoff_words;
        end

        if (heartbeat_repeat == 1) begin
            heartbeat_repeat = 0;
            return last_heartbeat[1];
        end

        if (silence_from >= 0 && sent_words >= silence_from && sent_words < silence_from + silence_words)
            return IDLE_WORD;

        if (halted) begin
            halted_words++;
            if (have_heartbeat && halted_words % 32 == 0) begin
                heartbeat_repeat = 1;
                return last_heartbeat[0];
            end
            return IDLE_WORD;
        end

        if (stream.size() == 0) return IDLE_WORD;

        chosen = stream.pop_front();
        current_stream = stream_sent;
        stream_sent++;
        if (positional > 0) begin
            positional--;
            if (after_heartbeat) begin
                last_heartbeat[1] = chosen;
                have_heartbeat    = 1'b1;
                after_heartbeat   = 1'b0;
            end
        end else if (chosen.kmask[3] && chosen.value[31:24] == 8'hBC) begin
            positional        = 1;
            after_heartbeat   = 1'b1;
            last_heartbeat[0] = chosen;
        end else if (chosen.kmask[3] && chosen.value[31:24] == 8'hFB) begin
            positional = 5;
        end
        return chosen;
    endfunction

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------

    longint bit_number = 0;
    logic   rd = 1'b0;
    bit     running = 1'b0;

    function automatic longint bit_time_ps(longint n);
        longint period = longint'(wander_words) * 40;
        longint where;
        longint offset;
        where  = n % period;
        offset = (where < period / 2) ? (where * 4 * wander_ps) / period - wander_ps
                                      : wander_ps - ((where - period / 2) * 4 * wander_ps) / period;
        return longint'(phase_ps) + n * 2500 + offset;
    endfunction

    task automatic send_bit(logic value);
        realtime target;
        target = real'(bit_time_ps(bit_number)) / 1000.0;
        if (target > $realtime) #(target - $realtime);
        serial = value;
        bit_number++;
    endtask

    task automatic start();
        running = 1'b1;
    endtask

    initial begin
        lane_word_t word;
        string      symbol;
        logic [9:0] code;
        logic       rd_before;

        serial = 1'b0;
        wait (running);
        forever begin
            word = next_word();
            for (int index = 0; index < 4; index++) begin
                rd_before = rd;
                symbol = encode_symbol(word.value[31 - 8*index -: 8], word.kmask[3 - index], rd);
                for (int position = 0; position < 10; position++) code[position] = (symbol[position] == "1");

                if (d31_from >= 0 && !d31_done && sent_words >= d31_from && index == 0 && !rd_before &&
                    word.kmask == 4'b0000 && word.value[31:24] == 8'h23 && positional == 0 && have_heartbeat &&
                    word == last_heartbeat[1]) begin
                    code[3]  = !code[3];
                    d31_done = 1'b1;
                end
                if (invalid_from >= 0 && sent_words >= invalid_from &&
                    (sent_words - invalid_from) * 4 + index < invalid_symbols)
                    code = 10'b0000011111;
                if (flips.exists(sent_words) && flips[sent_words] / 10 == index)
                    code[flips[sent_words] % 10] = !code[flips[sent_words] % 10];
                if (current_stream >= 0 && stream_invalid_from >= 0 && current_stream >= stream_invalid_from &&
                    (current_stream - stream_invalid_from) * 4 + index < stream_invalid_symbols)
                    code = 10'b0000000000;
                if (current_stream >= 0 && stream_flips.exists(current_stream) &&
                    stream_flips[current_stream] / 10 == index)
                    code[stream_flips[current_stream] % 10] = !code[stream_flips[current_stream] % 10];
                if (stop_from >= 0 && sent_words >= stop_from)
                    code = '0;

                for (int position = 0; position < 10; position++) send_bit(code[position]);
            end
            sent_words++;
        end
    end

endmodule
