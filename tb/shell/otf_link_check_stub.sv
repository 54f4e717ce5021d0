// Link check stand-in for the shell testbench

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

  logic         read_q;
  logic [11:0]  bx_q;
  logic [otf_pkg::LINK_ENTRY_W-1:0] entries;
  logic         mask_q;
  logic [103:0] frame;
  logic         tags_good;
  logic         crc_good;

  // Register the asynchronous read, then delay it two cycles more to match
  // the four cycles of the link check
  logic         read_r [2];
  logic [11:0]  bx_r [2];
  logic [otf_pkg::LINK_ENTRY_W-1:0] entries_r [2];
  logic         mask_r [2];

  always_ff @(posedge clk) begin
    read_r[0]    <= read && !rst;
    bx_r[0]      <= read_bx;
    entries_r[0] <= rd_data;
    mask_r[0]    <= mask;
    read_r[1]    <= read_r[0] && !rst;
    bx_r[1]      <= bx_r[0];
    entries_r[1] <= entries_r[0];
    mask_r[1]    <= mask_r[0];
    read_q       <= read_r[1] && !rst;
    bx_q         <= bx_r[1];
    entries      <= entries_r[1];
    mask_q       <= mask_r[1];
  end

  // Check locks, tags and CRC
  always_comb begin
    tags_good = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      frame[13*lane +: 13] = entries[22*lane +: 13];
      if (!entries[22*lane + 21] || entries[22*lane + 13 +: 8] != bx_q[11:4]) tags_good = 1'b0;
    end
    crc_good = otf_pkg::crc8(bx_q[3:0], frame[95:0]) == frame[103:96];
  end

  // Answer four cycles after the read
  always_ff @(posedge clk) begin
    out_valid <= read_q && !rst;
    out_bx    <= bx_q;
    stubs     <= (tags_good && crc_good && !mask_q) ? frame[95:0] : '0;
    link_ok   <= read_q && tags_good && crc_good && !mask_q;
    crc_error <= read_q && tags_good && !crc_good;
    tag_error <= read_q && !tags_good;
    locked    <= tags_good;
  end

endmodule
