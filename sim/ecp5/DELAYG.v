// DELAYG simulation model
`timescale 1ps/1ps

module DELAYG #(
    /* verilator lint_off UNUSEDPARAM */
    parameter DEL_MODE = "USER_DEFINED",
    /* verilator lint_on UNUSEDPARAM */
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);

    // Delay by 25 ps per tap, as DEL_MODE "USER_DEFINED" does
    localparam integer TAP_PS = 25;

    /* verilator lint_off ASSIGNDLY */
    assign #(DEL_VALUE * TAP_PS) Z = A;
    /* verilator lint_on ASSIGNDLY */

endmodule
