// Link check in the engine

module otf_link_check (
    input  logic         clk,
    input  logic         rst,

    // crossing read this cycle, rd_data from the link buffer at read_bx[3:0]
    input  logic         read,
    input  logic [11:0]  read_bx,
    input  logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data,
    input  logic         mask,

    // result, four cycles after read
    output logic         out_valid,
    output logic [11:0]  out_bx,
    output logic [95:0]  stubs,
    output logic         link_ok,
    output logic         crc_error,
    output logic         tag_error,

    // all lanes orbit-locked and the last 16 frames good
    output logic         locked
);

    import otf_pkg::LANES;
    import otf_pkg::LANE_ENTRY_W;
    import otf_pkg::LINK_ENTRY_W;

    localparam int GOOD_FRAMES = 16;

    // register the asynchronous read
    logic         read_q;
    logic [11:0]  bx_q;
    logic [LINK_ENTRY_W-1:0] entries_q;
    logic         mask_q;

    always_ff @(posedge clk) begin
        entries_q <= rd_data;
        bx_q      <= read_bx;
        mask_q    <= mask;
    end

    always_ff @(posedge clk or posedge rst)
        if (rst)
            read_q <= 1'b0;
        else
            read_q <= read;

    // unpack lanes
    logic [103:0] frame;
    logic [7:0]   lane_locked;
    logic [7:0]   lane_tag_ok;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            frame[13*lane +: 13] = entries_q[LANE_ENTRY_W*lane +: 13];
            lane_tag_ok[lane]    = entries_q[LANE_ENTRY_W*lane + 13 +: 8] == bx_q[11:4];
            lane_locked[lane]    = entries_q[LANE_ENTRY_W*lane + 21];
        end
    end

    logic        tags_good;
    logic [55:0] parity;

    /* verilator lint_off PINCONNECTEMPTY */
    otf_link_crc u_crc (
        .bx     (bx_q[3:0]),
        .data   (frame[95:0]),
        .crc    (),
        .parity (parity)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign tags_good = &lane_locked && &lane_tag_ok;

    // Register the group parities and the tag check, then finish each CRC
    // bit against the received one, then compare and deliver, so that the
    // XOR trees, the compare and the blanking have a cycle each.
    localparam logic [7:0] CRC_BASE = otf_pkg::crc8(4'd0, 96'd0);

    logic         parity_read;
    logic [11:0]  parity_bx;
    logic [103:0] parity_frame;
    logic [55:0]  parity_q;
    logic         parity_tags;
    logic         parity_mask;
    logic         parity_locked;

    always_ff @(posedge clk) begin
        parity_bx     <= bx_q;
        parity_frame  <= frame;
        parity_q      <= parity;
        parity_tags   <= tags_good;
        parity_mask   <= mask_q;
        parity_locked <= &lane_locked;
    end

    logic         check_q;
    logic [11:0]  check_bx;
    logic [95:0]  check_frame;
    logic [7:0]   check_wrong;
    logic         check_tags;
    logic         check_mask;
    logic         check_locked;

    always_ff @(posedge clk) begin
        check_bx     <= parity_bx;
        check_frame  <= parity_frame[95:0];
        for (int k = 0; k < 8; k++)
            check_wrong[k] <= CRC_BASE[k] ^ (^parity_q[7*k +: 7]) ^ parity_frame[96 + k];
        check_tags   <= parity_tags;
        check_mask   <= parity_mask;
        check_locked <= parity_locked;
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            parity_read <= 1'b0;
            check_q     <= 1'b0;
        end else begin
            parity_read <= read_q;
            check_q     <= parity_read;
        end

    logic crc_good;
    assign crc_good = check_wrong == 8'd0;

    // deliver or blank the stubs
    always_ff @(posedge clk) begin
        out_bx <= check_bx;
        stubs  <= (check_tags && crc_good && !check_mask) ? check_frame : '0;
    end

    logic [4:0] good_frames;
    logic       lanes_locked;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid    <= 1'b0;
            link_ok      <= 1'b0;
            crc_error    <= 1'b0;
            tag_error    <= 1'b0;
            good_frames  <= '0;
            lanes_locked <= 1'b0;
        end else begin
            out_valid <= check_q;
            link_ok   <= check_q && check_tags && crc_good && !check_mask;
            tag_error <= check_q && !check_tags;
            crc_error <= check_q && check_tags && !crc_good;
            if (check_q) begin
                lanes_locked <= check_locked;
                if (!(check_tags && crc_good))
                    good_frames <= '0;
                else if (good_frames != 5'(GOOD_FRAMES))
                    good_frames <= good_frames + 5'd1;
            end
        end
    end

    assign locked = lanes_locked && (good_frames == 5'(GOOD_FRAMES));

endmodule
