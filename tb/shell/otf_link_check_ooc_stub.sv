// Link check stand-in for out-of-context timing of the shell

module otf_link_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic [11:0]  read_bx,
  input  logic [otf_pkg::LINK_ENTRY_W-1:0] rd_data,
  input  logic         mask,
  output logic         out_valid,
  output logic [11:0]  out_bx,
  output logic [95:0]  stubs,
  output logic         link_ok,
  output logic         crc_error,
  output logic         tag_error,
  output logic         locked
);

  logic [otf_pkg::LINK_ENTRY_W-1:0] entries;
  logic         read_q;
  logic [11:0]  bx_q;
  logic         mask_q;

  // Register the read and keep every input bit alive with a parity
  always_ff @(posedge clk) begin
    entries   <= rd_data;
    read_q    <= read && !rst;
    bx_q      <= read_bx;
    mask_q    <= mask;
    out_valid <= read_q;
    out_bx    <= bx_q;
    stubs     <= mask_q ? '0 : entries[95:0] ^ {16'd0, entries[175:96]};
    link_ok   <= read_q && !mask_q && entries[21];
    crc_error <= read_q && ^entries[103:96] != ^bx_q;
    tag_error <= read_q && entries[20:13] != bx_q[11:4];
    locked    <= entries[43];
  end

endmodule
