// ============================================================================
// trc_board.sv
// PHY reset timer, reload pulse and LEDs
// ============================================================================

module trc_board #(
    parameter int PHY_RESET_CYCLES = 750_000,
    parameter int RELOAD_CYCLES    = 75,
    parameter int BLINK_BIT        = 25
) (
    input  logic       core_clk,
    input  logic       core_clr_n,
    input  logic       core_rst_in_n,

    input  logic       reload_request,
    input  logic       plls_locked,
    input  logic [1:0] link_present,
    input  logic       rx_clock_present,
    input  logic [3:0] xoff,

    output logic       phy_reset_active,
    output logic       phy_reset_n,
    output logic       reload_active,
    output logic [5:0] led
);

    // Final reset stage
    logic core_rst_n;

    trc_reset_stage core_reset_stage (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_in_n (core_rst_in_n),
        .rst_n    (core_rst_n)
    );

    // PHY reset, 10 ms after core reset
    localparam int PHY_WIDTH = $clog2(PHY_RESET_CYCLES + 1);

    logic [PHY_WIDTH-1:0] phy_count;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            phy_count        <= '0;
            phy_reset_active <= 1'b1;
        end else if (core_rst_n) begin
            if (phy_reset_active) begin
                phy_count        <= phy_count + 1'b1;
                phy_reset_active <= phy_count != PHY_WIDTH'(PHY_RESET_CYCLES - 1);
            end
        end
    end

    assign phy_reset_n = !phy_reset_active;

    // PROGRAMN pulse, 1 us
    localparam int RELOAD_WIDTH = $clog2(RELOAD_CYCLES + 1);

    logic [RELOAD_WIDTH-1:0] reload_count;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            reload_count  <= '0;
            reload_active <= 1'b0;
        end else if (core_rst_n) begin
            if (reload_active) begin
                reload_count  <= reload_count + 1'b1;
                reload_active <= reload_count != RELOAD_WIDTH'(RELOAD_CYCLES - 1);
            end else if (reload_request) begin
                reload_count  <= '0;
                reload_active <= 1'b1;
            end
        end
    end

    // LEDs
    logic [BLINK_BIT:0] blink;
    logic [3:0]         xoff_sync;

    trc_sync #(.WIDTH(4)) xoff_crossing (
        .clk      (core_clk),
        .clr_n    (core_clr_n),
        .rst_n    (core_rst_n),
        .async_in (xoff),
        .sync_out (xoff_sync)
    );

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            blink <= '0;
            led   <= '0;
        end else if (core_rst_n) begin
            blink <= blink + 1'b1;
            led   <= {|xoff_sync, rx_clock_present, link_present, plls_locked, blink[BLINK_BIT]};
        end
    end

endmodule
