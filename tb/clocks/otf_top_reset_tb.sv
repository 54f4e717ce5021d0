// Top-level reset testbench
`timescale 1ps/1ps

module otf_top_reset_tb;

  logic bx_clk = 1'b0, osc_clk = 1'b0, usb_clk = 1'b0;
  logic bx_enable = 1'b1;
  wire  [7:0] usb_data;
  wire        mdio;
  logic [7:0] out_tx;
  logic usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  logic [3:0] rgmii_txd;

  otf_top #(
    .TRIPLETS(1), .STEADY(256), .LOCK_HOLD(128), .PLL_TIMEOUT(4096), .PLL_RESET(64), .LINK_WAIT(512)
  ) dut (
    .bx_clk, .l1a(1'b0), .orbit(1'b0),
    .link0_rx(8'd0), .link1_rx(8'd0), .link2_rx(8'd0), .link3_rx(8'd0), .out_tx,
    .osc_clk, .usb_clk, .usb_data, .usb_rxf_n(1'b1), .usb_txe_n(1'b1),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .mdc, .mdio, .phy_reset_n
  );

  always #12500 if (bx_enable) bx_clk = !bx_clk;
  always #4000 osc_clk = !osc_clk;
  always #8333 usb_clk = !usb_clk;

  int errors = 0;

  task automatic expect_resets(input logic value, input string when);
    logic [5:0] resets;
    resets = {dut.out_rst, dut.link_rst, dut.engine_rst};
    if (resets !== {6{value}}) begin
      errors++;
      $display("FAIL at %0t ps: domain resets %b %s", $time, resets, when);
    end else begin
      $display("  domain resets %b %s", resets, when);
    end
  endtask

  initial begin
    $display("otf_top_reset_tb: start");

    // Come out of configuration
    #1000;
    expect_resets(1'b1, "at configuration");
    #20_000_000;
    expect_resets(1'b0, "after lock");
    if (dut.bridge_rst !== 1'b0) begin errors++; $display("FAIL: bridge still in reset"); end
    if ({rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, phy_reset_n} !== 8'd0 || mdio !== 1'bz) begin
      errors++;
      $display("FAIL: idle ports not at their idle values");
    end

    // Hold every domain while bx_clk is missing
    bx_enable = 1'b0;
    #2_000_000;
    expect_resets(1'b1, "without bx_clk");
    bx_enable = 1'b1;
    #20_000_000;
    expect_resets(1'b0, "after bx_clk returns");

    // Reset one link alone with a host pulse
    force dut.reset_request = 6'b000100;
    #20_000;
    release dut.reset_request;
    #10;
`ifdef PLANT_ERROR
    if ({dut.out_rst, dut.link_rst, dut.engine_rst} !== 6'b001000) begin
`else
    if ({dut.out_rst, dut.link_rst, dut.engine_rst} !== 6'b000100) begin
`endif
      errors++;
      $display("FAIL: host reset of link 1 gave %b", {dut.out_rst, dut.link_rst, dut.engine_rst});
    end else begin
      $display("  host reset of link 1 alone");
    end
    #1_000_000;
    expect_resets(1'b0, "after the host pulse");

    if (errors == 0) $display("otf_top_reset_tb: PASS");
    else $display("otf_top_reset_tb: FAIL with %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
