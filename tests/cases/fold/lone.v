// Flip-flops with control sets of their own, for the self-test of
// scripts/fold_lone_controls.py. Written by hand.

module lone (
  input  wire       clk,
  input  wire [7:0] in,
  output wire [9:0] out
);

  reg pending = 1'b0;   // enable and synchronous reset of its own
  reg held    = 1'b1;   // enable of its own, set at power-up
  reg armed   = 1'b1;   // synchronous set and enable of its own
  reg stop    = 1'b0;   // inverted enable of its own
  reg [1:0] pair = 2'b0;   // two flip-flops sharing one control set
  reg plain   = 1'b0;   // no control at all
  reg kept    = 1'b0;   // asynchronous reset of its own, left alone
  reg [1:0] both = 2'b0;

  always @(posedge clk) begin
    if (in[0] && in[1])  pending <= 1'b0;
    else if (in[2])      pending <= 1'b1;
    if (in[3] ^ in[4])   held    <= in[5];
    if (in[6] && !in[7]) armed   <= 1'b1;
    else if (in[1])      armed   <= in[0];
    if (!(in[2] | in[5])) stop   <= in[7] ^ stop;
    if (in[4])           pair    <= in[1:0];
    else if (in[3])      pair    <= 2'b0;
    plain <= in[0] ^ in[6];
    both  <= {in[2], pending};
  end

  always @(posedge clk or posedge in[7])
    if (in[7])       kept <= 1'b0;
    else if (in[5])  kept <= in[2];

  assign out = {both, kept, plain, pair, stop, armed, held, pending};

endmodule
