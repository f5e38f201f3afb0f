// ============================================================================
// trc_handshake.sv
// Four-phase request and acknowledge data crossing
// ============================================================================

module trc_handshake #(
    parameter int WIDTH             = 32,
    parameter bit SOURCE_SYNC_RESET = 1'b0,
    parameter bit EVENT_ONLY        = 1'b0,
    parameter bit DATA_CLEAR        = 1'b1
) (
    input  logic             source_clk,
    // Unused where the source resets synchronously
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             source_clr_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             source_rst_n,
    input  logic             source_valid,
    output logic             source_ready,
    // Unused in an event-only crossing
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] source_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic             destination_clk,
    input  logic             destination_clr_n,
    input  logic             destination_rst_n,
    output logic             destination_valid,
    output logic [WIDTH-1:0] destination_data
);

    // Held and destination data without a clear are loaded in groups of
    // LOAD_GROUP bits, each on an enable of its own
    localparam int LOAD_GROUP = 16;
    localparam int LOADS      = (WIDTH + LOAD_GROUP - 1) / LOAD_GROUP;

    logic request, acknowledge_at_source;
    logic request_at_destination, acknowledge;
    // Constant in an event-only crossing
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] held;
    /* verilator lint_on UNUSEDSIGNAL */

    trc_sync #(.RESET(!SOURCE_SYNC_RESET)) ack_sync (
        .clk(source_clk), .clr_n(source_clr_n), .rst_n(source_rst_n),
        .async_in(acknowledge), .sync_out(acknowledge_at_source)
    );

    trc_sync request_sync (
        .clk(destination_clk), .clr_n(destination_clr_n), .rst_n(destination_rst_n),
        .async_in(request), .sync_out(request_at_destination)
    );

    // Source side
    logic idle;

    assign source_ready = source_rst_n && idle && !acknowledge_at_source;

    if (SOURCE_SYNC_RESET) begin : source_sync_reset
        // The request is reset on the source clock, so the source takes no
        // LSR net of its own, and the held data needs no reset, because the
        // destination takes it only on a request. The acknowledge flops
        // have no reset, so the source must stay in reset for two cycles
        // after the destination's reset has cleared the acknowledge.
        always_ff @(posedge source_clk) begin
            if (!source_rst_n)                      request <= 1'b0;
            else if (source_valid && source_ready) request <= 1'b1;
            else if (acknowledge_at_source)         request <= 1'b0;
        end
    end else begin : source_clear
        always_ff @(posedge source_clk or negedge source_clr_n) begin
            if (!source_clr_n) begin
                request <= 1'b0;
            end else if (source_rst_n) begin
                if (source_valid && source_ready) request <= 1'b1;
                else if (acknowledge_at_source)    request <= 1'b0;
            end
        end
    end

    // Held data
    // An event-only crossing keeps no data register on either side, so the
    // crossing list shows its request and acknowledge alone.
    if (EVENT_ONLY) begin : no_data
        assign held = '0;
        assign idle = !request;
    end else if (SOURCE_SYNC_RESET) begin : held_free
        assign idle = !request;

        always_ff @(posedge source_clk) begin
            if (source_valid && source_ready) held <= source_data;
        end
    end else if (!DATA_CLEAR) begin : held_open
        // Without a clear the held data follows the source whenever no
        // request is out, and so takes the accepted word on the edge that
        // raises the request. It stands still while the source is in reset,
        // because a destination that sampled the request just before that
        // reset can still load it before its own clear arrives.
        //
        // The held word is placed beside the destination logic that reads
        // it, so each group of LOAD_GROUP bits has an enable of its own,
        // placed beside its bits: the AND of a kept copy of the inverse
        // request and the source hold. The copy is loaded from the next
        // request, one LUT after the source's valid, and has no clear.
        // While the source is in reset the hold keeps the enable low, and on
        // the release edge the request is still cleared, so the copy is high
        // from then on. Each enable therefore equals !request && source_rst_n
        // at every edge, provided that source_clr_n is never low while
        // source_rst_n is high, which the check below asserts. A route to
        // the held bits thus ends at a copy or leaves the source hold, a
        // flip-flop, with one LUT after it, where one enable net reached
        // every held bit before.
        logic request_next;

        // With the source released, idle is the inverse of the request, so
        // source_valid && source_ready || request && !acknowledge_at_source
        // reduces to the four inputs below.
        assign request_next = source_rst_n ? !acknowledge_at_source && (source_valid || request) : request;

        for (genvar group = 0; group < LOADS; group++) begin : held_group
            localparam int LOW  = group * LOAD_GROUP;
            localparam int HIGH = (LOW + LOAD_GROUP < WIDTH ? LOW + LOAD_GROUP : WIDTH) - 1;

            (* keep *) logic open_copy;
            logic            load;

            (* keep *)
            always_ff @(posedge source_clk) begin
                open_copy <= !request_next;
            end

            assign load = open_copy && source_rst_n;

            always_ff @(posedge source_clk) begin
                if (load) held[HIGH:LOW] <= source_data[HIGH:LOW];
            end

`ifndef SYNTHESIS
            always @(posedge source_clk)
                if (load != (!request && source_rst_n))
                    $error("trc_handshake: the held data enable differs from !request && source_rst_n");
`endif
        end

        // The ready reads idle, a registered inverse of the request, rather
        // than the request itself, so that it shares no LUT with the
        // enable.
        always_ff @(posedge source_clk or negedge source_clr_n) begin
            if (!source_clr_n) begin
                idle <= 1'b1;
            end else if (source_rst_n) begin
                if (source_valid && source_ready) idle <= 1'b0;
                else if (acknowledge_at_source)    idle <= 1'b1;
            end
        end

`ifndef SYNTHESIS
        always @(posedge source_clk) begin
            if (source_rst_n && idle == request)
                $error("trc_handshake: idle differs from the inverse of the request");
            if (source_rst_n && !source_clr_n)
                $error("trc_handshake: source_clr_n is low while source_rst_n is high");
        end
`endif
    end else begin : held_clear
        assign idle = !request;

        always_ff @(posedge source_clk or negedge source_clr_n) begin
            if (!source_clr_n)                                    held <= '0;
            else if (source_rst_n && source_valid && source_ready) held <= source_data;
        end
    end

    // Destination side, data is stable while request is high
    always_ff @(posedge destination_clk or negedge destination_clr_n) begin
        if (!destination_clr_n) begin
            acknowledge       <= 1'b0;
            destination_valid <= 1'b0;
        end else if (destination_rst_n) begin
            destination_valid <= request_at_destination && !acknowledge;
            acknowledge <= request_at_destination;
        end
    end

    if (EVENT_ONLY) begin : no_data_out
        assign destination_data = '0;
    end else if (!DATA_CLEAR) begin : data_open
        // The request synchronizer is cleared and held with this side, so
        // the load never fires in reset and needs no hold term.
        //
        // Each group of LOAD_GROUP bits loads on an enable of its own, from
        // the request and a kept copy of the acknowledge, so that no enable
        // net has the fan-out of the whole word. Each copy has the clear,
        // hold and input of the acknowledge, so it equals it at every edge.
        for (genvar group = 0; group < LOADS; group++) begin : data_group
            localparam int LOW  = group * LOAD_GROUP;
            localparam int HIGH = (LOW + LOAD_GROUP < WIDTH ? LOW + LOAD_GROUP : WIDTH) - 1;

            (* keep *) logic acknowledge_copy;

            (* keep *)
            always_ff @(posedge destination_clk or negedge destination_clr_n) begin
                if (!destination_clr_n)     acknowledge_copy <= 1'b0;
                else if (destination_rst_n) acknowledge_copy <= request_at_destination;
            end

            always_ff @(posedge destination_clk) begin
                if (request_at_destination && !acknowledge_copy) destination_data[HIGH:LOW] <= held[HIGH:LOW];
            end

`ifndef SYNTHESIS
            always @(posedge destination_clk)
                if (acknowledge_copy != acknowledge)
                    $error("trc_handshake: an acknowledge copy differs from the acknowledge");
`endif
        end
    end else begin : data_out
        always_ff @(posedge destination_clk or negedge destination_clr_n) begin
            if (!destination_clr_n)                                               destination_data <= '0;
            else if (destination_rst_n && request_at_destination && !acknowledge) destination_data <= held;
        end
    end

endmodule
