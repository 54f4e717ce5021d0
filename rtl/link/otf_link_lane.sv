// Receive lane aligner

module otf_link_lane (
    input  logic        clk,
    input  logic        rst,

    // IDDRX2F samples, q[0] earliest
    input  logic [3:0]  q,

    // eye-scan settings, quasi-static, step at least 1 and dwell at least 2
    input  logic [7:0]  eye_step,
    input  logic [15:0] eye_dwell,

    // DELAYF control
    output logic        delay_loadn,
    output logic        delay_move,
    output logic        delay_direction,

    // buffer write, one word per crossing
    output logic        out_valid,
    output logic [12:0] out_word,
    output logic [7:0]  out_bx,
    output logic        out_orbit_lock,

    // status
    output logic [6:0]  tap,
    output logic [3:0]  slip,
    output logic        word_lock,
    output logic        orbit_lock,
    output logic        marker_error
);

    import otf_pkg::ORBIT;
    import otf_pkg::WORD_W;

    localparam int POSITIONS     = WORD_W;
    localparam int SETTLE_WORDS  = 2;
    localparam int LOCK_WORDS    = 32;
    localparam int ERROR_WINDOW  = 256;
    localparam int ERROR_LIMIT   = 4;
    localparam int SEARCH_SLIPS  = 2 * WORD_W;

    typedef enum logic [3:0] {
        SCAN_START,
        SCAN_MOVE,
        SCAN_SETTLE,
        SCAN_DWELL,
        SCAN_RUN,
        SCAN_BEST,
        SCAN_DONE,
        SET_MOVE,
        SEARCH,
        LOCKED
    } state_t;

    // Sync pattern check. A zero after a zero, or a fourth one in a row, is
    // an error, so the orbit marker (three ones) passes.
    function automatic logic sync_error(input logic value, input logic [1:0] ones);
        return value ? (ones == 2'd3) : (ones == 2'd0);
    endfunction

    function automatic logic [1:0] sync_ones(input logic value, input logic [1:0] ones);
        if (!value)
            return 2'd0;
        return (ones == 2'd3) ? 2'd3 : ones + 2'd1;
    endfunction

    // Copy the eye-scan settings next to the lane, since the link's copy
    // sits across the bank from some of its lanes. The copies are kept, or
    // synthesis merges them back into one.
    logic [7:0]  step;
    logic [15:0] dwell;

    (* keep *)
    always_ff @(posedge clk) begin
        step  <= eye_step;
        dwell <= eye_dwell;
    end

    // Slip. The stream is delayed by 0 to 3 bits, and a fourth bit is taken
    // by holding the gearbox phase for one cycle, so the slip adds at most
    // three bits of latency.
    logic       slip_step;
    logic [1:0] bit_delay;
    logic       hold_phase;
    logic [2:0] previous;
    logic [6:0] recent;
    logic [3:0] slipped;

    assign recent  = {previous, q[0], q[1], q[2], q[3]};
    assign slipped = recent[{1'b0, bit_delay} +: 4];

    always_ff @(posedge clk)
        previous <= {q[1], q[2], q[3]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bit_delay  <= '0;
            hold_phase <= 1'b0;
        end else begin
            hold_phase <= slip_step && bit_delay == 2'd3;
            if (slip_step)
                bit_delay <= bit_delay + 2'd1;
        end
    end

    // 4-to-14 gearbox, two words every seven cycles
    logic [2:0]  phase;
    logic [11:0] gathered;
    logic [15:0] gathered_next;
    logic        word_valid;
    logic [13:0] word;

    assign gathered_next = {gathered, slipped};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase      <= '0;
            word_valid <= 1'b0;
        end else begin
            if (!hold_phase)
                phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
            word_valid <= (phase == 3'd3) || (phase == 3'd6);
        end
    end

    // Find the orbit marker (a one after one zero and one one) as the word is
    // loaded, so that the lock logic starts from a register. The sync bits of
    // the two words before are in sync_history by then.
    logic       marker_q;
    logic [1:0] sync_history;

    always_ff @(posedge clk) begin
        gathered <= gathered_next[11:0];
        if (phase == 3'd3) begin
            word     <= gathered_next[15:2];
            marker_q <= gathered_next[15] && sync_history[0] && !sync_history[1];
        end else if (phase == 3'd6) begin
            word     <= gathered_next[13:0];
            marker_q <= gathered_next[13] && sync_history[0] && !sync_history[1];
        end
    end

    // Alignment state
    state_t      state;
    logic [7:0]  scan_tap;
    logic [6:0]  tap_target;
    logic        move_high;
    logic [3:0]  slips_pending;
    logic [1:0]  settle_count;
    logic        prime;
    logic [15:0] dwell_count;
    logic [5:0]  good_run;
    logic [4:0]  slips_tried;
    logic [7:0]  window_count;
    logic        window_active;
    logic [1:0]  window_errors;
    logic [1:0]  orbit_wraps;
    logic [1:0]  lock_ones;
    logic [11:0] bx;
    logic        bx_last;

    // eye-scan checks per bit position, and one run of good taps
    logic [1:0]           position_ones [POSITIONS];
    logic [POSITIONS-1:0] position_bad;
    logic                 run_good;
    logic [6:0]           run_start;
    logic [3:0]           run_position;

    logic        best_valid;
    logic [6:0]  best_length;
    logic [6:0]  best_centre;
    logic [3:0]  best_position;

    // Continue the run while its position stays clean, otherwise start one
    // at the lowest clean position.
    logic [POSITIONS-1:0] clean;
    logic                 any_clean;
    logic [3:0]           first_clean;
    logic                 run_restart;
    logic [6:0]           run_length;
    logic [6:0]           run_centre;
    logic [8:0]           scan_next;

    assign clean     = ~position_bad;
    assign any_clean = |clean;

    always_comb begin
        first_clean = '0;
        for (int i = POSITIONS - 1; i >= 0; i--)
            if (clean[i])
                first_clean = 4'(i);
    end

    assign run_restart = !(run_good && clean[run_position]);

    // word checks
    logic        sync_value;
    logic        lock_error;
    logic        marker;
    logic [11:0] bx_next;
    logic        tap_reached;

    assign sync_value  = word[13];
    assign lock_error  = sync_error(sync_value, lock_ones);
    assign marker      = marker_q;
    // bx_last marks bx = ORBIT - 1 from a register, so that the orbit wrap
    // never waits for the counter's carry chain and compare.
    assign bx_next     = bx_last ? 12'd0 : bx + 12'd1;
    assign tap_reached = tap == ((state == SCAN_MOVE) ? scan_tap[6:0] : tap_target);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= SCAN_START;
            delay_loadn    <= 1'b0;
            move_high      <= 1'b0;
            slip_step      <= 1'b0;
            slips_pending  <= '0;
            tap            <= '0;
            slip           <= '0;
            scan_tap       <= '0;
            tap_target     <= '0;
            settle_count   <= '0;
            prime          <= 1'b0;
            dwell_count    <= '0;
            run_good       <= 1'b0;
            run_start      <= '0;
            run_position   <= '0;
            run_length     <= '0;
            run_centre     <= '0;
            scan_next      <= '0;
            position_bad   <= '0;
            good_run       <= '0;
            slips_tried    <= '0;
            window_count   <= '0;
            window_active  <= 1'b0;
            window_errors  <= '0;
            orbit_wraps    <= '0;
            lock_ones      <= '0;
            sync_history   <= '0;
            bx             <= '0;
            bx_last        <= 1'b0;
            word_lock      <= 1'b0;
            orbit_lock     <= 1'b0;
            marker_error   <= 1'b0;
            best_valid     <= 1'b0;
            best_length    <= '0;
            best_centre    <= '0;
            best_position  <= '0;
            for (int i = 0; i < POSITIONS; i++)
                position_ones[i] <= '0;
        end else begin
            delay_loadn  <= 1'b1;
            marker_error <= 1'b0;
            slip_step    <= 1'b0;

            // count crossings, locked or not
            if (word_valid) begin
                bx           <= bx_next;
                bx_last      <= !bx_last && bx + 12'd1 == 12'(ORBIT - 1);
                sync_history <= {sync_history[0], sync_value};
            end

            case (state)
                SCAN_START: begin
                    delay_loadn <= 1'b0;
                    tap         <= '0;
                    scan_tap    <= '0;
                    slips_pending <= '0;
                    best_valid  <= 1'b0;
                    run_good    <= 1'b0;
                    word_lock   <= 1'b0;
                    orbit_lock  <= 1'b0;
                    state       <= SCAN_MOVE;
                end

                // step the tap, and the slip after a scan, one step at a time
                SCAN_MOVE, SET_MOVE: begin
                    if (slips_pending != 4'd0 && !slip_step) begin
                        slip_step     <= 1'b1;
                        slips_pending <= slips_pending - 4'd1;
                        slip          <= (slip == 4'(WORD_W - 1)) ? 4'd0 : slip + 4'd1;
                    end

                    if (move_high) begin
                        move_high <= 1'b0;
                        tap       <= tap + 7'd1;
                    end else if (!tap_reached) begin
                        // hold MOVE until LOADN has been high for a cycle
                        move_high <= delay_loadn;
                    end else if (slips_pending == 4'd0) begin
                        settle_count <= '0;
                        prime        <= 1'b1;
                        good_run     <= '0;
                        if (state == SCAN_MOVE)
                            state <= SCAN_SETTLE;
                        else
                            state <= SEARCH;
                    end
                end

                SCAN_SETTLE: begin
                    if (word_valid) begin
                        settle_count <= settle_count + 2'd1;
                        if (settle_count == 2'(SETTLE_WORDS - 1)) begin
                            dwell_count <= dwell;
                            state       <= SCAN_DWELL;
                        end
                    end
                end

                // check every bit position for the sync pattern
                SCAN_DWELL: begin
                    if (word_valid) begin
                        prime       <= 1'b0;
                        dwell_count <= dwell_count - 16'd1;
                        for (int i = 0; i < POSITIONS; i++) begin
                            if (prime)
                                position_bad[i] <= 1'b0;
                            else if (sync_error(word[i], position_ones[i]))
                                position_bad[i] <= 1'b1;
                            position_ones[i] <= prime ? {1'b0, word[i]} : sync_ones(word[i], position_ones[i]);
                        end
                        if (dwell_count == 16'd1)
                            state <= SCAN_RUN;
                    end
                end

                // follow the run of good taps
                SCAN_RUN: begin
                    run_good  <= any_clean;
                    scan_next <= {1'b0, scan_tap} + {1'b0, step};
                    if (run_restart) begin
                        run_start    <= scan_tap[6:0];
                        run_position <= first_clean;
                        run_length   <= '0;
                        run_centre   <= scan_tap[6:0];
                    end else begin
                        run_length <= scan_tap[6:0] - run_start;
                        run_centre <= 7'(({1'b0, run_start} + {1'b0, scan_tap[6:0]}) >> 1);
                    end
                    state <= SCAN_BEST;
                end

                SCAN_BEST: begin
                    if (run_good && (!best_valid || run_length > best_length)) begin
                        best_valid    <= 1'b1;
                        best_length   <= run_length;
                        best_centre   <= run_centre;
                        best_position <= run_position;
                    end
                    if (scan_next[8:7] != 2'd0) begin
                        state <= SCAN_DONE;
                    end else begin
                        scan_tap <= scan_next[7:0];
                        state    <= SCAN_MOVE;
                    end
                end

                // Centre the tap in the widest eye. Its sync bit sits at word
                // bit best_position, which takes that many slips plus one.
                SCAN_DONE: begin
                    if (best_valid) begin
                        delay_loadn   <= 1'b0;
                        tap           <= '0;
                        tap_target    <= best_centre;
                        slip          <= '0;
                        slips_pending <= (best_position == 4'(WORD_W - 1)) ? 4'd0 : best_position + 4'd1;
                        slips_tried   <= '0;
                        state         <= SET_MOVE;
                    end else begin
                        state <= SCAN_START;
                    end
                end

                // look for 32 clean sync bits in a row
                SEARCH: begin
                    if (word_valid) begin
                        if (settle_count != 2'(SETTLE_WORDS)) begin
                            settle_count <= settle_count + 2'd1;
                        end else if (prime) begin
                            prime     <= 1'b0;
                            lock_ones <= {1'b0, sync_value};
                        end else if (lock_error) begin
                            good_run     <= '0;
                            settle_count <= '0;
                            prime        <= 1'b1;
                            slip_step    <= 1'b1;
                            slip         <= (slip == 4'(WORD_W - 1)) ? 4'd0 : slip + 4'd1;
                            slips_tried  <= slips_tried + 5'd1;
                            if (slips_tried == 5'(SEARCH_SLIPS - 1))
                                state <= SCAN_START;
                        end else begin
                            lock_ones <= sync_ones(sync_value, lock_ones);
                            good_run  <= good_run + 6'd1;
                            if (good_run == 6'(LOCK_WORDS - 1)) begin
                                word_lock     <= 1'b1;
                                orbit_lock    <= 1'b0;
                                orbit_wraps   <= '0;
                                window_active <= 1'b0;
                                state         <= LOCKED;
                            end
                        end
                    end
                end

                LOCKED: begin
                    if (word_valid) begin
                        lock_ones <= sync_ones(sync_value, lock_ones);

                        // drop the lock on four errors within 256 words
                        if (window_active) begin
                            window_count <= window_count + 8'd1;
                            if (window_count == 8'(ERROR_WINDOW - 1))
                                window_active <= 1'b0;
                        end
                        if (lock_error) begin
                            if (!window_active) begin
                                window_active <= 1'b1;
                                window_count  <= '0;
                                window_errors <= 2'd1;
                            end else begin
                                window_errors <= window_errors + 2'd1;
                                if (window_errors == 2'(ERROR_LIMIT - 1))
                                    state <= SCAN_START;
                            end
                        end

                        // find and follow the orbit marker
                        if (!orbit_lock) begin
                            if (bx_last)
                                orbit_wraps <= orbit_wraps + 2'd1;
                            if (marker) begin
                                orbit_lock <= 1'b1;
                                bx         <= '0;
                                bx_last    <= 1'b0;
                            end else if (orbit_wraps == 2'd2) begin
                                // No marker in more than an orbit: the lane has
                                // locked to a data bit that alternates, so move on.
                                word_lock    <= 1'b0;
                                settle_count <= '0;
                                prime        <= 1'b1;
                                good_run     <= '0;
                                slip_step    <= 1'b1;
                                slip         <= (slip == 4'(WORD_W - 1)) ? 4'd0 : slip + 4'd1;
                                slips_tried  <= slips_tried + 5'd1;
                                if (slips_tried == 5'(SEARCH_SLIPS - 1))
                                    state <= SCAN_START;
                                else
                                    state <= SEARCH;
                            end
                        end else if (marker != bx_last) begin
                            orbit_lock   <= 1'b0;
                            orbit_wraps  <= '0;
                            marker_error <= 1'b1;
                        end
                    end
                end

                default: state <= SCAN_START;
            endcase
        end
    end

    // buffer write for the word just checked
    logic found;
    assign found = state == LOCKED && !orbit_lock && marker;

    assign out_valid      = word_valid;
    assign out_word       = word[12:0];
    assign out_bx         = found ? 8'd0 : bx_next[7:0];
    assign out_orbit_lock = found || (state == LOCKED && orbit_lock && marker == bx_last);

    assign delay_move      = move_high;
    assign delay_direction = 1'b0;

endmodule
