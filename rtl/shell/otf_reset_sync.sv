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

  always_ff @(posedge clk or posedge arst)
    if (arst) meta <= 1'b1;
    else      meta <= 1'b0;

  // One block for each copy, whose attribute keeps it apart in synthesis:
  // the bits of one register with equal data are merged even when kept
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or posedge arst)
      if (arst) sync[c] <= 1'b1;
      else      sync[c] <= meta;
  end

  assign rst = sync;

endmodule
