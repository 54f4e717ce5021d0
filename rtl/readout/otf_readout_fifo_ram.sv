// Readout FIFO block, one DP16KD in 1024 x 18 with two clocks

module otf_readout_fifo_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [9:0]  write_addr,
  input  logic [17:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic        output_enable,
  input  logic [9:0]  read_addr,
  output logic [17:0] read_data
);

`ifdef SYNTHESIS

  // Port A writes on the engine clock, port B reads through its output
  // register on the oscillator clock.
  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A   ("NOREG"),
    .REGMODE_B   ("OUTREG"),
    .RESETMODE   ("SYNC"),
    .CSDECODE_A  ("0b000"),
    .CSDECODE_B  ("0b000"),
    .WRITEMODE_A ("NORMAL"),
    .WRITEMODE_B ("NORMAL"),
    .GSR         ("DISABLED")
  ) u_block (
    .CLKA(write_clk), .CEA(write_enable), .OCEA(1'b0), .RSTA(1'b0), .WEA(1'b1),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
    .ADA4(write_addr[0]), .ADA5(write_addr[1]), .ADA6(write_addr[2]), .ADA7(write_addr[3]),
    .ADA8(write_addr[4]), .ADA9(write_addr[5]), .ADA10(write_addr[6]), .ADA11(write_addr[7]),
    .ADA12(write_addr[8]), .ADA13(write_addr[9]),
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
    .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
    .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
    .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
    .DIA16(write_data[16]), .DIA17(write_data[17]),
    .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
    .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
    .CLKB(read_clk), .CEB(read_enable), .OCEB(output_enable), .RSTB(1'b0), .WEB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
    .ADB4(read_addr[0]), .ADB5(read_addr[1]), .ADB6(read_addr[2]), .ADB7(read_addr[3]),
    .ADB8(read_addr[4]), .ADB9(read_addr[5]), .ADB10(read_addr[6]), .ADB11(read_addr[7]),
    .ADB12(read_addr[8]), .ADB13(read_addr[9]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]),
    .DOB4(read_data[4]), .DOB5(read_data[5]), .DOB6(read_data[6]), .DOB7(read_data[7]),
    .DOB8(read_data[8]), .DOB9(read_data[9]), .DOB10(read_data[10]), .DOB11(read_data[11]),
    .DOB12(read_data[12]), .DOB13(read_data[13]), .DOB14(read_data[14]), .DOB15(read_data[15]),
    .DOB16(read_data[16]), .DOB17(read_data[17])
  );

`else

  // Model the block with a clock for each port
  logic [17:0] memory [1024];
  logic [17:0] latch;

  initial begin
    for (int a = 0; a < 1024; a++) memory[a] = '0;
    latch     = '0;
    read_data = '0;
  end

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_addr] <= write_data;

  always_ff @(posedge read_clk) begin
    if (read_enable) latch <= memory[read_addr];
    if (output_enable) read_data <= latch;
  end

`endif

endmodule
