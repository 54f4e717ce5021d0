// Synchronous 245 FIFO chip model
`timescale 1ps/1ps

module bridge_fifo_model #(
  parameter int SEED = 1
) (
  input  logic       usb_clk,
  output logic [7:0] data_in,
  input  logic [7:0] data_out,
  input  logic       data_oe,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  localparam int CLOCK_TO_OUT = 4000;

  logic [7:0] host_bytes [$];
  logic [7:0] board_bytes [$];

  int  rx_stall_percent;
  int  tx_stall_percent;
  int  errors;
  int  taken_count;
  int  sent_count;
  logic oe_was_low;
  logic rx_stalled;
  logic tx_stalled;
  logic [7:0] head_byte;
  int  seed;

  initial begin
    rx_stall_percent = 30;
    tx_stall_percent = 30;
    errors           = 0;
    taken_count      = 0;
    sent_count       = 0;
    oe_was_low       = 1'b0;
    rx_stalled       = 1'b0;
    tx_stalled       = 1'b0;
    usb_rxf_n        = 1'b1;
    usb_txe_n        = 1'b1;
    head_byte        = 8'hEE;
    seed             = SEED;
  end

  // Report a protocol error
  task automatic fail(input string message);
    $display("%0t fifo: ERROR %s", $realtime, message);
    errors++;
  endtask

  // Queue a byte from the host
  task automatic push(input logic [7:0] value);
    host_bytes.push_back(value);
    head_byte = host_bytes[0];
  endtask

  // Drive the shared data lines as the chip sees them
  assign data_in = !usb_oe_n ? head_byte : data_oe ? data_out : 8'hZZ;

  // Draw a chance in percent
  function automatic bit chance(input int percent);
    return ($random(seed) & 32'h7FFF_FFFF) % 100 < percent;
  endfunction

  always @(posedge usb_clk) begin
    logic take;

    // check strobes against the protocol
    if (!usb_oe_n && data_oe) fail("both sides drive the data lines");
    if (!usb_rd_n && !oe_was_low) fail("RD# asserted without OE# a cycle before");
    if (!usb_wr_n && !data_oe) fail("WR# asserted while the bridge does not drive");
    if (!usb_siwu_n) fail("SIWU# asserted");
    oe_was_low = !usb_oe_n;

    // accept a byte from the bridge
    if (!usb_wr_n && !usb_txe_n) begin
      board_bytes.push_back(data_out);
      sent_count++;
    end
    take = !usb_rd_n && !usb_rxf_n;

    // stall either direction at random
    rx_stalled = chance(rx_stalled ? 50 : rx_stall_percent);
    tx_stalled = chance(tx_stalled ? 50 : tx_stall_percent);

    // change outputs after the clock
    #(CLOCK_TO_OUT);
    if (take) begin
      void'(host_bytes.pop_front());
      head_byte = host_bytes.size() != 0 ? host_bytes[0] : 8'hEE;
      taken_count++;
    end
    usb_rxf_n = host_bytes.size() == 0 || rx_stalled;
    usb_txe_n = tx_stalled;
  end

endmodule
