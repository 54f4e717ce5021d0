// Link eye scan

module otf_eye_scan (
    input  logic         clk,
    input  logic         rst,

    // settings from engine_clk, quasi-static
    input  logic [7:0]   eye_step,
    input  logic [15:0]  eye_dwell,

    // lane j in [j] and [14j +: 14]
    input  logic [7:0]   word_valid,
    input  logic [111:0] words,
    input  logic [7:0]   word_lock,
    input  logic [7:0]   search,

    // lane controls
    output logic [7:0]   delay_loadn,
    output logic [7:0]   delay_move,
    output logic [7:0]   slip_step,
    output logic [7:0]   lock,

    // lane status: lane j in [7j +: 7] and [4j +: 4]
    output logic [55:0]  tap,
    output logic [31:0]  slip
);

    import otf_pkg::LANES;
    import otf_pkg::WORD_W;

    localparam int POSITIONS    = WORD_W;
    localparam int SETTLE_WORDS = 3;
    localparam int SEARCH_SLIPS = 2 * WORD_W;

    typedef enum logic [3:0] {
        PICK,
        TAKE,
        SCAN_START,
        SCAN_MOVE,
        SCAN_SETTLE,
        SCAN_DWELL,
        SCAN_WAIT,
        SCAN_RUN,
        SCAN_BEST,
        SCAN_DONE,
        SET_MOVE,
        SEARCH
    } state_t;

    function automatic logic sync_error(input logic value, input logic [1:0] ones);
        return value ? (ones == 2'd3) : (ones == 2'd0);
    endfunction

    function automatic logic [1:0] sync_ones(input logic value, input logic [1:0] ones);
        if (!value)
            return 2'd0;
        return (ones == 2'd3) ? 2'd3 : ones + 2'd1;
    endfunction

    // Synchronize the settings, with a step of at least 1 and a dwell of at
    // least 2 words. The registers are kept, or synthesis merges those of
    // the two links on one word clock and drives both links from one place.
    // The limits are applied after the second flop, so that the first one
    // drives nothing but the second.
    // A third register between the synchronizer and the limits lets the
    // synchronizer sit where the placer puts it, away from the scan.
    (* async_reg = "true", keep *) logic [7:0]  step_meta,  step_sync;
    (* async_reg = "true", keep *) logic [15:0] dwell_meta, dwell_sync;
    logic [7:0]  step_held;
    logic [15:0] dwell_held;
    logic [7:0]  step;
    logic [15:0] dwell;

    (* keep *)
    always_ff @(posedge clk) begin
        step_meta  <= eye_step;
        step_sync  <= step_meta;
        step_held  <= step_sync;
        step       <= (step_held == 8'd0) ? 8'd1 : step_held;
        dwell_meta <= eye_dwell;
        dwell_sync <= dwell_meta;
        dwell_held <= dwell_sync;
        dwell      <= (dwell_held < 16'd2) ? 16'd2 : dwell_held;
    end

    // Take the word and the flags of the lane at select
    logic [2:0]  select;
    logic        lane_valid;
    logic [13:0] lane_word;
    logic        lane_request;
    logic        lane_search;
    logic [3:0]  lane_slip;

    always_ff @(posedge clk) begin
        lane_word    <= words[14*select +: 14];
        lane_request <= !word_lock[select];
        lane_search  <= search[select];
        lane_slip    <= slip[4*select +: 4];
        if (rst)
            lane_valid <= 1'b0;
        else
            lane_valid <= word_valid[select];
    end

    // Scan state
    (* fsm_encoding = "one-hot" *)
    state_t      state;
    logic        swept;
    logic        loadn;
    logic        move_high;
    logic        slip_pulse;
    logic        lock_pulse;

    logic        sweep;
    logic [6:0]  tap_count;
    logic [6:0]  moves_left;
    logic [3:0]  slip_count;
    logic [3:0]  slips_pending;
    logic [4:0]  slips_tried;
    logic [1:0]  settle_count;
    logic        prime;
    logic [15:0] dwell_count;
    logic        dwell_last;
    logic [5:0]  good_run;
    logic [1:0]  lock_ones;
    logic [7:0]  scan_tap;
    logic [8:0]  scan_next;

    // run of good taps, and the best run so far
    logic        run_good;
    logic [6:0]  run_start;
    logic [3:0]  run_position;
    logic [6:0]  run_length;
    // the run's span up to this tap, formed in SCAN_WAIT, when the tap and
    // the run's start are both steady
    logic [6:0]  run_span;
    // Compare the run with the best one a cycle ahead, since the best stays
    // unchanged from SCAN_RUN to SCAN_BEST
    logic        run_longer;
    logic [6:0]  run_centre;
    logic        best_valid;
    logic [6:0]  best_length;
    logic [6:0]  best_centre;
    logic [3:0]  best_position;

    // per bit position results, registered a cycle ahead of SCAN_RUN
    logic [POSITIONS-1:0] position_bad;
    logic                 any_clean;
    logic                 run_clean;
    logic [3:0]           first_clean;

    logic lock_error;
    logic tap_reached;
    logic slips_done;

    assign lock_error  = sync_error(lane_word[13], lock_ones);
    assign tap_reached = moves_left == 7'd0;
    assign slips_done  = slips_pending == 4'd0;

    // Step the state. Only the state and the pulses to the lanes are reset.
    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= PICK;
            select     <= '0;
            swept      <= 1'b0;
            loadn      <= 1'b0;
            move_high  <= 1'b0;
            slip_pulse <= 1'b0;
            lock_pulse <= 1'b0;
        end else begin
            loadn      <= 1'b1;
            slip_pulse <= 1'b0;
            lock_pulse <= 1'b0;

            case (state)
                // Visit the lanes in turn and serve the first that has no
                // word lock. A lane that has just been served is passed over,
                // and the flags of a lane are taken a cycle after its select.
                PICK: begin
                    if (swept) begin
                        select <= select + 3'd1;
                        swept  <= 1'b0;
                    end else begin
                        state <= TAKE;
                    end
                end

                TAKE: begin
                    if (!lane_request) begin
                        select <= select + 3'd1;
                        state  <= PICK;
                    end else if (lane_search) begin
                        state <= SET_MOVE;
                    end else begin
                        state <= SCAN_START;
                    end
                end

                SCAN_START: begin
                    loadn <= 1'b0;
                    swept <= 1'b1;
                    state <= SCAN_MOVE;
                end

                // step the tap, and the slip after a scan, one step at a time
                SCAN_MOVE, SET_MOVE: begin
                    if (!slips_done && !slip_pulse)
                        slip_pulse <= 1'b1;

                    if (move_high)
                        move_high <= 1'b0;
                    else if (!tap_reached)
                        // hold MOVE until LOADN has been high for a cycle
                        move_high <= loadn;
                    else if (slips_done && state == SCAN_MOVE)
                        state <= SCAN_SETTLE;
                    else if (slips_done)
                        state <= SEARCH;
                end

                SCAN_SETTLE: begin
                    if (lane_valid && settle_count == 2'(SETTLE_WORDS - 1))
                        state <= SCAN_DWELL;
                end

                SCAN_DWELL: begin
                    if (lane_valid && dwell_last)
                        state <= SCAN_WAIT;
                end

                // wait for the checks of the last word
                SCAN_WAIT: begin
                    if (settle_count == 2'd1)
                        state <= SCAN_RUN;
                end

                SCAN_RUN: begin
                    state <= SCAN_BEST;
                end

                SCAN_BEST: begin
                    if (scan_next[8:7] != 2'd0)
                        state <= SCAN_DONE;
                    else
                        state <= SCAN_MOVE;
                end

                // A lane without an eye gives up its turn.
                SCAN_DONE: begin
                    if (best_valid) begin
                        loadn <= 1'b0;
                        state <= SET_MOVE;
                    end else begin
                        state <= PICK;
                    end
                end

                // Look for 32 clean sync bits in a row. A lane that finds
                // none at any slip is swept if it came for a search alone,
                // and otherwise gives up its turn.
                SEARCH: begin
                    if (good_run[5]) begin
                        lock_pulse <= 1'b1;
                        swept      <= 1'b1;
                        state      <= PICK;
                    end else if (lane_valid && settle_count == 2'(SETTLE_WORDS) && !prime && lock_error) begin
                        if (slips_tried != 5'(SEARCH_SLIPS - 1))
                            slip_pulse <= 1'b1;
                        else if (swept)
                            state <= PICK;
                        else
                            state <= SCAN_START;
                    end
                end

                default: state <= PICK;
            endcase
        end
    end

    // Count taps, slips and words of the scan
    always_ff @(posedge clk) begin
        case (state)
            TAKE: begin
                sweep         <= !lane_search;
                slip_count    <= lane_slip;
                slips_tried   <= '0;
                moves_left    <= '0;
                slips_pending <= 4'd1;
            end

            SCAN_START: begin
                sweep         <= 1'b1;
                tap_count     <= '0;
                moves_left    <= '0;
                scan_tap      <= '0;
                slips_pending <= '0;
                best_valid    <= 1'b0;
                run_good      <= 1'b0;
            end

            SCAN_MOVE, SET_MOVE: begin
                if (!slips_done && !slip_pulse) begin
                    slips_pending <= slips_pending - 4'd1;
                    slip_count    <= (slip_count == 4'(WORD_W - 1)) ? 4'd0 : slip_count + 4'd1;
                end
                if (move_high) begin
                    tap_count  <= tap_count + 7'd1;
                    moves_left <= moves_left - 7'd1;
                end
                settle_count <= '0;
                prime        <= 1'b1;
                good_run     <= '0;
            end

            SCAN_SETTLE: begin
                if (lane_valid)
                    settle_count <= settle_count + 2'd1;
                dwell_count <= dwell;
                dwell_last  <= 1'b0;
            end

            SCAN_DWELL: begin
                if (lane_valid) begin
                    prime       <= 1'b0;
                    dwell_count <= dwell_count - 16'd1;
                    dwell_last  <= dwell_count == 16'd2;
                end
                settle_count <= '0;
            end

            SCAN_WAIT: begin
                settle_count <= settle_count + 2'd1;
                run_span     <= scan_tap[6:0] - run_start;
            end

            // Follow the run of good taps. It goes on while its position
            // stays clean, otherwise a new run starts at the lowest clean
            // position.
            SCAN_RUN: begin
                run_good  <= any_clean;
                scan_next <= {1'b0, scan_tap} + {1'b0, step};
                if (run_good && run_clean) begin
                    run_length <= run_span;
                    run_longer <= !best_valid || run_span > best_length;
                    run_centre <= 7'(({1'b0, run_start} + {1'b0, scan_tap[6:0]}) >> 1);
                end else begin
                    run_start    <= scan_tap[6:0];
                    run_position <= first_clean;
                    run_length   <= '0;
                    run_longer   <= !best_valid;
                    run_centre   <= scan_tap[6:0];
                end
            end

            SCAN_BEST: begin
                if (run_good && run_longer) begin
                    best_valid    <= 1'b1;
                    best_length   <= run_length;
                    best_centre   <= run_centre;
                    best_position <= run_position;
                end
                scan_tap   <= scan_next[7:0];
                moves_left <= step[6:0];
            end

            // Centre the tap in the widest eye. Its sync bit sits at word
            // bit best_position, and every slip moves it up one bit.
            SCAN_DONE: begin
                tap_count     <= '0;
                moves_left    <= best_centre;
                slip_count    <= '0;
                slips_pending <= 4'(WORD_W - 1) - best_position;
                slips_tried   <= '0;
            end

            SEARCH: begin
                if (lane_valid) begin
                    if (settle_count != 2'(SETTLE_WORDS)) begin
                        settle_count <= settle_count + 2'd1;
                    end else if (prime) begin
                        prime     <= 1'b0;
                        lock_ones <= {1'b0, lane_word[13]};
                    end else if (lock_error) begin
                        good_run     <= '0;
                        settle_count <= '0;
                        prime        <= 1'b1;
                        slips_tried  <= slips_tried + 5'd1;
                        if (slips_tried != 5'(SEARCH_SLIPS - 1))
                            slip_count <= (slip_count == 4'(WORD_W - 1)) ? 4'd0 : slip_count + 4'd1;
                    end else begin
                        lock_ones <= sync_ones(lane_word[13], lock_ones);
                        good_run  <= good_run + 6'd1;
                    end
                end
            end

            default: ;
        endcase
    end

    // Check every bit position of the dwell words for the sync pattern, a
    // cycle behind the scan state
    logic                 check;
    logic                 check_prime;
    logic [13:0]          check_word;
    logic [1:0]           position_ones [POSITIONS];
    logic [POSITIONS-1:0] clean;

    always_ff @(posedge clk) begin
        check       <= lane_valid && state == SCAN_DWELL;
        check_prime <= prime;
        check_word  <= lane_word;
        if (check)
            for (int i = 0; i < POSITIONS; i++) begin
                position_bad[i]  <= !check_prime && (position_bad[i] || sync_error(check_word[i], position_ones[i]));
                position_ones[i] <= check_prime ? {1'b0, check_word[i]} : sync_ones(check_word[i], position_ones[i]);
            end
    end

    assign clean = ~position_bad;

    always_ff @(posedge clk) begin
        any_clean   <= |clean;
        run_clean   <= clean[run_position];
        first_clean <= '0;
        for (int i = POSITIONS - 1; i >= 0; i--)
            if (clean[i])
                first_clean <= 4'(i);
    end

    // Drive the lane in service, and record its tap and slip. Both run a
    // cycle behind the scan state, so that they still see the lane's select
    // in the cycle after the scan moves on.
    logic busy;
    logic sweep_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_loadn <= '0;
            delay_move  <= '0;
            slip_step   <= '0;
            lock        <= '0;
            busy        <= 1'b0;
            sweep_busy  <= 1'b0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                delay_loadn[lane] <= loadn || select != 3'(lane);
                delay_move[lane]  <= move_high && select == 3'(lane);
                slip_step[lane]   <= slip_pulse && select == 3'(lane);
                lock[lane]        <= lock_pulse && select == 3'(lane);
            end
            busy       <= state != PICK && state != TAKE;
            sweep_busy <= state != PICK && state != TAKE && sweep;
        end
    end

    logic [2:0] status_select;

    always_ff @(posedge clk)
        status_select <= select;

    always_ff @(posedge clk) begin
        if (rst) begin
            tap  <= '0;
            slip <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (sweep_busy && status_select == 3'(lane))
                    tap[7*lane +: 7] <= tap_count;
                if (busy && status_select == 3'(lane))
                    slip[4*lane +: 4] <= slip_count;
            end
        end
    end

endmodule
