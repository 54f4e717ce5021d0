// ODDRX1F simulation model
`timescale 1ps/1ps

// D0 and D1 are taken on the SCLK rising edge. Q follows D0 from that edge
// and D1 from the falling edge after it, so each pair leaves within the SCLK
// cycle that follows the edge that took it. RST holds Q low.
module ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output reg Q
);

    reg second;

    initial begin
        second = 1'b0;
        Q = 1'b0;
    end

    // send D0 on the rising edge and D1 on the falling edge
    always @(SCLK) begin
        if (RST === 1'b1) begin
            second = 1'b0;
            Q <= 1'b0;
        end else if (SCLK === 1'b1) begin
            second = D1;
            Q <= D0;
        end else if (SCLK === 1'b0) begin
            Q <= second;
        end
    end

endmodule
