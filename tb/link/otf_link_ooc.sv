// Timing harnesses for the link fabric

// Registers stand in for the IDDRX2F outputs and the engine-side read, so
// that the lane inputs and the buffer read are timed as register paths.
module otf_link_rx_ooc (
    input  logic         word_clk,
    input  logic         engine_clk,
    input  logic         rst,
    input  logic [31:0]  lane_q,
    output logic [7:0]   delay_loadn,
    output logic [7:0]   delay_move,
    output logic [7:0]   delay_direction,
    input  logic [7:0]   eye_step,
    input  logic [15:0]  eye_dwell,
    input  logic [3:0]   rd_addr,
    output logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data,
    output logic [55:0]  tap,
    output logic [31:0]  slip,
    output logic [7:0]   word_lock,
    output logic [7:0]   orbit_lock,
    output logic [15:0]  marker_errors
);

    logic [31:0]  lane_q_reg;
    logic [3:0]   rd_addr_reg;
    logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data_core;

    always_ff @(posedge word_clk)
        lane_q_reg <= lane_q;

    always_ff @(posedge engine_clk) begin
        rd_addr_reg <= rd_addr;
        rd_data     <= rd_data_core;
    end

    otf_link_rx_core u_core (
        .word_clk        (word_clk),
        .rst             (rst),
        .lane_q          (lane_q_reg),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .eye_step        (eye_step),
        .eye_dwell       (eye_dwell),
        .rd_addr         (rd_addr_reg),
        .rd_data         (rd_data_core),
        .tap             (tap),
        .slip            (slip),
        .word_lock       (word_lock),
        .orbit_lock      (orbit_lock),
        .marker_errors   (marker_errors)
    );

endmodule

// Registers stand in for the engine's output registers on the write port.
module otf_link_tx_ooc (
    input  logic         out_word_clk,
    input  logic         rst,
    input  logic         engine_clk,
    input  logic         wr_rst,
    input  logic         wr_en,
    input  logic [3:0]   wr_addr,
    input  logic [108:0] wr_data,
    input  logic         phase_ref,
    input  logic [4:0]   l_value,
    output logic [31:0]  lane_word,
    output logic         aligned,
    output logic         phase
);

    logic         wr_en_reg;
    logic [3:0]   wr_addr_reg;
    logic [108:0] wr_data_reg;

    always_ff @(posedge engine_clk) begin
        wr_en_reg   <= wr_en;
        wr_addr_reg <= wr_addr;
        wr_data_reg <= wr_data;
    end

    otf_link_tx_core u_core (
        .out_word_clk (out_word_clk),
        .rst          (rst),
        .engine_clk   (engine_clk),
        .wr_rst       (wr_rst),
        .wr_en        (wr_en_reg),
        .wr_addr      (wr_addr_reg),
        .wr_data      (wr_data_reg),
        .phase_ref    (phase_ref),
        .l_value      (l_value),
        .lane_word    (lane_word),
        .aligned      (aligned),
        .phase        (phase)
    );

endmodule
