// USB FIFO chip model
`timescale 1ps/1ps

module usb_fifo_model (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  localparam real PERIOD = 1.0e6 / 60.0;
  localparam real CLOCK_TO_OUT = 3000.0;
  localparam real PI = 3.14159265358979;

  // Host side queues
  logic [7:0] host_bytes [$];
  logic [8:0] expect_bytes [$];
  logic [7:0] captured [$];

  int unsigned sent_count;
  int unsigned received_count;
  int unsigned errors;
  realtime     last_taken_time;

  int  stall_percent;
  int  drift_ppm;
  real drift_period;

  logic [7:0] chip_byte;
  logic       stall_run;
  logic       quiet;
  logic       busy_run;

  assign usb_data = usb_oe_n ? 8'hzz : chip_byte;

  // Queue a host byte
  task automatic push(input logic [7:0] value);
    host_bytes.push_back(value);
  endtask

  // Queue an expected response byte
  task automatic expect_exact(input logic [7:0] value);
    expect_bytes.push_back({1'b0, value});
  endtask

  // Queue a response byte to capture
  task automatic expect_capture();
    expect_bytes.push_back(9'h100);
  endtask

  function automatic int pending();
    return host_bytes.size() + expect_bytes.size();
  endfunction

  // Generate the drifting chip clock
  initial begin : clock_source
    real edge_time;
    real period;
    if (!$value$plusargs("drift_ppm=%d", drift_ppm))
      drift_ppm = 100;
    if (!$value$plusargs("drift_period_ns=%f", drift_period))
      drift_period = 40000.0;
    drift_period = drift_period * 1000.0;
    usb_clk = 1'b0;
    edge_time = 7300.0;
    forever begin
      period = PERIOD * (1.0 - drift_ppm * 1.0e-6 * $sin(2.0 * PI * edge_time / drift_period));
      edge_time = edge_time + 0.5 * period;
      #(edge_time - $realtime);
      usb_clk = ~usb_clk;
    end
  end

  initial begin
    if (!$value$plusargs("usb_stall=%d", stall_percent))
      stall_percent = 20;
    sent_count = 0;
    received_count = 0;
    errors = 0;
    last_taken_time = 0.0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    chip_byte = 8'h00;
    stall_run = 1'b0;
    busy_run = 1'b0;
    quiet = 1'b0;
  end

  // Transfer bytes on the clock edge
  always @(posedge usb_clk) begin : transfer
    logic [8:0] wanted;

    // Take a host byte
    if (!usb_rxf_n && !usb_rd_n) begin
      if (usb_oe_n) begin
        $display("top: ERROR usb read strobe without OE# at %0t", $realtime);
        errors++;
      end
      void'(host_bytes.pop_front());
      sent_count++;
      last_taken_time = $realtime;
    end

    // Take a response byte
    if (!usb_txe_n && !usb_wr_n) begin
      if (!usb_oe_n) begin
        $display("top: ERROR usb WR# with OE# asserted at %0t", $realtime);
        errors++;
      end
      received_count++;
      if (expect_bytes.size() == 0) begin
        $display("top: ERROR unexpected usb response byte %02h at %0t", usb_data, $realtime);
        errors++;
      end else begin
        wanted = expect_bytes.pop_front();
        if (wanted[8])
          captured.push_back(usb_data);
        else if (usb_data !== wanted[7:0]) begin
          $display("top: ERROR usb response byte %0d is %02h, expected %02h at %0t",
                   received_count - 1, usb_data, wanted[7:0], $realtime);
          errors++;
        end
      end
    end

    // Update flags after the clock-to-out delay
    #(CLOCK_TO_OUT);
    if (stall_run)
      stall_run = ($urandom_range(99) < 75);
    else
      stall_run = ($urandom_range(99) < stall_percent / 4);
    if (busy_run)
      busy_run = ($urandom_range(99) < 75);
    else
      busy_run = ($urandom_range(99) < stall_percent / 4);

    usb_rxf_n = (host_bytes.size() == 0) || (stall_run && !quiet);
    usb_txe_n = busy_run && !quiet;
    if (host_bytes.size() != 0)
      chip_byte = host_bytes[0];
  end

endmodule
