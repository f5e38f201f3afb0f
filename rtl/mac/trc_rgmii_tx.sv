// ============================================================================
// trc_rgmii_tx.sv
// RGMII transmit pins through ODDRX1F
// ============================================================================

module trc_rgmii_tx (
    input  logic       tx_clk,
    input  logic       tx_clk_90,
    input  logic       tx_clr_n,
    input  logic       tx_rst_n,
    input  logic       tx_enable,
    input  logic [7:0] tx_byte,

    output logic       rgmii_txc,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl
);

    // Registered so that the DDR cells see flop outputs only
    logic       enable_q;
    logic [7:0] byte_q;

    always_ff @(posedge tx_clk or negedge tx_clr_n) begin
        if (!tx_clr_n) begin
            enable_q <= 1'b0;
            byte_q   <= '0;
        end else if (tx_rst_n) begin
            enable_q <= tx_enable;
            byte_q   <= tx_enable ? tx_byte : 8'h00;
        end
    end

    // Data, low nibble on the rising edge
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_pin
        ODDRX1F data_ddr (
            .SCLK (tx_clk),
            .RST  (!tx_rst_n),
            .D0   (byte_q[bit_index]),
            .D1   (byte_q[bit_index+4]),
            .Q    (rgmii_txd[bit_index])
        );
    end

    // TX_CTL carries TX_EN, then TX_EN xor TX_ER with TX_ER never set
    ODDRX1F control_ddr (
        .SCLK (tx_clk),
        .RST  (!tx_rst_n),
        .D0   (enable_q),
        .D1   (enable_q),
        .Q    (rgmii_tx_ctl)
    );

    // TXC from the 90 degree clock through the same cell type, so that the
    // clock edge sits in the middle of each data half cycle.
    ODDRX1F clock_ddr (
        .SCLK (tx_clk_90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
