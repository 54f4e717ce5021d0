// Accept counter and readout FIFO read side

module otf_readout_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        l1a,
  output logic [23:0] accept_gray,
  input  logic        count_closed,
  input  logic        loss_pending,
  input  logic        loss_joined,
  output logic [15:0] not_served,

  input  logic [10:0] visible_gray,
  output logic [10:0] read_gray,
  output logic        ram_read,
  output logic        ram_output,
  output logic [9:0]  ram_addr,
  input  logic [31:0] ram_data,

  output logic        frame_ready,
  output logic [31:0] frame_word,
  input  logic        frame_read,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  input  logic        config_clear
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [13:0] EVENT_LENGTH = 14'd29;
  localparam logic [13:0] GAP_LENGTH   = 14'd4;

  function automatic logic [10:0] to_gray11(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [23:0] to_gray24(input logic [23:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] from_gray11(input logic [10:0] value);
    logic [10:0] result;
    result[10] = value[10];
    for (int i = 9; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Accepts
  logic        accept_previous;
  logic        accept_edge;
  logic [23:0] accept_count;
  logic [23:0] accept_next;

  // Accepts not served
  logic        loss_previous;
  logic        close_armed;
  logic        counting;
  logic [31:0] not_served_total;

  // FIFO read side
  logic [10:0] visible_bin;
  logic [10:0] fetch_ptr;
  logic [10:0] read_ptr;
  logic [10:0] read_next;
  logic [10:0] read_after;
  logic [10:0] ready_now;
  logic [10:0] ready_after;
  logic [1:0]  fetch_line;
  logic        fetch;
  logic [31:0] queue_word [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        queue_filled;
  logic [2:0]  queue_taken;
  logic        push;
  logic        pop;
  logic [10:0] ready_words;
  logic [13:0] head_length;
  logic        head_whole;
  logic        head_held;
  logic        frame_open;
  logic        in_frame;
  logic [13:0] words_left;
  logic        flushing;
  logic [10:0] flush_target;
  logic [10:0] target_next;
  logic [10:0] distance_now;
  logic [10:0] distance_after;
  logic        flush_behind;

  // Counters
  logic [31:0] events_sent;
  logic [31:0] gaps_sent;
  logic [10:0] level_max;

  // Register port
  logic        request;
  logic        request_we;
  logic [4:0]  request_addr;
  logic        read_known;
  logic [31:0] read_value;

  (* async_reg = "true" *) logic        accept_meta;
  (* async_reg = "true" *) logic        accept_sync;
  (* async_reg = "true" *) logic        closed_meta;
  (* async_reg = "true" *) logic        closed_sync;
  (* async_reg = "true" *) logic [10:0] visible_meta;
  (* async_reg = "true" *) logic [10:0] visible_sync;

  // Start the state that no reset touches. The accept count numbers the
  // events, and the read side follows the write side through every reset.
  initial begin
    accept_meta      = 1'b0;
    accept_sync      = 1'b0;
    accept_previous  = 1'b0;
    accept_count     = '0;
    accept_gray      = '0;
    not_served       = '0;
    not_served_total = '0;
    loss_previous    = 1'b0;
    close_armed      = 1'b0;
    fetch_ptr        = '0;
    read_ptr         = '0;
    read_after       = 11'd1;
    read_gray        = '0;
    visible_meta     = '0;
    visible_sync     = '0;
    visible_bin      = '0;
    fetch_line       = '0;
    queue_count      = '0;
    queue_filled     = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) queue_word[i] = '0;
    ready_words      = '0;
    in_frame         = 1'b0;
    words_left       = '0;
    flushing         = 1'b1;
    flush_target     = '0;
    flush_behind     = 1'b0;
    head_whole       = 1'b0;
    head_held        = 1'b0;
    events_sent      = '0;
    gaps_sent        = '0;
    level_max        = '0;
  end

  // Count accepts at all times
  always_ff @(posedge clk) begin
    accept_meta     <= l1a;
    accept_sync     <= accept_meta;
    accept_previous <= accept_sync;
  end

  assign accept_edge = accept_sync && !accept_previous;
  assign accept_next = accept_count + 24'd1;

  always_ff @(posedge clk) begin
    if (accept_edge) begin
      accept_count <= accept_next;
      accept_gray  <= to_gray24(accept_next);
    end
  end

  // Count accepts not served from the rise of loss_pending until the close
  // from the engine. The close level may still be high from the run before
  // the loss, and the engine clock may be stopped, so a close counts only
  // once it has been seen low while loss_pending is high and since the
  // latest loss that joined the record.
  always_ff @(posedge clk) begin
    closed_meta   <= count_closed;
    closed_sync   <= closed_meta;
    loss_previous <= loss_pending;
  end

  assign counting = loss_pending && !(close_armed && closed_sync);

  always_ff @(posedge clk) begin
    if (!loss_pending || loss_joined) close_armed <= 1'b0;
    else if (!closed_sync) close_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (loss_pending && !loss_previous) not_served <= 16'(accept_edge && counting);
    else if (accept_edge && counting && not_served != '1) not_served <= not_served + 16'd1;
  end

  // Synchronize the visible write pointer. It moves one word at a time, and
  // only over words of committed frames.
  always_ff @(posedge clk) begin
    visible_meta <= visible_gray;
    visible_sync <= visible_meta;
    visible_bin  <= from_gray11(visible_sync);
  end

  // Fetch words ahead into a queue of four. The block answers two cycles
  // after the read, so the queue and the words in flight together never
  // exceed its depth.
  assign queue_taken = queue_count + 3'(fetch_line[0]) + 3'(fetch_line[1]);
  assign fetch       = fetch_ptr != visible_bin && queue_taken < 3'(QUEUE_DEPTH);
  assign ram_read    = fetch;
  assign ram_output  = fetch_line[0];
  assign ram_addr    = fetch_ptr[9:0];
  assign push        = fetch_line[1];

  always_ff @(posedge clk) begin
    fetch_line <= {fetch_line[0], fetch};
    if (fetch) fetch_ptr <= fetch_ptr + 11'd1;
  end

  // Offer a frame when its descriptor is at the head and all of its words
  // lie behind the visible write pointer. The test is registered and used
  // only while the head stays the same, when the count behind the pointer
  // can only grow.
  assign head_length = queue_word[0][15:2];
  assign frame_open  = !in_frame && queue_filled && head_whole && head_held;

  always_ff @(posedge clk) begin
    head_whole <= {3'd0, ready_words} > head_length;
    head_held  <= !pop && !(push && queue_count == '0);
  end

  assign frame_ready = frame_open && !flushing;
  assign frame_word  = queue_word[0];
  assign pop         = queue_filled && (flushing ? in_frame || (frame_open && flush_behind)
                                                : in_frame || frame_open) && (flushing || frame_read);

  // Form both pointer sums ahead, so that the pop only selects one
  assign ready_now   = visible_bin - read_ptr;
  assign ready_after = visible_bin - read_after;
  assign read_next   = pop ? read_after : read_ptr;

  // Select the shifted or the held queue by the pop last, so that the pop
  // does not run through the write position
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop) begin
        if (push && 3'(i) == queue_count - 3'd1) queue_word[i] <= ram_data;
        else if (i < QUEUE_DEPTH - 1) queue_word[i] <= queue_word[i + 1];
      end else if (push && 3'(i) == queue_count) begin
        queue_word[i] <= ram_data;
      end
    end
    queue_count  <= queue_count + 3'(push) - 3'(pop);
    queue_filled <= queue_count + 3'(push) - 3'(pop) != '0;
    read_ptr    <= read_next;
    read_after  <= pop ? read_after + 11'd1 : read_after;
    read_gray   <= pop ? to_gray11(read_after) : to_gray11(read_ptr);
    ready_words <= pop ? ready_after : ready_now;
  end

  // Follow frames through their descriptors
  always_ff @(posedge clk) begin
    if (pop) begin
      if (!in_frame) begin
        in_frame   <= head_length != '0;
        words_left <= head_length;
      end else begin
        words_left <= words_left - 14'd1;
        if (words_left == 14'd1) in_frame <= 1'b0;
      end
    end
  end

  // Discard every frame committed before the end of a readout domain reset.
  // The pointers carry no reset, so the flush runs on after the release to
  // the first frame boundary at or beyond the last visible word. Whether the
  // read pointer is still behind that word is registered for its next value.
  // A distance from 1 to 1024 is behind, and one that has wrapped past zero
  // is ahead.
  function automatic logic behind(input logic [10:0] distance);
    return distance != '0 && (!distance[10] || distance[9:0] == '0);
  endfunction

  // The reset picks between distances, not between targets, so that it
  // enters the last LUT in front of flush_behind and not the subtractions.
  // The distances from the visible word are the ready counts.
  assign target_next    = rst ? visible_bin : flush_target;
  assign distance_now   = flush_target - read_ptr;
  assign distance_after = flush_target - read_after;

  always_ff @(posedge clk) begin
    flush_target <= target_next;
    if (rst) flush_behind <= pop ? behind(ready_after) : behind(ready_now);
    else     flush_behind <= pop ? behind(distance_after) : behind(distance_now);
  end

  always_ff @(posedge clk) begin
    if (rst) flushing <= 1'b1;
    else if (!in_frame && !flush_behind) flushing <= 1'b0;
  end

  // Count frames handed to the MAC
  always_ff @(posedge clk) begin
    if (config_clear) begin
      events_sent      <= '0;
      gaps_sent        <= '0;
      not_served_total <= '0;
      level_max        <= '0;
    end else begin
      if (pop && !in_frame && !flushing && head_length == EVENT_LENGTH) events_sent <= events_sent + 32'd1;
      if (pop && !in_frame && !flushing && head_length == GAP_LENGTH) gaps_sent <= gaps_sent + 32'd1;
      if (accept_edge && counting) not_served_total <= not_served_total + 32'd1;
      if (ready_words > level_max) level_max <= ready_words;
    end
  end

  // Answer register reads two cycles after the request
  always_ff @(posedge clk) begin
    request      <= reg_req && !rst;
    request_we   <= reg_we;
    request_addr <= reg_addr[4:0];
  end

  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    case (request_addr)
      5'h00: read_value = 32'(accept_count);
      5'h01: read_value = events_sent;
      5'h02: read_value = gaps_sent;
      5'h03: read_value = {15'd0, counting, not_served};
      5'h04: read_value = not_served_total;
      5'h05: read_value = {5'd0, level_max, 5'd0, ready_words};
      5'h06: read_value = {28'd0, frame_ready, flushing, close_armed && closed_sync, loss_pending};
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_ack   <= request && !rst;
    reg_err   <= !read_known || request_we;
    reg_rdata <= read_known && !request_we ? read_value : '0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{reg_addr[23:5], reg_wdata};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
