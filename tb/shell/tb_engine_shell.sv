// Engine shell testbench
`timescale 1ps/1ps

module tb_engine_shell;

  import otf_pkg::*;

  localparam int PERIOD   = 8333;
  localparam int TRIPLETS = 10;

  logic         clk;
  logic         rst;
  logic         orbit;
  logic         crossing_toggle;
  logic [3:0]   link_rd_addr;
  logic [4*otf_pkg::LINK_ENTRY_W-1:0] link_rd_data;
  logic [415:0] lane_status;
  logic [7:0]   eye_step;
  logic [15:0]  eye_dwell;
  logic         out_wr_en;
  logic [3:0]   out_wr_addr;
  logic [108:0] out_wr_data;
  logic         phase_ref;
  logic [4:0]   l_value;
  logic         bus_req;
  logic         bus_we;
  logic [23:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic         bus_err;
  logic [31:0]  bus_rdata;
  logic         config_clear;
  logic         aligned;
  logic [7:0]   triplet_count;
  logic         displaced;

  // Playback, readout taps and the extension port stay idle here
  logic [1:0]   slot_count;
  logic [11:0]  bx_count;
  logic         read_strobe;
  logic [11:0]  read_bx;
  logic         play_active      = 1'b0;
  logic         play_empty       = 1'b0;
  logic [383:0] play_stubs       = '0;
  logic         recovery_pending = 1'b0;
  logic [3:0]   recovery_mask    = '0;
  logic         taken_valid;
  logic [11:0]  taken_bx;
  logic [383:0] taken_stubs;
  logic [3:0]   taken_mask;
  logic         done_valid;
  logic [11:0]  done_bx;
  logic [95:0]  done_words;
  logic         ext_req;
  logic         ext_we;
  logic [23:0]  ext_addr;
  logic [31:0]  ext_wdata;
  logic         ext_ack   = 1'b0;
  logic         ext_err   = 1'b0;
  logic [31:0]  ext_rdata = '0;

  int errors;

  otf_engine_shell #(
    .TRIPLETS (TRIPLETS),
    .IMAGE    (0)
  ) dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Backplane time. Every third rising edge starts a crossing, and the
  // marker and the crossing toggle change 12.5 ns after it, as the
  // falling-edge capture registers of the top level give them.
  int   slot;
  int   bx;
  int   crossings;
  bit   marker_enabled;

  // Link buffers and the frames written into them
  logic [otf_pkg::LINK_ENTRY_W-1:0] buffer [4][16];
  int   orbits;
  int   d_now;
  int   l_now;
  logic [3:0] mask_now;

  assign link_rd_data = {buffer[3][link_rd_addr], buffer[2][link_rd_addr],
                         buffer[1][link_rd_addr], buffer[0][link_rd_addr]};

  // Build the stubs of one link for one crossing
  function automatic logic [95:0] link_data(input int link, input int crossing);
    logic [95:0] data;
    for (int k = 0; k < 6; k++) begin
      logic [15:0] stub;
      stub = 16'((crossing * 2654435761 + link * 40503 + k * 9973) >> 7);
      data[16*k +: 16] = stub;
    end
    return data;
  endfunction

  // Plant link faults in part of the first orbit after alignment. Every
  // use of a crossing falls in the orbit that wrote it.
  function automatic bit fault_window(input int crossing);
    return orbits == 1 && crossing >= 500 && crossing < 1100;
  endfunction

  function automatic bit crc_fault(input int link, input int crossing);
    return fault_window(crossing) && link == 1 && crossing % 37 == 5;
  endfunction

  function automatic bit tag_fault(input int link, input int crossing);
    return fault_window(crossing) && link == 2 && crossing % 41 == 7;
  endfunction

  function automatic bit lock_fault(input int link, input int crossing);
    return fault_window(crossing) && link == 3 && crossing % 43 == 11;
  endfunction

  // Stubs that the engine must see for a crossing
  function automatic logic [383:0] expected_stubs(input int crossing);
    logic [383:0] stubs;
    for (int link = 0; link < 4; link++) begin
      bit good;
      good = !crc_fault(link, crossing) && !tag_fault(link, crossing) &&
             !lock_fault(link, crossing) && !mask_now[link];
      stubs[96*link +: 96] = good ? link_data(link, crossing) : '0;
    end
    return stubs;
  endfunction

  function automatic logic [95:0] fold(input logic [383:0] stubs);
    return stubs[95:0] ^ stubs[191:96] ^ stubs[287:192] ^ stubs[383:288];
  endfunction

  // Write the lane entries of one crossing into every link buffer
  task automatic write_crossing(input int crossing);
    for (int link = 0; link < 4; link++) begin
      logic [103:0] frame;
      logic [11:0]  number;
      number = 12'(crossing);
      frame[95:0]   = link_data(link, crossing);
      frame[103:96] = crc8(number[3:0], frame[95:0]);
      if (crc_fault(link, crossing)) frame[3] = !frame[3];
      for (int lane = 0; lane < 8; lane++) begin
        logic [7:0] tag;
        logic       locked;
        tag    = number[11:4];
        locked = 1'b1;
        if (tag_fault(link, crossing) && lane == 6) tag = tag + 1'b1;
        if (lock_fault(link, crossing) && lane == 2) locked = 1'b0;
        buffer[link][number[3:0]][22*lane +: 22] = {locked, tag, frame[13*lane +: 13]};
      end
    end
  endtask

  // Advance backplane time and feed the links
  event crossing_start;

  always @(posedge clk) begin
    slot = slot == 2 ? 0 : slot + 1;
    if (slot == 0) begin
      bx = bx == ORBIT - 1 ? 0 : bx + 1;
      if (bx == 0) orbits++;
      crossings++;
      write_crossing(bx == 0 ? ORBIT - 1 : bx - 1);
      -> crossing_start;
    end
  end

  always begin
    @(crossing_start);
    #12500;
    orbit = marker_enabled && bx == 0;
    crossing_toggle = !crossing_toggle;
  end

  // Output buffer as the output link sees it
  logic         out_valid [16];
  logic [11:0]  out_bx [16];
  logic [95:0]  out_words [16];

  always @(posedge clk) begin
    if (out_wr_en) begin
      out_valid[out_wr_addr] <= out_wr_data[108];
      out_bx[out_wr_addr]    <= out_wr_data[107:96];
      out_words[out_wr_addr] <= out_wr_data[95:0];
    end
  end

  // Checks on the falling edge, when every register output has settled
  int   settled_from;
  int   pulse_length;
  bit   pulse_expected;
  int   reads_checked;
  int   writes_checked;
  int   entries_checked;
  int   pulses_checked;
  int   crc_expected [4];
  int   tag_expected [4];
  int   engine_depth;
  bit   clean_read [ORBIT];
  logic [95:0] expected_words [ORBIT];
  bit   aligned_before;
  bit   settled_before;
  logic [11:0] pending_bx [$];
  bit          pending_clean [$];
  logic [95:0] pending_words [$];
  bit          write_clean;
  logic [95:0] write_words;

  function automatic int wrap(input int value);
    return ((value % ORBIT) + ORBIT) % ORBIT;
  endfunction

  // Crossing on the link buffer address in a given cycle. Crossing b is read
  // in slot 1 of BX b + D - 1 and its address is held for a whole crossing.
  function automatic int read_crossing(input int bx_now, input int slot_now, input int d);
    return wrap(bx_now + (slot_now == 0 ? 0 : 1) - d);
  endfunction

  task automatic fail(input string message);
    $display("%0t ERROR bx %0d slot %0d: %s", $realtime, bx, slot, message);
    errors++;
  endtask

  always @(negedge clk) begin
    bit settled;
    if (rst || dut.realign) settled_from = crossings + 2;
    settled = aligned && crossings >= settled_from;
    if (settled_before && !settled) foreach (clean_read[i]) clean_read[i] = 1'b0;
    settled_before = settled;

    // Check the link buffer read in slot 1 of BX b + D - 1
    if (settled && link_rd_addr != 4'(read_crossing(bx, slot, d_now)))
      fail($sformatf("read address %0d, expected %0d", link_rd_addr, read_crossing(bx, slot, d_now) % 16));

    // Check the engine input in slot 0 of BX b + D + 1, four cycles after the read
    if (dut.engine.in_valid && slot != 0) fail("engine input outside slot 0");
    if (rst) begin
      pending_bx.delete();
      pending_clean.delete();
      pending_words.delete();
    end
    if (dut.engine.in_valid) begin
      int b;
      b = int'(dut.engine.in_bx);
      clean_read[b]     = settled && crossings - 1 >= settled_from;
      expected_words[b] = fold(expected_stubs(b));
      pending_bx.push_back(12'(b));
      pending_clean.push_back(clean_read[b]);
      pending_words.push_back(expected_words[b]);
    end
    if (settled && slot == 0 && crossings - 1 >= settled_from) begin
      int b;
      b = wrap(bx - 1 - d_now);
      if (!dut.engine.in_valid) begin
        fail("no engine input");
      end else begin
        if (dut.engine.in_bx != 12'(b)) fail($sformatf("engine input bx %0d, expected %0d", dut.engine.in_bx, b));
        if (dut.engine.in_stubs != expected_stubs(b)) fail($sformatf("engine stubs of bx %0d", b));
        for (int link = 0; link < 4; link++) begin
          if (crc_fault(link, b) && !tag_fault(link, b) && !lock_fault(link, b)) crc_expected[link]++;
          if (tag_fault(link, b) || lock_fault(link, b)) tag_expected[link]++;
        end
        reads_checked++;
      end
    end

    // Check the output buffer write at (b + L) mod 3564 mod 16, a crossing
    // ahead of its read, and the engine depth plus eight shell cycles from
    // the start of the link buffer read to the write edge
    write_clean = 1'b0;
    write_words = '0;
    if (out_wr_en && out_wr_data[108]) begin
      if (pending_bx.size() == 0) begin
        fail("result without an engine input");
      end else begin
        if (pending_bx[0] != out_wr_data[107:96])
          fail($sformatf("result of bx %0d where bx %0d was due", out_wr_data[107:96], pending_bx[0]));
        write_clean = pending_clean[0];
        write_words = pending_words[0];
        void'(pending_bx.pop_front());
        void'(pending_clean.pop_front());
        void'(pending_words.pop_front());
      end
    end
    if (settled && out_wr_en && out_wr_data[108] && write_clean) begin
      int b;
      int age;
      int cycles;
      b      = int'(out_wr_data[107:96]);
      age    = wrap(bx - b);
      cycles = 3 * (age - d_now) + slot + 3;
      if (out_wr_addr != 4'(wrap(b + l_now) % 16))
        fail($sformatf("bx %0d written to entry %0d", b, out_wr_addr));
      if (3 * age + slot + 1 > 3 * (l_now - 1))
        fail($sformatf("bx %0d written %0d cycles after its read, too late for L = %0d",
                       b, cycles, l_now));
      if (cycles != engine_depth + 8)
        fail($sformatf("bx %0d written %0d cycles after its read, expected %0d",
                       b, cycles, engine_depth + 8));
      if (out_wr_data[95:0] != write_words) fail($sformatf("results of bx %0d", b));
      writes_checked++;
    end
    if (out_wr_en && !out_wr_data[108] && aligned_before && !rst) fail("empty entry written while aligned");
    aligned_before = aligned;

    // Check that entry c mod 16 holds crossing c - L at the start of crossing c
    if (settled && slot == 0 && clean_read[wrap(bx - l_now)]) begin
      int entry;
      int b;
      entry = bx % 16;
      b     = wrap(bx - l_now);
      if (!out_valid[entry] || out_bx[entry] != 12'(b) || out_words[entry] != expected_words[b])
        fail($sformatf("entry %0d does not hold bx %0d", entry, b));
      else
        entries_checked++;
    end

    // Check the phase reference from slot 1 of BX 2 to slot 1 of BX 5
    if (slot == 0 && bx == 2) pulse_expected = aligned && crossings >= settled_from;
    if (phase_ref) begin
      pulse_length++;
      if (!((bx >= 2 && bx <= 4) || (bx == 5 && slot == 0)) || (bx == 2 && slot == 0))
        fail("phase reference high outside its window");
    end else if (pulse_length != 0) begin
      if (pulse_length != 9) fail($sformatf("phase reference pulse of %0d cycles", pulse_length));
      else pulses_checked++;
      pulse_length = 0;
    end
    if (pulse_expected && !phase_ref && (bx == 3 || bx == 4 || (bx == 2 && slot != 0)))
      fail("phase reference low inside its window");
    if (bx == 5 && slot == 1) pulse_expected = 0;
    if ((rst || !aligned) && phase_ref) fail("phase reference high while not aligned");
  end

  // Register access on the engine side of the crossing
  int request_bx;
  int request_slot;

  function automatic bit table_address(input logic [23:0] address);
    return address[23:7] == 17'h4 || address[23:12] == 12'h1 || address[23:20] == 4'h1;
  endfunction

  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] value,
                        output bit error, output logic [31:0] data);
    int cycles;
    int table_cycles;
    @(negedge clk);
    bus_req      = 1'b1;
    bus_we       = write;
    bus_addr     = address;
    bus_wdata    = value;
    request_bx   = bx;
    request_slot = slot;
    @(negedge clk);
    bus_req = 1'b0;
    cycles = 0;
    table_cycles = dut.engine.tbl_req ? 0 : -1;
    while (!bus_ack && cycles < 64) begin
      @(negedge clk);
      cycles++;
      if (dut.engine.tbl_req && table_cycles < 0) begin
        table_cycles = cycles;
        if (dut.engine.tbl_addr != address || dut.engine.tbl_we != write || (write && dut.engine.tbl_wdata != value))
          fail($sformatf("table request for %06x carries %06x", address, dut.engine.tbl_addr));
      end
    end
    if (!bus_ack) fail($sformatf("no answer at %06x", address));

    // Expect a table access passed to the engine one cycle after the request
    // and no other access passed at all
    if (table_address(address) && table_cycles != 1)
      fail($sformatf("table request for %06x %0d cycles after the request, expected 1", address, table_cycles));
    if (!table_address(address) && table_cycles >= 0)
      fail($sformatf("table request for %06x outside the tables", address));

    // Expect the shell's own page answered at the fourth edge after the edge
    // that takes the request, with a write already in effect
    if (bus_ack && address[23:8] == 16'h0001 && cycles != 4)
      fail($sformatf("answer at %06x %0d cycles after the request, expected 4", address, cycles));
    if (bus_ack && !bus_err && write && address == 24'h000101 && dut.d_value != 4'(value))
      fail($sformatf("D is %0d when the write of %0d is answered", dut.d_value, value));
    if (bus_ack && !bus_err && write && address == 24'h000102 && l_value != 5'(value))
      fail($sformatf("L is %0d when the write of %0d is answered", l_value, value));
    error = bus_err;
    data  = bus_rdata;
  endtask

  task automatic expect_write(input logic [23:0] address, input logic [31:0] value, input bit error);
    bit          got_error;
    logic [31:0] data;
    access(1'b1, address, value, got_error, data);
    if (got_error != error) fail($sformatf("write %08x to %06x: error %0d", value, address, got_error));
  endtask

  task automatic expect_read(input logic [23:0] address, input logic [31:0] value, input bit error);
    bit          got_error;
    logic [31:0] data;
    access(1'b0, address, 32'd0, got_error, data);
    if (got_error != error || (!error && data != value))
      fail($sformatf("read %06x: %08x error %0d, expected %08x error %0d",
                     address, data, got_error, value, error));
  endtask

  task automatic expect_read_masked(input logic [23:0] address, input logic [31:0] value,
                                   input logic [31:0] mask);
    bit          got_error;
    logic [31:0] data;
    access(1'b0, address, 32'd0, got_error, data);
    if (got_error || (data & mask) != value)
      fail($sformatf("read %06x: %08x error %0d, expected %08x under %08x",
                     address, data, got_error, value, mask));
  endtask

  task automatic set_offsets(input int d, input int l);
    settled_from = 1 << 30;
    for (int i = 0; i < pending_clean.size(); i++) pending_clean[i] = 1'b0;
    foreach (clean_read[i]) clean_read[i] = 1'b0;
    if (l >= l_now) begin
      expect_write(24'h000102, l, 1'b0);
      l_now = l;
      expect_write(24'h000101, d, 1'b0);
      d_now = d;
    end else begin
      expect_write(24'h000101, d, 1'b0);
      d_now = d;
      expect_write(24'h000102, l, 1'b0);
      l_now = l;
    end
    settled_from = crossings + 2;
  endtask

  task automatic wait_crossings(input int count);
    repeat (3 * count) @(posedge clk);
  endtask

  initial begin
    int e;

    errors          = 0;
    slot            = 2;
    bx              = 3400;
    crossings       = 0;
    marker_enabled  = 1;
    orbits          = 0;
    d_now           = D_DEFAULT;
    l_now           = L_DEFAULT;
    mask_now        = 4'd0;
    settled_from    = 1 << 30;
    pulse_length    = 0;
    pulse_expected  = 0;
    reads_checked   = 0;
    writes_checked  = 0;
    entries_checked = 0;
    pulses_checked  = 0;
    orbit           = 1'b0;
    crossing_toggle = 1'b0;
    rst             = 1'b1;
    bus_req         = 1'b0;
    bus_we          = 1'b0;
    bus_addr        = '0;
    bus_wdata       = '0;
    config_clear    = 1'b0;
    foreach (crc_expected[i]) crc_expected[i] = 0;
    foreach (tag_expected[i]) tag_expected[i] = 0;
    foreach (out_valid[i]) out_valid[i] = 1'b0;
    foreach (clean_read[i]) clean_read[i] = 1'b0;
    aligned_before = 1'b0;
    settled_before = 1'b0;
    foreach (buffer[i, j]) buffer[i][j] = '0;
    for (int i = 0; i < 32; i++) lane_status[13*i +: 13] = 13'(i * 301 + 5);
    engine_depth = dut.engine.ENGINE_DEPTH;
    e = (engine_depth + 8 + 2) / 3;
    $display("tb_engine_shell: engine depth %0d cycles, %0d crossings with the shell", engine_depth, e);

    repeat (10) @(posedge clk);
    rst <= 1'b0;

    $display("tb_engine_shell: registers before alignment");
    expect_read_masked(24'h000100, 32'd0, 32'h0000_FFFF);
    expect_read(24'h000101, D_DEFAULT, 1'b0);
    expect_read(24'h000102, L_DEFAULT, 1'b0);
    expect_read(24'h000110, 32'd1, 1'b0);
    expect_read(24'h000111, 32'd64, 1'b0);
    expect_read(24'h000140 + 24'd13, {14'd0, 2'(13'(13 * 301 + 5) >> 11), 4'd0,
                                      4'(13'(13 * 301 + 5) >> 7), 1'b0, 7'(13 * 301 + 5)}, 1'b0);
    expect_read(24'h000105, 32'd0, 1'b1);
    expect_read(24'h000180, 32'd0, 1'b1);
    expect_read(24'h000300, 32'd0, 1'b1);
    expect_write(24'h000100, 32'd1, 1'b1);
    expect_write(24'h000104, 32'd1, 1'b1);

    $display("tb_engine_shell: range checks on D and L");
    expect_write(24'h000101, 32'd1, 1'b1);
    expect_write(24'h000101, 32'd3, 1'b1);
    expect_write(24'h000101, 32'd13, 1'b1);
    expect_write(24'h000101, 32'(L_DEFAULT - e), 1'b1);
    expect_write(24'h000102, 32'd24, 1'b1);
    expect_write(24'h000102, 32'(D_DEFAULT + e), 1'b1);
    expect_write(24'h000102, 32'(D_DEFAULT + e + 1), 1'b0);
    expect_write(24'h000102, 32'(L_DEFAULT), 1'b0);
    expect_write(24'h000103, 32'h10, 1'b1);
    expect_write(24'h000110, 32'd0, 1'b1);
    expect_write(24'h000110, 32'd128, 1'b1);
    expect_write(24'h000111, 32'd0, 1'b1);
    expect_write(24'h000110, 32'd5, 1'b0);
    expect_write(24'h000111, 32'd300, 1'b0);
    // The settings reach the eye-scan outputs one cycle after the answer
    repeat (2) @(posedge clk);
    if (eye_step != 8'd5 || eye_dwell != 16'd300) fail("eye-scan settings not driven");

    $display("tb_engine_shell: table bus");
    expect_write(24'h100000 + 24'd16384 * 9 + 24'd1024 * 11 + 24'd77, 32'h2_AAAA, 1'b0);
    expect_read(24'h100000 + 24'd16384 * 9 + 24'd1024 * 11 + 24'd77, 32'h2_AAAA, 1'b0);
    expect_write(24'h100000 + 24'd16384 * 10, 32'h1, 1'b1);
    expect_write(24'h000203, 32'h15, 1'b0);
    expect_read(24'h000203, 32'h15, 1'b0);

    $display("tb_engine_shell: alignment to the first orbit marker");
    wait (aligned);
    if (bx != 1 || slot != 0) fail("aligned after a cycle other than slot 2 of BX 0");
    expect_read_masked(24'h000100, 32'd1, 32'h0000_FFFF);
    wait_crossings(100);
    expect_read(24'h000104, 32'hF, 1'b0);

    $display("tb_engine_shell: reads, engine inputs and output writes with link faults");
    wait (bx == 1200);
    for (int link = 0; link < 4; link++) begin
      expect_read(24'h000108 + 24'(link), crc_expected[link], 1'b0);
      expect_read(24'h00010C + 24'(link), tag_expected[link], 1'b0);
    end

    $display("tb_engine_shell: link mask");
    settled_from = 1 << 30;
    expect_write(24'h000103, 32'h9, 1'b0);
    mask_now = 4'h9;
    settled_from = crossings + 2;
    wait_crossings(60);
    settled_from = 1 << 30;
    expect_write(24'h000103, 32'h0, 1'b0);
    mask_now = 4'h0;
    settled_from = crossings + 2;

    $display("tb_engine_shell: new offsets while running");
    set_offsets(9, 23);
    wait_crossings(80);
    set_offsets(4, 4 + e + 1);
    wait_crossings(80);

    $display("tb_engine_shell: configuration clear");
    settled_from = 1 << 30;
    for (int i = 0; i < pending_clean.size(); i++) pending_clean[i] = 1'b0;
    foreach (clean_read[i]) clean_read[i] = 1'b0;
    @(negedge clk);
    config_clear = 1'b1;
    @(negedge clk);
    config_clear = 1'b0;
    d_now = D_DEFAULT;
    l_now = L_DEFAULT;
    settled_from = crossings + 2;
    expect_read(24'h000101, D_DEFAULT, 1'b0);
    expect_read(24'h000102, L_DEFAULT, 1'b0);
    expect_read(24'h000110, 32'd1, 1'b0);
    expect_read(24'h000111, 32'd64, 1'b0);
    if (dut.engine.clear_count != 1) fail("configuration clear not passed to the engine");

    $display("tb_engine_shell: realignment to a moved orbit marker");
    wait (orbits == 2 && bx == 2000);
    settled_from = 1 << 30;
    bx = 2007;
    wait (bx == 10);
    // Expect the crossing on the read address in slot 1, the cycle that
    // decodes a request made in slot 0
    expect_read(24'h000100, {4'd0, 12'(read_crossing(10, 1, d_now)), 8'd1, 7'd0, 1'b1}, 1'b0);
    if (request_bx != 10 || request_slot != 0) fail("status read not requested in slot 0 of BX 10");

    $display("tb_engine_shell: engine reset");
    wait (bx == 2000);
    @(negedge clk);
    rst = 1'b1;
    wait_crossings(20);
    if (aligned || phase_ref) fail("alignment kept through reset");
    @(negedge clk);
    rst = 1'b0;
    wait_crossings(5);
    for (int i = 0; i < 16; i++) if (out_valid[i]) fail($sformatf("entry %0d still valid after reset", i));
    expect_read(24'h000108 + 24'd1, 32'd0, 1'b0);
    wait (aligned);
    if (bx != 1 || slot != 0) fail("realigned after a cycle other than slot 2 of BX 0");
    wait (orbits == 5 && bx == 20);

    $display("tb_engine_shell: %0d reads, %0d writes, %0d entries, %0d phase pulses checked",
             reads_checked, writes_checked, entries_checked, pulses_checked);
    if (reads_checked < 10000 || writes_checked < 10000 || entries_checked < 10000 || pulses_checked < 2)
      fail("too few checks");
    if (errors != 0) $fatal(1, "tb_engine_shell: FAIL with %0d errors", errors);
    $display("tb_engine_shell: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200ms;
    $fatal(1, "tb_engine_shell: FAIL, time limit reached");
  end

endmodule
