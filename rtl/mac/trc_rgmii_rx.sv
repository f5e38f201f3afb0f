// ============================================================================
// trc_rgmii_rx.sv
// RGMII receive pins through IDDRX1F
// ============================================================================

module trc_rgmii_rx (
    input  logic       rx_clk,
    input  logic       rx_clr_n,
    input  logic       rx_rst_n,
    input  logic [3:0] rgmii_rxd,
    input  logic       rgmii_rx_ctl,

    output logic       rx_valid,
    output logic       rx_error,
    output logic [7:0] rx_byte
);

    logic [3:0] low_nibble, high_nibble;
    logic       control_rise, control_fall;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data_pin
        IDDRX1F data_ddr (
            .D    (rgmii_rxd[bit_index]),
            .SCLK (rx_clk),
            .RST  (!rx_rst_n),
            .Q0   (low_nibble[bit_index]),
            .Q1   (high_nibble[bit_index])
        );
    end

    IDDRX1F control_ddr (
        .D    (rgmii_rx_ctl),
        .SCLK (rx_clk),
        .RST  (!rx_rst_n),
        .Q0   (control_rise),
        .Q1   (control_fall)
    );

    // RX_CTL falling sample is RX_DV xor RX_ER
    always_ff @(posedge rx_clk or negedge rx_clr_n) begin
        if (!rx_clr_n) begin
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
            rx_byte  <= '0;
        end else if (rx_rst_n) begin
            rx_valid <= control_rise;
            rx_error <= control_rise ^ control_fall;
            rx_byte  <= {high_nibble, low_nibble};
        end
    end

endmodule
