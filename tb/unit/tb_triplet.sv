// Pattern triplet testbench

`timescale 1ns / 1ps

module tb_triplet #(
  parameter int TRIPLET_INDEX = 3
);

  localparam int MAX_ITEMS = 32768;
  localparam int MAX_CROSSINGS = 8192;
  localparam int MAX_WAIT = 64;
  localparam int ACK_TIMEOUT = 64;
  localparam int RING = 128;

  localparam int CROSSING = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int IDLE = 3;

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
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;
  logic [93:0]  best;

  otf_triplet #(.TRIPLET(TRIPLET_INDEX)) dut (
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
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata),
    .best      (best)
  );

  // Items from the vector file
  int          item_kind [MAX_ITEMS];
  int          item_crossing [MAX_ITEMS];
  logic [23:0] item_addr [MAX_ITEMS];
  logic [31:0] item_data [MAX_ITEMS];
  logic [31:0] item_mask [MAX_ITEMS];
  int          items = 0;

  logic [5:0]   cross_ref_layer [2 * MAX_CROSSINGS];
  logic [47:0]  cross_hit_valid [2 * MAX_CROSSINGS];
  logic [431:0] cross_distance  [2 * MAX_CROSSINGS];
  logic [93:0]  cross_expect    [2 * MAX_CROSSINGS];
  int           crossings = 0;

  // Expected outputs by cycle
  bit          pending [RING];
  logic [93:0] pending_expect [RING];
  int          pending_item [RING];
  int          pending_slot [RING];
  int          pending_count = 0;

  int depth = -1;
  int lanes_checked = 0;
  int idle_checked = 0;
  int crossings_checked = 0;
  int writes_done = 0;
  int reads_done = 0;
  int tight_writes = 0;
  int errors = 0;

  task automatic fail_now(input string reason);
    $display("FAIL tb_triplet: %s", reason);
    $fatal(1, "tb_triplet failed");
  endtask

  task automatic read_crossing_slot(input int file, input int index, input int line);
    int fields;
    fields = $fscanf(file, " %h %h %h %h", cross_ref_layer[index], cross_hit_valid[index],
                     cross_distance[index], cross_expect[index]);
    if (fields != 4) fail_now($sformatf("unparsed crossing on line %0d", line));
  endtask

  task automatic load_items();
    string path;
    int file;
    int fields;
    int announced;
    int kind;
    if (!$value$plusargs("vectors=%s", path)) fail_now("no +vectors= given");
    file = $fopen(path, "r");
    if (file == 0) fail_now({"cannot open ", path});
    if ($fscanf(file, "%d\n", announced) != 1) fail_now("no record count on the first line");
    forever begin
      fields = $fscanf(file, "%d", kind);
      if (fields <= 0 && $feof(file)) break;
      if (fields != 1) fail_now($sformatf("unparsed line %0d", items + 2));
      item_kind[items] = kind;
      item_crossing[items] = -1;
      case (kind)
        CROSSING: begin
          if (crossings == MAX_CROSSINGS) fail_now("too many crossings");
          read_crossing_slot(file, 2 * crossings, items + 2);
          read_crossing_slot(file, 2 * crossings + 1, items + 2);
          item_crossing[items] = crossings;
          crossings++;
        end
        WRITE: begin
          fields = $fscanf(file, " %h %h", item_addr[items], item_data[items]);
          if (fields != 2) fail_now($sformatf("unparsed write on line %0d", items + 2));
        end
        READ: begin
          fields = $fscanf(file, " %h %h %h", item_addr[items], item_data[items], item_mask[items]);
          if (fields != 3) fail_now($sformatf("unparsed read on line %0d", items + 2));
        end
        IDLE: ;
        default: fail_now($sformatf("unknown item %0d on line %0d", kind, items + 2));
      endcase
      items++;
      if (items == MAX_ITEMS) fail_now("too many items");
    end
    $fclose(file);
    if (items != announced)
      fail_now($sformatf("read %0d records, the file announces %0d", items, announced));
    $display("tb_triplet: %0d items, %0d crossings from %s", items, crossings, path);
    if (crossings == 0) fail_now("no crossings");
  endtask

  function automatic string lane_text(input logic [46:0] word);
    return $sformatf("valid %b class %0d fired %0d sum %0d mask %h reserved %h",
                     word[46], word[45:44], word[43:40], word[39:30], word[29:6], word[5:0]);
  endfunction

  task automatic compare(input logic [93:0] expected, input int item, input int slot_index);
    for (int lane = 0; lane < 2; lane++) begin
      logic [46:0] got;
      logic [46:0] want;
      bit bad;
      got  = best[47 * lane +: 47];
      want = expected[47 * lane +: 47];

      // Compare the fields only for a valid pattern
      bad = (got[46] !== want[46]) || (got[5:0] !== 6'd0) || (want[46] && got !== want);
      if (bad) begin
        errors++;
        if (errors <= 10) begin
          if (item >= 0)
            $display("tb_triplet: mismatch on line %0d slot %0d lane %0d", item + 2, slot_index, lane);
          else
            $display("tb_triplet: mismatch on idle slot %0d lane %0d", slot_index, lane);
          $display("  got      %s", lane_text(got));
          $display("  expected %s", lane_text(want));
        end
      end
      if (item >= 0) lanes_checked++;
      else idle_checked++;
    end
  endtask

  task automatic expect_at(input int cycle, input logic [93:0] expected, input int item,
                           input int slot_index);
    if (pending[cycle % RING]) fail_now("two expectations for one cycle");
    pending[cycle % RING] = 1'b1;
    pending_expect[cycle % RING] = expected;
    pending_item[cycle % RING] = item;
    pending_slot[cycle % RING] = slot_index;
    pending_count++;
  endtask

  task automatic drive_empty(input bit garbage);
    hit_valid = garbage ? {16'($urandom), 32'($urandom)} : '0;
    for (int word = 0; word < 13; word++) distance[32 * word +: 32] = garbage ? $urandom : 32'd0;
    distance[431:416] = garbage ? 16'($urandom) : 16'd0;
    ref_layer = garbage ? 6'($urandom) : 6'd0;
  endtask

  task automatic drive_slot(input int index);
    hit_valid = cross_hit_valid[index];
    distance  = cross_distance[index];
    ref_layer = cross_ref_layer[index];
  endtask

  initial begin
    int unsigned seed;
    int cycle;
    int next_item;
    int current;
    int probe_cycle;
    int probe_item;
    bit measuring;
    bit outstanding;
    int op_item;
    int issue_cycle;
    bit slot1_crossing;
    bit tight_candidate;
    int progress;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_items();

    cycle = 0;
    next_item = 0;
    current = -1;
    measuring = 0;
    outstanding = 0;
    slot1_crossing = 0;
    tight_candidate = 0;
    progress = 0;
    probe_cycle = 0;
    probe_item = -1;
    op_item = -1;
    issue_cycle = 0;

    while (next_item < items || current >= 0 || outstanding || pending_count > 0 || measuring) begin
      @(negedge clk);

      // Check the outputs of this cycle
      if (measuring) begin
        if (best[46] === 1'b1) begin
          depth = cycle - probe_cycle;
          measuring = 0;
          $display("tb_triplet: TRIPLET_DEPTH localparam %0d, measured %0d cycles",
                   dut.TRIPLET_DEPTH, depth);
          if (depth != dut.TRIPLET_DEPTH) fail_now("measured depth differs from TRIPLET_DEPTH");
          compare(cross_expect[2 * item_crossing[probe_item]], probe_item, 0);
          expect_at(probe_cycle + 1 + depth, cross_expect[2 * item_crossing[probe_item] + 1],
                    probe_item, 1);
        end else if (cycle - probe_cycle > MAX_WAIT) begin
          fail_now("best never became valid for the depth probe");
        end
      end else if (depth > 0 && pending[cycle % RING]) begin
        compare(pending_expect[cycle % RING], pending_item[cycle % RING], pending_slot[cycle % RING]);
        pending[cycle % RING] = 1'b0;
        pending_count--;
        if (pending_item[cycle % RING] >= 0 && pending_slot[cycle % RING] == 1) crossings_checked++;
      end else if (depth < 0 && !outstanding && cycle - issue_cycle > MAX_WAIT
                   && (best[46] !== 1'b0 || best[93] !== 1'b0)) begin
        fail_now($sformatf("best valid %b %b with no hits in cycle %0d", best[93], best[46], cycle));
      end

      if (crossings_checked >= progress + 500) begin
        progress = crossings_checked - crossings_checked % 500;
        $display("tb_triplet: %0d of %0d crossings checked", crossings_checked, crossings);
      end

      // Check table completions
      if (tbl_ack === 1'b1) begin
        if (!outstanding) fail_now($sformatf("tbl_ack without a request in cycle %0d", cycle));
        if (item_kind[op_item] == READ) begin
          if ((tbl_rdata & item_mask[op_item]) !== item_data[op_item]) begin
            errors++;
            if (errors <= 10)
              $display("tb_triplet: read-back mismatch on line %0d address %h: got %h expected %h",
                       op_item + 2, item_addr[op_item], tbl_rdata & item_mask[op_item],
                       item_data[op_item]);
          end
          reads_done++;
        end else begin
          writes_done++;
          if (writes_done % 4000 == 0) $display("tb_triplet: %0d table writes done", writes_done);
        end
        outstanding = 0;
      end else if (tbl_ack !== 1'b0 && cycle >= 64) begin
        fail_now($sformatf("tbl_ack is %b in cycle %0d", tbl_ack, cycle));
      end
      if (outstanding && cycle - issue_cycle > ACK_TIMEOUT)
        fail_now($sformatf("tbl_ack never came for line %0d", op_item + 2));

      // Drive the inputs of this cycle
      slot = 2'(cycle % 3);
      tbl_req = 1'b0;
      if (!outstanding) begin
        tbl_we    = 1'($urandom);
        tbl_addr  = 24'($urandom);
        tbl_wdata = $urandom;
      end

      case (cycle % 3)
        0: begin
          drive_empty(1'b0);

          // Let the table accesses drain before the probe, because their slot 2 results are not defined
          if (depth < 0 && (outstanding || cycle - issue_cycle <= 2 * MAX_WAIT)) begin
            tight_candidate = 0;
          end else if (!measuring && next_item < items
              && (item_kind[next_item] == CROSSING || item_kind[next_item] == IDLE)) begin
            current = next_item;
            next_item++;
            if (item_kind[current] == CROSSING) begin
              drive_slot(2 * item_crossing[current]);
              if (tight_candidate) tight_writes++;
              if (depth < 0) begin
                measuring = 1;
                probe_cycle = cycle;
                probe_item = current;
              end else begin
                expect_at(cycle + depth, cross_expect[2 * item_crossing[current]], current, 0);
              end
            end else if (depth > 0) begin
              expect_at(cycle + depth, '0, -1, 0);
            end
          end else if (depth > 0 && next_item < items) begin
            expect_at(cycle + depth, '0, -1, 0);
          end
          tight_candidate = 0;
        end

        1: begin
          drive_empty(1'b0);
          slot1_crossing = 0;
          if (current >= 0) begin
            if (item_kind[current] == CROSSING) begin
              drive_slot(2 * item_crossing[current] + 1);
              slot1_crossing = 1;
              if (depth > 0)
                expect_at(cycle + depth, cross_expect[2 * item_crossing[current] + 1], current, 1);
            end else if (depth > 0) begin
              expect_at(cycle + depth, '0, -1, 1);
            end
            current = -1;
          end else if (depth > 0 && next_item < items) begin
            expect_at(cycle + depth, '0, -1, 1);
          end
        end

        default: begin
          // Fill slot 2 with random hits once the depth is known, the triplet must ignore them
          drive_empty(depth > 0);
          if (!outstanding && !measuring && next_item < items
              && (item_kind[next_item] == WRITE || item_kind[next_item] == READ)) begin
            op_item = next_item;
            next_item++;
            tbl_req   = 1'b1;
            tbl_we    = item_kind[op_item] == WRITE;
            tbl_addr  = item_addr[op_item];
            tbl_wdata = item_kind[op_item] == WRITE ? item_data[op_item] : $urandom;
            outstanding = 1;
            issue_cycle = cycle;
            tight_candidate = slot1_crossing && item_kind[op_item] == WRITE
                              && next_item < items && item_kind[next_item] == CROSSING;
          end
        end
      endcase

      cycle++;
      if (cycle > 64 * (items + 1000)) fail_now("run did not finish");
    end

    $display("tb_triplet: %0d crossings, %0d lane results, %0d idle lane results checked",
             crossings_checked, lanes_checked, idle_checked);
    $display("tb_triplet: %0d table writes, %0d read-backs, %0d writes between back-to-back crossings",
             writes_done, reads_done, tight_writes);
    if (crossings_checked != crossings)
      fail_now($sformatf("checked %0d of %0d crossings", crossings_checked, crossings));
    if (reads_done == 0) fail_now("no read-back was checked");
    if (tight_writes == 0) fail_now("no table write fell between two back-to-back crossings");
    if (errors != 0) fail_now($sformatf("%0d mismatches", errors));
    $display("PASS tb_triplet: %0d crossings, depth %0d", crossings_checked, depth);
    $finish;
  end

endmodule
