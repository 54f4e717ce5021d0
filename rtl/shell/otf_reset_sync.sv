// Reset synchronizer

module otf_reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // Allow units to use the output as an asynchronous or a synchronous reset
  (* async_reg = "true" *) logic meta;
  /* verilator lint_off SYNCASYNCNET */
  (* async_reg = "true" *) logic sync;
  /* verilator lint_on SYNCASYNCNET */

  // Start in reset at configuration, so a domain with no other source still gets one
  initial begin
    meta = 1'b1;
    sync = 1'b1;
  end

  always_ff @(posedge clk or posedge arst) begin
    if (arst) begin
      meta <= 1'b1;
      sync <= 1'b1;
    end else begin
      meta <= 1'b0;
      sync <= meta;
    end
  end

  assign rst = sync;

endmodule
