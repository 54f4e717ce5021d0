// pT and impact-parameter network

module otf_network (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [44:0]  in_candidate,
  // The same as in_candidate, once per group of input registers
  input  logic [179:0] in_candidate_copies,
  input  logic [2:0]   in_charge,
  input  logic [239:0] in_phis,
  output logic         out_valid,
  output logic [95:0]  out_words,
  input  logic         reg_req,
  input  logic         reg_we,
  // verilator lint_off UNUSEDSIGNAL
  // The engine routes the range, so only the low byte is decoded here.
  input  logic [23:0]  reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  input  logic         config_clear
);

  // verilator lint_off UNUSEDPARAM
  // Cycles added to the engine, read by the engine schedule and testbenches.
  localparam int NETWORK_DEPTH = 9;
  // verilator lint_on UNUSEDPARAM

  localparam int LAYERS  = 12;
  localparam int HIDDEN  = 7;
  localparam int OUTPUTS = 2;

  // Register kinds, bit 1 for the output layer and bit 0 for a bias
  localparam logic [1:0] KIND_W1 = 2'd0;
  localparam logic [1:0] KIND_B1 = 2'd1;
  localparam logic [1:0] KIND_W2 = 2'd2;
  localparam logic [1:0] KIND_B2 = 2'd3;

  // Cycles from a change of a first-layer weight to the same crossing's
  // first use of each other kind
  localparam int APPLY_B1 = 2;
  localparam int APPLY_W2 = 4;
  localparam int APPLY_B2 = 5;

  // Weights

  // Kept flat, w1(h, l) at [8 (12 h + l) +: 8] and w2(k, h) at
  // [8 (7 k + h) +: 8], because Icarus takes no variable index into a
  // multi-dimensional packed array on the left of an assignment.
  logic [8*HIDDEN*LAYERS-1:0]  w1;
  logic [16*HIDDEN-1:0]        b1;
  logic [8*OUTPUTS*HIDDEN-1:0] w2;
  logic [16*OUTPUTS-1:0]       b2;

  // zero at configuration, the pipeline reset never touches them
  initial begin
    w1 = '0;
    b1 = '0;
    w2 = '0;
    b2 = '0;
  end

  // Candidate order

  logic       serve_1;
  logic       serve_2;
  logic [1:0] serve_slot;
  logic       serving;

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_1 <= 1'b0;
      serve_2 <= 1'b0;
    end else begin
      serve_1 <= in_valid;
      serve_2 <= serve_1;
    end
  end

  assign serving    = in_valid || serve_1 || serve_2;
  assign serve_slot = in_valid ? 2'd0 : serve_1 ? 2'd1 : 2'd2;

  // Register access

  logic              pending;
  logic              request_we;
  logic              request_err;
  logic              request_second;
  logic [2:0]        request_row;
  logic              boundary_next;
  logic              launch;
  logic [APPLY_B2:0] token;
  logic              clear_pending;
  logic              clear_launch;
  logic [APPLY_B2:0] clear_token;

  // Request fields, one copy for each hidden neuron and one for the output
  // layer (group HIDDEN)
  localparam int GROUPS = HIDDEN + 1;
  logic        write_valid  [GROUPS];
  logic [1:0]  write_kind   [GROUPS];
  logic [2:0]  group_row    [GROUPS];
  logic [3:0]  group_column [GROUPS];
  logic [15:0] group_value  [GROUPS];

  // Multiplier rows of the read-back
  localparam int ROWS = 2;

  // One-hot write selects, decoded a cycle after the request is taken
  logic [HIDDEN*LAYERS-1:0]  select_w1;
  logic [HIDDEN-1:0]         select_b1;
  logic [OUTPUTS*HIDDEN-1:0] select_w2;
  logic [OUTPUTS-1:0]        select_b2;

  // decode the low byte of the address
  logic [7:0]  offset;
  logic        listed;
  logic [1:0]  kind;
  logic [2:0]  row;
  logic [3:0]  column;
  logic        in_range;
  logic        writing;

  assign offset = reg_addr[7:0];

  always_comb begin
    if (!offset[7]) begin
      row    = offset[6:4];
      column = offset[3:0];
      kind   = column == 4'd12 ? KIND_B1 : KIND_W1;
      listed = row < 3'(HIDDEN) && column <= 4'd12;
    end else begin
      row    = {2'd0, offset[3]};
      column = {1'b0, offset[2:0]};
      kind   = offset[2:0] == 3'd7 ? KIND_B2 : KIND_W2;
      listed = offset[6:4] == 3'd0;
    end
    in_range = kind[0] ? reg_wdata[31:16] == '0 : reg_wdata[31:8] == '0;
    writing  = reg_we && listed && in_range;
  end

  // Hold an access until the first layer will be between two crossings in
  // the next cycle, then let it pass each kind's point of use in turn. The
  // answer follows the last of them, so a write has landed when it is
  // answered.
  assign boundary_next = !in_valid && !serve_1;
  assign launch        = pending && boundary_next;
  assign clear_launch  = clear_pending && boundary_next;

  // Start with an empty request and no token, so that every copy below
  // starts equal to its source and nothing is written before the reset acts
  initial begin
    token          = '0;
    request_we     = 1'b0;
    request_err    = 1'b0;
    request_second = 1'b0;
    request_row    = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      token   <= '0;
    end else begin
      if (reg_req) pending <= 1'b1;
      else if (launch) pending <= 1'b0;
      token <= {token[APPLY_B2-1:0], launch};
    end
    if (reg_req) begin
      request_we     <= reg_we;
      request_err    <= !listed || (reg_we && !in_range);
      request_second <= kind[1];
      request_row    <= row;
    end
  end

  // Give each hidden neuron and the output layer its own copy of the
  // request, so that the selects, weights and read-back of one group load no
  // net that reaches into another. The weights of one row span the width of
  // the die, so a copy per row still crossed it. The registers are declared
  // in each block: the attribute keeps them apart in synthesis, where it does
  // not keep apart the elements of one array declared outside the blocks.
  for (genvar g = 0; g < GROUPS; g++) begin : g_request_copy
    logic        copy_valid;
    logic [1:0]  copy_kind;
    logic [2:0]  copy_row;
    logic [3:0]  copy_column;
    logic [15:0] copy_value;

    initial begin
      copy_valid  = 1'b0;
      copy_kind   = '0;
      copy_row    = '0;
      copy_column = '0;
      copy_value  = '0;
    end

    (* keep *)
    always_ff @(posedge clk)
      if (reg_req) begin
        copy_valid  <= writing;
        copy_kind   <= kind;
        copy_row    <= row;
        copy_column <= column;
        copy_value  <= reg_wdata[15:0];
      end

    assign write_valid[g]  = copy_valid;
    assign write_kind[g]   = copy_kind;
    assign group_row[g]    = copy_row;
    assign group_column[g] = copy_column;
    assign group_value[g]  = copy_value;
  end

  // Decode the one-hot selects a cycle after the request, from registers
  // that hold it. The first weight is written two cycles after the
  // request at the earliest, so the selects are there in time.
  always_ff @(posedge clk) begin
    for (int h = 0; h < HIDDEN; h++) begin
      for (int l = 0; l < LAYERS; l++)
        select_w1[LAYERS * h + l] <= write_valid[h] && write_kind[h] == KIND_W1 &&
                                     group_row[h] == 3'(h) && group_column[h] == 4'(l);
      select_b1[h] <= write_valid[h] && write_kind[h] == KIND_B1 && group_row[h] == 3'(h);
    end
    for (int k = 0; k < OUTPUTS; k++) begin
      for (int h = 0; h < HIDDEN; h++)
        select_w2[HIDDEN * k + h] <= write_valid[HIDDEN] && write_kind[HIDDEN] == KIND_W2 &&
                                     group_row[HIDDEN] == 3'(k) && group_column[HIDDEN] == 4'(h);
      select_b2[k] <= write_valid[HIDDEN] && write_kind[HIDDEN] == KIND_B2 && group_row[HIDDEN] == 3'(k);
    end
  end

  // A clear is not dropped by the pipeline reset, so that it is never lost.
  initial begin
    clear_pending = 1'b0;
    clear_token   = '0;
  end

  always_ff @(posedge clk) begin
    if (config_clear) clear_pending <= 1'b1;
    else if (clear_launch) clear_pending <= 1'b0;
    clear_token <= {clear_token[APPLY_B2-1:0], clear_launch};
  end

  // Each hidden neuron, and the output layer, has its own copy of the write
  // and clear tokens, started by the same launch. The weights of one neuron
  // span three blocks of a DSP row, and those of the whole network span
  // both rows, so a single token register reaches across the die to every
  // weight's enable. A copy sits next to the weights it enables. The
  // attribute on each block keeps the copies apart in synthesis, and the
  // testbench checks that every copy equals the token. The answer is
  // timed by the output layer's copy, so that in synthesis the token itself
  // is left without a load.
  logic [APPLY_B2:0] group_token       [GROUPS];
  logic [APPLY_B2:0] group_clear_token [GROUPS];

  // The registers are declared in each block: the attribute does not keep
  // apart the elements of one array declared outside it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_token_copy
    logic [APPLY_B2:0] write_copy;
    logic [APPLY_B2:0] clear_copy;

    initial begin
      write_copy = '0;
      clear_copy = '0;
    end

    (* keep *)
    always_ff @(posedge clk)
      if (rst) write_copy <= '0;
      else     write_copy <= {write_copy[APPLY_B2-1:0], launch};

    (* keep *)
    always_ff @(posedge clk)
      clear_copy <= {clear_copy[APPLY_B2-1:0], clear_launch};

    assign group_token[g]       = write_copy;
    assign group_clear_token[g] = clear_copy;
  end

  // write or clear the weights at their points of use
  always_ff @(posedge clk) begin
    for (int h = 0; h < HIDDEN; h++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (group_clear_token[h][0]) w1[8 * (LAYERS * h + l) +: 8] <= 8'd0;
        else if (group_token[h][0] && select_w1[LAYERS * h + l])
          w1[8 * (LAYERS * h + l) +: 8] <= group_value[h][7:0];
      end
      // A cycle early: the addition takes the bias through bias_q
      if (group_clear_token[h][APPLY_B1 - 1]) b1[16 * h +: 16] <= 16'd0;
      else if (group_token[h][APPLY_B1 - 1] && select_b1[h]) b1[16 * h +: 16] <= group_value[h];
    end
    for (int k = 0; k < OUTPUTS; k++) begin
      for (int h = 0; h < HIDDEN; h++) begin
        if (group_clear_token[HIDDEN][APPLY_W2]) w2[8 * (HIDDEN * k + h) +: 8] <= 8'd0;
        else if (group_token[HIDDEN][APPLY_W2] && select_w2[HIDDEN * k + h])
          w2[8 * (HIDDEN * k + h) +: 8] <= group_value[HIDDEN][7:0];
      end
      if (group_clear_token[HIDDEN][APPLY_B2]) b2[16 * k +: 16] <= 16'd0;
      else if (group_token[HIDDEN][APPLY_B2] && select_b2[k]) b2[16 * k +: 16] <= group_value[HIDDEN];
    end
  end

`ifndef SYNTHESIS
  // The request copies hold the request. These checks start once the reset
  // has acted.
  always @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      if (!rst && (group_row[g] !== request_row || write_kind[g][1] !== request_second))
        $error("otf_network: request copy %0d differs from the request", g);

  // The candidate copies are the candidate, cycle by cycle
  always @(posedge clk)
    for (int r = 0; r < (HIDDEN + 1) / 2; r++)
      if (!rst && in_candidate_copies[45 * r +: 45] !== in_candidate)
        $error("otf_network: candidate copy %0d differs from the candidate", r);

  // The copies are the token, cycle by cycle
  always @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      if (!rst && (group_token[g] !== token || group_clear_token[g] !== clear_token))
        $error("otf_network: token copy %0d differs from the token", g);
`endif

  // Read back in four stages: a weight of each block of four, a word of
  // each neuron, a word of each multiplier row, then the word itself. The
  // first two stages sit next to the weights, so that only the words cross
  // the die. Each neuron's word is zero unless the request addresses it, so
  // the row and the answer are the OR of their words and no select crosses
  // the die. The answer comes at least three cycles after the last stage.
  // The word of each neuron is picked by selects registered beside the first
  // stage, from the same request copy, so that no decode of a request copy
  // drives the reset or select of a word register. The biases are read
  // through a stage of their own too, so that a bias register has the bias
  // addition as its only load outside the read-back's first stage, and is
  // not pulled away from it towards the answer.
  logic [8*3*HIDDEN-1:0]    read_group;
  logic [8*2*OUTPUTS-1:0]   read_output;
  logic [16*HIDDEN-1:0]     read_bias;
  logic [16*OUTPUTS-1:0]    read_output_bias;
  // [3] the request addresses this group, [2] a bias, [1:0] the word
  logic [3:0]               read_pick [GROUPS];
  logic [16*(HIDDEN+1)-1:0] read_row;
  logic [15:0]              read_half [ROWS];
  logic [15:0]              read_value;

  always_ff @(posedge clk) begin
    read_bias        <= b1;
    read_output_bias <= b2;
    for (int h = 0; h < HIDDEN; h++)
      read_pick[h] <= {!write_kind[h][1] && group_row[h] == 3'(h), group_column[h] == 4'd12, group_column[h][3:2]};
    read_pick[HIDDEN] <= {write_kind[HIDDEN][1], group_column[HIDDEN][2:0] == 3'd7, group_row[HIDDEN][0],
                          group_column[HIDDEN][2]};

    for (int h = 0; h < HIDDEN; h++)
      for (int g = 0; g < 3; g++)
        read_group[8 * (3 * h + g) +: 8] <= w1[8 * (LAYERS * h + 4 * g + int'(group_column[h][1:0])) +: 8];
    for (int k = 0; k < OUTPUTS; k++)
      for (int part = 0; part < 2; part++)
        if (4 * part + int'(group_column[HIDDEN][1:0]) < HIDDEN)
          read_output[8 * (2 * k + part) +: 8] <= w2[8 * (HIDDEN * k + 4 * part + int'(group_column[HIDDEN][1:0])) +: 8];
        else
          read_output[8 * (2 * k + part) +: 8] <= 8'd0;

    for (int h = 0; h < HIDDEN; h++)
      read_row[16 * h +: 16] <= !read_pick[h][3] ? 16'd0 :
                                read_pick[h][2] ? read_bias[16 * h +: 16] :
                                {8'd0, read_group[8 * (3 * h + int'(read_pick[h][1:0])) +: 8]};
    read_row[16 * HIDDEN +: 16] <= !read_pick[HIDDEN][3] ? 16'd0 :
                                   read_pick[HIDDEN][2] ? read_output_bias[16 * int'(read_pick[HIDDEN][1]) +: 16] :
                                   {8'd0, read_output[8 * (2 * int'(read_pick[HIDDEN][1]) +
                                                           int'(read_pick[HIDDEN][0])) +: 8]};

    // Neurons 0 to 3 sit in the first row, the rest and the output layer in
    // the second
    read_half[0] <= read_row[0 +: 16] | read_row[16 +: 16] | read_row[32 +: 16] | read_row[48 +: 16];
    read_half[1] <= read_row[64 +: 16] | read_row[80 +: 16] | read_row[96 +: 16] | read_row[112 +: 16];
    read_value   <= read_half[0] | read_half[1];
  end

  always_ff @(posedge clk) begin
    reg_ack <= group_token[HIDDEN][APPLY_B2] && !rst;
    reg_err <= request_err;
    reg_rdata <= request_we || request_err ? 32'd0 : {16'd0, read_value};
  end

  // Candidate gather

  // The sorter sends candidate 0 in the in_valid cycle and 1 and 2 in the
  // two cycles after it, and the charges of all three with candidate 0.
  logic [1:0] charge_held;
  logic       charge;

  always_ff @(posedge clk) charge_held <= in_valid ? in_charge[2:1] : {1'b0, charge_held[1]};

  assign charge = in_valid ? in_charge[0] : charge_held[0];

  // saturate to nine bits
  function automatic logic [8:0] saturate(input logic [10:0] value);
    if (value[10:8] == 3'b000 || value[10:8] == 3'b111) return value[8:0];
    return value[10] ? 9'h100 : 9'h0FF;
  endfunction

  // Layer inputs, e1

  // Register the inputs once for every two neurons, so that each copy
  // serves half a row of multipliers. The copies are kept, or synthesis
  // would merge them into one register that reaches across both rows. Each
  // copy forms its features from its own copy of the sorter's serial
  // output, so that the subtractions stay apart too and each sits beside
  // its register: one shared subtraction reached across the die to the
  // copies of the other row. A layer that did not fire clears its register
  // through the reset input, which keeps the gather to one level of logic
  // after the subtraction.
  localparam int COPIES = (HIDDEN + 1) / 2;

  if (COPIES * 45 != $bits(in_candidate_copies)) begin : g_check_copies
    $error("otf_network needs one candidate copy per group of input registers");
  end

  logic signed [8:0] x [COPIES][LAYERS];

  for (genvar r = 0; r < COPIES; r++) begin : g_input_copy
    // Bits 20:11 and 0 (class and valid) travel with the candidate itself
    // verilator lint_off UNUSEDSIGNAL
    logic [44:0]         candidate;
    // verilator lint_on UNUSEDSIGNAL
    logic [LAYERS-1:0]   fired;
    logic [8:0]          feature [LAYERS];
    logic [9*LAYERS-1:0] copy;

    assign candidate = in_candidate_copies[45 * r +: 45];

    for (genvar l = 0; l < LAYERS; l++) begin : g_input
      logic [9:0]  phi;
      logic [10:0] difference;

      assign fired[l]   = candidate[21 + 2 * l];
      assign phi        = candidate[22 + 2 * l] ? in_phis[20 * l + 10 +: 10] : in_phis[20 * l +: 10];
      assign difference = {1'b0, phi} - {1'b0, candidate[10:1]};
      assign feature[l] = saturate(difference);
    end

    (* keep *)
    always_ff @(posedge clk)
      for (int l = 0; l < LAYERS; l++) copy[9 * l +: 9] <= fired[l] ? feature[l] : 9'd0;

    for (genvar l = 0; l < LAYERS; l++) begin : g_layer
      assign x[r][l] = copy[9 * l +: 9];
    end
  end

  // Candidate fields travel beside the arithmetic to the output word:
  // {serving, slot, valid, class, fired, phi, charge}.
  localparam int META_W = 1 + 2 + 1 + 6 + 4 + 10 + 1;
  logic [META_W-1:0] meta [1:7];

  always_ff @(posedge clk) begin
    meta[1] <= {serving, serve_slot, in_candidate[0], in_candidate[20:1], charge};
    for (int s = 2; s <= 7; s++) meta[s] <= meta[s - 1];
    if (rst)
      for (int s = 1; s <= 7; s++) meta[s][META_W-1] <= 1'b0;
  end

  // Hidden layer

  // Products leave the multipliers' own output registers, e2 and e6.
  logic signed [16:0] product_1 [HIDDEN][LAYERS];
  logic signed [16:0] product_2 [OUTPUTS][HIDDEN];

  // e3, sums of four
  logic signed [18:0] partial_1 [HIDDEN][3];

  always_ff @(posedge clk)
    for (int h = 0; h < HIDDEN; h++)
      for (int g = 0; g < 3; g++)
        partial_1[h][g] <= 19'(product_1[h][4 * g]) + 19'(product_1[h][4 * g + 1]) +
                           19'(product_1[h][4 * g + 2]) + 19'(product_1[h][4 * g + 3]);

  // e4, bias added. The addition takes each bias from a register of its
  // own beside it, loaded a cycle after the bias itself, which is written a
  // cycle early to match. The bias register is written from the request
  // copies and read back, and the placer put it among the triplets, up to
  // 6 ns of routing from the addition.
  logic [16*HIDDEN-1:0] bias_q;

  always_ff @(posedge clk) bias_q <= b1;

  logic signed [20:0] activation [HIDDEN];

  always_ff @(posedge clk)
    for (int h = 0; h < HIDDEN; h++)
      activation[h] <= 21'(partial_1[h][0]) + 21'(partial_1[h][1]) + 21'(partial_1[h][2]) +
                       21'($signed(bias_q[16 * h +: 16]));

  // e5, divide by 128 rounding down and clamp to 0 to 255
  logic [7:0] hidden [HIDDEN];

  always_ff @(posedge clk)
    for (int h = 0; h < HIDDEN; h++) begin
      if (activation[h][20])              hidden[h] <= 8'd0;
      else if (activation[h][19:15] != 0) hidden[h] <= 8'd255;
      else                                hidden[h] <= activation[h][14:7];
    end

  // Multipliers, one per weight

  localparam int FIRST       = HIDDEN * LAYERS;
  localparam int MULTIPLIERS = FIRST + OUTPUTS * HIDDEN;

  // Place every multiplier by hand in two DSP rows of the die. Each block
  // of four holds the products that one adder of four sums, so that the
  // adders can sit next to their blocks. The placer left to itself spreads
  // the products of one sum across the die, and the route back from the
  // block then takes most of a cycle. Neurons 0 to 3 fill the first row and
  // 4 to 6 the second, the output layer between 5 and 6. Row 58 would put
  // the network across the hit fan-out between triplet rows 46 and 70.
  localparam int FIRST_ROW  = 10;
  localparam int SECOND_ROW = 34;

  function automatic string multiplier_site(input int m);
    int site_row;
    int block;
    int term;
    int site_column;
    if (m < FIRST) begin
      int h;
      int g;
      h    = m / LAYERS;
      g    = (m % LAYERS) / 4;
      term = m % 4;
      if (h < 4) begin
        site_row = FIRST_ROW;
        block    = 3 * h + g;
      end else begin
        site_row = SECOND_ROW;
        block    = 3 * (h - 4) + g + (h == 6 ? 4 : 0);
      end
    end else begin
      int k;
      int h;
      k        = (m - FIRST) / HIDDEN;
      h        = (m - FIRST) % HIDDEN;
      site_row = SECOND_ROW;
      block    = 6 + 2 * k + h / 4;
      term     = h % 4;
    end
    // Blocks sit nine columns apart, with two more across the centre.
    site_column = 9 * block + (block >= 7 ? 2 : 0) + (term < 2 ? 4 + term : 6 + term);
    return $sformatf("X%0d/Y%0d/MULT18_%0d", site_column, site_row, term < 2 ? term : term + 2);
  endfunction

  logic [17:0] multiplier_a [MULTIPLIERS];
  logic [17:0] multiplier_b [MULTIPLIERS];
  // verilator lint_off UNUSEDSIGNAL
  // Products are 17 bits, the upper bits only repeat the sign.
  logic [35:0] multiplier_p [MULTIPLIERS];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar h = 0; h < HIDDEN; h++) begin : g_first_layer
    for (genvar l = 0; l < LAYERS; l++) begin : g_term
      assign multiplier_a[LAYERS * h + l] = 18'(x[h / 2][l]);
      assign multiplier_b[LAYERS * h + l] = 18'($signed(w1[8 * (LAYERS * h + l) +: 8]));
      assign product_1[h][l]              = multiplier_p[LAYERS * h + l][16:0];
    end
  end

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_second_layer
    for (genvar h = 0; h < HIDDEN; h++) begin : g_term
      assign multiplier_a[FIRST + HIDDEN * k + h] = {10'd0, hidden[h]};
      assign multiplier_b[FIRST + HIDDEN * k + h] = 18'($signed(w2[8 * (HIDDEN * k + h) +: 8]));
      assign product_2[k][h]                      = multiplier_p[FIRST + HIDDEN * k + h][16:0];
    end
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic [17:0] a;
    logic [17:0] b;
    logic [35:0] p;

    assign a               = multiplier_a[m];
    assign b               = multiplier_b[m];
    assign multiplier_p[m] = p;

`ifdef SYNTHESIS

    localparam string SITE = multiplier_site(m);

    // Instantiate the block with its output register on. Inference leaves
    // the register in the fabric, and the route from the block back to it
    // then shares a cycle with the multiply and the route to the block. The
    // cascade and spare clock ports stay open, and the pragma keeps slang
    // from warning about each of them in every block.
`pragma diagnostic push
`pragma diagnostic ignore="-Wunconnected-port"
    (* BEL = SITE *)
    MULT18X18D #(
      .REG_OUTPUT_CLK("CLK0"),
      .REG_OUTPUT_CE ("CE0"),
      .REG_OUTPUT_RST("RST0"),
      .RESETMODE     ("SYNC"),
      .GSR           ("DISABLED")
    ) u_block (
      .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
      .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]),
      .A16(a[16]), .A17(a[17]),
      .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]),
      .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]),
      .B16(b[16]), .B17(b[17]),
      .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
      .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0),
      .C17(1'b0),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]), .P7(p[7]), .P8(p[8]),
      .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]),
      .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]),
      .P23(p[23]), .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]),
      .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
    );
`pragma diagnostic pop

`else

    // Model the block as a signed multiply into its output register.
    always_ff @(posedge clk) p <= 36'($signed(a) * $signed(b));

`endif

  end

  // Output layer

  // e7, two sums of four with the bias as the eighth term
  logic signed [18:0] partial_2 [OUTPUTS][2];

  always_ff @(posedge clk)
    for (int k = 0; k < OUTPUTS; k++) begin
      partial_2[k][0] <= 19'(product_2[k][0]) + 19'(product_2[k][1]) +
                         19'(product_2[k][2]) + 19'(product_2[k][3]);
      partial_2[k][1] <= 19'(product_2[k][4]) + 19'(product_2[k][5]) +
                         19'(product_2[k][6]) + 19'($signed(b2[16 * k +: 16]));
    end

  // e8, final sum, divide by 64 rounding down and clamp
  logic signed [20:0] result [OUTPUTS];
  logic [6:0]         pt_magnitude;
  logic [3:0]         ip_code;

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) result[k] = 21'(partial_2[k][0]) + 21'(partial_2[k][1]);

    if (result[0][20])              pt_magnitude = 7'd0;
    else if (result[0][19:13] != 0) pt_magnitude = 7'd127;
    else                            pt_magnitude = result[0][12:6];

    if (result[1][20])              ip_code = 4'd0;
    else if (result[1][19:10] != 0) ip_code = 4'd15;
    else                            ip_code = result[1][9:6];
  end

  // Output words

  logic [META_W-1:0] last;
  logic [31:0]       word;

  assign last = meta[7];
  assign word = last[21] ? {last[20:1], last[0], pt_magnitude, ip_code} : 32'd0;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      if (last[META_W-1] && last[META_W-2 -: 2] == 2'(j)) out_words[32 * j +: 32] <= word;
    if (rst) out_valid <= 1'b0;
    else     out_valid <= last[META_W-1] && last[META_W-2 -: 2] == 2'd2;
  end

endmodule
