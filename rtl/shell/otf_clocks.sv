// Clock generation and sequencing

module otf_clocks #(
  parameter int LOCK_STEADY  = 4096,
  parameter int LOCK_TIMEOUT = 1 << 22,
  parameter int PLL_RESET    = 16,
  parameter int SETTLE       = 8
) (
  input  logic       bx_clk,
  input  logic       osc_clk,

  output logic       engine_clk,
  output logic       left_eclk,
  output logic       left_word_clk,
  output logic       right_eclk,
  output logic       right_word_clk,
  output logic       out_eclk,
  output logic       out_word_clk,

  output logic [2:0] pll_locked,
  output logic [2:0] clocks_running,
  output logic       engine_hold,
  output logic       left_hold,
  output logic       right_hold,
  output logic       out_hold
);

  localparam int ENGINE = 0;
  localparam int LEFT   = 1;
  localparam int RIGHT  = 2;

  logic       osc_rst;
  logic [2:0] pll_reset;
  logic [2:0] pll_lock;
  logic [2:0] lock_steady;
  logic [2:0] feedback;
  logic       left_pll_clk, right_pll_clk, right_pll_out_clk;
  logic       left_bridge_clk, right_bridge_clk;
  logic [2:0] edge_stop, divider_reset, group_running;

  otf_reset_sync osc_reset (.clk(osc_clk), .arst(1'b0), .rst(osc_rst));

  /* verilator lint_off PINCONNECTEMPTY */

  // Lock the PLLs to bx_clk
  // Fix each PLL to a corner by hand. nextpnr would otherwise place them by
  // distance from bx_clk and put the left PLL on the right side, where it
  // cannot reach the left edge clocks.
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OP")
  ) engine_pll (
    .CLKI(bx_clk), .CLKFB(feedback[ENGINE]), .CLKINTFB(feedback[ENGINE]), .RST(pll_reset[ENGINE]),
    .CLKOP(engine_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[ENGINE]), .INTLOCK(), .REFCLK(),
    .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .CLKOP_DIV(2),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OP")
  ) left_pll (
    .CLKI(bx_clk), .CLKFB(feedback[LEFT]), .CLKINTFB(feedback[LEFT]), .RST(pll_reset[LEFT]),
    .CLKOP(left_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[LEFT]), .INTLOCK(), .REFCLK(),
    .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .CLKOP_DIV(2), .CLKOS_DIV(2),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("INT_OP")
  ) right_pll (
    .CLKI(bx_clk), .CLKFB(feedback[RIGHT]), .CLKINTFB(feedback[RIGHT]), .RST(pll_reset[RIGHT]),
    .CLKOP(right_pll_clk), .CLKOS(right_pll_out_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[RIGHT]), .INTLOCK(), .REFCLK(),
    .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // Bridge each input edge clock across both banks of its side
  // Leave CLK1 open, because nextpnr cannot route a constant to a bridge input.
  ECLKBRIDGECS left_bridge  (.CLK0(left_pll_clk),  .CLK1(), .SEL(1'b0), .ECSOUT(left_bridge_clk));
  ECLKBRIDGECS right_bridge (.CLK0(right_pll_clk), .CLK1(), .SEL(1'b0), .ECSOUT(right_bridge_clk));
  ECLKSYNCB left_sync  (.ECLKI(left_bridge_clk),  .STOP(edge_stop[0]), .ECLKO(left_eclk));
  ECLKSYNCB right_sync (.ECLKI(right_bridge_clk), .STOP(edge_stop[1]), .ECLKO(right_eclk));

  /* verilator lint_on PINCONNECTEMPTY */

  // Gate the output edge clock
  ECLKSYNCB out_sync (.ECLKI(right_pll_out_clk), .STOP(edge_stop[2]), .ECLKO(out_eclk));

  // Divide the word clocks
  CLKDIVF #(.DIV("2.0")) left_divider (
    .CLKI(left_eclk), .RST(divider_reset[0]), .ALIGNWD(1'b0), .CDIVX(left_word_clk));
  CLKDIVF #(.DIV("2.0")) right_divider (
    .CLKI(right_eclk), .RST(divider_reset[1]), .ALIGNWD(1'b0), .CDIVX(right_word_clk));
  CLKDIVF #(.DIV("2.0")) out_divider (
    .CLKI(out_eclk), .RST(divider_reset[2]), .ALIGNWD(1'b0), .CDIVX(out_word_clk));

  // Watch the lock of each PLL
  localparam int STEADY_W  = $clog2(LOCK_STEADY + 1);
  localparam int TIMEOUT_W = $clog2(LOCK_TIMEOUT + 1);
  localparam int PULSE_W   = $clog2(PLL_RESET + 1);

  for (genvar p = 0; p < 3; p++) begin : watch
    (* async_reg = "true" *) logic lock_meta, lock_sync;
    logic [STEADY_W-1:0]  steady_count;
    logic [TIMEOUT_W-1:0] wait_count;
    logic [PULSE_W-1:0]   pulse_count;

    always_ff @(posedge osc_clk) begin
      lock_meta <= pll_lock[p];
      lock_sync <= lock_meta;
    end

    // Count steady lock
    always_ff @(posedge osc_clk) begin
      if (osc_rst || !lock_sync) steady_count <= '0;
      else if (steady_count != STEADY_W'(LOCK_STEADY)) steady_count <= steady_count + 1'b1;
    end

    assign lock_steady[p] = steady_count == STEADY_W'(LOCK_STEADY);

    // Pulse RST when lock is overdue
    always_ff @(posedge osc_clk) begin
      if (osc_rst || lock_sync) begin
        wait_count  <= '0;
        pulse_count <= '0;
      end else if (pulse_count != '0) begin
        pulse_count <= pulse_count - 1'b1;
      end else if (wait_count == TIMEOUT_W'(LOCK_TIMEOUT)) begin
        wait_count  <= '0;
        pulse_count <= PULSE_W'(PLL_RESET);
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end

    assign pll_reset[p] = pulse_count != '0;
  end

  // Start each edge clock group with its divider, then its edge clock, then its domain resets
  typedef enum logic [1:0] {HOLD, DIVIDER, EDGE, RUN} group_state_t;

  localparam int SETTLE_W = $clog2(SETTLE + 1);

  logic [2:0] group_lock;
  assign group_lock = {lock_steady[RIGHT], lock_steady[RIGHT], lock_steady[LEFT]};

  for (genvar g = 0; g < 3; g++) begin : group
    group_state_t        state;
    logic [SETTLE_W-1:0] settle_count;

    always_ff @(posedge osc_clk) begin
      if (osc_rst || !group_lock[g]) begin
        state        <= HOLD;
        settle_count <= '0;
      end else begin
        case (state)
          HOLD: begin
            state        <= DIVIDER;
            settle_count <= '0;
          end
          DIVIDER, EDGE: begin
            settle_count <= settle_count + 1'b1;
            if (settle_count == SETTLE_W'(SETTLE - 1)) begin
              if (state == DIVIDER) state <= EDGE;
              else state <= RUN;
              settle_count <= '0;
            end
          end
          default: state <= RUN;
        endcase
      end
    end

    // Hold the edge clock and divider from configuration on
    initial begin
      state            = HOLD;
      divider_reset[g] = 1'b1;
      edge_stop[g]     = 1'b1;
      group_running[g] = 1'b0;
    end

    // Register the controls so the primitives see no decode glitch
    always_ff @(posedge osc_clk) begin
      divider_reset[g] <= state == HOLD;
      edge_stop[g]     <= state == HOLD || state == DIVIDER;
      group_running[g] <= state == RUN;
    end
  end

  // Report status
  assign pll_locked     = pll_lock;
  assign clocks_running = group_running;
  assign engine_hold    = !lock_steady[ENGINE];
  assign left_hold      = !group_running[0];
  assign right_hold     = !group_running[1];
  assign out_hold       = !group_running[2];

endmodule
