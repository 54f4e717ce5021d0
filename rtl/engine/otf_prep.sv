// Distance prep of one layer

module otf_prep (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  // Stub quality is carried to readout only.
  input  logic [31:0] stubs,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  ref_valid,
  input  logic [19:0] ref_phi,
  output logic [3:0]  hit_valid,
  output logic [35:0] distance
);

  // verilator lint_off UNUSEDPARAM
  // Depth is read by the engine schedule and the testbenches, not here.
  localparam int PREP_DEPTH = 2;
  // verilator lint_on UNUSEDPARAM

  logic [1:0]  stub_valid_q;
  logic [19:0] stub_phi_q;
  logic [1:0]  ref_valid_q;
  logic [19:0] ref_phi_q;

  // register inputs
  always_ff @(posedge clk) begin
    stub_valid_q <= {stubs[31], stubs[15]};
    stub_phi_q   <= {stubs[25:16], stubs[9:0]};
    ref_valid_q  <= ref_valid;
    ref_phi_q    <= ref_phi;
  end

  // saturate to nine bits
  function automatic logic [8:0] saturate(input logic [10:0] value);
    if (value[10:8] == 3'b000 || value[10:8] == 3'b111) return value[8:0];
    return value[10] ? 9'h100 : 9'h0FF;
  endfunction

  // form distances per lane and stub
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar stub = 0; stub < 2; stub++) begin : g_stub
      localparam int K = 2 * lane + stub;
      logic        valid;
      logic [10:0] difference;

      assign valid      = stub_valid_q[stub] & ref_valid_q[lane];
      assign difference = {1'b0, stub_phi_q[10 * stub +: 10]} - {1'b0, ref_phi_q[10 * lane +: 10]};

      always_ff @(posedge clk) begin
        hit_valid[K]         <= valid;
        distance[9 * K +: 9] <= valid ? saturate(difference) : 9'd0;
      end
    end
  end

endmodule
