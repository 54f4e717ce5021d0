// Link receiver fabric

module otf_link_rx_core (
    input  logic         word_clk,
    input  logic         rst,

    // IDDRX2F samples, lane i in [4i +: 4], Q0 in the low bit
    input  logic [31:0]  lane_q,

    // DELAYF control per lane
    output logic [7:0]   delay_loadn,
    output logic [7:0]   delay_move,
    output logic [7:0]   delay_direction,

    // eye-scan settings from engine_clk, quasi-static
    input  logic [7:0]   eye_step,
    input  logic [15:0]  eye_dwell,

    // link buffer read, asynchronous, engine_clk side
    input  logic [3:0]   rd_addr,
    output logic [143:0] rd_data,

    // lane status on word_clk
    output logic [55:0]  tap,
    output logic [31:0]  slip,
    output logic [7:0]   word_lock,
    output logic [7:0]   orbit_lock,
    output logic [15:0]  marker_errors
);

    import otf_pkg::LANES;
    import otf_pkg::LANE_ENTRY_W;

    // Synchronize the eye-scan settings, with a step of at least 1 and a
    // dwell of at least 2 words. The registers are kept, or synthesis merges
    // those of the two links on one word clock and drives both links' lanes
    // from one place.
    logic [7:0]  eye_step_meta,  eye_step_sync;
    logic [15:0] eye_dwell_meta, eye_dwell_sync;

    (* keep *)
    always_ff @(posedge word_clk) begin
        eye_step_meta  <= eye_step;
        eye_step_sync  <= (eye_step_meta == 8'd0) ? 8'd1 : eye_step_meta;
        eye_dwell_meta <= eye_dwell;
        eye_dwell_sync <= (eye_dwell_meta < 16'd2) ? 16'd2 : eye_dwell_meta;
    end

    logic [7:0] marker_error;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic        out_valid;
        logic [12:0] out_word;
        logic [7:0]  out_bx;
        logic        out_orbit_lock;
        logic        lane_rst;

        // One copy of the link reset per lane, asserted at once and released
        // on the word clock, so that no single flop drives the reset of all
        // eight lanes across the link's region. Every copy is kept, or
        // synthesis would merge them back into one.
        (* keep *)
        always_ff @(posedge word_clk or posedge rst)
            if (rst)
                lane_rst <= 1'b1;
            else
                lane_rst <= 1'b0;

        otf_link_lane u_lane (
            .clk             (word_clk),
            .rst             (lane_rst),
            .q               (lane_q[4*lane +: 4]),
            .eye_step        (eye_step_sync),
            .eye_dwell       (eye_dwell_sync),
            .delay_loadn     (delay_loadn[lane]),
            .delay_move      (delay_move[lane]),
            .delay_direction (delay_direction[lane]),
            .out_valid       (out_valid),
            .out_word        (out_word),
            .out_bx          (out_bx),
            .out_orbit_lock  (out_orbit_lock),
            .tap             (tap[7*lane +: 7]),
            .slip            (slip[4*lane +: 4]),
            .word_lock       (word_lock[lane]),
            .orbit_lock      (orbit_lock[lane]),
            .marker_error    (marker_error[lane])
        );

        // Register the write one word clock ahead of the buffer, so that the
        // sync checks and the BX tag of a word never share a cycle with the
        // write decode.
        logic        write_valid;
        logic [12:0] write_word;
        logic [7:0]  write_bx;
        logic        write_lock;

        always_ff @(posedge word_clk or posedge lane_rst)
            if (lane_rst)
                write_valid <= 1'b0;
            else
                write_valid <= out_valid;

        always_ff @(posedge word_clk) begin
            write_word <= out_word;
            write_bx   <= out_bx;
            write_lock <= out_orbit_lock;
        end

        // Link buffer. The tag and word sit in distributed RAM; the lock bit
        // of every entry is a flop so that a link reset clears it at once.
        logic [16:0] entries [16];
        logic [15:0] entry_locked;

        always_ff @(posedge word_clk)
            if (write_valid)
                entries[write_bx[3:0]] <= {write_bx[7:4], write_word};

        always_ff @(posedge word_clk or posedge lane_rst)
            if (lane_rst)
                entry_locked <= '0;
            else if (write_valid)
                entry_locked[write_bx[3:0]] <= write_lock;

        assign rd_data[LANE_ENTRY_W*lane +: LANE_ENTRY_W] = {entry_locked[rd_addr], entries[rd_addr]};
    end

    // count marker disagreements
    always_ff @(posedge word_clk or posedge rst)
        if (rst)
            marker_errors <= '0;
        else if (|marker_error && marker_errors != 16'hFFFF)
            marker_errors <= marker_errors + 16'd1;

endmodule
