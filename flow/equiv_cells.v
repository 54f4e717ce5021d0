// Equivalence models of the logic cells

// Flip-flop as the slice runs it. The data comes from DI when SD is 1 and
// from M when it is 0, as the slice's REGn.SD bit selects (nextpnr
// ecp5/bitstream.cc, write_ff). The netlist carries no SD, so
// scripts/netlist_equiv.py sets it from the connections the way nextpnr's
// packer does (ecp5/pack.cc, pack_ffs). That script also refuses LSRMODE
// PRLD, so M is never a preload value here. The power-up value is left out,
// because the script compares REGSET by name.
module TRELLIS_FF (input CLK, LSR, CE, DI, M, output reg Q);
    parameter GSR = "ENABLED";
    parameter CEMUX = "1";
    parameter CLKMUX = "CLK";
    parameter LSRMUX = "LSR";
    parameter SRMODE = "LSR_OVER_CE";
    parameter REGSET = "RESET";
    parameter LSRMODE = "LSR";
    parameter SD = 1'b1;

    wire data = SD ? DI : M;
    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
    wire reset = LSRMUX == "INV" ? ~LSR : LSR;
    wire clock = CLKMUX == "INV" ? ~CLK : CLK;
    wire value = REGSET == "SET";

    generate
        if (SRMODE == "ASYNC") begin : asynchronous
            always @(posedge clock, posedge reset)
                if (reset)
                    Q <= value;
                else if (enable)
                    Q <= data;
        end else begin : synchronous
            always @(posedge clock)
                if (reset)
                    Q <= value;
                else if (enable)
                    Q <= data;
        end
    endgenerate
endmodule

// Four-input LUT, INIT indexed by {D, C, B, A}
module LUT4 (input A, B, C, D, output Z);
    parameter [15:0] INIT = 16'h0000;

    assign Z = INIT[{D, C, B, A}];
endmodule

// Two-bit carry slice. nextpnr writes INIT0 and INIT1 into the slice's LUTs
// and INJECT1_x into its CCU2.INJECT1 bits unchanged (ecp5/bitstream.cc), and
// the carry logic follows Yosys' reading of the block (ecp5/ccu2c_sim.vh).
// Each half sums its LUT4 with the carry in and passes the carry on where the
// LUT4 is 1. Where it is 0 the carry out is the LUT2 of A and B that the low
// four INIT bits form, so C and D reach the sum and the propagate but never
// the generate. INJECT1 YES takes the carry out of that half's sum and the
// LUT2 out of its carry.
module CCU2C (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
    parameter [15:0] INIT0 = 16'h0000;
    parameter [15:0] INIT1 = 16'h0000;
    parameter INJECT1_0 = "YES";
    parameter INJECT1_1 = "YES";

    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0 = INJECT1_0 == "YES" ? 1'b0 : INIT0[{B0, A0}];
    wire carry0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
    wire middle = propagate0 ? CIN : generate0;
    assign S0 = propagate0 ^ carry0;

    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1 = INJECT1_1 == "YES" ? 1'b0 : INIT1[{B1, A1}];
    wire carry1 = INJECT1_1 == "YES" ? 1'b0 : middle;
    assign S1 = propagate1 ^ carry1;
    assign COUT = propagate1 ? middle : generate1;
endmodule
