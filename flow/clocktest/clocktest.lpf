# Clock structure test pins, taken from the top-level plan

# Crossing clock
LOCATE COMP "bx_clk" SITE "P27";
IOBUF PORT "bx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "bx_clk" 40 MHZ;

# Oscillator
LOCATE COMP "osc_clk" SITE "C17";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 125 MHZ;

# Link 0, bank 6
LOCATE COMP "link0_rx[0]" SITE "P2";
LOCATE COMP "link0_rx[1]" SITE "R3";
IOBUF PORT "link0_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link 1, bank 7
LOCATE COMP "link1_rx[0]" SITE "F2";
LOCATE COMP "link1_rx[1]" SITE "F1";
IOBUF PORT "link1_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link 2, bank 2
LOCATE COMP "link2_rx[0]" SITE "F31";
LOCATE COMP "link2_rx[1]" SITE "F32";
IOBUF PORT "link2_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link 3, bank 3
LOCATE COMP "link3_rx[0]" SITE "AD27";
LOCATE COMP "link3_rx[1]" SITE "AE28";
IOBUF PORT "link3_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Output link, bank 3
LOCATE COMP "out_tx[0]" SITE "R29";
LOCATE COMP "out_tx[1]" SITE "P31";
IOBUF PORT "out_tx[0]" IO_TYPE=LVDS;
IOBUF PORT "out_tx[1]" IO_TYPE=LVDS;

# Probes, bank 0
LOCATE COMP "probe[0]" SITE "D16";
LOCATE COMP "probe[1]" SITE "C16";
LOCATE COMP "probe[2]" SITE "F16";
LOCATE COMP "probe[3]" SITE "E16";
IOBUF PORT "probe[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "probe[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "probe[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "probe[3]" IO_TYPE=LVCMOS33;
