// Clock generation testbench
`timescale 1ps/1ps

module otf_clocks_tb;

  localparam int LOCK_STEADY  = 32;
  localparam int LOCK_TIMEOUT = 4000;

  logic bx_clk = 1'b0;
  logic osc_clk = 1'b0;
  logic engine_clk, left_eclk, left_word_clk, right_eclk, right_word_clk, out_eclk, out_word_clk;
  logic [2:0] pll_locked, clocks_running;
  logic engine_hold, left_hold, right_hold, out_hold;

  otf_clocks #(.LOCK_STEADY(LOCK_STEADY), .LOCK_TIMEOUT(LOCK_TIMEOUT)) dut (.*);

  // Drive the reference and the oscillator
  real bx_half = 12500.0;
  bit  bx_enable = 1'b1;
  bit  bx_jitter = 1'b0;
  always begin
    #(bx_half + (bx_jitter ? $urandom_range(2000) : 0));
    if (bx_enable) bx_clk = !bx_clk;
  end
  always #4000 osc_clk = !osc_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t ps: %s", $time, message);
  endtask

  localparam int ENGINE = 0, LEFT_EDGE = 1, RIGHT_EDGE = 2, OUT_EDGE = 3;
  localparam int LEFT_WORD = 4, RIGHT_WORD = 5, OUT_WORD = 6;
  logic [6:0] clocks;
  assign clocks = {out_word_clk, right_word_clk, left_word_clk, out_eclk, right_eclk, left_eclk, engine_clk};

  // Measure every clock
  realtime last_rise [7];
  realtime measured [7];
  for (genvar k = 0; k < 7; k++) begin : measure
    initial begin
      last_rise[k] = 0.0;
      measured[k] = 0.0;
    end
    always @(posedge clocks[k]) begin
      measured[k] = $realtime - last_rise[k];
      last_rise[k] = $realtime;
    end
  end

  task automatic check_period(input string name, input int index, input real expected);
    repeat (4) @(posedge bx_clk);
`ifdef PLANT_ERROR
    expected = expected * 1.04;
`endif
    if (measured[index] < expected - 2.0 || measured[index] > expected + 2.0)
      fail($sformatf("%s period %0.1f ps, expected %0.1f ps", name, measured[index], expected));
    else
      $display("  %s period %0.1f ps", name, measured[index]);
  endtask

  // Check sequence order on every start of a group
  realtime edge_start [3];
  realtime divider_release [3];
  for (genvar g = 0; g < 3; g++) begin : order
    always @(negedge dut.divider_reset[g]) divider_release[g] = $realtime;
    always @(negedge dut.edge_stop[g]) edge_start[g] = $realtime;
    always @(posedge dut.group_running[g])
      if (dut.group_running[g] === 1'b1 &&
          !(divider_release[g] < edge_start[g] && edge_start[g] < $realtime))
        fail($sformatf("group %0d started out of order", g));
  end

  // Check that each word clock starts on the second edge clock edge
  int edge_count [3];
  int starts [3];
  bit armed [3];
  for (genvar g = 0; g < 3; g++) begin : divider_start
    initial begin
      starts[g] = 0;
      armed[g] = 1'b0;
    end
    always @(negedge dut.edge_stop[g]) begin
      edge_count[g] = 0;
      armed[g] = 1'b1;
    end
    always @(posedge clocks[LEFT_EDGE + g]) edge_count[g]++;
    always @(posedge clocks[LEFT_WORD + g]) if (armed[g]) begin
      armed[g] = 1'b0;
      starts[g]++;
      if (edge_count[g] != 2)
        fail($sformatf("group %0d word clock rose with edge clock edge %0d, expected 2", g, edge_count[g]));
      else
        $display("  group %0d word clock rose with edge clock edge %0d", g, edge_count[g]);
    end
  end

  // Check that the engine clock rises with the reference
  task automatic check_alignment();
    realtime reference;
    @(posedge bx_clk);
    reference = $realtime;
    @(posedge engine_clk or negedge engine_clk);
    if (!engine_clk || $realtime - reference > 1.0)
      fail("engine clock is not aligned to bx_clk");
  endtask

  task automatic wait_running(input realtime limit);
    realtime start;
    start = $realtime;
    while (clocks_running !== 3'b111 || engine_hold !== 1'b0) begin
      #1000;
      if ($realtime - start > limit) begin
        fail("clocks did not start in time");
        return;
      end
    end
  endtask

  int pll_pulses = 0;
  always @(posedge dut.pll_reset[0]) pll_pulses++;

  initial begin
    $display("otf_clocks_tb: start");

    // Start from configuration
    wait_running(100_000_000.0);
    if (left_hold || right_hold || out_hold) fail("domain holds still set while running");
    $display("otf_clocks_tb: running at %0t ps", $time);

    check_period("engine_clk", ENGINE, 8333.3);
    check_period("left_eclk", LEFT_EDGE, 3571.4);
    check_period("right_eclk", RIGHT_EDGE, 3571.4);
    check_period("out_eclk", OUT_EDGE, 3571.4);
    check_period("left_word_clk", LEFT_WORD, 7142.9);
    check_period("right_word_clk", RIGHT_WORD, 7142.9);
    check_period("out_word_clk", OUT_WORD, 7142.9);
    check_alignment();

    // Follow a drifting reference
    $display("otf_clocks_tb: drift");
    for (int step = 0; step <= 200; step++) begin
      bx_half = 12500.0 * (1.0 + 0.005 * step / 200.0);
      @(posedge bx_clk);
    end
    if (pll_locked != 3'b111) fail("lock lost on a slow 0.5 % drift");
    check_period("engine_clk drifted", ENGINE, 8333.3 * 1.005);
    check_period("out_word_clk drifted", OUT_WORD, 7142.9 * 1.005);
    check_alignment();
    for (int step = 200; step >= 0; step--) begin
      bx_half = 12500.0 * (1.0 + 0.005 * step / 200.0);
      @(posedge bx_clk);
    end

    // Lose the reference and recover
    $display("otf_clocks_tb: reference loss");
    bx_enable = 1'b0;
    #200_000;
    if (pll_locked != 3'b000) fail("lock held without a reference");
    if (!(engine_hold && left_hold && right_hold && out_hold)) fail("holds not set after reference loss");
    if (clocks_running != 3'b000) fail("clocks still reported running");
    bx_enable = 1'b1;
    wait_running(100_000_000.0);
    $display("otf_clocks_tb: recovered at %0t ps", $time);

    // Jitter the reference so that no PLL locks, and expect RST pulses
    $display("otf_clocks_tb: lock timeout");
    bx_jitter = 1'b1;
    #(3 * LOCK_TIMEOUT * 8000.0);
    if (pll_pulses < 2) fail($sformatf("engine PLL RST pulsed %0d times, expected at least 2", pll_pulses));
    else $display("  engine PLL RST pulsed %0d times", pll_pulses);
    bx_jitter = 1'b0;
    wait_running(100_000_000.0);

    for (int g = 0; g < 3; g++)
      if (starts[g] < 3) fail($sformatf("group %0d started %0d times, expected 3", g, starts[g]));

    if (errors == 0) $display("otf_clocks_tb: PASS");
    else $display("otf_clocks_tb: FAIL with %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #500_000_000;
    $display("otf_clocks_tb: FAIL, timeout");
    $finish(1);
  end

endmodule
