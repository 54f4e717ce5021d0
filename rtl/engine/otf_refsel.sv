// Reference-hit selection

module otf_refsel (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] stub_valid,
  input  logic [79:0] priority_list,
  input  logic [1:0]  next_pass,
  output logic [1:0]  lane_valid,
  output logic [7:0]  lane_code
);

  // verilator lint_off UNUSEDPARAM
  // Depth is read by the engine schedule, not here.
  localparam int REFSEL_DEPTH = 4;
  // verilator lint_on UNUSEDPARAM

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]   candidate_q;
  logic [79:0]          list_q;
  logic [ENTRIES-1:0]   candidate_qq;
  logic [2*ENTRIES-1:0] order_q;
  logic [11:0]          total_q;
  logic [79:0]          list_qq;
  logic [4*ENTRIES-1:0] rank_q;
  logic [79:0]          list_qqq;
  logic [3:0]           valid_pipe;

  // mark enabled entries with a valid stub
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++)
      candidate_q[e] <= priority_list[5 * e + 4] & stub_valid[priority_list[5 * e +: 4]];
    list_q <= priority_list;
  end

  // count candidates in each group of four and earlier each entry in its group
  always_ff @(posedge clk) begin
    logic [2*ENTRIES-1:0] order;
    logic [11:0]          total;
    for (int g = 0; g < 4; g++) begin
      logic [2:0] count;
      count = 3'd0;
      for (int i = 0; i < 4; i++) begin
        order[2 * (4 * g + i) +: 2] = count[1:0];
        count = count + 3'(candidate_q[4 * g + i]);
      end
      total[3 * g +: 3] = count;
    end
    order_q      <= order;
    total_q      <= total;
    candidate_qq <= candidate_q;
    list_qq      <= list_q;
  end

  // rank each candidate among the first four, one-hot
  always_ff @(posedge clk) begin
    logic [4*ENTRIES-1:0] rank;
    for (int e = 0; e < ENTRIES; e++) begin
      logic [4:0] earlier;
      earlier = {3'd0, order_q[2 * e +: 2]};
      for (int g = 0; g < 4; g++)
        if (g < e / 4) earlier = earlier + {2'd0, total_q[3 * g +: 3]};
      for (int k = 0; k < 4; k++) rank[4 * e + k] = candidate_qq[e] && earlier == 5'(k);
    end
    rank_q   <= rank;
    list_qqq <= list_qq;
  end

  // pick the two reference hits of the next pass
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic       found;
      logic [3:0] code;
      found = 1'b0;
      code  = 4'd0;
      for (int e = 0; e < ENTRIES; e++)
        if (rank_q[4 * e + 2 * next_pass[0] + lane]) begin
          found = 1'b1;
          code  = code | list_qqq[5 * e +: 4];
        end
      lane_code[4 * lane +: 4] <= code;
      lane_valid[lane] <= found && (next_pass == 2'd0 ? valid_pipe[2] :
                                    next_pass == 2'd1 ? valid_pipe[3] : 1'b0);
    end
  end

  // track the crossing through the stages
  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= 4'd0;
    else     valid_pipe <= {valid_pipe[2:0], in_valid};
  end

endmodule
