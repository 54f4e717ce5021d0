// Reset synchronizer

module otf_reset_sync #(
  // Copies of the final stage, each for a group of loads in its own part of
  // the die. They share the first stage, so all of them leave reset on the
  // same edge.
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  output logic [COPIES-1:0] rst
);

  // Allow units to use the output as an asynchronous or a synchronous reset
  (* async_reg = "true" *) logic meta;
  /* verilator lint_off SYNCASYNCNET */
  (* async_reg = "true" *) logic [COPIES-1:0] sync;
  /* verilator lint_on SYNCASYNCNET */

  // Start in reset at configuration, so a domain with no other source still gets one
  initial begin
    meta = 1'b1;
    sync = '1;
  end

  // The attribute on the block keeps the copies apart in synthesis
  (* keep *)
  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      meta <= 1'b1;
      sync <= '1;
    end else begin
      meta <= 1'b0;
      sync <= {COPIES{meta}};
    end
  end

  assign rst = sync;

endmodule
