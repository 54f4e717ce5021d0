// Shared constants and functions

package otf_pkg;

  // Waive unused constants here, since no unit uses every one of them
  /* verilator lint_off UNUSEDPARAM */

  localparam int LAYERS      = 12;
  localparam int REF_LAYERS  = 8;
  localparam int STUBS       = 2;
  localparam int LINKS       = 4;
  localparam int LANES       = 8;
  localparam int ORBIT       = 3564;
  localparam int STUB_W      = 16;
  localparam int PHI_W       = 10;
  localparam int WORD_W      = 14;
  localparam int DATA_W      = 96;
  localparam int CAND_W      = 32;
  localparam int LANE_ENTRY_W = 22;
  localparam int LINK_ENTRY_W = LANES * LANE_ENTRY_W;
  localparam int OUT_ENTRY_W  = 109;
  localparam int PRIORITY_ENTRIES = 16;

  localparam logic [31:0] BOARD_ID = 32'h4F54_4631;
  localparam logic [15:0] VERSION  = 16'h0001;

  // Phase reference rises in slot 1 of this crossing, an even one, so that
  // it lands in the orbit in which the engine aligns
  localparam int PHASE_REF_BX = 2;

  localparam int D_DEFAULT = 4;
  localparam int L_DEFAULT = 23;

  /* verilator lint_on UNUSEDPARAM */

  // CRC-8 0x07, init 0xFF, message {bx[3:0], data[95:0]} sent MSB first
  function automatic logic [7:0] crc8(input logic [3:0] bx, input logic [95:0] data);
    logic [99:0] message;
    logic [7:0] crc;
    message = {bx, data};
    crc = 8'hFF;
    for (int i = 99; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic sync_bit(input logic [11:0] bx);
    return (bx == 12'd0) ? 1'b1 : bx[0];
  endfunction

endpackage
