// ECLKBRIDGECS simulation model
`timescale 1ps/1ps

module ECLKBRIDGECS (
    input  CLK0,
    input  CLK1,
    input  SEL,
    output ECSOUT
);

    // Keep SEL static while either clock runs, because the switch is not glitch-free
    assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
