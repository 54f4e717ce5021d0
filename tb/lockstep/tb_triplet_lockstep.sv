// Triplet lockstep testbench

`timescale 1ns / 1ps

module tb_triplet_lockstep;

  localparam int WARMUP = 40;
  localparam int LAYERS = 12;
  localparam int SHOWN = 10;

  logic clk;
  initial clk = 1'b0;
  always #4 clk = ~clk;

  logic [1:0]   slot = 2'd0;
  logic [47:0]  hit_valid = '0;
  logic [431:0] distance = '0;
  logic [5:0]   ref_layer = '0;
  logic         tbl_req = 1'b0;
  logic         tbl_we = 1'b0;
  logic [23:0]  tbl_addr = '0;
  logic [31:0]  tbl_wdata = '0;

  // The mean read address that the engine registers beside each layer
  logic [71:0]  mean_addr;
  assign mean_addr = {12{ref_layer[5:3], slot == 2'd2 ? tbl_addr[2:0] : ref_layer[2:0]}};

  // Triplet under test
  logic         ack;
  logic [31:0]  rdata;
  logic [93:0]  best;

  otf_triplet dut (
    .clk       (clk),
    .slot      (slot),
    .hit_valid (hit_valid),
    .distance  (distance),
    .ref_layer (ref_layer),
    .mean_addr (mean_addr),
    .tbl_req   (tbl_req),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (ack),
    .tbl_rdata (rdata),
    .best      (best)
  );

  // Triplet it is compared with
  logic         other_ack;
  logic [31:0]  other_rdata;
  logic [93:0]  other_best;

`ifdef NETLIST
  localparam string OTHER = "synthesized netlist";

  otf_triplet_netlist other (
    .clk       (clk),
    .slot      (slot),
    .hit_valid (hit_valid),
    .distance  (distance),
    .ref_layer (ref_layer),
    .mean_addr (mean_addr),
    .tbl_req   (tbl_req),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (other_ack),
    .tbl_rdata (other_rdata),
    .best      (other_best)
  );
`else
  localparam string OTHER = "reference of commit 2942cee";

  logic         reference_ack;
  logic [31:0]  reference_rdata;

  otf_triplet_reference other (
    .clk       (clk),
    .slot      (slot),
    .hit_valid (hit_valid),
    .distance  (distance),
    .ref_layer (ref_layer),
    .tbl_req   (tbl_req),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (reference_ack),
    .tbl_rdata (reference_rdata),
    .best      (other_best)
  );

  // Delay the reference's answer by one cycle. Commit 6477433 registered the
  // read-back OR in two halves, so today's triplet answers a cycle later.
  always_ff @(posedge clk) begin
    other_ack   <= reference_ack;
    other_rdata <= reference_rdata;
  end
`endif

  // Shadow of the mean tables, used to aim distances at the window edges
  logic [7:0] mean_shadow [LAYERS][8];

  // Stimulus settings of the current stretch
  bit engine_slots;
  bit protocol;
  int phase;
  int hit_percent;
  int near_percent;
  int request_percent;
  int zero_percent;

  // Table access in flight, engine protocol
  bit outstanding;
  int issue_cycle;

  // Load sweep
  bit load_active;
  int load_index;

  // Counters
  longint cycles_compared;
  longint differing_cycles;
  longint differing_bits;
  longint valid_lanes [2];
  longint winners [3];
  longint acks;
  longint pattern_reads;
  longint mean_reads;
  longint nonzero_reads;
  longint writes;
  longint free_cycles;
  longint requests [4];

  int unsigned seed;
  longint      cycles;
  longint      stretch_end;

  task automatic fail_now(input string reason);
    $display("FAIL tb_triplet_lockstep: %s", reason);
    $fatal(1, "tb_triplet_lockstep failed");
  endtask

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Draw a pattern word with each class field zero at the stretch's rate,
  // and sometimes the same value in two or three classes
  function automatic logic [17:0] pattern_word();
    logic [5:0] field [3];
    for (int j = 0; j < 3; j++) field[j] = chance(zero_percent) ? 6'd0 : 6'($urandom_range(1, 63));
    if (chance(10)) field[1] = field[0];
    if (chance(10)) field[2] = field[chance(50) ? 0 : 1];
    if (chance(2)) for (int j = 0; j < 3; j++) field[j] = 6'd63;
    return {field[2], field[1], field[0]};
  endfunction

  // Draw one stub distance against the layer's mean: on a window edge, near
  // the mean, saturated or anywhere
  function automatic logic [8:0] stub_distance(input logic [7:0] mean);
    int offset;
    int value;
    case ($urandom_range(9))
      0: offset = chance(50) ? ($urandom_range(1) ? 63 : 64) : ($urandom_range(1) ? -64 : -65);
      1: return chance(50) ? 9'h100 : 9'h0FF;
      2: return 9'($urandom);
      default: offset = int'($urandom_range(140)) - 70;
    endcase
    value = $signed(mean) + offset;
    if (value > 255) value = 255;
    if (value < -256) value = -256;
    return 9'(value);
  endfunction

  // Drive the hits of one cycle
  task automatic drive_hits();
    ref_layer = 6'($urandom);
    for (int layer = 0; layer < LAYERS; layer++)
      for (int lane = 0; lane < 2; lane++) begin
        logic [7:0] mean;
        logic [8:0] first;
        logic [8:0] second;
        mean = mean_shadow[layer][ref_layer[3 * lane +: 3]];
        if (chance(near_percent)) begin
          first  = stub_distance(mean);
          second = stub_distance(mean);
        end else begin
          first  = 9'($urandom);
          second = 9'($urandom);
        end

        // Tie the two stubs, equal or mirrored about the mean
        case ($urandom_range(7))
          0: second = first;
          1: second = 9'(2 * $signed(mean) - $signed(first));
          default: ;
        endcase

        distance[36 * layer + 18 * lane +: 9]     = first;
        distance[36 * layer + 18 * lane + 9 +: 9] = second;
        hit_valid[4 * layer + 2 * lane]     = chance(hit_percent);
        hit_valid[4 * layer + 2 * lane + 1] = chance(hit_percent);
      end
  endtask

  // Form a table address: pattern or mean, layer, entry
  function automatic logic [23:0] table_address(input bit pattern, input int layer, input int entry);
    logic [23:0] address;
    address = 24'($urandom);
    address[20] = pattern;
    if (pattern) begin
      address[13:10] = 4'(layer);
      address[9:0]   = 10'(entry);
    end else begin
      address[6:3] = 4'(layer);
      address[2:0] = 3'(entry);
    end
    return address;
  endfunction

  // Draw one table access
  task automatic draw_access();
    bit pattern;
    int layer;
    pattern = chance(70);
    layer = chance(95) ? int'($urandom_range(LAYERS - 1)) : int'($urandom_range(15));
    tbl_we    = chance(50);
    tbl_addr  = table_address(pattern, layer, pattern ? int'($urandom_range(1023)) : int'($urandom_range(7)));
    tbl_wdata = $urandom;
    if (pattern) tbl_wdata[17:0] = pattern_word();
    else if (chance(80)) tbl_wdata[31:8] = '0;
  endtask

  // Note a mean write in the shadow
  task automatic shadow_write();
    if (tbl_we && !tbl_addr[20] && tbl_addr[6:3] < 4'(LAYERS))
      mean_shadow[tbl_addr[6:3]][tbl_addr[2:0]] = tbl_wdata[7:0];
  endtask

  // Start a stretch with new stimulus settings
  task automatic new_stretch(input longint cycle);
    engine_slots    = cycle == 0 || chance(80);
    protocol        = chance(70);
    phase           = $urandom_range(2);
    hit_percent     = $urandom_range(20, 95);
    near_percent    = $urandom_range(50, 100);
    request_percent = chance(20) ? 0 : int'($urandom_range(1, 40));
    zero_percent    = $urandom_range(20, 85);
    if (cycle > 0 && chance(10) && !load_active) begin
      load_active = 1;
      load_index  = 0;
    end
  endtask

  // Compare every output of both triplets
  task automatic compare(input longint cycle);
    logic [126:0] mine;
    logic [126:0] theirs;
    logic [126:0] difference;
    mine   = {ack, rdata, best};
    theirs = {other_ack, other_rdata, other_best};
    difference = mine ^ theirs;
    cycles_compared++;
    if (difference != '0) begin
      differing_cycles++;
      differing_bits += $countones(difference);
      if (differing_cycles <= SHOWN)
        $display("tb_triplet_lockstep: cycle %0d slot %0d: ack %b %b, rdata %h %h, best %h %h",
                 cycle, slot, ack, other_ack, rdata, other_rdata, best, other_best);
    end
  endtask

  initial begin
    longint cycle;
    bit     req_now;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    void'($urandom(seed));
    $display("tb_triplet_lockstep: today's triplet against the %s, seed %0d, %0d cycles", OTHER, seed, cycles);

    for (int layer = 0; layer < LAYERS; layer++)
      for (int entry = 0; entry < 8; entry++) mean_shadow[layer][entry] = 8'd0;

    cycles_compared = 0;
    differing_cycles = 0;
    differing_bits = 0;
    valid_lanes = '{0, 0};
    winners = '{0, 0, 0};
    acks = 0;
    pattern_reads = 0;
    mean_reads = 0;
    nonzero_reads = 0;
    writes = 0;
    free_cycles = 0;
    requests = '{0, 0, 0, 0};
    outstanding = 0;
    issue_cycle = 0;
    load_active = 1;
    load_index = 0;
    stretch_end = 0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare the outputs of this cycle
      if (cycle >= WARMUP) begin
        compare(cycle);
        for (int lane = 0; lane < 2; lane++)
          if (best[47 * lane + 46]) begin
            valid_lanes[lane]++;
            winners[best[47 * lane + 44 +: 2]]++;
          end
      end

      if (ack) begin
        acks++;
        if (rdata != '0) nonzero_reads++;
        outstanding = 0;
      end

      if (cycle % 250000 == 0 && cycle > 0)
        $display("tb_triplet_lockstep: %0d cycles compared, %0d differ", cycles_compared, differing_cycles);

      if (cycle == stretch_end) begin
        new_stretch(cycle);
        stretch_end = cycle + longint'($urandom_range(5000, 40000));
      end

      // Step the slot as the engine does, or draw it
      if (engine_slots) slot = 2'((cycle + phase) % 3);
      else begin
        slot = 2'($urandom);
        free_cycles++;
      end

      drive_hits();

      // Sweep every mean and pattern entry, one write per slot 2
      req_now = 0;
      if (load_active && !outstanding) begin
        if (slot == 2'd2) begin
          int layer;
          int entry;
          if (load_index < LAYERS * 8) begin
            layer = load_index / 8;
            entry = load_index % 8;
            tbl_addr  = table_address(0, layer, entry);
            tbl_wdata = {24'd0, 8'($urandom)};
          end else begin
            layer = (load_index - LAYERS * 8) / 1024;
            entry = (load_index - LAYERS * 8) % 1024;
            tbl_addr  = table_address(1, layer, entry);
            tbl_wdata = {14'($urandom), pattern_word()};
          end
          tbl_we  = 1'b1;
          req_now = 1;
          load_index++;
          if (load_index == LAYERS * (8 + 1024)) load_active = 0;
        end
      end else if (protocol) begin
        // Hold one access from its request to its answer, raised in any slot
        if (!outstanding && chance(request_percent)) begin
          draw_access();
          req_now = 1;
          outstanding = 1;
          issue_cycle = int'(cycle);
        end else if (outstanding && cycle - issue_cycle > 64) begin
          fail_now($sformatf("no answer to the request of cycle %0d", issue_cycle));
        end
      end else begin
        // Draw every table input in every cycle
        draw_access();
        req_now = chance(request_percent);
        outstanding = 0;
      end

      tbl_req = req_now;
      if (req_now) begin
        requests[slot]++;
        shadow_write();
        if (tbl_we) writes++;
        else if (tbl_addr[20]) pattern_reads++;
        else mean_reads++;
      end
    end

    $display("tb_triplet_lockstep: %0d cycles compared, %0d in drawn slots", cycles_compared, free_cycles);
    $display("tb_triplet_lockstep: valid lane results %0d and %0d, best class 0/1/2 %0d/%0d/%0d",
             valid_lanes[0], valid_lanes[1], winners[0], winners[1], winners[2]);
    $display("tb_triplet_lockstep: %0d writes, %0d pattern and %0d mean reads requested, %0d answers, %0d nonzero",
             writes, pattern_reads, mean_reads, acks, nonzero_reads);
    $display("tb_triplet_lockstep: requests raised in slot 0/1/2/3 %0d/%0d/%0d/%0d",
             requests[0], requests[1], requests[2], requests[3]);

    if (differing_cycles != 0)
      fail_now($sformatf("%0d of %0d cycles differ, %0d bits", differing_cycles, cycles_compared, differing_bits));
    if (valid_lanes[0] == 0 || valid_lanes[1] == 0 || winners[0] == 0 || winners[1] == 0 || winners[2] == 0)
      fail_now("the stimulus left a lane or a class without a valid result");
    if (acks == 0 || nonzero_reads == 0 || pattern_reads == 0 || mean_reads == 0)
      fail_now("the stimulus read nothing back");
    if (requests[0] == 0 || requests[1] == 0 || requests[2] == 0)
      fail_now("the stimulus left a slot without a request");
    $display("PASS tb_triplet_lockstep: %0d cycles, no differing bit", cycles_compared);
    $finish;
  end

endmodule
