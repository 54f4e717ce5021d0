// USB FIFO host bridge

module otf_usb_bridge (
  input  logic        usb_clk,
  input  logic        rst,

  // Constants of the engine in the image, read without synchronizers
  input  logic [7:0]  triplet_count,
  input  logic        displaced,

  input  logic [7:0]  data_in,
  output logic [7:0]  data_out,
  output logic        data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic [6:0]  reset_request,
  output logic        config_clear,
  input  logic [6:0]  domain_reset,
  input  logic [2:0]  pll_locked,
  input  logic [2:0]  clocks_running,

  output logic        bus_req,
  output logic        bus_we,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata
);

  import otf_pkg::*;

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;
  localparam logic [7:0] COMMAND_BURST = 8'h03;

  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // A host reset pulse is stretched so that the bus master has seen the
  // domain go into reset before the pulse can end.
  localparam int RESET_HOLD = 8;

  typedef enum logic [2:0] {
    COMMAND,
    HEADER,
    ACCESS,
    WAIT,
    BURST_DATA,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  command;
  logic [47:0] header;
  logic [2:0]  byte_count;
  logic [23:0] address;
  logic [31:0] write_data;
  logic        write;
  logic [15:0] words_left;
  logic [15:0] words_written;
  logic [1:0]  burst_status;
  logic [55:0] response;
  logic [2:0]  response_count;

  logic        receiving;
  logic        receiving_next;
  logic        byte_taken;
  logic        byte_sent;
  logic        last_byte;
  logic        done_sending;
  logic [15:0] burst_count;
  logic        local_access;
  logic [7:0]  register;
  logic        result_valid;
  logic [1:0]  result_status;
  logic [31:0] result_rdata;
  logic [1:0]  local_status;
  logic [31:0] local_rdata;

  logic [31:0] scratch;
  logic [15:0] bus_errors;
  logic [15:0] reset_count [7];
  logic [6:0]  reset_previous;
  logic [6:0]  reset_bits;
  logic [3:0]  reset_timer;

  (* async_reg = "true" *) logic [12:0] status_meta;
  (* async_reg = "true" *) logic [12:0] status_sync;

  logic [6:0]  domain_in_reset;
  logic [2:0]  pll_locked_sync;
  logic [2:0]  clocks_running_sync;

  // I/O cell registers. Each one alone reads or drives its pad, so nextpnr
  // places it in the pad's I/O cell. The strobes keep fabric copies of
  // opposite polarity, which synthesis cannot merge with the pin registers.
  (* syn_useioff *) logic [7:0] data_capture;
  (* syn_useioff *) logic       rxf_capture_n;
  (* syn_useioff *) logic       txe_capture_n;
  (* syn_useioff *) logic [7:0] data_pin;
  (* syn_useioff *) logic       rd_pin_n;
  (* syn_useioff *) logic       wr_pin_n;
  (* syn_useioff *) logic       oe_pin_n;

  logic [7:0]  data_sample;
  logic        rxf_sample_n;
  logic        txe_sample_n;
  logic        chip_drives;
  logic        read_strobe;
  logic        read_sent;
  logic        write_strobe;
  logic        write_sent;
  logic        entering_phase;
  logic        need_many;
  logic        need_one;
  logic        read_next;
  logic        write_next;

  // Keep the FIFO strobes idle from power-up
  initial begin
    oe_pin_n     = 1'b1;
    rd_pin_n     = 1'b1;
    wr_pin_n     = 1'b1;
    data_oe      = 1'b0;
    chip_drives  = 1'b0;
    read_strobe  = 1'b0;
    read_sent    = 1'b0;
    write_strobe = 1'b0;
    write_sent   = 1'b0;
  end

  // Capture the FIFO outputs on the falling edge and take them over on the
  // rising edge. The clock reaches the I/O cell late through the primary clock
  // tree, and the chip may change its outputs 1 ns after CLKOUT rises, so a
  // rising-edge capture at the pad would risk its hold time. The falling edge
  // leaves half a period either side and the same one-cycle delay.
  always_ff @(negedge usb_clk) begin
    data_capture  <= data_in;
    rxf_capture_n <= usb_rxf_n;
    txe_capture_n <= usb_txe_n;
  end

  always_ff @(posedge usb_clk) begin
    data_sample  <= data_capture;
    rxf_sample_n <= rxf_capture_n;
    txe_sample_n <= txe_capture_n;
  end

  // Move bytes on the FIFO, a cycle after the edge that moved them
  assign receiving    = state == COMMAND || state == HEADER || state == BURST_DATA;
  assign byte_taken   = receiving && read_sent && !rxf_sample_n;
  assign byte_sent    = state == RESPOND && write_sent && !txe_sample_n;
  assign last_byte    = byte_count == 3'd1;
  assign done_sending = byte_sent && response_count == 3'd1;
  assign burst_count  = {header[7:0], data_sample};

  assign usb_rd_n   = rd_pin_n;
  assign usb_wr_n   = wr_pin_n;
  assign usb_oe_n   = oe_pin_n;
  assign usb_siwu_n = 1'b1;
  assign data_out   = data_pin;

  // Select the result of the current access
  assign local_access  = address[23:8] == 16'd0;
  assign result_valid  = (state == ACCESS && local_access) || (state == WAIT && bus_ack);
  assign result_status = state == ACCESS ? local_status : bus_status;
  assign result_rdata  = state == ACCESS ? local_rdata : bus_rdata;

  // Decode bridge registers
  assign register = address[7:0];

  always_comb begin
    local_status = STATUS_DONE;
    local_rdata  = '0;
    case (register)
      8'h00: local_rdata = BOARD_ID;
      8'h01: local_rdata = {VERSION, triplet_count, 7'd0, displaced};
      8'h02: local_rdata = scratch;
      8'h03: if (!write) local_status = STATUS_ERROR;
      8'h04: local_rdata = {18'd0, clocks_running_sync, pll_locked_sync, 1'd0, domain_in_reset};
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E:
        local_rdata = {16'd0, reset_count[register[2:0]]};
      8'h10: local_rdata = {16'd0, bus_errors};
      default: local_status = STATUS_ERROR;
    endcase
    if (write && register != 8'h02 && register != 8'h03) local_status = STATUS_ERROR;
  end

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      COMMAND:
        if (byte_taken) begin
          if (data_sample == COMMAND_WRITE || data_sample == COMMAND_READ ||
              data_sample == COMMAND_BURST)
            state_next = HEADER;
          else
            state_next = RESPOND;
        end
      HEADER:
        if (byte_taken && last_byte) begin
          if (command != COMMAND_BURST) state_next = ACCESS;
          else if (burst_count == 16'd0) state_next = RESPOND;
          else state_next = BURST_DATA;
        end
      BURST_DATA:
        if (byte_taken && last_byte) begin
          if (burst_status == STATUS_DONE) state_next = ACCESS;
          else if (words_left == 16'd1) state_next = RESPOND;
        end
      ACCESS:
        state_next = WAIT;
      WAIT: ;
      default:
        if (done_sending) state_next = COMMAND;
    endcase
    if (result_valid) begin
      if (command == COMMAND_BURST && words_left != 16'd1) state_next = BURST_DATA;
      else state_next = RESPOND;
    end
  end

  assign receiving_next = state_next == COMMAND || state_next == HEADER ||
                          state_next == BURST_DATA;

  // Count the bytes that the next cycle still needs. A read is strobed only
  // when a byte is needed beyond the one already in flight, because a byte
  // taken by the FIFO chip cannot be given back.
  assign entering_phase = state_next != state || (byte_taken && last_byte);
  assign need_many = receiving_next && state_next != COMMAND &&
                     (entering_phase || byte_count > 3'd2 || (byte_count == 3'd2 && !byte_taken));
  assign need_one  = receiving_next && (state_next == COMMAND ||
                     (!entering_phase && byte_count == 3'(byte_taken) + 3'd1));
  assign read_next = chip_drives && (need_many || (need_one && !read_strobe));

  // Strobe WR# every other cycle at most, once the fate of the last byte is known
  assign write_next = state_next == RESPOND && data_oe && !write_strobe && !txe_sample_n &&
                      !done_sending;

  // Drive FIFO strobes. OE# leads RD# by a cycle, and the bus is turned
  // around with a cycle in which neither side drives it.
  always_ff @(posedge usb_clk) begin
    read_sent  <= read_strobe;
    write_sent <= write_strobe;
    data_pin   <= byte_sent ? response[47:40] : response[55:48];
    if (rst) begin
      chip_drives  <= 1'b0;
      oe_pin_n     <= 1'b1;
      read_strobe  <= 1'b0;
      rd_pin_n     <= 1'b1;
      write_strobe <= 1'b0;
      wr_pin_n     <= 1'b1;
      data_oe      <= 1'b0;
    end else begin
      chip_drives  <= receiving_next && !data_oe;
      oe_pin_n     <= !(receiving_next && !data_oe);
      read_strobe  <= read_next;
      rd_pin_n     <= !read_next;
      write_strobe <= write_next;
      wr_pin_n     <= !write_next;
      data_oe      <= state_next == RESPOND && !chip_drives;
    end
  end

  // Run the command protocol
  always_ff @(posedge usb_clk) begin
    bus_req <= 1'b0;
    if (rst) begin
      state          <= COMMAND;
      response_count <= '0;
      bus_errors     <= '0;
      scratch        <= '0;
    end else begin
      state <= state_next;

      case (state)
        COMMAND:
          if (byte_taken) begin
            command <= data_sample;
            case (data_sample)
              COMMAND_WRITE: byte_count <= 3'd7;
              COMMAND_READ:  byte_count <= 3'd3;
              COMMAND_BURST: byte_count <= 3'd5;
              default: begin
                response       <= {8'hFF, 6'd0, STATUS_ERROR, 40'd0};
                response_count <= 3'd2;
              end
            endcase
          end

        HEADER:
          if (byte_taken) begin
            header     <= {header[39:0], data_sample};
            byte_count <= byte_count - 1'b1;
            if (last_byte) begin
              write <= command != COMMAND_READ;
              case (command)
                COMMAND_WRITE: begin
                  address    <= header[47:24];
                  write_data <= {header[23:0], data_sample};
                end
                COMMAND_READ:
                  address <= {header[15:0], data_sample};
                default: begin
                  address        <= header[31:8];
                  words_left     <= burst_count;
                  words_written  <= '0;
                  burst_status   <= STATUS_DONE;
                  byte_count     <= 3'd4;
                  response       <= {8'h83, 8'd0, 16'd0, 24'd0};
                  response_count <= 3'd4;
                end
              endcase
            end
          end

        BURST_DATA:
          if (byte_taken) begin
            write_data <= {write_data[23:0], data_sample};
            byte_count <= byte_count - 1'b1;
            if (last_byte && burst_status != STATUS_DONE) begin
              words_left     <= words_left - 1'b1;
              byte_count     <= 3'd4;
              response       <= {8'h83, 6'd0, burst_status, words_written, 24'd0};
              response_count <= 3'd4;
            end
          end

        ACCESS:
          if (!local_access) bus_req <= 1'b1;

        RESPOND:
          if (byte_sent) begin
            response       <= {response[47:0], 8'd0};
            response_count <= response_count - 1'b1;
          end

        default: ;
      endcase

      // Write bridge registers
      if (state == ACCESS && local_access && write && register == 8'h02)
        scratch <= write_data;

      // Finish an access
      if (result_valid) begin
        if (result_status != STATUS_DONE) bus_errors <= bus_errors + 1'b1;
        case (command)
          COMMAND_WRITE: begin
            response       <= {8'h81, 6'd0, result_status, 40'd0};
            response_count <= 3'd2;
          end
          COMMAND_READ: begin
            response       <= {8'h82, 6'd0, result_status, result_rdata, 8'd0};
            response_count <= 3'd6;
          end
          default: begin
            words_left <= words_left - 1'b1;
            byte_count <= 3'd4;
            if (result_status == STATUS_DONE) begin
              address       <= address + 1'b1;
              words_written <= words_written + 1'b1;
            end else begin
              burst_status <= result_status;
            end
            response <= {8'h83, 6'd0, result_status,
                         words_written + 16'(result_status == STATUS_DONE), 24'd0};
            response_count <= 3'd4;
          end
        endcase
      end
    end
  end

  assign bus_we    = write;
  assign bus_addr  = address;
  assign bus_wdata = write_data;

  // Synchronize domain status. Every domain is held in reset from
  // configuration, so the synchronizer starts there, and that reset is not
  // counted as a rise.
  initial begin
    status_meta    = {3'b000, 3'b000, 7'h7F};
    status_sync    = {3'b000, 3'b000, 7'h7F};
    reset_previous = 7'h7F;
  end

  always_ff @(posedge usb_clk) begin
    status_meta <= {clocks_running, pll_locked, domain_reset};
    status_sync <= status_meta;
  end

  assign domain_in_reset     = status_sync[6:0];
  assign pll_locked_sync     = status_sync[9:7];
  assign clocks_running_sync = status_sync[12:10];

  // Count domain resets
  always_ff @(posedge usb_clk) begin
    reset_previous <= domain_in_reset;
    for (int n = 0; n < 7; n++) begin
      if (rst) reset_count[n] <= '0;
      else if (domain_in_reset[n] && !reset_previous[n]) reset_count[n] <= reset_count[n] + 1'b1;
    end
  end

  // Pulse domain resets and configuration clear
  initial begin
    config_clear = 1'b0;
    reset_bits   = '0;
  end

  always_ff @(posedge usb_clk) begin
    config_clear <= 1'b0;
    if (rst) begin
      reset_bits  <= '0;
      reset_timer <= '0;
    end else if (state == ACCESS && local_access && write && register == 8'h03) begin
      reset_bits   <= write_data[6:0];
      reset_timer  <= 4'(RESET_HOLD);
      config_clear <= write_data[8];
    end else if (reset_timer != 4'd0) begin
      reset_timer <= reset_timer - 1'b1;
    end else begin
      reset_bits <= '0;
    end
  end

  assign reset_request = reset_bits;

endmodule
