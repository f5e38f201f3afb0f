// ============================================================================
// trc_encoder.sv
// Delta and context encoder of merged events
// ============================================================================

module trc_encoder
    import trc_encoder_pkg::*;
#(
    parameter int BUFFER_LOG2 = 11
) (
    input  logic        clk,
    input  logic        clr_n,
    input  logic        rst_in_n,

    // The next event taken from the tree is a key event
    input  logic        restart = 1'b0,

    // Root of the merge tree
    input  logic        tree_valid,
    output logic        tree_ready,
    input  logic [63:0] tree_data,
    input  logic        tree_last,
    input  logic        tree_parity_error,

    // Byte beats to the slot builder
    output logic        byte_valid,
    input  logic        byte_ready,
    output logic [63:0] byte_data,
    output logic [3:0]  byte_count,
    output logic        byte_start,
    output logic        logged_valid,
    output logic [4:0]  logged_lane
);

    // Final reset stage
    logic rst_n;

    trc_reset_stage reset_stage (
        .clk      (clk),
        .clr_n    (clr_n),
        .rst_in_n (rst_in_n),
        .rst_n    (rst_n)
    );

    // ========================================================================
    // Ingest
    // ========================================================================
    logic                   buffer_write;
    logic [BUFFER_LOG2-1:0] buffer_write_address;
    logic [67:0]            buffer_write_data;
    logic [BUFFER_LOG2:0]   release_pointer;

    logic                   descriptor_write, descriptor_valid, descriptor_read;
    event_descriptor_t      descriptor_in, descriptor_out;
    logic [5:0]             descriptor_used;

    trc_encoder_ingest #(.BUFFER_LOG2(BUFFER_LOG2)) ingest (
        .clk               (clk),
        .clr_n             (clr_n),
        .rst_n             (rst_n),
        .restart           (restart),
        .tree_valid        (tree_valid),
        .tree_ready        (tree_ready),
        .tree_data         (tree_data),
        .tree_last         (tree_last),
        .tree_parity_error (tree_parity_error),
        .buffer_write      (buffer_write),
        .buffer_address    (buffer_write_address),
        .buffer_data       (buffer_write_data),
        .release_pointer   (release_pointer),
        .descriptor_write  (descriptor_write),
        .descriptor        (descriptor_in),
        .descriptor_used   (descriptor_used)
    );

    // ========================================================================
    // Event buffer and descriptor queue
    // ========================================================================
    logic [67:0]            buffer [1 << BUFFER_LOG2];
    logic                   buffer_read;
    logic [BUFFER_LOG2-1:0] buffer_read_address;
    logic [67:0]            buffer_q;

    always_ff @(posedge clk) begin
        if (buffer_write) buffer[buffer_write_address] <= buffer_write_data;
    end

    always_ff @(posedge clk) begin
        if (buffer_read) buffer_q <= buffer[buffer_read_address];
    end

    trc_small_fifo #(.WIDTH($bits(event_descriptor_t)), .DEPTH_LOG2(5)) descriptor_fifo (
        .clk         (clk),
        .clr_n       (clr_n),
        .rst_n       (rst_n),
        .flush       (1'b0),
        .write_valid (descriptor_write),
        .write_data  (descriptor_in),
        .read_valid  (descriptor_valid),
        .read_ready  (descriptor_read),
        .read_data   (descriptor_out),
        .used        (descriptor_used)
    );

    // ========================================================================
    // Emit
    // ========================================================================
    trc_encoder_emit #(.BUFFER_LOG2(BUFFER_LOG2)) emit (
        .clk              (clk),
        .clr_n            (clr_n),
        .rst_n            (rst_n),
        .descriptor_valid (descriptor_valid),
        .descriptor       (descriptor_out),
        .descriptor_read  (descriptor_read),
        .buffer_read      (buffer_read),
        .buffer_address   (buffer_read_address),
        .buffer_q         (buffer_q),
        .release_pointer  (release_pointer),
        .byte_valid       (byte_valid),
        .byte_ready       (byte_ready),
        .byte_data        (byte_data),
        .byte_count       (byte_count),
        .byte_start       (byte_start),
        .logged_valid     (logged_valid),
        .logged_lane      (logged_lane)
    );

endmodule
