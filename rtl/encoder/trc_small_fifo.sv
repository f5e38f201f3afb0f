// ============================================================================
// trc_small_fifo.sv
// Single-clock first-word-fall-through FIFO in block RAM
// ============================================================================

// The writer must hold a credit for every write, because a write into a full
// FIFO is not refused.
module trc_small_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic                clk,
    input  logic                clr_n,
    input  logic                rst_n,
    input  logic                flush,
    input  logic                write_valid,
    input  logic [WIDTH-1:0]    write_data,
    output logic                read_valid,
    input  logic                read_ready,
    output logic [WIDTH-1:0]    read_data,
    output logic [DEPTH_LOG2:0] used
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [DEPTH_LOG2:0] write_pointer, read_pointer, read_step, read_next;
    logic                take, head_write, tail_write;

    // ========================================================================
    // Pointers
    // ========================================================================
    assign used       = write_pointer - read_pointer;
    assign read_valid = (used != '0);
    assign take       = rst_n && !flush && read_valid && read_ready;
    assign read_step  = read_pointer + 1'b1;
    assign read_next  = take ? read_step : read_pointer;

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else if (rst_n) begin
            if (flush) begin
                write_pointer <= '0;
                read_pointer  <= '0;
            end else begin
                if (write_valid) write_pointer <= write_pointer + 1'b1;
                read_pointer <= read_next;
            end
        end
    end

    // ========================================================================
    // Storage
    // ========================================================================
    // The read register of port A is the head. Port A reads the next head
    // in every cycle, and a write that becomes the head at once goes through
    // port A in write-through mode instead of port B, so the head needs no
    // bypass multiplexer. Such a write always lands on the next head's
    // address. The ports never meet on one word, because port B writes the
    // head's place only into a full FIFO. The head write is decoded from
    // the fill, not from read_next, to keep read_ready off the carry chain.
    localparam int SLICES = (WIDTH + 17) / 18;

    assign head_write = write_valid && (take ? used == 1 : used == '0);
    assign tail_write = write_valid && !head_write;

    for (genvar slice = 0; slice < SLICES; slice++) begin : slices
        localparam int LOW  = slice * 18;
        localparam int BITS = (slice == SLICES - 1) ? WIDTH - LOW : 18;

        trc_fifo_ram #(.WIDTH(BITS)) block (
            .clk          (clk),
            .head_write   (head_write),
            .head_address (10'(read_next[DEPTH_LOG2-1:0])),
            .head_data    (read_data[LOW +: BITS]),
            .tail_write   (tail_write),
            .tail_address (10'(write_pointer[DEPTH_LOG2-1:0])),
            .write_data   (write_data[LOW +: BITS])
        );
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!flush && write_valid && used == DEPTH[DEPTH_LOG2:0] && !(read_ready && rst_n))
            $error("trc_small_fifo: write into a full FIFO");
    end
`endif

endmodule
