// CLKDIVF simulation model
`timescale 1ps/1ps

module CLKDIVF #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter DIV = "2.0"
) (
    input  CLKI,
    input  RST,
    // Hold ALIGNWD low, it is not modelled
    /* verilator lint_off UNUSEDSIGNAL */
    input  ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output CDIVX
);

    reg armed;
    reg divided;

    initial begin
        if (DIV != "2.0")
            $error("CLKDIVF model: DIV %s is not modelled", DIV);
        armed = 1'b0;
        divided = 1'b0;
    end

    // Hold CDIVX low in RST, then rise on the second CLKI edge and toggle on every later one
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            armed <= 1'b0;
            divided <= 1'b0;
        end else if (!armed) begin
            armed <= 1'b1;
        end else begin
            divided <= !divided;
        end
    end

    assign CDIVX = divided;

endmodule
