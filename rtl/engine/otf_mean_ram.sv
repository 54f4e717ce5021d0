// Mean RAM of one triplet lane: eight 8-bit means in distributed RAM,
// written at the table address and read asynchronously

module otf_mean_ram (
  input  logic       clk,
  input  logic       we,
  input  logic [2:0] waddr,
  input  logic [7:0] wdata,
  input  logic [2:0] raddr,
  output logic [7:0] rdata
);

`ifdef SYNTHESIS

  // Instantiate the RAM, four bits to a cell. Inference moves the register
  // that drives the read address into the memory's read port and builds it
  // again in front of the RAM cells, where synthesis then shares one such
  // register among all the RAMs read at the same address, so that the
  // address copy beside each layer would drive nothing.
  for (genvar n = 0; n < 2; n++) begin : g_nibble
    TRELLIS_DPR16X4 #(
      .INITVAL(64'd0),
      .WCKMUX ("WCK"),
      .WREMUX ("WRE")
    ) u_cell (
      .DI (wdata[4 * n +: 4]),
      .WAD({1'b0, waddr}),
      .WRE(we),
      .WCK(clk),
      .RAD({1'b0, raddr}),
      .DO (rdata[4 * n +: 4])
    );
  end

`else

  // Cleared at configuration, as the cells' initial value is
  logic [7:0] memory [8];

  initial for (int r = 0; r < 8; r++) memory[r] = 8'd0;

  always_ff @(posedge clk)
    if (we) memory[waddr] <= wdata;

  assign rdata = memory[raddr];

`endif

endmodule

`ifdef SYNTHESIS

// Declare the cell as a black box for elaboration. Synthesis replaces it with
// the TRELLIS_DPR16X4 of its own cell library.
(* blackbox *)
module TRELLIS_DPR16X4 #(
  parameter [63:0] INITVAL = 64'h0000000000000000,
  parameter        WCKMUX  = "WCK",
  parameter        WREMUX  = "WRE"
) (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
endmodule

`endif
