// Playback memory and accept generator

module otf_playback (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot,
  input  logic [11:0]  bx,
  input  logic         aligned,

  input  logic         read_strobe,
  input  logic [11:0]  read_bx,
  output logic         play_active,
  output logic         play_empty,
  output logic [383:0] play_stubs,
  output logic         accept,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [23:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  input  logic         config_clear
);

  localparam int WORDS = 12;
  localparam int DEPTH = 512;

  // Settings, kept through resets
  logic        play_enable;
  logic        generator_enable;
  logic [9:0]  play_length;
  logic [8:0]  accept_period;
  logic [31:0] accept_offsets;
  logic [3:0]  accept_select;

  initial begin
    play_enable      = 1'b0;
    generator_enable = 1'b0;
    play_length      = 10'd512;
    accept_period    = 9'd240;
    accept_offsets   = {8'd123, 8'd120, 8'd3, 8'd0};
    accept_select    = 4'b1111;
  end

  // Memory, one block RAM per word of a crossing
  logic        memory_write;
  logic [3:0]  write_word;
  logic [8:0]  write_crossing;
  logic [31:0] write_data;

  initial memory_write = 1'b0;
  // The output registers of the block RAMs, gathered into one vector. Kept
  // out of an unpacked array, which synthesis would turn into a memory of
  // its own: the block RAMs would then lose their output registers and take
  // the read address before its register, through the logic that chooses
  // it.
  logic [32*WORDS-1:0] read_words;

  // Each block RAM takes the read from a copy of the strobe and crossing of
  // its own, a cycle after the shell's, so that no read address crosses the
  // die in the cycle that also reads the RAM. A read-back of the memory uses
  // the port in slot 0, when no crossing is read.
  logic read_pending;

  // A block RAM samples the crossing address for the playback at the edge
  // that ends slot 0, and a read-back address at the edge that ends slot 1.
  // A memory write lands only at the edge that ends slot 2, so no write
  // meets a read whose word is used, and synthesis is told to build the
  // RAMs without logic for a write and a read of one address at one edge.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    (* no_rw_check *)
    logic [31:0] memory [DEPTH];
    logic       strobe_copy;
    logic [8:0] crossing_copy;
    logic [8:0] address;
    logic [31:0] read_word;

    // clear at configuration
    initial for (int a = 0; a < DEPTH; a++) memory[a] = 32'd0;

    otf_copy #(.WIDTH(10)) read_copy (
      .clk (clk),
      .d   ({read_strobe, read_bx[8:0]}),
      .q   ({strobe_copy, crossing_copy})
    );

    always_ff @(posedge clk) begin
      if (strobe_copy) address <= crossing_copy;
      else if (read_pending && slot == 2'd0) address <= reg_addr[12:4];
    end

    always_ff @(posedge clk) begin
      if (memory_write && write_word == 4'(w)) memory[write_crossing] <= write_data;
      read_word <= memory[address];
    end

    assign read_words[32 * w +: 32] = read_word;
  end

  // Decode register accesses
  logic        memory_access;
  logic        control_access;
  logic        address_valid;
  logic        value_valid;
  logic [31:0] control_rdata;
  logic        playing;
  logic [15:0] generated;

  assign memory_access  = reg_addr[23:13] == 11'h100 && reg_addr[3:0] < 4'(WORDS);
  assign control_access = reg_addr[23:5] == 19'h21;

  always_comb begin
    address_valid = 1'b1;
    value_valid   = 1'b1;
    control_rdata = '0;
    case (reg_addr[4:0])
      5'h00: begin
        control_rdata = {30'd0, generator_enable, play_enable};
        value_valid   = reg_wdata[31:2] == '0;
      end
      5'h01: begin
        control_rdata = 32'(play_length);
        value_valid   = reg_wdata[31:10] == '0 && reg_wdata[9:0] != '0 && reg_wdata[9:0] <= 10'(DEPTH);
      end
      5'h02: begin
        control_rdata = 32'(accept_period);
        value_valid   = reg_wdata[31:9] == '0 && reg_wdata[8:0] >= 9'd3 && reg_wdata[8:0] <= 9'd256;
      end
      5'h03: control_rdata = accept_offsets;
      5'h04: begin
        control_rdata = 32'(accept_select);
        value_valid   = reg_wdata[31:4] == '0;
      end
      5'h05: begin
        control_rdata = {generated, 15'd0, playing};
        value_valid   = !reg_we;
      end
      default: address_valid = 1'b0;
    endcase
  end

  // Answer register accesses. A memory read waits for the playback read
  // port, which is free in slot 0 of every crossing, and a memory write for
  // slot 1, so that it lands at the end of slot 2. A read takes its word
  // from the stub register behind the RAMs, in the slot 0 after the read,
  // when the engine does not take the stubs: a block RAM's output leaves
  // it 4.3 ns after the clock, too late to cross the die through the word
  // select. The stubs are padded to 16 words for the select.
  logic [32*16-1:0] play_words;

  assign play_words = {128'd0, play_stubs};

  logic        write_pending;
  logic [1:0]  read_wait;
  logic        setting_answer;
  logic        setting_write;
  logic        setting_err;
  logic [31:0] setting_rdata;
  logic [2:0]  setting_select;
  logic [31:0] setting_value;

  always_ff @(posedge clk) begin
    reg_ack      <= 1'b0;
    memory_write <= 1'b0;
    if (rst) begin
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      read_wait     <= '0;
    end else if (read_wait != 2'd0) begin
      read_wait <= read_wait - 2'd1;
      if (read_wait == 2'd1) begin
        reg_ack   <= 1'b1;
        reg_err   <= 1'b0;
        reg_rdata <= play_words[32 * int'(reg_addr[3:0]) +: 32];
      end
    end else if (read_pending) begin
      if (slot == 2'd0) begin
        read_pending <= 1'b0;
        read_wait    <= 2'd3;
      end
    end else if (write_pending) begin
      if (slot == 2'd1) begin
        write_pending <= 1'b0;
        memory_write  <= 1'b1;
        reg_ack       <= 1'b1;
        reg_err       <= 1'b0;
        reg_rdata     <= '0;
      end
    end else if (reg_req) begin
      if (memory_access && reg_we) begin
        write_pending  <= 1'b1;
        write_word     <= reg_addr[3:0];
        write_crossing <= reg_addr[12:4];
        write_data     <= reg_wdata;
      end else if (memory_access) begin
        read_pending <= 1'b1;
      end
    end
    if (setting_answer && !rst) begin
      reg_ack   <= 1'b1;
      reg_err   <= setting_err;
      reg_rdata <= setting_rdata;
    end
  end

`ifndef SYNTHESIS
  // No memory write lands at an edge that samples a used read address
  logic play_sample;

  always @(posedge clk) play_sample <= g_word[0].strobe_copy;

  always @(posedge clk)
    if (memory_write && (slot != 2'd2 || play_sample || read_wait == 2'd3))
      $error("otf_playback: a memory write lands with a read of the memory");
`endif

  // Decode a settings access a cycle before it lands and is answered, so
  // that the write enables come from registers beside the settings
  initial begin
    setting_answer = 1'b0;
    setting_write  = 1'b0;
  end

  always_ff @(posedge clk) begin
    setting_answer <= reg_req && !memory_access && !rst;
    setting_write  <= reg_req && reg_we && !rst && control_access && address_valid && value_valid;
    setting_err    <= !(control_access && address_valid && (value_valid || !reg_we));
    setting_rdata  <= control_access && address_valid ? control_rdata : '0;
    setting_select <= reg_addr[2:0];
    setting_value  <= reg_wdata;
  end

  // Write settings
  always_ff @(posedge clk) begin
    if (config_clear) begin
      play_enable      <= 1'b0;
      generator_enable <= 1'b0;
      play_length      <= 10'd512;
      accept_period    <= 9'd240;
      accept_offsets   <= {8'd123, 8'd120, 8'd3, 8'd0};
      accept_select    <= 4'b1111;
    end else if (setting_write) begin
      case (setting_select)
        3'h0: {generator_enable, play_enable} <= setting_value[1:0];
        3'h1: play_length    <= setting_value[9:0];
        3'h2: accept_period  <= setting_value[8:0];
        3'h3: accept_offsets <= setting_value;
        default: accept_select <= setting_value[3:0];
      endcase
    end
  end

  // Replay from BX 0 of every orbit while enabled. The read follows the
  // link buffer read, so the words are there when the link check answers,
  // four cycles after the read.
  logic        strobe_q;
  logic [11:0] crossing_q;
  logic [1:0]  play_chain;
  logic [1:0]  hit_chain;

  always_ff @(posedge clk) begin
    strobe_q   <= read_strobe;
    crossing_q <= read_bx;
  end

  always_ff @(posedge clk) begin
    if (rst || !aligned) begin
      playing    <= 1'b0;
      play_chain <= '0;
      hit_chain  <= '0;
    end else begin
      if (strobe_q && crossing_q == 12'd0) playing <= play_enable;
      play_chain <= {play_chain[0], strobe_q && (crossing_q == 12'd0 ? play_enable : playing)};
      hit_chain  <= {hit_chain[0], crossing_q < 12'(play_length)};
    end
  end

  // Pass the memory words on without a gate behind the block RAM output.
  // A crossing beyond the length is flagged, and the engine shell sends it
  // without stubs.
  always_ff @(posedge clk) begin
    play_active <= play_chain[1];
    play_empty  <= !hit_chain[1];
    play_stubs  <= read_words;
  end

  // Generate accepts. The pulse covers one whole crossing from slot 0, so
  // the accept sampler first sees it in slot 1, like a backplane accept.
  // The phase counts the crossings since the orbit marker that started the
  // generator, modulo the period. The accept of the next crossing is worked
  // out over the three slots of this one, a register between each step.
  logic       generating;
  logic       starting;
  logic       wrap;
  logic [8:0] phase;
  logic [8:0] next_phase;
  logic       fire;

  // Start without an accept, which the accept counter would take before
  // this domain's reset acts
  initial accept = 1'b0;

  always_comb begin
    fire = 1'b0;
    for (int k = 0; k < 4; k++)
      if (accept_select[k] && next_phase == {1'b0, accept_offsets[8 * k +: 8]}) fire = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || !aligned) begin
      generating <= 1'b0;
      starting   <= 1'b0;
      wrap       <= 1'b0;
      accept     <= 1'b0;
      phase      <= '0;
      next_phase <= '0;
      generated  <= '0;
    end else begin
      case (slot)
        2'd0: begin
          starting <= !generating && generator_enable && bx == 12'(otf_pkg::ORBIT - 1);
          wrap     <= phase == accept_period - 9'd1;
        end
        2'd1: next_phase <= starting || wrap ? '0 : phase + 9'd1;
        default: begin
          generating <= starting || (generating && generator_enable);
          phase      <= next_phase;
          accept     <= (starting || (generating && generator_enable)) && fire;
        end
      endcase

      // Count each accept in the first cycle that it is raised, off the
      // comparison with the offsets
      if (slot == 2'd0 && accept) generated <= generated + 16'd1;
    end
  end

endmodule
