// RGMII transmit receiver
`timescale 1ps/1ps

module rgmii_receiver (
  input logic       txc,
  input logic [3:0] txd,
  input logic       tx_ctl
);

  // The PHY delays TXC by 2 ns itself (RGMII-ID), so data and TX_CTL are
  // sampled 2 ns after each TXC edge. Setup and hold are checked at that point.
  localparam real CLOCK_DELAY = 2000.0;
  localparam real SETUP = 1000.0;
  localparam real HOLD = 1000.0;
  localparam real PERIOD = 8000.0;
  localparam real PERIOD_TOLERANCE = 80.0;
  localparam int  PREAMBLE_BYTES = 7;
  localparam int  GAP_CYCLES = 12;

  // Results read by the testbench
  int unsigned frame_count;
  int unsigned byte_count;
  int unsigned txc_edges;
  int unsigned ctl_errors;
  int unsigned odd_nibbles;
  int unsigned preamble_errors;
  int unsigned gap_errors;
  int unsigned timing_errors;
  int unsigned clock_errors;
  int unsigned idle_errors;
  int unsigned file_errors;
  real         last_activity;

  logic [7:0]  bytes [$];
  logic        in_frame;
  logic        frame_bad;
  logic        rise_ctl;
  logic [3:0]  rise_nibble;
  int          burst_nibbles;
  int          idle_cycles;
  logic        seen_frame;
  real         start_time;
  real         last_change;
  real         last_sample;
  real         last_rise;
  real         rise_time;
  int          file;
  logic        verbose;

  initial begin
    string path;
    frame_count = 0;
    byte_count = 0;
    txc_edges = 0;
    ctl_errors = 0;
    odd_nibbles = 0;
    preamble_errors = 0;
    gap_errors = 0;
    timing_errors = 0;
    clock_errors = 0;
    idle_errors = 0;
    file_errors = 0;
    last_activity = 0.0;
    in_frame = 1'b0;
    frame_bad = 1'b0;
    rise_ctl = 1'b0;
    rise_nibble = 4'h0;
    burst_nibbles = 0;
    idle_cycles = 0;
    seen_frame = 1'b0;
    start_time = 0.0;
    last_change = 0.0;
    last_sample = -1.0e9;
    last_rise = -1.0e9;
    rise_time = 0.0;
    file = 0;
    verbose = $test$plusargs("rgmii_verbose");
    if ($value$plusargs("frames_out=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        report($sformatf("cannot write %s", path), file_errors);
    end
  end

  task automatic report(input string message, inout int unsigned counter);
    counter++;
    if (counter <= 10)
      $display("rgmii: ERROR %s (%0t)", message, $realtime);
  endtask

  // Check hold against the last sample
  always @(txd or tx_ctl) begin
    last_change = $realtime;
    if (last_change - last_sample < HOLD)
      report($sformatf("TXD or TX_CTL changed %0.0f ps after the delayed TXC edge",
                       last_change - last_sample), timing_errors);
  end

  // Check the TXC period on rising edges
  always @(posedge txc) begin
    txc_edges++;
    if ($realtime - last_rise < 2.0 * PERIOD
        && ($realtime - last_rise > PERIOD + PERIOD_TOLERANCE || $realtime - last_rise < PERIOD - PERIOD_TOLERANCE))
      report($sformatf("TXC period %0.0f ps", $realtime - last_rise), clock_errors);
    last_rise = $realtime;
  end

  always @(posedge txc) begin
    #(CLOCK_DELAY);
    sample(1'b1);
  end

  always @(negedge txc) begin
    #(CLOCK_DELAY);
    sample(1'b0);
  end

  // Take one nibble on a delayed edge
  task automatic sample(input logic rising);
    if ($realtime - last_change < SETUP && last_change > 0.0)
      report($sformatf("TXD or TX_CTL changed %0.0f ps before the delayed TXC edge",
                       $realtime - last_change), timing_errors);
    last_sample = $realtime;

    // Count the nibbles of each run with TX_CTL high
    if (tx_ctl === 1'b1) begin
      burst_nibbles++;
      last_activity = $realtime;
    end else begin
      if (burst_nibbles % 2 != 0)
        report($sformatf("TX_CTL was high for %0d nibbles", burst_nibbles), odd_nibbles);
      burst_nibbles = 0;
    end

    if (rising) begin
      rise_ctl = (tx_ctl === 1'b1);
      rise_nibble = txd;
      rise_time = $realtime - CLOCK_DELAY;
    end else
      cycle(rise_ctl, rise_ctl ^ (tx_ctl === 1'b1), {txd, rise_nibble});
  endtask

  // Decode TX_EN and TX_ER of one TXC cycle
  task automatic cycle(input logic enable, input logic error, input logic [7:0] value);
    if (enable && !in_frame) begin
      if (seen_frame && idle_cycles < GAP_CYCLES)
        report($sformatf("inter-frame gap of %0d cycles", idle_cycles), gap_errors);
      in_frame = 1'b1;
      frame_bad = 1'b0;
      start_time = rise_time;
      bytes.delete();
    end
    if (enable) begin
      if (error) begin
        report("TX_ER asserted inside a frame", ctl_errors);
        frame_bad = 1'b1;
      end
      bytes.push_back(value);
      return;
    end
    if (error)
      report("TX_CTL high on the falling edge only, between frames", ctl_errors);
    if (value != 8'h00)
      report($sformatf("TXD carries %02h between frames", value), idle_errors);
    if (in_frame) begin
      in_frame = 1'b0;
      finish_frame();
      idle_cycles = 0;
    end
    idle_cycles++;
  endtask

  // Check the preamble and write the frame as one line of hex
  task automatic finish_frame();
    int   sfd;
    logic good;
    seen_frame = 1'b1;
    good = (bytes.size() > PREAMBLE_BYTES + 1);
    for (int position = 0; good && position < PREAMBLE_BYTES; position++)
      good = (bytes[position] == 8'h55);
    sfd = PREAMBLE_BYTES;
    if (good && bytes[sfd] != 8'hd5)
      good = 1'b0;
    if (!good) begin
      report($sformatf("frame %0d of %0d bytes lacks seven 0x55 bytes and the SFD", frame_count, bytes.size()),
             preamble_errors);
      frame_bad = 1'b1;
    end
    frame_count++;
    byte_count += bytes.size();
    if (verbose)
      $display("rgmii: frame %0d of %0d bytes at %0.3f ns", frame_count, bytes.size(), start_time / 1000.0);
    if (file == 0)
      return;

    // Mark a broken frame so that the checker rejects its line
    if (frame_bad)
      $fwrite(file, "error ");
    for (int position = good ? sfd + 1 : 0; position < bytes.size(); position++)
      $fwrite(file, "%02x", bytes[position]);
    $fwrite(file, "\n");
    $fflush(file);
  endtask

  function automatic int unsigned errors();
    return ctl_errors + odd_nibbles + preamble_errors + gap_errors + timing_errors + clock_errors
           + idle_errors + file_errors;
  endfunction

endmodule
