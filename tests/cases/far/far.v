// Small design of the far-cell self-test

module far (
  input  wire       clk,
  input  wire [7:0] in,
  output reg  [7:0] out
);

  reg [7:0] first;
  reg [7:0] second;
  reg [7:0] third;

  // register the input three times, with one sum between
  always @(posedge clk) begin
    first  <= in;
    second <= first + 8'd3;
    third  <= second;
    out    <= third ^ second;
  end

endmodule
