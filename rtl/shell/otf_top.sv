// Overlap track finder top level

module otf_top #(
  parameter int IMAGE        = 0,
  parameter int TRIPLETS     = 10,
  parameter int STEADY       = 125_000,
  parameter int LOCK_HOLD    = 12_500,
  parameter int PLL_TIMEOUT  = 1_250_000,
  parameter int PLL_RESET    = 125_000,
  parameter int LINK_WAIT    = 300_000,
  parameter int PHY_RESET_CYCLES = 1_250_000
) (
  // Backplane
  input  logic       bx_clk,
  input  logic       l1a,
  input  logic       orbit,

  // Links
  input  logic [7:0] link0_rx,
  input  logic [7:0] link1_rx,
  input  logic [7:0] link2_rx,
  input  logic [7:0] link3_rx,
  output logic [7:0] out_tx,

  // Oscillator
  input  logic       osc_clk,

  // USB FIFO
  input  logic       usb_clk,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // Ethernet PHY
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n
);

  localparam int ENGINE_DOMAIN = 0;
  localparam int OUT_DOMAIN    = 5;
  localparam int READOUT_DOMAIN = 6;

  // Host reset length in bridge cycles, and the domain cycles that a register
  // access arriving in a reset waits for the release
  localparam int HOST_RESET   = 64;
  localparam int HOST_RESET_W = $clog2(HOST_RESET);
  localparam int BUS_HOLD     = 256;

  // Generate clocks
  logic       osc_rst;
  logic       engine_clk;
  logic       left_eclk, left_word_clk, right_eclk, right_word_clk, out_eclk, out_word_clk;
  logic [2:0] pll_locked, pll_reset, divider_reset, edge_stop, clocks_running;
  logic       engine_hold, left_hold, right_hold, out_hold;

  otf_reset_sync osc_reset (.clk(osc_clk), .arst(1'b0), .rst(osc_rst));

  logic       bx_ref;

  otf_clocks clocks (
    .bx_clk,
    .bx_ref,
    .pll_reset, .divider_reset, .edge_stop,
    .engine_clk,
    .left_eclk, .left_word_clk,
    .right_eclk, .right_word_clk,
    .out_eclk, .out_word_clk,
    .pll_locked
  );

  // Capture the backplane signals on the falling edge of bx_ref, half a
  // crossing after they change. The accept register stays in the fabric,
  // because its pad also feeds the osc_clk accept counter and nextpnr packs
  // an I/O register only when it is the pad's one load.
  (* syn_useioff *) logic orbit_capture;
  logic l1a_capture;
  logic crossing_toggle;

  initial crossing_toggle = 1'b0;

  always_ff @(negedge bx_ref) begin
    orbit_capture   <= orbit;
    l1a_capture     <= l1a;
    crossing_toggle <= !crossing_toggle;
  end

  // Watch for clock loss and sequence the clocks
  logic [3:0]  link_aligned;
  logic        gap_written;
  logic        loss_pending;
  logic        loss_joined;
  logic [31:0] loss_duration;
  logic [3:0]  recovery_mask;
  logic        monitor_req, monitor_we, monitor_ack, monitor_err;
  logic [23:0] monitor_addr;
  logic [31:0] monitor_wdata, monitor_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_monitor #(
    .STEADY     (STEADY),
    .LOCK_HOLD  (LOCK_HOLD),
    .PLL_TIMEOUT(PLL_TIMEOUT),
    .PLL_RESET  (PLL_RESET),
    .LINK_WAIT  (LINK_WAIT)
  ) monitor (
    .osc_clk,
    .rst          (osc_rst),
    .bx_clk       (bx_ref),
    .pll_locked, .pll_reset, .divider_reset, .edge_stop, .clocks_running,
    .engine_hold, .left_hold, .right_hold, .out_hold,
    .link_aligned,
    .gap_written,
    .loss_pending, .loss_joined, .record_ready(), .loss_duration, .recovery_mask,
    .reg_req      (monitor_req),
    .reg_we       (monitor_we),
    .reg_addr     (monitor_addr),
    .reg_wdata    (monitor_wdata),
    .reg_ack      (monitor_ack),
    .reg_err      (monitor_err),
    .reg_rdata    (monitor_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */


  // Build domain resets
  logic [6:0] reset_request;
  logic [6:0] host_reset;
  logic       bridge_rst, out_rst;
  // Units take the engine reset as an asynchronous or a synchronous reset
  /* verilator lint_off SYNCASYNCNET */
  logic       engine_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic [3:0] link_rst;
  logic [3:0] link_word_clk;
  logic [3:0] side_hold;

  assign link_word_clk = {right_word_clk, right_word_clk, left_word_clk, left_word_clk};
  assign side_hold     = {right_hold, right_hold, left_hold, left_hold};

  otf_reset_sync bridge_reset (.clk(usb_clk), .arst(1'b0), .rst(bridge_rst));

  // Hold every host reset for HOST_RESET bridge cycles after the bridge's own
  // pulse, which is shorter than one command. The longer reset lets the
  // command after the write reach its bus crossing while the domain is still
  // in reset, so that the crossing presents it in the first cycle after the
  // release.
  logic [HOST_RESET_W-1:0] host_reset_timer [7];

  initial begin
    host_reset = '0;
    for (int n = 0; n < 7; n++) host_reset_timer[n] = '0;
  end

  always_ff @(posedge usb_clk) begin
    for (int n = 0; n < 7; n++) begin
      if (reset_request[n]) host_reset_timer[n] <= HOST_RESET_W'(HOST_RESET - 1);
      else if (host_reset_timer[n] != '0) host_reset_timer[n] <= host_reset_timer[n] - 1'b1;
      host_reset[n] <= reset_request[n] || host_reset_timer[n] != '0;
    end
  end

  // The engine reset reaches the engine, the playback, the output link's
  // write side, the readout's engine side and the bus. Each group has its
  // own copy of the synchronizer's final stage, so that no one reset net
  // spans the die from the engine rows to the shell's.
  /* verilator lint_off SYNCASYNCNET */
  logic play_rst, out_wr_rst, readout_engine_rst, bus_engine_rst;
  /* verilator lint_on SYNCASYNCNET */

  otf_reset_sync #(.COPIES(5)) engine_reset (
    .clk (engine_clk),
    .arst(reset_request[ENGINE_DOMAIN] || host_reset[ENGINE_DOMAIN] || engine_hold || !pll_locked[0]),
    .rst ({bus_engine_rst, readout_engine_rst, out_wr_rst, play_rst, engine_rst})
  );

  for (genvar i = 0; i < 4; i++) begin : link_reset
    otf_reset_sync synchronizer (
      .clk (link_word_clk[i]),
      .arst(reset_request[1 + i] || host_reset[1 + i] || side_hold[i]),
      .rst (link_rst[i])
    );
  end

  otf_reset_sync out_reset (
    .clk (out_word_clk),
    .arst(reset_request[OUT_DOMAIN] || host_reset[OUT_DOMAIN] || out_hold),
    .rst (out_rst)
  );

  // The readout's osc_clk side, the MAC and the FIFO read side have only the
  // host's reset, so that events already accepted leave through a clock loss.
  logic readout_rst;

  otf_reset_sync readout_reset (
    .clk (osc_clk),
    .arst(reset_request[READOUT_DOMAIN] || host_reset[READOUT_DOMAIN]),
    .rst (readout_rst)
  );

  // The engine's bus crossing waits out a link or output-link reset as well,
  // because the lane status and L of those domains are read through it. It
  // sees their release two engine cycles late, through a synchronizer of its
  // own.
  logic peripheral_rst, engine_bus_rst;

  otf_reset_sync peripheral_reset (
    .clk (engine_clk),
    .arst(|link_rst || out_rst),
    .rst (peripheral_rst)
  );

  assign engine_bus_rst = bus_engine_rst || peripheral_rst;

  // Bridge the USB FIFO
  logic [7:0]  engine_triplets;
  logic        engine_displaced;
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic        config_clear;
  logic        bus_req, bus_we, bus_ack;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  assign usb_data = usb_data_oe ? usb_data_out : 8'bz;

  otf_usb_bridge bridge (
    .usb_clk,
    .rst           (bridge_rst),
    .triplet_count (engine_triplets),
    .displaced     (engine_displaced),
    .data_in       (usb_data),
    .data_out      (usb_data_out),
    .data_oe       (usb_data_oe),
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reset_request,
    .config_clear,
    .domain_reset  ({readout_rst, out_rst, link_rst, bus_engine_rst}),
    .pll_locked,
    .clocks_running,
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata
  );

  // Route the bus by address: 0x0003xx to osc_clk, everything else to the
  // engine. Only the crossing that took the request answers it.
  logic        osc_target;
  logic        engine_bus_req, engine_bus_ack, osc_bus_req, osc_bus_ack;
  logic [1:0]  engine_bus_status, osc_bus_status;
  logic [31:0] engine_bus_rdata, osc_bus_rdata;

  assign osc_target     = bus_addr[23:8] == 16'h0003;
  assign engine_bus_req = bus_req && !osc_target;
  assign osc_bus_req    = bus_req && osc_target;
  assign bus_ack        = engine_bus_ack || osc_bus_ack;
  assign bus_status     = osc_bus_ack ? osc_bus_status : engine_bus_status;
  assign bus_rdata      = osc_bus_ack ? osc_bus_rdata : engine_bus_rdata;

  // Carry the register bus into the engine domain
  logic        engine_req, engine_we, engine_ack, engine_err;
  logic [23:0] engine_addr;
  logic [31:0] engine_wdata, engine_rdata;
  logic        engine_config_clear;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_bus_cdc #(.HOLD(BUS_HOLD)) bus_cdc (
    .m_clk   (usb_clk),
    .m_rst   (bridge_rst),
    .m_req   (engine_bus_req),
    .m_we    (bus_we),
    .m_addr  (bus_addr),
    .m_wdata (bus_wdata),
    .m_ack   (engine_bus_ack),
    .m_status(engine_bus_status),
    .m_rdata (engine_bus_rdata),
    .m_domain_reset(),
    .m_pulse (config_clear),
    .s_clk   (engine_clk),
    .s_rst   (engine_bus_rst),
    .s_req   (engine_req),
    .s_we    (engine_we),
    .s_addr  (engine_addr),
    .s_wdata (engine_wdata),
    .s_ack   (engine_ack),
    .s_err   (engine_err),
    .s_rdata (engine_rdata),
    .s_pulse (engine_config_clear)
  );

  // Carry the register bus into the osc_clk domain
  logic        osc_cdc_req, osc_cdc_we;
  logic [23:0] osc_cdc_addr;
  logic [31:0] osc_cdc_wdata;
  logic        osc_req, osc_we, osc_ack, osc_err;
  logic [23:0] osc_addr;
  logic [31:0] osc_wdata, osc_rdata;
  logic        osc_config_clear;

  otf_bus_cdc #(.HOLD(BUS_HOLD)) osc_bus_cdc (
    .m_clk   (usb_clk),
    .m_rst   (bridge_rst),
    .m_req   (osc_bus_req),
    .m_we    (bus_we),
    .m_addr  (bus_addr),
    .m_wdata (bus_wdata),
    .m_ack   (osc_bus_ack),
    .m_status(osc_bus_status),
    .m_rdata (osc_bus_rdata),
    .m_domain_reset(),
    .m_pulse (config_clear),
    .s_clk   (osc_clk),
    .s_rst   (readout_rst),
    .s_req   (osc_cdc_req),
    .s_we    (osc_cdc_we),
    .s_addr  (osc_cdc_addr),
    .s_wdata (osc_cdc_wdata),
    .s_ack   (osc_ack),
    .s_err   (osc_err),
    .s_rdata (osc_rdata),
    .s_pulse (osc_config_clear)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register the request next to the units, so that their decode does not
  // start at the bus crossing. The crossing holds address and data until the
  // answer, so the copies hold still as well.
  always_ff @(posedge osc_clk) begin
    osc_req   <= osc_cdc_req && !readout_rst;
    osc_we    <= osc_cdc_we;
    osc_addr  <= osc_cdc_addr;
    osc_wdata <= osc_cdc_wdata;
  end

  // Decode the osc_clk units: readout 0x300, MAC 0x320, monitor 0x340. An
  // address beyond them is refused a cycle after the request.
  logic        readout_osc_req, mac_req, osc_unknown;
  logic        readout_osc_ack, readout_osc_err, mac_ack, mac_err;
  logic [31:0] readout_osc_rdata, mac_rdata;

  assign readout_osc_req = osc_req && osc_addr[7:5] == 3'd0;
  assign mac_req         = osc_req && osc_addr[7:5] == 3'd1;
  assign monitor_req     = osc_req && osc_addr[7:5] == 3'd2;

  always_ff @(posedge osc_clk) osc_unknown <= osc_req && osc_addr[7:5] > 3'd2 && !readout_rst;

  assign monitor_we    = osc_we;
  assign monitor_addr  = osc_addr;
  assign monitor_wdata = osc_wdata;

  assign osc_ack   = readout_osc_ack || mac_ack || monitor_ack || osc_unknown;
  assign osc_err   = (readout_osc_ack && readout_osc_err) || (mac_ack && mac_err) ||
                     (monitor_ack && monitor_err) || osc_unknown;
  assign osc_rdata = readout_osc_ack ? readout_osc_rdata : mac_ack ? mac_rdata :
                     monitor_ack ? monitor_rdata : '0;

  // Receive the input links
  logic [3:0]    link_rd_addr;
  logic [4*otf_pkg::LINK_ENTRY_W-1:0] link_rd_data;
  logic [415:0]  lane_status;
  logic [7:0]    eye_step;
  logic [15:0]   eye_dwell;
  logic [3:0][7:0] link_lanes;
  logic [3:0]    link_eclk;

  assign link_lanes = {link3_rx, link2_rx, link1_rx, link0_rx};
  assign link_eclk  = {right_eclk, right_eclk, left_eclk, left_eclk};

  for (genvar i = 0; i < 4; i++) begin : link
    logic [55:0] tap;
    logic [31:0] slip;
    logic [7:0]  word_lock, orbit_lock;

    // Feed the pads straight in, so every DELAYF sees its pad
    /* verilator lint_off PINCONNECTEMPTY */
    otf_link_rx #(.LINK(i)) rx (
      .eclk         (link_eclk[i]),
      .word_clk     (link_word_clk[i]),
      .rst          (link_rst[i]),
      .lane_in      (link_lanes[i]),
      .eye_step,
      .eye_dwell,
      .rd_addr      (link_rd_addr),
      .rd_data      (link_rd_data[otf_pkg::LINK_ENTRY_W*i +: otf_pkg::LINK_ENTRY_W]),
      .tap,
      .slip,
      .word_lock,
      .orbit_lock,
      .marker_errors()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    for (genvar j = 0; j < 8; j++) begin : lane
      assign lane_status[13*(8*i + j) +: 13] = {orbit_lock[j], word_lock[j], slip[4*j +: 4], tap[7*j +: 7]};
    end

    // Register the alignment for the monitor's synchronizer
    logic aligned;

    initial aligned = 1'b0;

    always_ff @(posedge link_word_clk[i] or posedge link_rst[i]) begin
      if (link_rst[i]) aligned <= 1'b0;
      else aligned <= &(word_lock & orbit_lock);
    end

    assign link_aligned[i] = aligned;
  end

  // Run the engine and its shell
  logic         out_wr_en;
  logic [3:0]   out_wr_addr;
  logic [108:0] out_wr_data;
  logic         phase_ref;
  logic [4:0]   l_value;
  logic [1:0]   engine_slot;
  logic [11:0]  engine_bx;
  logic         engine_aligned;
  logic         read_strobe;
  logic [11:0]  read_bx;
  logic         play_active;
  logic         play_empty;
  logic [383:0] play_stubs;
  logic         taken_valid;
  logic [11:0]  taken_bx;
  logic [383:0] taken_stubs;
  logic [3:0]   taken_mask;
  logic         done_valid;
  logic [11:0]  done_bx;
  logic [95:0]  done_words;
  logic         ext_req, ext_we, ext_ack, ext_err;
  logic [23:0]  ext_addr;
  logic [31:0]  ext_wdata, ext_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_engine_shell #(
    .TRIPLETS(TRIPLETS),
    .IMAGE   (IMAGE)
  ) engine_shell (
    .clk         (engine_clk),
    .rst         (engine_rst),
    .orbit       (orbit_capture),
    .crossing_toggle,
    .link_rd_addr,
    .link_rd_data,
    .lane_status,
    .eye_step,
    .eye_dwell,
    .out_wr_en,
    .out_wr_addr,
    .out_wr_data,
    .phase_ref,
    .l_value,
    .slot_count  (engine_slot),
    .bx_count    (engine_bx),
    .read_strobe,
    .read_bx,
    .play_active,
    .play_empty,
    .play_stubs,
    .recovery_pending(1'b1),
    .recovery_mask,
    .taken_valid,
    .taken_bx,
    .taken_stubs,
    .taken_mask,
    .done_valid,
    .done_bx,
    .done_words,
    .bus_req     (engine_req),
    .bus_we      (engine_we),
    .bus_addr    (engine_addr),
    .bus_wdata   (engine_wdata),
    .bus_ack     (engine_ack),
    .bus_err     (engine_err),
    .bus_rdata   (engine_rdata),
    .config_clear(engine_config_clear),
    .ext_req,
    .ext_we,
    .ext_addr,
    .ext_wdata,
    .ext_ack,
    .ext_err,
    .ext_rdata,
    .triplet_count(engine_triplets),
    .displaced   (engine_displaced),
    .aligned     (engine_aligned)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Play back stored crossings and generate accepts
  logic        play_req, play_we, play_ack, play_err;
  logic [23:0] play_addr;
  logic [31:0] play_wdata, play_rdata;
  logic        internal_accept;

  // Copy the request next to the playback unit
  always_ff @(posedge engine_clk)
    play_req <= ext_req && !play_rst && (ext_addr[23:20] == 4'h2 || ext_addr[23:5] == 19'h21);

  otf_copy #(.WIDTH(57)) play_copy (
    .clk (engine_clk),
    .d   ({ext_we, ext_addr, ext_wdata}),
    .q   ({play_we, play_addr, play_wdata})
  );

  otf_playback playback (
    .clk         (engine_clk),
    .rst         (play_rst),
    .slot        (engine_slot),
    .bx          (engine_bx),
    .aligned     (engine_aligned),
    .read_strobe,
    .read_bx,
    .play_active,
    .play_empty,
    .play_stubs,
    .accept      (internal_accept),
    .reg_req     (play_req),
    .reg_we      (play_we),
    .reg_addr    (play_addr),
    .reg_wdata   (play_wdata),
    .reg_ack     (play_ack),
    .reg_err     (play_err),
    .reg_rdata   (play_rdata),
    .config_clear(engine_config_clear)
  );


  // Hand the accept to engine_clk at the end of its crossing, with the
  // generator's own, which covers the same crossing
  logic accept_taken;

  always_ff @(posedge engine_clk)
    if (engine_slot == 2'd2) accept_taken <= l1a_capture || internal_accept;

  // Send the output link
  logic [7:0] out_serial;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_link_tx out_link (
    .out_eclk,
    .out_word_clk,
    .rst       (out_rst),
    .engine_clk,
    .wr_rst    (out_wr_rst),
    .wr_en     (out_wr_en),
    .wr_addr   (out_wr_addr),
    .wr_data   (out_wr_data),
    .phase_ref,
    .l_value,
    .lane_out  (out_serial),
    .aligned   (),
    .phase     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pass every output lane through a zero-tap DELAYG. The delay cell makes
  // nextpnr promote the output edge clock after the input edge clocks, which
  // gives it bank 3 ECLK1 and leaves ECLK0 to the bridged right edge clock.
  for (genvar i = 0; i < 8; i++) begin : out_lane
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(out_serial[i]), .Z(out_tx[i]));
  end

  // Send the readout over Ethernet
  logic        frame_ready, frame_read;
  logic [31:0] frame_word;
  logic        mdio_out, mdio_oe;

  otf_mac #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) mac (
    .clk         (osc_clk),
    .rst         (readout_rst),
    .config_clear(osc_config_clear),
    .reg_req     (mac_req),
    .reg_we      (osc_we),
    .reg_addr    (osc_addr),
    .reg_wdata   (osc_wdata),
    .reg_ack     (mac_ack),
    .reg_err     (mac_err),
    .reg_rdata   (mac_rdata),
    .frame_ready,
    .frame_word,
    .frame_read,
    .rgmii_txc,
    .rgmii_txd,
    .rgmii_tx_ctl,
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in     (mdio),
    .phy_reset_n
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // Build events on accepts and queue them for the MAC
  logic        readout_engine_req, readout_engine_we, readout_engine_ack, readout_engine_err;
  logic [23:0] readout_engine_addr;
  logic [31:0] readout_engine_wdata, readout_engine_rdata;

  // Copy the request next to the readout's engine port
  always_ff @(posedge engine_clk)
    readout_engine_req <= ext_req && !readout_engine_rst && ext_addr[23:5] == 19'h20;

  otf_copy #(.WIDTH(57)) readout_copy (
    .clk (engine_clk),
    .d   ({ext_we, ext_addr, ext_wdata}),
    .q   ({readout_engine_we, readout_engine_addr, readout_engine_wdata})
  );

  otf_readout readout (
    .engine_clk,
    .engine_rst         (readout_engine_rst),
    .slot               (engine_slot),
    .bx                 (engine_bx),
    .aligned            (engine_aligned),
    .crossing_valid     (taken_valid),
    .crossing_bx        (taken_bx),
    .crossing_stubs     (taken_stubs),
    .crossing_mask      (taken_mask),
    .result_valid       (done_valid),
    .result_bx          (done_bx),
    .result_words       (done_words),
    .accept             (accept_taken),
    .l1a                (l1a || internal_accept),
    .gap_written,
    .engine_reg_req     (readout_engine_req),
    .engine_reg_we      (readout_engine_we),
    .engine_reg_addr    (readout_engine_addr),
    .engine_reg_wdata   (readout_engine_wdata),
    .engine_reg_ack     (readout_engine_ack),
    .engine_reg_err     (readout_engine_err),
    .engine_reg_rdata   (readout_engine_rdata),
    .engine_config_clear,
    .osc_clk,
    .osc_rst            (readout_rst),
    .loss_pending,
    .loss_joined,
    .loss_duration,
    .recovery_mask,
    .frame_ready,
    .frame_word,
    .frame_read,
    .osc_reg_req        (readout_osc_req),
    .osc_reg_we         (osc_we),
    .osc_reg_addr       (osc_addr),
    .osc_reg_wdata      (osc_wdata),
    .osc_reg_ack        (readout_osc_ack),
    .osc_reg_err        (readout_osc_err),
    .osc_reg_rdata      (readout_osc_rdata),
    .osc_config_clear
  );

  // Merge the answers of the extension port
  assign ext_ack   = play_ack || readout_engine_ack;
  assign ext_err   = (play_ack && play_err) || (readout_engine_ack && readout_engine_err);
  assign ext_rdata = play_ack ? play_rdata : readout_engine_rdata;


endmodule
