// RGMII cell stand-in for out-of-context timing

// Out of context nextpnr cannot pack an ODDRX1F without its pad, so fabric
// registers take the place of the six cells and time the paths into them.
module otf_mac_rgmii (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic       enable,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  logic [7:0] data_cell;
  logic       control_cell;

  always_ff @(posedge clk) begin
    data_cell    <= data;
    control_cell <= enable;
  end

  assign rgmii_txc    = 1'b1;
  assign rgmii_txd    = data_cell[3:0] ^ data_cell[7:4];
  assign rgmii_tx_ctl = control_cell;

endmodule
