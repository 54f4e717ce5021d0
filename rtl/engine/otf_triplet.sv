// Pattern triplet

module otf_triplet #(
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
  // Read address of each layer's mean RAMs, lane 0 in [6 l + 2 : 6 l] and
  // lane 1 above it, registered beside the layer by the engine: ref_layer's
  // field of the lane, and tbl_addr[2:0] for lane 0 in slot 2
  input  logic [71:0]  mean_addr,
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
  //   3  pattern RAM address register, inside the block
  //   4  RAM output register
  //   5  entries registered, odd layers without a hit cleared by the reset
  //   6  entries added in pairs, fired layers marked
  //   7  two sums of three pairs, fired layers counted in fours
  //   8  total and fired-layer count
  //   9  the three classes compared
  //  10  best class and its stub-use mask
  // The RAM takes its address straight from the cycle 2 registers. That
  // leaves a cycle for the entry register, which clears an odd layer without
  // a hit through its reset instead of a mask of LUTs in front of the adders.
  // An even layer keeps its entry and a drop flag beside it, which the pair
  // adder takes on its spare LUT input, because 24 resets of 18 flip-flops
  // beside each RAM row left the placer's legaliser no room with eleven
  // triplets.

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

  initial for (int s = 1; s <= 5; s++) op_valid[s] = 1'b0;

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
  logic       table_slot;

  always_ff @(posedge clk) begin
    tag[1] <= slot;
    tag[2] <= tag[1];
  end

  assign table_slot = tag[2] == 2'd2;

  // Per-layer hit choice and pattern RAM

  logic [7:0]  mean_table [LAYERS];
  logic [17:0] entry      [2][LAYERS];
  logic        drop       [2][LAYERS];
  logic        hit_stub   [2][LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic mean_write;

    assign mean_write = table_issue && tbl_we && !table_pattern && tbl_addr[6:3] == 4'(layer);

    logic [9:0] ram_addr [2];
    logic [1:0] clear_q;
    logic [1:0] clear_qq;
    logic       ram_we;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [7:0] mean;

      // Write both lane copies of a mean. Read the mean for this reference
      // layer, or for the table in slot 2, at the address copy that the
      // engine registers beside the layer.
      otf_mean_ram u_mean (
        .clk  (clk),
        .we   (mean_write),
        .waddr(tbl_addr[2:0]),
        .wdata(tbl_wdata[7:0]),
        .raddr(mean_addr[6 * layer + 3 * lane +: 3]),
        .rdata(mean)
      );

      if (lane == 0) begin : g_read_port
        logic [7:0] mean_q;
        // Only the addressed layer keeps its mean, so the table read can OR
        // the layers together. A pattern access never reads the result.
        always_ff @(posedge clk)
          mean_q <= (slot == 2'd2 && tbl_addr[6:3] == 4'(layer)) ? mean : 8'd0;
        assign mean_table[layer] = mean_q;
      end

      // Subtract the mean and test the window in nine bits. The offset lies
      // within +-383, so a wrapped difference never lands in the window.
      logic [1:0][6:0] offset_q;
      logic [1:0]      inside_q;
      logic            same_sign_q;
      logic [2:0]      ref_q;

      always_ff @(posedge clk) begin
        logic [1:0] sign;
        for (int s = 0; s < 2; s++) begin
          logic [8:0] x;
          x = distance[36 * layer + 9 * (2 * lane + s) +: 9] - {mean[7], mean};
          sign[s] = x[6];
          offset_q[s] <= x[6:0];
          inside_q[s] <= hit_valid[4 * layer + 2 * lane + s] && (x[8:6] == 3'b000 || x[8:6] == 3'b111);
        end
        same_sign_q <= sign[0] == sign[1];
        ref_q       <= ref_layer[3 * lane +: 3];
      end

      // Compare |x0| with |x1| through x0 - x1 or x0 + x1, and keep the
      // position of the nearer stub in the window, with its sign bit
      // inverted, as the RAM address takes it.
      logic [7:0] compare;
      logic       block;
      logic [6:0] position;
      logic       pick_q;
      logic       miss_q;
      logic [6:0] position_q;
      logic [2:0] ref_qq;

`ifdef SYNTHESIS
      // Instantiate the chain so that its LUTs take the subtract select on
      // input C, which inverts the second operand. Inference would put the
      // select in a LUT per bit ahead of the chain.
      logic [4:0] carry;
      logic [7:0] a;
      logic [7:0] b;

      assign carry[0] = same_sign_q;
      assign a = {offset_q[0][6], offset_q[0]};
      assign b = {offset_q[1][6], offset_q[1]};

      for (genvar k = 0; k < 4; k++) begin : g_compare
        CCU2C #(
          .INIT0    (16'h96AA),
          .INIT1    (16'h96AA),
          .INJECT1_0("NO"),
          .INJECT1_1("NO")
        ) u_carry (
          .CIN (carry[k]),
          .A0  (a[2 * k]),     .B0(b[2 * k]),     .C0(same_sign_q), .D0(1'b1),
          .A1  (a[2 * k + 1]), .B1(b[2 * k + 1]), .C1(same_sign_q), .D1(1'b1),
          .S0  (compare[2 * k]),
          .S1  (compare[2 * k + 1]),
          .COUT(carry[k + 1])
        );
      end

      // Stub 0 blocks stub 1 when it is in the window and not farther: the
      // low four bits of the difference are zero, then all seven low bits,
      // then the test itself, and each position bit takes the block flag
      // directly. Instantiated, because for the same function synthesis
      // maps three to five LUTs, in three or four levels, depending on the
      // rest of the engine.
      logic [1:0] zero;

      LUT4 #(.INIT(16'h0001)) u_zero_low (
        .A(compare[0]), .B(compare[1]), .C(compare[2]), .D(compare[3]), .Z(zero[0])
      );
      LUT4 #(.INIT(16'h0100)) u_zero_high (
        .A(compare[4]), .B(compare[5]), .C(compare[6]), .D(zero[0]), .Z(zero[1])
      );
      LUT4 #(.INIT(16'h2A28)) u_block (
        .A(inside_q[0]), .B(offset_q[0][6]), .C(compare[7]), .D(zero[1]), .Z(block)
      );

      // the position: stub 1's offset where stub 1 is in the window and not
      // blocked, else stub 0's, with the sign bit inverted
      for (genvar i = 0; i < 7; i++) begin : g_position
        LUT4 #(.INIT(i == 6 ? 16'h5535 : 16'hAACA)) u_pick (
          .A(offset_q[0][i]), .B(offset_q[1][i]), .C(inside_q[1]), .D(block), .Z(position[i])
        );
      end
`else
      assign compare  = {offset_q[0][6], offset_q[0]} + ({offset_q[1][6], offset_q[1]} ^ {8{same_sign_q}}) +
                        {7'd0, same_sign_q};
      assign block    = inside_q[0] && (offset_q[0][6] ? !compare[7] : (compare[7] || compare == 8'd0));
      assign position = inside_q[1] && !block ? {!offset_q[1][6], offset_q[1][5:0]} :
                                                {!offset_q[0][6], offset_q[0][5:0]};
`endif

      always_ff @(posedge clk) begin
        pick_q     <= inside_q[1] && !block;
        miss_q     <= !(inside_q[0] || inside_q[1]);
        position_q <= position;
        ref_qq     <= ref_q;
      end

      // address the RAM, port A serves the table in slot 2
      if (lane == 0) begin : g_table_port
        assign ram_addr[lane] = table_slot ? op_addr[2] : {ref_qq, position_q};
        always_ff @(posedge clk)
          clear_q[lane] <= table_slot ? !(op_valid[2] && op_pattern[2] && op_layer[2] == 4'(layer)) : miss_q;
      end else begin : g_hit_port
        assign ram_addr[lane] = {ref_qq, position_q};
        always_ff @(posedge clk) clear_q[lane] <= miss_q;
      end

      // align the stub choice with the entries in cycle 5
      logic [2:0] stub_delay;
      always_ff @(posedge clk) stub_delay <= {stub_delay[1:0], pick_q};
      assign hit_stub[lane][layer] = stub_delay[2];
    end

    // decode a pattern write one cycle ahead of the RAM
    initial ram_we = 1'b0;

    always_ff @(posedge clk)
      ram_we <= op_valid[1] && op_we[1] && op_pattern[1] && op_layer[1] == 4'(layer);

    // read two cycles after the address
    logic [17:0] read_a;
    logic [17:0] read_b;

    otf_pattern_ram u_ram (
      .clk    (clk),
      .addr_a (ram_addr[0]),
      .we_a   (ram_we),
      .wdata_a(op_wdata[2]),
      .rdata_a(read_a),
      .addr_b (ram_addr[1]),
      .rdata_b(read_b)
    );

    // register the entries, cleared or dropped where the layer has no hit
    logic [17:0] entry_q [2];

    always_ff @(posedge clk) clear_qq <= clear_q;

    if (layer % 2 == 0) begin : g_dropped
      logic [1:0] drop_q;

      always_ff @(posedge clk) begin
        drop_q     <= clear_qq;
        entry_q[0] <= read_a;
        entry_q[1] <= read_b;
      end

      assign drop[0][layer] = drop_q[0];
      assign drop[1][layer] = drop_q[1];
    end else begin : g_cleared
      always_ff @(posedge clk) begin
        entry_q[0] <= clear_qq[0] ? 18'd0 : read_a;
        entry_q[1] <= clear_qq[1] ? 18'd0 : read_b;
      end

      assign drop[0][layer] = 1'b0;
      assign drop[1][layer] = 1'b0;
    end

    assign entry[0][layer] = entry_q[0];
    assign entry[1][layer] = entry_q[1];
  end

  // Table completion

  logic [7:0] mean_pick;
  always_comb begin
    mean_pick = 8'd0;
    for (int l = 0; l < LAYERS; l++) mean_pick = mean_pick | mean_table[l];
  end

  always_ff @(posedge clk) op_mean[2] <= mean_pick;

  logic [17:0] pattern_low;
  logic [17:0] pattern_high;

  // Answer a cycle after the pair sums, with the read-back OR split in two
  // registered halves, because the six pair registers lie across the
  // triplet's whole region
  logic       read_valid;
  logic       read_we;
  logic       read_pattern;
  logic [7:0] read_mean;

  always_ff @(posedge clk) begin
    read_valid   <= op_valid[5];
    read_we      <= op_we[5];
    read_pattern <= op_pattern[5];
    read_mean    <= op_mean[5];
  end

  always_ff @(posedge clk) begin
    tbl_ack   <= read_valid;
    tbl_rdata <= 32'd0;
    if (read_valid && !read_we)
      tbl_rdata <= read_pattern ? {14'd0, pattern_low | pattern_high} : {24'd0, read_mean};
  end

  // Sums and best class per lane

  // Widen each class field of a packed word by one zero bit, so that one
  // carry chain adds the three classes without carries between them.
  function automatic logic [29:0] spread(input logic [29:0] word, input int width);
    logic [29:0] wide;
    wide = '0;
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < width; i++) wide[j * (width + 1) + i] = word[j * width + i];
    return wide;
  endfunction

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

    // verilator lint_off UNUSEDSIGNAL
    // Lane 1 reads no table.
    logic [17:0] pair_word [6];
    // verilator lint_on UNUSEDSIGNAL
    logic [20:0] pair_q    [6];
    logic [26:0] triple_q  [2];
    logic [29:0] total_q;

    // Add the twelve entries of the three classes side by side, in fields of
    // 7 bits after the pairs, 9 after the sums of three pairs and 10 in the
    // total. Each addition is instantiated as one carry chain, because
    // inference splits a packed sum at its zero bits into a chain per class,
    // and nextpnr adds two cells to every chain.
    for (genvar c = 0; c < 11; c++) begin : g_chain
      logic [29:0] addend;
      logic [29:0] augend;
      logic        addend_drop;
      // verilator lint_off UNUSEDSIGNAL
      // Only the total fills all 30 bits.
      logic [29:0] result;
      // verilator lint_on UNUSEDSIGNAL

      if (c < 6) begin : g_pair
        assign addend      = spread(30'(entry[lane][2 * c]), 6);
        assign augend      = spread(30'(entry[lane][2 * c + 1]), 6);
        assign addend_drop = drop[lane][2 * c];
        assign pair_word[c] = {result[19:14], result[12:7], result[5:0]};
        always_ff @(posedge clk) pair_q[c] <= result[20:0];
      end else if (c < 8) begin : g_first
        assign addend      = spread(30'(pair_q[3 * (c - 6)]), 7);
        assign augend      = spread(30'(pair_q[3 * (c - 6) + 1]), 7);
        assign addend_drop = 1'b0;
      end else if (c < 10) begin : g_second
        assign addend      = spread(g_chain[c - 2].result, 8);
        assign augend      = spread(spread(30'(pair_q[3 * (c - 8) + 2]), 7), 8);
        assign addend_drop = 1'b0;
        always_ff @(posedge clk) triple_q[c - 8] <= result[26:0];
      end else begin : g_total
        assign addend      = spread(30'(triple_q[0]), 9);
        assign augend      = spread(30'(triple_q[1]), 9);
        assign addend_drop = 1'b0;
        always_ff @(posedge clk) total_q <= result;
      end

`ifdef SYNTHESIS
      // Each half adds A and B with A cleared by C: the sum LUT is
      // (A & !C) ^ B, and the carry LUT2, which sees only A and B, gives B,
      // which equals the cleared A wherever the sum bit is 0. Unused cells at
      // the top of a chain are removed by synthesis.
      logic [15:0] carry;
      assign carry[0] = 1'b0;
      for (genvar k = 0; k < 15; k++) begin : g_cell
        CCU2C #(
          .INIT0    (16'hC6CC),
          .INIT1    (16'hC6CC),
          .INJECT1_0("NO"),
          .INJECT1_1("NO")
        ) u_carry (
          .CIN (carry[k]),
          .A0  (addend[2 * k]),     .B0(augend[2 * k]),     .C0(addend_drop), .D0(1'b1),
          .A1  (addend[2 * k + 1]), .B1(augend[2 * k + 1]), .C1(addend_drop), .D1(1'b1),
          .S0  (result[2 * k]),
          .S1  (result[2 * k + 1]),
          .COUT(carry[k + 1])
        );
      end
`else
      assign result = (addend_drop ? 30'd0 : addend) + augend;
`endif
    end

    // In the table slot only the addressed layer of lane 0 keeps its entry,
    // so the pair sums carry the pattern word to read back.
    if (lane == 0) begin : g_read_back
      always_ff @(posedge clk) begin
        pattern_low  <= pair_word[0] | pair_word[1] | pair_word[2];
        pattern_high <= pair_word[3] | pair_word[4] | pair_word[5];
      end
    end

    logic [13:0] key   [3];
    logic        valid [3];
    logic [11:0] fired [3];

    for (genvar j = 0; j < 3; j++) begin : g_class
      logic [5:0]  value [LAYERS];
      logic [11:0] fired_q;
      logic [2:0]  group_q [3];
      logic [11:0] fired_qq;
      logic [3:0]  count_q;
      logic [11:0] fired_qqq;

      for (genvar l = 0; l < LAYERS; l++) begin : g_value
        assign value[l] = entry[lane][l][6 * j +: 6];
      end

      // mark the fired layers
      always_ff @(posedge clk)
        for (int l = 0; l < LAYERS; l++) fired_q[l] <= !drop[lane][l] && value[l] != 6'd0;

      // count the fired layers in fours
      always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++)
          group_q[g] <= 3'(fired_q[4 * g]) + 3'(fired_q[4 * g + 1]) +
                        3'(fired_q[4 * g + 2]) + 3'(fired_q[4 * g + 3]);
        fired_qq <= fired_q;
      end

      // finish the count
      always_ff @(posedge clk) begin
        count_q   <= {1'b0, group_q[0]} + {1'b0, group_q[1]} + {1'b0, group_q[2]};
        fired_qqq <= fired_qq;
      end

      // The valid flag follows from the count, so the ranking needs only
      // the count and the sum.
      assign key[j]   = {count_q, total_q[10 * j +: 10]};
      assign valid[j] = count_q >= 4'd3;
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
        key_q[j]   <= {valid[j], key[j]};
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

`ifdef SYNTHESIS

// Declare the carry cell as a black box for elaboration. Synthesis replaces it
// with the CCU2C of its own cell library.
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0    = "YES",
  parameter INJECT1_1    = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1, COUT
);
endmodule

// The same for the LUT
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A, B, C, D,
  output Z
);
endmodule

`endif
