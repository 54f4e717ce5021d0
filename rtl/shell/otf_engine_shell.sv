// Engine shell

module otf_engine_shell #(
  // Passed to the engine only, so that the shell logic is the same in
  // every image
  parameter int TRIPLETS = 10,
  parameter int IMAGE    = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         orbit,
  input  logic         crossing_toggle,

  output logic [3:0]   link_rd_addr,
  input  logic [4*otf_pkg::LINK_ENTRY_W-1:0] link_rd_data,
  input  logic [415:0] lane_status,
  output logic [7:0]   eye_step,
  output logic [15:0]  eye_dwell,

  output logic         out_wr_en,
  output logic [3:0]   out_wr_addr,
  output logic [108:0] out_wr_data,
  output logic         phase_ref,
  output logic [4:0]   l_value,

  output logic [1:0]   slot_count,
  output logic [11:0]  bx_count,
  output logic         read_strobe,
  output logic [11:0]  read_bx,
  input  logic         play_active,
  input  logic         play_empty,
  input  logic [383:0] play_stubs,
  input  logic         recovery_pending,
  input  logic [3:0]   recovery_mask,

  output logic         taken_valid,
  output logic [11:0]  taken_bx,
  output logic [383:0] taken_stubs,
  output logic [3:0]   taken_mask,
  output logic         done_valid,
  output logic [11:0]  done_bx,
  output logic [95:0]  done_words,

  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [23:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic         bus_err,
  output logic [31:0]  bus_rdata,
  input  logic         config_clear,

  output logic         ext_req,
  output logic         ext_we,
  output logic [23:0]  ext_addr,
  output logic [31:0]  ext_wdata,
  input  logic         ext_ack,
  input  logic         ext_err,
  input  logic [31:0]  ext_rdata,

  output logic [7:0]   triplet_count,
  output logic         displaced,

  output logic         aligned
);

  import otf_pkg::*;

  // Cycles the shell adds to the engine depth between the link buffer read
  // and the output buffer holding the result: five to read and check, one
  // boundary register and one write register, and the write edge itself.
  localparam int SHELL_DEPTH = 8;

  localparam int D_MIN = 4;
  localparam int D_MAX = 12;
  localparam int L_MAX = 23;

  // Slot and BX counters
  logic        phase_previous;
  logic        phase_change;
  logic        phase_known;
  logic        orbit_previous;
  logic        marker;
  logic        realign;
  logic [11:0] bx_ending;
  logic [1:0]  slot;
  logic [11:0] bx;
  logic [7:0]  realignments;

  // Link buffer read and check
  logic [12:0]  read_next;
  logic         reading;
  logic [3:0]   check_valid;
  logic [95:0]  check_stubs [LINKS];
  logic [11:0]  check_bx    [LINKS];
  logic [3:0]   check_ok;
  logic [3:0]   crc_error;
  logic [3:0]   tag_error;
  logic [3:0]   link_locked;
  logic [15:0]  crc_count [LINKS];
  logic [15:0]  tag_count [LINKS];

  // Engine boundary
  logic         engine_valid;
  logic [11:0]  engine_bx;
  logic [383:0] engine_stubs;
  logic         result_valid;
  logic [11:0]  result_bx;
  logic [95:0]  result_words;
  logic [12:0]  target_sum;
  logic [3:0]   target_entry;
  logic [3:0]   sweep_addr;
  logic [6:0]   engine_depth;

  // Table bus
  logic         tbl_req;
  logic         tbl_ack;
  logic         tbl_err;
  logic [31:0]  tbl_rdata;
  logic         table_wait;
  logic         table_access;
  logic         local_access;
  logic         ext_access;
  logic         ext_wait;
  logic [4:0]   ext_timer;
  logic         writable;

  // Configuration
  logic [3:0]   d_value;
  logic [3:0]   link_mask;
  logic [3:0]   recovery_held;
  logic [3:0]   effective_mask;
  logic [5:0]   engine_crossings;
  logic [6:0]   d_ceiling;
  logic [6:0]   l_floor;
  logic         d_in_range;
  logic         l_in_range;
  logic         step_in_range;
  logic         dwell_in_range;
  logic         local_err;
  logic [31:0]  local_rdata;
  logic [7:0]   step_value;
  logic [15:0]  dwell_value;

  (* async_reg = "true" *) logic [415:0] lane_meta;
  (* async_reg = "true" *) logic [415:0] lane_sync;

  // Set configuration defaults. These registers have no reset and return to
  // the defaults only on configuration clear.
  initial begin
    d_value   = 4'(D_DEFAULT);
    l_value   = 5'(L_DEFAULT);
    link_mask = '0;
    step_value  = 8'd1;
    dwell_value = 16'd64;
    eye_step    = 8'd1;
    eye_dwell   = 16'd64;
    read_bx     = '0;
    read_next   = '0;
    reading     = 1'b0;
    read_strobe = 1'b0;
    sweep_addr  = '0;
  end

  // Take the bus request into registers of the shell's own, so that its
  // decode starts next to its loads and not at the bus crossing. Address,
  // data and direction are held by the crossing until the answer. The
  // attribute stops synthesis merging them with the lane select copies.
  logic        request;
  logic        request_we;
  logic [23:0] request_addr;
  logic [31:0] request_wdata;

  // The address decode is registered here too, from the same held bus
  // address, so that it equals the decode of request_addr in every cycle and
  // the answer's choice of table, extension or local register starts from a
  // flip-flop and not from ten levels of address compare.
  (* keep *)
  always_ff @(posedge clk) begin
    request       <= bus_req && !rst;
    request_we    <= bus_we;
    request_addr  <= bus_addr;
    request_wdata <= bus_wdata;
    writable      <= bus_addr[7:0] == 8'h01 || bus_addr[7:0] == 8'h02 || bus_addr[7:0] == 8'h03 ||
                     bus_addr[7:0] == 8'h10 || bus_addr[7:0] == 8'h11;
    table_access  <= (bus_addr[23:7] == 17'h4) || (bus_addr[23:12] == 12'h1) ||
                     (bus_addr[23:8] == 16'h20) || (bus_addr[23:20] == 4'h1);
    ext_access    <= (bus_addr[23:7] == 17'h8) || (bus_addr[23:20] == 4'h2);
    local_access  <= bus_addr[23:8] == 16'h1;
  end

  // Find the slot phase
  // The toggle changes on the falling edge of bx_ref, 12.5 ns into every
  // crossing and between the slot 1 and slot 2 edges, so its change reaches
  // the detector in slot 0. The slot count takes it once after every reset
  // and then holds it.
  (* async_reg = "true" *) logic phase_meta;
  (* async_reg = "true" *) logic phase_sync;

  always_ff @(posedge clk) begin
    phase_meta     <= crossing_toggle;
    phase_sync     <= phase_meta;
    phase_previous <= phase_sync;
  end

  assign phase_change = phase_sync != phase_previous;

  always_ff @(posedge clk) begin
    if (rst) phase_known <= 1'b0;
    else if (phase_change) phase_known <= 1'b1;
  end

  // Capture orbit marker
  // The marker register changes on the falling edge of bx_ref, and only the
  // edge that ends slot 2 reads it, half a crossing later. An engine edge in
  // the register's set-up window therefore never decides the alignment. The
  // crossing that shows the marker is BX 0, so the next one is BX 1.
  always_ff @(posedge clk)
    if (slot == 2'd2) orbit_previous <= orbit;

  assign marker    = slot == 2'd2 && orbit && !orbit_previous;
  assign realign   = marker && phase_known && !(aligned && bx == 12'd0);
  assign bx_ending = realign ? 12'd0 : bx;

  // Count slots and crossings
  logic [1:0]  slot_next;
  logic [11:0] bx_next;

  always_comb begin
    slot_next = slot == 2'd2 ? 2'd0 : slot + 1'b1;
    bx_next   = bx;
    if (rst) begin
      slot_next = '0;
      bx_next   = '0;
    end else begin
      if (!phase_known && phase_change) slot_next = 2'd1;
      if (realign) bx_next = 12'd1;
      else if (slot == 2'd2) bx_next = bx == 12'(ORBIT - 1) ? '0 : bx + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    slot <= slot_next;
    bx   <= bx_next;
    if (rst) begin
      aligned      <= 1'b0;
      realignments <= '0;
    end else if (realign) begin
      aligned <= 1'b1;
      if (aligned && realignments != 8'hFF) realignments <= realignments + 1'b1;
    end
  end

  // Give the engine and the units outside the shell counters of their own,
  // taken from the next count so that they equal the shell's in every cycle
  logic [1:0] engine_slot;

  otf_copy #(.WIDTH(2)) engine_slot_copy (.clk(clk), .d(slot_next), .q(engine_slot));
  otf_copy #(.WIDTH(14)) count_copy (.clk(clk), .d({slot_next, bx_next}), .q({slot_count, bx_count}));

  // Drive the phase reference from slot 1 of BX 2 to slot 1 of BX 5. It is
  // dropped on any realignment so that the output link never sees a
  // shortened or stretched pulse as a good one. The pulse is formed a cycle
  // ahead in the shell's own logic, from slot 0 of BX 2 to slot 0 of BX 5,
  // and only registered again in phase_ref, which sits at a fixed site
  // beside the output link (see the floorplan). A reset or a realignment
  // therefore ends it one cycle after it has been raised in the shell.
  logic phase_ref_early;

  always_ff @(posedge clk) begin
    if (rst || realign) phase_ref_early <= 1'b0;
    else if (aligned && slot == 2'd2 && bx == 12'(PHASE_REF_BX - 1)) phase_ref_early <= 1'b1;
    else if (slot == 2'd2 && bx == 12'(PHASE_REF_BX + 2)) phase_ref_early <= 1'b0;
    phase_ref <= phase_ref_early;
  end

  // Read crossing b at slot 1 of BX b + D - 1, which leaves the link check
  // four cycles before the engine takes the crossing in slot 0, and hold
  // the address for a whole crossing. The difference is formed at the end
  // of the crossing before, from the BX it ends, and wrapped a cycle later.
  always_ff @(posedge clk)
    if (slot == 2'd2) read_next <= {1'b0, bx_ending} + 13'd2 - 13'(d_value);

  always_ff @(posedge clk) begin
    read_strobe <= 1'b0;
    if (rst || realign) begin
      reading <= 1'b0;
    end else if (slot == 2'd0) begin
      reading     <= aligned;
      read_strobe <= aligned;
      read_bx     <= read_next[12] ? 12'(read_next + 13'(ORBIT)) : read_next[11:0];
    end
  end

  assign link_rd_addr = read_bx[3:0];

  // Mask the links that did not align after a clock loss, and let each one
  // rejoin at the first read of BX 0 at which it is locked, so that a link
  // never comes back in the middle of an orbit.
  (* async_reg = "true" *) logic [4:0] recovery_meta;
  (* async_reg = "true" *) logic [4:0] recovery_sync;

  always_ff @(posedge clk) begin
    recovery_meta <= {recovery_pending, recovery_mask};
    recovery_sync <= recovery_meta;
  end

  always_ff @(posedge clk) begin
    if (rst)
      recovery_held <= recovery_sync[4] ? recovery_sync[3:0] : '0;
    else if (slot == 2'd0 && read_next == 13'd0)
      recovery_held <= recovery_held & ~link_locked;
  end

  assign effective_mask = link_mask | recovery_held;

  // Check links. The read address has moved on by the time a check answers,
  // so the crossing number comes back with the check.
  for (genvar i = 0; i < LINKS; i++) begin : link
    otf_link_check check (
      .clk       (clk),
      .rst       (rst),
      .read      (read_strobe),
      .read_bx   (read_bx),
      .rd_data   (link_rd_data[otf_pkg::LINK_ENTRY_W*i +: otf_pkg::LINK_ENTRY_W]),
      .mask      (effective_mask[i]),
      .out_valid (check_valid[i]),
      .out_bx    (check_bx[i]),
      .stubs     (check_stubs[i]),
      .link_ok   (check_ok[i]),
      .crc_error (crc_error[i]),
      .tag_error (tag_error[i]),
      .locked    (link_locked[i])
    );
  end

  // Present the crossing to the engine in slot 0 of the next crossing. The
  // check answers in slot 2, four cycles after the read. Playback replaces
  // every link, and a played crossing beyond its length has no stubs.
  logic       play_select;
  logic [3:0] link_take;

  assign play_select = play_active && !play_empty;
  for (genvar i = 0; i < LINKS; i++) begin : g_take
    assign link_take[i] = !play_active && check_ok[i] && !effective_mask[i];
  end

  always_ff @(posedge clk) begin
    engine_valid <= 1'b0;
    if (slot == 2'd2) begin
      engine_bx  <= check_bx[0];
      taken_mask <= play_active ? '0 : effective_mask;
      for (int i = 0; i < LINKS; i++)
        engine_stubs[96*i +: 96] <= play_select ? play_stubs[96*i +: 96] :
                                    link_take[i] ? check_stubs[i] : '0;
    end
    if (!rst && slot == 2'd2 && reading && !realign)
      engine_valid <= &check_valid;
  end

  // Count link errors a cycle after the check, from copies taken beside
  // the counters, since the checks sit at the link banks
  logic       count_strobe;
  logic [3:0] crc_seen;
  logic [3:0] tag_seen;

  always_ff @(posedge clk) begin
    count_strobe <= !rst && slot == 2'd2 && reading && !realign;
    crc_seen     <= crc_error;
    tag_seen     <= tag_error;
    if (rst) begin
      for (int i = 0; i < LINKS; i++) begin
        crc_count[i] <= '0;
        tag_count[i] <= '0;
      end
    end else if (count_strobe) begin
      for (int i = 0; i < LINKS; i++) begin
        if (crc_seen[i] && crc_count[i] != 16'hFFFF) crc_count[i] <= crc_count[i] + 1'b1;
        if (tag_seen[i] && tag_count[i] != 16'hFFFF) tag_count[i] <= tag_count[i] + 1'b1;
      end
    end
  end

  // Taps for the readout and playback
  assign taken_valid = engine_valid;
  assign taken_bx    = engine_bx;
  assign taken_stubs = engine_stubs;

  otf_engine #(
    .TRIPLETS (TRIPLETS),
    .IMAGE    (IMAGE)
  ) engine (
    .clk          (clk),
    .rst          (rst),
    .slot         (engine_slot),
    .in_valid     (engine_valid),
    .in_bx        (engine_bx),
    .in_stubs     (engine_stubs),
    .out_valid    (result_valid),
    .out_bx       (result_bx),
    .out_words    (result_words),
    .tbl_req      (tbl_req),
    .tbl_we       (request_we),
    .tbl_addr     (request_addr),
    .tbl_wdata    (request_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_err      (tbl_err),
    .tbl_rdata    (tbl_rdata),
    .config_clear (config_clear),
    .depth        (engine_depth),
    .triplet_count(triplet_count),
    .displaced    (displaced)
  );

  // Register engine results
  always_ff @(posedge clk) begin
    done_valid <= result_valid && !rst;
    done_bx    <= result_bx;
    done_words <= result_words;
  end

  // Write results into entry (b + L) mod 3564 mod 16, which is the entry the
  // output link reads for crossing b + L. Until aligned, sweep the buffer
  // with empty entries.
  assign target_sum   = {1'b0, done_bx} + 13'(l_value);
  assign target_entry = target_sum >= 13'(ORBIT) ? target_sum[3:0] - 4'(ORBIT) : target_sum[3:0];

  always_ff @(posedge clk) begin
    if (rst || !aligned) begin
      out_wr_en   <= 1'b1;
      out_wr_addr <= sweep_addr;
      out_wr_data <= '0;
      sweep_addr  <= sweep_addr + 1'b1;
    end else begin
      out_wr_en   <= done_valid;
      out_wr_addr <= target_entry;
      out_wr_data <= {1'b1, done_bx, done_words};
    end
  end

  // Synchronize lane status
  always_ff @(posedge clk) begin
    lane_meta <= lane_status;
    lane_sync <= lane_meta;
  end

  // Check ranges against the engine depth. The bounds that depend on D and
  // L are registered, so that a write compares only a few bits in its cycle.
  // The depth is a constant of the engine, but the shell is synthesized
  // without it, so the division by three is built (16 LUTs and 24 carry
  // cells) and registered. It is valid from the second cycle after
  // configuration.
  always_ff @(posedge clk) begin
    engine_crossings <= 6'((8'(engine_depth) + 8'(SHELL_DEPTH + 2)) / 8'd3);
    d_ceiling        <= 7'(l_value) - 7'(engine_crossings) - 7'd1;
    l_floor          <= 7'(d_value) + 7'(engine_crossings) + 7'd1;
  end

  // Test the write data a cycle after the request, which the crossing holds
  // until the answer, so that the write decode starts from registers
  always_ff @(posedge clk) begin
    d_in_range     <= request_wdata[31:4] == '0 && request_wdata[3:0] >= 4'(D_MIN) &&
                      request_wdata[3:0] <= 4'(D_MAX) && {3'd0, request_wdata[3:0]} <= d_ceiling;
    l_in_range     <= request_wdata[31:5] == '0 && request_wdata[4:0] <= 5'(L_MAX) &&
                      {2'd0, request_wdata[4:0]} >= l_floor;
    step_in_range  <= request_wdata[31:7] == '0 && request_wdata[6:0] != '0;
    dwell_in_range <= request_wdata[31:16] == '0 && request_wdata[15:0] != '0;
  end

  // Pick the addressed lane of every link, then the link, before the read,
  // so that the 32-lane multiplexer takes two cycles of its own. The address
  // is held from the request to the answer.
  logic [12:0] lane_pick [LINKS];
  logic [12:0] lane_word;

  // Each link's multiplexer takes the lane number from a copy of its own,
  // taken from the held bus address like request_addr, so that the select
  // does not cross the die from the shell's one copy.
  logic [2:0] lane_select [LINKS];
  logic [1:0] link_select;

  for (genvar i = 0; i < LINKS; i++) begin : g_lane_select
    otf_copy #(.WIDTH(3)) copy (.clk(clk), .d(bus_addr[2:0]), .q(lane_select[i]));
  end

  otf_copy #(.WIDTH(2)) link_select_copy (.clk(clk), .d(bus_addr[4:3]), .q(link_select));

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS; i++) lane_pick[i] <= lane_sync[104*i + 13*lane_select[i] +: 13];
    lane_word <= lane_pick[link_select];
  end

  always_comb begin
    local_err   = 1'b0;
    local_rdata = '0;
    casez (request_addr[7:0])
      8'h00: local_rdata = {4'd0, read_bx, realignments, 7'd0, aligned};
      8'h01: begin
        local_rdata = 32'(d_value);
        local_err   = request_we && !d_in_range;
      end
      8'h02: begin
        local_rdata = 32'(l_value);
        local_err   = request_we && !l_in_range;
      end
      8'h03: begin
        local_rdata = 32'(link_mask);
        local_err   = request_we && request_wdata[31:4] != '0;
      end
      8'h04: local_rdata = 32'(link_locked);
      8'b0000_10??: local_rdata = 32'(crc_count[request_addr[1:0]]);
      8'b0000_11??: local_rdata = 32'(tag_count[request_addr[1:0]]);
      8'h10: begin
        local_rdata = 32'(step_value);
        local_err   = request_we && !step_in_range;
      end
      8'h11: begin
        local_rdata = 32'(dwell_value);
        local_err   = request_we && !dwell_in_range;
      end
      8'b010?_????: begin
        local_rdata = {14'd0, lane_word[11 +: 2], 4'd0, lane_word[7 +: 4], 1'b0, lane_word[6:0]};
      end
      default: local_err = 1'b1;
    endcase
    if (request_we && !writable) local_err = 1'b1;
  end

  // Register the local read before the answer, three cycles after the
  // registered request: two for the lane pick, one for the decode.
  logic [1:0]  local_wait;
  logic        local_err_q;
  logic        local_write_q;
  logic [31:0] local_rdata_q;

  // Every read is taken in its request cycle, before its own write; a lane
  // status read is taken again once its lane pick is there. The verdict
  // waits a cycle for the range tests.
  always_ff @(posedge clk) begin
    if (local_wait == 2'd0 || (local_wait == 2'd2 && request_addr[7:5] == 3'b010))
      local_rdata_q <= local_access ? local_rdata : '0;
    if (local_wait == 2'd3) begin
      local_err_q   <= !local_access || local_err;
      local_write_q <= request_we && local_access && !local_err;
    end
  end

  // Send the extension port its own copy of the request, which the port's
  // units copy again next to their decode, and register their answer
  // before it is used.
  logic        ext_answer;
  logic        ext_answer_err;
  logic [31:0] ext_answer_rdata;

  otf_copy #(.WIDTH(57)) ext_copy (
    .clk (clk),
    .d   ({request_we, request_addr, request_wdata}),
    .q   ({ext_we, ext_addr, ext_wdata})
  );

  always_ff @(posedge clk) begin
    ext_answer       <= ext_ack && ext_wait && !rst;
    ext_answer_err   <= ext_err;
    ext_answer_rdata <= ext_rdata;
  end

  // A unit on the extension port answers within 16 cycles. One that does
  // not, because it is broken or held, gets an error after 31, so that the
  // shell never hangs on it.
  always_ff @(posedge clk) begin
    bus_ack <= 1'b0;
    tbl_req <= 1'b0;
    ext_req <= 1'b0;
    if (rst) begin
      table_wait <= 1'b0;
      local_wait <= 2'd0;
      ext_wait   <= 1'b0;
    end else if (ext_wait) begin
      ext_timer <= ext_timer - 5'd1;
      if (ext_answer || ext_timer == 5'd0) begin
        bus_ack   <= 1'b1;
        bus_err   <= !ext_answer || ext_answer_err;
        bus_rdata <= ext_answer ? ext_answer_rdata : '0;
        ext_wait  <= 1'b0;
      end
    end else if (table_wait) begin
      if (tbl_ack) begin
        bus_ack    <= 1'b1;
        bus_err    <= tbl_err;
        bus_rdata  <= tbl_rdata;
        table_wait <= 1'b0;
      end
    end else if (local_wait == 2'd1) begin
      bus_ack    <= 1'b1;
      bus_err    <= local_err_q;
      bus_rdata  <= local_rdata_q;
      local_wait <= 2'd0;
    end else if (local_wait != 2'd0) begin
      local_wait <= local_wait - 2'd1;
    end else if (request) begin
      if (ext_access) begin
        ext_req   <= 1'b1;
        ext_wait  <= 1'b1;
        ext_timer <= 5'd31;
      end else if (table_access) begin
        tbl_req    <= 1'b1;
        table_wait <= 1'b1;
      end else begin
        local_wait <= 2'd3;
      end
    end
  end

  // Write engine registers
  always_ff @(posedge clk) begin
    if (config_clear) begin
      d_value   <= 4'(D_DEFAULT);
      l_value   <= 5'(L_DEFAULT);
      link_mask <= '0;
      step_value  <= 8'd1;
      dwell_value <= 16'd64;
    end else if (local_wait == 2'd1 && local_write_q && !rst) begin
      // The write lands with the answer, from the decode of the request
      // cycle; address and data are held until the answer.
      case (request_addr[7:0])
        8'h01:   d_value   <= request_wdata[3:0];
        8'h02:   l_value   <= request_wdata[4:0];
        8'h03:   link_mask <= request_wdata[3:0];
        8'h10:   step_value  <= request_wdata[7:0];
        default: dwell_value <= request_wdata[15:0];
      endcase
    end
  end

  // Pass the eye-scan settings on from a register of their own, so that the
  // write decode stays in the shell and only a register crosses to the links
  always_ff @(posedge clk) begin
    eye_step  <= step_value;
    eye_dwell <= dwell_value;
  end

endmodule
