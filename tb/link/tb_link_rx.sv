// Link receiver testbench
`timescale 1ps/1ps

module tb_link_rx #(
    parameter int EYE_STEP  = 4,
    parameter int EYE_DWELL = 16
);

    import otf_pkg::*;

    localparam int  BIT_PS      = 1786;
    localparam int  CROSSING_PS = WORD_W * BIT_PS;
    localparam int  ENGINE_PS   = 8335;
    localparam int  START_PS    = 200_000;
    localparam int  D           = 4;
    localparam int  LANE_SCAN   = (128 + EYE_STEP - 1) / EYE_STEP * (EYE_DWELL + 5) + 190;
    localparam int  LINK_SCAN   = LANES * LANE_SCAN;
    localparam int  MARKER_AT   = LINK_SCAN + 200;
    localparam int  FIRST_BX    = (ORBIT - MARKER_AT % ORBIT) % ORBIT;
    localparam int  SYNC_LANE   = 3;
    localparam int  SYNC_AT     = MARKER_AT + 100;
    localparam int  RESET_AT    = SYNC_AT + LANE_SCAN + 300;
    localparam int  RESET_LEN   = 40;
    localparam int  RELOCK_AT   = MARKER_AT + ORBIT * ((RESET_AT + RESET_LEN + LINK_SCAN - MARKER_AT + ORBIT - 1) / ORBIT);
    localparam int  CROSSINGS   = RELOCK_AT + 200;
    localparam int  CORRUPT_AT  = MARKER_AT + 200;
    localparam int  MIN_MARGIN  = 650;
    localparam int  LINKS_TB    = 3;

    // Link 2 has a data bit in one lane that alternates like the sync bit,
    // and the sync bit of that lane is broken until the lane has been
    // scanned. The lane locks to the data bit and has to slip on for want of
    // a marker.
    localparam int  ALT_LANE    = 5;
    localparam int  ALT_BIT     = 13 * ALT_LANE + 6;
    localparam int  ALT_UNTIL   = (ALT_LANE + 1) * LANE_SCAN + 100;

    // clocks: word clock is the edge clock divided by two
    logic eclk = 1'b0;
    logic word_clk = 1'b0;
    logic engine_clk = 1'b0;

    always #(BIT_PS) eclk = ~eclk;
    always @(posedge eclk) word_clk <= ~word_clk;
    initial begin
        #(3000);
        forever #(ENGINE_PS / 2) engine_clk = ~engine_clk;
    end

    // per-lane arrival: link offset plus up to two bits of skew
    int arrival_ps [LINKS_TB] = '{7_300, 12_500, 9_900};
    int skew_ps    [LINKS_TB][LANES] = '{
        '{0, 1786, -1786, 3572, -3572, 900, -2700, 2000},
        '{-3000, 450, 3572, -1200, 0, 2680, -640, 1500},
        '{1200, -2400, 600, 0, 3000, -1500, 2200, -800}
    };

    // frames
    logic [95:0]  data      [LINKS_TB][CROSSINGS];
    logic [13:0]  lane_word [LINKS_TB][CROSSINGS][LANES];
    logic [7:0]   lane_in   [LINKS_TB];

    function automatic int bx_of(int n);
        return (FIRST_BX + n) % ORBIT;
    endfunction

    initial begin
        for (int link = 0; link < LINKS_TB; link++)
            for (int n = 0; n < CROSSINGS; n++) begin
                logic [103:0] frame;
                logic [11:0]  bx;
                bx = 12'(bx_of(n));
                data[link][n] = {$urandom, $urandom, $urandom};
                if (link == 2)
                    data[link][n][ALT_BIT] = bx[0];
                frame = {crc8(bx[3:0], data[link][n]), data[link][n]};
                for (int lane = 0; lane < LANES; lane++)
                    lane_word[link][n][lane] = {sync_bit(bx), frame[13*lane +: 13]};
            end
    end

    // serial lanes, most significant bit first
    task automatic drive_lane(int link, int lane);
        #(START_PS + arrival_ps[link] + skew_ps[link][lane]);
        for (int k = 0; k < CROSSINGS * WORD_W; k++) begin
            logic value;
            value = lane_word[link][k / WORD_W][lane][WORD_W - 1 - (k % WORD_W)];
`ifdef PLANT_ERROR
            // unexpected corruption of one data bit on link 1
            if (link == 1 && lane == 2 && k / WORD_W == CORRUPT_AT + 40 && k % WORD_W == 5)
                value = ~value;
`endif
            if (link == 1 && lane == 2 && k / WORD_W == CORRUPT_AT && k % WORD_W == 5)
                value = ~value;
            if (link == 2 && lane == ALT_LANE && k % WORD_W == 0 && k / WORD_W < ALT_UNTIL
                    && (k / WORD_W) % 4 == 0)
                value = ~value;
            // four sync errors on one lane of link 0
            if (link == 0 && lane == SYNC_LANE && k % WORD_W == 0 && k / WORD_W >= SYNC_AT
                    && k / WORD_W < SYNC_AT + 8 && (k / WORD_W) % 2 == 0)
                value = ~value;
            lane_in[link][lane] = value;
            #(BIT_PS);
        end
    endtask

    for (genvar link = 0; link < LINKS_TB; link++) begin : g_drive_link
        for (genvar lane = 0; lane < LANES; lane++) begin : g_drive_lane
            initial begin
                lane_in[link][lane] = 1'b0;
                drive_lane(link, lane);
            end
        end
    end

    // devices
    logic         rst [LINKS_TB];
    logic [3:0]   rd_addr;
    logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data [LINKS_TB];
    logic [55:0]  tap [LINKS_TB];
    logic [31:0]  slip [LINKS_TB];
    logic [7:0]   word_lock [LINKS_TB];
    logic [7:0]   orbit_lock [LINKS_TB];
    logic [15:0]  marker_errors [LINKS_TB];

    logic         read;
    logic [11:0]  read_bx;
    logic         out_valid [LINKS_TB];
    logic [11:0]  out_bx [LINKS_TB];
    logic [95:0]  stubs [LINKS_TB];
    logic         link_ok [LINKS_TB];
    logic         crc_error [LINKS_TB];
    logic         tag_error [LINKS_TB];
    logic         locked [LINKS_TB];
    logic         check_rst = 1'b1;

    for (genvar link = 0; link < LINKS_TB; link++) begin : g_link
        otf_link_rx #(.LINK(link)) u_rx (
            .eclk          (eclk),
            .word_clk      (word_clk),
            .rst           (rst[link]),
            .lane_in       (lane_in[link]),
            .eye_step      (8'(EYE_STEP)),
            .eye_dwell     (16'(EYE_DWELL)),
            .rd_addr       (rd_addr),
            .rd_data       (rd_data[link]),
            .tap           (tap[link]),
            .slip          (slip[link]),
            .word_lock     (word_lock[link]),
            .orbit_lock    (orbit_lock[link]),
            .marker_errors (marker_errors[link])
        );

        otf_link_check u_check (
            .clk       (engine_clk),
            .rst       (check_rst),
            .read      (read),
            .read_bx   (read_bx),
            .rd_data   (rd_data[link]),
            .mask      (1'b0),
            .out_valid (out_valid[link]),
            .out_bx    (out_bx[link]),
            .stubs     (stubs[link]),
            .link_ok   (link_ok[link]),
            .crc_error (crc_error[link]),
            .tag_error (tag_error[link]),
            .locked    (locked[link])
        );
    end

    // resets, link 0 is reset again in mid-traffic
    initial begin
        rst[0] = 1'b1;
        rst[1] = 1'b1;
        rst[2] = 1'b1;
        repeat (20) @(posedge word_clk);
        rst[0] <= 1'b0;
        rst[1] <= 1'b0;
        rst[2] <= 1'b0;
        #((START_PS + RESET_AT * CROSSING_PS) - $time);
        @(posedge word_clk);
        $display("[%0t] reset link 0 at crossing %0d", $time, RESET_AT);
        rst[0] <= 1'b1;
        repeat (RESET_LEN * 7 / 2) @(posedge word_clk);
        rst[0] <= 1'b0;
    end

    // engine: read crossing b when the backplane reaches b + D
    int errors = 0;
    int current = -1;
    int queue_n [$];
    int good_count [LINKS_TB] = '{0, 0, 0};
    int crc_count [LINKS_TB] = '{0, 0, 0};
    int tag_count [LINKS_TB] = '{0, 0, 0};
    logic locked_seen [LINKS_TB] = '{1'b0, 1'b0, 1'b0};
    logic relocked = 1'b0;

    always @(posedge engine_clk) begin
        int now;
        check_rst <= ($time < 1_000_000);
        now = ($time < START_PS) ? -1 : int'(($time - START_PS) / CROSSING_PS);
        read <= 1'b0;
        if (now != current && now - D >= 0 && !check_rst) begin
            read    <= 1'b1;
            read_bx <= 12'(bx_of(now - D));
            rd_addr <= 4'(bx_of(now - D));
            queue_n.push_back(now - D);
        end
        current <= now;
    end

    // compare what the engine receives
    function automatic logic expect_good(int link, int n);
        if (link == 2 || n < MARKER_AT + 4)
            return 1'b0;
        if (link == 0 && n >= SYNC_AT - D && n < RELOCK_AT + 4)
            return 1'b0;
        return n != CORRUPT_AT || link == 0;
    endfunction

    always @(posedge engine_clk) begin
        if (out_valid[0]) begin
            int n;
            n = queue_n.pop_front();
            for (int link = 0; link < LINKS_TB; link++) begin
                if (out_bx[link] != 12'(bx_of(n))) begin
                    $display("[%0t] ERROR link %0d crossing %0d: bx %0d", $time, link, n, out_bx[link]);
                    errors++;
                end
                if (link_ok[link]) begin
                    good_count[link]++;
                    if (stubs[link] != data[link][n]) begin
                        $display("[%0t] ERROR link %0d crossing %0d: stubs differ", $time, link, n);
                        errors++;
                    end
                end else if (stubs[link] != '0) begin
                    $display("[%0t] ERROR link %0d crossing %0d: failed link delivers stubs", $time, link, n);
                    errors++;
                end
                if (crc_error[link]) crc_count[link]++;
                if (tag_error[link]) tag_count[link]++;
                if (expect_good(link, n) && !link_ok[link]) begin
                    $display("[%0t] ERROR link %0d crossing %0d: not delivered (crc %b tag %b)",
                             $time, link, n, crc_error[link], tag_error[link]);
                    errors++;
                end
                if (link == 1 && n == CORRUPT_AT && !(crc_error[1] && !link_ok[1])) begin
                    $display("[%0t] ERROR corrupted crossing %0d not caught", $time, n);
                    errors++;
                end
                if (locked[link] && !locked_seen[link]) begin
                    locked_seen[link] = 1'b1;
                    $display("[%0t] link %0d locked at crossing %0d", $time, link, n);
                end
                if (link == 1 && n > CORRUPT_AT && n < CORRUPT_AT + 16 && locked[1]) begin
                    $display("[%0t] ERROR link 1 locked %0d frames after a CRC error", $time, n - CORRUPT_AT);
                    errors++;
                end
            end
            if (n == RESET_AT + 200 && orbit_lock[0] != 8'd0) begin
                $display("[%0t] ERROR link 0 orbit-locked before any marker after its reset", $time);
                errors++;
            end
            if (n == RELOCK_AT + 8 && locked[0] == 1'b0 && !relocked) begin
                relocked = 1'b1;
                $display("[%0t] link 0 orbit lock after reset: %b", $time, orbit_lock[0]);
            end
        end
    end

    // tap centring: distance from the sampling edge to the nearest transition
    task automatic check_taps(int link);
        for (int lane = 0; lane < LANES; lane++) begin
            int delay, position, margin;
            delay    = START_PS + arrival_ps[link] + skew_ps[link][lane] + 25 * int'(tap[link][7*lane +: 7]);
            position = ((delay % BIT_PS) + BIT_PS) % BIT_PS;
            margin   = (position < BIT_PS - position) ? position : BIT_PS - position;
            $display("  link %0d lane %0d: tap %0d slip %0d margin %0d ps",
                     link, lane, tap[link][7*lane +: 7], slip[link][4*lane +: 4], margin);
            if (margin < MIN_MARGIN) begin
                $display("ERROR link %0d lane %0d: tap %0d leaves %0d ps", link, lane,
                         tap[link][7*lane +: 7], margin);
                errors++;
            end
        end
    endtask

    task automatic wait_crossing(int n);
        longint due;
        due = START_PS + longint'(n) * CROSSING_PS;
        if (due > $time)
            #(due - $time);
    endtask

    initial begin
        wait (word_lock[0] == 8'hFF && word_lock[1] == 8'hFF && word_lock[2] == 8'hFF);
        $display("[%0t] all lanes word-locked", $time);
        check_taps(0);
        check_taps(1);
        check_taps(2);
        wait_crossing(MARKER_AT + 2);
        repeat (40) @(posedge word_clk);
        if (orbit_lock[0] != 8'hFF || orbit_lock[1] != 8'hFF) begin
            $display("ERROR orbit lock missing after the marker: %b %b", orbit_lock[0], orbit_lock[1]);
            errors++;
        end else
            $display("[%0t] all lanes orbit-locked", $time);
        wait_crossing(RESET_AT + RESET_LEN + 2);
        wait (word_lock[0] == 8'hFF);
        $display("[%0t] link 0 word-locked again after its reset", $time);
        check_taps(0);
    end

    // The lane with sync errors must drop its word lock and be scanned again
    // on its own turn before link 0 is reset
    int     drops = 0;
    longint dropped_ps;
    logic   drop_relocked = 1'b0;

    always @(negedge word_lock[0][SYNC_LANE])
        if (!rst[0] && $time > START_PS + longint'(SYNC_AT) * CROSSING_PS) begin
            drops++;
            dropped_ps = $time;
            $display("[%0t] link 0 lane %0d dropped its word lock after sync errors", $time, SYNC_LANE);
        end

    always @(posedge word_lock[0][SYNC_LANE])
        if (drops == 1 && !drop_relocked) begin
            drop_relocked = 1'b1;
            $display("[%0t] link 0 lane %0d word-locked again %0d crossings after the drop", $time,
                     SYNC_LANE, ($time - dropped_ps) / CROSSING_PS);
            if ($time - dropped_ps > longint'(LANE_SCAN) * CROSSING_PS) begin
                $display("ERROR link 0 lane %0d took longer than %0d crossings", SYNC_LANE, LANE_SCAN);
                errors++;
            end
        end

    // Count the lanes of link 2 that give up a lock for want of a marker
    int searches = 0;

    always @(posedge g_link[2].u_rx.u_core.search[ALT_LANE]) begin
        searches++;
        $display("[%0t] link 2 lane %0d saw no marker and asks to slip on", $time, ALT_LANE);
    end

    // Every lane must word-lock within the link's scan time after a reset
    task automatic watch_scan(int link);
        longint     released;
        logic [7:0] seen;
        forever begin
            @(negedge rst[link]);
            released = $time;
            seen = '0;
            while (seen != 8'hFF && !rst[link]) begin
                @(posedge word_clk);
                for (int lane = 0; lane < LANES; lane++)
                    if (word_lock[link][lane] && !seen[lane]) begin
                        seen[lane] = 1'b1;
                        $display("[%0t] link %0d lane %0d word-locked %0d crossings after the reset",
                                 $time, link, lane, ($time - released) / CROSSING_PS);
                    end
            end
            if (seen == 8'hFF && $time - released > longint'(LINK_SCAN) * CROSSING_PS) begin
                $display("ERROR link %0d took %0d crossings to scan, limit %0d", link,
                         ($time - released) / CROSSING_PS, LINK_SCAN);
                errors++;
            end else if (seen == 8'hFF)
                $display("[%0t] link %0d scanned in %0d crossings, limit %0d", $time, link,
                         ($time - released) / CROSSING_PS, LINK_SCAN);
        end
    endtask

    for (genvar link = 0; link < LINKS_TB; link++) begin : g_watch
        initial watch_scan(link);
    end

`ifdef TRACE
    // trace the eye scan of link 1 at every tap
    initial begin
        forever begin
            @(posedge word_clk);
            if (g_link[1].u_rx.u_core.u_scan.state == g_link[1].u_rx.u_core.u_scan.SCAN_RUN)
                $display("[%0t] lane %0d tap %0d best %b/%0d/%0d/%0d bad %b start %0d",
                $time,
                g_link[1].u_rx.u_core.u_scan.select,
                g_link[1].u_rx.u_core.u_scan.tap_count,
                g_link[1].u_rx.u_core.u_scan.best_valid,
                g_link[1].u_rx.u_core.u_scan.best_length,
                g_link[1].u_rx.u_core.u_scan.best_centre,
                g_link[1].u_rx.u_core.u_scan.best_position,
                g_link[1].u_rx.u_core.u_scan.position_bad,
                g_link[1].u_rx.u_core.u_scan.run_start);
            if (g_link[1].u_rx.u_core.u_scan.slip_pulse)
                $display("[%0t] lane %0d slip in state %0d", $time,
                g_link[1].u_rx.u_core.u_scan.select,
                g_link[1].u_rx.u_core.u_scan.state);
        end
    end
`endif

    // finish
    initial begin
        #((START_PS + longint'(CROSSINGS - 10) * CROSSING_PS) - $time);
        $display("link 0: %0d good, %0d crc errors, %0d tag errors, %0d marker errors",
                 good_count[0], crc_count[0], tag_count[0], marker_errors[0]);
        $display("link 1: %0d good, %0d crc errors, %0d tag errors, %0d marker errors",
                 good_count[1], crc_count[1], tag_count[1], marker_errors[1]);
        $display("link 2: %0d good, %0d crc errors, %0d tag errors, %0d marker errors",
                 good_count[2], crc_count[2], tag_count[2], marker_errors[2]);
        if (crc_count[1] != 1) begin
            $display("ERROR link 1: expected exactly one CRC error");
            errors++;
        end
        if (orbit_lock[0] != 8'hFF || orbit_lock[1] != 8'hFF || orbit_lock[2] != 8'hFF) begin
            $display("ERROR final orbit lock %b %b %b", orbit_lock[0], orbit_lock[1], orbit_lock[2]);
            errors++;
        end
        if (drops != 1 || !drop_relocked) begin
            $display("ERROR link 0 lane %0d dropped its word lock %0d times and relocked %0d times, expected once",
                     SYNC_LANE, drops, drop_relocked);
            errors++;
        end
        if (searches == 0) begin
            $display("ERROR link 2 lane %0d never slipped on for want of a marker", ALT_LANE);
            errors++;
        end
        if (good_count[2] == 0) begin
            $display("ERROR link 2 delivered nothing");
            errors++;
        end
        if (errors == 0)
            $display("PASS tb_link_rx");
        else
            $display("FAIL tb_link_rx: %0d errors", errors);
        $finish;
    end

endmodule
