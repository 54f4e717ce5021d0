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
    output logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data,

    // lane status on word_clk
    output logic [55:0]  tap,
    output logic [31:0]  slip,
    output logic [7:0]   word_lock,
    output logic [7:0]   orbit_lock,
    output logic [15:0]  marker_errors
);

    import otf_pkg::LANES;
    import otf_pkg::LANE_ENTRY_W;

    // Copy the link reset for the eye scan and the link's own counters
    logic link_rst;

    (* keep *)
    always_ff @(posedge word_clk)
        link_rst <= rst;

    // Mask the buffer's lock bits while the link is in reset, and until every
    // lane has written all 16 entries after it. The word clock stops with the
    // reset when its PLL loses lock, so no clock edge can clear the entries
    // then, and an entry from before the reset would pass the engine's tag
    // check again whenever the engine's BX comes round to it.
    logic [7:0] flush_count;
    logic       readable;

    always_ff @(posedge word_clk)
        if (link_rst)
            flush_count <= '0;
        else if (!flush_count[7])
            flush_count <= flush_count + 8'd1;

    assign readable = flush_count[7] && !rst;

    // Lanes
    logic [7:0]   slip_step;
    logic [7:0]   lock;
    logic [7:0]   word_valid;
    logic [111:0] words;
    logic [7:0]   search;
    logic [7:0]   marker_error;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic        out_valid;
        logic [12:0] out_word;
        logic [11:0] out_bx;
        logic        out_orbit_lock;
        logic        lane_rst;

        // One copy of the link reset per lane, so that no single flop drives
        // the reset of all eight lanes across the link's region. Every copy is
        // kept, or synthesis would merge them back into one.
        (* keep *)
        always_ff @(posedge word_clk)
            lane_rst <= rst;

        otf_link_lane u_lane (
            .clk            (word_clk),
            .rst            (lane_rst),
            .q              (lane_q[4*lane +: 4]),
            .slip_step      (slip_step[lane]),
            .lock           (lock[lane]),
            .word_valid     (word_valid[lane]),
            .word           (words[14*lane +: 14]),
            .word_lock      (word_lock[lane]),
            .search         (search[lane]),
            .out_valid      (out_valid),
            .out_word       (out_word),
            .out_bx         (out_bx),
            .out_orbit_lock (out_orbit_lock),
            .orbit_lock     (orbit_lock[lane]),
            .marker_error   (marker_error[lane])
        );

        // Register the write one word clock ahead of the buffer, so that the
        // sync checks and the BX tag of a word never share a cycle with the
        // write decode.
        logic        write_valid;
        logic [12:0] write_word;
        logic [11:0] write_bx;
        logic        write_lock;

        always_ff @(posedge word_clk)
            if (lane_rst)
                write_valid <= 1'b0;
            else
                write_valid <= out_valid;

        always_ff @(posedge word_clk) begin
            write_word <= out_word;
            write_bx   <= out_bx;
            write_lock <= out_orbit_lock;
        end

        // Link buffer in distributed RAM
        logic [LANE_ENTRY_W-1:0] entries [16];
        logic [LANE_ENTRY_W-1:0] entry;

        always_ff @(posedge word_clk)
            if (write_valid)
                entries[write_bx[3:0]] <= {write_lock, write_bx[11:4], write_word};

        assign entry = entries[rd_addr];
        assign rd_data[LANE_ENTRY_W*lane +: LANE_ENTRY_W] = {entry[LANE_ENTRY_W-1] && readable, entry[LANE_ENTRY_W-2:0]};
    end

    // Eye scan, one lane at a time
    otf_eye_scan u_scan (
        .clk         (word_clk),
        .rst         (link_rst),
        .eye_step    (eye_step),
        .eye_dwell   (eye_dwell),
        .word_valid  (word_valid),
        .words       (words),
        .word_lock   (word_lock),
        .search      (search),
        .delay_loadn (delay_loadn),
        .delay_move  (delay_move),
        .slip_step   (slip_step),
        .lock        (lock),
        .tap         (tap),
        .slip        (slip)
    );

    assign delay_direction = '0;

    // count marker disagreements
    always_ff @(posedge word_clk)
        if (link_rst)
            marker_errors <= '0;
        else if (|marker_error && marker_errors != 16'hFFFF)
            marker_errors <= marker_errors + 16'd1;

endmodule
