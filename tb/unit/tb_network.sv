// Network testbench

`timescale 1ns / 1ps

module tb_network;

  localparam int MAX_ITEMS = 16384;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_WAIT = 64;
  localparam int RING = 64;
  localparam int SPEC_DEPTH = 9;
  localparam int ANSWER_FIRST = 8;
  localparam int ANSWER_LAST = 10;
  localparam int CLEAR_WINDOW = 10;
  localparam int SPACING = 3;

  localparam int CROSSING = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int RESET = 3;
  localparam int CLEAR = 4;

  localparam int KIND_CLEAR = 4;

  logic clk;
  initial clk = 1'b0;
  always #4 clk = ~clk;

  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [44:0]  in_candidate = '0;
  logic [2:0]   in_charge = '0;
  logic [239:0] in_phis = '0;
  logic         out_valid;
  logic [95:0]  out_words;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [23:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         config_clear = 1'b0;

  otf_network dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_candidate (in_candidate),
    .in_candidate_copies ({4{in_candidate}}),
    .in_charge    (in_charge),
    .in_phis      (in_phis),
    .out_valid    (out_valid),
    .out_words    (out_words),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .config_clear (config_clear)
  );

  // Items from the vector file
  int           item_kind [MAX_ITEMS];
  int           item_delta [MAX_ITEMS];
  int           item_event [MAX_ITEMS];
  int           item_cycles [MAX_ITEMS];
  int           item_error [MAX_ITEMS];
  logic [23:0]  item_addr [MAX_ITEMS];
  logic [31:0]  item_data [MAX_ITEMS];
  logic [31:0]  item_alt [MAX_ITEMS];
  logic [2:0]   item_charge [MAX_ITEMS];
  logic [134:0] item_candidates [MAX_ITEMS];
  logic [239:0] item_phis [MAX_ITEMS];
  logic [95:0]  item_before [MAX_ITEMS];
  logic [95:0]  item_after [MAX_ITEMS];
  int           item_cycle [MAX_ITEMS];
  int           items = 0;
  int           crossings = 0;
  int           file_events = 0;

  // Weight changes as they happened
  int events = 0;
  int event_start [MAX_EVENTS];
  int event_answer [MAX_EVENTS];
  bit event_open [MAX_EVENTS];
  bit event_new_seen [MAX_EVENTS];
  int event_kind [MAX_EVENTS];

  // Results due by cycle
  bit pending [RING];
  int pending_item [RING];
  int pending_count = 0;

  // Access in flight
  bit outstanding = 1'b0;
  int access_item = -1;
  int access_cycle = 0;

  // Crossing being presented
  int serial_item = -1;
  int serial_step = 0;
  int last_crossing = -100;

  int reset_left = 0;
  int last_reset = -100;
  int depth = -1;

  int checked = 0;
  int dropped = 0;
  int reads = 0;
  int writes = 0;
  int refused = 0;
  int either_reads = 0;
  int cut = 0;
  int resets = 0;
  int clears = 0;
  int crossings_after_reset = 0;
  int accesses_after_reset = 0;
  int errors = 0;

  // Where the switch of weights fell, per register kind and for the clear
  int window_events [5];
  int window_crossings [5];
  int last_old_offset [5];
  int first_new_low [5];
  int first_new_high [5];

  string kind_names [5] = '{"W1", "B1", "W2", "B2", "clear"};

  task automatic fail_now(input string reason);
    $display("FAIL tb_network: %s", reason);
    $fatal(1, "tb_network failed");
  endtask

  task automatic report_error(input string text);
    errors++;
    if (errors <= 10) $display("tb_network: %s", text);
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
      item_event[items] = 0;
      item_cycle[items] = -1;
      case (kind)
        CROSSING: begin
          fields = $fscanf(file, " %d %d %h %h %h %h %h", item_delta[items], item_event[items],
                           item_charge[items], item_candidates[items], item_phis[items],
                           item_before[items], item_after[items]);
          if (fields != 7) fail_now($sformatf("unparsed crossing on line %0d", items + 2));
          crossings++;
        end
        WRITE: begin
          fields = $fscanf(file, " %d %d %h %h %d", item_delta[items], item_event[items],
                           item_addr[items], item_data[items], item_error[items]);
          if (fields != 5) fail_now($sformatf("unparsed write on line %0d", items + 2));
        end
        READ: begin
          fields = $fscanf(file, " %d %h %h %h %d", item_delta[items], item_addr[items],
                           item_data[items], item_alt[items], item_error[items]);
          if (fields != 5) fail_now($sformatf("unparsed read on line %0d", items + 2));
        end
        RESET: begin
          fields = $fscanf(file, " %d %d", item_delta[items], item_cycles[items]);
          if (fields != 2 || item_cycles[items] < 1)
            fail_now($sformatf("unparsed reset on line %0d", items + 2));
        end
        CLEAR: begin
          fields = $fscanf(file, " %d %d", item_delta[items], item_event[items]);
          if (fields != 2) fail_now($sformatf("unparsed clear on line %0d", items + 2));
        end
        default: fail_now($sformatf("unknown item %0d on line %0d", kind, items + 2));
      endcase
      if (item_delta[items] < 0) fail_now($sformatf("negative delay on line %0d", items + 2));

      // Weight changes are numbered in file order
      if ((kind == WRITE || kind == CLEAR) && item_event[items] != 0) begin
        if (item_event[items] != file_events + 1)
          fail_now($sformatf("weight change %0d out of order on line %0d", item_event[items], items + 2));
        file_events++;
        if (file_events == MAX_EVENTS) fail_now("too many weight changes");
      end
      items++;
      if (items == MAX_ITEMS) fail_now("too many items");
    end
    $fclose(file);
    if (items != announced)
      fail_now($sformatf("read %0d records, the file announces %0d", items, announced));
    $display("tb_network: %0d records, %0d crossings, %0d weight changes from %s", items, crossings,
             file_events, path);
    if (crossings < 2) fail_now("no crossings");
    if (item_kind[0] != CROSSING || item_event[0] != 0) fail_now("the first record must be a plain crossing");
    for (int item = 0; item < items; item++)
      if (item_kind[item] == CROSSING && item_event[item] > file_events)
        fail_now($sformatf("crossing on line %0d names weight change %0d", item + 2, item_event[item]));
  endtask

  function automatic int register_kind(input logic [23:0] address);
    if (address[7] == 1'b0) return address[3:0] < 4'd12 ? 0 : 1;
    return address[2:0] < 3'd7 ? 2 : 3;
  endfunction

  function automatic string words_text(input logic [95:0] words);
    string text = "";
    for (int j = 0; j < 3; j++) begin
      logic [31:0] word;
      word = words[32 * j +: 32];
      text = {text, $sformatf(" [%0d] class %0d fired %0d phi %0d pt %0d/%0d ip %0d", j, word[31:26],
                              word[25:22], word[21:12], word[11], word[10:4], word[3:0])};
    end
    return text;
  endfunction

  function automatic string inputs_text(input int item);
    string text = $sformatf("charge %b", item_charge[item]);
    for (int j = 0; j < 3; j++) begin
      logic [44:0] c;
      c = item_candidates[item][45 * j +: 45];
      text = {text, $sformatf("\n    [%0d] valid %b class %0d fired %0d phi %0d mask %h", j, c[0],
                              c[20:15], c[14:11], c[10:1], c[44:21])};
    end
    return text;
  endfunction

  // Idle inputs carry random values, which the network must ignore
  task automatic drive_cycle();
    in_valid = 1'b0;
    in_charge = 3'($urandom);
    config_clear = 1'b0;
    reg_req = 1'b0;
    if (serial_item >= 0) begin
      in_candidate = item_candidates[serial_item][45 * serial_step +: 45];
      in_phis = item_phis[serial_item];
      serial_step++;
      if (serial_step == 3) serial_item = -1;
    end else begin
      in_candidate = {13'($urandom), $urandom};
      for (int word = 0; word < 8; word++) in_phis[30 * word +: 30] = 30'($urandom);
    end
    if (!outstanding) begin
      reg_we = 1'($urandom);
      reg_addr = 24'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  task automatic present(input int item, input int cycle);
    if (cycle - last_crossing < SPACING)
      fail_now($sformatf("crossings on line %0d closer than three cycles", item + 2));
    last_crossing = cycle;
    in_valid = 1'b1;
    in_charge = item_charge[item];
    in_candidate = item_candidates[item][44:0];
    in_phis = item_phis[item];
    serial_item = item;
    serial_step = 1;
    item_cycle[item] = cycle;
  endtask

  task automatic start_event(input int item, input int cycle, input int kind);
    events++;
    if (item_event[item] != events) fail_now($sformatf("weight change on line %0d out of order", item + 2));
    event_start[events] = cycle;
    event_answer[events] = kind == KIND_CLEAR ? cycle + CLEAR_WINDOW : -1;
    event_open[events] = 1'b0;
    event_new_seen[events] = 1'b0;
    event_kind[events] = kind;
  endtask

  task automatic apply(input int item, input int cycle);
    item_cycle[item] = cycle;
    case (item_kind[item])
      CROSSING: present(item, cycle);
      WRITE, READ: begin
        if (outstanding)
          fail_now($sformatf("access on line %0d while line %0d is unanswered", item + 2, access_item + 2));
        reg_req = 1'b1;
        reg_we = item_kind[item] == WRITE;
        reg_addr = item_addr[item];
        reg_wdata = item_kind[item] == WRITE ? item_data[item] : $urandom;
        outstanding = 1'b1;
        access_item = item;
        access_cycle = cycle;
        if (item_kind[item] == WRITE && item_event[item] != 0)
          start_event(item, cycle, register_kind(item_addr[item]));
      end
      RESET: begin
        reset_left = item_cycles[item];
        resets++;
      end
      default: begin
        config_clear = 1'b1;
        clears++;
        start_event(item, cycle, KIND_CLEAR);
      end
    endcase
  endtask

  // A reset ends every result after this edge and any access in flight
  task automatic reset_cycle(input int cycle);
    for (int due = cycle + 1; due <= cycle + depth; due++)
      if (pending[due % RING]) begin
        pending[due % RING] = 1'b0;
        pending_count--;
        dropped++;
      end
    if (outstanding) begin
      cut++;
      if (item_kind[access_item] == WRITE && item_event[access_item] != 0)
        event_open[item_event[access_item]] = 1'b1;
      outstanding = 1'b0;
    end
    if (events > 0 && event_kind[events] == KIND_CLEAR && event_answer[events] >= cycle
        && event_answer[events] < cycle + 1 + CLEAR_WINDOW)
      event_answer[events] = cycle + 1 + CLEAR_WINDOW;
    last_reset = cycle;
  endtask

  task automatic check_answer(input int cycle);
    int item;
    int latency;
    item = access_item;
    latency = cycle - access_cycle;
    if (latency < ANSWER_FIRST || latency > ANSWER_LAST)
      report_error($sformatf("line %0d answered %0d cycles after its request", item + 2, latency));
    if (reg_err !== 1'(item_error[item]))
      report_error($sformatf("line %0d address %h data %h: reg_err %b, expected %0d", item + 2,
                             item_addr[item], item_data[item], reg_err, item_error[item]));
    if (item_kind[item] == READ && item_error[item] == 0) begin
      if (reg_rdata !== item_data[item] && reg_rdata !== item_alt[item])
        report_error($sformatf("read-back mismatch on line %0d address %h: got %h expected %h", item + 2,
                               item_addr[item], reg_rdata, item_data[item]));
      if (item_alt[item] != item_data[item]) either_reads++;
    end else if (reg_rdata !== 32'd0) begin
      report_error($sformatf("line %0d: reg_rdata %h with a write or an error", item + 2, reg_rdata));
    end
    if (item_kind[item] == READ) reads++;
    else writes++;
    if (item_error[item] != 0) refused++;
    if (item_kind[item] == WRITE && item_event[item] != 0) event_answer[item_event[item]] = cycle;
    outstanding = 1'b0;
  endtask

  task automatic check_crossing(input int item);
    int k;
    int start;
    int kind;
    bit old_match;
    bit new_match;
    bit either;
    logic [95:0] got;
    got = out_words;
    k = item_event[item];
    start = item_cycle[item];
    old_match = got === item_before[item];
    new_match = got === item_after[item];
    either = 1'b0;
    if (k > 0) begin
      if (k > events || event_start[k] > start)
        fail_now($sformatf("crossing on line %0d entered before its weight change", item + 2));
      either = event_open[k] || event_answer[k] < 0 || start <= event_answer[k];
    end

    // A crossing in the window of a change takes the old or the new weights, and never goes back
    if (either && item_before[item] !== item_after[item] && (old_match || new_match)) begin
      kind = event_kind[k];
      window_crossings[kind]++;
      if (new_match && !event_new_seen[k]) begin
        event_new_seen[k] = 1'b1;
        window_events[kind]++;
        if (window_events[kind] == 1 || start - event_start[k] < first_new_low[kind])
          first_new_low[kind] = start - event_start[k];
        if (window_events[kind] == 1 || start - event_start[k] > first_new_high[kind])
          first_new_high[kind] = start - event_start[k];
      end else if (old_match) begin
        if (event_new_seen[k])
          report_error($sformatf("crossing on line %0d went back to the weights from before change %0d",
                                 item + 2, k));
        if (start - event_start[k] > last_old_offset[kind]) last_old_offset[kind] = start - event_start[k];
      end
    end

    if (either ? !(old_match || new_match) : !new_match) begin
      errors++;
      if (errors <= 10) begin
        $display("tb_network: mismatch on line %0d, crossing entered in cycle %0d%s, inputs %s", item + 2,
                 start, k > 0 ? $sformatf(" after weight change %0d in cycle %0d", k, event_start[k]) : "",
                 inputs_text(item));
        $display("  got     %s", words_text(got));
        if (either) $display("  old     %s", words_text(item_before[item]));
        $display("  expected%s", words_text(item_after[item]));
      end
    end
    checked++;
    if (checked % 500 == 0) $display("tb_network: %0d of %0d crossings checked", checked, crossings);
  endtask

  task automatic expect_at(input int cycle, input int item);
    if (pending[cycle % RING]) fail_now("two results due in one cycle");
    pending[cycle % RING] = 1'b1;
    pending_item[cycle % RING] = item;
    pending_count++;
  endtask

  // Sample the outputs of the edge before this cycle
  task automatic sample(input int cycle);
    if (reg_ack === 1'b1) begin
      if (!outstanding) fail_now($sformatf("reg_ack with no access in flight in cycle %0d", cycle));
      check_answer(cycle);
    end else if (reg_ack !== 1'b0) begin
      fail_now($sformatf("reg_ack is %b in cycle %0d", reg_ack, cycle));
    end
    if (outstanding && cycle - access_cycle >= ANSWER_LAST)
      fail_now($sformatf("no answer to line %0d within %0d cycles", access_item + 2, ANSWER_LAST));

    if (out_valid === 1'b1) begin
      if (!pending[cycle % RING]) fail_now($sformatf("out_valid with no crossing due in cycle %0d", cycle));
      check_crossing(pending_item[cycle % RING]);
      pending[cycle % RING] = 1'b0;
      pending_count--;
    end else if (out_valid !== 1'b0) begin
      fail_now($sformatf("out_valid is %b in cycle %0d", out_valid, cycle));
    end else if (pending[cycle % RING]) begin
      fail_now($sformatf("out_valid missing for line %0d in cycle %0d", pending_item[cycle % RING] + 2, cycle));
    end
  endtask

  initial begin
    int unsigned seed;
    int cycle;
    int next;
    int next_start;
    int probe;
    int shown;
    int crossing_now;
    bit access_now;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_items();

    // Hold reset, then idle
    repeat (4) begin
      @(negedge clk);
      drive_cycle();
    end
    rst = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (out_valid !== 1'b0) fail_now($sformatf("out_valid is %b after reset with no input", out_valid));
      if (reg_ack !== 1'b0) fail_now($sformatf("reg_ack is %b after reset with no access", reg_ack));
      drive_cycle();
    end

    // Measure the depth on the first crossing, with the weights of configuration
    cycle = 0;
    @(negedge clk);
    drive_cycle();
    present(0, cycle);
    for (probe = 1; probe <= MAX_WAIT; probe++) begin
      @(negedge clk);
      cycle++;
      if (out_valid === 1'b1) break;
      if (out_valid !== 1'b0) fail_now($sformatf("out_valid is %b", out_valid));
      drive_cycle();
    end
    if (probe > MAX_WAIT) fail_now("out_valid never came for the first crossing");
    depth = probe;
    $display("tb_network: NETWORK_DEPTH localparam %0d, out_valid %0d cycles after in_valid", dut.NETWORK_DEPTH,
             depth);
    if (dut.NETWORK_DEPTH != SPEC_DEPTH) fail_now($sformatf("NETWORK_DEPTH is not %0d", SPEC_DEPTH));
    if (depth != dut.NETWORK_DEPTH + 1) fail_now("measured depth differs from NETWORK_DEPTH + 1");
    check_crossing(0);
    drive_cycle();
    cycle++;

    // Play the timeline, every record at its own cycle
    next = 1;
    next_start = item_cycle[0] + item_delta[1];
    if (next_start < cycle) fail_now("the second record starts before the first result");
    shown = 0;
    while (next < items || pending_count > 0 || outstanding || reset_left > 0) begin
      @(negedge clk);
      sample(cycle);
      drive_cycle();
      crossing_now = -1;
      access_now = 1'b0;
      while (next < items && next_start == cycle) begin
        apply(next, cycle);
        if (item_kind[next] == CROSSING) crossing_now = next;
        if (item_kind[next] == WRITE || item_kind[next] == READ) access_now = 1'b1;
        next++;
        if (next < items) next_start = cycle + item_delta[next];
      end

      // Apply the reset of this cycle
      rst = reset_left > 0;
      if (reset_left > 0) reset_left--;
      if (access_now && rst) fail_now($sformatf("access on line %0d during a reset", access_item + 2));
      if (crossing_now >= 0 && !rst && last_reset == cycle - 1) crossings_after_reset++;
      if (access_now && last_reset == cycle - 1) accesses_after_reset++;
      if (rst) reset_cycle(cycle);
      if (crossing_now >= 0) begin
        if (rst) dropped++;
        else expect_at(cycle + depth, crossing_now);
      end

      cycle++;
      if (next * 100 / items >= shown + 20) begin
        shown = next * 100 / items - next * 100 / items % 20;
        $display("tb_network: %0d%% of the records played, cycle %0d", shown, cycle);
      end
      if (cycle > 64 * (items + 100)) fail_now("run did not finish");
    end

    // Drain
    repeat (depth + 4) begin
      @(negedge clk);
      sample(cycle);
      drive_cycle();
      cycle++;
    end

    $display("tb_network: %0d crossings checked, %0d dropped by %0d resets, %0d presented in the first cycle after one",
             checked, dropped, resets, crossings_after_reset);
    $display("tb_network: %0d writes and %0d reads answered, %0d refused, %0d cut by a reset, %0d %s, %0d clears",
             writes, reads, refused, cut, accesses_after_reset, "in the first cycle after one", clears);

    // Show where each kind of change met the crossings, in cycles from its request
    for (int kind = 0; kind < 5; kind++)
      $display("tb_network: %s, %0d changes met by %0d crossings in their window, %s +%0d, %s +%0d to +%0d",
               kind_names[kind], window_events[kind], window_crossings[kind], "last old crossing",
               last_old_offset[kind], "first new", first_new_low[kind], first_new_high[kind]);
    if (checked + dropped != crossings) fail_now($sformatf("checked %0d of %0d crossings", checked, crossings));
    if (events != file_events) fail_now($sformatf("%0d of %0d weight changes made", events, file_events));
    if (resets == 0 || crossings_after_reset == 0 || accesses_after_reset == 0 || cut == 0)
      fail_now("no reset with a crossing and an access right after it and an access cut");
    if (refused == 0 || either_reads == 0 || clears == 0)
      fail_now("no refused access, no read around a cut write or no clear");
    for (int kind = 0; kind < 5; kind++)
      if (window_events[kind] == 0) fail_now($sformatf("no %s change met a crossing in its window", kind_names[kind]));
    if (errors != 0) fail_now($sformatf("%0d mismatches", errors));
    $display("PASS tb_network: %0d crossings, %0d register accesses, depth %0d", checked, reads + writes, depth);
    $finish;
  end

endmodule
