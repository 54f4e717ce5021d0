// MDIO master

module otf_mdio #(
  parameter int DIVIDER = 50
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF     = DIVIDER / 2;
  localparam int PHASE_W  = $clog2(DIVIDER);
  localparam int FRAME    = 64;
  localparam int TURN_BIT = 46;

  logic [PHASE_W-1:0] phase;
  logic [5:0]         bit_index;
  logic [63:0]        frame;
  logic [15:0]        capture;
  logic               reading;
  logic               last_bit;

  (* async_reg = "true" *) logic input_meta;
  (* async_reg = "true" *) logic input_sync;

  initial begin
    busy      = 1'b0;
    mdc       = 1'b0;
    mdio_out  = 1'b1;
    mdio_oe   = 1'b0;
    read_data = '0;
  end

  assign last_bit = bit_index == 6'(FRAME - 1);

  // Synchronize the pin
  always_ff @(posedge clk) begin
    input_meta <= mdio_in;
    input_sync <= input_meta;
  end

  // Run one clause 22 frame. MDIO takes each bit as MDC falls, at the start
  // of the bit's low phase, and the PHY samples it at the rising edge. After
  // bit 63 the master releases MDIO at the last edge of the bit's high
  // phase, and MDC falls at the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy     <= 1'b0;
      mdc      <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe  <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        phase     <= '0;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
      end
    end else begin
      phase <= phase + 1'b1;

      // Put out the next bit as MDC falls
      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= frame[63];
        mdio_oe  <= !(reading && bit_index >= 6'(TURN_BIT));
        frame    <= {frame[62:0], 1'b0};
      end

      // Raise MDC and take the PHY's bit of a read from the sample just before it
      if (phase == PHASE_W'(HALF)) begin
        mdc <= 1'b1;
        capture <= {capture[14:0], input_sync};
      end

      // Close the bit, and release the line after the last one. MDC falls
      // at the next edge, where it falls in every other bit.
      if (phase == PHASE_W'(DIVIDER - 1)) begin
        phase     <= '0;
        bit_index <= bit_index + 1'b1;
        if (last_bit) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
          if (reading) read_data <= capture;
        end
      end
    end
  end

endmodule
