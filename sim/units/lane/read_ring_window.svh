// ============================================================================
// read_ring_window.svh
// Window read through the lane ring port
// ============================================================================

// The port answers an address two advances later and holds while
// ring_advance is low. The read starts a word early, so that the swap select
// of the first pair differs from that of the pair behind it, and the first
// window word, seen in both pairs, must agree. Stalls change the address
// while the port holds.
task automatic read_ring_window(input int first, input int words, output logic [35:0] window [$]);
    int          addresses [$];
    logic [71:0] pair;
    logic [35:0] early_word;

    window = {};
    addresses.push_back(first - 1);
    for (int count = 0; count < words; count += 2) addresses.push_back(first + count);

    for (int step = 0; step < addresses.size() + 2; step++) begin
        while ($urandom_range(7) == 0) begin
            ring_advance = 1'b0;
            ring_address = 10'($urandom);
            @(negedge core_clk);
        end

        pair = ring_data;
        if (step == 2) begin
            early_word = pair[71:36];
        end else if (step > 2) begin
            window.push_back(pair[35:0]);
            window.push_back(pair[71:36]);
        end

        ring_advance = 1'b1;
        ring_address = (step < addresses.size()) ? 10'(addresses[step]) : 10'($urandom);
        @(negedge core_clk);
    end
    ring_advance = 1'b0;

    while (window.size() > words) void'(window.pop_back());
    if (words > 0)
        check(early_word == window[0], $sformatf("ring word %0d read as %h in the pair before it and %h in its own",
                                                 first, early_word, window[0]));
endtask
