// Carry chains of the carry-output self-test

module chains (
  input  wire        clk,
  input  wire [11:0] a,
  input  wire [11:0] b,
  output reg  [11:0] sum,
  output reg  [11:0] difference,
  output reg         less
);

  reg [11:0] a_q;
  reg [11:0] b_q;

  // the sums drop their carry, the compare reads it
  always @(posedge clk) begin
    a_q        <= a;
    b_q        <= b;
    sum        <= a_q + b_q;
    difference <= a_q - b_q;
    less       <= a_q < b_q;
  end

endmodule
