// MAC registers, MDIO and PHY reset
`timescale 1ps/1ps

module tb_mac_registers;

  localparam int PHY_RESET_CYCLES = 40;
  localparam logic [4:0] SOURCE_MAC_HIGH      = 5'h00;
  localparam logic [4:0] SOURCE_MAC_LOW       = 5'h01;
  localparam logic [4:0] DESTINATION_MAC_HIGH = 5'h02;
  localparam logic [4:0] DESTINATION_MAC_LOW  = 5'h03;
  localparam logic [4:0] SOURCE_IP            = 5'h04;
  localparam logic [4:0] DESTINATION_IP       = 5'h05;
  localparam logic [4:0] UDP_PORTS            = 5'h06;
  localparam logic [4:0] FRAMES_SENT          = 5'h07;
  localparam logic [4:0] MDIO_CONTROL         = 5'h08;
  localparam logic [4:0] MDIO_STATUS          = 5'h09;
  localparam logic [4:0] PHY_RESET            = 5'h0A;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        config_clear = 1'b0;
  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [23:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;
  logic        frame_read;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        mdc, mdio_out, mdio_oe, phy_reset_n;
  logic        phy_drive = 1'b0, phy_bit = 1'b1;
  wire         mdio;

  assign mdio = mdio_oe ? mdio_out : 1'bz;
  assign mdio = phy_drive ? phy_bit : 1'bz;
  pullup (mdio);

  always #4000 clk = !clk;

  otf_mac #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .clk, .rst, .config_clear,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_err, .reg_rdata,
    .frame_ready(1'b0), .frame_word(32'd0), .frame_read,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio), .phy_reset_n
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("tb_mac_registers: ERROR %s at %0t ps", message, $time);
  endtask

  // One register access, answered two cycles after the request
  task automatic access(input logic write, input logic [4:0] offset, input logic [31:0] data,
                        output logic err, output logic [31:0] value);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = {19'h00019, offset};
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    repeat (2) begin
      if (reg_ack) break;
      @(negedge clk);
    end
    if (!reg_ack) fail($sformatf("no answer to offset %h", offset));
    err   = reg_err;
    value = reg_rdata;
  endtask

  task automatic expect_read(input logic [4:0] offset, input logic [31:0] want);
    logic        err;
    logic [31:0] value;
    access(1'b0, offset, 32'd0, err, value);
    if (err || value !== want) fail($sformatf("offset %h read %h with error %b, expected %h", offset, value, err, want));
  endtask

  task automatic expect_write(input logic [4:0] offset, input logic [31:0] data, input logic refused);
    logic        err;
    logic [31:0] value;
    access(1'b1, offset, data, err, value);
    if (err !== refused) fail($sformatf("write of %h to offset %h gave error %b", data, offset, err));
  endtask

  // PHY side of MDIO: take every bit at the rising edge of MDC, find the
  // frame by its preamble and start bits, and drive the turnaround zero and
  // the data of a read from the falling edges
  logic [63:0] seen;
  logic [1:0]  opcode;
  int          edges = 0;
  int          frame_start = -1000;
  logic [15:0] phy_data = 16'hA5C3;

  always @(posedge mdc) begin
    seen = {seen[62:0], mdio};
    edges++;
    if (seen[33:0] == {32'hFFFF_FFFF, 2'b01}) frame_start = edges - 34;
    if (edges - frame_start == 36) opcode = seen[1:0];
  end

  always @(negedge mdc) begin
    int position;
    position = edges - frame_start;
    if (opcode == 2'b10 && position >= 47 && position <= 63) begin
      phy_drive = 1'b1;
      phy_bit   = position == 47 ? 1'b0 : phy_data[63 - position];
    end else begin
      phy_drive = 1'b0;
    end
  end

  // Measure every MDC phase of a frame in clock cycles. The first low phase
  // starts at the first bit, when the master starts to drive MDIO.
  localparam real CLOCK_PERIOD = 8000.0;
  logic    measuring = 1'b0;
  realtime phase_start = 0.0;
  int      low_cycles [$];
  int      high_cycles [$];

  function automatic int cycles_since(input realtime start);
    return int'(($realtime - start) / CLOCK_PERIOD);
  endfunction

  always @(posedge mdio_oe)
    if (measuring && low_cycles.size() == 0 && high_cycles.size() == 0)
      phase_start = $realtime;

  always @(posedge mdc)
    if (measuring) begin
      low_cycles.push_back(cycles_since(phase_start));
      phase_start = $realtime;
    end

  always @(negedge mdc)
    if (measuring) begin
      high_cycles.push_back(cycles_since(phase_start));
      phase_start = $realtime;
    end

  task automatic measure_mdc();
    low_cycles.delete();
    high_cycles.delete();
    measuring = 1'b1;
  endtask

  // Require 25 cycles low and 25 high in every bit, and clause 22's 160 ns
  // phases and 400 ns period
  task automatic check_mdc(input string frame);
    int shortest;
    int longest;
    measuring = 1'b0;
    if (low_cycles.size() != 64 || high_cycles.size() != 64)
      fail($sformatf("MDC of the %s frame had %0d low and %0d high phases, 64 of each expected", frame,
                     low_cycles.size(), high_cycles.size()));
    shortest = 1 << 30;
    longest = 0;
    foreach (low_cycles[position]) begin
      if (low_cycles[position] != 25)
        fail($sformatf("MDC low for %0d cycles in bit %0d of the %s frame, 25 expected", low_cycles[position],
                       position, frame));
      if (position < high_cycles.size()) begin
        if (high_cycles[position] != 25)
          fail($sformatf("MDC high for %0d cycles in bit %0d of the %s frame, 25 expected",
                         high_cycles[position], position, frame));
        if (low_cycles[position] * CLOCK_PERIOD < 160000.0 || high_cycles[position] * CLOCK_PERIOD < 160000.0
            || (low_cycles[position] + high_cycles[position]) * CLOCK_PERIOD < 400000.0)
          fail($sformatf("MDC bit %0d of the %s frame is %0.0f ns low and %0.0f ns high, under clause 22's 160 ns phases or 400 ns period",
                         position, frame, low_cycles[position] * CLOCK_PERIOD / 1000.0,
                         high_cycles[position] * CLOCK_PERIOD / 1000.0));
      end
    end
    foreach (high_cycles[position]) begin
      if (high_cycles[position] < shortest) shortest = high_cycles[position];
      if (high_cycles[position] > longest) longest = high_cycles[position];
    end
    $display("tb_mac_registers: MDC of the %s frame: %0d bits, high for %0d to %0d cycles", frame,
             high_cycles.size(), shortest, longest);
  endtask

  // Clear the settings for one cycle, changed away from the clock edge
  task automatic pulse_clear;
    @(negedge clk);
    config_clear = 1'b1;
    @(negedge clk);
    config_clear = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    logic        err;
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      access(1'b0, MDIO_STATUS, 32'd0, err, value);
      if (!value[16]) return;
      repeat (50) @(posedge clk);
    end
    fail("MDIO stayed busy");
  endtask

  initial begin
    logic        err;
    logic [31:0] value;
    $display("tb_mac_registers: start");
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Defaults and the PHY reset after configuration
    $display("tb_mac_registers: defaults");
    pulse_clear();
    expect_read(SOURCE_MAC_HIGH, 32'h0000_0200);
    expect_read(SOURCE_MAC_LOW, 32'h0000_0001);
    expect_read(DESTINATION_MAC_HIGH, 32'h0000_FFFF);
    expect_read(DESTINATION_MAC_LOW, 32'hFFFF_FFFF);
    expect_read(SOURCE_IP, 32'hC0A8_010A);
    expect_read(DESTINATION_IP, 32'hC0A8_0101);
    expect_read(UDP_PORTS, {16'd50000, 16'd50001});
    expect_read(FRAMES_SENT, 32'd0);
    repeat (PHY_RESET_CYCLES) @(posedge clk);
    expect_read(PHY_RESET, 32'd0);

    // Settings, and writes that must be refused
    $display("tb_mac_registers: settings and refused writes");
    expect_write(SOURCE_MAC_HIGH, 32'h0000_1234, 1'b0);
    expect_write(SOURCE_MAC_LOW, 32'h5678_9ABC, 1'b0);
    expect_write(DESTINATION_MAC_HIGH, 32'h0000_0011, 1'b0);
    expect_write(DESTINATION_MAC_LOW, 32'h2233_4455, 1'b0);
    expect_write(SOURCE_IP, 32'h0A00_0001, 1'b0);
    expect_write(DESTINATION_IP, 32'h0A00_0002, 1'b0);
    expect_write(UDP_PORTS, 32'h1111_2222, 1'b0);
    expect_read(SOURCE_MAC_HIGH, 32'h0000_1234);
    expect_read(SOURCE_MAC_LOW, 32'h5678_9ABC);
    expect_read(DESTINATION_MAC_HIGH, 32'h0000_0011);
    expect_read(DESTINATION_MAC_LOW, 32'h2233_4455);
    expect_read(SOURCE_IP, 32'h0A00_0001);
    expect_read(DESTINATION_IP, 32'h0A00_0002);
    expect_read(UDP_PORTS, 32'h1111_2222);
    expect_write(SOURCE_MAC_HIGH, 32'h0001_0000, 1'b1);
    expect_write(DESTINATION_MAC_HIGH, 32'h8000_0000, 1'b1);
    expect_write(FRAMES_SENT, 32'd5, 1'b1);
    expect_write(MDIO_STATUS, 32'd1, 1'b1);
    expect_write(MDIO_CONTROL, 32'h0800_0000, 1'b1);
    expect_write(PHY_RESET, 32'd2, 1'b1);
    expect_write(5'h0B, 32'd0, 1'b1);
    access(1'b0, 5'h1F, 32'd0, err, value);
    if (!err || value !== 32'd0) fail("a read of offset 1f was not refused");
    expect_read(SOURCE_MAC_HIGH, 32'h0000_1234);

    // An MDIO write frame
    $display("tb_mac_registers: MDIO write");
    measure_mdc();
    expect_write(MDIO_CONTROL, {1'b1, 4'd0, 1'b0, 5'd3, 5'd17, 16'hBEEF}, 1'b0);
    expect_read(MDIO_CONTROL, {5'd0, 1'b0, 5'd3, 5'd17, 16'hBEEF});
    expect_write(MDIO_CONTROL, {1'b1, 4'd0, 1'b0, 5'd3, 5'd17, 16'hBEEF}, 1'b1);
    wait_idle(200);
    if (seen != {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd17, 2'b10, 16'hBEEF})
      fail($sformatf("MDIO write frame %h", seen));
    check_mdc("write");

    // An MDIO read frame
    $display("tb_mac_registers: MDIO read");
    measure_mdc();
    expect_write(MDIO_CONTROL, {1'b1, 4'd0, 1'b1, 5'd9, 5'd2, 16'd0}, 1'b0);
    wait_idle(200);
    if (seen[63:18] != {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd9, 5'd2})
      fail($sformatf("MDIO read frame %h", seen));
    expect_read(MDIO_STATUS, {15'd0, 1'b0, phy_data});
    check_mdc("read");

    // A PHY reset on request
    $display("tb_mac_registers: PHY reset");
    expect_write(PHY_RESET, 32'd1, 1'b0);
    if (phy_reset_n !== 1'b0) fail("phy_reset_n not low after the request");
    expect_read(PHY_RESET, 32'd1);
    repeat (PHY_RESET_CYCLES) @(posedge clk);
    if (phy_reset_n !== 1'b1) fail("phy_reset_n still low after the reset time");

    // A reset of the domain in the middle of a frame, then a configuration clear
    $display("tb_mac_registers: reset during a frame, configuration clear");
    expect_write(MDIO_CONTROL, {1'b1, 4'd0, 1'b0, 5'd1, 5'd1, 16'h1234}, 1'b0);
    repeat (500) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    if (mdio_oe !== 1'b0 || mdc !== 1'b0) fail("MDIO not released by the reset");
    expect_read(MDIO_STATUS, {15'd0, 1'b0, phy_data});
    pulse_clear();
    expect_read(SOURCE_MAC_HIGH, 32'h0000_0200);
    expect_read(MDIO_CONTROL, 32'd0);

`ifdef PLANT_ERROR
    expect_read(UDP_PORTS, 32'h1111_2222);
`endif

    if (errors == 0) $display("tb_mac_registers: PASS");
    else             $display("tb_mac_registers: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
