// Top-level testbench
`timescale 1ps/1ps

module tb_top;
  import otf_pkg::*;

  parameter int IMAGE = 0;
  parameter int TRIPLETS = 10;
  parameter int LINK_WAIT = 2048;

  localparam real CROSSING = 25000.0;
  localparam real BIT = CROSSING / 14.0;
  localparam real FIRST_CROSSING = 100000.0;
  localparam real LATENCY_TOLERANCE = 100.0;
  localparam real PI = 3.14159265358979;
  localparam int  ACCEPT_DELAY = 500;

  localparam logic [23:0] RESET_CONTROL = 24'h000003;
  localparam logic [23:0] DOMAIN_STATUS = 24'h000004;
  localparam logic [23:0] ENGINE_STATUS = 24'h000100;
  localparam logic [23:0] LINK_STATUS   = 24'h000104;
  localparam logic [23:0] CRC_ERRORS    = 24'h000108;
  localparam logic [23:0] FRAMES_SENT   = 24'h000327;

  // Pins
  logic       bx_clk;
  logic       l1a;
  logic       orbit;
  logic       osc_clk;
  logic [7:0] link_pins [4];
  wire  [7:0] out_tx;
  wire        usb_clk;
  wire  [7:0] usb_data;
  wire        usb_rxf_n, usb_txe_n;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire  [3:0] rgmii_txd;
  wire        mdio;

  pullup (mdio);

  // Run settings
  string case_dir;
  string scenario;
  int    tail_crossings;
  int    lead_crossings;
  int    latency_limit;
  real   arrival [4];
  real   skew [32];
  int    backplane_seed;

  // Case contents
  int          start_bx;
  int          crossings;
  int          first_check_bx;
  int          first_check_index;
  int          case_triplets;
  int          case_image;
  int          d_value;
  int          l_value;
  int          data_first;
  int          data_crossings;
  int          total;
  logic [13:0] lane_word [];
  logic [31:0] expect_word [];
  real         input_end [];
  logic        done_flag [];
  logic        gap_flag [];
  logic        case_ready;
  int          injected [4];
  logic [7:0]  host_stream [$];
  logic [7:0]  host_answer [$];
  int          count_start [4];
  int          count_end [4];
  int          injected_index [$];
  int          injected_link [$];

  // Run state
  int          crossing_index;
  int          check_until;
  int          frames_until = 1 << 30;
  logic        frames_required = 1'b1;
  int unsigned errors;
  int unsigned checked;
  int unsigned alternatives_used;
  int unsigned multiple;
  int unsigned triples;
  int unsigned gap_crossings;
  int          last_index;
  logic        have_latency;
  real         latency_reference;
  real         latency_min;
  real         latency_max;
  int          window_link;
  int          window_start;
  int          window_end;
  logic        out_reset_pending;
  logic        out_reset_hit;
  int unsigned out_reset_losses;
  int          host_done_index;
  int          check_from;
  real         reset_lag;
  int          data_start = -1;
  real         data_first_time;
  real         data_last_time;

  // Accepts and readout
  string       accept_mode;
  int          accept_start;
  int          accept_end;
  int          overload_crossings;
  int          recovery_crossings;
  int          drain_limit;
  int          accept_seed;
  int          accept_file;
  int unsigned accepts_driven;
  logic        accepts_done;
  real         last_accept_time;

  `include "tb_recovery.svh"
  `include "tb_backplane.svh"
  // Icarus does not take the bus scenario's associative arrays, and the
  // four-state run does not need it
`ifndef __ICARUS__
  `include "tb_bus.svh"
  `include "tb_randstart.svh"
`endif

  // Count a failure, and show every one when the expectations are shifted on purpose
  task automatic fail(input string message);
    errors++;
    if (errors <= 40 || selftest)
      $display("top: ERROR %s (crossing %0d, %0t)", message, crossing_index, $realtime);
  endtask

  function automatic int bx_of(input int index);
    return (start_bx + index) % ORBIT;
  endfunction

  function automatic real crossing_start(input int index);
    return FIRST_CROSSING + index * CROSSING;
  endfunction

  function automatic int index_at(input real when);
    return int'($floor((when - FIRST_CROSSING) / CROSSING));
  endfunction

  // Lane word of an empty crossing
  function automatic logic [13:0] empty_word(input int bx, input int lane);
    logic [103:0] frame;
    frame = {crc8(bx[3:0], 96'b0), 96'b0};
    return {sync_bit(bx[11:0]), frame[13 * lane +: 13]};
  endfunction

  function automatic logic [13:0] word_of(input int index, input int link, input int lane);
    if (link_held[link])
      return 14'h0;
    if (index >= lead_crossings && index < lead_crossings + crossings)
      return lane_word[(index - lead_crossings) * 32 + link * 8 + lane];
    return empty_word(bx_of(index), lane);
  endfunction

  function automatic logic [31:0] expected_of(input int index, input int column);
    if (index >= lead_crossings && index < lead_crossings + crossings)
      return expect_word[(index - lead_crossings) * 15 + column];
    return 32'h0;
  endfunction

  function automatic logic blank(input string line);
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] == "#" || line[position] == "/")
        return 1'b1;
      if (line[position] != " " && line[position] != "\t" && line[position] != "\n"
          && line[position] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read case.txt
  task automatic read_settings(output logic ok);
    int    file;
    string line;
    string key;
    string text;
    int    value;
    ok = 1'b0;
    file = $fopen({case_dir, "/case.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/case.txt"});
      return;
    end
    start_bx = -1;
    crossings = -1;
    first_check_bx = -1;
    case_triplets = -1;
    case_image = -1;
    d_value = D_DEFAULT;
    l_value = L_DEFAULT;
    data_first = -1;
    data_crossings = -1;
    while ($fgets(line, file) > 0) begin
      if (blank(line))
        continue;
      split_setting(line, key, text);
      if (key == "crc_errors") begin
        read_injected(text);
        continue;
      end
      if ($sscanf(text, "%d", value) != 1)
        continue;
      if (key == "start_bx")
        start_bx = value;
      else if (key == "crossings")
        crossings = value;
      else if (key == "first_check_bx")
        first_check_bx = value;
      else if (key == "triplets")
        case_triplets = value;
      else if (key == "image")
        case_image = value;
      else if (key == "d")
        d_value = value;
      else if (key == "l")
        l_value = value;
      else if (key == "data_first")
        data_first = value;
      else if (key == "data_crossings")
        data_crossings = value;
    end
    $fclose(file);
    if (start_bx < 0 || crossings <= 0 || first_check_bx < 0 || case_triplets < 0 || case_image < 0) begin
      fail("case.txt lacks start_bx, crossings, first_check_bx, triplets or image");
      return;
    end
    if (case_triplets != TRIPLETS || case_image != IMAGE) begin
      fail($sformatf("case is for image %0d with %0d triplets, the design is image %0d with %0d",
                     case_image, case_triplets, IMAGE, TRIPLETS));
      return;
    end
    ok = 1'b1;
  endtask

  // Split a key = value line
  task automatic split_setting(input string line, output string key, output string text);
    int equals;
    int first;
    int last;
    equals = 0;
    while (equals < line.len() && line[equals] != "=")
      equals++;
    first = 0;
    while (first < equals && (line[first] == " " || line[first] == "\t"))
      first++;
    last = equals - 1;
    while (last > first && (line[last] == " " || line[last] == "\t"))
      last--;
    key = "";
    text = "";
    if (equals + 1 < line.len()) begin
      key = line.substr(first, last);
      text = line.substr(equals + 1, line.len() - 1);
    end
  endtask

  // Parse the link:bx list of injected CRC errors
  task automatic read_injected(input string line);
    int position;
    int link;
    int bx;
    position = 0;
    while (position < line.len()) begin
      if (line[position] == ":" && position > 0 && line[position - 1] >= "0" && line[position - 1] <= "3") begin
        link = line[position - 1] - "0";
        bx = 0;
        position++;
        while (position < line.len() && line[position] >= "0" && line[position] <= "9") begin
          bx = bx * 10 + (line[position] - "0");
          position++;
        end
        injected_link.push_back(link);
        injected_index.push_back(bx);
      end else
        position++;
    end
  endtask

  // Read lanes.hex and expected.hex
  task automatic read_tables(output logic ok);
    int          file;
    string       line;
    int          index;
    int          bx;
    logic [13:0] value [32];
    logic [31:0] column_value [15];
    ok = 1'b0;

    lane_word = new[crossings * 32];
    expect_word = new[crossings * 15];

    file = $fopen({case_dir, "/lanes.hex"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/lanes.hex"});
      return;
    end
    index = 0;
    while ($fgets(line, file) > 0) begin
      if (blank(line))
        continue;
      if (index >= crossings) begin
        fail("lanes.hex has more lines than crossings");
        return;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  bx, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11],
                  value[12], value[13], value[14], value[15], value[16], value[17], value[18], value[19], value[20], value[21], value[22],
                  value[23], value[24], value[25], value[26], value[27], value[28], value[29], value[30], value[31]) != 33
          || bx != bx_of(index)) begin
        fail($sformatf("lanes.hex line %0d is not crossing %0d: %s", index, bx_of(index), line));
        return;
      end
      for (int lane = 0; lane < 32; lane++)
        lane_word[index * 32 + lane] = value[lane];
      index++;
    end
    $fclose(file);
    if (index != crossings) begin
      fail($sformatf("lanes.hex has %0d lines, case.txt says %0d", index, crossings));
      return;
    end

    file = $fopen({case_dir, "/expected.hex"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/expected.hex"});
      return;
    end
    index = 0;
    while ($fgets(line, file) > 0) begin
      if (blank(line))
        continue;
      if (index >= crossings) begin
        fail("expected.hex has more lines than crossings");
        return;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  bx, column_value[0], column_value[1], column_value[2], column_value[3], column_value[4], column_value[5], column_value[6], column_value[7], column_value[8], column_value[9], column_value[10], column_value[11],
                  column_value[12], column_value[13], column_value[14]) != 16
          || bx != bx_of(index)) begin
        fail($sformatf("expected.hex line %0d is not crossing %0d: %s", index, bx_of(index), line));
        return;
      end
      for (int column = 0; column < 15; column++)
        expect_word[index * 15 + column] = column_value[column];
      index++;
    end
    $fclose(file);
    if (index != crossings) begin
      fail($sformatf("expected.hex has %0d lines, case.txt says %0d", index, crossings));
      return;
    end
    ok = 1'b1;
  endtask

  // Queue host.hex and host_response.hex
  task automatic read_host(output logic ok);
    int         file;
    string      line;
    logic [7:0] value;
    int         count;
    ok = 1'b0;
    file = $fopen({case_dir, "/host.hex"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/host.hex"});
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (blank(line))
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail({"bad line in host.hex: ", line});
        return;
      end
      host_stream.push_back(value);
      count++;
    end
    $fclose(file);
    $display("top: host.hex has %0d bytes", count);

    file = $fopen({case_dir, "/host_response.hex"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_dir, "/host_response.hex"});
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (blank(line))
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail({"bad line in host_response.hex: ", line});
        return;
      end
      host_answer.push_back(value);
      count++;
    end
    $fclose(file);
    $display("top: host_response.hex has %0d bytes", count);
    ok = 1'b1;
  endtask

  // Set arrival offsets and lane skews
  task automatic set_timing();
    int  seed;
    int  skew_max;
    int  offset;
    arrival[0] = 4000.0;
    arrival[1] = 6500.0;
    arrival[2] = 9000.0;
    arrival[3] = 12000.0;
    for (int link = 0; link < 4; link++)
      if ($value$plusargs($sformatf("arrival%0d=%%d", link), offset))
        arrival[link] = offset;
    if (!$value$plusargs("skew_seed=%d", seed))
      seed = 7;
    if (!$value$plusargs("skew_max=%d", skew_max))
      skew_max = 3571;

    // Draw skews from a fixed generator so that every simulator sees the same ones
    for (int lane = 0; lane < 32; lane++) begin
      seed = (seed * 1103515245 + 12345) & 32'h7fffffff;
      skew[lane] = (skew_max == 0) ? 0.0 : real'((seed >> 8) % (2 * skew_max + 1) - skew_max);
    end
    for (int link = 0; link < 4; link++)
      $display("top: link %0d arrives %0.0f ps after the crossing, lane skews %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps",
               link, arrival[link], skew[8 * link], skew[8 * link + 1], skew[8 * link + 2],
               skew[8 * link + 3], skew[8 * link + 4], skew[8 * link + 5], skew[8 * link + 6],
               skew[8 * link + 7]);
  endtask

  // Load the case
  initial begin : load
    logic ok;
    case_ready = 1'b0;
    errors = 0;
    crossing_index = -1;
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=<folder> given");
      finish_run();
    end
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "short";
    if (!$value$plusargs("tail=%d", tail_crossings))
      tail_crossings = 1000;
    if (!$value$plusargs("lead_orbits=%d", lead_crossings))
      lead_crossings = 0;
    lead_crossings = lead_crossings * ORBIT;
    if (!$value$plusargs("latency_limit=%d", latency_limit))
      latency_limit = 24;
    $display("top: case %s, scenario %s", case_dir, scenario);

    read_settings(ok);
    if (ok)
      read_tables(ok);
    if (ok)
      read_host(ok);
    if (!ok)
      finish_run();

    first_check_index = 1 << 30;
    total = lead_crossings + crossings + tail_crossings;
    input_end = new[total];
    done_flag = new[total];
    gap_flag = new[total];
    for (int index = 0; index < total; index++) begin
      input_end[index] = 0.0;
      done_flag[index] = 1'b0;
      gap_flag[index] = 1'b0;
    end
    set_timing();
    $display("top: %0d crossings from BX %0d, checked from BX %0d, D %0d, L %0d",
             crossings, start_bx, first_check_bx, d_value, l_value);
    if (lead_crossings > 0)
      $display("top: %0d empty crossings run ahead of the case", lead_crossings);
    if (data_first >= 0)
      data_start = lead_crossings + data_first;
    case_ready = 1'b1;
  end

  // Crossing clock
  initial begin
    bx_clk = 1'b0;
    #(FIRST_CROSSING);
    forever begin
      bx_clk = !bx_stopped;
      crossing_index++;
      #(CROSSING / 2.0);
      bx_clk = 1'b0;
      #(CROSSING / 2.0);
    end
  end

  // Backplane orbit marker
  initial begin
    int delay;
    orbit = 1'b0;
    if (!$value$plusargs("backplane_seed=%d", backplane_seed))
      backplane_seed = 11;
    wait (case_ready);
    forever begin
      @(posedge bx_clk);
      backplane_seed = (backplane_seed * 1103515245 + 12345) & 32'h7fffffff;
      delay = 2000 + (backplane_seed >> 8) % 3001;
      #(delay);
      orbit = (bx_of(crossing_index) == marker_bx);
    end
  end

  // Accept pattern of a crossing
  function automatic logic accept_wanted(input int index, input int rule_start, input logic overload);
    if (index < accept_start || index >= accept_end)
      return 1'b0;
    if (overload)
      return (index - accept_start) % 3 == 0;
    if (index < rule_start)
      return 1'b0;

    // Burst takes each accept at the first crossing that the rules allow
    if (accept_mode == "burst")
      case ((index - rule_start) % 240)
        0, 3, 25, 100: return 1'b1;
        default: return 1'b0;
      endcase
    case ((index - rule_start) % 240)
      0, 3, 120, 123: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Level-1 accepts, one crossing high, changing 1.0 to 6.0 ns after the crossing edge
  initial begin : accept_source
    int    delay;
    int    index;
    int    rule_start;
    logic  overload;
    logic  want;
    string path;
    l1a = 1'b0;
    accepts_driven = 0;
    accepts_done = 1'b0;
    accept_start = -1;
    accept_end = -1;
    accept_file = 0;
    last_accept_time = 0.0;
    if (!$value$plusargs("accepts=%s", accept_mode))
      accept_mode = "none";
    if (!$value$plusargs("accept_seed=%d", accept_seed))
      accept_seed = 13;
    if (!$value$plusargs("overload_crossings=%d", overload_crossings))
      overload_crossings = 1200;
    if (!$value$plusargs("recovery_crossings=%d", recovery_crossings))
      recovery_crossings = 960;
    if (!$value$plusargs("drain_limit=%d", drain_limit))
      drain_limit = 20000;
    wait (case_ready);
    if (accept_mode != "none" && accept_mode != "rule" && accept_mode != "burst" && accept_mode != "overload") begin
      fail({"unknown +accepts=", accept_mode});
      accept_mode = "none";
    end
    if ($value$plusargs("accepts_out=%s", path)) begin
      accept_file = $fopen(path, "w");
      if (accept_file == 0)
        fail({"cannot write ", path});
    end
    if (accept_mode == "none")
      accepts_done = 1'b1;

    // Wait for the control block to place the first accept
    while (!accepts_done && accept_start < 0)
      @(posedge bx_clk);
    overload = (accept_mode == "overload");
    rule_start = accept_start;
    if (!accepts_done)
      $display("top: %s accepts from crossing %0d", accept_mode, accept_start);
    while (!accepts_done) begin
      @(posedge bx_clk);
      index = crossing_index;

      // Let the readout drain, then follow the rule for a while
      if (overload && index >= accept_start + overload_crossings) begin
        overload = 1'b0;
        $display("top: overload ended at crossing %0d after %0d accepts, waiting for the readout to drain",
                 index, accepts_driven);
        wait_readout_idle(index + drain_limit);
        rule_start = crossing_index + 1;
        accept_end = rule_start + recovery_crossings;
        $display("top: accepts follow the rule from crossing %0d to %0d", rule_start, accept_end - 1);
        continue;
      end
      if (index >= accept_end) begin
        accepts_done = 1'b1;
        $display("top: %0d accepts driven, the last before crossing %0d", accepts_driven, accept_end);
        continue;
      end

      want = accept_wanted(index, rule_start, overload);
      accept_seed = (accept_seed * 1103515245 + 12345) & 32'h7fffffff;
      delay = 1000 + (accept_seed >> 8) % 5001;
      #(delay);
      l1a = want;
      if (want) begin
        accepts_driven++;
        last_accept_time = $realtime;
        if (accept_file != 0 && overload)
          $fwrite(accept_file, "%0d %0d overload\n", index, bx_of(index));
        else if (accept_file != 0 && accept_mode == "burst")
          $fwrite(accept_file, "%0d %0d burst\n", index, bx_of(index));
        else if (accept_file != 0)
          $fwrite(accept_file, "%0d %0d rule\n", index, bx_of(index));
      end
    end
    if (accept_file != 0)
      $fclose(accept_file);
  end

  // Log the readout counters for the readout checker
  task automatic read_readout_counters();
    string       names [9];
    logic [23:0] addresses [9];
    logic [31:0] value;
    logic        ok;
    names = '{"FRAMES_SENT", "ACCEPT_COUNT", "EVENTS_SENT", "GAP_RECORDS_SENT", "FIFO_LEVEL",
              "EVENTS_WRITTEN", "EVENTS_DROPPED", "ACCEPTS_UNSERVED", "AGE_MAX"};
    addresses = '{FRAMES_SENT, 24'h000300, 24'h000301, 24'h000302, 24'h000305, 24'h000401, 24'h000402,
                  24'h000403, 24'h000407};
    for (int entry = 0; entry < 9; entry++) begin
      host_read(addresses[entry], value, ok);
      if (ok)
        $display("top: readout %s = %0d", names[entry], value);
      if (ok && addresses[entry] == FRAMES_SENT && value != rgmii.frame_count)
        fail($sformatf("FRAMES_SENT reads %0d, the receiver counted %0d frames", value, rgmii.frame_count));
    end
  endtask

  // Wait until the RGMII transmitter has been quiet for 100 crossings after the last accept
  task automatic wait_readout_idle(input int limit);
    real quiet;
    quiet = 100.0 * CROSSING;
    while (($realtime - rgmii.last_activity < quiet || $realtime - last_accept_time < quiet)
           && crossing_index < limit)
      @(posedge bx_clk);
    if (crossing_index >= limit)
      fail($sformatf("the readout was still sending at crossing %0d", limit));
  endtask

  // Local oscillator with slow drift
  initial begin
    real edge_time;
    real period;
    real drift_period;
    int  drift_ppm;
    int  start;
    if (!$value$plusargs("osc_start=%d", start))
      start = 1900;
    if (!$value$plusargs("drift_ppm=%d", drift_ppm))
      drift_ppm = 100;
    if (!$value$plusargs("drift_period_ns=%f", drift_period))
      drift_period = 40000.0;
    drift_period = drift_period * 1000.0;
    osc_clk = 1'b0;
    edge_time = start;
    forever begin
      period = 8000.0 * (1.0 + drift_ppm * 1.0e-6 * $sin(2.0 * PI * edge_time / drift_period));
      edge_time = edge_time + 0.5 * period;
      #(edge_time - $realtime);
      osc_clk = ~osc_clk;
    end
  end

  // Input lanes at bit level
  for (genvar link = 0; link < 4; link++) begin : input_link
    for (genvar lane = 0; lane < 8; lane++) begin : input_lane
      initial begin
        real         start;
        real         bit_time;
        logic [13:0] word;
        link_pins[link][lane] = 1'b0;
        wait (case_ready);
        for (int index = 0; index < total; index++) begin
          word = word_of(index, link, lane);
          start = crossing_start(index) + arrival[link] + skew[8 * link + lane];
          for (int position = 13; position >= 0; position--) begin
            bit_time = start + (13 - position) * BIT;
            if (bit_time > $realtime)
              #(bit_time - $realtime);
            link_pins[link][lane] = word[position];
          end
          if (start + 14.0 * BIT > input_end[index])
            input_end[index] = start + 14.0 * BIT;
        end
      end
    end
  end

  // Design under test
  // Clock-loss monitor times shortened for simulation
  otf_top #(
    .IMAGE(IMAGE), .TRIPLETS(TRIPLETS),
    .STEADY(1024), .LOCK_HOLD(512), .PLL_TIMEOUT(8192), .PLL_RESET(64), .LINK_WAIT(LINK_WAIT),
    .PHY_RESET_CYCLES(1000)
  ) dut (
    .bx_clk       (bx_clk),
    .l1a          (l1a),
    .orbit        (orbit),
    .link0_rx     (link_pins[0]),
    .link1_rx     (link_pins[1]),
    .link2_rx     (link_pins[2]),
    .link3_rx     (link_pins[3]),
    .out_tx       (out_tx),
    .osc_clk      (osc_clk),
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n)
  );

  usb_fifo_model usb (
    .usb_clk    (usb_clk),
    .usb_data   (usb_data),
    .usb_rxf_n  (usb_rxf_n),
    .usb_txe_n  (usb_txe_n),
    .usb_rd_n   (usb_rd_n),
    .usb_wr_n   (usb_wr_n),
    .usb_oe_n   (usb_oe_n),
    .usb_siwu_n (usb_siwu_n)
  );

  out_link_receiver receiver (
    .bx_clk (bx_clk),
    .lanes  (out_tx)
  );

  rgmii_receiver rgmii (
    .txc    (rgmii_txc),
    .txd    (rgmii_txd),
    .tx_ctl (rgmii_tx_ctl)
  );

  // Check every output frame
  initial begin : frame_check
    last_index = -1;
    checked = 0;
    alternatives_used = 0;
    multiple = 0;
    triples = 0;
    gap_crossings = 0;
    have_latency = 1'b0;
    latency_min = 1.0e30;
    latency_max = 0.0;
    window_link = -1;
    window_start = 0;
    window_end = 0;
    out_reset_pending = 1'b0;
    out_reset_hit = 1'b0;
    forever begin
      @(receiver.frame_count);
      while (receiver.queue_bx.size() != 0)
        check_frame(receiver.queue_bx.pop_front(), receiver.queue_words.pop_front(),
                    receiver.queue_time.pop_front());
    end
  end

  task automatic check_frame(input int bx, input logic [111:0] words, input real frame_time);
    logic [103:0] frame;
    logic [95:0]  data;
    logic [7:0]   crc;
    int           index;
    logic [31:0]  want [3];
    logic         match;
    logic         alternative;
    real          latency;
    logic         interrupted;

    for (int lane = 0; lane < 8; lane++)
      frame[13 * lane +: 13] = words[14 * lane +: 13];
    data = frame[95:0];
    crc = frame[103:96];
    index = crossing_index - ((bx_of(crossing_index) - bx + ORBIT) % ORBIT);
    interrupted = out_reset_hit || (receiver.lock_losses + receiver.bx_losses != out_reset_losses);

    // Leave the frames after a configuration clear unchecked
    if (index >= frames_until)
      return;

    // Frames after a move of the backplane marker must be empty
    if (marker_moved && frame_time >= marker_moved_time) begin
      moved_frame(bx, data, crc);
      return;
    end

    // Sort out idle and broken frames
    if (crc != crc8(bx[3:0], data)) begin
      if (out_reset_pending)
        out_reset_hit = 1'b1;
      else if (index < first_check_index)
        ;
      else if (data == 96'b0 && crc == crc8(4'd0, 96'b0))
        fail($sformatf("idle frame in traffic at output BX %0d", bx));
      else
        fail($sformatf("output frame for BX %0d fails its CRC", bx));
      return;
    end
    if (index < 0)
      return;

    // Account for every crossing since the last frame
    if (index >= first_check_index && last_index >= first_check_index && index != last_index + 1) begin
      if (out_reset_pending && interrupted) begin
        for (int missing = last_index + 1; missing < index; missing++)
          if (missing >= 0 && missing < total) begin
            gap_flag[missing] = 1'b1;
            gap_crossings++;
          end
      end else
        fail($sformatf("output frame for BX %0d follows BX %0d", bx, bx_of(last_index)));
    end
    if (out_reset_pending && interrupted) begin
      out_reset_pending = 1'b0;
      out_reset_hit = 1'b0;
      $display("top: output frames resume at BX %0d after %0d missing crossings", bx, index - last_index - 1);
    end
    last_index = index;

    if (index < first_check_index || index >= total)
      return;

    // Compare the candidates
    want[0] = expected_of(index, 0);
    want[1] = expected_of(index, 1);
    want[2] = expected_of(index, 2);
    match = (data == {want[2], want[1], want[0]});
    alternative = 1'b0;
    if (!match && window_link >= 0 && index >= window_start && index <= window_end) begin
      want[0] = expected_of(index, 3 + 3 * window_link);
      want[1] = expected_of(index, 4 + 3 * window_link);
      want[2] = expected_of(index, 5 + 3 * window_link);
      alternative = (data == {want[2], want[1], want[0]});
    end
    recovery_check(index, data, frame_time, match, alternative);
    if (!match && !alternative)
      fail($sformatf("BX %0d candidates %08h %08h %08h, expected %08h %08h %08h",
                     bx, data[31:0], data[63:32], data[95:64],
                     expected_of(index, 0), expected_of(index, 1), expected_of(index, 2)));
    if (alternative)
      alternatives_used++;
    if ((data[31:0] != 0) + (data[63:32] != 0) + (data[95:64] != 0) >= 2)
      multiple++;
    if (data[31:0] != 0 && data[63:32] != 0 && data[95:64] != 0)
      triples++;
    done_flag[index] = 1'b1;
    checked++;
    if (index == data_start)
      data_first_time = frame_time;
    if (data_start >= 0 && index == data_start + data_crossings - 1)
      data_last_time = frame_time;

    // Measure the latency
    latency = frame_time - input_end[index];
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > latency_limit * CROSSING)
      fail($sformatf("latency %0.3f ns at BX %0d is over %0d crossings", latency / 1000.0, bx, latency_limit));
    if (!have_latency) begin
      have_latency = 1'b1;
      latency_reference = latency;
      $display("top: first checked frame BX %0d, latency %0.3f ns (%0.3f crossings)",
               bx, latency / 1000.0, latency / CROSSING);
    end else if (latency > latency_reference + LATENCY_TOLERANCE || latency < latency_reference - LATENCY_TOLERANCE)
      fail($sformatf("latency moved from %0.3f ns to %0.3f ns at BX %0d",
                     latency_reference / 1000.0, latency / 1000.0, bx));
  endtask

  // Host register access
  task automatic host_write(input logic [23:0] address, input logic [31:0] data);
    usb.push(8'h01);
    usb.push(address[23:16]);
    usb.push(address[15:8]);
    usb.push(address[7:0]);
    usb.push(data[31:24]);
    usb.push(data[23:16]);
    usb.push(data[15:8]);
    usb.push(data[7:0]);
    usb.expect_exact(8'h81);
    usb.expect_exact(8'h00);
  endtask

  // Wait for the host queue to drain, allowing eight cycles a byte
  task automatic wait_host_idle(output logic ok);
    int cycles;
    int limit;
    cycles = 0;
    limit = 20000 + 8 * usb.pending();
    while (usb.pending() != 0 && cycles < limit) begin
      @(posedge usb_clk);
      cycles++;
    end
    ok = (usb.pending() == 0);
    if (!ok)
      fail($sformatf("usb transfer did not finish within %0d cycles", limit));
  endtask

  task automatic host_read(input logic [23:0] address, output logic [31:0] data, output logic ok);
    logic [7:0] status;
    usb.push(8'h02);
    usb.push(address[23:16]);
    usb.push(address[15:8]);
    usb.push(address[7:0]);
    usb.expect_exact(8'h82);
    repeat (5)
      usb.expect_capture();
    wait_host_idle(ok);
    data = 32'h0;
    if (!ok)
      return;
    status = usb.captured.pop_front();
    for (int count = 0; count < 4; count++)
      data = {data[23:0], usb.captured.pop_front()};
    if (status != 8'h00) begin
      fail($sformatf("read of %06h ended with status %02h", address, status));
      ok = 1'b0;
    end
  endtask

  // Write RESET_CONTROL with its last byte taken in a crossing of one parity
  task automatic reset_at_parity(input logic [31:0] pulse, input int parity, output int landed);
    logic ok;
    real  push_time;
    real  predicted;
    real  offset;
    usb.push(8'h01);
    usb.push(RESET_CONTROL[23:16]);
    usb.push(RESET_CONTROL[15:8]);
    usb.push(RESET_CONTROL[7:0]);
    usb.push(pulse[31:24]);
    usb.push(pulse[23:16]);
    usb.push(pulse[15:8]);
    wait_host_idle(ok);

    // Hold off stalls so that the delay from push to take stays the same
    usb.quiet = 1'b1;
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge usb_clk);
      #(1000);
      if (reset_lag <= 0.0)
        break;
      predicted = $realtime + reset_lag;
      offset = predicted - crossing_start(index_at(predicted));
      if (index_at(predicted) % 2 == parity && offset > 3000.0 && offset < CROSSING - 3000.0)
        break;
    end
    push_time = $realtime;
    usb.push(pulse[7:0]);
    usb.expect_exact(8'h81);
    usb.expect_exact(8'h00);
    wait_host_idle(ok);
    usb.quiet = 1'b0;
    reset_lag = usb.last_taken_time - push_time;
    landed = index_at(usb.last_taken_time);
  endtask

  task automatic wait_crossings(input int count);
    repeat (count)
      @(posedge bx_clk);
  endtask

  // Injected CRC errors between two counter snapshots
  task automatic read_crc_counters(input logic closing, output logic ok);
    logic [31:0] value;
    ok = 1'b1;
    for (int link = 0; link < 4; link++) begin
      host_read(CRC_ERRORS + link, value, ok);
      if (closing)
        count_end[link] = value[15:0];
      else
        count_start[link] = value[15:0];
      if (!ok)
        return;
    end
  endtask

  // Scenarios
  initial begin : control
    logic        ok;
    int          snapshot_start;
    int          snapshot_end;
    int          landed;
    int          reset_link;
    int          relock_limit;
    int          ready_limit;
    int          parity_seen [2];
    logic [31:0] status;
    logic [31:0] engine_status;
    logic        seen_unlocked;

    wait (case_ready);
    check_until = lead_crossings + crossings;

    // Wait for every clock and domain, as the host software does
    if (!$value$plusargs("ready_limit=%d", ready_limit))
      ready_limit = 4000;

`ifndef __ICARUS__
    // Keep the host silent until the engine has aligned, then read back the configuration
    if (scenario == "randstart") begin
      randstart_scenario(ready_limit);
      ready_limit += crossing_index;
    end
`endif
    status = 32'h0;
    while (crossing_index < ready_limit && (status[5:0] != 6'h00 || status[13:8] != 6'h3f)) begin
      wait_crossings(4);
      host_read(DOMAIN_STATUS, status, ok);
    end
    if (status[5:0] != 6'h00 || status[13:8] != 6'h3f) begin
      fail($sformatf("DOMAIN_STATUS still %h after %0d crossings", status, ready_limit));
      finish_run();
    end
    $display("top: design ready at crossing %0d, DOMAIN_STATUS %h", crossing_index, status);

    // Play host.hex
    foreach (host_stream[position])
      usb.push(host_stream[position]);
    foreach (host_answer[position])
      usb.expect_exact(host_answer[position]);
    wait_host_idle(ok);
    host_done_index = crossing_index;
    host_read(LINK_STATUS, status, ok);
    host_read(ENGINE_STATUS, engine_status, ok);
    $display("top: after the table load LINK_STATUS %h, ENGINE_STATUS %h", status, engine_status);

    // Start checking at the first crossing with first_check_bx after the table
    // load. The random-start runs load their tables orbits ahead of the case,
    // whose checks and injected errors then start with the case itself.
    check_from = host_done_index;
    if (scenario == "randstart" && lead_crossings > host_done_index)
      check_from = lead_crossings;
    for (int index = check_from; index < lead_crossings + crossings && first_check_index > index; index++)
      if (bx_of(index) == first_check_bx)
        first_check_index = index;
    if (first_check_index >= lead_crossings + crossings) begin
      fail($sformatf("no crossing with BX %0d follows the table load at crossing %0d",
                     first_check_bx, host_done_index));
      finish_run();
    end
    $display("top: host.hex played and answered by crossing %0d, checks start at crossing %0d",
             host_done_index, first_check_index);
    if (data_start >= 0)
      $display("top: %0d data crossings from crossing %0d (BX %0d), %0d crossings after the table load",
               data_crossings, data_start, bx_of(data_start), data_start - host_done_index);

    // End a long run at once if its first data crossings can no longer be checked
    if ($test$plusargs("require_data") && first_check_index > data_start)
      finish_run();

    // Accept crossings whose whole window lies in the checked range
    if (!$value$plusargs("accept_end=%d", accept_end))
      accept_end = (accept_mode == "overload") ? total : lead_crossings + crossings + ACCEPT_DELAY;
    accept_start = first_check_index + ACCEPT_DELAY + 2;
    foreach (injected_index[entry])
      for (int index = check_from; index < lead_crossings + crossings; index++)
        if (bx_of(index) == injected_index[entry]) begin
          injected_index[entry] = index;
          break;
        end

    // Snapshot the CRC error counters
    snapshot_start = crossing_index;
    read_crc_counters(1'b0, ok);
    snapshot_end = crossing_index;

    if (scenario == "linkreset") begin
      if (!$value$plusargs("reset_link=%d", reset_link))
        reset_link = 2;
      if (!$value$plusargs("relock_limit=%d", relock_limit))
        relock_limit = 5000;
      while (checked < 10 && crossing_index < first_check_index + 200)
        @(posedge bx_clk);
      window_start = crossing_index - 2;
      window_end = total;
      window_link = reset_link;
      $display("top: reset of link %0d alone at crossing %0d", reset_link, crossing_index);
      host_write(RESET_CONTROL, 32'h1 << (1 + reset_link));
      wait_host_idle(ok);

      // Poll LINK_STATUS until the link is back
      seen_unlocked = 1'b0;
      forever begin
        wait_crossings(8);
        host_read(LINK_STATUS, status, ok);
        if (!ok)
          break;
        if ((status[3:0] | (4'b1 << reset_link)) != 4'hf)
          fail($sformatf("LINK_STATUS %h shows another link unlocked", status));
        if (!status[reset_link])
          seen_unlocked = 1'b1;
        else if (seen_unlocked)
          break;
        if (crossing_index > window_start + relock_limit) begin
          fail($sformatf("link %0d not locked again within %0d crossings", reset_link, relock_limit));
          break;
        end
      end
      window_end = crossing_index;
      if (!seen_unlocked)
        fail($sformatf("LINK_STATUS never showed link %0d unlocked after its reset", reset_link));
      $display("top: link %0d locked again by crossing %0d, %0d crossings after its reset",
               reset_link, window_end, window_end - window_start - 2);
      wait_crossings(l_value + 40);
      if (alternatives_used == 0)
        fail($sformatf("no frame showed link %0d empty, so the reset was not seen", reset_link));
      check_until = (crossing_index > lead_crossings + crossings) ? crossing_index : lead_crossings + crossings;
    end

    if (scenario == "outreset") begin
      parity_seen[0] = 0;
      parity_seen[1] = 0;
      landed = 0;
      reset_lag = 0.0;
      while (checked < 10 && crossing_index < first_check_index + 200)
        @(posedge bx_clk);
      for (int attempt = 0; attempt < 8 && (parity_seen[0] == 0 || parity_seen[1] == 0); attempt++) begin
        out_reset_losses = receiver.lock_losses + receiver.bx_losses;
        out_reset_pending = 1'b1;
        reset_at_parity(32'h20, (parity_seen[0] == 0) ? 0 : 1, landed);
        parity_seen[landed % 2]++;
        $display("top: output link reset taken in crossing %0d, parity %0d", landed, landed % 2);
        while (out_reset_pending && crossing_index < landed + 2 * ORBIT)
          @(posedge bx_clk);
        if (out_reset_pending) begin
          fail("output frames did not resume within two orbits of the reset");
          break;
        end
        wait_crossings(40);
      end
      if (parity_seen[0] == 0 || parity_seen[1] == 0)
        fail("output link resets did not cover both crossing parities");
      check_until = (crossing_index > lead_crossings + crossings) ? crossing_index : lead_crossings + crossings;
    end

    recovery_scenarios();
    backplane_scenarios();
`ifndef __ICARUS__
    if (scenario == "bus")
      bus_scenario();
`endif

    // Let the last frames out
    while (crossing_index < check_until + l_value + 30)
      @(posedge bx_clk);

    // Let the readout drain after the last accept, then read its counters
    if (accept_mode != "none") begin
      while (!accepts_done)
        @(posedge bx_clk);
      wait_readout_idle(crossing_index + drain_limit);
      $display("top: readout quiet at crossing %0d", crossing_index);
      read_readout_counters();
    end

`ifndef __ICARUS__
    if (scenario == "randstart")
      randstart_finish();
`endif

    // Compare the CRC error counters
    if (scenario == "short" || scenario == "randstart") begin
      read_crc_counters(1'b1, ok);
      for (int link = 0; link < 4; link++)
        injected[link] = 0;
      foreach (injected_index[entry]) begin
        if (injected_index[entry] >= snapshot_start - d_value - 2 && injected_index[entry] <= snapshot_end + 2)
          fail($sformatf("injected CRC error at crossing %0d falls into the counter snapshot",
                         injected_index[entry]));
        else if (injected_index[entry] > snapshot_end)
          injected[injected_link[entry]]++;
      end
      for (int link = 0; link < 4; link++) begin
        $display("top: link %0d CRC_ERRORS went from %0d to %0d, %0d injected", link, count_start[link],
                 count_end[link], injected[link]);
        if (count_end[link] - count_start[link] != injected[link])
          fail($sformatf("link %0d counted %0d CRC errors, %0d were injected", link,
                         count_end[link] - count_start[link], injected[link]));
      end
    end
    finish_run();
  end

  // Give up if the run does not end
  initial begin
    wait (case_ready);
    while (crossing_index < total - 1)
      @(posedge bx_clk);
    fail("timeout: the run did not end before the stimulus ran out");
    finish_run();
  end

  // Report progress
  initial begin
    wait (case_ready);
    forever begin
      wait_crossings(2000);
      $display("top: crossing %0d, %0d frames checked, %0d errors", crossing_index, checked, errors);
      $fflush;
    end
  end

  // Every data crossing of a long case must be checked, one frame per crossing
  task automatic check_data();
    int  data_checked;
    real period;
    real input_period;
    if (data_first < 0 || data_crossings < 2) begin
      fail("case.txt gives no data_first and data_crossings, so the data crossings cannot be counted");
      return;
    end
    data_checked = 0;
    for (int index = data_start; index < data_start + data_crossings && index < total; index++)
      if (done_flag[index])
        data_checked++;
    $display("top: data crossings %0d to %0d, %0d of %0d checked, checks from crossing %0d",
             data_start, data_start + data_crossings - 1, data_checked, data_crossings, first_check_index);
    if (first_check_index > data_start)
      fail($sformatf("checks start at crossing %0d, after the first data crossing %0d, so the lead-in is shorter than the table load",
                     first_check_index, data_start));
    if (data_checked != data_crossings) begin
      fail($sformatf("%0d of %0d data crossings unchecked", data_crossings - data_checked, data_crossings));
      return;
    end

    // Show the crossing rate at the input pins and at the output link
    period = (data_last_time - data_first_time) / (data_crossings - 1);
    input_period = (input_end[data_start + data_crossings - 1] - input_end[data_start]) / (data_crossings - 1);
    $display("top: data crossings one every %0.3f ns at the input, output frames one every %0.3f ns, over %0.3f ms",
             input_period / 1000.0, period / 1000.0, (data_last_time - data_first_time) / 1.0e9);
    if (period > CROSSING + 1.0 || period < CROSSING - 1.0 || input_period > CROSSING + 1.0
        || input_period < CROSSING - 1.0)
      fail($sformatf("data crossings do not run at one per %0.3f ns", CROSSING / 1000.0));
  endtask

  // Final report
  task automatic finish_run();
    int missing;
    missing = 0;
    if (case_ready) begin
      for (int index = first_check_index; index < check_until && index < total; index++)
        if (!done_flag[index] && !gap_flag[index]) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("no output frame for BX %0d", bx_of(index)));
        end
      if (missing > 5)
        fail($sformatf("%0d output frames missing in all", missing));
      if (checked == 0 && frames_required)
        fail("no frame was checked");
      if ($test$plusargs("require_two") && multiple == 0)
        fail("no checked frame had two or more candidates");
      if ($test$plusargs("require_three") && triples == 0)
        fail("no checked frame had three candidates");
      if ($test$plusargs("require_data"))
        check_data();
      if (usb.host_bytes.size() != 0 || usb.expect_bytes.size() != 0)
        fail($sformatf("usb has %0d host bytes unsent and %0d responses outstanding",
                       usb.host_bytes.size(), usb.expect_bytes.size()));
      if (accept_mode != "none" && rgmii.frame_count == 0)
        fail($sformatf("no readout frame arrived for %0d accepts, rgmii_txc made %0d edges",
                       accepts_driven, rgmii.txc_edges));
      errors += usb.errors + receiver.edge_errors + rgmii.errors();
      $display("top: %0d frames checked from BX %0d, %0d with two or more candidates, %0d with the reset link empty, %0d crossings in reset gaps",
               checked, first_check_bx, multiple, alternatives_used, gap_crossings);
      $display("top: %0d frames with three candidates", triples);
      $display("top: usb %0d bytes sent, %0d received, receiver lost word lock %0d times and BX lock %0d times",
               usb.sent_count, usb.received_count, receiver.lock_losses, receiver.bx_losses);
      $display("top: readout %0d accepts driven, %0d frames of %0d bytes received, %0d RGMII errors",
               accepts_driven, rgmii.frame_count, rgmii.byte_count, rgmii.errors());
      $display("top: %0d crossings simulated", crossing_index + 1);
      if (have_latency)
        $display("top: latency min %0.3f ns (%0.3f crossings), max %0.3f ns (%0.3f crossings)",
                 latency_min / 1000.0, latency_min / CROSSING, latency_max / 1000.0, latency_max / CROSSING);
    end
    if (errors == 0) begin
      $display("top: PASS %s %s", scenario, case_dir);
      $finish;
    end else begin
      $display("top: FAIL %s %s, %0d errors", scenario, case_dir, errors);
      $fatal(1, "top-level testbench failed");
    end
  endtask

endmodule
