// ============================================================================
// trc_async_fifo.sv
// Dual-clock FIFO with Gray pointers
// ============================================================================

module trc_async_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 9,
    parameter bit COMMIT     = 1'b0
) (
    input  logic             write_clk,
    input  logic             write_clr_n,
    input  logic             write_rst_n,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    output logic [DEPTH_LOG2:0] write_used,
    // Used only with COMMIT
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             write_commit,
    input  logic             write_abort,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic             read_clk,
    input  logic             read_clr_n,
    input  logic             read_rst_n,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data,
    output logic [DEPTH_LOG2:0] read_written
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // Pointers
    logic [DEPTH_LOG2:0] write_pointer, read_pointer;
    logic [DEPTH_LOG2:0] read_pointer_at_write, write_pointer_at_read;

    trc_gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_to_write (
        .source_clk        (read_clk),
        .source_clr_n      (read_clr_n),
        .source_rst_n      (read_rst_n),
        .source_count      (read_pointer),
        .destination_clk   (write_clk),
        .destination_clr_n (write_clr_n),
        .destination_rst_n (write_rst_n),
        .destination_count (read_pointer_at_write)
    );

    // Write side
    logic [DEPTH_LOG2:0] write_restart;

    assign write_used  = write_pointer - read_pointer_at_write;
    assign write_ready = write_rst_n && !write_used[DEPTH_LOG2];

    always_ff @(posedge write_clk or negedge write_clr_n) begin
        if (!write_clr_n)                        write_pointer <= '0;
        else if (write_rst_n) begin
            if (COMMIT && write_abort)           write_pointer <= write_restart;
            else if (write_valid && write_ready) write_pointer <= write_pointer + 1'b1;
        end
    end

    // Write pointer to the read side
    // With COMMIT the read side sees the words up to the last commit only,
    // and an abort returns the write pointer there, so the reader never sees
    // a datagram that the writer gave up. The committed pointer moves by a
    // whole datagram at once, which a Gray count can not carry, so it crosses
    // in a handshake that repeats without pause.
    if (COMMIT) begin : whole
        logic [DEPTH_LOG2:0] committed;
        /* verilator lint_off UNUSEDSIGNAL */
        logic                commit_taken, commit_arrived;  // always requesting
        /* verilator lint_on UNUSEDSIGNAL */

        always_ff @(posedge write_clk or negedge write_clr_n) begin
            if (!write_clr_n)                     committed <= '0;
            else if (write_rst_n && write_commit) committed <= write_pointer;
        end

        assign write_restart = write_commit ? write_pointer : committed;

        trc_handshake #(.WIDTH(DEPTH_LOG2 + 1)) commit_to_read (
            .source_clk        (write_clk),
            .source_clr_n      (write_clr_n),
            .source_rst_n      (write_rst_n),
            .source_valid      (1'b1),
            .source_ready      (commit_taken),
            .source_data       (committed),
            .destination_clk   (read_clk),
            .destination_clr_n (read_clr_n),
            .destination_rst_n (read_rst_n),
            .destination_valid (commit_arrived),
            .destination_data  (write_pointer_at_read)
        );
    end else begin : counted
        assign write_restart = write_pointer;

        trc_gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_to_read (
            .source_clk        (write_clk),
            .source_clr_n      (write_clr_n),
            .source_rst_n      (write_rst_n),
            .source_count      (write_pointer),
            .destination_clk   (read_clk),
            .destination_clr_n (read_clr_n),
            .destination_rst_n (read_rst_n),
            .destination_count (write_pointer_at_read)
        );
    end

    // Read side
    assign read_written = write_pointer_at_read;

    // A fetched word waits in the RAM read register and reaches read_data
    // through one more register, because the RAM clock-to-output delay of
    // about 4.8 ns leaves too little of a 125 MHz cycle for logic behind it.
    logic [DEPTH_LOG2:0] fetch_pointer;
    logic                fetch;
    logic                ram_valid;
    logic                ram_moves;
    logic                ram_free;

    assign ram_moves = ram_valid && (!read_valid || read_ready);
    assign ram_free  = !ram_valid || ram_moves;
    assign fetch     = ram_free && (fetch_pointer != write_pointer_at_read);

    // The RAM reads its next row whenever the read register is free, also
    // before that row has been written, so the pointer compare stays off the
    // block RAM clock enable. Such a read lands in a register that ram_valid
    // marks empty, and the row is read again once its pointer has crossed.

    // With TRC_RAM_PRIMITIVES defined, synthesis takes that register from
    // the block RAM itself (REGMODE OUTREG), which inference can not do, and
    // the word leaves the RAM 0.8 ns after the clock. Simulation and the
    // crossing check read the inferred code, which matches it in every cycle.
`ifdef TRC_RAM_PRIMITIVES
    localparam bit PRIMITIVE = DEPTH_LOG2 == 9;

    if (PRIMITIVE) begin : block_ram
        localparam int SLICES = (WIDTH + 35) / 36;

        logic [36*SLICES-1:0] write_wide, read_wide;

        assign write_wide = (36*SLICES)'(write_data);
        assign read_data  = read_wide[WIDTH-1:0];

        for (genvar slice = 0; slice < SLICES; slice++) begin : ram
            logic [35:0] write_slice, read_slice;

            assign write_slice = write_wide[36*slice +: 36];
            assign read_wide[36*slice +: 36] = read_slice;

            trc_block_ram block (
                .write_clk     (write_clk),
                .write_enable  (write_valid && write_ready),
                .write_address (write_pointer[8:0]),
                .write_data    (write_slice),
                .read_clk      (read_clk),
                .read_enable   (ram_free),
                .output_enable (ram_moves),
                .read_address  (fetch_pointer[8:0]),
                .read_data     (read_slice)
            );
        end
    end
`else
    localparam bit PRIMITIVE = 1'b0;
`endif

    if (!PRIMITIVE) begin : inferred
        logic [WIDTH-1:0] memory [DEPTH];
        logic [WIDTH-1:0] ram_data;

        always_ff @(posedge write_clk) begin
            if (write_valid && write_ready)
                memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
        end

        always_ff @(posedge read_clk) begin
            if (ram_free) ram_data <= memory[fetch_pointer[DEPTH_LOG2-1:0]];
        end

        always_ff @(posedge read_clk) begin
            if (ram_moves) read_data <= ram_data;
        end
    end

    always_ff @(posedge read_clk or negedge read_clr_n) begin
        if (!read_clr_n) begin
            fetch_pointer <= '0;
            read_pointer  <= '0;
            ram_valid     <= 1'b0;
            read_valid    <= 1'b0;
        end else if (read_rst_n) begin
            if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
            if (read_valid && read_ready) read_pointer <= read_pointer + 1'b1;

            if (fetch)          ram_valid <= 1'b1;
            else if (ram_moves) ram_valid <= 1'b0;

            if (ram_moves)       read_valid <= 1'b1;
            else if (read_ready) read_valid <= 1'b0;
        end
    end

endmodule
