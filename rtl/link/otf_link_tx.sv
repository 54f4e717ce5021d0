// Output link

module otf_link_tx (
    input  logic         out_eclk,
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

    // LVDS pads
    output logic [7:0]   lane_out,

    // status on out_word_clk, phase 1 is B
    output logic         aligned,
    output logic         phase
);

    import otf_pkg::LANES;

    logic [31:0] lane_word;

    otf_link_tx_core u_core (
        .out_word_clk (out_word_clk),
        .rst          (rst),
        .engine_clk   (engine_clk),
        .wr_rst       (wr_rst),
        .wr_en        (wr_en),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .phase_ref    (phase_ref),
        .l_value      (l_value),
        .lane_word    (lane_word),
        .aligned      (aligned),
        .phase        (phase)
    );

    // ODDRX2F per lane. Its reset is tied off, the fabric sends zeros instead.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_pad
        ODDRX2F u_oddr (
            .SCLK (out_word_clk),
            .ECLK (out_eclk),
            .RST  (1'b0),
            .D3   (lane_word[4*lane + 3]),
            .D2   (lane_word[4*lane + 2]),
            .D1   (lane_word[4*lane + 1]),
            .D0   (lane_word[4*lane + 0]),
            .Q    (lane_out[lane])
        );
    end

endmodule
