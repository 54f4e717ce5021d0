// DELAYF simulation model
`timescale 1ps/1ps

// Each tap adds 25 ps, taps 0 to 127. LOADN low holds the tap at 0, a rising
// edge of MOVE steps it up (DIRECTION 0) or down (1), and CFLAG is high while
// the tap sits at the end it is moving towards.
module DELAYF #(
    /* verilator lint_off UNUSEDPARAM */
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output reg Z,
    output CFLAG
);

    localparam integer TAP_PS = 25;

    integer tap;

    initial tap = 0;

    // step the tap
    always @(negedge LOADN or posedge MOVE)
        if (LOADN !== 1'b1)
            tap <= 0;
        else if (DIRECTION === 1'b0 && tap < 127)
            tap <= tap + 1;
        else if (DIRECTION === 1'b1 && tap > 0)
            tap <= tap - 1;

    // Delay with transport semantics. Every edge of A is queued with its due
    // time, because an intra-assignment delay longer than the bit period
    // loses edges in some simulators.
    localparam integer DEPTH = 64;

    reg  [63:0] due [0:DEPTH-1];
    reg         level [0:DEPTH-1];
    integer     head;
    integer     tail;
    event       queued;

    initial begin
        head = 0;
        tail = 0;
        Z = 1'b0;
    end

    always @(A) begin
        due[tail] = $time + tap * TAP_PS;
        level[tail] = A;
        tail = (tail + 1) % DEPTH;
        -> queued;
    end

    always begin
        if (head == tail) begin
            @(queued);
        end else begin
            /* verilator lint_off ZERODLY */
            if (due[head] > $time)
                #(due[head] - $time);
            /* verilator lint_on ZERODLY */
            Z = level[head];
            head = (head + 1) % DEPTH;
        end
    end

    assign CFLAG = (DIRECTION === 1'b0) ? (tap == 127) : (tap == 0);

endmodule
