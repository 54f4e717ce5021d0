// Link receiver

module otf_link_rx #(
    // link index, for instance naming only
    /* verilator lint_off UNUSEDPARAM */
    parameter int LINK = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic         eclk,
    input  logic         word_clk,
    input  logic         rst,

    // LVDS pads
    input  logic [7:0]   lane_in,

    // engine_clk settings, quasi-static
    input  logic [7:0]   eye_step,
    input  logic [15:0]  eye_dwell,

    // link buffer read, asynchronous, engine_clk side
    input  logic [3:0]   rd_addr,
    output logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data,

    // lane status on word_clk: lane j in [7j +: 7] and [4j +: 4]
    output logic [55:0]  tap,
    output logic [31:0]  slip,
    output logic [7:0]   word_lock,
    output logic [7:0]   orbit_lock,
    output logic [15:0]  marker_errors
);

    import otf_pkg::LANES;

    logic [7:0]  delay_loadn;
    logic [7:0]  delay_move;
    logic [7:0]  delay_direction;
    logic [31:0] lane_q;

    // DELAYF and IDDRX2F per lane. The IDDRX2F reset is tied off so that a
    // link reset never disturbs the edge clock to word clock relation.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pad
        logic delayed;

        (* keep *)
        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (0)
        ) u_delay (
            .A         (lane_in[lane]),
            .LOADN     (delay_loadn[lane]),
            .MOVE      (delay_move[lane]),
            .DIRECTION (delay_direction[lane]),
            .Z         (delayed),
            /* verilator lint_off PINCONNECTEMPTY */
            .CFLAG     ()
            /* verilator lint_on PINCONNECTEMPTY */
        );

        IDDRX2F u_iddr (
            .D       (delayed),
            .SCLK    (word_clk),
            .ECLK    (eclk),
            .RST     (1'b0),
            .ALIGNWD (1'b0),
            .Q3      (lane_q[4*lane + 3]),
            .Q2      (lane_q[4*lane + 2]),
            .Q1      (lane_q[4*lane + 1]),
            .Q0      (lane_q[4*lane + 0])
        );
    end

    otf_link_rx_core u_core (
        .word_clk        (word_clk),
        .rst             (rst),
        .lane_q          (lane_q),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .eye_step        (eye_step),
        .eye_dwell       (eye_dwell),
        .rd_addr         (rd_addr),
        .rd_data         (rd_data),
        .tap             (tap),
        .slip            (slip),
        .word_lock       (word_lock),
        .orbit_lock      (orbit_lock),
        .marker_errors   (marker_errors)
    );

endmodule
