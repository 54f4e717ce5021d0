// Output link fabric

module otf_link_tx_core (
    input  logic         out_word_clk,
    input  logic         rst,

    // output buffer write, engine_clk side
    input  logic         engine_clk,
    input  logic         wr_rst,
    input  logic         wr_en,
    input  logic [3:0]   wr_addr,
    input  logic [108:0] wr_data,

    // engine_clk level, sampled here
    input  logic         phase_ref,

    // output offset L, quasi-static
    input  logic [4:0]   l_value,

    // ODDRX2F words, lane i in [4i +: 4], D0 (sent first) in the low bit
    output logic [31:0]  lane_word,

    // status on out_word_clk, phase 1 is B
    output logic         aligned,
    output logic         phase
);

    import otf_pkg::ORBIT;
    import otf_pkg::PHASE_REF_BX;
    import otf_pkg::LANES;
    import otf_pkg::sync_bit;
    import otf_pkg::crc8;

    localparam int GROUPS      = ORBIT / 2;
    localparam int HIGH_A      = 10;
    localparam int HIGH_B      = 11;
    localparam int REF_GROUP   = PHASE_REF_BX / 2 + 1;
    localparam int CHECK_POINT = 16 + 7 * (PHASE_REF_BX / 2);

    localparam logic [7:0] IDLE_CRC = crc8(4'd0, 96'd0);

    // Output buffer. The CRC is formed on the write side so that the read
    // side only selects. Valid bits are flops, cleared by the engine reset.
    logic [115:0] entries [16];
    logic [15:0]  entry_valid;
    logic [7:0]   write_crc;

    /* verilator lint_off PINCONNECTEMPTY */
    otf_link_crc u_crc (
        .bx     (wr_data[99:96]),
        .data   (wr_data[95:0]),
        .crc    (write_crc),
        .parity ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge engine_clk)
        if (wr_en)
            entries[wr_addr] <= {wr_data[107:96], write_crc, wr_data[95:0]};

    always_ff @(posedge engine_clk or posedge wr_rst)
        if (wr_rst)
            entry_valid <= '0;
        else if (wr_en)
            entry_valid[wr_addr] <= wr_data[108];

    // synchronize the phase reference and L
    logic       ref_meta, ref_sync;
    logic [4:0] l_meta, l_sync;

    always_ff @(posedge out_word_clk) begin
        ref_meta <= phase_ref;
        ref_sync <= ref_meta;
        l_meta   <= l_value;
        l_sync   <= l_meta;
    end

    // count high samples, decide on the falling edge
    logic [3:0] high_count;
    logic       detect;
    logic       detect_b;

    assign detect   = !ref_sync && (high_count == 4'(HIGH_A) || high_count == 4'(HIGH_B));
    assign detect_b = high_count == 4'(HIGH_B);

    always_ff @(posedge out_word_clk or posedge rst)
        if (rst)
            high_count <= '0;
        else if (ref_sync)
            high_count <= (high_count == 4'hF) ? high_count : high_count + 4'd1;
        else
            high_count <= '0;

    // Word counter: group of two crossings and step 0 to 6 within it. The
    // fall of the reference is seen N + 4 edges after E0 (N high samples).
    // The counter runs four words behind E0 so that every entry is read
    // after its output crossing has started.
    logic [10:0] group;
    logic [2:0]  step;
    logic        seen;
    logic [3:0]  expected_step;
    logic        align_now;

    assign expected_step = phase ? 4'(HIGH_B - 7) : 4'(HIGH_A - 7);
    assign align_now     = !aligned && detect;

    always_ff @(posedge out_word_clk or posedge rst) begin
        if (rst) begin
            group   <= '0;
            step    <= '0;
            aligned <= 1'b0;
            phase   <= 1'b0;
            seen    <= 1'b0;
        end else begin
            if (step == 3'd6) begin
                step  <= '0;
                group <= (group == 11'(GROUPS - 1)) ? 11'd0 : group + 11'd1;
            end else begin
                step <= step + 3'd1;
            end

            // align on a clean reference, check every later one
            if (align_now) begin
                aligned <= 1'b1;
                phase   <= detect_b;
                seen    <= 1'b1;
                group   <= 11'(REF_GROUP);
                step    <= detect_b ? 3'd5 : 3'd4;
            end else if (aligned && !ref_sync && high_count != 4'd0) begin
                if (detect && detect_b == phase && group == 11'(REF_GROUP) && {1'b0, step} == expected_step)
                    seen <= 1'b1;
                else
                    aligned <= 1'b0;
            end

            // drop the alignment when the reference did not come
            if (group == 11'(CHECK_POINT / 7) && step == 3'(CHECK_POINT % 7)) begin
                seen <= 1'b0;
                if (!seen)
                    aligned <= 1'b0;
            end
        end
    end

    // Read the entry of the next frame: step 4 for the even crossing of the
    // next group, step 0 for the odd crossing. Its crossing is formed two
    // cycles ahead and its BX one cycle ahead, so a read just after the
    // counter has jumped has neither and sends an idle frame.
    logic [11:0] crossing;
    logic        crossing_ready;
    logic [12:0] difference;
    logic [11:0] wrapped;
    logic [3:0]  next_address;
    logic [11:0] next_bx;
    logic        next_ready;

    always_ff @(posedge out_word_clk)
        if (step == 3'd2)
            crossing <= (group == 11'(GROUPS - 1)) ? 12'd0 : {group + 11'd1, 1'b0};
        else if (step == 3'd5)
            crossing <= (group == 11'(GROUPS - 1)) ? 12'd1 : {group + 11'd1, 1'b1};

    assign difference = {1'b0, crossing} - {8'd0, l_sync};
    assign wrapped    = crossing + 12'(ORBIT) - {7'd0, l_sync};

    always_ff @(posedge out_word_clk)
        if (step == 3'd3 || step == 3'd6) begin
            next_address <= crossing[3:0];
            next_bx      <= difference[12] ? wrapped : difference[11:0];
        end

    always_ff @(posedge out_word_clk or posedge rst) begin
        if (rst) begin
            crossing_ready <= 1'b0;
            next_ready     <= 1'b0;
        end else if (align_now) begin
            crossing_ready <= 1'b0;
            next_ready     <= 1'b0;
        end else begin
            if (step == 3'd2 || step == 3'd5)
                crossing_ready <= 1'b1;
            if (step == 3'd3 || step == 3'd6)
                next_ready <= crossing_ready;
        end
    end

    // read, then decide between data, zero candidates and idle
    logic [103:0] read_frame;
    logic [11:0]  read_bx;
    logic         read_valid;
    logic [11:0]  read_expected;
    logic         read_aligned;
    logic         read_odd;
    logic         read_sync;
    logic [7:0]   read_zero_crc;

    always_ff @(posedge out_word_clk) begin
        if (step == 3'd0 || step == 3'd4) begin
            read_frame    <= entries[next_address][103:0];
            read_bx       <= entries[next_address][115:104];
            read_valid    <= entry_valid[next_address];
            read_expected <= next_bx;
            read_aligned  <= aligned && next_ready;
            read_odd      <= step == 3'd0;
            read_sync     <= sync_bit(next_bx);
            read_zero_crc <= crc8(next_bx[3:0], 96'd0);
        end
    end

    logic         judged_used;
    logic         judged_aligned;
    logic         judged_odd;
    logic         judged_sync;
    logic [7:0]   judged_zero_crc;
    logic [103:0] judged_frame;

    always_ff @(posedge out_word_clk) begin
        if (step == 3'd1 || step == 3'd5) begin
            judged_used     <= read_valid && read_bx == read_expected;
            judged_aligned  <= read_aligned;
            judged_odd      <= read_odd;
            judged_sync     <= read_sync;
            judged_zero_crc <= read_zero_crc;
            judged_frame    <= read_frame;
        end
    end

    // build the lane words
    logic [103:0] frame;
    logic         frame_sync;
    logic [111:0] frame_words;

    always_comb begin
        if (!judged_aligned) begin
            frame      = {IDLE_CRC, 96'd0};
            frame_sync = judged_odd;
        end else if (judged_used) begin
            frame      = judged_frame;
            frame_sync = judged_sync;
        end else begin
            frame      = {judged_zero_crc, 96'd0};
            frame_sync = judged_sync;
        end
        for (int lane = 0; lane < LANES; lane++)
            frame_words[14*lane +: 14] = {frame_sync, frame[13*lane +: 13]};
    end

    logic [111:0] even_words;
    logic [111:0] odd_words;

    always_ff @(posedge out_word_clk or posedge rst) begin
        if (rst) begin
            even_words <= '0;
            odd_words  <= '0;
        end else begin
            if (step == 3'd6)
                even_words <= frame_words;
            if (step == 3'd2)
                odd_words <= frame_words;
        end
    end

    // Serialize. Per lane the bits in sending order are the last two of the
    // previous odd frame, the even frame and the odd frame. Phase A starts
    // the group at bit 2 of that sequence, phase B at bit 0.
    logic [4:0] offset;
    assign offset = {step, 2'b00} + (phase ? 5'd0 : 5'd2);

    always_ff @(posedge out_word_clk or posedge rst) begin
        if (rst) begin
            lane_word <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                logic [29:0] sequence_bits;
                for (int k = 0; k < 14; k++) begin
                    sequence_bits[2 + k]  = even_words[14*lane + 13 - k];
                    sequence_bits[16 + k] = odd_words[14*lane + 13 - k];
                end
                sequence_bits[0] = odd_words[14*lane + 1];
                sequence_bits[1] = odd_words[14*lane + 0];
                lane_word[4*lane +: 4] <= sequence_bits[offset +: 4];
            end
        end
    end

endmodule
