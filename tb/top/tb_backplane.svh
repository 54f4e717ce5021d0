// Engine clock insertion and backplane capture

  // Run settings
  real         insertion = 0.0;
  real         capture_delay = 0.0;
  real         toggle_delay = 0.0;
  real         latency_expect = 0.0;
  int          backplane_resets = 2;
  int          backplane_accepts = 6;

  localparam logic [23:0] TAG_ERRORS = 24'h00010C;

  // Backplane crossing that carries the orbit marker, 0 unless it is moved
  int          marker_bx = 0;
  logic        marker_moved = 1'b0;
  real         marker_moved_time;
  real         marker_steady_time;
  int unsigned moved_frames = 0;
  int unsigned steady_frames = 0;
  int unsigned moved_broken = 0;
  int unsigned moved_candidates = 0;

  // Alignment checks
  logic        backplane_checks = 1'b0;
  int unsigned slot_checks = 0;
  int unsigned slot_errors = 0;
  real         capture_change_offset = -1.0;
  real         capture_edge_distance = 1.0e9;

  // Capture register models, driven in place of the design's own registers
  logic        orbit_model = 1'b0;
  logic        l1a_model = 1'b0;
  logic        toggle_model = 1'b0;

  // Set the engine clock tree before the PLLs start
  initial begin
    int value;
    if ($value$plusargs("insertion=%d", value))
      insertion = value;
    if ($value$plusargs("capture_delay=%d", value))
      capture_delay = value;
    if ($value$plusargs("toggle_delay=%d", value))
      toggle_delay = value;
    if ($value$plusargs("latency_expect=%d", value))
      latency_expect = value;
    void'($value$plusargs("backplane_resets=%d", backplane_resets));
    void'($value$plusargs("backplane_accepts=%d", backplane_accepts));
    #1;
    dut.clocks.engine_pll.insertion = insertion;
    if ($test$plusargs("open_loop"))
      dut.clocks.engine_pll.open_loop = 1'b1;
    if (scenario == "backplane")
      $display("top: engine clock tree insertion %0.0f ps, capture registers %0.0f ps, crossing toggle %0.0f ps, feedback %s",
               insertion, capture_delay, toggle_delay, $test$plusargs("open_loop") ? "open" : "closed");
  end

  // Take the marker and the accept on the falling edge of bx_ref, and change
  // the register outputs a set time later
  initial begin
    logic orbit_taken;
    logic l1a_taken;
    #1;
    if (capture_delay > 0.0) begin
      force dut.orbit_capture = orbit_model;
      force dut.l1a_capture = l1a_model;
      forever begin
        @(negedge dut.bx_ref);
        orbit_taken = orbit;
        l1a_taken = l1a;
        #(capture_delay);
        orbit_model = orbit_taken;
        l1a_model = l1a_taken;
        capture_change_offset = $realtime - crossing_start(index_at($realtime));
      end
    end
  end

  // Toggle the crossing phase a set time after the falling edge
  initial begin
    #1;
    if (toggle_delay > 0.0) begin
      force dut.crossing_toggle = toggle_model;
      forever begin
        @(negedge dut.bx_ref);
        #(toggle_delay);
        toggle_model = !toggle_model;
      end
    end
  end

  // Find the engine edge nearest to the change of the capture registers,
  // once the engine runs aligned
  always @(posedge dut.engine_clk) begin
    real distance;
    if (backplane_checks && capture_change_offset >= 0.0) begin
      distance = $realtime - crossing_start(index_at($realtime)) - capture_change_offset;
      if ((distance < 0.0 ? -distance : distance)
          < (capture_edge_distance < 0.0 ? -capture_edge_distance : capture_edge_distance))
        capture_edge_distance = distance;
    end
  end

  // Compare the engine slot and BX with the crossing on the backplane, in
  // the middle of every slot
  initial begin
    int  index;
    wait (case_ready);
    forever begin
      @(posedge bx_clk);
      index = crossing_index;
      for (int slot = 0; slot < 3; slot++) begin
        #(slot == 0 ? 4167.0 : 8333.0);
        if (backplane_checks && dut.engine_aligned && !dut.engine_rst) begin
          slot_checks++;
          if (dut.engine_slot != 2'(slot) || dut.engine_bx != 12'(bx_of(index))) begin
            slot_errors++;
            if (slot_errors <= 5)
              fail($sformatf("engine slot %0d of BX %0d in slot %0d of backplane crossing %0d (BX %0d)",
                             dut.engine_slot, dut.engine_bx, slot, index, bx_of(index)));
          end
        end
      end
    end
  end

  // Raise accepts one crossing long, changing 1.0, 3.5 and 6.0 ns after the edge
  task automatic raise_accepts(input int count);
    for (int accept = 0; accept < count; accept++) begin
      @(posedge bx_clk);
      #(1000.0 + 2500.0 * (accept % 3));
      l1a = 1'b1;
      #(CROSSING);
      l1a = 1'b0;
      settle(40);
    end
  endtask

  // Wait until every accept so far has given its event
  task automatic await_events();
    wait_readout_idle(crossing_index + drain_limit);
    $display("top: %0d accepts, %0d events", accept_index.size(), event_expected);
    if (event_expected != accept_index.size())
      fail($sformatf("events end at %0d, %0d accepts were raised", event_expected, accept_index.size()));
  endtask

  // Accepts, then engine resets each followed by accepts
  task automatic backplane_scenario();
    logic ok;
    await_traffic(100);
    backplane_checks = 1'b1;
    readout_checks = 1'b1;
    while (crossing_index < first_check_index + ACCEPT_DELAY + 10)
      @(posedge bx_clk);
    raise_accepts(backplane_accepts);
    await_events();

    for (int reset = 0; reset < backplane_resets; reset++) begin
      settle(50);
      latency_before = latency_last;
      $display("top: engine reset %0d at crossing %0d", reset, crossing_index);
      open_restart(crossing_index);
      restart_realigns = 1'b0;
      host_write(RESET_CONTROL, 32'h1);
      wait_host_idle(ok);
      await_restart(2 * ORBIT, 1'b0, ok);
      if (!ok)
        break;

      // Accept only crossings from G on, then let the events out
      while (crossing_index < restart_good + ACCEPT_DELAY + 10)
        @(posedge bx_clk);
      raise_accepts(backplane_accepts);
      await_events();
    end

    // Report the capture change against the engine edges
    if (capture_delay > 0.0) begin
      $display("top: capture registers change %0.3f ns into the crossing, the nearest engine edge %0.0f ps later",
               capture_change_offset / 1000.0, capture_edge_distance);
      if (capture_edge_distance > 100.0 || capture_edge_distance < -100.0)
        fail($sformatf("no engine edge within 100 ps of the capture change, the nearest is %0.0f ps away",
                       capture_edge_distance));
    end

    // Hold the latency to the expected figure
    if (latency_expect > 0.0 && have_latency
        && (latency_reference > latency_expect + 2.0 || latency_reference < latency_expect - 2.0))
      fail($sformatf("latency %0.3f ns, not the expected %0.3f ns", latency_reference / 1000.0,
                     latency_expect / 1000.0));
    if (slot_checks == 0)
      fail("the engine slot and BX were never compared");
    $display("top: backplane: insertion %0.0f ps, %0d slots compared, %0d accepts, %0d resets, %0d restarts, latency %0.3f ns",
             insertion, slot_checks, accept_index.size(), backplane_resets, restart_count, latency_reference / 1000.0);
    check_until = crossing_index;
  endtask

  // Count a frame that left after the marker moved. The links keep their own
  // numbering, so the engine must find every crossing wrong and send no candidates.
  task automatic moved_frame(input int bx, input logic [95:0] data, input logic [7:0] crc);
    moved_frames++;
    if ($realtime >= marker_steady_time)
      steady_frames++;
    if (data == 96'b0)
      return;
    if (crc != crc8(bx[3:0], data)) begin
      moved_broken++;
      if (moved_broken <= 5)
        fail($sformatf("output frame for BX %0d after the marker moved fails its CRC", bx));
      return;
    end
    moved_candidates++;
    if (moved_candidates <= 5)
      fail($sformatf("output frame for BX %0d after the marker moved carries candidates %08h %08h %08h", bx,
                     data[31:0], data[63:32], data[95:64]));
  endtask

`ifndef __ICARUS__
  // Read the tag and CRC error counters of every link, with the crossings
  // before and after each read
  task automatic read_link_errors(output logic [15:0] tags [4], output logic [15:0] crcs [4], output int opened [4],
                                  output int closed [4]);
    logic [31:0] value;
    logic        ok;
    for (int link = 0; link < 4; link++) begin
      opened[link] = crossing_index;
      host_read(TAG_ERRORS + 24'(link), value, ok);
      tags[link] = value[15:0];
      host_read(CRC_ERRORS + 24'(link), value, ok);
      crcs[link] = value[15:0];
      closed[link] = crossing_index;
    end
  endtask

  // Move the backplane orbit marker by +marker_shift crossings, later for a
  // positive shift, with the links locked, and expect every link to fail
  // its check from then on
  task automatic marker_shift_scenario();
    logic        ok;
    int          shift;
    int          moved_index;
    int          steady_index;
    int          end_index;
    int          case_candidates;
    logic [31:0] link_status;
    logic [31:0] engine_before;
    logic [31:0] engine_after;
    logic [15:0] tags_start [4];
    logic [15:0] crcs_start [4];
    logic [15:0] tags_end [4];
    logic [15:0] crcs_end [4];
    int          start_opened [4];
    int          start_closed [4];
    int          end_opened [4];
    int          end_closed [4];
    int          least;
    int          most;
    if (!$value$plusargs("marker_shift=%d", shift) || shift <= -ORBIT || shift >= ORBIT || shift == 0) begin
      fail("the marker scenario needs +marker_shift=N, 0 < |N| < 3564");
      return;
    end

    // Links locked and the engine aligned on the backplane marker
    host_read(LINK_STATUS, link_status, ok);
    host_read(ENGINE_STATUS, engine_before, ok);
    if (link_status[3:0] != 4'hf || !engine_before[0])
      fail($sformatf("LINK_STATUS %h and ENGINE_STATUS %h before the move, every link locked and the engine aligned expected",
                     link_status, engine_before));

    // Move the marker right after it has passed, so that the orbit under way
    // has none at BX 0
    while (bx_of(crossing_index) != 1)
      @(posedge bx_clk);
    marker_bx = (shift + ORBIT) % ORBIT;
    moved_index = crossing_index - 1 + marker_bx;
    marker_moved_time = crossing_start(moved_index);
    marker_moved = 1'b1;
    check_until = moved_index - 64;
    $display("top: backplane marker moved by %0d crossings, from now on at link BX %0d, first at crossing %0d",
             shift, marker_bx, moved_index);

    // The output receiver finds its orbit again at the second moved marker
    // on the output link, so the frames are counted from an orbit after the move
    steady_index = moved_index + ORBIT + 200;
    marker_steady_time = crossing_start(steady_index);
    end_index = lead_crossings + crossings + l_value + 40;
    case_candidates = 0;
    for (int index = steady_index; index < lead_crossings + crossings; index++)
      if (expected_of(index, 0) != 32'h0)
        case_candidates++;
    $display("top: %0d crossings of the case with candidates fall between crossing %0d and the end of the case",
             case_candidates, steady_index);
    if (case_candidates == 0)
      fail("no crossing of the case with candidates comes after the output receiver has locked again");

    // Let the engine realign on the moved marker, then count the misses of
    // every link over the rest of the case
    while (crossing_index < moved_index + 300)
      @(posedge bx_clk);
    host_read(ENGINE_STATUS, engine_after, ok);
    host_read(LINK_STATUS, link_status, ok);
    $display("top: after the move ENGINE_STATUS %h, LINK_STATUS %h", engine_after, link_status);
    if (engine_after[15:8] != engine_before[15:8] + 8'd1 || !engine_after[0])
      fail($sformatf("ENGINE_STATUS went from %h to %h, one realignment on the moved marker expected", engine_before,
                     engine_after));
    if (link_status[3:0] != 4'h0)
      fail($sformatf("LINK_STATUS %h with every link a crossing number off the engine's", link_status));
    read_link_errors(tags_start, crcs_start, start_opened, start_closed);
    while (crossing_index < end_index)
      @(posedge bx_clk);
    read_link_errors(tags_end, crcs_end, end_opened, end_closed);
    host_read(LINK_STATUS, link_status, ok);
    if (link_status[3:0] != 4'h0)
      fail($sformatf("LINK_STATUS %h at the end, with every link a crossing number off the engine's", link_status));

    // Every crossing read between the snapshots is a tag error of every link
    for (int link = 0; link < 4; link++) begin
      least = end_opened[link] - start_closed[link] - 1;
      most = end_closed[link] - start_opened[link] + 1;
      $display("top: link %0d TAG_ERRORS went from %0d to %0d, CRC_ERRORS from %0d to %0d, in %0d to %0d crossings",
               link, tags_start[link], tags_end[link], crcs_start[link], crcs_end[link], least, most);
      if (int'(tags_end[link] - tags_start[link]) < least || int'(tags_end[link] - tags_start[link]) > most)
        fail($sformatf("link %0d counted %0d tag errors in %0d to %0d crossings off the engine's numbering", link,
                       tags_end[link] - tags_start[link], least, most));
      if (crcs_end[link] != crcs_start[link])
        fail($sformatf("link %0d counted %0d CRC errors in crossings that fail their tags", link,
                       crcs_end[link] - crcs_start[link]));
    end

    // Once the receiver has locked again, every crossing must give an empty frame
    if (steady_frames + 50 < end_index - steady_index)
      fail($sformatf("only %0d output frames from crossing %0d to %0d", steady_frames, steady_index, crossing_index));
    $display("top: marker shift %0d: %0d frames after the move, %0d after crossing %0d, %0d with candidates, %0d broken",
             shift, moved_frames, steady_frames, steady_index, moved_candidates, moved_broken);
  endtask
`endif

  task automatic backplane_scenarios();
    if (scenario == "backplane")
      backplane_scenario();
`ifndef __ICARUS__
    if (scenario == "marker")
      marker_shift_scenario();
`endif
  endtask
