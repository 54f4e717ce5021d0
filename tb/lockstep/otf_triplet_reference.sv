// Reference triplet of commit 2942cee

// This is the pattern triplet before the rework of commit 647d534, taken from
// rtl/engine/otf_triplet.sv of commit 2942cee (unchanged since 77add5e), with
// only the module name changed. It is the reference of the lockstep check in
// tb_triplet_lockstep.sv and is test code, never synthesized.
module otf_triplet_reference #(
  // verilator lint_off UNUSEDPARAM
  // The index names the instance, the engine has decoded its table range.
  parameter int TRIPLET = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic [1:0]   slot,
  input  logic [47:0]  hit_valid,
  input  logic [431:0] distance,
  input  logic [5:0]   ref_layer,
  input  logic         tbl_req,
  input  logic         tbl_we,
  // verilator lint_off UNUSEDSIGNAL
  // The engine has decoded the triplet field, and tables are 18 bits wide.
  input  logic [23:0]  tbl_addr,
  input  logic [31:0]  tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tbl_ack,
  output logic [31:0]  tbl_rdata,
  output logic [93:0]  best
);

  // verilator lint_off UNUSEDPARAM
  // Depth is read by the engine schedule and the testbenches, not here.
  localparam int TRIPLET_DEPTH = 10;
  // verilator lint_on UNUSEDPARAM

  localparam int LAYERS = 12;

  // Pipeline, in cycles after the inputs:
  //   1  offset from the mean and window test (mean read from distributed RAM)
  //   2  nearer stub chosen, its position registered
  //   3  pattern RAM address
  //   4  RAM address register, 5 RAM output register
  //   6  entries of layers without a hit cleared and added in pairs
  //   7  pairs of pairs, fired layers counted in fours
  //   8  sum and fired-layer count
  //   9  the three classes compared
  //  10  best class and its stub-use mask
  // Only the chosen stub's position is carried past cycle 2, and the RAM
  // output feeds the adders without a register of its own, to keep the
  // flip-flop count of the ten triplets down.

  // Table access

  logic        table_pending;
  logic        table_issue;
  logic        table_pattern;
  logic [3:0]  table_layer;

  assign table_issue   = (tbl_req || table_pending) && slot == 2'd2;
  assign table_pattern = tbl_addr[20];
  assign table_layer   = table_pattern ? tbl_addr[13:10] : tbl_addr[6:3];

  // hold a request until slot 2
  initial table_pending = 1'b0;

  always_ff @(posedge clk) begin
    if (table_issue)  table_pending <= 1'b0;
    else if (tbl_req) table_pending <= 1'b1;
  end

  // carry the access along the lane pipeline
  logic        op_valid   [1:5];
  logic        op_we      [1:5];
  logic        op_pattern [1:5];
  logic [3:0]  op_layer   [1:5];
  logic [9:0]  op_addr    [1:2];
  logic [17:0] op_wdata   [1:2];
  logic [7:0]  op_mean    [2:5];

  always_ff @(posedge clk) begin
    op_valid[1]   <= table_issue;
    op_we[1]      <= tbl_we;
    op_pattern[1] <= table_pattern;
    op_layer[1]   <= table_layer;
    op_addr[1]    <= tbl_addr[9:0];
    op_wdata[1]   <= tbl_wdata[17:0];
    for (int s = 2; s <= 5; s++) begin
      op_valid[s]   <= op_valid[s - 1];
      op_we[s]      <= op_we[s - 1];
      op_pattern[s] <= op_pattern[s - 1];
      op_layer[s]   <= op_layer[s - 1];
    end
    op_addr[2]  <= op_addr[1];
    op_wdata[2] <= op_wdata[1];
    for (int s = 3; s <= 5; s++) op_mean[s] <= op_mean[s - 1];
  end

  logic [1:0] tag [1:2];

  always_ff @(posedge clk) begin
    tag[1] <= slot;
    tag[2] <= tag[1];
  end

  // Per-layer hit choice and pattern RAM

  logic [7:0]  mean_table [LAYERS];
  logic [17:0] entry      [2][LAYERS];
  logic        hit_stub   [2][LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic mean_write;

    assign mean_write = table_issue && tbl_we && !table_pattern && table_layer == 4'(layer);

    logic [9:0]  ram_addr [2];
    logic [1:0]  ram_clear;
    logic        ram_we;
    logic [17:0] ram_wdata;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [7:0] mean_ram [8];
      logic [2:0] mean_addr;
      logic [7:0] mean;

      // clear at configuration, write both lane copies of a mean
      initial for (int r = 0; r < 8; r++) mean_ram[r] = 8'd0;

      always_ff @(posedge clk)
        if (mean_write) mean_ram[tbl_addr[2:0]] <= tbl_wdata[7:0];

      // read the mean for this reference layer, or for the table in slot 2
      if (lane == 0) begin : g_read_port
        logic [7:0] mean_q;
        assign mean_addr = slot == 2'd2 ? tbl_addr[2:0] : ref_layer[2:0];
        // Only the addressed layer keeps its mean, so the table read can OR
        // the layers together.
        always_ff @(posedge clk)
          mean_q <= (slot == 2'd2 && table_layer == 4'(layer)) ? mean : 8'd0;
        assign mean_table[layer] = mean_q;
      end else begin : g_data_port
        assign mean_addr = ref_layer[5:3];
      end

      assign mean = mean_ram[mean_addr];

      // subtract the mean and test the window
      logic [1:0][6:0] offset_q;
      logic [1:0]      inside_q;
      logic [2:0]      ref_q;

      always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
          logic [9:0] x;
          logic [8:0] d;
          d = distance[36 * layer + 9 * (2 * lane + s) +: 9];
          x = {d[8], d} - {{2{mean[7]}}, mean};
          offset_q[s] <= x[6:0];
          inside_q[s] <= hit_valid[4 * layer + 2 * lane + s] && (x[9:6] == 4'b0000 || x[9:6] == 4'b1111);
        end
        ref_q <= ref_layer[3 * lane +: 3];
      end

      // Compare |x0| with |x1| through x0 - x1 or x0 + x1, and keep the
      // position of the nearer stub in the window.
      logic       pick_q;
      logic       hit_q;
      logic [6:0] position_q;
      logic [2:0] ref_qq;

      always_ff @(posedge clk) begin
        logic [7:0] a;
        logic [7:0] b;
        logic [7:0] r;
        logic       same_sign;
        logic       stub0_nearer;
        logic       pick;
        a = {offset_q[0][6], offset_q[0]};
        b = {offset_q[1][6], offset_q[1]};
        same_sign = offset_q[0][6] == offset_q[1][6];
        // Form a - b or a + b on one carry chain.
        r = a + (b ^ {8{same_sign}}) + {7'd0, same_sign};
        stub0_nearer = offset_q[0][6] ? !r[7] : (r[7] || r == 8'd0);
        pick = inside_q[1] && !(inside_q[0] && stub0_nearer);
        pick_q     <= pick;
        hit_q      <= inside_q[0] || inside_q[1];
        position_q <= pick ? offset_q[1] : offset_q[0];
        ref_qq     <= ref_q;
      end

      // form the RAM address, port A serves the table in slot 2
      always_ff @(posedge clk) begin
        if (lane == 0 && tag[2] == 2'd2) begin
          ram_addr[lane]  <= op_addr[2];
          ram_clear[lane] <= !(op_valid[2] && op_pattern[2] && op_layer[2] == 4'(layer));
        end else begin
          ram_addr[lane]  <= {ref_qq, ~position_q[6], position_q[5:0]};
          ram_clear[lane] <= !hit_q;
        end
      end

      // align the stub choice with the RAM data in cycle 5
      logic [2:0] stub_delay;
      always_ff @(posedge clk) stub_delay <= {stub_delay[1:0], pick_q};
      assign hit_stub[lane][layer] = stub_delay[2];
    end

    always_ff @(posedge clk) begin
      ram_we    <= op_valid[2] && op_we[2] && op_pattern[2] && op_layer[2] == 4'(layer) && tag[2] == 2'd2;
      ram_wdata <= op_wdata[2];
    end

    // read two cycles after the address, and clear layers without a hit
    logic [17:0] read_a;
    logic [17:0] read_b;
    logic [1:0]  clear_q;
    logic [1:0]  clear_qq;

    otf_pattern_ram u_ram (
      .clk    (clk),
      .addr_a (ram_addr[0]),
      .we_a   (ram_we),
      .wdata_a(ram_wdata),
      .rdata_a(read_a),
      .addr_b (ram_addr[1]),
      .rdata_b(read_b)
    );

    always_ff @(posedge clk) begin
      clear_q  <= ram_clear;
      clear_qq <= clear_q;
    end

    assign entry[0][layer] = clear_qq[0] ? 18'd0 : read_a;
    assign entry[1][layer] = clear_qq[1] ? 18'd0 : read_b;
  end

  // Table completion

  logic [7:0] mean_pick;
  always_comb begin
    mean_pick = 8'd0;
    for (int l = 0; l < LAYERS; l++) mean_pick = mean_pick | mean_table[l];
  end

  always_ff @(posedge clk) op_mean[2] <= mean_pick;

  logic [17:0] pattern_read;
  always_comb begin
    pattern_read = 18'd0;
    for (int l = 0; l < LAYERS; l++) pattern_read = pattern_read | entry[0][l];
  end

  always_ff @(posedge clk) begin
    tbl_ack   <= op_valid[5];
    tbl_rdata <= 32'd0;
    if (op_valid[5] && !op_we[5])
      tbl_rdata <= op_pattern[5] ? {14'd0, pattern_read} : {24'd0, op_mean[5]};
  end

  // Sums and best class per lane

  for (genvar lane = 0; lane < 2; lane++) begin : g_sum
    logic [11:0] stub_q;
    logic [11:0] stub_qq;
    logic [11:0] stub_qqq;
    logic [11:0] stub_r;

    // align the stub choice with the sums
    always_ff @(posedge clk) begin
      for (int l = 0; l < LAYERS; l++) stub_q[l] <= hit_stub[lane][l];
      stub_qq  <= stub_q;
      stub_qqq <= stub_qq;
      stub_r   <= stub_qqq;
    end

    logic [14:0] key   [3];
    logic [11:0] fired [3];

    for (genvar j = 0; j < 3; j++) begin : g_class
      logic [5:0]  value [LAYERS];
      logic [6:0]  pair_q  [6];
      logic [11:0] fired_q;
      logic [7:0]  quad_q  [3];
      logic [2:0]  group_q [3];
      logic [11:0] fired_qq;
      logic [9:0]  sum_q;
      logic [3:0]  count_q;
      logic [11:0] fired_qqq;

      for (genvar l = 0; l < LAYERS; l++) begin : g_value
        assign value[l] = entry[lane][l][6 * j +: 6];
      end

      // add entries in pairs and mark the fired layers
      always_ff @(posedge clk) begin
        for (int p = 0; p < 6; p++) pair_q[p] <= {1'b0, value[2 * p]} + {1'b0, value[2 * p + 1]};
        for (int l = 0; l < LAYERS; l++) fired_q[l] <= value[l] != 6'd0;
      end

      // add pairs of pairs and count the fired layers in fours
      always_ff @(posedge clk) begin
        for (int q = 0; q < 3; q++) quad_q[q] <= {1'b0, pair_q[2 * q]} + {1'b0, pair_q[2 * q + 1]};
        for (int g = 0; g < 3; g++)
          group_q[g] <= 3'(fired_q[4 * g]) + 3'(fired_q[4 * g + 1]) +
                        3'(fired_q[4 * g + 2]) + 3'(fired_q[4 * g + 3]);
        fired_qq <= fired_q;
      end

      // finish the sum and the count
      always_ff @(posedge clk) begin
        sum_q     <= {2'b0, quad_q[0]} + {2'b0, quad_q[1]} + {2'b0, quad_q[2]};
        count_q   <= {1'b0, group_q[0]} + {1'b0, group_q[1]} + {1'b0, group_q[2]};
        fired_qqq <= fired_qq;
      end

      assign key[j]   = {count_q >= 4'd3, count_q, sum_q};
      assign fired[j] = fired_qqq;
    end

    logic [14:0] key_q   [3];
    logic [11:0] fired_r [3];
    logic        first_beats_second;
    logic        first_beats_third;
    logic        second_beats_third;

    // rank the three classes, lower class wins a tie
    always_ff @(posedge clk) begin
      first_beats_second <= key[0] >= key[1];
      first_beats_third  <= key[0] >= key[2];
      second_beats_third <= key[1] >= key[2];
      for (int j = 0; j < 3; j++) begin
        key_q[j]   <= key[j];
        fired_r[j] <= fired[j];
      end
    end

    // select the best class and build its stub-use mask
    always_ff @(posedge clk) begin
      logic [1:0]  winner;
      logic [14:0] winner_key;
      logic [11:0] winner_fired;
      logic [23:0] mask;
      if (first_beats_second && first_beats_third) winner = 2'd0;
      else if (!first_beats_second && second_beats_third) winner = 2'd1;
      else winner = 2'd2;
      winner_key   = key_q[winner];
      winner_fired = fired_r[winner];
      for (int l = 0; l < LAYERS; l++) mask[2 * l +: 2] = {winner_fired[l] & stub_r[l], winner_fired[l]};
      best[47 * lane +: 47] <= winner_key[14] ? {1'b1, winner, winner_key[13:0], mask, 6'd0} : 47'd0;
    end
  end

endmodule
