// Clock-loss monitor

module otf_monitor #(
  parameter int STEADY      = 125_000,
  parameter int LOCK_HOLD   = 12_500,
  parameter int PLL_TIMEOUT = 1_250_000,
  parameter int PLL_RESET   = 125_000,
  parameter int LINK_WAIT   = 300_000
) (
  input  logic        osc_clk,
  input  logic        rst,
  input  logic        bx_clk,

  // Clock control
  input  logic [2:0]  pll_locked,
  output logic [2:0]  pll_reset,
  output logic [2:0]  divider_reset,
  output logic [2:0]  edge_stop,
  output logic [2:0]  clocks_running,

  // Domain holds
  output logic        engine_hold,
  output logic        left_hold,
  output logic        right_hold,
  output logic        out_hold,

  // Links and readout
  input  logic [3:0]  link_aligned,
  input  logic        gap_written,
  output logic        loss_pending,
  output logic        loss_joined,
  output logic        record_ready,
  output logic [31:0] loss_duration,
  output logic [3:0]  recovery_mask,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata
);

  localparam int LOSS_LIMIT    = 32;
  localparam int STEADY_GAP    = 8;
  localparam int SETTLE        = 8;
  localparam int RELEASE_DELAY = 4;

  localparam int STEADY_W = $clog2(STEADY + 1);
  localparam int HOLD_W   = $clog2(LOCK_HOLD + 1);
  localparam int TIMER_W  = $clog2((PLL_TIMEOUT > PLL_RESET ? PLL_TIMEOUT : PLL_RESET) + 1);
  localparam int WAIT_W   = $clog2((LINK_WAIT > SETTLE ? LINK_WAIT : SETTLE) + 1);

  typedef enum logic [2:0] {
    STOPPED = 3'd0,
    LOCKING = 3'd1,
    DIVIDER = 3'd2,
    EDGE    = 3'd3,
    LINKS   = 3'd4,
    RUN     = 3'd5
  } state_t;

  state_t state;

  // Toggle on the crossing clock
  logic bx_toggle;

  initial bx_toggle = 1'b0;

  always_ff @(posedge bx_clk) bx_toggle <= !bx_toggle;

  // Synchronize the asynchronous inputs
  (* async_reg = "true" *) logic       bx_meta, bx_sync;
  (* async_reg = "true" *) logic [2:0] lock_meta, lock_sync;
  (* async_reg = "true" *) logic [3:0] aligned_meta, aligned_sync;
  (* async_reg = "true" *) logic       gap_meta, gap_sync;
  logic bx_last;

  always_ff @(posedge osc_clk) begin
    bx_meta      <= bx_toggle;
    bx_sync      <= bx_meta;
    bx_last      <= bx_sync;
    lock_meta    <= pll_locked;
    lock_sync    <= lock_meta;
    aligned_meta <= link_aligned;
    aligned_sync <= aligned_meta;
    gap_meta     <= gap_written;
    gap_sync     <= gap_meta;
  end

  logic bx_change;

  assign bx_change = bx_sync != bx_last;

  // Count cycles without a crossing-clock edge
  logic [5:0] quiet;
  logic       bx_lost, bx_gap;

  always_ff @(posedge osc_clk) begin
    if (rst || bx_change) begin
      quiet   <= '0;
      bx_lost <= 1'b0;
    end else if (quiet != 6'(LOSS_LIMIT - 1)) begin
      quiet <= quiet + 1'b1;
    end else begin
      bx_lost <= 1'b1;
    end
  end

  assign bx_gap = !bx_change && quiet >= 6'(STEADY_GAP - 1);

  // Detect a loss
  logic loss;

  assign loss = state != STOPPED && (bx_lost || (state != LOCKING && lock_sync != 3'b111));

  // Time the steady run of the crossing clock
  logic                run_open;
  logic [STEADY_W-1:0] run_count;
  logic                run_start, bx_steady;

  assign run_start = !run_open && bx_change && !loss;

  always_ff @(posedge osc_clk) begin
    if (rst || bx_gap || loss) begin
      run_open  <= 1'b0;
      run_count <= '0;
    end else if (run_start) begin
      run_open <= 1'b1;
    end else if (run_open && run_count != STEADY_W'(STEADY)) begin
      run_count <= run_count + 1'b1;
    end
  end

  assign bx_steady = run_count == STEADY_W'(STEADY);

  // Watch the lock of each PLL and reset it again when lock is overdue
  logic [2:0] pll_steady, pll_pulse, pll_overdue, pulse_last;
  logic [7:0] pll_resets [3];

  always_ff @(posedge osc_clk) pulse_last <= pll_pulse;

  logic timer_clear;

  always_ff @(posedge osc_clk) timer_clear <= rst || state != LOCKING || loss;

  for (genvar p = 0; p < 3; p++) begin : pll
    logic [HOLD_W-1:0]  hold_count;
    logic [TIMER_W-1:0] timer;

    // Register the end of the hold with the count, so that the overdue test
    // starts from a flip-flop
    always_ff @(posedge osc_clk) begin
      if (rst || state == STOPPED || !lock_sync[p] || pll_pulse[p]) begin
        hold_count    <= '0;
        pll_steady[p] <= 1'b0;
      end else begin
        if (hold_count != HOLD_W'(LOCK_HOLD)) hold_count <= hold_count + 1'b1;
        pll_steady[p] <= hold_count >= HOLD_W'(LOCK_HOLD - 1);
      end
    end

    assign pll_overdue[p] = !pll_pulse[p] && !pll_steady[p] && timer == TIMER_W'(PLL_TIMEOUT - 1);

    // Clear the timers and end the reset pulse a cycle after the recovery
    // leaves LOCKING, from a register, so that the state decode does not
    // drive their reset net. A pulse that ends on a loss therefore lasts one
    // cycle longer, and the timers only matter in LOCKING, which the state
    // machine never re-enters within two cycles.
    always_ff @(posedge osc_clk) begin
      if (timer_clear) pll_pulse[p] <= 1'b0;
      else if (pll_pulse[p] && timer == TIMER_W'(PLL_RESET - 1)) pll_pulse[p] <= 1'b0;
      else if (!pll_pulse[p] && !pll_steady[p] && pll_overdue[p]) pll_pulse[p] <= 1'b1;
    end

    always_ff @(posedge osc_clk) begin
      if (timer_clear) begin
        timer <= '0;
      end else if (pll_pulse[p]) begin
        timer <= timer + 1'b1;
        if (timer == TIMER_W'(PLL_RESET - 1)) timer <= '0;
      end else if (pll_steady[p] || pll_overdue[p]) begin
        timer <= '0;
      end else begin
        timer <= timer + 1'b1;
      end
    end

    // Count the resets given for overdue lock
    always_ff @(posedge osc_clk) begin
      if (rst) pll_resets[p] <= '0;
      else if (pll_pulse[p] && !pulse_last[p] && pll_resets[p] != 8'hff)
        pll_resets[p] <= pll_resets[p] + 1'b1;
    end
  end

  // Step through the recovery
  logic              started;
  logic [WAIT_W-1:0] state_count;
  logic              links_done, release_engine;

  assign links_done     = aligned_sync == 4'hf || state_count == WAIT_W'(LINK_WAIT - 1);
  assign release_engine = state == LINKS && links_done && !loss;

  always_ff @(posedge osc_clk) begin
    if (rst || loss) begin
      state       <= STOPPED;
      state_count <= '0;
    end else begin
      case (state)
        STOPPED: if (bx_steady) state <= LOCKING;
        LOCKING: begin
          state_count <= '0;
          if (pll_steady == 3'b111) state <= DIVIDER;
        end
        DIVIDER, EDGE: begin
          state_count <= state_count + 1'b1;
          if (state_count == WAIT_W'(SETTLE - 1)) begin
            state_count <= '0;
            if (state == DIVIDER) state <= EDGE;
            else state <= LINKS;
          end
        end
        LINKS: begin
          state_count <= state_count + 1'b1;
          if (links_done) state <= RUN;
        end
        RUN: ;
        default: state <= STOPPED;
      endcase
    end
  end

  always_ff @(posedge osc_clk) begin
    if (rst) started <= 1'b0;
    else if (release_engine) started <= 1'b1;
  end

  // Drive the clock controls and holds from registers, so the primitives and
  // reset synchronizers never see a decode glitch. All of them start asserted
  // at configuration, before the first oscillator edge.
  logic [RELEASE_DELAY-1:0] run_age;

  initial begin
    run_age        = '0;
    state          = STOPPED;
    pll_reset      = 3'b111;
    divider_reset  = 3'b111;
    edge_stop      = 3'b111;
    clocks_running = 3'b000;
    engine_hold    = 1'b1;
    left_hold      = 1'b1;
    right_hold     = 1'b1;
    out_hold       = 1'b1;
    loss_pending   = 1'b0;
    loss_joined    = 1'b0;
    record_ready   = 1'b0;
  end

  // Release the engine a few cycles after the record and mask are published,
  // because the engine takes them through its own synchronizer while it is
  // still in reset
  always_ff @(posedge osc_clk) run_age <= {run_age[RELEASE_DELAY-2:0], !rst && state == RUN};

  always_ff @(posedge osc_clk) begin
    pll_reset      <= {3{rst || state == STOPPED}} | pll_pulse;
    divider_reset  <= {3{rst || state == STOPPED || state == LOCKING}};
    edge_stop      <= {3{rst || state == STOPPED || state == LOCKING || state == DIVIDER}};
    clocks_running <= {3{!rst && (state == LINKS || state == RUN)}};
    left_hold      <= rst || !(state == LINKS || state == RUN);
    right_hold     <= rst || !(state == LINKS || state == RUN);
    out_hold       <= rst || !(state == LINKS || state == RUN);
    engine_hold    <= rst || state != RUN || !run_age[RELEASE_DELAY-1];
  end

  // Keep the loss record
  // A record opens at a loss from RUN when none is owed, or when the one owed
  // was written in this cycle. A gap record written after the monitor left RUN
  // again covers only the losses before that exit, so the record then
  // restarts at the exit. loss_pending rises only while gap_written is low,
  // so that every record ends with a full handshake. loss_joined marks a
  // loss that joins the record while loss_pending stays high, so that the
  // readout counts the accepts of the new outage in the same record.
  logic        counted, in_run_next, owed, owed_next, pending_next;
  logic        record_done, record_late, record_open;
  logic [1:0]  loss_cause;
  logic [31:0] now, since_record, since_exit, since_exit_next;
  logic [31:0] run_record, run_exit, loss_time;
  logic [15:0] loss_count, link_timeouts;

  assign counted         = loss && started;
  assign in_run_next     = !loss && (state == RUN || release_engine);
  assign record_done     = gap_sync && loss_pending && state == RUN;
  assign record_late     = gap_sync && loss_pending && state != RUN;
  assign record_open     = counted && (!owed || record_done);
  assign owed_next       = counted || (owed && !record_done);
  assign pending_next    = owed_next && !record_done && !record_late && (loss_pending || !gap_sync);
  assign since_exit_next = (since_exit == '1) ? since_exit : since_exit + 1'b1;

  always_ff @(posedge osc_clk) begin
    if (rst) begin
      now          <= '0;
      since_record <= '0;
      since_exit   <= '0;
      owed         <= 1'b0;
      loss_pending <= 1'b0;
      loss_joined  <= 1'b0;
      record_ready <= 1'b0;
      loss_cause   <= '0;
      loss_count   <= '0;
      loss_time    <= '0;
    end else begin
      now <= now + 1'b1;

      if (counted && state == RUN) since_exit <= 32'd1;
      else since_exit <= since_exit_next;

      if (record_open) since_record <= 32'd1;
      else if (record_late) since_record <= since_exit_next;
      else if (since_record != '1) since_record <= since_record + 1'b1;

      owed         <= owed_next;
      loss_pending <= pending_next;
      loss_joined  <= counted && owed && loss_pending && pending_next;
      record_ready <= pending_next && in_run_next;

      if (counted) begin
        loss_cause <= {bx_lost, !bx_lost};
        loss_time  <= now;
        if (loss_count != 16'hffff) loss_count <= loss_count + 1'b1;
      end else if (started && state == STOPPED && bx_lost) begin
        loss_cause[1] <= 1'b1;
      end
    end
  end

  // Capture both elapsed times at the start of the run that ends the outage
  always_ff @(posedge osc_clk) begin
    if (rst) begin
      run_record <= '0;
      run_exit   <= '0;
    end else if (state == STOPPED && run_start) begin
      run_record <= record_late ? since_exit : since_record;
      run_exit   <= since_exit;
    end else if (record_late) begin
      run_record <= run_exit;
    end
  end

  // Publish the record and the link mask as the engine is released
  always_ff @(posedge osc_clk) begin
    if (rst) begin
      loss_duration <= '0;
      recovery_mask <= '0;
      link_timeouts <= '0;
    end else if (release_engine) begin
      recovery_mask <= owed ? ~aligned_sync : 4'h0;
      if (owed) loss_duration <= run_record;
      if (aligned_sync != 4'hf && link_timeouts != 16'hffff) link_timeouts <= link_timeouts + 1'b1;
    end
  end

  // Answer register reads
  logic [4:0]  offset;
  logic [31:0] read_value;
  logic        read_known;

  assign offset = reg_addr[4:0];

  always_comb begin
    read_known = 1'b1;
    case (offset)
      5'h00: read_value = {6'd0, loss_cause, 2'd0, owed, gap_sync, aligned_sync, 1'b0, pll_steady, 1'b0,
                           lock_sync, started, bx_lost, bx_steady, record_ready, loss_pending, state};
      5'h01: read_value = {16'd0, loss_count};
      5'h02: read_value = loss_duration;
      5'h03: read_value = loss_time;
      5'h04: read_value = {8'd0, pll_resets[2], pll_resets[1], pll_resets[0]};
      5'h05: read_value = {28'd0, recovery_mask};
      5'h06: read_value = {16'd0, link_timeouts};
      5'h07: read_value = now;
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge osc_clk) begin
    reg_ack <= reg_req && !rst;
    if (rst) begin
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_req) begin
      reg_err   <= reg_we || !read_known;
      reg_rdata <= (reg_we || !read_known) ? 32'd0 : read_value;
    end
  end

endmodule
