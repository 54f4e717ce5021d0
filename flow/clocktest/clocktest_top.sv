// Clock structure test

module clocktest_top (
  input  logic       bx_clk,
  input  logic       osc_clk,
  input  logic [1:0] link0_rx,
  input  logic [1:0] link1_rx,
  input  logic [1:0] link2_rx,
  input  logic [1:0] link3_rx,
  output logic [1:0] out_tx,
  output logic [3:0] probe
);

  logic engine_clk, left_pll_clk, right_pll_clk, right_pll_out_clk;
  logic engine_lock, left_lock, right_lock;
  logic engine_feedback, left_feedback, right_feedback;
  logic bx_ref;

  // Feed every PLL reference from the primary clock network
  DCCA bx_buffer (.CLKI(bx_clk), .CE(1'b1), .CLKO(bx_ref));

  // Place the PLLs by hand so that each edge clock has a PLL on its own side
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OP")
  ) engine_pll (
    .CLKI(bx_ref), .CLKFB(engine_feedback), .CLKINTFB(engine_feedback),
    .CLKOP(engine_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(engine_lock), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .CLKOP_DIV(2),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OP")
  ) left_pll (
    .CLKI(bx_ref), .CLKFB(left_feedback), .CLKINTFB(left_feedback),
    .CLKOP(left_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(left_lock), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .CLKOP_DIV(2), .CLKOS_DIV(2),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OP")
  ) right_pll (
    .CLKI(bx_ref), .CLKFB(right_feedback), .CLKINTFB(right_feedback),
    .CLKOP(right_pll_clk), .CLKOS(right_pll_out_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(right_lock), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // Stand in for the sequencer
  logic [7:0] osc_count = '0;
  logic stop = 1'b1, divider_reset = 1'b1;
  always_ff @(posedge osc_clk) begin
    if (!(engine_lock && left_lock && right_lock)) osc_count <= '0;
    else if (osc_count != 8'hFF) osc_count <= osc_count + 8'd1;
    divider_reset <= osc_count < 8'd64;
    stop          <= osc_count < 8'd128;
  end

  // Build the input edge clocks
  logic left_eclk, right_eclk, left_eclk_upper, right_eclk_lower;
`ifdef SYNC_THEN_BRIDGE
  ECLKSYNCB left_sync  (.ECLKI(left_pll_clk),  .STOP(stop), .ECLKO(left_eclk));
  ECLKSYNCB right_sync (.ECLKI(right_pll_clk), .STOP(stop), .ECLKO(right_eclk));
  ECLKBRIDGECS left_bridge  (.CLK0(left_eclk),  .CLK1(), .SEL(1'b0), .ECSOUT(left_eclk_upper));
  ECLKBRIDGECS right_bridge (.CLK0(right_eclk), .CLK1(), .SEL(1'b0), .ECSOUT(right_eclk_lower));
`elsif NEIGHBOR
  ECLKSYNCB left_sync  (.ECLKI(left_pll_clk),  .STOP(stop), .ECLKO(left_eclk));
  ECLKSYNCB right_sync (.ECLKI(right_pll_clk), .STOP(stop), .ECLKO(right_eclk));
  assign left_eclk_upper  = left_eclk;
  assign right_eclk_lower = right_eclk;
`else
  logic left_bridge_clk, right_bridge_clk;
  ECLKBRIDGECS left_bridge  (.CLK0(left_pll_clk),  .CLK1(), .SEL(1'b0), .ECSOUT(left_bridge_clk));
  ECLKBRIDGECS right_bridge (.CLK0(right_pll_clk), .CLK1(), .SEL(1'b0), .ECSOUT(right_bridge_clk));
  ECLKSYNCB left_sync  (.ECLKI(left_bridge_clk),  .STOP(stop), .ECLKO(left_eclk));
  ECLKSYNCB right_sync (.ECLKI(right_bridge_clk), .STOP(stop), .ECLKO(right_eclk));
  assign left_eclk_upper  = left_eclk;
  assign right_eclk_lower = right_eclk;
`endif

  // Gate the output edge clock
  logic out_eclk;
  ECLKSYNCB out_sync (.ECLKI(right_pll_out_clk), .STOP(stop), .ECLKO(out_eclk));

  // Divide the word clocks
  logic left_word_clk, right_word_clk, out_word_clk;
  CLKDIVF #(.DIV("2.0")) left_divider  (.CLKI(left_eclk),  .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(left_word_clk));
  CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(right_eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(right_word_clk));
  CLKDIVF #(.DIV("2.0")) out_divider   (.CLKI(out_eclk),   .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(out_word_clk));

  // Receive lanes
  logic [7:0][3:0] lane_data;
  logic [7:0] lane_pad, lane_eclk, lane_sclk, delay_move;
  assign lane_pad  = {link3_rx, link2_rx, link1_rx, link0_rx};
  assign lane_eclk = {{2{right_eclk_lower}}, {2{right_eclk}}, {2{left_eclk_upper}}, {2{left_eclk}}};
  assign lane_sclk = {{4{right_word_clk}}, {4{left_word_clk}}};

  for (genvar i = 0; i < 8; i++) begin : rx_lane
    logic delayed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pad[i]), .LOADN(1'b1), .MOVE(delay_move[i]), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
    IDDRX2F iddr (
      .D(delayed), .SCLK(lane_sclk[i]), .ECLK(lane_eclk[i]), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(lane_data[i][0]), .Q1(lane_data[i][1]), .Q2(lane_data[i][2]), .Q3(lane_data[i][3]));
  end

  // Load every word clock
  logic [3:0] left_sum = '0, right_sum = '0;
  always_ff @(posedge left_word_clk) begin
    left_sum <= left_sum ^ lane_data[0] ^ lane_data[1] ^ lane_data[2] ^ lane_data[3];
    delay_move[3:0] <= left_sum;
  end
  always_ff @(posedge right_word_clk) begin
    right_sum <= right_sum ^ lane_data[4] ^ lane_data[5] ^ lane_data[6] ^ lane_data[7];
    delay_move[7:4] <= right_sum;
  end

  logic [7:0] out_count = '0;
  always_ff @(posedge out_word_clk) out_count <= out_count + 8'd1;

  logic [3:0] engine_count = '0;
  always_ff @(posedge engine_clk) engine_count <= engine_count + 4'd1;

  // Transmit the output lanes
  for (genvar i = 0; i < 2; i++) begin : tx_lane
    logic serial;
    ODDRX2F oddr (
      .SCLK(out_word_clk), .ECLK(out_eclk), .RST(1'b0),
      .D0(out_count[4*i]), .D1(out_count[4*i+1]), .D2(out_count[4*i+2]), .D3(out_count[4*i+3]),
      .Q(serial));
`ifdef NO_OUTPUT_DELAY
    assign out_tx[i] = serial;
`else
    // Pass through a zero-tap DELAYG so that nextpnr promotes the output edge clock after
    // the input edge clocks and gives it bank 3 ECLK1.
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(serial), .Z(out_tx[i]));
`endif
  end

  assign probe = {engine_count[3], ^left_sum, ^right_sum, stop};

endmodule
