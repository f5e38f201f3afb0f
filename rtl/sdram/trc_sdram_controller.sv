// ============================================================================
// trc_sdram_controller.sv
// 32-bit SDR SDRAM slot burst controller
// ============================================================================

module trc_sdram_controller #(
    parameter int CAS_LATENCY      = 2,
    parameter int INIT_CYCLES      = 20000,
    parameter int REFRESH_INTERVAL = 780,
    parameter int READ_GAP         = 2
) (
    input  logic        sdram_clk,
    input  logic        sdram_clr_n,
    input  logic        sdram_rst_in_n,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [15:0] request_slot,
    input  logic [31:0] write_data,
    output logic        write_ready,
    output logic [31:0] read_data,
    output logic        read_valid,

    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [31:0] sdram_dq_out,
    input  logic [31:0] sdram_dq_in,
    output logic        sdram_dq_oe,
    output logic [3:0]  sdram_dqm
);

    // CKE is held high, because power-down is never used. A register reset to
    // one and never written would be a constant of unknown value to synthesis,
    // which gave the pin an undefined level in the netlist.
    assign sdram_cke = 1'b1;

    // Final reset stage
    logic sdram_rst_n;

    trc_reset_stage sdram_reset_stage (
        .clk      (sdram_clk),
        .clr_n    (sdram_clr_n),
        .rst_in_n (sdram_rst_in_n),
        .rst_n    (sdram_rst_n)
    );

    // ------------------------------------------------------------------------
    // Device timing in 10 ns cycles
    // ------------------------------------------------------------------------

    // IS42S32160-class values at 100 MHz, rounded up to whole cycles
    localparam int T_RCD  = 2;
    localparam int T_RP   = 2;
    localparam int T_WR   = 2;
    localparam int T_RRD  = 2;
    localparam int T_RFC  = 7;
    localparam int T_MRD  = 2;
    localparam int BURST  = 8;
    localparam int INIT_REFRESHES = 8;

    // Bank is free for ACTIVATE this many cycles after its last column command
    localparam int WRITE_RECOVERY = BURST - 1 + T_WR + T_RP;
    localparam int READ_RECOVERY  = BURST + T_RP;

    // Earliest next column command of a new burst after the last of the old
    localparam int SAME_SPACING       = BURST - 1;
    localparam int READ_AFTER_READ    = BURST - 1 + READ_GAP;
    localparam int WRITE_AFTER_READ   = BURST + CAS_LATENCY;

    localparam logic [3:0] COMMAND_NOP       = 4'b0111;
    localparam logic [3:0] COMMAND_ACTIVATE  = 4'b0011;
    localparam logic [3:0] COMMAND_READ      = 4'b0101;
    localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
    localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam logic [3:0] COMMAND_MODE      = 4'b0000;

    // Burst length 8, sequential, programmed CAS latency, burst writes
    localparam logic [12:0] MODE_WORD = 13'((CAS_LATENCY << 4) | 3'b011);

    // ------------------------------------------------------------------------
    // Initialization sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN
    } phase_t;

    phase_t      phase;
    logic [15:0] init_count;
    logic [3:0]  init_refreshes;

    // ------------------------------------------------------------------------
    // Burst state
    // ------------------------------------------------------------------------

    logic        current_valid;
    logic        current_write;
    logic [1:0]  current_bank;
    logic        current_half;
    logic [4:0]  current_column;
    logic [2:0]  column_timer;

    logic        next_valid;
    logic        next_write;
    logic [15:0] next_slot;
    logic        next_active;
    logic [1:0]  next_rcd_timer;

    logic [3:0]  bank_busy;
    logic [3:0]  bank_timer [4];
    logic [1:0]  rrd_timer;
    logic [3:0]  write_turn_timer;
    logic [3:0]  read_turn_timer;

    logic [2:0]  write_words;
    logic [2:0]  read_words;
    logic [CAS_LATENCY:0] read_pipe;

    logic [9:0]  refresh_timer;
    logic        refresh_pending;

    // ------------------------------------------------------------------------
    // Command decision
    // ------------------------------------------------------------------------

    logic [1:0] next_bank;
    logic       next_bank_free;
    logic       issue_write;
    logic [1:0] issue_bank;
    logic       issue_half;
    logic [4:0] issue_column;
    logic       issue_last;
    logic       banks_idle;
    logic       start_burst;
    logic       column_issue;
    logic       last_column;
    logic       activate_issue;
    logic       refresh_issue;

    assign next_bank      = next_slot[1:0];
    assign next_bank_free = !bank_busy[next_bank] && bank_timer[next_bank] == 4'd0;

    always_comb begin
        banks_idle = 1'b1;
        for (int bank = 0; bank < 4; bank++)
            if (bank_busy[bank] || bank_timer[bank] != 4'd0) banks_idle = 1'b0;
    end

    assign start_burst = phase == RUN && !current_valid && next_valid && next_active
                      && next_rcd_timer == 2'd0
                      && (next_write ? write_turn_timer == 4'd0 : read_turn_timer == 4'd0);

    assign column_issue = start_burst || (current_valid && column_timer == 3'd0);
    assign last_column  = current_valid ? current_column == 5'd31 : 1'b0;

    assign activate_issue = phase == RUN && !column_issue && next_valid && !next_active
                         && next_bank_free && rrd_timer == 2'd0 && !refresh_pending;

    assign refresh_issue = phase == RUN && refresh_pending && !current_valid && !next_active
                        && banks_idle && !column_issue;

    assign request_ready = phase == RUN && !next_valid;
    assign write_ready   = (column_issue && issue_write) || write_words != 3'd0;

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always_comb begin
        if (start_burst) begin
            issue_write  = next_write;
            issue_bank   = next_slot[1:0];
            issue_half   = next_slot[2];
            issue_column = 5'd0;
            issue_last   = 1'b0;
        end else begin
            issue_write  = current_write;
            issue_bank   = current_bank;
            issue_half   = current_half;
            issue_column = current_column;
            issue_last   = last_column;
        end
    end

    always_ff @(posedge sdram_clk or negedge sdram_clr_n) begin
        if (!sdram_clr_n) begin
            phase            <= INIT_WAIT;
            init_count       <= 16'(INIT_CYCLES);
            init_refreshes   <= '0;
            current_valid    <= 1'b0;
            current_write    <= 1'b0;
            current_bank     <= '0;
            current_half     <= 1'b0;
            current_column   <= '0;
            column_timer     <= '0;
            next_valid       <= 1'b0;
            next_write       <= 1'b0;
            next_slot        <= '0;
            next_active      <= 1'b0;
            next_rcd_timer   <= '0;
            bank_busy        <= '0;
            for (int bank = 0; bank < 4; bank++) bank_timer[bank] <= '0;
            rrd_timer        <= '0;
            write_turn_timer <= '0;
            read_turn_timer  <= '0;
            write_words      <= '0;
            read_words       <= '0;
            read_pipe        <= '0;
            refresh_timer    <= 10'(REFRESH_INTERVAL - 1);
            refresh_pending  <= 1'b0;
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;
            sdram_ba         <= '0;
            sdram_a          <= '0;
            sdram_dq_out     <= '0;
            sdram_dq_oe      <= 1'b0;
            sdram_dqm        <= 4'hF;
            read_data        <= '0;
            read_valid       <= 1'b0;
        end else if (sdram_rst_n) begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_NOP;

            // Timers
            for (int bank = 0; bank < 4; bank++)
                if (bank_timer[bank] != 4'd0) bank_timer[bank] <= bank_timer[bank] - 1'b1;
            if (rrd_timer        != 2'd0) rrd_timer        <= rrd_timer - 1'b1;
            if (next_rcd_timer   != 2'd0) next_rcd_timer   <= next_rcd_timer - 1'b1;
            if (write_turn_timer != 4'd0) write_turn_timer <= write_turn_timer - 1'b1;
            if (read_turn_timer  != 4'd0) read_turn_timer  <= read_turn_timer - 1'b1;
            if (column_timer     != 3'd0) column_timer     <= column_timer - 1'b1;

            // Power-up sequence
            case (phase)
                INIT_WAIT: begin
                    if (init_count != 16'd0) begin
                        init_count <= init_count - 1'b1;
                    end else begin
                        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_PRECHARGE;
                        sdram_a[10] <= 1'b1;
                        init_count  <= 16'(T_RP - 1);
                        phase       <= INIT_PRECHARGE;
                    end
                end
                INIT_PRECHARGE, INIT_REFRESH: begin
                    if (init_count != 16'd0) begin
                        init_count <= init_count - 1'b1;
                    end else if (init_refreshes != 4'(INIT_REFRESHES)) begin
                        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
                        init_refreshes <= init_refreshes + 1'b1;
                        init_count     <= 16'(T_RFC - 1);
                        phase          <= INIT_REFRESH;
                    end else begin
                        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_MODE;
                        sdram_ba   <= '0;
                        sdram_a    <= MODE_WORD;
                        init_count <= 16'(T_MRD - 1);
                        phase      <= INIT_MODE;
                    end
                end
                INIT_MODE: begin
                    if (init_count != 16'd0) begin
                        init_count <= init_count - 1'b1;
                    end else begin
                        sdram_dqm <= 4'h0;
                        phase     <= RUN;
                    end
                end
                default: ;
            endcase

            // Requests come on a free-running interval, so a refresh delayed
            // behind a burst does not lower the average rate
            if (phase == RUN) begin
                if (refresh_timer == 10'd0) begin
                    refresh_timer   <= 10'(REFRESH_INTERVAL - 1);
                    refresh_pending <= 1'b1;
                end else begin
                    refresh_timer <= refresh_timer - 1'b1;
                end
            end

            // Request acceptance
            if (request_valid && request_ready) begin
                next_valid  <= 1'b1;
                next_write  <= request_write;
                next_slot   <= request_slot;
                next_active <= 1'b0;
            end

            // Activate the next slot behind the current burst
            if (activate_issue) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_ACTIVATE;
                sdram_ba                <= next_bank;
                sdram_a                 <= next_slot[15:3];
                next_active             <= 1'b1;
                next_rcd_timer          <= 2'(T_RCD - 1);
                rrd_timer               <= 2'(T_RRD - 1);
                bank_busy[next_bank]    <= 1'b1;
            end

            // Refresh with every bank precharged
            if (refresh_issue) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_REFRESH;
                refresh_pending <= 1'b0;
                for (int bank = 0; bank < 4; bank++) bank_timer[bank] <= 4'(T_RFC - 1);
            end

            // Column commands, eight words each, auto precharge on the last
            if (start_burst) begin
                current_valid <= 1'b1;
                current_write <= next_write;
                current_bank  <= next_slot[1:0];
                current_half  <= next_slot[2];
                next_valid    <= 1'b0;
                next_active   <= 1'b0;
            end

            if (column_issue) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <=
                    issue_write ? COMMAND_WRITE : COMMAND_READ;
                sdram_ba       <= issue_bank;
                sdram_a        <= {2'b00, issue_last, 1'b0, issue_half, issue_column, 3'b000};
                current_column <= issue_column + 1'b1;
                column_timer   <= 3'(BURST - 1);
                if (issue_write) write_words <= 3'(BURST - 1);
                else             read_words  <= 3'(BURST - 1);

                if (issue_last) begin
                    current_valid          <= 1'b0;
                    bank_busy[issue_bank]  <= 1'b0;
                    bank_timer[issue_bank] <= issue_write ? 4'(WRITE_RECOVERY) : 4'(READ_RECOVERY);
                    write_turn_timer       <= issue_write ? 4'(SAME_SPACING) : 4'(WRITE_AFTER_READ);
                    read_turn_timer        <= issue_write ? 4'(SAME_SPACING) : 4'(READ_AFTER_READ);
                end
            end else begin
                if (write_words != 3'd0) write_words <= write_words - 1'b1;
                if (read_words  != 3'd0) read_words  <= read_words - 1'b1;
            end

            // Write data leaves with its command, read data returns CAS
            // latency plus one cycle after the command leaves the register
            sdram_dq_oe  <= write_ready;
            sdram_dq_out <= write_data;

            read_pipe  <= {read_pipe[CAS_LATENCY-1:0],
                           (column_issue && !issue_write) || read_words != 3'd0};
            read_valid <= read_pipe[CAS_LATENCY];
            read_data  <= sdram_dq_in;
        end
    end

endmodule
