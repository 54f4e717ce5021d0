// Latency buffer and event builder

module otf_event_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot,
  input  logic [11:0]  bx,
  input  logic         aligned,

  input  logic         crossing_valid,
  input  logic [11:0]  crossing_bx,
  input  logic [383:0] crossing_stubs,
  input  logic [3:0]   crossing_mask,
  input  logic         result_valid,
  input  logic [11:0]  result_bx,
  input  logic [95:0]  result_words,
  input  logic         accept,

  input  logic [23:0]  accept_gray,
  input  logic [15:0]  not_served,
  input  logic         loss_pending,
  input  logic [31:0]  loss_duration,
  input  logic [3:0]   recovery_mask,
  input  logic [10:0]  read_gray,
  output logic         count_closed,
  output logic         gap_written,
  output logic [10:0]  visible_gray,

  output logic         fifo_write,
  output logic [9:0]   fifo_addr,
  output logic [31:0]  fifo_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [23:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  input  logic         config_clear
);

  import otf_pkg::ORBIT;

  localparam int ACCEPT_LATENCY = 500;
  localparam int EVENT_WORDS    = 30;
  localparam int GAP_WORDS      = 5;
  localparam int FIFO_DEPTH     = 1024;
  localparam int AGE_LIMIT      = 511;
  localparam int QUEUE_DEPTH    = 4;
  localparam int NUMBER_DELAY   = 4;
  localparam int NUMBER_SLOTS   = 16;
  localparam int RECORD_WAIT    = 6;
  localparam int WINDOW         = 4;

  localparam logic [15:0] EVENT_BYTES = 16'(4 * (EVENT_WORDS - 1));
  localparam logic [15:0] GAP_BYTES   = 16'(4 * (GAP_WORDS - 1));

  // Steps of an event: candidate reads in steps 0 to 12, candidate words in
  // steps 2 to 16 at payload offsets 15 to 29, the descriptor in step 17,
  // the header in 18 and 19, the stub words at offsets 3 to 14 in steps 20
  // to 31, and the commit
  localparam logic [5:0] STEP_DESCRIPTOR   = 6'd17;
  localparam logic [5:0] STEP_COMMIT       = 6'd32;
  localparam logic [5:0] STEP_GAP_COMMIT   = 6'd5;
  localparam logic [4:0] WINDOW_OFFSET     = 5'd15;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    EVENT,
    GAP
  } state_t;

  typedef enum logic [2:0] {
    NO_WORD,
    WINDOW_WORD,
    BLANK_WORD,
    DESCRIPTOR_WORD,
    HEADER_HIGH_WORD,
    HEADER_LOW_WORD,
    STUB_WORD,
    GAP_WORD
  } kind_t;

  function automatic logic [10:0] to_gray11(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] from_gray11(input logic [10:0] value);
    logic [10:0] result;
    result[10] = value[10];
    for (int i = 9; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Convert four more bits of a Gray count, from the top down. The bits
  // above the group are binary already.
  function automatic logic [23:0] from_gray_group(input logic [23:0] value, input int group);
    logic [24:0] result;
    result = {1'b0, value};
    for (int i = 23 - 4 * group; i >= 20 - 4 * group; i--) result[i] = result[i + 1] ^ value[i];
    return result[23:0];
  endfunction

  // Crossing tap
  logic         tap_valid;
  logic         tap_write;
  logic [11:0]  tap_bx;
  logic [383:0] tap_stubs;
  logic [3:0]   tap_mask;
  logic         tap_follows;

  // Run of consecutive crossings from the first good crossing
  logic [15:0]  tap_index;
  logic [11:0]  newest_bx;
  logic [11:0]  expected_bx;
  logic         run_valid;
  logic         run_start;
  logic [9:0]   run_length;
  logic [11:0]  first_good;
  logic [11:0]  close_bx;
  logic [11:0]  last_taken;
  logic [11:0]  last_good;
  logic         reset_seen;
  logic [3:0]   close_age;

  // Result tap
  logic         result_take;
  logic [11:0]  result_crossing;
  logic [95:0]  result_held;
  logic [12:0]  result_diff;
  logic         result_place;
  logic [11:0]  result_delta;
  logic [8:0]   result_index;
  logic [9:0]   result_length;
  logic         result_run;

  // Latency buffer ports
  logic [395:0] stub_write_data;
  logic         stub_read;
  logic         stub_output;
  logic [395:0] stub_read_data;
  logic         candidate_write;
  logic [8:0]   candidate_write_addr;
  logic [107:0] candidate_write_data;
  logic         candidate_read;
  logic         candidate_output;
  logic [8:0]   candidate_read_addr;
  logic [107:0] candidate_read_data;

  // Accept capture and judgement
  logic                    accept_sample;
  logic                    accept_previous;
  logic                    accept_seen;
  logic [NUMBER_DELAY-1:0] number_line;
  logic [3:0]              accept_tag;
  logic [3:0]              tag_line [NUMBER_DELAY];
  logic                    capture_valid;
  logic [3:0]              capture_tag;
  logic [23:0]             capture_gray;
  logic [5:0]              convert_valid;
  logic [3:0]              convert_tag   [6];
  logic [23:0]             convert_value [6];
  logic [23:0]             number_slot [NUMBER_SLOTS];
  logic [NUMBER_SLOTS-1:0] number_taken;
  logic                    entry_valid;
  logic [11:0]             entry_bx;
  logic [3:0]              entry_tag;
  logic [12:0]             entry_diff;
  logic                    judge_valid;
  logic [11:0]             judge_bx;
  logic [3:0]              judge_tag;
  logic [11:0]             judge_delta;
  logic [15:0]             judge_index;
  logic [9:0]              judge_length;
  logic                    judge_run;
  logic                    verdict_valid;
  logic                    verdict_served;
  logic [1:0]              verdict_empty;
  logic [15:0]             verdict_index;
  logic [11:0]             verdict_bx;
  logic [3:0]              verdict_tag;

  // Accept queue
  logic [15:0] queue_index  [QUEUE_DEPTH];
  logic [11:0] queue_bx     [QUEUE_DEPTH];
  logic [3:0]  queue_tag    [QUEUE_DEPTH];
  logic [1:0]  queue_empty  [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  queue_kept;
  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [QUEUE_DEPTH-1:0] slot_taken;
  logic        active_taken;
  logic        queue_full_drop;
  logic        unserved;

  // Builder
  state_t      state;
  logic [5:0]  step;
  logic        decide;
  logic        redo;
  logic        redo_kept;
  logic [3:0]  survivors;
  logic [15:0] active_index;
  logic [11:0] active_bx;
  logic [1:0]  read_phase;
  logic        header_empty;
  logic [3:0]  active_tag;
  logic [23:0] active_number;
  logic [1:0]  active_empty;
  logic [1:0]  window_word;
  logic [15:0] start_age;
  logic        start_drop;
  logic [3:0]  drop_add;
  logic        event_done;
  logic        gap_done;
  logic [10:0] frame_start;
  logic [10:0] fifo_used;
  logic        gap_start;
  logic        committed;
  logic [15:0] head_age;
  logic        room_event;
  logic        room_gap;
  logic        gap_due;
  logic        record_waiting;
  logic        record_done;
  logic        header_gap;
  logic        header_drop;
  logic        gap_flag;
  logic        drop_flag;
  logic        reset_late;
  logic [3:0]  open_late;
  logic [3:0]  survivors_late;
  logic [3:0]  new_drops;
  logic [3:0]  outstanding;
  logic [1:0]  resolved;
  logic [1:0]  resolved_late;
  logic        word_valid;
  logic [4:0]  word_offset;
  logic [31:0] word_data;
  logic [2:0]  read_crossing;
  kind_t       word_kind;
  logic [383:0] stub_shift;
  logic [31:0] gap_pick;
  logic [3:0]  active_mask;
  logic [10:0] visible_bin;
  logic [10:0] visible_next;
  logic [10:0] read_bin;

  // Counters
  logic [31:0] events_written;
  logic [31:0] events_dropped;
  logic [31:0] accepts_unserved;
  logic [15:0] gap_records;
  logic [23:0] last_event;
  logic [15:0] age_max;

  // Register port
  logic        request;
  logic        request_we;
  logic [4:0]  request_addr;
  logic        read_known;
  logic [31:0] read_value;

  (* async_reg = "true" *) logic [23:0] accept_meta;
  (* async_reg = "true" *) logic [23:0] accept_sync;
  (* async_reg = "true" *) logic [15:0] not_served_meta;
  (* async_reg = "true" *) logic [15:0] not_served_sync;
  (* async_reg = "true" *) logic [31:0] duration_meta;
  (* async_reg = "true" *) logic [31:0] duration_sync;
  (* async_reg = "true" *) logic [3:0]  recovery_meta;
  (* async_reg = "true" *) logic [3:0]  recovery_sync;
  (* async_reg = "true" *) logic        loss_meta;
  (* async_reg = "true" *) logic        loss_sync;
  (* async_reg = "true" *) logic [10:0] read_meta;
  (* async_reg = "true" *) logic [10:0] read_sync;

  // Start the state that no reset touches. It survives every engine reset,
  // so that the FIFO write side stays consistent with its read side and the
  // gap state and counters outlive a clock loss.
  initial begin
    tap_valid        = 1'b0;
    tap_write        = 1'b0;
    tap_index        = '0;
    accept_tag       = '0;
    number_taken     = '0;
    queue_head       = '0;
    queue_tail       = '0;
    queue_count      = '0;
    queue_used       = '0;
    slot_taken       = '0;
    active_taken     = 1'b0;
    state            = IDLE;
    redo             = 1'b0;
    outstanding      = '0;
    resolved_late    = '0;
    last_taken       = '0;
    last_good        = '0;
    reset_seen       = 1'b1;
    frame_start      = '0;
    fifo_used        = '0;
    committed        = 1'b0;
    visible_bin      = '0;
    visible_gray     = '0;
    gap_written      = 1'b0;
    gap_flag         = 1'b0;
    drop_flag        = 1'b0;
    drop_add         = '0;
    reset_late       = 1'b0;
    open_late        = '0;
    survivors_late   = '0;
    new_drops        = '0;
    events_written   = '0;
    events_dropped   = '0;
    accepts_unserved = '0;
    gap_records      = '0;
    last_event       = '0;
    age_max          = '0;
  end

  // Synchronize the oscillator side
  always_ff @(posedge clk) begin
    accept_meta     <= accept_gray;
    accept_sync     <= accept_meta;
    not_served_meta <= not_served;
    not_served_sync <= not_served_meta;
    duration_meta   <= loss_duration;
    duration_sync   <= duration_meta;
    recovery_meta   <= recovery_mask;
    recovery_sync   <= recovery_meta;
    loss_meta       <= loss_pending;
    loss_sync       <= loss_meta;
    read_meta       <= read_gray;
    read_sync       <= read_meta;
    read_bin        <= from_gray11(read_sync);
  end

  // Register the crossing tap
  always_ff @(posedge clk) begin
    tap_valid <= crossing_valid && !rst;
    tap_write <= tap_valid;
    if (crossing_valid) begin
      tap_bx      <= crossing_bx;
      tap_stubs   <= crossing_stubs;
      tap_mask    <= crossing_mask;
      tap_follows <= crossing_bx == expected_bx;
    end
  end

  // Follow the run of consecutive crossings. A crossing that does not follow
  // the one before, as after a reset, a realignment or a change of D, starts
  // a new run with itself as the first good crossing.
  assign run_start = tap_valid && !(run_valid && tap_follows);

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      tap_index   <= tap_index + 16'd1;
      newest_bx   <= tap_bx;
      expected_bx <= tap_bx == 12'(ORBIT - 1) ? '0 : tap_bx + 12'd1;
      last_taken  <= tap_bx;
    end
    if (run_start) begin
      first_good <= tap_bx;
      close_bx   <= tap_bx >= 12'(ORBIT - ACCEPT_LATENCY + 1) ? tap_bx - 12'(ORBIT - ACCEPT_LATENCY + 1)
                                                              : tap_bx + 12'(ACCEPT_LATENCY - 1);
      if (reset_seen) last_good <= last_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    else if (tap_valid) reset_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || !aligned) begin
      run_valid  <= 1'b0;
      run_length <= '0;
    end else if (run_start) begin
      run_valid  <= 1'b1;
      run_length <= '0;
    end else if (tap_valid && run_length != '1) begin
      run_length <= run_length + 10'd1;
    end
  end

  // Close the count of accepts not served at the edge that starts slot 2 of
  // BX G + 499. That edge lies midway between the accept edges of G + 499
  // and G + 500 at the pins, so the oscillator side sorts every accept to
  // one side of it.
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      count_closed <= 1'b0;
      close_age    <= '0;
    end else if (run_valid && !count_closed && slot == 2'd1 && bx == close_bx) begin
      count_closed <= 1'b1;
    end else if (count_closed && close_age != 4'(RECORD_WAIT)) begin
      close_age <= close_age + 4'd1;
    end
  end

  // Place each result at the entry of its own crossing, counted back from
  // the newest crossing taken. Results of crossings before the run are
  // dropped.
  always_ff @(posedge clk) begin
    result_take <= result_valid && !rst;
    if (result_valid) begin
      result_crossing <= result_bx;
      result_held     <= result_words;
    end
  end

  assign result_diff = {1'b0, newest_bx} - {1'b0, result_crossing};

  always_ff @(posedge clk) begin
    result_place  <= result_take && !rst;
    result_delta  <= result_diff[12] ? 12'(result_diff + 13'(ORBIT)) : result_diff[11:0];
    result_index  <= tap_index[8:0];
    result_length <= run_length;
    result_run    <= run_valid;
  end

  always_ff @(posedge clk) begin
    candidate_write      <= result_place && result_run && result_delta <= {2'd0, result_length} && !rst;
    candidate_write_addr <= result_index - result_delta[8:0];
    candidate_write_data <= {12'd0, result_held};
  end

  // Latency buffer: eleven blocks of stubs and link mask, three of candidates
  assign stub_write_data = {8'd0, tap_mask, tap_stubs};

  for (genvar i = 0; i < 11; i++) begin : stub_block
    otf_readout_ram ram (
      .clk          (clk),
      .write_enable (tap_write),
      .write_addr   (tap_index[8:0]),
      .write_data   (stub_write_data[36 * i +: 36]),
      .read_enable  (stub_read),
      .output_enable(stub_output),
      .read_addr    (active_index[8:0]),
      .read_data    (stub_read_data[36 * i +: 36])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : candidate_block
    otf_readout_ram ram (
      .clk          (clk),
      .write_enable (candidate_write),
      .write_addr   (candidate_write_addr),
      .write_data   (candidate_write_data[36 * i +: 36]),
      .read_enable  (candidate_read),
      .output_enable(candidate_output),
      .read_addr    (candidate_read_addr),
      .read_data    (candidate_read_data[36 * i +: 36])
    );
  end

  // Sample the accept. It is handed over at the end of the crossing c in
  // which it arrived, so the first cycle that shows it high is slot 1 of
  // crossing c + 1, and it accepts crossing c - 500.
  always_ff @(posedge clk) begin
    accept_sample   <= accept;
    accept_previous <= accept_sample;
  end

  assign accept_seen = accept_sample && !accept_previous && aligned && !rst;

  // Take the event number from the accept count at the edge that starts
  // slot 0 of crossing c + 3, five cycles after the accept is seen. By
  // then the count holds this accept and cannot yet hold the next one. The
  // number is converted to binary over six cycles and waits in a slot named
  // by the accept's tag until the header.
  always_ff @(posedge clk) begin
    if (rst) number_line <= '0;
    else     number_line <= {number_line[NUMBER_DELAY-2:0], accept_seen};
    tag_line[0] <= accept_tag;
    for (int i = 1; i < NUMBER_DELAY; i++) tag_line[i] <= tag_line[i - 1];
    if (accept_seen) accept_tag <= accept_tag + 4'd1;
  end

  always_ff @(posedge clk) begin
    capture_valid <= number_line[NUMBER_DELAY-1] && !rst;
    capture_tag   <= tag_line[NUMBER_DELAY-1];
    capture_gray  <= accept_sync;
    convert_valid    <= {convert_valid[4:0], capture_valid && !rst};
    convert_tag[0]   <= capture_tag;
    convert_value[0] <= from_gray_group(capture_gray, 0);
    for (int g = 1; g < 6; g++) begin
      convert_tag[g]   <= convert_tag[g - 1];
      convert_value[g] <= from_gray_group(convert_value[g - 1], g);
    end
    if (convert_valid[5]) number_slot[convert_tag[5]] <= convert_value[5];
  end

  // Mark each tag whose count has been taken into the conversion, which
  // runs on through an engine reset. Only such an accept keeps its number.
  always_ff @(posedge clk) begin
    if (capture_valid && !rst) number_taken[capture_tag] <= 1'b1;
    if (accept_seen) number_taken[accept_tag] <= 1'b0;
  end

  // Find the accepted crossing b = c - 500 and its distance back from the
  // newest crossing taken
  always_ff @(posedge clk) begin
    entry_valid <= accept_seen;
    entry_bx    <= bx >= 12'(ACCEPT_LATENCY + 1) ? bx - 12'(ACCEPT_LATENCY + 1)
                                                 : bx + 12'(ORBIT - ACCEPT_LATENCY - 1);
    entry_tag   <= accept_tag;
  end

  assign entry_diff = {1'b0, newest_bx} - {1'b0, entry_bx};

  always_ff @(posedge clk) begin
    judge_valid  <= entry_valid && !rst;
    judge_bx     <= entry_bx;
    judge_tag    <= entry_tag;
    judge_delta  <= entry_diff[12] ? 12'(entry_diff + 13'(ORBIT)) : entry_diff[11:0];
    judge_index  <= tap_index;
    judge_length <= run_length;
    judge_run    <= run_valid;
  end

  // Serve an accept whose crossing lies in the run, and mark the window
  // crossings b - 2 and b - 1 that lie before it
  always_ff @(posedge clk) begin
    verdict_valid    <= judge_valid && !rst;
    verdict_served   <= judge_run && judge_delta <= {2'd0, judge_length};
    verdict_empty[0] <= 13'(judge_delta) + 13'd2 > 13'(judge_length);
    verdict_empty[1] <= 13'(judge_delta) + 13'd1 > 13'(judge_length);
    verdict_index    <= judge_index - 16'(judge_delta);
    verdict_bx       <= judge_bx;
    verdict_tag      <= judge_tag;
  end

  assign unserved        = verdict_valid && !verdict_served && !rst;
  assign queue_push      = verdict_valid && verdict_served && !rst && (queue_count != 3'(QUEUE_DEPTH) || queue_pop);
  assign queue_full_drop = verdict_valid && verdict_served && !rst && !queue_push;

  // Queue accepts in order
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index[queue_tail]  <= verdict_index;
      queue_bx[queue_tail]     <= verdict_bx;
      queue_tag[queue_tail]    <= verdict_tag;
      queue_empty[queue_tail]  <= verdict_empty;
    end
  end

  // An engine reset keeps the queued accepts whose numbers have been taken.
  // Numbers are taken in accept order, so these lead the queue. Each queue
  // slot and the active event carry a copy of their tag's taken flag, kept
  // equal to it cycle for cycle, and a mask marks the slots in use, so that
  // the count of kept accepts is a short sum of registers and not a search
  // through the tags.
  function automatic logic taken_next(input logic [3:0] tag);
    taken_next = number_taken[tag];
    if (capture_valid && !rst && capture_tag == tag) taken_next = 1'b1;
    if (accept_seen && accept_tag == tag) taken_next = 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_push && queue_tail == 2'(q)) begin
        slot_taken[q] <= taken_next(verdict_tag);
      end else begin
        if (capture_valid && !rst && capture_tag == queue_tag[q]) slot_taken[q] <= 1'b1;
        if (accept_seen && accept_tag == queue_tag[q]) slot_taken[q] <= 1'b0;
      end
    end

    if (queue_pop) begin
      active_taken <= (slot_taken[queue_head] || (capture_valid && !rst && capture_tag == queue_tag[queue_head])) &&
                      !(accept_seen && accept_tag == queue_tag[queue_head]);
    end else begin
      if (capture_valid && !rst && capture_tag == active_tag) active_taken <= 1'b1;
      if (accept_seen && accept_tag == active_tag) active_taken <= 1'b0;
    end
  end

  always_comb begin
    queue_kept = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++)
      if (queue_used[q] && slot_taken[q]) queue_kept = queue_kept + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail  <= queue_head + 2'(queue_kept);
      queue_count <= queue_kept;
      queue_used  <= queue_used & slot_taken;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 2'd1;
      if (queue_pop)  queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (queue_pop && queue_head == 2'(q)) queue_used[q] <= 1'b0;
        if (queue_push && queue_tail == 2'(q)) queue_used[q] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // The copies must equal the flags they stand for
  always @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++)
      if (queue_used[q] && slot_taken[q] !== number_taken[queue_tag[q]])
        $error("event builder: queue slot %0d carries taken %0b for tag %0d, which is %0b", q, slot_taken[q],
               queue_tag[q], number_taken[queue_tag[q]]);
    if (state == EVENT && active_taken !== number_taken[active_tag])
      $error("event builder: the active event carries taken %0b for tag %0d, which is %0b", active_taken,
             active_tag, number_taken[active_tag]);
    if ($countones(queue_used) != 32'(queue_count))
      $error("event builder: %0d queue slots in use against a count of %0d", $countones(queue_used), queue_count);
  end
`endif

  // Hold the events of a run behind its gap record. They can be waiting
  // only after the close, so they wait RECORD_WAIT cycles and the record.
  assign record_waiting = run_valid && count_closed && loss_sync && !gap_written && !record_done;
  assign gap_due        = record_waiting && close_age == 4'(RECORD_WAIT);
  assign gap_start      = state == IDLE && gap_due && room_gap && !committed && !rst;

  // Start an event or drop its accept. An accept is dropped when the FIFO
  // has no room for a whole event, or when its crossing lies more than
  // AGE_LIMIT crossings behind the newest one. The age is taken in IDLE and
  // the stubs are read two cycles later, before crossing b + 512 can be
  // written in the third. An event cut by an engine reset is decided again
  // from its own entry before the queue is served.
  assign head_age   = tap_index - (redo ? active_index : queue_index[queue_head]);
  assign decide     = state == DECIDE && !rst;
  assign queue_pop  = decide && !redo;
  assign start_drop = decide && !(start_age <= 16'(AGE_LIMIT) && room_event);
  assign event_done = state == EVENT && step == STEP_COMMIT && !rst;
  assign gap_done   = state == GAP && step == STEP_GAP_COMMIT && !rst;

  always_ff @(posedge clk)
    start_age <= head_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (gap_start) state <= GAP;
          else if ((queue_count != '0 || redo) && !record_waiting) state <= DECIDE;
        end
        DECIDE: begin
          step <= '0;
          if (start_drop) state <= IDLE;
          else state <= EVENT;
        end
        EVENT: begin
          step <= step + 6'd1;
          if (event_done) state <= IDLE;
        end
        default: begin
          step <= step + 6'd1;
          if (gap_done) state <= IDLE;
        end
      endcase
    end
  end

  // Rebuild after an engine reset the event that it cut, when its number
  // has been taken
  assign redo_kept = state == EVENT ? active_taken : redo;

  always_ff @(posedge clk) begin
    if (rst) redo <= redo_kept;
    else if (state == DECIDE) redo <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      active_index  <= queue_index[queue_head];
      active_bx     <= queue_bx[queue_head];
      active_tag    <= queue_tag[queue_head];
      active_empty  <= queue_empty[queue_head];
    end
  end

  // Read the stubs of b once in step 0, and the candidates of b, b - 2,
  // b - 1, b + 1 and b + 2 in steps 0, 3, 6, 9 and 12, the order of the
  // payload. Each block output holds until its next read.
  assign stub_read        = state == EVENT && step == 6'd0;
  assign stub_output      = state == EVENT && step == 6'd1;
  assign candidate_read   = state == EVENT && read_phase == 2'd0 && step <= 6'd12;
  assign candidate_output = state == EVENT && read_phase == 2'd1 && step <= 6'd13;

  function automatic logic [8:0] window_step(input logic [2:0] crossing);
    case (crossing)
      3'd0:    return 9'h1FE;
      3'd1:    return 9'd1;
      3'd2:    return 9'd2;
      default: return 9'd1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (state != EVENT) read_phase <= '0;
    else read_phase <= read_phase == 2'd2 ? '0 : read_phase + 2'd1;
    if (decide) begin
      candidate_read_addr <= redo ? active_index[8:0] : queue_index[queue_head][8:0];
      read_crossing       <= '0;
    end else if (candidate_read) begin
      candidate_read_addr <= candidate_read_addr + window_step(read_crossing);
      read_crossing       <= read_crossing + 3'd1;
    end
  end

  // Decode the kind of word of the next step from the step count itself,
  // by value, so that no adder or compare chain lies before the word
  function automatic kind_t kind_after(input logic [5:0] current, input logic [1:0] empty);
    case (current)
      6'd1, 6'd2, 6'd3, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15:
        return WINDOW_WORD;
      6'd4, 6'd5, 6'd6:
        if (empty[0]) return BLANK_WORD;
        else return WINDOW_WORD;
      6'd7, 6'd8, 6'd9:
        if (empty[1]) return BLANK_WORD;
        else return WINDOW_WORD;
      6'd16:
        return DESCRIPTOR_WORD;
      6'd17:
        return HEADER_HIGH_WORD;
      6'd18:
        return HEADER_LOW_WORD;
      6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30:
        return STUB_WORD;
      default:
        return NO_WORD;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    word_kind <= NO_WORD;
    if (state == EVENT) word_kind <= kind_after(step, active_empty);
    else if (gap_start || (state == GAP && step < STEP_GAP_COMMIT - 6'd1)) word_kind <= GAP_WORD;
    if (rst || event_done || gap_done) word_kind <= NO_WORD;
  end

  // Load the stubs into a shift register once their blocks have answered
  // and shift out a word per stub step. A wide select across eleven blocks
  // would not close at speed, and each bit of the shift moves only from the
  // next block. The link mask is taken at the same step.
  always_ff @(posedge clk) begin
    if (state == EVENT && step == 6'd2) begin
      stub_shift  <= stub_read_data[383:0];
      active_mask <= stub_read_data[387:384];
    end else if (word_kind == STUB_WORD) begin
      stub_shift <= stub_shift >> 32;
    end
  end

  // Pick the gap record word of the next step
  always_ff @(posedge clk) begin
    if (state != GAP) gap_pick <= {16'd0, GAP_BYTES};
    else begin
      case (step[1:0])
        2'd0:    gap_pick <= {4'd0, last_good, duration_sync[31:16]};
        2'd1:    gap_pick <= {duration_sync[15:0], 4'd0, first_good};
        2'd2:    gap_pick <= {not_served_sync, 4'd0, recovery_sync, 8'd0};
        default: gap_pick <= '0;
      endcase
    end
  end

  // Count the candidate words of each window crossing, and the offset in the
  // frame, which runs from 15 to 29 and then from 0 to 14
  always_ff @(posedge clk) begin
    if (state != EVENT) window_word <= '0;
    else if (word_kind == WINDOW_WORD || word_kind == BLANK_WORD)
      window_word <= window_word == 2'd2 ? '0 : window_word + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) word_offset <= WINDOW_OFFSET;
    else if (word_valid) word_offset <= word_offset == 5'(EVENT_WORDS - 1) ? '0 : word_offset + 5'd1;
    else if (state == IDLE) word_offset <= '0;
  end

  // Form the word of each step
  assign header_empty = |active_empty;
  assign word_valid   = word_kind != NO_WORD;

  always_comb begin
    case (word_kind)
      WINDOW_WORD:      word_data = candidate_read_data[32 * window_word +: 32];
      DESCRIPTOR_WORD:  word_data = {16'd0, EVENT_BYTES};
      HEADER_HIGH_WORD: word_data = {active_number, active_bx[11:4]};
      HEADER_LOW_WORD:  word_data = {active_bx[3:0], 5'd0, header_empty, header_drop, header_gap, active_mask,
                                     4'(WINDOW), 12'd0};
      STUB_WORD:        word_data = {stub_shift[15:0], stub_shift[31:16]};
      GAP_WORD:         word_data = gap_pick;
      default:          word_data = '0;
    endcase
  end

  // Write the FIFO beyond the last committed frame
  always_ff @(posedge clk) begin
    fifo_write <= word_valid && !rst;
    fifo_addr  <= frame_start[9:0] + 10'(word_offset);
    fifo_data  <= word_data;
  end

  // Commit a frame one cycle after its last word is registered, so the RAM
  // holds the word by the edge that moves the write pointer. An engine reset
  // before the commit leaves the pointer at the last whole frame.
  always_ff @(posedge clk) begin
    if (event_done) frame_start <= frame_start + 11'(EVENT_WORDS);
    else if (gap_done) frame_start <= frame_start + 11'(GAP_WORDS);
  end

  // Register the words in use. The count lags a commit by a cycle, so a
  // gap record does not start in the cycle after one, and an event decides
  // one cycle later in any case.
  assign room_event = fifo_used <= 11'(FIFO_DEPTH - EVENT_WORDS);
  assign room_gap   = fifo_used <= 11'(FIFO_DEPTH - GAP_WORDS);

  always_ff @(posedge clk) begin
    fifo_used <= frame_start - read_bin;
    committed <= event_done || gap_done;
  end

  // Step the visible write pointer towards the committed one, one word per
  // cycle, so that its Gray code changes one bit at a time
  assign visible_next = visible_bin + 11'(visible_bin != frame_start);

  always_ff @(posedge clk) begin
    visible_bin  <= visible_next;
    visible_gray <= to_gray11(visible_next);
  end

  // Take the header flags and the event number
  always_ff @(posedge clk) begin
    if (state == EVENT && step == STEP_DESCRIPTOR) begin
      header_gap    <= gap_flag;
      header_drop   <= drop_flag;
      active_number <= number_slot[active_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (gap_done) gap_flag <= 1'b1;
    else if (rst && state == EVENT && step > STEP_DESCRIPTOR && header_gap) gap_flag <= 1'b1;
    else if (state == EVENT && step == STEP_DESCRIPTOR && !rst) gap_flag <= 1'b0;
  end

  // Count every accept seen until it is written, dropped or found not
  // served. An engine reset drops whatever is still open, except the queued
  // and cut accepts that it keeps. The resolutions are taken off a cycle
  // late, which the reset allows for.
  assign resolved  = 2'(unserved || queue_full_drop) + 2'(start_drop) + 2'(event_done);
  assign survivors = 4'(queue_kept) + 4'(redo_kept);

  always_ff @(posedge clk) begin
    resolved_late <= resolved;
    if (rst) outstanding <= survivors;
    else outstanding <= outstanding + 4'(accept_seen) - 4'(resolved_late);
  end

  // Settle a reset's drops a cycle later, off the queue search
  always_ff @(posedge clk) begin
    reset_late     <= rst;
    open_late      <= outstanding - 4'(resolved_late);
    survivors_late <= survivors;
    new_drops      <= 4'(start_drop) + 4'(queue_full_drop);
  end

  always_ff @(posedge clk) begin
    if (reset_late && open_late != survivors_late) drop_flag <= 1'b1;
    else if (rst && state == EVENT && step > STEP_DESCRIPTOR && header_drop) drop_flag <= 1'b1;
    else if (start_drop || queue_full_drop) drop_flag <= 1'b1;
    else if (state == EVENT && step == STEP_DESCRIPTOR && !rst) drop_flag <= 1'b0;
  end

  // Write the gap record once per run, and hold gap_written until the
  // monitor has cleared its loss
  always_ff @(posedge clk) begin
    if (rst || run_start) record_done <= 1'b0;
    else if (gap_done) record_done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (gap_done) gap_written <= 1'b1;
    else if (!loss_sync) gap_written <= 1'b0;
  end

  // Count events. Drops are added two cycles late, so the increment leaves
  // the start decision and the queue search.
  always_ff @(posedge clk)
    drop_add <= reset_late ? open_late - survivors_late : new_drops;

  always_ff @(posedge clk) begin
    if (config_clear) begin
      events_written   <= '0;
      events_dropped   <= '0;
      accepts_unserved <= '0;
      gap_records      <= '0;
      last_event       <= '0;
      age_max          <= '0;
    end else begin
      if (event_done) begin
        events_written <= events_written + 32'd1;
        last_event     <= active_number;
      end
      if (gap_done) gap_records <= gap_records + 16'd1;
      if (unserved) accepts_unserved <= accepts_unserved + 32'd1;
      events_dropped <= events_dropped + 32'(drop_add);
      if (decide && start_age > age_max) age_max <= start_age;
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
      5'h00: read_value = {10'd0, state != IDLE, queue_count, gap_flag, drop_flag, loss_sync, gap_written,
                           count_closed, run_valid, first_good};
      5'h01: read_value = events_written;
      5'h02: read_value = events_dropped;
      5'h03: read_value = accepts_unserved;
      5'h04: read_value = 32'(gap_records);
      5'h05: read_value = {4'd0, newest_bx, 4'd0, last_good};
      5'h06: read_value = 32'(last_event);
      5'h07: read_value = 32'(age_max);
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_ack   <= request && !rst;
    reg_err   <= !read_known || request_we;
    reg_rdata <= read_known && !request_we ? read_value : '0;
  end

  // Leave the bits that no register or payload field uses
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{reg_addr[23:5], reg_wdata, stub_read_data[395:388], candidate_read_data[107:96]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
