// Engine core

module otf_engine #(
  parameter int IMAGE    = 0,
  parameter int TRIPLETS = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot,
  input  logic         in_valid,
  input  logic [11:0]  in_bx,
  input  logic [383:0] in_stubs,
  output logic         out_valid,
  output logic [11:0]  out_bx,
  output logic [95:0]  out_words,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [23:0]  tbl_addr,
  // verilator lint_off UNUSEDSIGNAL
  // Tables and configuration registers are at most 18 bits wide, and only
  // the network's range check reads the rest.
  input  logic [31:0]  tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         tbl_ack,
  output logic         tbl_err,
  output logic [31:0]  tbl_rdata,
  input  logic         config_clear,

  // Constants of the image, for the shell, which is synthesized without
  // the engine's parameters
  output logic [6:0]   depth,
  output logic [7:0]   triplet_count,
  output logic         displaced
);

  localparam int LAYERS = 12;

  // Schedule in engine cycles. The unit depths repeat the localparams of
  // otf_refsel, otf_prep, otf_triplet and otf_sorter, which the engine
  // cannot read through the hierarchy in a constant expression.
  localparam int INPUT_STAGES  = 1;
  localparam int REFSEL_DEPTH  = 4;
  localparam int PREP_DEPTH    = 2;
  localparam int FANOUT_HOPS   = 2;
  localparam int TRIPLET_DEPTH = 10;
  localparam int TREE_LEVELS   = 4;
  localparam int SORTER_DEPTH  = 6;
  localparam int NETWORK_DEPTH = 9;
  localparam int LAUNCH        = INPUT_STAGES + REFSEL_DEPTH;
  localparam int ROOT          = LAUNCH + PREP_DEPTH + FANOUT_HOPS + TRIPLET_DEPTH + TREE_LEVELS;
  localparam int SORT_IN       = ROOT + 1;
  localparam int SORT_OUT      = SORT_IN + SORTER_DEPTH;
  localparam int ENGINE_DEPTH  = SORT_OUT + 1 + (IMAGE == 1 ? NETWORK_DEPTH : 0);

  localparam int GROUP   = 4;
  localparam int GROUPS  = (TRIPLETS + GROUP - 1) / GROUP;
  localparam int LANE_W  = 45;
  localparam int NODE_W  = 2 * LANE_W + 33;

  if (TRIPLETS < 1 || TRIPLETS > 16) begin : g_check_triplets
    $error("otf_engine supports 1 to 16 triplets");
  end

  if (IMAGE != 0 && IMAGE != 1) begin : g_check_image
    $error("otf_engine IMAGE must be 0 (prompt) or 1 (displaced)");
  end

  // The held stubs cover launches up to cycle 5 after the crossing.
  if (LAUNCH > 5) begin : g_check_launch
    $error("otf_engine launches its passes too late for the held stubs");
  end

  // Configuration registers

  function automatic logic [79:0] default_priority();
    logic [79:0] list;
    for (int e = 0; e < 16; e++) list[5 * e +: 5] = 5'(16 + e);
    return list;
  endfunction

  logic [79:0]  priority_list;
  logic [511:0] pt_code;

  // load defaults at configuration, the pipeline reset never touches them
  initial begin
    priority_list = default_priority();
    pt_code       = '0;
  end

  // Input register

  logic         input_valid;
  logic [11:0]  input_bx;
  logic [383:0] input_stubs;

  always_ff @(posedge clk) begin
    if (rst) input_valid <= 1'b0;
    else     input_valid <= in_valid;
    if (in_valid) begin
      input_bx    <= in_bx;
      input_stubs <= in_stubs;
    end
  end

  // track the crossing to the output
  logic [SORT_IN:2] valid_chain;
  logic [11:0]      bx_chain [2:ENGINE_DEPTH - 1];

  always_ff @(posedge clk) begin
    if (rst) valid_chain <= '0;
    else     valid_chain <= {valid_chain[SORT_IN-1:2], input_valid};
    bx_chain[2] <= input_bx;
    for (int s = 3; s <= ENGINE_DEPTH - 1; s++) bx_chain[s] <= bx_chain[s - 1];
  end

  // Reference hits

  logic [15:0] reference_valid;
  logic [1:0]  next_pass;
  logic [1:0]  lane_valid;
  logic [7:0]  lane_code;

  // Crossings enter in slot 0, so the first pass leaves the selector in slot
  // LAUNCH mod 3 and the pass number trails the slot by that much.
  localparam logic [1:0] PASS_LAG = 2'((LAUNCH - 1) % 3);

  always_comb begin
    next_pass = slot - PASS_LAG;
    if (slot < PASS_LAG) next_pass = slot + 2'd3 - PASS_LAG;
  end

  for (genvar s = 0; s < 16; s++) begin : g_reference_valid
    assign reference_valid[s] = input_stubs[16 * s + 15];
  end

  otf_refsel u_refsel (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (input_valid),
    .stub_valid   (reference_valid),
    .priority_list(priority_list),
    .next_pass    (next_pass),
    .lane_valid   (lane_valid),
    .lane_code    (lane_code)
  );

  // Hold the stubs for both passes. They are taken in the last cycle before
  // the next crossing can overwrite the input register.
  logic [383:0] held_stubs;

  always_ff @(posedge clk)
    if (valid_chain[3]) held_stubs <= input_stubs;

  // look up the phi of each lane's reference hit
  logic [19:0] lane_phi;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_phi
    assign lane_phi[10 * lane +: 10] = held_stubs[16 * lane_code[4 * lane +: 4] +: 10];
  end

  // Distances

  logic [47:0]  hit_valid;
  logic [431:0] distance;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_prep
    otf_prep u_prep (
      .clk      (clk),
      .stubs    (held_stubs[32 * layer +: 32]),
      .ref_valid(lane_valid),
      .ref_phi  (lane_phi),
      .hit_valid(hit_valid[4 * layer +: 4]),
      .distance (distance[36 * layer +: 36])
    );
  end

  // carry pass tag, reference layers and phi beside the data
  logic [1:0]  lane_tag;
  logic [1:0]  prep_tag   [1:PREP_DEPTH];
  logic [5:0]  prep_layer [1:PREP_DEPTH];
  logic [19:0] phi_chain  [1:SORT_IN - LAUNCH];

  always_ff @(posedge clk) begin
    lane_tag      <= next_pass;
    prep_tag[1]   <= lane_tag;
    prep_layer[1] <= {lane_code[7:5], lane_code[3:1]};
    for (int s = 2; s <= PREP_DEPTH; s++) begin
      prep_tag[s]   <= prep_tag[s - 1];
      prep_layer[s] <= prep_layer[s - 1];
    end
    phi_chain[1] <= lane_phi;
    for (int s = 2; s <= SORT_IN - LAUNCH; s++) phi_chain[s] <= phi_chain[s - 1];
  end

  // Table bus

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_LOCAL,
    TABLE_LOOKUP,
    TABLE_LOOKUP_WAIT,
    TABLE_INJECT,
    TABLE_TRIPLET,
    TABLE_NETWORK,
    TABLE_APPLY
  } table_state_t;

  table_state_t table_state;
  logic         inject;
  logic [1:0]   lookup_wait;
  logic [63:0]  table_group;
  logic [7:0]   table_code;
  logic         root_ack;
  logic [31:0]  root_rdata;
  logic [7:0]   lookup_code [2];
  logic         network_ack;
  logic         network_err;
  logic [31:0]  network_rdata;

  logic is_priority;
  logic is_pt;
  logic is_mean;
  logic is_pattern;
  logic is_network;

  // Priority list and pT code writes and read-back
  logic [15:0] priority_select;
  logic [63:0] pt_select;
  logic        priority_write;
  logic        code_write;
  logic [4:0]  priority_read;
  logic [15:0] priority_strobe;
  logic [63:0] pt_strobe;

  // Take the request a cycle after the shell sends it, with copies of the
  // held address and data for each group of loads: the access state and
  // the triplet fan-out, the priority and pT code tables, and the network.
  logic        table_req;
  logic        table_we;
  // The kind decode is taken before the copy, so the copy's high address bits
  // are left for synthesis to remove
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] table_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] table_wdata;
  logic        too_wide;
  logic        code_we;
  logic [23:0] code_addr;
  logic [7:0]  code_wdata;

  always_ff @(posedge clk) table_req <= tbl_req && !rst;

  // Decode the table kind and the width check a cycle before the copy. The
  // shell sets the address a cycle ahead of the request and holds it, so the
  // decode is ready when the copy takes it, and the copy does not wait on a
  // decode that runs from the shell's registers.
  logic request_priority;
  logic request_pt;
  logic request_mean;
  logic request_pattern;
  logic request_network;
  logic request_wide;

  always_ff @(posedge clk) begin
    request_priority <= tbl_addr[23:4] == 20'h00020;
    request_pt       <= tbl_addr[23:6] == 18'h00009;
    request_mean     <= tbl_addr[23:12] == 12'h001 && 32'(tbl_addr[11:7]) < TRIPLETS && tbl_addr[6:3] < 4'd12;
    request_pattern  <= tbl_addr[23:20] == 4'h1 && 32'(tbl_addr[19:14]) < TRIPLETS && tbl_addr[13:10] < 4'd12;
    request_network  <= IMAGE == 1 && tbl_addr[23:8] == 16'h0020;
    request_wide     <= tbl_we && (tbl_wdata[31:18] != '0 ||
                                   (tbl_addr[23:4] == 20'h00020 && tbl_wdata[17:5] != '0) ||
                                   ((tbl_addr[23:6] == 18'h00009 || tbl_addr[23:12] == 12'h001) &&
                                    tbl_wdata[17:8] != '0));
  end

  otf_copy #(.WIDTH(49)) table_copy (
    .clk (clk),
    .d   ({tbl_we, tbl_addr, tbl_wdata[17:0], request_priority, request_pt, request_mean, request_pattern,
           request_network, request_wide}),
    .q   ({table_we, table_addr, table_wdata, is_priority, is_pt, is_mean, is_pattern, is_network, too_wide})
  );

  otf_copy #(.WIDTH(33)) code_copy (
    .clk (clk),
    .d   ({tbl_we, tbl_addr, tbl_wdata[7:0]}),
    .q   ({code_we, code_addr, code_wdata})
  );

  assign inject       = table_state == TABLE_INJECT && prep_tag[PREP_DEPTH] == 2'd2;

  always_ff @(posedge clk) begin
    tbl_ack <= 1'b0;
    tbl_err <= 1'b0;
    if (rst) begin
      table_state <= TABLE_IDLE;
      lookup_wait <= 2'd0;
    end else begin
      case (table_state)
        TABLE_IDLE:
          if (table_req) begin
            if (too_wide) begin
              tbl_ack   <= 1'b1;
              tbl_err   <= 1'b1;
              tbl_rdata <= 32'd0;
            end else if (is_priority)       table_state <= TABLE_LOCAL;
            else if (is_pt && table_we)     table_state <= TABLE_LOCAL;
            else if (is_pt)                 table_state <= TABLE_LOOKUP;
            else if (is_mean || is_pattern) table_state <= TABLE_INJECT;
            else if (is_network)            table_state <= TABLE_NETWORK;
            else begin
              tbl_ack   <= 1'b1;
              tbl_err   <= 1'b1;
              tbl_rdata <= 32'd0;
            end
          end
        TABLE_LOCAL:
          if (slot == (is_priority ? 2'd1 : 2'd0)) table_state <= TABLE_APPLY;
        TABLE_APPLY: begin
          tbl_ack     <= 1'b1;
          tbl_rdata   <= is_priority ? {27'd0, priority_read} : 32'd0;
          table_state <= TABLE_IDLE;
        end
        TABLE_LOOKUP: begin
          lookup_wait <= 2'd2;
          table_state <= TABLE_LOOKUP_WAIT;
        end
        TABLE_LOOKUP_WAIT:
          if (lookup_wait == 2'd1) begin
            tbl_ack     <= 1'b1;
            tbl_rdata   <= {24'd0, table_code};
            table_state <= TABLE_IDLE;
          end else begin
            lookup_wait <= lookup_wait - 2'd1;
          end
        TABLE_INJECT:
          if (inject) table_state <= TABLE_TRIPLET;
        TABLE_TRIPLET:
          if (root_ack) begin
            tbl_ack     <= 1'b1;
            tbl_rdata   <= root_rdata;
            table_state <= TABLE_IDLE;
          end
        TABLE_NETWORK:
          if (network_ack) begin
            tbl_ack     <= 1'b1;
            tbl_err     <= network_err;
            tbl_rdata   <= network_rdata;
            table_state <= TABLE_IDLE;
          end
        default:
          table_state <= TABLE_IDLE;
      endcase
    end
  end

  // Decode the configuration write a cycle ahead. The address is held for
  // the whole access, and the write waits in TABLE_LOCAL, then lands from a
  // strobe register beside each entry. A priority entry lands at the end of
  // slot 2. A pT code lands at the end of slot 1, because the two lookups of
  // a crossing take the edges that end slots 2 and 0, and one landing
  // between them would give that crossing the OR of the old and new codes.
  // The table is decoded apart from the entry, so that each select is a
  // short decode of the entry bits.

  always_ff @(posedge clk) begin
    priority_write <= code_we && code_addr[23:4] == 20'h00020;
    code_write     <= code_we && code_addr[23:4] != 20'h00020;
    for (int e = 0; e < 16; e++) priority_select[e] <= code_addr[3:0] == 4'(e);
    for (int c = 0; c < 64; c++) pt_select[c] <= code_addr[5:0] == 6'(c);
    priority_read  <= priority_list[5 * code_addr[3:0] +: 5];
  end

  // Start idle with no strobe at configuration. The reset acts only at the
  // first edge, which already decodes the start state.
  initial begin
    table_state     = TABLE_IDLE;
    priority_strobe = '0;
    pt_strobe       = '0;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++)
      priority_strobe[e] <= table_state == TABLE_LOCAL && slot == 2'd1 && priority_write && priority_select[e];
    for (int c = 0; c < 64; c++)
      pt_strobe[c] <= table_state == TABLE_LOCAL && slot == 2'd0 && code_write && pt_select[c];
  end

  // write or restore the configuration registers
  always_ff @(posedge clk) begin
    if (config_clear) begin
      priority_list <= default_priority();
      pt_code       <= '0;
    end else begin
      for (int e = 0; e < 16; e++)
        if (priority_strobe[e]) priority_list[5 * e +: 5] <= code_wdata[4:0];
      for (int c = 0; c < 64; c++)
        if (pt_strobe[c]) pt_code[8 * c +: 8] <= code_wdata;
    end
  end

  // Fan-out to the triplets, one register stage per hop

  // Every copy is kept, or synthesis would merge the copies back into one
  // register with a fan-out across the die.
  // The table part carries only what a triplet decodes: the write strobe,
  // address bits 20 and 13:0, and the 18 data bits of a pattern entry.
  localparam int DATA_W  = 48 + 432 + 6 + 2;
  localparam int TABLE_W = 1 + 15 + 18;
  localparam int FAN_W   = DATA_W + TABLE_W;

  logic [FAN_W-1:0] fan_group   [GROUPS];
  logic [FAN_W-1:0] fan_triplet [TRIPLETS];
  logic [71:0]      fan_mean    [TRIPLETS];
  logic             group_req   [GROUPS];
  logic             triplet_req [TRIPLETS];
  logic [3:0]       table_target;

  assign table_target = table_addr[20] ? table_addr[17:14] : table_addr[10:7];

  // The attribute only reaches the flip-flops of a variable local to the
  // always_ff block's own generate scope.
  // Lane 0's mean read address, chosen here for the table in slot 2, so
  // that the copies beside the layers take it without a select
  logic [2:0] fan_mean_low [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_fan_group
    logic [FAN_W-1:0] copy;
    logic [2:0]       mean_low;
    logic             req;

    initial req = 1'b0;

    (* keep *)
    always_ff @(posedge clk) begin
      copy     <= {table_we, table_addr[20], table_addr[13:0], table_wdata,
                   prep_tag[PREP_DEPTH], prep_layer[PREP_DEPTH], hit_valid, distance};
      mean_low <= prep_tag[PREP_DEPTH] == 2'd2 ? table_addr[2:0] : prep_layer[PREP_DEPTH][2:0];
      req      <= inject && 32'(table_target) / GROUP == g;
    end

    assign fan_group[g]    = copy;
    assign fan_mean_low[g] = mean_low;
    assign group_req[g]    = req;
  end

  for (genvar t = 0; t < TRIPLETS; t++) begin : g_fan_triplet
    logic [FAN_W-1:0] copy;
    logic             req;

    initial req = 1'b0;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= fan_group[t / GROUP];
      req  <= group_req[t / GROUP] && 32'(table_target) == t;
    end

    assign fan_triplet[t] = copy;
    assign triplet_req[t] = req;

    // Each layer's mean RAMs take their read address from a copy beside
    // them, with the table slot's choice made in the group copy: lane 1
    // reads at the reference layer's upper field, lane 0 at its lower field
    // or, in slot 2, at the table address. A single register for the
    // triplet would reach all twelve layers through a select that they
    // share.
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_mean_copy
      logic [5:0] address;

      (* keep *)
      always_ff @(posedge clk)
        address <= {fan_group[t / GROUP][485:483], fan_mean_low[t / GROUP]};

      assign fan_mean[t][6 * layer +: 6] = address;
    end
  end

`ifndef SYNTHESIS
  // Every mean read address copy follows the fields of its triplet's copy,
  // from the first edge on, when both have been loaded from one source.
  logic mean_checked;

  initial mean_checked = 1'b0;

  always @(posedge clk) begin
    mean_checked <= 1'b1;
    for (int t = 0; t < TRIPLETS; t++)
      for (int l = 0; l < LAYERS; l++)
        if (mean_checked && fan_mean[t][6 * l +: 6] !== {fan_triplet[t][485:483],
            fan_triplet[t][487:486] == 2'd2 ? fan_triplet[t][508:506] : fan_triplet[t][482:480]})
          $error("otf_engine: mean read address copy of triplet %0d layer %0d differs from its fields", t, l);
  end
`endif

  // Triplets

  logic [93:0] best      [TRIPLETS];
  logic        table_ack [TRIPLETS];
  logic [31:0] table_rd  [TRIPLETS];

  for (genvar t = 0; t < TRIPLETS; t++) begin : g_triplet
    otf_triplet #(.TRIPLET(t)) u_triplet (
      .clk      (clk),
      .slot     (fan_triplet[t][487:486]),
      .hit_valid(fan_triplet[t][479:432]),
      .distance (fan_triplet[t][431:0]),
      .ref_layer(fan_triplet[t][485:480]),
      .mean_addr(fan_mean[t]),
      .tbl_req  (triplet_req[t]),
      .tbl_we   (fan_triplet[t][521]),
      .tbl_addr ({3'd0, fan_triplet[t][520], 6'd0, fan_triplet[t][519:506]}),
      .tbl_wdata({14'd0, fan_triplet[t][505:488]}),
      .tbl_ack  (table_ack[t]),
      .tbl_rdata(table_rd[t]),
      .best     (best[t])
    );
  end

  // Convergence onto the sorter, one register stage per level

  function automatic int tree_size(input int level);
    int size;
    size = TRIPLETS;
    for (int i = 0; i < level; i++) size = (size + 1) / 2;
    return size;
  endfunction

  // Equal keys go to the left node, which holds the lower classes.
  function automatic logic [NODE_W-1:0] merge(input logic [NODE_W-1:0] left, input logic [NODE_W-1:0] right);
    logic [NODE_W-1:0] node;
    for (int lane = 0; lane < 2; lane++) begin
      logic [LANE_W-1:0] a;
      logic [LANE_W-1:0] b;
      a = left[33 + LANE_W * lane +: LANE_W];
      b = right[33 + LANE_W * lane +: LANE_W];
      node[33 + LANE_W * lane +: LANE_W] = a[44:30] >= b[44:30] ? a : b;
    end
    node[32:0] = left[32:0] | right[32:0];
    return node;
  endfunction

  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int SIZE = tree_size(level);
    logic [NODE_W-1:0] node [SIZE];

    if (level == 0) begin : g_leaf
      for (genvar t = 0; t < TRIPLETS; t++) begin : g_t
        // turn a triplet's best into a candidate with its class
        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
          logic [40:0] b;
          assign b = best[t][47 * lane + 6 +: 41];
          assign node[t][33 + LANE_W * lane +: LANE_W] =
            {b[40], b[37:34], b[33:24], 6'(3 * t + 1) + {4'd0, b[39:38]}, b[23:0]};
        end
        assign node[t][32:0] = {table_ack[t], table_rd[t]};
      end
    end else begin : g_level
      for (genvar i = 0; i < SIZE; i++) begin : g_node
        if (2 * i + 1 < tree_size(level - 1)) begin : g_pair
          always_ff @(posedge clk)
            node[i] <= merge(g_tree[level - 1].node[2 * i], g_tree[level - 1].node[2 * i + 1]);
        end else begin : g_single
          always_ff @(posedge clk) node[i] <= g_tree[level - 1].node[2 * i];
        end
      end
    end
  end

  logic [NODE_W-1:0] root;
  assign root       = g_tree[TREE_LEVELS].node[0];
  assign root_ack   = root[32];
  assign root_rdata = root[31:0];

  // Read a pT code for the table bus in two stages of 8:1 of its own, off the
  // data path. The address is held for the whole access.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) table_group[8 * g +: 8] <= pt_code[8 * {3'(g), code_addr[2:0]} +: 8];
    table_code <= table_group[8 * code_addr[5:3] +: 8];
  end

  // pT code lookup per lane, in two stages of 8:1
  logic [63:0] lookup_group [2];
  logic [2:0]  lookup_high  [2];
  logic [5:0]  lookup_class [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lookup
    logic [5:0] index;
    assign index = root[33 + LANE_W * lane + 24 +: 6];

    always_ff @(posedge clk) begin
      for (int g = 0; g < 8; g++) lookup_group[lane][8 * g +: 8] <= pt_code[8 * {3'(g), index[2:0]} +: 8];
      lookup_high[lane]     <= index[5:3];
      lookup_class[lane][0] <= index;
      lookup_code[lane]     <= lookup_group[lane][8 * lookup_high[lane] +: 8];
      lookup_class[lane][1] <= lookup_class[lane][0];
    end
  end

  // Sorter

  logic [2*LANE_W-1:0] root_previous;
  logic [219:0]        sort_candidates;

  always_ff @(posedge clk) root_previous <= root[NODE_W-1:33];

  // Reference hits 0 and 1 left the root one cycle before 2 and 3.
  for (genvar k = 0; k < 4; k++) begin : g_sort_input
    localparam int LANE = k % 2;
    logic [LANE_W-1:0] c;
    logic [9:0]        phi;
    if (k < 2) begin : g_first
      assign c   = root_previous[LANE_W * LANE +: LANE_W];
      assign phi = phi_chain[SORT_IN - LAUNCH][10 * LANE +: 10];
    end else begin : g_second
      assign c   = root[33 + LANE_W * LANE +: LANE_W];
      assign phi = phi_chain[SORT_IN - LAUNCH - 1][10 * LANE +: 10];
    end
    assign sort_candidates[55 * k +: 55] = {c[44], c[43:40], c[39:30], c[29:24], c[23:0], phi};
  end

  logic        sort_valid;
  logic [62:0] sort_words;
  logic [44:0] sort_serial;
  // One copy of the serial output per group of the network's input
  // registers, in the displaced image only
  localparam int SERIAL_COPIES = IMAGE == 1 ? 4 : 0;
  // verilator lint_off UNUSEDSIGNAL
  // The prompt image has no network, and its sorter drives zeros here
  logic [45*(SERIAL_COPIES > 0 ? SERIAL_COPIES : 1)-1:0] sort_serial_copies;
  // verilator lint_on UNUSEDSIGNAL

  otf_sorter #(.SERIAL_COPIES(SERIAL_COPIES)) u_sorter (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (valid_chain[SORT_IN]),
    .in_candidates    (sort_candidates),
    .out_valid        (sort_valid),
    .out_candidates   (sort_words),
    .out_serial       (sort_serial),
    .out_serial_copies(sort_serial_copies)
  );

  // hold class and pT code of each reference hit until the sorter is done
  localparam int CODE_HOLD = SORTER_DEPTH - 2;
  logic [4*14-1:0] code_chain [1:CODE_HOLD];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      code_chain[1][14 * lane +: 14]       <= code_chain[1][14 * (lane + 2) +: 14];
      code_chain[1][14 * (lane + 2) +: 14] <= {lookup_class[lane][1], lookup_code[lane]};
    end
    for (int s = 2; s <= CODE_HOLD; s++) code_chain[s] <= code_chain[s - 1];
  end

  // pick the pT code of each output candidate's class
  logic [7:0] sort_pt [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      sort_pt[j] = 8'd0;
      for (int k = 0; k < 4; k++) begin
        logic [13:0] code;
        code = code_chain[CODE_HOLD][14 * k +: 14];
        if (code[13:8] == sort_words[21 * j + 15 +: 6]) sort_pt[j] = sort_pt[j] | code[7:0];
      end
    end
  end

  // Report the image
  assign depth         = 7'(ENGINE_DEPTH);
  assign triplet_count = 8'(TRIPLETS);
  assign displaced     = IMAGE == 1;

  // Output words

  always_ff @(posedge clk) out_bx <= bx_chain[ENGINE_DEPTH - 1];

  if (IMAGE == 0) begin : g_prompt
    // verilator lint_off UNUSEDSIGNAL
    // Only the network reads the candidates one at a time.
    logic [44:0] unused_serial;
    // verilator lint_on UNUSEDSIGNAL
    assign unused_serial = sort_serial;

    assign network_ack   = 1'b0;
    assign network_err   = 1'b0;
    assign network_rdata = 32'd0;

    always_ff @(posedge clk) begin
      if (rst) out_valid <= 1'b0;
      else     out_valid <= sort_valid;
      for (int j = 0; j < 3; j++) begin
        logic [20:0] c;
        c = sort_words[21 * j +: 21];
        out_words[32 * j +: 32] <= c[0] ? {c[20:15], c[14:11], c[10:1], sort_pt[j], 4'd0} : 32'd0;
      end
    end
  end else begin : g_displaced
    // Keep the stub phis of the last 16 crossings in distributed RAM, one
    // entry per crossing taken, read back one cycle before the crossing
    // leaves the sorter into a register that holds it while its three
    // candidates are taken. The entry is counted, not taken from bx mod 16,
    // because at the orbit wrap bx mod 16 reuses an entry after 12 crossings.
    logic [239:0] phi_copy [16];
    logic [239:0] phi_write;
    logic [239:0] phi_read;
    logic [3:0]   phi_entry;
    logic [3:0]   entry_chain [2:SORT_OUT - 1];

    initial phi_entry = '0;

    for (genvar s = 0; s < 24; s++) begin : g_phi
      assign phi_write[10 * s +: 10] = input_stubs[16 * s +: 10];
    end

    always_ff @(posedge clk) begin
      // The entry is held like the crossing number, for the three cycles
      // that follow the crossing's input cycle
      if (input_valid) begin
        phi_copy[phi_entry] <= phi_write;
        phi_entry           <= phi_entry + 4'd1;
        entry_chain[2]      <= phi_entry;
      end
      for (int s = 3; s <= SORT_OUT - 1; s++) entry_chain[s] <= entry_chain[s - 1];
      phi_read <= phi_copy[entry_chain[SORT_OUT - 1]];
    end

    logic        network_req;
    logic        network_we;
    logic [23:0] network_addr;
    logic [31:0] network_wdata;

    // Send the network its request a cycle after the access takes it, from
    // copies next to the network's decode
    always_ff @(posedge clk)
      network_req <= table_req && table_state == TABLE_IDLE && is_network && !rst;

    otf_copy #(.WIDTH(57)) network_copy (
      .clk (clk),
      .d   ({tbl_we, tbl_addr, tbl_wdata}),
      .q   ({network_we, network_addr, network_wdata})
    );

    otf_network u_network (
      .clk          (clk),
      .rst          (rst),
      .in_valid     (sort_valid),
      .in_candidate (sort_serial),
      .in_candidate_copies (sort_serial_copies),
      .in_charge    ({sort_pt[2][7], sort_pt[1][7], sort_pt[0][7]}),
      .in_phis      (phi_read),
      .out_valid    (out_valid),
      .out_words    (out_words),
      .reg_req      (network_req),
      .reg_we       (network_we),
      .reg_addr     (network_addr),
      .reg_wdata    (network_wdata),
      .reg_ack      (network_ack),
      .reg_err      (network_err),
      .reg_rdata    (network_rdata),
      .config_clear (config_clear)
    );
  end

endmodule
