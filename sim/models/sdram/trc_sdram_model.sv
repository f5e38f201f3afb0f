// ============================================================================
// trc_sdram_model.sv
// 64 MiB x32 SDR SDRAM with timing checks
// ============================================================================

module trc_sdram_model #(
    parameter int CLOCK_NS      = 10,
    parameter int INIT_NS       = 100000,
    parameter int T_RCD_NS      = 18,
    parameter int T_RP_NS       = 18,
    parameter int T_RC_NS       = 60,
    parameter int T_RAS_NS      = 42,
    parameter int T_RAS_MAX_NS  = 100000,
    parameter int T_RRD_NS      = 12,
    parameter int T_RFC_NS      = 70,
    parameter int T_WR_CYCLES   = 2,
    parameter int T_MRD_CYCLES  = 2,
    parameter int REFRESH_PS    = 7812500,
    parameter int MAX_POSTPONED = 8,
    parameter bit VERBOSE       = 1'b1
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [31:0] dq_in,
    input  logic        controller_dq_oe,
    input  logic [3:0]  dqm,
    output logic [31:0] dq_out,
    output logic        dq_oe,
    output int          error_count,
    output int          refresh_count
);

    // ------------------------------------------------------------------------
    // Timing in cycles
    // ------------------------------------------------------------------------

    function automatic longint cycles(input int nanoseconds);
        return longint'((nanoseconds + CLOCK_NS - 1) / CLOCK_NS);
    endfunction

    localparam longint NEVER = -1000000;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [31:0] memory [int unsigned];

    longint now;
    bit     mode_set;
    bit     precharged_since_start;
    int     init_refreshes;
    int     cas_latency;
    int     burst_length;
    longint mode_edge;
    longint refresh_edge;
    longint last_activate_edge;
    longint refresh_base_edge;

    bit          bank_active     [4];
    logic [12:0] bank_row        [4];
    longint      bank_activate   [4];
    longint      bank_precharge  [4];
    bit          bank_auto       [4];
    longint      bank_auto_start [4];
    longint      bank_last_write [4];

    // Write burst in progress
    bit          write_active;
    logic [1:0]  write_bank;
    logic [8:0]  write_column;
    int          write_index;

    // Read data scheduled by the edge before the one that samples it
    localparam int SCHEDULE = 32;
    bit          read_scheduled [SCHEDULE];
    logic [1:0]  read_bank      [SCHEDULE];
    logic [12:0] read_row       [SCHEDULE];
    logic [8:0]  read_column    [SCHEDULE];

    bit     refresh_debt_reported;
    longint last_command_edge;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic int unsigned word_address(input logic [1:0] bank, input logic [12:0] row,
                                                 input logic [8:0] column);
        return {8'd0, bank, row, column};
    endfunction

    function automatic logic [8:0] burst_column(input logic [8:0] start, input int index);
        logic [8:0] mask;
        mask = 9'(burst_length - 1);
        return (start & ~mask) | ((start + 9'(index)) & mask);
    endfunction

    task automatic violation(input string text);
        error_count++;
        if (VERBOSE) $display("%t SDRAM ERROR: %s", $time, text);
    endtask

    task automatic require(input longint since, input longint minimum, input string text);
        if (now - since < minimum)
            violation($sformatf("%s: %0d cycles, need %0d", text, now - since, minimum));
    endtask

    // Auto precharge completes in the background
    task automatic settle_banks();
        for (int bank = 0; bank < 4; bank++)
            if (bank_auto[bank] && now >= bank_auto_start[bank]) begin
                require(bank_activate[bank], cycles(T_RAS_NS), "tRAS before auto precharge");
                bank_active[bank]    = 1'b0;
                bank_auto[bank]      = 1'b0;
                bank_precharge[bank] = bank_auto_start[bank];
            end
    endtask

    task automatic end_write_burst();
        write_active = 1'b0;
    endtask

    task automatic cancel_reads();
        for (int slot = 0; slot < SCHEDULE; slot++) read_scheduled[slot] = 1'b0;
    endtask

    task automatic precharge_bank(input int bank);
        if (bank_active[bank]) begin
            require(bank_activate[bank], cycles(T_RAS_NS), "tRAS");
            require(bank_last_write[bank], longint'(T_WR_CYCLES), "tWR");
            if (mode_set && now - bank_activate[bank] > cycles(T_RAS_MAX_NS))
                violation($sformatf("tRAS maximum on bank %0d", bank));
        end
        if (bank_auto[bank]) violation($sformatf("PRECHARGE to bank %0d during auto precharge", bank));
        bank_active[bank]    = 1'b0;
        bank_precharge[bank] = now;
    endtask

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    initial begin
        now = 0;
        mode_set = 1'b0;
        precharged_since_start = 1'b0;
        init_refreshes = 0;
        cas_latency = 2;
        burst_length = 8;
        mode_edge = NEVER;
        refresh_edge = NEVER;
        last_activate_edge = NEVER;
        refresh_base_edge = 0;
        error_count = 0;
        refresh_count = 0;
        write_active = 1'b0;
        refresh_debt_reported = 1'b0;
        last_command_edge = 0;
        dq_oe = 1'b0;
        dq_out = '0;
        for (int bank = 0; bank < 4; bank++) begin
            bank_active[bank] = 1'b0;
            bank_row[bank] = '0;
            bank_activate[bank] = NEVER;
            bank_precharge[bank] = NEVER;
            bank_auto[bank] = 1'b0;
            bank_auto_start[bank] = NEVER;
            bank_last_write[bank] = NEVER;
        end
        cancel_reads();
    end

    always @(posedge clk) begin : decode
        logic [3:0] command;
        int         slot;
        int         bank;
        longint     owed;

        now++;
        settle_banks();
        command = {cs_n, ras_n, cas_n, we_n};
        bank = int'(ba);

        if (!cke) violation("CKE low, power-down is not modelled");

        // Data in of a write burst already running. An undriven word is
        // stored as unknown rather than flagged, because a controller reset
        // may legally cut a burst, and the read-back compare catches the rest.
        if (write_active) begin
            for (int lane = 0; lane < 4; lane++)
                if (!dqm[lane])
                    memory[word_address(write_bank, bank_row[write_bank],
                                        burst_column(write_column, write_index))][lane*8 +: 8]
                        = controller_dq_oe ? dq_in[lane*8 +: 8] : 8'hxx;
            bank_last_write[write_bank] = now;
            write_index++;
            if (write_index == burst_length) begin
                end_write_burst();
                if (bank_auto[write_bank])
                    bank_auto_start[write_bank] = now + longint'(T_WR_CYCLES);
            end
        end

        if (now < cycles(INIT_NS) && command != 4'b0111 && !cs_n)
            violation("command before the power-up wait");

        // A PRECHARGE ALL after a full power-up wait starts a new
        // initialization, and the stored data is then lost
        if (!cs_n && command == 4'b0010 && a[10] && mode_set
            && now - last_command_edge >= cycles(INIT_NS)) begin
            mode_set               = 1'b0;
            init_refreshes         = 0;
            refresh_debt_reported  = 1'b0;
            mode_edge              = NEVER;
            memory.delete();
            if (VERBOSE) $display("%t SDRAM: initialization restarted", $time);
        end

        if (!cs_n && command != 4'b0111) begin
            last_command_edge = now;
            if (now - mode_edge < longint'(T_MRD_CYCLES))
                violation("tMRD");
            if (now - refresh_edge < cycles(T_RFC_NS))
                violation("tRFC");

            // Rows must be refreshed on time, at most eight commands postponed
            if (mode_set && !refresh_debt_reported) begin
                owed = ((now - refresh_base_edge) * CLOCK_NS * 1000) / REFRESH_PS;
                if (owed - refresh_count > longint'(MAX_POSTPONED)) begin
                    violation($sformatf("refresh rate: %0d owed, %0d done", owed, refresh_count));
                    refresh_debt_reported = 1'b1;
                end
            end
        end

        if (!cs_n) case (command)
            4'b0011: begin
                if (!mode_set) violation("ACTIVATE before the mode register is set");
                if (bank_active[bank] || bank_auto[bank])
                    violation($sformatf("ACTIVATE to open bank %0d", bank));
                require(bank_precharge[bank], cycles(T_RP_NS), "tRP");
                require(bank_activate[bank], cycles(T_RC_NS), "tRC");
                require(last_activate_edge, cycles(T_RRD_NS), "tRRD");
                bank_active[bank]   = 1'b1;
                bank_row[bank]      = a;
                bank_activate[bank] = now;
                last_activate_edge  = now;
            end

            4'b0101, 4'b0100: begin
                if (!bank_active[bank] || bank_auto[bank])
                    violation($sformatf("column command to closed bank %0d", bank));
                require(bank_activate[bank], cycles(T_RCD_NS), "tRCD");
                if (a[10]) begin
                    bank_auto[bank]       = 1'b1;
                    bank_auto_start[bank] = now + longint'(burst_length);
                end

                if (command == 4'b0101) begin
                    end_write_burst();
                    for (int index = 0; index < burst_length; index++) begin
                        slot = int'((now + longint'(cas_latency - 1 + index)) % SCHEDULE);
                        read_scheduled[slot] = 1'b1;
                        read_bank[slot]      = ba;
                        read_row[slot]       = bank_row[bank];
                        read_column[slot]    = burst_column(a[8:0], index);
                    end
                end else begin
                    cancel_reads();
                    if (dq_oe) violation("WRITE while read data is driven");
                    if (!controller_dq_oe) violation("WRITE without data driven");
                    for (int lane = 0; lane < 4; lane++)
                        if (!dqm[lane])
                            memory[word_address(ba, bank_row[bank], a[8:0])][lane*8 +: 8]
                                = dq_in[lane*8 +: 8];
                    bank_last_write[bank] = now;
                    write_active = burst_length > 1;
                    write_bank   = ba;
                    write_column = a[8:0];
                    write_index  = 1;
                    if (a[10]) bank_auto_start[bank] = now + longint'(burst_length - 1 + T_WR_CYCLES);
                end
            end

            4'b0010: begin
                if (a[10]) for (int each = 0; each < 4; each++) precharge_bank(each);
                else       precharge_bank(bank);
                if (a[10] && !mode_set) precharged_since_start = 1'b1;
                if (!mode_set) refresh_count = 0;
            end

            4'b0001: begin
                for (int each = 0; each < 4; each++) begin
                    if (bank_active[each] || bank_auto[each])
                        violation($sformatf("REFRESH with bank %0d open", each));
                    require(bank_precharge[each], cycles(T_RP_NS), "tRP before REFRESH");
                    require(bank_activate[each], cycles(T_RC_NS), "tRC before REFRESH");
                end
                if (!mode_set && !precharged_since_start)
                    violation("REFRESH before the power-up PRECHARGE ALL");
                if (!mode_set) init_refreshes++;
                refresh_edge = now;
                refresh_count++;
            end

            4'b0000: begin
                for (int each = 0; each < 4; each++)
                    if (bank_active[each] || bank_auto[each])
                        violation("MODE REGISTER SET with a bank open");
                if (!mode_set && init_refreshes < 2)
                    violation("MODE REGISTER SET before two power-up refreshes");
                if (a[2:0] != 3'b011) violation("burst length other than 8");
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3) violation("CAS latency other than 2 or 3");
                if (a[9] || a[3]) violation("unsupported mode bits");
                cas_latency  = int'(a[6:4]);
                burst_length = 8;
                if (!mode_set) begin
                    refresh_base_edge = now;
                    refresh_count     = 0;
                end
                mode_set  = 1'b1;
                mode_edge = now;
            end

            4'b0111: ;
            default: violation($sformatf("unsupported command %b", command));
        endcase

        // Drive the word the controller samples at the next edge
        slot = int'(now % SCHEDULE);
        if (read_scheduled[slot]) begin
            dq_oe  <= 1'b1;
            if (memory.exists(word_address(read_bank[slot], read_row[slot], read_column[slot])))
                dq_out <= memory[word_address(read_bank[slot], read_row[slot], read_column[slot])];
            else
                dq_out <= 32'hDEAD_BEEF;
        end else begin
            dq_oe  <= 1'b0;
            dq_out <= 32'hDEAD_BEEF;
        end
        read_scheduled[slot] = 1'b0;
    end

    // Contention seen on the sampled bus
    always @(negedge clk)
        if (dq_oe && controller_dq_oe) violation("both sides drive DQ");

endmodule
