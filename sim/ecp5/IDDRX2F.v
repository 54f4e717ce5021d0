// IDDRX2F simulation model
`timescale 1ps/1ps

// D is sampled on both ECLK edges. On every SCLK rising edge, Q0 to Q3 take
// the four samples of the ECLK edges strictly before it, Q0 the earliest, so
// a bit sampled at time t is on Q after the first SCLK rising edge later than
// t. A sample taken within 40 ps of a transition of D is random. ALIGNWD is
// not modelled and must be held low.
module IDDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);

    localparam [63:0] WINDOW_PS = 64'd40;

    reg  [4:0]  samples;
    reg  [63:0] sample_time [0:4];
    reg  [63:0] last_change;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [31:0] random;
    /* verilator lint_on UNUSEDSIGNAL */
    integer     i;

    initial begin
        samples = 5'b0;
        last_change = 64'd0;
        for (i = 0; i < 5; i = i + 1)
            sample_time[i] = 64'd0;
        {Q3, Q2, Q1, Q0} = 4'b0;
    end

    // sample on both edges
    always @(ECLK) begin
        if (ECLK === 1'b1 || ECLK === 1'b0) begin
            samples = {samples[3:0], D};
            for (i = 4; i > 0; i = i - 1)
                sample_time[i] = sample_time[i - 1];
            sample_time[0] = $time;
            if ($time - last_change <= WINDOW_PS) begin
                random = $urandom;
                samples[0] = random[0];
            end
        end
    end

    // randomize a sample that a late transition lands on
    always @(D) begin
        last_change = $time;
        if ($time - sample_time[0] <= WINDOW_PS) begin
            random = $urandom;
            samples[0] = random[0];
        end
    end

    // hand four samples to SCLK, leaving out one taken at this very instant
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0;
        else if (sample_time[0] == $time)
            {Q0, Q1, Q2, Q3} <= samples[4:1];
        else
            {Q0, Q1, Q2, Q3} <= samples[3:0];
    end

    always @(posedge ALIGNWD)
        $display("%m: ALIGNWD is not modelled");

endmodule
