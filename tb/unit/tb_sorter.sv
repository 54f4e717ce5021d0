// Sorter testbench

`timescale 1ns / 1ps

module tb_sorter;

  localparam int MAX_ITEMS = 16384;
  localparam int MAX_WAIT = 64;
  localparam int RING = 128;

  localparam int VECTOR = 0;
  localparam int RESET = 1;

  logic clk;
  initial clk = 1'b0;
  always #4 clk = ~clk;

  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [219:0] in_candidates = '0;
  logic         out_valid;
  logic [62:0]  out_candidates;

  otf_sorter dut (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_candidates  (in_candidates),
    .out_valid      (out_valid),
    .out_candidates (out_candidates)
  );

  int           item_kind [MAX_ITEMS];
  int           item_gap [MAX_ITEMS];
  logic [219:0] item_candidates [MAX_ITEMS];
  logic [62:0]  item_expected [MAX_ITEMS];
  int           items = 0;
  int           vectors = 0;

  // Expected outputs by cycle
  bit          pending [RING];
  int          pending_item [RING];
  int          pending_count = 0;

  int depth = -1;
  int checked = 0;
  int dropped = 0;
  int resets = 0;
  int after_reset = 0;
  int errors = 0;

  task automatic fail_now(input string reason);
    $display("FAIL tb_sorter: %s", reason);
    $fatal(1, "tb_sorter failed");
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
      if (kind == VECTOR) begin
        fields = $fscanf(file, " %d %h %h", item_gap[items], item_candidates[items],
                         item_expected[items]);
        if (fields != 3) fail_now($sformatf("unparsed vector on line %0d", items + 2));
        vectors++;
      end else if (kind == RESET) begin
        fields = $fscanf(file, " %d", item_gap[items]);
        if (fields != 1) fail_now($sformatf("unparsed reset on line %0d", items + 2));
      end else begin
        fail_now($sformatf("unknown item %0d on line %0d", kind, items + 2));
      end
      items++;
      if (items == MAX_ITEMS) fail_now("too many items");
    end
    $fclose(file);
    if (items != announced)
      fail_now($sformatf("read %0d records, the file announces %0d", items, announced));
    $display("tb_sorter: %0d vectors from %s", vectors, path);
    if (vectors == 0) fail_now("no vectors");
    if (item_kind[0] != VECTOR) fail_now("the first item must be a vector");
  endtask

  function automatic string output_text(input logic [62:0] words);
    string text = "";
    for (int j = 0; j < 3; j++) begin
      logic [20:0] word;
      word = words[21 * j +: 21];
      text = {text, $sformatf(" [%0d] valid %b class %0d fired %0d phi %0d", j, word[0],
                              word[20:15], word[14:11], word[10:1])};
    end
    return text;
  endfunction

  function automatic string input_text(input logic [219:0] candidates);
    string text = "";
    for (int k = 0; k < 4; k++) begin
      logic [54:0] c;
      c = candidates[55 * k +: 55];
      text = {text, $sformatf("\n    ref %0d valid %b fired %0d sum %0d class %0d mask %h phi %0d", k,
                              c[54], c[53:50], c[49:40], c[39:34], c[33:10], c[9:0])};
    end
    return text;
  endfunction

  task automatic check(input int item);
    if (out_candidates !== item_expected[item]) begin
      errors++;
      if (errors <= 10) begin
        $display("tb_sorter: mismatch on line %0d, inputs%s", item + 2, input_text(item_candidates[item]));
        $display("  got     %s", output_text(out_candidates));
        $display("  expected%s", output_text(item_expected[item]));
      end
    end
    checked++;
    if (checked % 1000 == 0) $display("tb_sorter: %0d of %0d vectors checked", checked, vectors);
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    for (int word = 0; word < 6; word++) in_candidates[32 * word +: 32] = $urandom;
    in_candidates[219:192] = 28'($urandom);
  endtask

  task automatic expect_at(input int cycle, input int item);
    if (pending[cycle % RING]) fail_now("two expectations for one cycle");
    pending[cycle % RING] = 1'b1;
    pending_item[cycle % RING] = item;
    pending_count++;
  endtask

  // Sample before driving, so a result due in the cycle where the reset is asserted must appear
  task automatic sample(input int cycle);
    if (out_valid === 1'b1) begin
      if (!pending[cycle % RING]) fail_now($sformatf("out_valid with no input due in cycle %0d", cycle));
      check(pending_item[cycle % RING]);
      pending[cycle % RING] = 1'b0;
      pending_count--;
    end else if (out_valid !== 1'b0) begin
      fail_now($sformatf("out_valid is %b in cycle %0d", out_valid, cycle));
    end else if (pending[cycle % RING]) begin
      fail_now($sformatf("out_valid missing for line %0d in cycle %0d", pending_item[cycle % RING] + 2,
                         cycle));
    end
  endtask

  initial begin
    int unsigned seed;
    int cycle;
    int probe;
    bit release_reset;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_items();

    // Hold reset, then idle
    cycle = 0;
    repeat (4) begin
      @(negedge clk);
      drive_idle();
      cycle++;
    end
    rst = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (out_valid !== 1'b0) fail_now($sformatf("out_valid is %b after reset with no input", out_valid));
      drive_idle();
      cycle++;
    end

    // Measure the depth on the first vector
    @(negedge clk);
    in_valid = 1'b1;
    in_candidates = item_candidates[0];
    for (probe = 1; probe <= MAX_WAIT; probe++) begin
      @(negedge clk);
      if (out_valid === 1'b1) break;
      if (out_valid !== 1'b0) fail_now($sformatf("out_valid is %b", out_valid));
      drive_idle();
    end
    if (probe > MAX_WAIT) fail_now("out_valid never came for the first vector");
    depth = probe;
    $display("tb_sorter: SORTER_DEPTH localparam %0d, measured %0d cycles", dut.SORTER_DEPTH, depth);
    if (depth != dut.SORTER_DEPTH) fail_now("measured depth differs from SORTER_DEPTH");
    check(0);
    drive_idle();
    cycle = 0;
    release_reset = 1'b0;

    // Run the remaining items with their gaps and resets
    for (int item = 1; item < items; item++) begin
      if (item_kind[item] == RESET) begin
        @(negedge clk);
        sample(cycle);
        rst = 1'b1;
        drive_idle();

        // Every result that is still in flight is lost
        for (int due = cycle + 1; due <= cycle + depth; due++)
          if (pending[due % RING]) begin
            pending[due % RING] = 1'b0;
            pending_count--;
            dropped++;
          end
        cycle++;

        repeat (item_gap[item] - 1) begin
          @(negedge clk);
          sample(cycle);
          cycle++;
        end
        release_reset = 1'b1;
        resets++;
        continue;
      end

      // Release a reset in the cycle that presents the next vector or idles
      repeat (item_gap[item]) begin
        @(negedge clk);
        sample(cycle);
        rst = 1'b0;
        release_reset = 1'b0;
        drive_idle();
        cycle++;
      end
      @(negedge clk);
      sample(cycle);
      if (release_reset) after_reset++;
      rst = 1'b0;
      release_reset = 1'b0;
      in_valid = 1'b1;
      in_candidates = item_candidates[item];
      expect_at(cycle + depth, item);
      cycle++;
    end

    // Drain
    repeat (depth + 4) begin
      @(negedge clk);
      sample(cycle);
      drive_idle();
      cycle++;
    end

    $display("tb_sorter: %0d vectors checked, %0d dropped by %0d resets, %0d presented in the first cycle after one",
             checked, dropped, resets, after_reset);
    if (resets == 0 || after_reset == 0) fail_now("no vector followed a reset directly");
    if (pending_count != 0) fail_now($sformatf("%0d results never came", pending_count));
    if (checked + dropped != vectors) fail_now($sformatf("checked %0d of %0d vectors", checked, vectors));
    if (errors != 0) fail_now($sformatf("%0d of %0d vectors mismatched", errors, checked));
    $display("PASS tb_sorter: %0d vectors, depth %0d", checked, depth);
    $finish;
  end

endmodule
