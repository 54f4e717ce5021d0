// ODDRX2F simulation model
`timescale 1ps/1ps

// D0 to D3 are taken on the SCLK rising edge and sent on the four ECLK edges
// that follow, starting with D0 at the first ECLK rising edge strictly after
// that SCLK edge. With SCLK at half the ECLK rate, D0 leaves half an SCLK
// period after the edge that took it. RST holds Q low.
module ODDRX2F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output reg Q
);

    reg  [3:0]  taken;
    reg  [63:0] taken_time;
    reg  [31:0] taken_count;
    reg  [31:0] sent_count;
    reg  [3:0]  shifter;

    initial begin
        taken = 4'b0;
        taken_time = 64'd0;
        taken_count = 32'd0;
        sent_count = 32'd0;
        shifter = 4'b0;
        Q = 1'b0;
    end

    // take the word
    always @(posedge SCLK) begin
        taken <= {D3, D2, D1, D0};
        taken_time <= $time;
        taken_count <= taken_count + 32'd1;
    end

    // shift out on both edges
    always @(ECLK) begin
        if (RST === 1'b1) begin
            shifter = 4'b0;
            sent_count = taken_count;
            Q <= 1'b0;
        end else if (ECLK === 1'b1 && sent_count != taken_count && taken_time < $time) begin
            sent_count = taken_count;
            Q <= taken[0];
            shifter = {1'b0, taken[3:1]};
        end else if (ECLK === 1'b1 || ECLK === 1'b0) begin
            Q <= shifter[0];
            shifter = {1'b0, shifter[3:1]};
        end
    end

endmodule
