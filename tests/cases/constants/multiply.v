// Two registered products

module multiply (
  input  wire        clk,
  input  wire [17:0] a,
  input  wire [17:0] b,
  input  wire [17:0] c,
  output reg  [35:0] p,
  output reg  [35:0] q
);

  always @(posedge clk) begin
    p <= a * b;
    q <= a * c;
  end

endmodule
