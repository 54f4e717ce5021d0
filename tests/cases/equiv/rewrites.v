// Flip-flops and carry chains for every netlist rewrite. Written by hand.

module rewrites (
  input  wire        clk,
  input  wire [7:0]  in,
  input  wire [11:0] a,
  input  wire [11:0] b,
  output wire [9:0]  lone_out,
  output wire [11:0] sum,
  output wire [11:0] difference,
  output wire        less,
  output wire [5:0]  out,
  output wire [3:0]  word
);

  // folded flip-flops
  lone u_lone (.clk(clk), .in(in), .out(lone_out));

  // carry outputs, read and unread
  chains u_chains (.clk(clk), .a(a), .b(b), .sum(sum), .difference(difference), .less(less));

  // set on an enable, cleared on a reset, the control set shared: data 1
  reg flag = 1'b0;
  reg follow = 1'b0;
  always @(posedge clk)
    if (in[0] && in[3]) begin
      flag   <= 1'b0;
      follow <= 1'b0;
    end else if (in[1] ^ in[2]) begin
      flag   <= 1'b1;
      follow <= in[6];
    end

  // one LUT on the data of two flip-flops
  reg share_low = 1'b0;
  reg share_high = 1'b1;
  always @(posedge clk) begin
    share_low  <= in[4] ^ in[5] ^ in[6];
    share_high <= in[4] ^ in[5] ^ in[6];
  end

  // data 1 under a shared reset and no enable
  reg const_low = 1'b0;
  reg const_high = 1'b1;
  always @(posedge clk)
    if (in[7] | in[0]) begin
      const_low  <= 1'b0;
      const_high <= 1'b0;
    end else begin
      const_low  <= 1'b1;
      const_high <= 1'b1;
    end

  // a distributed RAM, a black box of the check
  reg [3:0] table_ram [0:15];
  always @(posedge clk)
    if (in[7])
      table_ram[in[3:0]] <= in[7:4];
  assign word = table_ram[a[3:0]];

  assign out = {const_high, const_low, share_high, share_low, follow, flag};

endmodule
