// Register bus crossing testbench
`timescale 1ps/1ps

module tb_bus_cdc;

  localparam int TIMEOUT   = 1024;
  localparam int M_PERIOD  = 16667;
  localparam int REQUESTS  = 3000;

  logic        m_clk;
  logic        m_rst;
  logic        m_req;
  logic        m_we;
  logic [23:0] m_addr;
  logic [31:0] m_wdata;
  logic        m_ack;
  logic [1:0]  m_status;
  logic [31:0] m_rdata;
  logic        m_domain_reset;
  logic        m_pulse;

  logic        s_clk;
  logic        s_rst;
  logic        s_req;
  logic        s_we;
  logic [23:0] s_addr;
  logic [31:0] s_wdata;
  logic        s_ack;
  logic        s_err;
  logic [31:0] s_rdata;
  logic        s_pulse;

  int errors;
  int seed;
  int s_period;
  bit s_clock_stopped;

  otf_bus_cdc #(.TIMEOUT(TIMEOUT)) dut (.*);

  // Master clock
  initial begin
    m_clk = 1'b0;
    forever #(M_PERIOD / 2) m_clk = !m_clk;
  end

  // Domain clock with a period that the test changes
  initial begin
    s_clk = 1'b0;
    #2900;
    forever begin
      #(s_period / 2);
      if (!s_clock_stopped) s_clk = !s_clk;
    end
  end

  // Draw a number below a bound
  function automatic int draw(input int bound);
    return ($random(seed) & 32'h7FFF_FFFF) % bound;
  endfunction

  // Domain model: executes each request once, after a random wait. A request
  // carries its number in the write data, and the read data is derived from it.
  bit executed [8192];
  bit stale [8192];
  int outstanding_number;
  int executed_count;
  int wait_cycles;
  bit reset_previous;
  bit pending;

  function automatic logic [31:0] read_value(input logic [31:0] number);
    return number ^ 32'h5A5A_0000;
  endfunction

  always @(posedge s_clk) begin
    s_ack <= 1'b0;
    if (s_req && reset_previous) begin
      $display("%0t ERROR request presented in reset", $realtime);
      errors++;
    end
    if (s_rst) begin
      pending = 1'b0;
    end else if (s_req) begin
      if (pending) begin
        $display("%0t ERROR request while one is open", $realtime);
        errors++;
      end
      pending     = 1'b1;
      wait_cycles = draw(12);
    end
    if (!s_rst && pending) begin
      if (wait_cycles == 0) begin
        int number;
        number  = int'(s_wdata);
        pending = 1'b0;
        s_ack   <= 1'b1;
        s_err   <= s_addr[23];
        s_rdata <= read_value(s_wdata);
        if (executed[number]) begin
          $display("%0t ERROR request %0d executed twice", $realtime, number);
          errors++;
        end
        if (stale[number]) begin
          $display("%0t ERROR request %0d executed after a reset that held it", $realtime, number);
          errors++;
        end
        executed[number] = 1;
        executed_count++;
      end else begin
        wait_cycles--;
      end
    end
  end

  // Note requests that reach the domain in its first cycle out of reset, and
  // requests that had reached it when a reset held it
  int first_cycle_hits;

  always @(posedge s_clk) begin
    if (s_rst && dut.waiting && dut.request_sync == dut.request_level) stale[outstanding_number] = 1'b1;
    reset_previous <= s_rst;
    if (reset_previous && !s_rst && dut.request_sync != dut.answer_level) first_cycle_hits++;
  end

  // Count pulses on both sides
  int pulses_sent;
  int pulses_seen;

  always @(posedge s_clk) if (s_pulse) pulses_seen++;

  // Issue one request and check its answer. Inputs change on the falling
  // edge so that they never race the rising edge.
  task automatic access(input int number, input bit write, input bit bad_address,
                        output logic [1:0] status);
    int cycles;
    @(negedge m_clk);
    outstanding_number = number;
    m_req   = 1'b1;
    m_we    = write;
    m_addr  = {bad_address, 23'(number)};
    m_wdata = number;
    @(negedge m_clk);
    m_req = 1'b0;
    cycles = 0;
    while (!m_ack) begin
      @(negedge m_clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        $display("%0t ERROR request %0d unanswered after %0d cycles", $realtime, number, cycles);
        errors++;
        break;
      end
    end
    status = m_status;
    case (m_status)
      2'd0: begin
        if (!executed[number] || bad_address) begin
          $display("%0t ERROR request %0d done but not executed", $realtime, number);
          errors++;
        end
        if (!write && m_rdata != read_value(number)) begin
          $display("%0t ERROR request %0d read %08x", $realtime, number, m_rdata);
          errors++;
        end
      end
      2'd1: begin
        if (executed[number]) begin
          $display("%0t ERROR request %0d refused but executed", $realtime, number);
          errors++;
        end
      end
      2'd2: begin
        if (!executed[number] || !bad_address) begin
          $display("%0t ERROR request %0d failed without cause", $realtime, number);
          errors++;
        end
      end
      default: begin
        $display("%0t ERROR request %0d status %0d", $realtime, number, m_status);
        errors++;
      end
    endcase
  endtask

  // Pulse the domain reset for a number of domain cycles. Assert it at a
  // random point of a cycle but never on an edge, and release it on an edge.
  task automatic pulse_reset(input int cycles);
    @(negedge s_clk);
    #(1 + draw(s_period / 2 - 2));
    s_rst = 1'b1;
    repeat (cycles) @(posedge s_clk);
    s_rst <= 1'b0;
  endtask

  initial begin
    logic [1:0] status;
    int         count [4];
    int         number;
    int         drops_before;

    errors          = 0;
    seed            = 11;
    s_period        = 8333;
    s_clock_stopped = 0;
    executed_count  = 0;
    first_cycle_hits = 0;
    pulses_sent     = 0;
    pulses_seen     = 0;
    pending         = 1'b0;
    m_rst           = 1'b1;
    s_rst           = 1'b1;
    m_req           = 1'b0;
    m_we            = 1'b0;
    m_addr          = '0;
    m_wdata         = '0;
    m_pulse         = 1'b0;
    s_ack           = 1'b0;
    s_err           = 1'b0;
    s_rdata         = '0;
    foreach (count[i]) count[i] = 0;
    foreach (executed[i]) executed[i] = 1'b0;
    foreach (stale[i]) stale[i] = 1'b0;
    outstanding_number = 0;

    repeat (4) @(posedge m_clk);
    m_rst <= 1'b0;
    repeat (4) @(posedge s_clk);
    s_rst <= 1'b0;
    repeat (6) @(posedge m_clk);
    number = 1;

    $display("tb_bus_cdc: first access after reset");
    access(number++, 1'b1, 1'b0, status);
    if (status != 2'd0) begin
      $display("ERROR first access ended with status %0d", status);
      errors++;
    end

    $display("tb_bus_cdc: random traffic with domain resets");
    for (int phase = 0; phase < 3; phase++) begin
      s_period = phase == 0 ? 8333 : phase == 1 ? 37000 : 7143;
      $display("tb_bus_cdc: domain clock period %0d ps", s_period);
      for (int i = 0; i < REQUESTS / 3; i++) begin
        fork
          access(number, draw(2) == 1, draw(8) == 0, status);
          begin
            if (draw(6) == 0) begin
              repeat (draw(30)) @(posedge s_clk);
              pulse_reset(1 + draw(6));
            end
          end
        join
        count[status]++;
        number++;
        if (draw(50) == 0) begin
          @(negedge m_clk);
          m_pulse = 1'b1;
          @(negedge m_clk);
          m_pulse = 1'b0;
          pulses_sent++;
          repeat (8) @(posedge m_clk);
        end
      end
    end
    s_period = 8333;

    $display("tb_bus_cdc: short resets around a request");
    for (int offset = 0; offset < 40; offset++) begin
      fork
        access(number, 1'b1, 1'b0, status);
        begin
          repeat (offset / 4) @(posedge s_clk);
          pulse_reset(1 + offset % 3);
        end
      join
      count[status]++;
      number++;
      repeat (4) @(posedge m_clk);
    end
    if (first_cycle_hits == 0) begin
      $display("ERROR no request arrived in the first cycle after a reset");
      errors++;
    end

    $display("tb_bus_cdc: requests while the domain is in reset");
    s_rst = 1'b1;
    repeat (6) @(posedge m_clk);
    for (int i = 0; i < 4; i++) begin
      access(number++, 1'b0, 1'b0, status);
      if (status != 2'd1) begin
        $display("ERROR request in reset ended with status %0d", status);
        errors++;
      end
    end
    @(posedge s_clk);
    s_rst <= 1'b0;
    repeat (4) @(posedge m_clk);
    access(number++, 1'b0, 1'b0, status);
    if (status != 2'd0) begin
      $display("ERROR request after reset ended with status %0d", status);
      errors++;
    end

    $display("tb_bus_cdc: timeout with the domain clock stopped");
    drops_before = executed_count;
    s_clock_stopped = 1;
    access(number++, 1'b1, 1'b0, status);
    if (status != 2'd1) begin
      $display("ERROR request without clock ended with status %0d", status);
      errors++;
    end
    access(number++, 1'b1, 1'b0, status);
    if (status != 2'd1) begin
      $display("ERROR request after timeout ended with status %0d", status);
      errors++;
    end
    s_rst = 1'b1;
    s_clock_stopped = 0;
    repeat (6) @(posedge s_clk);
    s_rst <= 1'b0;
    repeat (6) @(posedge m_clk);
    access(number++, 1'b0, 1'b0, status);
    if (status != 2'd0 || executed_count != drops_before + 1) begin
      $display("ERROR request after clock return ended with status %0d", status);
      errors++;
    end

    repeat (20) @(posedge s_clk);
    if (pulses_seen != pulses_sent) begin
      $display("ERROR %0d pulses sent, %0d seen", pulses_sent, pulses_seen);
      errors++;
    end
    $display("tb_bus_cdc: %0d done, %0d refused, %0d failed, %0d first-cycle arrivals, %0d pulses",
             count[0], count[1], count[2], first_cycle_hits, pulses_seen);
    if (errors != 0) $fatal(1, "tb_bus_cdc: FAIL with %0d errors", errors);
    $display("tb_bus_cdc: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100ms;
    $fatal(1, "tb_bus_cdc: FAIL, time limit reached");
  end

endmodule
