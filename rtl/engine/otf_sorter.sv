// Candidate sort and ghost busting

module otf_sorter #(
  parameter int SERIAL_COPIES = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [219:0] in_candidates,
  output logic         out_valid,
  output logic [62:0]  out_candidates,
  output logic [44:0]  out_serial,
  output logic [45*(SERIAL_COPIES > 0 ? SERIAL_COPIES : 1)-1:0] out_serial_copies
);

  // verilator lint_off UNUSEDPARAM
  // Depth is read by the engine schedule and the testbenches, not here.
  localparam int SORTER_DEPTH = 6;
  // verilator lint_on UNUSEDPARAM

  localparam int N = 4;

  logic [4:0] valid_pipe;

  // track the crossing through the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 5'd0;
      out_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
      out_valid  <= valid_pipe[4];
    end
  end

  // register inputs
  logic [219:0] candidate_q;

  always_ff @(posedge clk) candidate_q <= in_candidates;

  // Pair flags are kept flat, bit N * i + k for candidates i and k.
  logic [N*N-1:0] beats_q;
  logic [N*N-1:0] shares_q;
  logic [N-1:0]   valid_q;
  logic [N*21-1:0] word_q;
  logic [N*24-1:0] mask_q;

  // compare ranks and stub use of every pair
  always_ff @(posedge clk) begin
    logic [N*N-1:0] beats;
    logic [N*N-1:0] shares;
    logic [N-1:0]   valid;
    logic [N*21-1:0] word;
    logic [N*24-1:0] mask;
    for (int i = 0; i < N; i++) begin
      logic [54:0] a;
      a = candidate_q[55 * i +: 55];
      valid[i] = a[54];
      word[21 * i +: 21] = {a[39:34], a[53:50], a[9:0], a[54]};
      mask[24 * i +: 24] = a[33:10];
      for (int k = 0; k < N; k++) begin
        logic [54:0] b;
        logic        shared;
        b = candidate_q[55 * k +: 55];
        shared = 1'b0;
        for (int l = 0; l < 12; l++)
          if (a[10 + 2 * l] && b[10 + 2 * l] && a[11 + 2 * l] == b[11 + 2 * l]) shared = 1'b1;
        // Equal keys go to the lower reference-hit index.
        if (i < k)      beats[N * i + k] = a[54:40] >= b[54:40];
        else if (i > k) beats[N * i + k] = a[54:40] >  b[54:40];
        else            beats[N * i + k] = 1'b0;
        shares[N * i + k] = shared && i != k;
      end
    end
    beats_q  <= beats;
    shares_q <= shares;
    valid_q  <= valid;
    word_q   <= word;
    mask_q   <= mask;
  end

  // Keep greedily in rank order. Three passes settle every rank, since rank
  // r depends only on ranks below r. The first two passes take one cycle and
  // the third the next, so that no cycle holds more than two passes.
  logic [N-1:0]    kept_early_q;
  logic [N*N-1:0]  conflict_q;
  logic [N-1:0]    valid_qq;
  logic [N*N-1:0]  beats_qq;
  logic [N*21-1:0] word_qq;
  logic [N*24-1:0] mask_qq;

  always_ff @(posedge clk) begin
    logic [N-1:0]   kept;
    logic [N-1:0]   next;
    logic [N*N-1:0] conflict;
    conflict = beats_q & shares_q;
    kept = valid_q;
    // Form each kill as an OR of terms, not as a clear, so that synthesis
    // gives the flip-flops data inputs and no synchronous reset of their own.
    // A flip-flop with a reset net of its own takes a slice alone, and the
    // placer moved such a bit of kept_early_q 40 to 80 tiles from its logic.
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < N; k++) begin
        logic kill;
        kill = 1'b0;
        for (int i = 0; i < N; i++)
          kill = kill | (conflict[N * i + k] & kept[i]);
        next[k] = valid_q[k] & ~kill;
      end
      kept = next;
    end
    kept_early_q <= kept;
    conflict_q   <= conflict;
    valid_qq     <= valid_q;
    beats_qq     <= beats_q;
    word_qq      <= word_q;
    mask_qq      <= mask_q;
  end

  logic [N-1:0]    kept_q;
  logic [N*N-1:0]  beats_kept_q;
  logic [N*21-1:0] word_kept_q;
  logic [N*24-1:0] mask_kept_q;

  always_ff @(posedge clk) begin
    logic [N-1:0] kept;
    for (int k = 0; k < N; k++) begin
      logic kill;
      kill = 1'b0;
      for (int i = 0; i < N; i++)
        kill = kill | (conflict_q[N * i + k] & kept_early_q[i]);
      kept[k] = valid_qq[k] & ~kill;
    end
    kept_q       <= kept;
    beats_kept_q <= beats_qq;
    word_kept_q  <= word_qq;
    mask_kept_q  <= mask_qq;
  end

  // place each kept candidate behind the kept ones above it
  logic [N-1:0]    shown_q;
  logic [N*2-1:0]  place_q;
  logic [N*21-1:0] word_qqq;
  logic [N*24-1:0] mask_qqq;

  always_ff @(posedge clk) begin
    logic [N-1:0]   shown;
    logic [N*2-1:0] place;
    for (int k = 0; k < N; k++) begin
      logic [2:0] above;
      above = 3'd0;
      for (int i = 0; i < N; i++)
        if (kept_q[i] && beats_kept_q[N * i + k]) above = above + 3'd1;
      place[2 * k +: 2] = above[1:0];
      shown[k] = kept_q[k] && above < 3'd3;
    end
    shown_q  <= shown;
    place_q  <= place;
    word_qqq <= word_kept_q;
    mask_qqq <= mask_kept_q;
  end

  // drive the three outputs
  logic [62:0] words;
  logic [71:0] masks;

  always_comb begin
    words = 63'd0;
    masks = 72'd0;
    for (int j = 0; j < 3; j++)
      for (int k = 0; k < N; k++)
        if (shown_q[k] && place_q[2 * k +: 2] == 2'(j)) words[21 * j +: 21] = words[21 * j +: 21] | word_qqq[21 * k +: 21];
    for (int j = 0; j < 3; j++)
      for (int k = 0; k < N; k++)
        if (shown_q[k] && place_q[2 * k +: 2] == 2'(j)) masks[24 * j +: 24] = masks[24 * j +: 24] | mask_qqq[24 * k +: 24];
  end

  always_ff @(posedge clk) out_candidates <= words;

  // Send the outputs with their stub-use masks once more, one per cycle
  // from output 0 in the out_valid cycle, for the network.
  logic [44:0] serial_next [1:2];

  always_ff @(posedge clk) begin
    if (valid_pipe[4]) begin
      out_serial     <= {masks[23:0], words[20:0]};
      serial_next[1] <= {masks[47:24], words[41:21]};
      serial_next[2] <= {masks[71:48], words[62:42]};
    end else begin
      out_serial     <= serial_next[1];
      serial_next[1] <= serial_next[2];
    end
  end

  // Copies of the serial output, one for each group of the network's input
  // registers, so that each group's feature subtraction has inputs of its
  // own and synthesis cannot merge the subtractions into one that reaches
  // every group. The attribute keeps each copy apart; the registers are
  // declared in the block, where it holds.
  if (SERIAL_COPIES == 0) begin : g_no_serial_copy
    assign out_serial_copies = '0;
  end else begin : g_serial_copies
    for (genvar r = 0; r < SERIAL_COPIES; r++) begin : g_serial_copy
      logic [44:0] copy;

      (* keep *)
      always_ff @(posedge clk)
        copy <= valid_pipe[4] ? {masks[23:0], words[20:0]} : serial_next[1];

      assign out_serial_copies[45 * r +: 45] = copy;
    end
  end

endmodule
