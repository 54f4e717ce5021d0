// Receive lane aligner

module otf_link_lane (
    input  logic        clk,
    input  logic        rst,

    // IDDRX2F samples, q[0] earliest
    input  logic [3:0]  q,

    // eye scan
    input  logic        slip_step,
    input  logic        lock,
    output logic        word_valid,
    output logic [13:0] word,
    output logic        word_lock,
    output logic        search,

    // buffer write, one word per crossing
    output logic        out_valid,
    output logic [12:0] out_word,
    output logic [11:0] out_bx,
    output logic        out_orbit_lock,

    // status
    output logic        orbit_lock,
    output logic        marker_error
);

    import otf_pkg::ORBIT;

    localparam int ERROR_WINDOW = 256;
    localparam int ERROR_LIMIT  = 4;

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

    // Slip. Every slip moves the word boundary one bit later in the stream,
    // so the sync bit moves up one word bit. The stream delay steps down from
    // 3 to 0 bits, and the step from 0 back to 3 also holds the gearbox phase
    // for one cycle, which is four bits. A step up instead would move the
    // boundary by seven bits at the wrap, so the delay never counts up.
    logic [1:0] bit_delay;
    logic       hold_phase;
    logic [2:0] previous;
    logic [6:0] recent;
    logic [3:0] slipped;

    assign recent  = {previous, q[0], q[1], q[2], q[3]};
    assign slipped = recent[{1'b0, bit_delay} +: 4];

    always_ff @(posedge clk)
        previous <= {q[1], q[2], q[3]};

    always_ff @(posedge clk) begin
        if (rst) begin
            bit_delay  <= '0;
            hold_phase <= 1'b0;
        end else begin
            hold_phase <= slip_step && bit_delay == 2'd0;
            if (slip_step)
                bit_delay <= bit_delay - 2'd1;
        end
    end

    // 4-to-14 gearbox, two words every seven cycles
    logic [2:0]  phase;
    logic [11:0] gathered;
    logic [15:0] gathered_next;

    assign gathered_next = {gathered, slipped};

    always_ff @(posedge clk) begin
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
    logic       marker;
    logic [1:0] sync_history;

    always_ff @(posedge clk) begin
        gathered <= gathered_next[11:0];
        if (phase == 3'd3) begin
            word   <= gathered_next[15:2];
            marker <= gathered_next[15] && sync_history[0] && !sync_history[1];
        end else if (phase == 3'd6) begin
            word   <= gathered_next[13:0];
            marker <= gathered_next[13] && sync_history[0] && !sync_history[1];
        end
        if (word_valid)
            sync_history <= {sync_history[0], word[13]};
    end

    // Count crossings, locked or not. bx_last marks bx = ORBIT - 1 from a
    // register, so that the orbit wrap never waits for the counter's carry
    // chain and compare.
    logic [11:0] bx;
    logic        bx_last;
    logic [11:0] bx_next;
    logic        found;

    assign bx_next = bx_last ? 12'd0 : bx + 12'd1;
    assign found   = word_lock && !orbit_lock && marker;

    always_ff @(posedge clk) begin
        if (rst) begin
            bx      <= '0;
            bx_last <= 1'b0;
        end else if (word_valid) begin
            bx      <= found ? 12'd0 : bx_next;
            bx_last <= !found && !bx_last && bx + 12'd1 == 12'(ORBIT - 1);
        end
    end

    // Follow the sync bit from reset on, so that it is known at word lock
    logic [1:0] lock_ones;
    logic       lock_error;

    assign lock_error = sync_error(word[13], lock_ones);

    always_ff @(posedge clk)
        if (rst)
            lock_ones <= '0;
        else if (word_valid)
            lock_ones <= sync_ones(word[13], lock_ones);

    // Hold word and orbit lock
    logic [7:0] window_count;
    logic       window_active;
    logic [1:0] window_errors;
    logic [1:0] orbit_wraps;

    always_ff @(posedge clk) begin
        if (rst) begin
            word_lock     <= 1'b0;
            search        <= 1'b0;
            orbit_lock    <= 1'b0;
            orbit_wraps   <= '0;
            window_active <= 1'b0;
            marker_error  <= 1'b0;
        end else begin
            marker_error <= 1'b0;

            if (lock) begin
                word_lock     <= 1'b1;
                search        <= 1'b0;
                orbit_lock    <= 1'b0;
                orbit_wraps   <= '0;
                window_active <= 1'b0;
            end else if (word_lock && word_valid) begin
                // find and follow the orbit marker
                if (!orbit_lock) begin
                    if (bx_last)
                        orbit_wraps <= orbit_wraps + 2'd1;
                    if (marker) begin
                        orbit_lock <= 1'b1;
                    end else if (orbit_wraps == 2'd2) begin
                        // No marker in more than an orbit, so the lane has
                        // locked to a data bit that alternates. Ask the eye
                        // scan for the next slip instead of a new sweep.
                        word_lock <= 1'b0;
                        search    <= 1'b1;
                    end
                end else if (marker != bx_last) begin
                    orbit_lock   <= 1'b0;
                    orbit_wraps  <= '0;
                    marker_error <= 1'b1;
                end

                // Drop the lock on four errors within 256 words. This comes
                // last, so that it overrides the marker search.
                if (window_active && window_count == 8'(ERROR_WINDOW - 1))
                    window_active <= 1'b0;
                if (lock_error && !window_active) begin
                    window_active <= 1'b1;
                end else if (lock_error && window_errors == 2'(ERROR_LIMIT - 1)) begin
                    word_lock  <= 1'b0;
                    search     <= 1'b0;
                    orbit_lock <= 1'b0;
                end
            end
        end
    end

    // Count the words and errors of the error window
    always_ff @(posedge clk)
        if (word_lock && word_valid) begin
            if (lock_error && !window_active) begin
                window_count  <= '0;
                window_errors <= 2'd1;
            end else begin
                if (window_active)
                    window_count <= window_count + 8'd1;
                if (lock_error)
                    window_errors <= window_errors + 2'd1;
            end
        end

    // Write the word just checked
    assign out_valid      = word_valid;
    assign out_word       = word[12:0];
    assign out_bx         = found ? 12'd0 : bx_next;
    assign out_orbit_lock = found || (word_lock && orbit_lock && marker == bx_last);

endmodule
