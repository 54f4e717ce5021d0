// Output link receiver
`timescale 1ps/1ps

module out_link_receiver (
  input logic       bx_clk,
  input logic [7:0] lanes
);

  localparam real CROSSING = 25000.0;
  localparam real BIT = CROSSING / 14.0;
  localparam real EDGE_TOLERANCE = 100.0;
  localparam int  GRID_EDGES = 256;
  localparam int  LOCK_WORDS = 32;
  localparam int  ORBIT = 3564;

  // Frames handed to the checker
  int unsigned  frame_count;
  int           queue_bx [$];
  logic [111:0] queue_words [$];
  real          queue_time [$];

  // Grid and lock state
  realtime     reference_time;
  logic        have_reference;
  real         grid_phase;
  logic        grid_locked;
  logic        traffic_seen;
  int unsigned edge_errors;
  int unsigned lock_losses;
  int unsigned bx_losses;

  real         phase_first;
  real         phase_sum;
  int          phase_count;

  logic [13:0] history [8];
  logic [3:0]  sync_history [8][14];
  int          run [8][14];
  int          marker_age [8][14];
  logic [13:0] recent_word [8][14][32];
  real         recent_time [8][14][32];
  int          recent_count [8][14];
  int          locked_slip [8];
  int          sync_errors [8];
  int          error_window [8];
  logic        bx_locked [8];
  int          lane_bx [8];

  logic [13:0] stored_word [8][16];
  int          stored_tag [8][16];
  realtime     stored_time [8][16];

  logic        verbose;

  initial begin
    verbose = $test$plusargs("receiver_verbose");
    frame_count = 0;
    have_reference = 1'b0;
    grid_locked = 1'b0;
    traffic_seen = 1'b0;
    grid_phase = 0.0;
    edge_errors = 0;
    lock_losses = 0;
    bx_losses = 0;
    phase_count = 0;
    phase_first = 0.0;
    phase_sum = 0.0;
    for (int lane = 0; lane < 8; lane++) begin
      history[lane] = '0;
      locked_slip[lane] = -1;
      sync_errors[lane] = 0;
      error_window[lane] = 0;
      bx_locked[lane] = 1'b0;
      lane_bx[lane] = 0;
      for (int slip = 0; slip < 14; slip++) begin
        sync_history[lane][slip] = '0;
        run[lane][slip] = 0;
        marker_age[lane][slip] = -1;
        recent_count[lane][slip] = 0;
      end
      for (int slot = 0; slot < 16; slot++) begin
        stored_tag[lane][slot] = -1;
        stored_word[lane][slot] = '0;
        stored_time[lane][slot] = 0.0;
      end
    end
  end

  // Take the first crossing edge as the grid origin
  always @(posedge bx_clk)
    if (!have_reference) begin
      reference_time = $realtime;
      have_reference = 1'b1;
    end

  // Wrap a phase into half a bit either side
  function automatic real wrap(input real value);
    real result;
    result = value - BIT * $floor(value / BIT);
    if (result >= BIT / 2.0)
      result = result - BIT;
    return result;
  endfunction

  // Measure the edge phase against the crossing clock
  always @(lanes) begin : edge_phase
    real phase;
    real offset;
    if (have_reference && !$isunknown(lanes)) begin
      phase = wrap($realtime - reference_time);
      if (!grid_locked) begin
        if (phase_count == 0) begin
          phase_first = phase;
          phase_sum = 0.0;
          phase_count = 1;
        end else begin
          offset = wrap(phase - phase_first);
          if (offset > EDGE_TOLERANCE || offset < -EDGE_TOLERANCE)
            phase_count = 0;
          else begin
            phase_sum = phase_sum + offset;
            phase_count++;
          end
        end
        if (phase_count == GRID_EDGES) begin
          grid_phase = phase_first + phase_sum / GRID_EDGES;
          grid_locked = 1'b1;
          $display("top: output edges on a grid at %0.1f ps into the bit (%0t)",
                   wrap(grid_phase) + (grid_phase < 0.0 ? BIT : 0.0), $realtime);
        end
      end else begin
        offset = wrap(phase - grid_phase);
        if (offset > EDGE_TOLERANCE || offset < -EDGE_TOLERANCE) begin
          if (traffic_seen) begin
            edge_errors++;
            if (edge_errors <= 10)
              $display("top: ERROR output edge %0.1f ps off the bit grid at %0t", offset, $realtime);
          end else begin
            grid_locked = 1'b0;
            phase_count = 0;
          end
        end
      end
    end
  end

  // Check a sync sequence against the pattern
  function automatic logic sync_valid(input logic [3:0] syncs);
    if (syncs[1] == 1'b0 && (syncs[2] == 1'b0 || syncs[0] == 1'b0))
      return 1'b0;
    if (syncs == 4'b1111)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic sync_bit(input int bx);
    return (bx == 0) ? 1'b1 : bx[0];
  endfunction

  // Sample the lanes at the bit centres
  initial begin : sampler
    longint index;
    real target;
    wait (grid_locked);
    index = longint'(($realtime - reference_time - grid_phase) / BIT) + 1;
    forever begin
      target = reference_time + grid_phase + BIT / 2.0 + index * BIT;
      if (target < $realtime)
        index++;
      else begin
        #(target - $realtime);
        take_bit(index, target - BIT / 2.0);
        index++;
      end
    end
  end

  // Shift one bit into every lane
  task automatic take_bit(input longint index, input real bit_start);
    int slip;
    logic [13:0] word;
    logic [3:0] syncs;
    slip = int'(index % 14);
    for (int lane = 0; lane < 8; lane++) begin
      history[lane] = {history[lane][12:0], lanes[lane]};
      word = history[lane];
      syncs = {sync_history[lane][slip][2:0], word[13]};
      sync_history[lane][slip] = syncs;
      if (sync_valid(syncs))
        run[lane][slip]++;
      else
        run[lane][slip] = 0;

      // Remember the last orbit marker at every offset
      if (syncs[2:0] == 3'b011)
        marker_age[lane][slip] = 0;
      else if (marker_age[lane][slip] >= 0 && marker_age[lane][slip] < ORBIT)
        marker_age[lane][slip]++;
      if (run[lane][slip] == 0)
        marker_age[lane][slip] = -1;
      recent_word[lane][slip][recent_count[lane][slip] % 32] = word;
      recent_time[lane][slip][recent_count[lane][slip] % 32] = bit_start - 13 * BIT;
      recent_count[lane][slip]++;

      // Word lock
      if (locked_slip[lane] < 0) begin
        if (run[lane][slip] >= LOCK_WORDS) begin
          locked_slip[lane] = slip;

          // Take the BX from a marker seen during the lock run, and keep the
          // words of the run so that no frame is lost while the lane locks
          if (marker_age[lane][slip] >= 0) begin
            for (int back = LOCK_WORDS - 1; back >= 1; back--) begin
              lane_bx[lane] = (marker_age[lane][slip] - back + 2 * ORBIT) % ORBIT;
              store(lane, recent_word[lane][slip][(recent_count[lane][slip] - 1 - back) % 32],
                    recent_time[lane][slip][(recent_count[lane][slip] - 1 - back) % 32]);
            end
            lane_bx[lane] = (marker_age[lane][slip] + ORBIT - 1) % ORBIT;
            bx_locked[lane] = 1'b1;
          end
          if (verbose)
            $display("top: receiver lane %0d word lock at slip %0d (%0t)", lane, slip, $realtime);
          sync_errors[lane] = 0;
          error_window[lane] = 0;
        end
      end else if (locked_slip[lane] == slip) begin
        error_window[lane]++;
        if (!sync_valid(syncs))
          sync_errors[lane]++;
        if (error_window[lane] == 256) begin
          error_window[lane] = 0;
          sync_errors[lane] = 0;
        end
        if (sync_errors[lane] >= 4) begin
          locked_slip[lane] = -1;
          bx_locked[lane] = 1'b0;
          lock_losses++;
          if (verbose)
            $display("top: receiver lane %0d lost word lock (%0t)", lane, $realtime);
        end
      end

      // Orbit lock and word store
      if (locked_slip[lane] == slip) begin
        if (bx_locked[lane]) begin
          lane_bx[lane] = (lane_bx[lane] + 1) % ORBIT;
          if (word[13] != sync_bit(lane_bx[lane])) begin
            bx_locked[lane] = 1'b0;
            bx_losses++;
            if (verbose)
              $display("top: receiver lane %0d lost BX lock at BX %0d (%0t)", lane, lane_bx[lane], $realtime);
          end
        end else if (syncs[2:0] == 3'b011) begin
          lane_bx[lane] = 0;
          bx_locked[lane] = 1'b1;
          if (verbose)
            $display("top: receiver lane %0d found BX 0 (%0t)", lane, $realtime);
        end
        if (bx_locked[lane])
          store(lane, word, bit_start - 13 * BIT);
      end
    end
  endtask

  // Hand over a frame once every lane holds its word
  task automatic store(input int lane, input logic [13:0] word, input real start);
    int slot;
    int bx;
    logic complete;
    logic [111:0] words;
    real first;
    bx = lane_bx[lane];
    slot = bx % 16;
    stored_word[lane][slot] = word;
    stored_tag[lane][slot] = bx;
    stored_time[lane][slot] = start;
    complete = 1'b1;
    for (int other = 0; other < 8; other++)
      if (stored_tag[other][slot] != bx)
        complete = 1'b0;
    if (complete) begin
      first = stored_time[0][slot];
      for (int other = 0; other < 8; other++) begin
        words[14 * other +: 14] = stored_word[other][slot];
        if (stored_time[other][slot] < first)
          first = stored_time[other][slot];
        stored_tag[other][slot] = -1;
      end
      queue_bx.push_back(bx);
      queue_words.push_back(words);
      queue_time.push_back(first);
      traffic_seen = 1'b1;
      frame_count++;
    end
  endtask

endmodule
