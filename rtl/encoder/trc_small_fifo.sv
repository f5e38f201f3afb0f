// ============================================================================
// trc_small_fifo.sv
// Single-clock FIFO in distributed RAM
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

    logic [WIDTH-1:0]    memory [DEPTH];
    logic [DEPTH_LOG2:0] write_pointer, read_pointer;

    always_ff @(posedge clk) begin
        if (write_valid) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge clk or negedge clr_n) begin
        if (!clr_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else if (rst_n) begin
            if (flush) begin
                write_pointer <= '0;
                read_pointer  <= '0;
            end else begin
                if (write_valid)               write_pointer <= write_pointer + 1'b1;
                if (read_valid && read_ready)  read_pointer  <= read_pointer + 1'b1;
            end
        end
    end

    assign used       = write_pointer - read_pointer;
    assign read_valid = (used != '0);
    assign read_data  = memory[read_pointer[DEPTH_LOG2-1:0]];

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!flush && write_valid && used == DEPTH[DEPTH_LOG2:0] && !read_ready)
            $error("trc_small_fifo: write into a full FIFO");
    end
`endif

endmodule
