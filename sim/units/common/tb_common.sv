// ============================================================================
// tb_common.sv
// Crossing cells under unrelated jittered clocks
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Reset pair
// ============================================================================
// Every crossing in the design resets both of its sides from the AND of the
// two domain resets, each released in its own clock, and the benches do the
// same.
module common_reset_pair (
    input  logic clk_a,
    input  logic clk_b,
    input  logic raw_a_n,
    input  logic raw_b_n,
    output logic rst_a_n,
    output logic rst_b_n
);

    trc_reset_sync reset_a (.clk(clk_a), .clr_n(raw_a_n && raw_b_n), .async_rst_n(raw_a_n && raw_b_n), .rst_n(rst_a_n));
    trc_reset_sync reset_b (.clk(clk_b), .clr_n(raw_a_n && raw_b_n), .async_rst_n(raw_a_n && raw_b_n), .rst_n(rst_b_n));

endmodule

// ============================================================================
// Asynchronous FIFO bench
// ============================================================================
module common_fifo_bench #(
    parameter int WIDTH      = 16,
    parameter int DEPTH_LOG2 = 4
) (
    input logic write_clk,
    input logic read_clk,
    input logic write_raw_n,
    input logic read_raw_n,
    input int   write_percent,
    input int   read_percent
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic write_rst_n, read_rst_n;

    common_reset_pair resets (
        .clk_a(write_clk), .clk_b(read_clk), .raw_a_n(write_raw_n), .raw_b_n(read_raw_n),
        .rst_a_n(write_rst_n), .rst_b_n(read_rst_n)
    );

    logic                write_valid = 1'b0, write_ready;
    logic [WIDTH-1:0]    write_data  = '0;
    logic [DEPTH_LOG2:0] write_used;
    logic                read_valid, read_ready = 1'b0;
    logic [WIDTH-1:0]    read_data;
    // The spill manager's whole-slot detection reads this count, and its own
    // testbench checks it, so it is left unchecked here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH_LOG2:0] read_written;
    /* verilator lint_on UNUSEDSIGNAL */

    trc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .write_clk   (write_clk),
        .write_clr_n (write_rst_n),
        .write_rst_n (write_rst_n),
        .write_valid (write_valid),
        .write_ready (write_ready),
        .write_data  (write_data),
        .write_used  (write_used),
        .read_clk    (read_clk),
        .read_clr_n  (read_rst_n),
        .read_rst_n  (read_rst_n),
        .read_valid  (read_valid),
        .read_ready  (read_ready),
        .read_data   (read_data),
        .read_written (read_written),
        .write_commit (1'b0),
        .write_abort  (1'b0)
    );

    // Scoreboard and coverage
    logic [WIDTH-1:0] expected [$];
    logic [WIDTH-1:0] next_value = '0;
    int errors        = 0;
    int writes        = 0;
    int reads         = 0;
    int full_hits     = 0;
    int empty_hits    = 0;
    int first_writes  = 0;
    int first_reads   = 0;
    int resets_loaded = 0;
    int early_writes  = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    // An entry accepted before a reset is flushed with it
    logic both_raw_n;
    assign both_raw_n = write_raw_n && read_raw_n;

    always @(negedge both_raw_n) begin
        if (expected.size() > 0) resets_loaded++;
        expected.delete();
    end

    // Writer
    logic write_rst_seen = 1'b0;

    always @(posedge write_clk) begin
        if (!write_rst_n) begin
            if (write_valid && write_ready) fail("write accepted in reset");
        end else begin
            if (write_rst_seen) begin
                first_writes++;
                if (!(write_valid && write_ready)) fail("write refused in the first cycle after reset");
            end

            if (write_valid && write_ready) begin
                if (!read_rst_n) early_writes++;
                if (expected.size() >= DEPTH) fail("write accepted into a full FIFO");
                expected.push_back(write_data);
                writes++;
                next_value = next_value + 1'b1;
            end

            if (write_valid && !write_ready) begin
                if (write_used == DEPTH[DEPTH_LOG2:0]) full_hits++;
                else fail($sformatf("write refused with %0d used", write_used));
            end
            if (write_used > DEPTH[DEPTH_LOG2:0]) fail($sformatf("used count %0d above depth", write_used));
        end
        write_rst_seen = !write_rst_n;

        // The port is offered a beat all through reset, so the first cycle
        // after it always carries an access.
        if (!write_rst_n || !write_valid || write_ready) begin
            write_valid <= !write_rst_n || ($urandom_range(99) < write_percent);
            write_data  <= next_value;
        end
    end

    // Reader
    logic             read_rst_seen = 1'b0;
    logic             held_valid    = 1'b0;
    logic [WIDTH-1:0] held_data;

    always @(posedge read_clk) begin
        if (!read_rst_n) begin
            if (read_valid) fail("read valid in reset");
        end else begin
            if (read_rst_seen) begin
                first_reads++;
                if (!read_ready) fail("no read offered in the first cycle after reset");
                if (read_valid) fail("entry from before the reset offered");
            end

            if (held_valid && (!read_valid || read_data != held_data)) fail("read data changed while stalled");

            if (read_valid && read_ready) begin
                reads++;
                if (expected.size() == 0) begin
                    fail($sformatf("read of %h from an empty FIFO", read_data));
                end else begin
                    if (read_data != expected[0])
                        fail($sformatf("read %h, expected %h", read_data, expected[0]));
                    void'(expected.pop_front());
                end
            end

            if (read_ready && !read_valid && expected.size() == 0) empty_hits++;
        end
        read_rst_seen = !read_rst_n;
        held_valid    = read_rst_n && read_valid && !read_ready;
        held_data     = read_data;

        read_ready <= !read_rst_n || ($urandom_range(99) < read_percent);
    end

endmodule

// ============================================================================
// Handshake bench
// ============================================================================
module common_handshake_bench #(
    parameter int WIDTH      = 24,
    parameter bit DATA_CLEAR = 1'b1
) (
    input logic source_clk,
    input logic destination_clk,
    input logic source_raw_n,
    input logic destination_raw_n,
    input int   offer_percent
);

    logic source_root_n, source_rst_n, destination_rst_n;

    common_reset_pair resets (
        .clk_a(source_clk), .clk_b(destination_clk), .raw_a_n(source_raw_n), .raw_b_n(destination_raw_n),
        .rst_a_n(source_root_n), .rst_b_n(destination_rst_n)
    );

    // Source reset stage, as in the design
    always_ff @(posedge source_clk or negedge source_root_n) begin
        if (!source_root_n) source_rst_n <= 1'b0;
        else                source_rst_n <= source_root_n;
    end

    logic             source_valid = 1'b0, source_ready;
    logic [WIDTH-1:0] source_data  = '0;
    logic             destination_valid;
    logic [WIDTH-1:0] destination_data;

    trc_handshake #(.WIDTH(WIDTH), .DATA_CLEAR(DATA_CLEAR)) dut (
        .source_clk        (source_clk),
        .source_clr_n      (source_rst_n),
        .source_rst_n      (source_rst_n),
        .source_valid      (source_valid),
        .source_ready      (source_ready),
        .source_data       (source_data),
        .destination_clk   (destination_clk),
        .destination_clr_n (destination_rst_n),
        .destination_rst_n (destination_rst_n),
        .destination_valid (destination_valid),
        .destination_data  (destination_data)
    );

    logic [WIDTH-1:0] expected [$];
    int errors         = 0;
    int transfers      = 0;
    int first_offers   = 0;
    int resets_loaded  = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    logic both_raw_n;
    assign both_raw_n = source_raw_n && destination_raw_n;

    always @(negedge both_raw_n) begin
        if (expected.size() > 0) resets_loaded++;
        expected.delete();
    end

    // Source
    logic source_rst_seen = 1'b0;

    always @(posedge source_clk) begin
        if (!source_rst_n) begin
            if (source_valid && source_ready) fail("transfer accepted in reset");
        end else begin
            if (source_rst_seen) begin
                first_offers++;
                if (!(source_valid && source_ready)) fail("transfer refused in the first cycle after reset");
            end
            if (source_valid && source_ready) begin
                if (expected.size() != 0) fail("transfer accepted before the last one was delivered");
                expected.push_back(source_data);
            end
        end
        source_rst_seen = !source_rst_n;

        if (!source_rst_n || !source_valid || source_ready) begin
            source_valid <= !source_rst_n || ($urandom_range(99) < offer_percent);
            source_data  <= WIDTH'($urandom);
        end
    end

    // Destination
    always @(posedge destination_clk) begin
        if (!destination_rst_n && destination_valid) fail("delivery in reset");
        if (destination_rst_n && destination_valid) begin
            transfers++;
            if (expected.size() == 0) begin
                fail($sformatf("delivery of %h with nothing sent", destination_data));
            end else begin
                if (destination_data != expected[0])
                    fail($sformatf("delivered %h, sent %h", destination_data, expected[0]));
                void'(expected.pop_front());
            end
        end
    end

endmodule

// ============================================================================
// Handshake bench, source reset on its clock
// ============================================================================
module common_handshake_sync_bench #(
    parameter int WIDTH      = 24,
    parameter bit EVENT_ONLY = 1'b0
) (
    input logic source_clk,
    input logic destination_clk,
    input logic source_raw_n,
    input logic destination_raw_n,
    input int   offer_percent
);

    // Resets as the lane builds them for its settings and drop crossings
    // The destination reset also falls with the source domain reset, as a
    // lane reset does with the core reset. The source side of the crossing
    // falls with either and is released in the source clock after the
    // destination. A source reset alone would leave the destination in the
    // middle of a handshake that the source no longer knows of.
    logic source_domain_rst_n, source_rst_n, destination_rst_n;
    logic destination_clr_n, source_clr_n;
    assign destination_clr_n = destination_raw_n && source_domain_rst_n;
    assign source_clr_n      = source_domain_rst_n && destination_rst_n;

    trc_reset_sync source_domain_reset (
        .clk(source_clk), .clr_n(source_raw_n), .async_rst_n(source_raw_n), .rst_n(source_domain_rst_n)
    );
    trc_reset_sync destination_reset (
        .clk(destination_clk), .clr_n(destination_clr_n), .async_rst_n(destination_clr_n), .rst_n(destination_rst_n)
    );
    trc_reset_sync source_reset (
        .clk(source_clk), .clr_n(source_clr_n), .async_rst_n(source_clr_n), .rst_n(source_rst_n)
    );

    logic             source_valid = 1'b0, source_ready;
    logic [WIDTH-1:0] source_data  = '0;
    logic             destination_valid;
    logic [WIDTH-1:0] destination_data;

    trc_handshake #(.WIDTH(WIDTH), .SOURCE_SYNC_RESET(1'b1), .EVENT_ONLY(EVENT_ONLY)) dut (
        .source_clk        (source_clk),
        .source_clr_n      (1'b1),
        .source_rst_n      (source_rst_n),
        .source_valid      (source_valid),
        .source_ready      (source_ready),
        .source_data       (source_data),
        .destination_clk   (destination_clk),
        .destination_clr_n (destination_rst_n),
        .destination_rst_n (destination_rst_n),
        .destination_valid (destination_valid),
        .destination_data  (destination_data)
    );

    int errors        = 0;
    int transfers     = 0;
    int reset_cycles  = 0;
    int resets_loaded = 0;
    int unseen_drops  = 0;
    int first_offers  = 0;
    int first_accepts = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    // Scoreboard
    // One word at most is in flight. A source reset makes it optional,
    // because the destination may already have sampled its request. A word
    // whose request was reset before any destination edge must never arrive.
    logic [WIDTH-1:0] sent, dropped;
    logic             sent_valid    = 1'b0;
    logic             sent_optional = 1'b0;
    logic             dropped_valid = 1'b0;
    realtime          sent_at       = 0.0;
    realtime          dropped_at    = 0.0;
    realtime          last_destination_edge = 0.0;

    // Source
    logic source_rst_seen = 1'b0;

    always @(posedge source_clk) begin
        if (!source_rst_n) begin
            reset_cycles++;
            if (source_ready) fail("ready in source reset");

            // The request is reset at this edge
            if (!source_rst_seen && sent_valid) begin
                resets_loaded++;
                if (!sent_optional && last_destination_edge <= sent_at) begin
                    unseen_drops++;
                    dropped       = sent;
                    dropped_valid = 1'b1;
                    dropped_at    = $realtime;
                    sent_valid    = 1'b0;
                end else begin
                    sent_optional = 1'b1;
                end
            end
        end else begin
            // Only a returning acknowledge may hold off the first offer
            if (source_rst_seen) begin
                first_offers++;
                if (source_valid && source_ready) first_accepts++;
                else if (!dut.acknowledge_at_source) fail("request survived a source reset");
            end

            if (source_valid && source_ready) begin
                if (sent_valid && !sent_optional) fail("transfer accepted before the last one was delivered");
                sent          = source_data;
                sent_valid    = 1'b1;
                sent_optional = 1'b0;
                sent_at       = $realtime;
                dropped_valid = 1'b0;
            end
        end
        source_rst_seen = !source_rst_n;

        // An event carries no data, so every word is zero
        if (!source_rst_n || !source_valid || source_ready) begin
            source_valid <= !source_rst_n || ($urandom_range(99) < offer_percent);
            source_data  <= EVENT_ONLY ? '0 : WIDTH'($urandom);
        end
    end

    // Destination
    always @(posedge destination_clk) begin
        last_destination_edge = $realtime;

        // An edge at the reset edge itself still sampled the request
        if (dropped_valid && dropped_at == $realtime) begin
            unseen_drops--;
            sent          = dropped;
            sent_valid    = 1'b1;
            sent_optional = 1'b1;
            dropped_valid = 1'b0;
        end

        if (!destination_rst_n && destination_valid) fail("delivery in reset");
        if (destination_rst_n && destination_valid) begin
            transfers++;
            if (sent_valid && destination_data == sent)
                sent_valid = 1'b0;
            else if (dropped_valid && destination_data == dropped)
                fail($sformatf("word %h delivered after a source reset dropped its request", destination_data));
            else if (!sent_valid)
                fail($sformatf("delivery of %h with nothing sent", destination_data));
            else
                fail($sformatf("delivered %h, sent %h", destination_data, sent));
        end
    end

endmodule

// ============================================================================
// Gray count bench
// ============================================================================
module common_gray_bench #(
    parameter int WIDTH = 6
) (
    input logic source_clk,
    input logic destination_clk,
    input logic source_raw_n,
    input logic destination_raw_n,
    input int   step_percent,
    input int   lag_limit
);

    logic source_rst_n, destination_rst_n;

    common_reset_pair resets (
        .clk_a(source_clk), .clk_b(destination_clk), .raw_a_n(source_raw_n), .raw_b_n(destination_raw_n),
        .rst_a_n(source_rst_n), .rst_b_n(destination_rst_n)
    );

    logic [WIDTH-1:0] source_count = '0;
    logic [WIDTH-1:0] destination_count;

    trc_gray_sync #(.WIDTH(WIDTH)) dut (
        .source_clk        (source_clk),
        .source_clr_n      (source_rst_n),
        .source_rst_n      (source_rst_n),
        .source_count      (source_count),
        .destination_clk   (destination_clk),
        .destination_clr_n (destination_rst_n),
        .destination_rst_n (destination_rst_n),
        .destination_count (destination_count)
    );

    int errors  = 0;
    int samples = 0;
    int wraps   = 0;
    int largest_step = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    // Source count, one step at most per cycle
    logic [WIDTH-1:0] gray_before = '0;

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            source_count <= '0;
        end else begin
            if ($countones(dut.source_gray ^ gray_before) > 1)
                fail($sformatf("Gray register moved %b to %b", gray_before, dut.source_gray));
            if ($urandom_range(99) < step_percent) source_count <= source_count + 1'b1;
        end
        gray_before = dut.source_gray;
    end

    // Destination value must move forward and trail the source closely
    // The first cycles after a release still carry the reset value through
    // the synchronizer, so checking starts on the fourth.
    logic [WIDTH-1:0] previous = '0;
    int               settled  = 0;
    logic [WIDTH-1:0] step, lag;

    always @(posedge destination_clk) begin
        if (!destination_rst_n) begin
            settled = 0;
            if (destination_count != '0) fail("count not zero in reset");
        end else begin
            step = destination_count - previous;
            lag  = source_count - destination_count;
            if (settled >= 4) begin
                samples++;
                if (int'(step) > lag_limit) fail($sformatf("count stepped %0d to %0d", previous, destination_count));
                if (int'(step) > largest_step) largest_step = int'(step);
                if (destination_count < previous) wraps++;
                if (int'(lag) > lag_limit)
                    fail($sformatf("count %0d is %0d behind the source", destination_count, lag));
            end
            previous = destination_count;
            settled++;
        end
    end

endmodule

// ============================================================================
// Level synchronizer bench
// ============================================================================
module common_sync_bench #(
    parameter bit RESET = 1'b1
) (
    input logic source_clk,
    input logic destination_clk,
    input logic destination_raw_n,
    input real  settle_ns
);

    logic destination_rst_n;
    trc_reset_sync reset (.clk(destination_clk), .clr_n(destination_raw_n), .async_rst_n(destination_raw_n), .rst_n(destination_rst_n));

    logic level = 1'b1;
    logic synchronized;

    // A reset value of one checks the parameter path
    trc_sync #(.WIDTH(1), .RESET_VALUE(1'b1), .RESET(RESET)) dut (
        .clk      (destination_clk),
        .clr_n    (destination_rst_n),
        .rst_n    (destination_rst_n),
        .async_in (level),
        .sync_out (synchronized)
    );

    int  errors  = 0;
    int  checks  = 0;
    int  changes = 0;
    int  reset_checks = 0;
    real changed_at = 0.0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    always @(posedge source_clk) begin
        if ($urandom_range(99) < 10) begin
            level      <= !level;
            changed_at  = $realtime;
            changes++;
        end
    end

    // The configuration, not the reset, gives the first value, so the reset
    // value is checked from the first release on. Without RESET the output
    // must follow the input through a reset as well.
    int   settled = 0;
    logic powered = 1'b0;

    always @(posedge destination_clk) begin
        if (!destination_rst_n && RESET) begin
            settled = 0;
            if (powered && synchronized != 1'b1) fail("output left its reset value in reset");
        end else begin
            if (settled >= 3 && $realtime - changed_at > settle_ns) begin
                checks++;
                if (!destination_rst_n) reset_checks++;
                if (synchronized != level && !destination_rst_n)
                    fail("output did not follow a settled input in reset");
                else if (synchronized != level)
                    fail("output did not follow a settled input");
            end
            settled++;
            powered = 1'b1;
        end
    end

endmodule

// ============================================================================
// Reset synchronizer bench
// ============================================================================
module common_reset_bench #(
    parameter int STAGES = 3
) (
    input logic clk,
    input logic raw_n
);

    logic rst_n;
    trc_reset_sync #(.STAGES(STAGES)) dut (.clk(clk), .clr_n(raw_n), .async_rst_n(raw_n), .rst_n(rst_n));

    int errors   = 0;
    int releases = 0;
    int asserts  = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    int   edges = 0;
    logic rst_before = 1'b0;

    // Assertion must not wait for a clock edge
    always @(negedge raw_n) begin
        edges = 0;
        #1ps;
        asserts++;
        if (rst_n) fail("reset not asserted at once");
    end

    always @(posedge clk) begin
        if (rst_n && !rst_before) begin
            releases++;
            if (edges != STAGES) fail($sformatf("released after %0d edges", edges));
        end
        if (!raw_n || rst_n) edges = 0;
        else                 edges++;
        rst_before = rst_n;
    end

endmodule

// ============================================================================
// Skid stage bench
// ============================================================================
// The source stands in for a FIFO read port, so a word offered stays offered,
// with its data unchanged, until it is taken. Idle data keeps the last word.
module common_skid_bench #(
    parameter int WIDTH = 33    // as the MAC request stage
) (
    input logic clk,
    input logic raw_n
);

    logic rst_n;
    trc_reset_sync reset (.clk(clk), .clr_n(raw_n), .async_rst_n(raw_n), .rst_n(rst_n));

    logic             in_valid  = 1'b0, in_ready;
    logic [WIDTH-1:0] in_data   = '0;
    logic             out_valid, out_ready = 1'b0;
    logic [WIDTH-1:0] out_data;

    trc_skid_stage #(.WIDTH(WIDTH)) dut (
        .clk       (clk),
        .clr_n     (rst_n),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    // Scoreboard and coverage
    logic [WIDTH-1:0] expected [$];
    logic [WIDTH-1:0] flushed  [$];
    logic [WIDTH-1:0] last_given = '0;
    logic             given_any  = 1'b0;
    int errors        = 0;
    int takes         = 0;
    int gives         = 0;
    int stream_cycles = 0;
    int fills         = 0;
    int full_probes   = 0;
    int clears        = 0;
    int resets_loaded = 0;
    int resets_full   = 0;
    int first_cycles  = 0;
    int first_takes   = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("ERROR %t %m: %s", $realtime, message);
    endtask

    function automatic bit was_flushed(input logic [WIDTH-1:0] word);
        foreach (flushed[i]) if (flushed[i] == word) return 1'b1;
        return 1'b0;
    endfunction

    // Clear empties the stage
    always @(negedge rst_n) begin
        clears++;
        if (expected.size() > 0) resets_loaded++;
        if (expected.size() > 1) resets_full++;
        foreach (expected[i]) flushed.push_back(expected[i]);
        while (flushed.size() > 8) void'(flushed.pop_front());
        expected.delete();
    end

    // In-cycle probe of the registered outputs
    logic ready_before, valid_before;
    int   probe_clears;

    task automatic probe(input string inputs);
        #0.1;
        if (rst_n && clears == probe_clears) begin
            if (in_ready != ready_before)
                fail($sformatf("in_ready changed with %s in the same cycle", inputs));
            if (out_valid != valid_before)
                fail($sformatf("out_valid changed with %s in the same cycle", inputs));
        end
    endtask

    // Traffic blocks
    localparam int PERCENTS [4] = '{0, 30, 70, 100};

    int          offer_percent = 50, take_percent = 50, block = 0;
    logic [15:0] serial = '0;

    // Cycle loop
    // Inputs change 0.1 ns after the edge, when the outputs of the stage have
    // settled. The probe then toggles them and puts them back well before the
    // next edge, which keeps the handshake that the edge samples intact.
    logic             took, gave, streaming, streamed = 1'b0, edge_rst_n, first = 1'b0;
    logic [WIDTH-1:0] taken_word, given_word;
    int               edge_clears, held, held_before = 0;

    always begin
        @(posedge clk);
        edge_rst_n  = rst_n;
        edge_clears = clears;
        took        = rst_n && in_valid && in_ready;
        gave        = rst_n && out_valid && out_ready;
        streaming   = rst_n && in_valid && out_ready;
        taken_word  = in_data;
        given_word  = out_data;
        #0.1;

        // A clear just after the edge also empties what the edge moved
        if (clears != edge_clears) begin
            if (took) flushed.push_back(taken_word);
            took      = 1'b0;
            gave      = 1'b0;
            streaming = 1'b0;
        end

        if (!rst_n) begin
            if (out_valid) fail("out_valid high in reset");
            if (in_ready)  fail("in_ready high in reset");
            streamed    = 1'b0;
            first       = 1'b0;
            held_before = 0;
        end else begin
            // Handshakes at the edge
            if (gave) begin
                gives++;
                if (expected.size() == 0) begin
                    fail($sformatf("word %h left with nothing held", given_word));
                end else begin
                    if (given_word != expected[0])
                        fail($sformatf("word %h left in place of %h", given_word, expected[0]));
                    void'(expected.pop_front());
                end
                last_given = given_word;
                given_any  = 1'b1;
            end
            if (first) begin
                if (took) first_takes++;
                else      fail("word refused in the first cycle after the clear");
            end
            if (took) begin
                takes++;
                expected.push_back(taken_word);
            end
            if (streaming && streamed) begin
                stream_cycles++;
                if (!(took && gave)) fail("bubble with in_valid and out_ready held high");
            end
            streamed = streaming;
            first    = !edge_rst_n;

            // Occupancy and input ready
            held = expected.size();
            if (held > 2) fail($sformatf("%0d words held", held));
            if (held == 2 && held_before < 2) fills++;
            held_before = held;

            if (first) begin
                first_cycles++;
                if (!in_ready) fail("in_ready low in the first cycle after the clear");
            end else if (!in_ready && held < 2) begin
                fail($sformatf("in_ready low with %0d held", held));
            end
            if (in_ready && held >= 2) fail("in_ready high with two words held");

            // Offered word
            if (out_valid && (held == 0 || out_data != expected[0])) begin
                if (given_any && out_data == last_given)
                    fail($sformatf("word %h offered again after it left", out_data));
                else if (was_flushed(out_data))
                    fail($sformatf("word %h from before the clear offered", out_data));
                else if (held == 0)
                    fail($sformatf("word %h offered with nothing held", out_data));
                else
                    fail($sformatf("word %h offered in place of %h", out_data, expected[0]));
            end
            if (!out_valid && held > 0) fail($sformatf("no word offered with %0d held", held));
        end

        // Next offer and take
        // The source offers all through reset, so the first cycle after it
        // always carries a word.
        if (block == 0) begin
            block         = 4 + $urandom_range(60);
            offer_percent = PERCENTS[$urandom_range(3)];
            take_percent  = PERCENTS[$urandom_range(3)];
        end
        block--;

        if (!rst_n || !in_valid || took) begin
            in_valid = !rst_n || ($urandom_range(99) < offer_percent);
            // The low 16 bits count words, so that a word offered twice
            // can be told from its successor.
            if (in_valid) begin
                in_data = (WIDTH'($urandom) << 16) | WIDTH'(serial);
                serial  = serial + 1'b1;
            end
        end
        out_ready = $urandom_range(99) < take_percent;

        // Toggle each input in turn
        #0.1;
        if (rst_n && clears == edge_clears) begin
            ready_before = in_ready;
            valid_before = out_valid;
            probe_clears = clears;
            if (!in_ready) full_probes++;

            in_valid = !in_valid;
            probe("in_valid");
            out_ready = !out_ready;
            probe("in_valid and out_ready");
            in_valid = !in_valid;
            probe("out_ready");
            out_ready = !out_ready;
        end
    end

endmodule

// ============================================================================
// Top
// ============================================================================
module tb_common;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real a_mhz = 75.0, b_mhz = 100.0, jitter_percent = 5.0;
    int  phases = 400;
    int  seed   = 1;
    logic clk_a = 1'b0, clk_b = 1'b0;

    initial begin
        void'($value$plusargs("a_mhz=%f", a_mhz));
        void'($value$plusargs("b_mhz=%f", b_mhz));
        void'($value$plusargs("jitter=%f", jitter_percent));
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
    end

    function automatic real half_period(input real mhz);
        real spread;
        spread = (real'($urandom_range(2000)) - 1000.0) / 1000.0 * jitter_percent / 100.0;
        return 500.0 / mhz * (1.0 + spread);
    endfunction

    initial begin
        #0.3;
        forever #(half_period(a_mhz)) clk_a = !clk_a;
    end

    initial begin
        #0.7;
        forever #(half_period(b_mhz)) clk_b = !clk_b;
    end

    // Stoppable copies
    // A run flag changes only while its clock is low, so no pulse is cut.
    logic run_a = 1'b1, run_b = 1'b1;
    logic gated_a, gated_b;
    assign gated_a = clk_a && run_a;
    assign gated_b = clk_b && run_b;

    // ------------------------------------------------------------------------
    // Benches, each cell in both directions
    // ------------------------------------------------------------------------
    logic raw_a_n = 1'b1, raw_b_n = 1'b1;
    int   write_percent = 50, read_percent = 50, offer_percent = 50, step_percent = 50;
    int   lag_limit;
    real  settle_ns;

    // Bound on the Gray lag, three slow cycles of synchronizer and sampling
    initial begin
        real slow_ns, fast_ns;
        void'($value$plusargs("a_mhz=%f", a_mhz));
        void'($value$plusargs("b_mhz=%f", b_mhz));
        slow_ns   = 1000.0 / ((a_mhz < b_mhz) ? a_mhz : b_mhz);
        fast_ns   = 1000.0 / ((a_mhz < b_mhz) ? b_mhz : a_mhz);
        lag_limit = int'(3.5 * slow_ns * 1.1 / fast_ns) + 2;
        settle_ns = 3.5 * slow_ns;
    end

    common_fifo_bench fifo_ab (
        .write_clk(clk_a), .read_clk(clk_b), .write_raw_n(raw_a_n), .read_raw_n(raw_b_n),
        .write_percent(write_percent), .read_percent(read_percent)
    );
    common_fifo_bench fifo_ba (
        .write_clk(clk_b), .read_clk(clk_a), .write_raw_n(raw_b_n), .read_raw_n(raw_a_n),
        .write_percent(write_percent), .read_percent(read_percent)
    );

    common_handshake_bench handshake_ab (
        .source_clk(clk_a), .destination_clk(clk_b), .source_raw_n(raw_a_n), .destination_raw_n(raw_b_n),
        .offer_percent(offer_percent)
    );
    common_handshake_bench handshake_ba (
        .source_clk(clk_b), .destination_clk(clk_a), .source_raw_n(raw_b_n), .destination_raw_n(raw_a_n),
        .offer_percent(offer_percent)
    );

    // Data registers without clear, as the MAC builds its handshakes
    common_handshake_bench #(.DATA_CLEAR(1'b0)) handshake_open_ab (
        .source_clk(clk_a), .destination_clk(clk_b), .source_raw_n(raw_a_n), .destination_raw_n(raw_b_n),
        .offer_percent(offer_percent)
    );
    common_handshake_bench #(.DATA_CLEAR(1'b0)) handshake_open_ba (
        .source_clk(clk_b), .destination_clk(clk_a), .source_raw_n(raw_b_n), .destination_raw_n(raw_a_n),
        .offer_percent(offer_percent)
    );

    common_gray_bench gray_ab (
        .source_clk(clk_a), .destination_clk(clk_b), .source_raw_n(raw_a_n), .destination_raw_n(raw_b_n),
        .step_percent(step_percent), .lag_limit(lag_limit)
    );
    common_gray_bench gray_ba (
        .source_clk(clk_b), .destination_clk(clk_a), .source_raw_n(raw_b_n), .destination_raw_n(raw_a_n),
        .step_percent(step_percent), .lag_limit(lag_limit)
    );

    common_sync_bench sync_ab (
        .source_clk(clk_a), .destination_clk(clk_b), .destination_raw_n(raw_b_n), .settle_ns(settle_ns)
    );
    common_sync_bench sync_ba (
        .source_clk(clk_b), .destination_clk(clk_a), .destination_raw_n(raw_a_n), .settle_ns(settle_ns)
    );

    // ------------------------------------------------------------------------
    // Benches of the synchronous reset options
    // ------------------------------------------------------------------------
    // Stopping clock a stops the destination of handshake_source_ba, and
    // stopping clock b that of handshake_source_ab.
    common_handshake_sync_bench handshake_source_ab (
        .source_clk(clk_a), .destination_clk(gated_b), .source_raw_n(raw_a_n), .destination_raw_n(raw_b_n),
        .offer_percent(offer_percent)
    );
    common_handshake_sync_bench handshake_source_ba (
        .source_clk(clk_b), .destination_clk(gated_a), .source_raw_n(raw_b_n), .destination_raw_n(raw_a_n),
        .offer_percent(offer_percent)
    );

    // Event-only crossings, as the lane's drop done
    common_handshake_sync_bench #(.WIDTH(1), .EVENT_ONLY(1'b1)) handshake_event_ab (
        .source_clk(clk_a), .destination_clk(gated_b), .source_raw_n(raw_a_n), .destination_raw_n(raw_b_n),
        .offer_percent(offer_percent)
    );
    common_handshake_sync_bench #(.WIDTH(1), .EVENT_ONLY(1'b1)) handshake_event_ba (
        .source_clk(clk_b), .destination_clk(gated_a), .source_raw_n(raw_b_n), .destination_raw_n(raw_a_n),
        .offer_percent(offer_percent)
    );

    common_sync_bench #(.RESET(1'b0)) sync_free_ab (
        .source_clk(clk_a), .destination_clk(clk_b), .destination_raw_n(raw_b_n), .settle_ns(settle_ns)
    );
    common_sync_bench #(.RESET(1'b0)) sync_free_ba (
        .source_clk(clk_b), .destination_clk(clk_a), .destination_raw_n(raw_a_n), .settle_ns(settle_ns)
    );

    common_reset_bench reset_a (.clk(clk_a), .raw_n(raw_a_n));
    common_reset_bench reset_b (.clk(clk_b), .raw_n(raw_b_n));

    // Skid stages, one on each clock
    common_skid_bench skid_a (.clk(clk_a), .raw_n(raw_a_n));
    common_skid_bench skid_b (.clk(clk_b), .raw_n(raw_b_n));

    // ------------------------------------------------------------------------
    // Traffic phases and resets
    // ------------------------------------------------------------------------
    typedef enum int {BALANCED, FILL, DRAIN, READ_STALL, WRITE_STALL, TRICKLE} phase_t;

    task automatic pulse_reset(input bit side_b);
        real width_ns;
        // Some resets are shorter than one cycle of either clock
        width_ns = ($urandom_range(3) == 0) ? 0.5 + real'($urandom_range(40)) / 10.0
                                            : 5.0 + real'($urandom_range(200));
        if (side_b) raw_b_n = 1'b0;
        else        raw_a_n = 1'b0;
        #(width_ns);
        raw_a_n = 1'b1;
        raw_b_n = 1'b1;
    endtask

    // Clock stopped across a reset of the other side
    // The handshakes are drained first, so that the one whose destination
    // stops takes a new word that its destination cannot have seen when the
    // reset arrives.
    task automatic stop_across_reset(input bit side_b);
        offer_percent = 0;
        #(400.0);

        if (side_b) begin @(negedge clk_b); run_b = 1'b0; end
        else        begin @(negedge clk_a); run_a = 1'b0; end
        offer_percent = 100;
        #(100.0);

        if (side_b) raw_a_n = 1'b0;
        else        raw_b_n = 1'b0;
        #(20.0);
        raw_a_n = 1'b1;
        raw_b_n = 1'b1;
        #(400.0);

        if (side_b) begin @(negedge clk_b); run_b = 1'b1; end
        else        begin @(negedge clk_a); run_a = 1'b1; end
    endtask

    int phase_count [6];

    initial begin
        phase_t kind;
        real    length_ns;

        // The power-on reset is a real edge, as the configuration gives
        $timeformat(-9, 3, " ns", 14);
        #0.1;
        raw_a_n = 1'b0;
        raw_b_n = 1'b0;
        #50;
        raw_a_n = 1'b1;
        #17.3;
        raw_b_n = 1'b1;

        for (int phase = 0; phase < phases; phase++) begin
            kind = phase_t'($urandom_range(5));
            phase_count[kind]++;
            case (kind)
                BALANCED:    begin write_percent = 50; read_percent = 50; end
                FILL:        begin write_percent = 90; read_percent = 20; end
                DRAIN:       begin write_percent = 20; read_percent = 90; end
                READ_STALL:  begin write_percent = 80; read_percent = 0;  end
                WRITE_STALL: begin write_percent = 0;  read_percent = 80; end
                TRICKLE:     begin write_percent = 5;  read_percent = 100; end
                default:     ;
            endcase
            offer_percent = (kind == TRICKLE) ? 5 : 80;
            step_percent  = (kind == TRICKLE) ? 5 : ((kind == FILL) ? 100 : 60);

            length_ns = 200.0 + real'($urandom_range(1800));
            if (phase % 100 == 50) begin
                stop_across_reset(phase % 200 == 150);
                #(length_ns);
            end else if ($urandom_range(3) == 0) begin
                #(length_ns / 2.0);
                pulse_reset($urandom_range(1) == 1);
                #(length_ns / 2.0);
            end else begin
                #(length_ns);
            end
        end

        finish_run();
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    int failures = 0;

    task automatic require(input string what, input int value, input int minimum);
        if (value < minimum) begin
            $display("ERROR coverage: %s is %0d, at least %0d needed", what, value, minimum);
            failures++;
        end
    endtask

    task automatic finish_run();
        int errors;
        errors = fifo_ab.errors + fifo_ba.errors + handshake_ab.errors + handshake_ba.errors
               + handshake_open_ab.errors + handshake_open_ba.errors
               + gray_ab.errors + gray_ba.errors + sync_ab.errors + sync_ba.errors
               + reset_a.errors + reset_b.errors
               + handshake_source_ab.errors + handshake_source_ba.errors
               + handshake_event_ab.errors + handshake_event_ba.errors
               + sync_free_ab.errors + sync_free_ba.errors
               + skid_a.errors + skid_b.errors;

        $display("fifo a to b   writes %0d reads %0d full %0d empty %0d loaded resets %0d first writes %0d first reads %0d early writes %0d",
                 fifo_ab.writes, fifo_ab.reads, fifo_ab.full_hits, fifo_ab.empty_hits,
                 fifo_ab.resets_loaded, fifo_ab.first_writes, fifo_ab.first_reads, fifo_ab.early_writes);
        $display("fifo b to a   writes %0d reads %0d full %0d empty %0d loaded resets %0d first writes %0d first reads %0d early writes %0d",
                 fifo_ba.writes, fifo_ba.reads, fifo_ba.full_hits, fifo_ba.empty_hits,
                 fifo_ba.resets_loaded, fifo_ba.first_writes, fifo_ba.first_reads, fifo_ba.early_writes);
        $display("handshake     a to b %0d, b to a %0d transfers, loaded resets %0d and %0d",
                 handshake_ab.transfers, handshake_ba.transfers,
                 handshake_ab.resets_loaded, handshake_ba.resets_loaded);
        $display("handshake open a to b %0d, b to a %0d transfers, loaded resets %0d and %0d",
                 handshake_open_ab.transfers, handshake_open_ba.transfers,
                 handshake_open_ab.resets_loaded, handshake_open_ba.resets_loaded);
        $display("gray          a to b %0d samples %0d wraps step %0d, b to a %0d samples %0d wraps step %0d, lag limit %0d",
                 gray_ab.samples, gray_ab.wraps, gray_ab.largest_step,
                 gray_ba.samples, gray_ba.wraps, gray_ba.largest_step, lag_limit);
        $display("sync          a to b %0d checks, b to a %0d checks", sync_ab.checks, sync_ba.checks);
        $display("reset sync    a %0d releases, b %0d releases", reset_a.releases, reset_b.releases);
        $display("handshake src a to b %0d transfers %0d loaded resets %0d unseen drops %0d reset cycles %0d first accepts of %0d",
                 handshake_source_ab.transfers, handshake_source_ab.resets_loaded, handshake_source_ab.unseen_drops,
                 handshake_source_ab.reset_cycles, handshake_source_ab.first_accepts, handshake_source_ab.first_offers);
        $display("handshake src b to a %0d transfers %0d loaded resets %0d unseen drops %0d reset cycles %0d first accepts of %0d",
                 handshake_source_ba.transfers, handshake_source_ba.resets_loaded, handshake_source_ba.unseen_drops,
                 handshake_source_ba.reset_cycles, handshake_source_ba.first_accepts, handshake_source_ba.first_offers);
        $display("handshake evt a to b %0d events %0d unseen drops, b to a %0d events %0d unseen drops",
                 handshake_event_ab.transfers, handshake_event_ab.unseen_drops,
                 handshake_event_ba.transfers, handshake_event_ba.unseen_drops);
        $display("sync free     a to b %0d checks %0d in reset, b to a %0d checks %0d in reset",
                 sync_free_ab.checks, sync_free_ab.reset_checks, sync_free_ba.checks, sync_free_ba.reset_checks);
        $display("skid a        takes %0d gives %0d stream %0d fills %0d full probes %0d loaded resets %0d full resets %0d first takes %0d of %0d",
                 skid_a.takes, skid_a.gives, skid_a.stream_cycles, skid_a.fills, skid_a.full_probes,
                 skid_a.resets_loaded, skid_a.resets_full, skid_a.first_takes, skid_a.first_cycles);
        $display("skid b        takes %0d gives %0d stream %0d fills %0d full probes %0d loaded resets %0d full resets %0d first takes %0d of %0d",
                 skid_b.takes, skid_b.gives, skid_b.stream_cycles, skid_b.fills, skid_b.full_probes,
                 skid_b.resets_loaded, skid_b.resets_full, skid_b.first_takes, skid_b.first_cycles);

        foreach (phase_count[kind]) require($sformatf("phase %0d count", kind), phase_count[kind], 1);
        require("fifo a to b full hits", fifo_ab.full_hits, 1);
        require("fifo b to a full hits", fifo_ba.full_hits, 1);
        require("fifo a to b empty hits", fifo_ab.empty_hits, 1);
        require("fifo b to a empty hits", fifo_ba.empty_hits, 1);
        require("fifo a to b resets with entries", fifo_ab.resets_loaded, 2);
        require("fifo b to a resets with entries", fifo_ba.resets_loaded, 2);
        require("fifo a to b first-cycle writes", fifo_ab.first_writes, 4);
        require("fifo b to a first-cycle writes", fifo_ba.first_writes, 4);
        require("fifo a to b first-cycle reads", fifo_ab.first_reads, 4);
        require("fifo b to a first-cycle reads", fifo_ba.first_reads, 4);
        require("handshake a to b transfers", handshake_ab.transfers, 100);
        require("handshake b to a transfers", handshake_ba.transfers, 100);
        require("handshake a to b first-cycle offers", handshake_ab.first_offers, 4);
        require("handshake b to a first-cycle offers", handshake_ba.first_offers, 4);
        require("handshake open a to b transfers", handshake_open_ab.transfers, 100);
        require("handshake open b to a transfers", handshake_open_ba.transfers, 100);
        require("handshake open a to b resets with a word", handshake_open_ab.resets_loaded, 2);
        require("handshake open b to a resets with a word", handshake_open_ba.resets_loaded, 2);
        require("handshake open a to b first-cycle offers", handshake_open_ab.first_offers, 4);
        require("handshake open b to a first-cycle offers", handshake_open_ba.first_offers, 4);
        require("gray a to b wraps", gray_ab.wraps, 2);
        require("gray b to a wraps", gray_ba.wraps, 2);
        require("sync a to b checks", sync_ab.checks, 100);
        require("sync b to a checks", sync_ba.checks, 100);
        require("reset a releases", reset_a.releases, 4);
        require("reset b releases", reset_b.releases, 4);
        require("handshake source a to b transfers", handshake_source_ab.transfers, 100);
        require("handshake source b to a transfers", handshake_source_ba.transfers, 100);
        require("handshake source a to b resets with a word", handshake_source_ab.resets_loaded, 2);
        require("handshake source b to a resets with a word", handshake_source_ba.resets_loaded, 2);
        require("handshake source a to b unseen drops", handshake_source_ab.unseen_drops, 1);
        require("handshake source b to a unseen drops", handshake_source_ba.unseen_drops, 1);
        require("handshake source a to b first-cycle accepts", handshake_source_ab.first_accepts, 4);
        require("handshake source b to a first-cycle accepts", handshake_source_ba.first_accepts, 4);
        require("handshake event a to b events", handshake_event_ab.transfers, 100);
        require("handshake event b to a events", handshake_event_ba.transfers, 100);
        require("handshake event a to b unseen drops", handshake_event_ab.unseen_drops, 1);
        require("handshake event b to a unseen drops", handshake_event_ba.unseen_drops, 1);
        require("sync free a to b checks in reset", sync_free_ab.reset_checks, 10);
        require("sync free b to a checks in reset", sync_free_ba.reset_checks, 10);
        require("skid a takes", skid_a.takes, 2000);
        require("skid b takes", skid_b.takes, 2000);
        require("skid a gives", skid_a.gives, 2000);
        require("skid b gives", skid_b.gives, 2000);
        require("skid a streaming cycles", skid_a.stream_cycles, 500);
        require("skid b streaming cycles", skid_b.stream_cycles, 500);
        require("skid a fills to two words", skid_a.fills, 100);
        require("skid b fills to two words", skid_b.fills, 100);
        require("skid a probes with two words held", skid_a.full_probes, 500);
        require("skid b probes with two words held", skid_b.full_probes, 500);
        require("skid a resets with words", skid_a.resets_loaded, 2);
        require("skid b resets with words", skid_b.resets_loaded, 2);
        require("skid a resets with two words", skid_a.resets_full, 1);
        require("skid b resets with two words", skid_b.resets_full, 1);
        require("skid a first-cycle takes", skid_a.first_takes, 4);
        require("skid b first-cycle takes", skid_b.first_takes, 4);

        if (errors == 0 && failures == 0)
            $display("PASS tb_common a %0.3f MHz b %0.3f MHz jitter %0.1f%% seed %0d", a_mhz, b_mhz, jitter_percent, seed);
        else
            $display("FAIL tb_common: %0d errors, %0d coverage misses", errors, failures);
        $finish;
    endtask

endmodule
