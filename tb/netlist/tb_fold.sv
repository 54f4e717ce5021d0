// Folded and unfolded netlists of the fold self-test, side by side

`timescale 1ns/1ps

module tb_fold;

  logic       clk = 1'b0;
  logic [7:0] in;
  logic [9:0] before_out;
  logic [9:0] after_out;
  int         errors = 0;

  lone_before u_before (.clk, .in, .out(before_out));
  lone_after  u_after  (.clk, .in, .out(after_out));

  always #5 clk = !clk;

  initial begin
    in = '0;
    // compare from power-up, before any control has been used
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk);
      if (before_out !== after_out) begin
        errors++;
        if (errors <= 5)
          $display("tb_fold: cycle %0d, unfolded %b, folded %b", cycle, before_out, after_out);
      end
      in = 8'($urandom);
    end
    if (errors != 0) begin
      $display("tb_fold: FAIL %0d cycles differ", errors);
      $fatal(1);
    end
    $display("tb_fold: PASS 4000 cycles equal");
    $finish;
  end

endmodule
