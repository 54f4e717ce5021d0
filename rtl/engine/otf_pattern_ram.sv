// Pattern RAM, one DP16KD in 1024 x 18

module otf_pattern_ram (
  input  logic        clk,
  input  logic [9:0]  addr_a,
  input  logic        we_a,
  input  logic [17:0] wdata_a,
  output logic [17:0] rdata_a,
  input  logic [9:0]  addr_b,
  output logic [17:0] rdata_b
);

`ifdef SYNTHESIS

  // Instantiate the block with its output register on. Inference would leave
  // it off, and the unregistered output costs about 3.4 ns at 160 MHz.
  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A   ("OUTREG"),
    .REGMODE_B   ("OUTREG"),
    .RESETMODE   ("SYNC"),
    .CSDECODE_A  ("0b000"),
    .CSDECODE_B  ("0b000"),
    .WRITEMODE_A ("NORMAL"),
    .WRITEMODE_B ("NORMAL"),
    .GSR         ("DISABLED")
  ) u_block (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(we_a),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
    .ADA4(addr_a[0]), .ADA5(addr_a[1]), .ADA6(addr_a[2]), .ADA7(addr_a[3]), .ADA8(addr_a[4]),
    .ADA9(addr_a[5]), .ADA10(addr_a[6]), .ADA11(addr_a[7]), .ADA12(addr_a[8]), .ADA13(addr_a[9]),
    .DIA0(wdata_a[0]), .DIA1(wdata_a[1]), .DIA2(wdata_a[2]), .DIA3(wdata_a[3]), .DIA4(wdata_a[4]),
    .DIA5(wdata_a[5]), .DIA6(wdata_a[6]), .DIA7(wdata_a[7]), .DIA8(wdata_a[8]), .DIA9(wdata_a[9]),
    .DIA10(wdata_a[10]), .DIA11(wdata_a[11]), .DIA12(wdata_a[12]), .DIA13(wdata_a[13]),
    .DIA14(wdata_a[14]), .DIA15(wdata_a[15]), .DIA16(wdata_a[16]), .DIA17(wdata_a[17]),
    .DOA0(rdata_a[0]), .DOA1(rdata_a[1]), .DOA2(rdata_a[2]), .DOA3(rdata_a[3]), .DOA4(rdata_a[4]),
    .DOA5(rdata_a[5]), .DOA6(rdata_a[6]), .DOA7(rdata_a[7]), .DOA8(rdata_a[8]), .DOA9(rdata_a[9]),
    .DOA10(rdata_a[10]), .DOA11(rdata_a[11]), .DOA12(rdata_a[12]), .DOA13(rdata_a[13]),
    .DOA14(rdata_a[14]), .DOA15(rdata_a[15]), .DOA16(rdata_a[16]), .DOA17(rdata_a[17]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
    .ADB4(addr_b[0]), .ADB5(addr_b[1]), .ADB6(addr_b[2]), .ADB7(addr_b[3]), .ADB8(addr_b[4]),
    .ADB9(addr_b[5]), .ADB10(addr_b[6]), .ADB11(addr_b[7]), .ADB12(addr_b[8]), .ADB13(addr_b[9]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(rdata_b[0]), .DOB1(rdata_b[1]), .DOB2(rdata_b[2]), .DOB3(rdata_b[3]), .DOB4(rdata_b[4]),
    .DOB5(rdata_b[5]), .DOB6(rdata_b[6]), .DOB7(rdata_b[7]), .DOB8(rdata_b[8]), .DOB9(rdata_b[9]),
    .DOB10(rdata_b[10]), .DOB11(rdata_b[11]), .DOB12(rdata_b[12]), .DOB13(rdata_b[13]),
    .DOB14(rdata_b[14]), .DOB15(rdata_b[15]), .DOB16(rdata_b[16]), .DOB17(rdata_b[17])
  );

`else

  // Model the block cycle for cycle: address register, then output register.
  // Port A is in the block's NORMAL write mode: a write leaves port A's array
  // latch holding its last read, so rdata_a two cycles after a write repeats
  // the word read before it, not the old or the new word at the address.
  logic [17:0] memory [1024];
  logic [17:0] latch_a;
  logic [17:0] latch_b;

  initial for (int a = 0; a < 1024; a++) memory[a] = 18'd0;

  always_ff @(posedge clk) begin
    if (we_a) memory[addr_a] <= wdata_a;
    else      latch_a <= memory[addr_a];
    latch_b <= memory[addr_b];
    rdata_a <= latch_a;
    rdata_b <= latch_b;
  end

`endif

endmodule

`ifdef SYNTHESIS

// Declare the block as a black box for elaboration. Synthesis replaces it with
// the DP16KD of its own cell library.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A    = "NOREG",
  parameter REGMODE_B    = "NOREG",
  parameter RESETMODE    = "SYNC",
  parameter CSDECODE_A   = "0b000",
  parameter CSDECODE_B   = "0b000",
  parameter WRITEMODE_A  = "NORMAL",
  parameter WRITEMODE_B  = "NORMAL",
  parameter GSR          = "ENABLED"
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
endmodule

`endif
