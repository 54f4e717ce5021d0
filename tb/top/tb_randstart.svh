// Random start state

  localparam logic [23:0] SCRATCH              = 24'h000002;
  localparam logic [23:0] NOT_SERVED           = 24'h000303;
  localparam logic [23:0] NOT_SERVED_TOTAL     = 24'h000304;
  localparam logic [23:0] FIFO_LEVEL           = 24'h000305;
  localparam logic [23:0] GAP_RECORDS_SENT     = 24'h000302;
  localparam logic [23:0] MAC_SOURCE_HIGH      = 24'h000320;
  localparam logic [23:0] MDIO_CONTROL         = 24'h000328;
  localparam logic [23:0] EVENTS_WRITTEN       = 24'h000401;
  localparam logic [23:0] EVENTS_DROPPED       = 24'h000402;
  localparam logic [23:0] ACCEPTS_UNSERVED     = 24'h000403;
  localparam logic [23:0] GAP_RECORDS_WRITTEN  = 24'h000404;
  localparam logic [23:0] LAST_EVENT           = 24'h000406;
  localparam logic [23:0] AGE_MAX              = 24'h000407;

  // Set by the probes of the random-start build (tb_randstart_probes.sv)
  logic        monitor_running = 1'b0;
  logic        table_watch_armed = 1'b1;
  int unsigned table_writes_seen = 0;

  int unsigned randstart_reads = 0;
  int unsigned randstart_mismatches = 0;
  int          sample_seed = 1;

  // Count a table write that no host command asked for
  task automatic table_write_seen(input string where, input logic [9:0] address, input logic [17:0] data);
    if (!table_watch_armed)
      return;
    table_writes_seen++;
    if (table_writes_seen <= 10)
      $display("top: ERROR %s wrote %05h at %03h before the host sent a command (%0t)", where, data, address,
               $realtime);
  endtask

  // Read one register and compare it with its value after configuration
  task automatic expect_register(input logic [23:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    logic        ok;
    host_read(address, value, ok);
    randstart_reads++;
    if (ok && value !== wanted) begin
      randstart_mismatches++;
      fail($sformatf("%s (%06h) reads %h after power-up, configuration gives %h", name, address, value, wanted));
    end
  endtask

  // Wait for the monitor to run the released engine aligned, with the host
  // silent and l1a low. The design's flip-flops start at random values, so
  // the condition must hold for 16 crossings in a row before it is believed.
  task automatic randstart_wait(input int limit);
    int  steady;
    real released;
    steady = 0;
    released = 0.0;
    while (steady < 16 && crossing_index < limit) begin
      @(posedge bx_clk);
      if (monitor_running && !dut.engine_rst) begin
        if (steady == 0)
          released = $realtime;
        if (dut.engine_aligned)
          steady++;
      end else
        steady = 0;
    end
    if (steady < 16) begin
      fail($sformatf("the monitor did not run the engine aligned within %0d crossings (probe %b, engine reset %b, aligned %b)",
                     limit, monitor_running, dut.engine_rst, dut.engine_aligned));
      finish_run();
    end

    // The run's make target fails on any design assertion from this time on
    $display("top: engine released and aligned by crossing %0d, design assertions count from %0.0f ps",
             crossing_index, released);
  endtask

  // Sample a table address from the seed, so that every seed reads other words
  function automatic int sample_of(input int unit, input int draw, input int span);
    int value;
    value = sample_seed * 7919 + unit * 104729 + draw * 1299709;
    value = (value * 1103515245 + 12345) & 32'h7fffffff;
    return (value >> 8) % span;
  endfunction

  task automatic randstart_scenario(input int limit);
    int words;
    int address;
    void'($value$plusargs("verilator+seed+%d", sample_seed));
    if (!$value$plusargs("sample_words=%d", words))
      words = 1;
    if ($test$plusargs("reads_only"))
      frames_required = 1'b0;
    $display("top: random start, seed %0d, host silent and l1a low until the engine has aligned", sample_seed);
    randstart_wait(limit);

    // Counters and bridge registers, before any access can move them
    for (int domain = 0; domain < 7; domain++)
      expect_register(RESET_COUNT + 24'(domain), 32'h0, $sformatf("RESET_COUNT %0d", domain));
    expect_register(BUS_ERRORS, 32'h0, "BUS_ERRORS");
    expect_register(SCRATCH, 32'h0, "SCRATCH");
    expect_register(ACCEPT_COUNT, 32'h0, "ACCEPT_COUNT");
    expect_register(EVENTS_SENT, 32'h0, "EVENTS_SENT");
    expect_register(GAP_RECORDS_SENT, 32'h0, "GAP_RECORDS_SENT");
    expect_register(NOT_SERVED, 32'h0, "NOT_SERVED");
    expect_register(NOT_SERVED_TOTAL, 32'h0, "NOT_SERVED_TOTAL");
    expect_register(FIFO_LEVEL, 32'h0, "FIFO_LEVEL");
    expect_register(FRAMES_SENT, 32'h0, "FRAMES_SENT");
    expect_register(EVENTS_WRITTEN, 32'h0, "EVENTS_WRITTEN");
    expect_register(EVENTS_DROPPED, 32'h0, "EVENTS_DROPPED");
    expect_register(ACCEPTS_UNSERVED, 32'h0, "ACCEPTS_UNSERVED");
    expect_register(GAP_RECORDS_WRITTEN, 32'h0, "GAP_RECORDS_WRITTEN");
    expect_register(LAST_EVENT, 32'h0, "LAST_EVENT");
    expect_register(AGE_MAX, 32'h0, "AGE_MAX");
    expect_register(PLAY_STATUS, 32'h0, "PLAY_STATUS");

    // Engine shell, playback and MAC settings
    expect_register(READ_OFFSET, D_DEFAULT, "D");
    expect_register(OUTPUT_OFFSET, L_DEFAULT, "L");
    expect_register(LINK_MASK, 32'h0, "LINK_MASK");
    expect_register(EYE_STEP, 32'd1, "EYE_STEP");
    expect_register(EYE_DWELL, 32'd64, "EYE_DWELL");
    expect_register(PLAY_CONTROL, 32'h0, "PLAY_CONTROL");
    expect_register(PLAY_LENGTH, 32'd512, "PLAY_LENGTH");
    expect_register(ACCEPT_PERIOD, 32'd240, "ACCEPT_PERIOD");
    expect_register(ACCEPT_OFFSETS, 32'h7B780300, "ACCEPT_OFFSETS");
    expect_register(ACCEPT_SELECT, 32'hF, "ACCEPT_SELECT");
    expect_register(MAC_SOURCE_HIGH, 32'h0000_0200, "MAC_SOURCE_HIGH");
    expect_register(MAC_SOURCE_HIGH + 24'd1, 32'h0000_0001, "MAC_SOURCE_LOW");
    expect_register(MAC_SOURCE_HIGH + 24'd2, 32'h0000_FFFF, "MAC_DESTINATION_HIGH");
    expect_register(MAC_SOURCE_HIGH + 24'd3, 32'hFFFF_FFFF, "MAC_DESTINATION_LOW");
    expect_register(MAC_SOURCE_HIGH + 24'd4, 32'hC0A8_010A, "IP_SOURCE");
    expect_register(MAC_SOURCE_HIGH + 24'd5, 32'hC0A8_0101, "IP_DESTINATION");
    expect_register(MAC_SOURCE_HIGH + 24'd6, {16'd50000, 16'd50001}, "UDP_PORTS");
    expect_register(MDIO_CONTROL, 32'h0, "MDIO_CONTROL");

    // Priority list and pT codes
    for (int entry = 0; entry < 16; entry++)
      expect_register(PRIORITY + 24'(entry), default_priority(entry), $sformatf("PRIORITY %0d", entry));
    for (int code = 0; code < 64; code++)
      expect_register(PT_CODE + 24'(code), 32'h0, $sformatf("PT_CODE %0d", code));

    // Network weights and biases of the displaced image
    if (IMAGE == 1) begin
      for (int h = 0; h < 7; h++) begin
        for (int l = 0; l < 12; l++)
          expect_register(HIDDEN_BASE + 24'(16 * h + l), 32'h0, $sformatf("W1 %0d %0d", h, l));
        expect_register(HIDDEN_BASE + 24'(16 * h + 12), 32'h0, $sformatf("B1 %0d", h));
      end
      for (int k = 0; k < 2; k++) begin
        for (int h = 0; h < 7; h++)
          expect_register(OUTPUT_BASE + 24'(8 * k + h), 32'h0, $sformatf("W2 %0d %0d", k, h));
        expect_register(OUTPUT_BASE + 24'(8 * k + 7), 32'h0, $sformatf("B2 %0d", k));
      end
    end

    // Means and pattern words, a sample of every table of every triplet
    for (int t = 0; t < TRIPLETS; t++)
      for (int layer = 0; layer < 12; layer++)
        for (int draw = 0; draw < words; draw++) begin
          address = sample_of(12 * t + layer, draw, 8);
          expect_register(mean_address(t, layer, address), 32'h0, $sformatf("MEAN %0d %0d %0d", t, layer, address));
          address = sample_of(12 * t + layer + 1000, draw, 1024);
          expect_register(pattern_address(t, layer, address), 32'h0,
                          $sformatf("PATTERN %0d %0d %03h", t, layer, address));
        end

    // Playback memory, which no host command has written
    for (int draw = 0; draw < 24; draw++) begin
      address = 16 * sample_of(3000, draw, 512) + draw % 12;
      expect_register(PLAY_MEMORY + 24'(address), 32'h0, $sformatf("PLAY_MEMORY %0d word %0d", address / 16, address % 16));
    end

    $display("top: %0d registers and table words read by crossing %0d, %0d differ from their value after configuration",
             randstart_reads, crossing_index, randstart_mismatches);
    check_silent_readout("after the reads");
    if (table_writes_seen != 0)
      fail($sformatf("%0d table writes before the host's first command", table_writes_seen));

    if (!frames_required) begin
      settle(200);
      randstart_finish();
      finish_run();
    end
    table_watch_armed = 1'b0;
  endtask

  // No accept reached the board, so nothing may have been counted or shipped
  task automatic check_silent_readout(input string when);
    logic [31:0] value;
    logic        ok;
    host_read(ACCEPT_COUNT, value, ok);
    if (ok && value[23:0] != 24'd0)
      fail($sformatf("ACCEPT_COUNT reads %0d %s with l1a low", value[23:0], when));
    host_read(EVENTS_WRITTEN, value, ok);
    if (ok && value != 32'd0)
      fail($sformatf("EVENTS_WRITTEN reads %0d %s with l1a low", value, when));
    host_read(PLAY_STATUS, value, ok);
    if (ok && value != 32'd0)
      fail($sformatf("PLAY_STATUS reads %h %s", value, when));
    if (rgmii.frame_count != 0)
      fail($sformatf("%0d readout frames left the board %s with l1a low", rgmii.frame_count, when));
  endtask

  task automatic randstart_finish();
    check_silent_readout("at the end of the run");
    $display("top: random start: %0d reads, %0d mismatches, %0d table writes before the first command, %0d readout frames",
             randstart_reads, randstart_mismatches, table_writes_seen, rgmii.frame_count);
  endtask
