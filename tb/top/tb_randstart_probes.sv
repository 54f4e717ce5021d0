// Probes of the random-start build
`timescale 1ps/1ps

// Report every write of a table
module tb_table_watch (
  input logic        clk,
  input logic        write,
  input logic [9:0]  address,
  input logic [17:0] data
);
  always @(posedge clk)
    if (write)
      tb_top.table_write_seen($sformatf("%m"), address, data);
endmodule

// Show the testbench when the clock-loss monitor is in RUN
module tb_monitor_probe (
  input logic       osc_clk,
  input logic [2:0] state
);
  always @(posedge osc_clk)
    tb_top.monitor_running = (state == 3'd5);
endmodule

// Watch the pattern RAM ports and the table requests that reach a triplet,
// which also carry the mean writes
bind otf_pattern_ram tb_table_watch table_watch (.clk(clk), .write(we_a), .address(addr_a), .data(wdata_a));
bind otf_triplet tb_table_watch request_watch (.clk(clk), .write(table_issue && tbl_we), .address(tbl_addr[9:0]),
  .data(tbl_wdata[17:0]));
bind otf_top tb_monitor_probe monitor_probe (.osc_clk(osc_clk), .state(monitor.state));
