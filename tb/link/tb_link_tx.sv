// Output link testbench
`timescale 1ps/1ps

module tb_link_tx;

    import otf_pkg::*;

    localparam int  BIT_PS      = 1786;
    localparam int  ECLK_PS     = 2 * BIT_PS;
    localparam int  CROSSING_PS = WORD_W * BIT_PS;
    localparam int  T0          = BIT_PS + ECLK_PS * 200;
    localparam int  FIRST_BX    = ORBIT - 100;
    localparam int  CROSSINGS   = 10950;
    localparam int  L           = 18;
    localparam int  REF_DELAY   = 600;
`ifdef PLANT_ERROR
    // planted error: expect the first frame bit one bit late
    localparam int  FIRST_BIT   = 39292 + BIT_PS;
`else
    localparam int  FIRST_BIT   = 39292;
`endif
    localparam int  RESET_AT    = 600;
    localparam int  RESET_LEN   = 40;
    localparam int  GLITCH_AT   = 100 + 2 * ORBIT;
    localparam int  SETTLE      = 8;
    localparam int  ENGINE_RESET_AT  = 5000;
    localparam int  ENGINE_RESET_LEN = 30;
    localparam int  BITS        = CROSSINGS * WORD_W;

    function automatic int bx_of(int n);
        return (FIRST_BX + n) % ORBIT;
    endfunction

    function automatic longint start_of(int n);
        return longint'(T0) + longint'(n) * CROSSING_PS;
    endfunction

    // edge clock, and a word clock of each phase
    logic eclk = 1'b0;
    logic word_clk [2] = '{1'b0, 1'b0};

    always #(BIT_PS) eclk = ~eclk;

    for (genvar dut = 0; dut < 2; dut++) begin : g_word_clk
        initial begin
            #(T0 - 20 * CROSSING_PS + dut * ECLK_PS);
            forever begin
                word_clk[dut] = 1'b1;
                #(ECLK_PS);
                word_clk[dut] = 1'b0;
                #(ECLK_PS);
            end
        end
    end

    // engine clock at three edges per crossing, and the engine itself
    logic         engine_clk = 1'b0;
    logic         wr_rst = 1'b1;
    logic         wr_en = 1'b0;
    logic [3:0]   wr_addr = '0;
    logic [108:0] wr_data = '0;
    logic         phase_ref = 1'b0;
    logic         ref_level = 1'b0;

    // launch the reference a little after the engine edge
    always @(ref_level) begin
        #(REF_DELAY);
        phase_ref = ref_level;
    end

    logic [95:0]  expect_words [CROSSINGS + 2];
    logic         expect_used  [CROSSINGS + 2];

    task automatic engine_edge(int n, int slot);
        int bx, b, c;
        logic [95:0] words;
        logic write, valid;
        logic [11:0] tag;
        logic in_reset;
        int   write_slot;
        engine_clk = 1'b1;
        bx = bx_of(n);

        // engine reset from slot 1 of one crossing to slot 1 of another
        in_reset = (n > ENGINE_RESET_AT || (n == ENGINE_RESET_AT && slot >= 1)) &&
                   (n < ENGINE_RESET_AT + ENGINE_RESET_LEN || (n == ENGINE_RESET_AT + ENGINE_RESET_LEN && slot < 1));
        wr_rst <= (n < -10) || in_reset;
        wr_en  <= 1'b0;
        if (n == ENGINE_RESET_AT && slot == 1) begin
            $display("[%0t] reset the engine side of the output buffer", $time);
            expect_used[n + 1] = 1'b0;
        end

        // phase reference: slot 1 of BX 2 to slot 1 of BX 5, once a crossing late
        if (slot == 1) begin
            int ref_bx;
            ref_bx = (n >= GLITCH_AT - 10 && n < GLITCH_AT + 10) ? (bx + ORBIT - 1) % ORBIT : bx;
            if (ref_bx == 2)
                ref_level <= 1'b1;
            else if (ref_bx == 5)
                ref_level <= 1'b0;
        end

        // Write the results of b = BX - (L - 1) one crossing before they
        // leave. The first write after the engine reset is in the first
        // cycle after its release.
        write_slot = (n == ENGINE_RESET_AT + ENGINE_RESET_LEN) ? 1 : 0;
        if (slot == 0 && n >= 0 && n + 1 < CROSSINGS + 2)
            expect_used[n + 1] = 1'b0;
        if (slot == write_slot && !in_reset && n >= 0 && n + 1 < CROSSINGS + 2) begin
            b     = (bx + ORBIT - (L - 1)) % ORBIT;
            c     = (b + L) % ORBIT;
            words = {$urandom, $urandom, $urandom};
            write = (b % 29) != 7;
            valid = (b % 31) != 3;
            tag   = ((b % 37) == 11) ? 12'((b + ORBIT - 16) % ORBIT) : 12'(b);
            expect_words[n + 1] = words;
            expect_used[n + 1]  = write && valid && tag == 12'(b);
            if (write) begin
                wr_en   <= 1'b1;
                wr_addr <= 4'(c);
                wr_data <= {valid, tag, words};
            end
        end
    endtask

    initial begin
        #(start_of(-20));
        for (int n = -20; n < CROSSINGS; n++) begin
            engine_edge(n, 0);
            #(4167) engine_clk = 1'b0;
            #(8335 - 4167);
            engine_edge(n, 1);
            #(4167) engine_clk = 1'b0;
            #(8334 - 4167);
            engine_edge(n, 2);
            #(4167) engine_clk = 1'b0;
            #(8335 - 4167);
        end
    end

    // two output links, one on each word-clock phase
    logic       rst [2] = '{1'b1, 1'b1};
    logic [7:0] lane_out [2];
    logic       aligned [2];
    logic       phase [2];

    for (genvar dut = 0; dut < 2; dut++) begin : g_dut
        otf_link_tx u_tx (
            .out_eclk     (eclk),
            .out_word_clk (word_clk[dut]),
            .rst          (rst[dut]),
            .engine_clk   (engine_clk),
            .wr_rst       (wr_rst),
            .wr_en        (wr_en),
            .wr_addr      (wr_addr),
            .wr_data      (wr_data),
            .phase_ref    (phase_ref),
            .l_value      (5'(L)),
            .lane_out     (lane_out[dut]),
            .aligned      (aligned[dut]),
            .phase        (phase[dut])
        );
    end

    // resets, and a reset of the phase A link in mid-traffic
    initial begin
        #(start_of(-15));
        @(posedge word_clk[0]) rst[0] <= 1'b0;
        @(posedge word_clk[1]) rst[1] <= 1'b0;
        #(start_of(RESET_AT) - $time);
        $display("[%0t] reset the phase A link", $time);
        @(posedge word_clk[0]) rst[0] <= 1'b1;
        #(RESET_LEN * CROSSING_PS);
        @(posedge word_clk[0]) rst[0] <= 1'b0;
    end

    // sample every bit in its centre, on the grid of the first frame bit
    logic [7:0] bits [2][BITS];

    initial begin
        #(start_of(0) + FIRST_BIT + BIT_PS / 2);
        for (int k = 0; k < BITS; k++) begin
            bits[0][k] = lane_out[0];
            bits[1][k] = lane_out[1];
            #(BIT_PS);
        end
    end

    // expected state per crossing
    typedef enum int { RESET, IDLE, ALIGNED } mode_t;

    function automatic mode_t mode_of(int dut, int n);
        if (n < 100 + PHASE_REF_BX + 1)
            return IDLE;
        if (dut == 0 && n >= RESET_AT - 2 && n < RESET_AT + RESET_LEN - 1)
            return RESET;
        if (dut == 0 && n >= RESET_AT + RESET_LEN - 1 && n < 100 + ORBIT + PHASE_REF_BX + 1)
            return IDLE;
        if (n >= GLITCH_AT + PHASE_REF_BX + 1 && n < GLITCH_AT + ORBIT + PHASE_REF_BX - 1)
            return IDLE;
        return ALIGNED;
    endfunction

    function automatic logic [13:0] lane_bits(int dut, int n, int lane);
        logic [13:0] word;
        for (int k = 0; k < WORD_W; k++)
            word[WORD_W - 1 - k] = bits[dut][WORD_W * n + k][lane];
        return word;
    endfunction

    int errors = 0;
    int checked [2] = '{0, 0};
    int idle_checked [2] = '{0, 0};
    int zero_frames = 0;
    int first_after_reset = 0;

    // check one crossing of one link
    task automatic check_crossing(int dut, int n);
        mode_t mode, earlier;
        logic [103:0] frame;
        logic [7:0]   sync;
        int b;
        mode   = mode_of(dut, n);
        earlier = mode_of(dut, n - SETTLE);
        for (int lane = 0; lane < LANES; lane++) begin
            logic [13:0] word;
            word = lane_bits(dut, n, lane);
            sync[lane] = word[13];
            frame[13*lane +: 13] = word[12:0];
        end

        if (mode == ALIGNED && earlier == ALIGNED) begin
            logic [95:0] data;
            b    = (bx_of(n) + ORBIT - L) % ORBIT;
            data = expect_used[n] ? expect_words[n] : 96'd0;
            checked[dut]++;
            if (!expect_used[n])
                zero_frames++;
            if (n == ENGINE_RESET_AT + ENGINE_RESET_LEN + 1 && expect_used[n])
                first_after_reset++;
            if (frame[95:0] != data || frame[103:96] != crc8(4'(b), data) ||
                sync != {8{sync_bit(12'(b))}}) begin
                $display("[%0t] ERROR link %0d crossing %0d (b %0d): frame %h sync %b, expected %h used %b",
                         $time, dut, n, b, frame, sync, data, expect_used[n]);
                errors++;
            end
            if (mode_of(dut, n + 2) == ALIGNED && (!aligned[dut] || phase[dut] != 1'(dut))) begin
                $display("[%0t] ERROR link %0d: aligned %b phase %b", $time, dut, aligned[dut], phase[dut]);
                errors++;
            end
        end else if (mode == RESET && earlier == RESET) begin
            for (int k = 0; k < WORD_W; k++)
                if (bits[dut][WORD_W * n + k] != 8'd0) begin
                    $display("[%0t] ERROR link %0d crossing %0d: lanes not zero in reset", $time, dut, n);
                    errors++;
                    break;
                end
        end else if (mode == IDLE && earlier == IDLE && n >= SETTLE + 4) begin
            // Idle frames: a lone one every 28 bits on lanes 0 to 6, and a
            // stream that repeats every 28 bits on all lanes.
            idle_checked[dut]++;
            if (aligned[dut]) begin
                $display("[%0t] ERROR link %0d crossing %0d: aligned while idle expected", $time, dut, n);
                errors++;
            end
            for (int k = WORD_W * n; k < WORD_W * n + WORD_W; k++) begin
                int ones;
                ones = 0;
                for (int j = k; j < k + 2 * WORD_W; j++)
                    ones += int'(bits[dut][j - 2 * WORD_W][0]);
                if (bits[dut][k] != bits[dut][k - 2 * WORD_W] || ones != 1) begin
                    $display("[%0t] ERROR link %0d crossing %0d: not an idle stream", $time, dut, n);
                    errors++;
                    break;
                end
                for (int lane = 1; lane < LANES - 1; lane++)
                    if (bits[dut][k][lane] != bits[dut][k][0]) begin
                        $display("[%0t] ERROR link %0d crossing %0d: idle lanes differ", $time, dut, n);
                        errors++;
                        break;
                    end
            end
        end

        // both phases must put every bit on the pins at the same time
        if (dut == 1 && mode_of(0, n) == ALIGNED && mode_of(1, n) == ALIGNED &&
            mode_of(0, n - SETTLE) == ALIGNED && mode_of(1, n - SETTLE) == ALIGNED)
            for (int k = WORD_W * n; k < WORD_W * n + WORD_W; k++)
                if (bits[0][k] != bits[1][k]) begin
                    $display("[%0t] ERROR crossing %0d: phases A and B differ", $time, n);
                    errors++;
                    break;
                end
    endtask

`ifdef TRACE
    always @(phase_ref)
        $display("[%0t] phase_ref %b at %0d ps into crossing %0d", $time, phase_ref,
                 ($time - T0) % CROSSING_PS, ($time - T0) / CROSSING_PS);

    // trace the detection of both links
    for (genvar dut = 0; dut < 2; dut++) begin : g_trace
        initial forever begin
            @(posedge word_clk[dut]);
            if (!g_dut[dut].u_tx.u_core.ref_sync && g_dut[dut].u_tx.u_core.high_count != 0)
                $display("[%0t] link %0d high samples %0d aligned %b group %0d step %0d", $time, dut,
                    g_dut[dut].u_tx.u_core.high_count, g_dut[dut].u_tx.u_core.aligned,
                    g_dut[dut].u_tx.u_core.group, g_dut[dut].u_tx.u_core.step);
        end
    end
`endif

    initial begin
        for (int n = 0; n < CROSSINGS - 4; n++) begin
            #(start_of(n + 2) + FIRST_BIT - $time);
            check_crossing(0, n);
            check_crossing(1, n);
            if (bx_of(n) == 0)
                $display("[%0t] orbit marker at crossing %0d: aligned %b %b phase %b %b",
                         $time, n, aligned[0], aligned[1], phase[0], phase[1]);
        end

        $display("phase A link: %0d frames checked, %0d idle crossings checked", checked[0], idle_checked[0]);
        $display("phase B link: %0d frames checked, %0d idle crossings checked", checked[1], idle_checked[1]);
        $display("zero-candidate frames: %0d", zero_frames);
        if (first_after_reset != 2) begin
            $display("ERROR the write in the first cycle after the engine reset was checked %0d times", first_after_reset);
            errors++;
        end
        if (checked[0] < 4000 || checked[1] < 4000 || idle_checked[0] < 3000 || idle_checked[1] < 3000) begin
            $display("ERROR too few crossings checked");
            errors++;
        end
        if (errors == 0)
            $display("PASS tb_link_tx");
        else
            $display("FAIL tb_link_tx: %0d errors", errors);
        $finish;
    end

endmodule
