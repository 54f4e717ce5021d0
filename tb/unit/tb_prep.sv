// Prep unit testbench

`timescale 1ns / 1ps

module tb_prep;

  localparam int MAX_VECTORS = 16384;
  localparam int MAX_WAIT = 32;

  logic clk;
  initial clk = 1'b0;
  always #4 clk = ~clk;

  logic [31:0] stubs = '0;
  logic [1:0]  ref_valid = '0;
  logic [19:0] ref_phi = '0;
  logic [3:0]  hit_valid;
  logic [35:0] distance;

  otf_prep dut (
    .clk       (clk),
    .stubs     (stubs),
    .ref_valid (ref_valid),
    .ref_phi   (ref_phi),
    .hit_valid (hit_valid),
    .distance  (distance)
  );

  logic [31:0] vector_stubs     [MAX_VECTORS];
  logic [1:0]  vector_ref_valid [MAX_VECTORS];
  logic [19:0] vector_ref_phi   [MAX_VECTORS];
  logic [3:0]  expect_hit_valid [MAX_VECTORS];
  logic [35:0] expect_distance  [MAX_VECTORS];

  int vectors = 0;
  int checked = 0;
  int errors = 0;
  int depth = -1;

  task automatic fail_now(input string reason);
    $display("FAIL tb_prep: %s", reason);
    $fatal(1, "tb_prep failed");
  endtask

  task automatic drive_idle();
    stubs     = 32'($urandom);
    ref_valid = 2'b00;
    ref_phi   = 20'($urandom);
  endtask

  task automatic load_vectors();
    string path;
    int file;
    int fields;
    int announced;
    if (!$value$plusargs("vectors=%s", path)) fail_now("no +vectors= given");
    file = $fopen(path, "r");
    if (file == 0) fail_now({"cannot open ", path});
    if ($fscanf(file, "%d\n", announced) != 1) fail_now("no record count on the first line");
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h\n", vector_stubs[vectors], vector_ref_valid[vectors],
                       vector_ref_phi[vectors], expect_hit_valid[vectors], expect_distance[vectors]);
      if (fields <= 0 && $feof(file)) break;
      if (fields != 5) fail_now($sformatf("unparsed line after vector %0d", vectors));
      vectors++;
      if (vectors == MAX_VECTORS) fail_now("too many vectors");
    end
    $fclose(file);
    if (vectors != announced)
      fail_now($sformatf("read %0d records, the file announces %0d", vectors, announced));
    $display("tb_prep: %0d vectors from %s", vectors, path);
    if (vectors == 0) fail_now("no vectors");
  endtask

  task automatic check(input int index);
    if (hit_valid !== expect_hit_valid[index] || distance !== expect_distance[index]) begin
      errors++;
      if (errors <= 10)
        $display("tb_prep: mismatch vector %0d stubs %h ref_valid %b ref_phi %h: hit_valid %b distance %h, expected %b %h",
                 index, vector_stubs[index], vector_ref_valid[index], vector_ref_phi[index],
                 hit_valid, distance, expect_hit_valid[index], expect_distance[index]);
    end
    checked++;
    if (checked % 1000 == 0) $display("tb_prep: %0d of %0d vectors checked", checked, vectors);
  endtask

  initial begin
    int unsigned seed;
    int probe;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_vectors();

    // Flush the pipeline with absent references
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk);
      if (cycle >= 16 && (hit_valid !== 4'b0000 || distance !== '0))
        fail_now($sformatf("hit_valid %b distance %h with no reference", hit_valid, distance));
      drive_idle();
    end

    // Measure the depth with one full cycle
    @(negedge clk);
    stubs     = {1'b1, 5'd0, 10'd200, 1'b1, 5'd0, 10'd100};
    ref_valid = 2'b11;
    ref_phi   = {10'd150, 10'd150};
    for (probe = 1; probe <= MAX_WAIT; probe++) begin
      @(negedge clk);
      if (hit_valid === 4'b1111) break;
      drive_idle();
    end
    if (probe > MAX_WAIT) fail_now("hit_valid never came for the depth probe");
    depth = probe;
    $display("tb_prep: PREP_DEPTH localparam %0d, measured %0d cycles", dut.PREP_DEPTH, depth);
    if (depth != dut.PREP_DEPTH) fail_now("measured depth differs from PREP_DEPTH");
    drive_idle();
    repeat (depth + 2) @(negedge clk);

    // Stream every vector back to back
    for (int n = 0; n < vectors + depth; n++) begin
      @(negedge clk);
      if (n >= depth) check(n - depth);
      if (n < vectors) begin
        stubs     = vector_stubs[n];
        ref_valid = vector_ref_valid[n];
        ref_phi   = vector_ref_phi[n];
      end else begin
        drive_idle();
      end
    end

    if (checked != vectors) fail_now($sformatf("checked %0d of %0d vectors", checked, vectors));
    if (errors != 0) fail_now($sformatf("%0d of %0d vectors mismatched", errors, checked));
    $display("PASS tb_prep: %0d vectors, depth %0d", checked, depth);
    $finish;
  end

endmodule
