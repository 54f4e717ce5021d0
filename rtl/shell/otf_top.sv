// Overlap track finder top level

module otf_top #(
  parameter int IMAGE        = 0,
  parameter int TRIPLETS     = 10,
  parameter int LOCK_STEADY  = 4096,
  parameter int LOCK_TIMEOUT = 1 << 22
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

  // Generate clocks
  logic       engine_clk;
  logic       left_eclk, left_word_clk, right_eclk, right_word_clk, out_eclk, out_word_clk;
  logic [2:0] pll_locked, clocks_running;
  logic       engine_hold, left_hold, right_hold, out_hold;

  otf_clocks #(
    .LOCK_STEADY (LOCK_STEADY),
    .LOCK_TIMEOUT(LOCK_TIMEOUT)
  ) clocks (
    .bx_clk, .osc_clk,
    .engine_clk,
    .left_eclk, .left_word_clk,
    .right_eclk, .right_word_clk,
    .out_eclk, .out_word_clk,
    .pll_locked, .clocks_running,
    .engine_hold, .left_hold, .right_hold, .out_hold
  );

  // Build domain resets
  logic [5:0] reset_request;
  logic       bridge_rst, engine_rst, out_rst;
  logic [3:0] link_rst;
  logic [3:0] link_word_clk;
  logic [3:0] side_hold;

  assign link_word_clk = {right_word_clk, right_word_clk, left_word_clk, left_word_clk};
  assign side_hold     = {right_hold, right_hold, left_hold, left_hold};

  otf_reset_sync bridge_reset (.clk(usb_clk), .arst(1'b0), .rst(bridge_rst));

  otf_reset_sync engine_reset (
    .clk (engine_clk),
    .arst(reset_request[ENGINE_DOMAIN] || engine_hold || !pll_locked[0]),
    .rst (engine_rst)
  );

  for (genvar i = 0; i < 4; i++) begin : link_reset
    otf_reset_sync synchronizer (
      .clk (link_word_clk[i]),
      .arst(reset_request[1 + i] || side_hold[i]),
      .rst (link_rst[i])
    );
  end

  otf_reset_sync out_reset (
    .clk (out_word_clk),
    .arst(reset_request[OUT_DOMAIN] || out_hold),
    .rst (out_rst)
  );

  // Bridge the USB FIFO
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic        config_clear;
  logic        bus_req, bus_we, bus_ack;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  assign usb_data = usb_data_oe ? usb_data_out : 8'bz;

  otf_usb_bridge #(
    .TRIPLETS(TRIPLETS),
    .IMAGE   (IMAGE)
  ) bridge (
    .usb_clk,
    .rst           (bridge_rst),
    .data_in       (usb_data),
    .data_out      (usb_data_out),
    .data_oe       (usb_data_oe),
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reset_request,
    .config_clear,
    .domain_reset  ({out_rst, link_rst, engine_rst}),
    .pll_locked,
    .clocks_running,
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata
  );

  // Carry the register bus into the engine domain
  logic        engine_req, engine_we, engine_ack, engine_err;
  logic [23:0] engine_addr;
  logic [31:0] engine_wdata, engine_rdata;
  logic        engine_config_clear;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_bus_cdc bus_cdc (
    .m_clk   (usb_clk),
    .m_rst   (bridge_rst),
    .m_req   (bus_req),
    .m_we    (bus_we),
    .m_addr  (bus_addr),
    .m_wdata (bus_wdata),
    .m_ack   (bus_ack),
    .m_status(bus_status),
    .m_rdata (bus_rdata),
    .m_domain_reset(),
    .m_pulse (config_clear),
    .s_clk   (engine_clk),
    .s_rst   (engine_rst),
    .s_req   (engine_req),
    .s_we    (engine_we),
    .s_addr  (engine_addr),
    .s_wdata (engine_wdata),
    .s_ack   (engine_ack),
    .s_err   (engine_err),
    .s_rdata (engine_rdata),
    .s_pulse (engine_config_clear)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Receive the input links
  logic [3:0]    link_rd_addr;
  logic [575:0]  link_rd_data;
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
      .rd_data      (link_rd_data[144*i +: 144]),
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
  end

  // Run the engine and its shell
  logic         out_wr_en;
  logic [3:0]   out_wr_addr;
  logic [108:0] out_wr_data;
  logic         phase_ref;
  logic [4:0]   l_value;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_engine_shell #(
    .TRIPLETS(TRIPLETS),
    .IMAGE   (IMAGE)
  ) engine_shell (
    .clk         (engine_clk),
    .rst         (engine_rst),
    .orbit,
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
    .bus_req     (engine_req),
    .bus_we      (engine_we),
    .bus_addr    (engine_addr),
    .bus_wdata   (engine_wdata),
    .bus_ack     (engine_ack),
    .bus_err     (engine_err),
    .bus_rdata   (engine_rdata),
    .config_clear(engine_config_clear),
    .aligned     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Send the output link
  logic [7:0] out_serial;

  /* verilator lint_off PINCONNECTEMPTY */
  otf_link_tx out_link (
    .out_eclk,
    .out_word_clk,
    .rst       (out_rst),
    .engine_clk,
    .wr_rst    (engine_rst),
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

  // Hold idle ports
  assign rgmii_txc    = 1'b0;
  assign rgmii_txd    = 4'd0;
  assign rgmii_tx_ctl = 1'b0;
  assign mdc          = 1'b0;
  assign mdio         = 1'bz;
  assign phy_reset_n  = 1'b0;

  // Leave the level-1 accept without a user until the event builder exists
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = l1a;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
