// RGMII transmit cells

module otf_mac_rgmii (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic       enable,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // Send the clock through the same cell type as the data, so that every pin
  // leaves its I/O cell on the same edge and the PHY adds the 2 ns delay
  ODDRX1F clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // Send TX_EN on the rising edge and TX_EN xor TX_ER, with TX_ER never set, on the falling edge
  ODDRX1F control (.SCLK(clk), .RST(1'b0), .D0(enable), .D1(enable), .Q(rgmii_tx_ctl));

  // Send the low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : lane
    ODDRX1F data_cell (.SCLK(clk), .RST(1'b0), .D0(data[i]), .D1(data[4 + i]), .Q(rgmii_txd[i]));
  end

endmodule
