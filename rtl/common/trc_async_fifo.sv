// ============================================================================
// trc_async_fifo.sv
// Dual-clock FIFO with Gray pointers
// ============================================================================

module trc_async_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    output logic [DEPTH_LOG2:0] write_used,

    input  logic             read_clk,
    input  logic             read_rst_n,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // Pointers
    logic [DEPTH_LOG2:0] write_pointer, read_pointer;
    logic [DEPTH_LOG2:0] read_pointer_at_write, write_pointer_at_read;

    trc_gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_to_write (
        .source_clk        (read_clk),
        .source_rst_n      (read_rst_n),
        .source_count      (read_pointer),
        .destination_clk   (write_clk),
        .destination_rst_n (write_rst_n),
        .destination_count (read_pointer_at_write)
    );

    trc_gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_to_read (
        .source_clk        (write_clk),
        .source_rst_n      (write_rst_n),
        .source_count      (write_pointer),
        .destination_clk   (read_clk),
        .destination_rst_n (read_rst_n),
        .destination_count (write_pointer_at_read)
    );

    // Write side
    assign write_used  = write_pointer - read_pointer_at_write;
    assign write_ready = write_rst_n && !write_used[DEPTH_LOG2];

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n)                    write_pointer <= '0;
        else if (write_valid && write_ready) write_pointer <= write_pointer + 1'b1;
    end

    // Read side
    // A fetched word waits in the RAM read register and reaches read_data
    // through one more register, because the RAM clock-to-output delay of
    // about 4.8 ns leaves too little of a 125 MHz cycle for logic behind it.
    logic [DEPTH_LOG2:0] fetch_pointer;
    logic                fetch;
    logic                ram_valid;
    logic                ram_moves;

    assign ram_moves = ram_valid && (!read_valid || read_ready);
    assign fetch     = (fetch_pointer != write_pointer_at_read) && (!ram_valid || ram_moves);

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

            PDPW16KD #(
                .DATA_WIDTH_W (36),
                .DATA_WIDTH_R (36),
                .REGMODE      ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .GSR          ("DISABLED")
            ) block (
                .DI0(write_slice[0]), .DI1(write_slice[1]), .DI2(write_slice[2]), .DI3(write_slice[3]),
                .DI4(write_slice[4]), .DI5(write_slice[5]), .DI6(write_slice[6]), .DI7(write_slice[7]),
                .DI8(write_slice[8]), .DI9(write_slice[9]), .DI10(write_slice[10]), .DI11(write_slice[11]),
                .DI12(write_slice[12]), .DI13(write_slice[13]), .DI14(write_slice[14]), .DI15(write_slice[15]),
                .DI16(write_slice[16]), .DI17(write_slice[17]), .DI18(write_slice[18]), .DI19(write_slice[19]),
                .DI20(write_slice[20]), .DI21(write_slice[21]), .DI22(write_slice[22]), .DI23(write_slice[23]),
                .DI24(write_slice[24]), .DI25(write_slice[25]), .DI26(write_slice[26]), .DI27(write_slice[27]),
                .DI28(write_slice[28]), .DI29(write_slice[29]), .DI30(write_slice[30]), .DI31(write_slice[31]),
                .DI32(write_slice[32]), .DI33(write_slice[33]), .DI34(write_slice[34]), .DI35(write_slice[35]),
                .ADW0(write_pointer[0]), .ADW1(write_pointer[1]), .ADW2(write_pointer[2]), .ADW3(write_pointer[3]),
                .ADW4(write_pointer[4]), .ADW5(write_pointer[5]), .ADW6(write_pointer[6]), .ADW7(write_pointer[7]),
                .ADW8(write_pointer[8]),
                .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
                .CEW(write_valid && write_ready),
                .CLKW(write_clk),
                .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
                .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0),
                .ADR4(1'b0), .ADR5(fetch_pointer[0]), .ADR6(fetch_pointer[1]), .ADR7(fetch_pointer[2]),
                .ADR8(fetch_pointer[3]), .ADR9(fetch_pointer[4]), .ADR10(fetch_pointer[5]), .ADR11(fetch_pointer[6]),
                .ADR12(fetch_pointer[7]), .ADR13(fetch_pointer[8]),
                .CER(fetch),
                .OCER(ram_moves),
                .CLKR(read_clk),
                .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
                .RST(1'b0),
                .DO0(read_slice[0]), .DO1(read_slice[1]), .DO2(read_slice[2]), .DO3(read_slice[3]),
                .DO4(read_slice[4]), .DO5(read_slice[5]), .DO6(read_slice[6]), .DO7(read_slice[7]),
                .DO8(read_slice[8]), .DO9(read_slice[9]), .DO10(read_slice[10]), .DO11(read_slice[11]),
                .DO12(read_slice[12]), .DO13(read_slice[13]), .DO14(read_slice[14]), .DO15(read_slice[15]),
                .DO16(read_slice[16]), .DO17(read_slice[17]), .DO18(read_slice[18]), .DO19(read_slice[19]),
                .DO20(read_slice[20]), .DO21(read_slice[21]), .DO22(read_slice[22]), .DO23(read_slice[23]),
                .DO24(read_slice[24]), .DO25(read_slice[25]), .DO26(read_slice[26]), .DO27(read_slice[27]),
                .DO28(read_slice[28]), .DO29(read_slice[29]), .DO30(read_slice[30]), .DO31(read_slice[31]),
                .DO32(read_slice[32]), .DO33(read_slice[33]), .DO34(read_slice[34]), .DO35(read_slice[35])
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
            if (fetch) ram_data <= memory[fetch_pointer[DEPTH_LOG2-1:0]];
        end

        always_ff @(posedge read_clk) begin
            if (ram_moves) read_data <= ram_data;
        end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            fetch_pointer <= '0;
            read_pointer  <= '0;
            ram_valid     <= 1'b0;
            read_valid    <= 1'b0;
        end else begin
            if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
            if (read_valid && read_ready) read_pointer <= read_pointer + 1'b1;

            if (fetch)          ram_valid <= 1'b1;
            else if (ram_moves) ram_valid <= 1'b0;

            if (ram_moves)       read_valid <= 1'b1;
            else if (read_ready) read_valid <= 1'b0;
        end
    end

endmodule
