// ECLKSYNCB simulation model
`timescale 1ps/1ps

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    reg stop_meta;
    reg stop_sync;
    reg enable;

    initial begin
        stop_meta = 1'b1;
        stop_sync = 1'b1;
        enable = 1'b0;
    end

    // Sample STOP on two ECLKI rising edges and switch the gate only while
    // ECLKI is low. After STOP falls, ECLKO first rises with the third ECLKI edge.
    always @(posedge ECLKI) begin
        stop_meta <= STOP;
        stop_sync <= stop_meta;
    end

    always @(negedge ECLKI) enable <= !stop_sync;

    assign ECLKO = ECLKI & enable;

endmodule
