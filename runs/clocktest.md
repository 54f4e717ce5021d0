# Clock structure test

The clock structure test places and routes a small design that has the real
clocking on the real pins: `bx_clk` on PCLKT2_0 (P27, LVDS) into three
EHXPLLL, one edge clock per side spanning both banks of that side, the output
edge clock on the second edge clock of bank 3, one CLKDIVF per edge clock, two
DELAYF and IDDRX2F lanes in each of banks 6, 7, 2 and 3 (one on an A pin and
one on a C pin), two ODDRX2F lanes on A/B pairs in bank 3, and a register
load on every word clock. The design is `flow/clocktest/clocktest_top.sv`
with the pins of `flow/clocktest/clocktest.lpf`.

You can repeat the run with

    make clocktest
    make clocktest CLOCKTEST_DEFINES=-DSYNC_THEN_BRIDGE    # first arrangement, fails
    make clocktest CLOCKTEST_DEFINES=-DNO_OUTPUT_DELAY     # without the output DELAYG, fails

Tools were Yosys 0.69 and nextpnr-0.11.1, with
`--85k --package CABGA756 --speed 8 --seed 1`.

## Result

The final arrangement places, routes and packs, and every timed clock passes.

| Clock | Constraint (MHz) | Achieved (MHz) |
| --- | --- | --- |
| `engine_clk` | 120.0 | 594.2 |
| left word clock | 140.0 | 299.0 |
| right word clock | 140.0 | 278.6 |
| output word clock | 140.0 | 466.0 |
| `osc_clk` | 125.0 | 458.9 |

The 140 MHz constraints are derived by nextpnr through CLKDIVF from the
280 MHz PLL outputs, so the LPF needs no constraint on the divided clocks.
The edge clocks run on dedicated routing and are not timed by nextpnr.

## Arrangements tried

| Arrangement | Result |
| --- | --- |
| PLL, ECLKSYNCB in bank 6 (bank 2), ECLKBRIDGECS on its output to bank 7 (bank 3) | fails in packing |
| PLL, ECLKBRIDGECS, bridge ECLKSYNCB, edge clock in both banks, output lanes straight to the pads | nextpnr aborts in packing |
| as above, output lanes through a zero-tap DELAYG | passes |
| PLL, ECLKSYNCB in bank 6 (bank 2) driving the same ECLK of the neighbour bank, no bridge | passes, kept as the fallback |

### ECLKSYNCB before the bridge

The order in the specification, an ECLKSYNCB whose output is bridged to the
other bank, cannot be routed:

    ERROR: Unable to route edge clock source 'lane_eclk[0]' to pin 'left_bridge.CLK0' using dedicated routing.
    Use --allow-fabric-eclk to use fabric routing with indeterminate skew, or consider using an ECLKBRIDGECS to cross the device.

In the Trellis routing graph the inputs of ECLKBRIDGECS come from the same
sources as the ECLKSYNCB inputs (PLL CLKOP and CLKOS of the side's two PLLs,
the PCLK pins of the side, fabric), and ECSOUT feeds only the bridge's own
ECLKSYNCB (BRGECLKSYNC0 on the right, BRGECLKSYNC1 on the left). That
synchronizer drives the bank edge clocks of both banks of the side. The
bridge therefore comes first and its own ECLKSYNCB second, and the STOP of
that one ECLKSYNCB gates the edge clock of both banks together.

### Edge clock order in bank 3

nextpnr gives each bank edge clock to the first net that asks for it, and a
net fed by the right bridge must get ECLK0 (the left bridge must get ECLK1).
The output lanes were promoted first and took bank 3 ECLK0, and the packer
then aborted on the right input edge clock:

    Info: Promoted 'out_eclk' to bank 3 ECLK0.
    Info: Promoted 'lane_eclk[0]' to bank 6 ECLK1.
    Info: Promoted 'lane_eclk[0]' to bank 7 ECLK1.
    Info: Promoted 'lane_eclk[4]' to bank 2 ECLK0.
    terminate called after throwing an instance of 'std::out_of_range'

The packer creates the IOLOGIC of every pin with a delay cell in an earlier
pass than that of a bare ODDRX2F, and the later ones are promoted first.
Putting each output lane through a DELAYG at tap 0 moves the output IOLOGIC
into the same pass as the receive lanes, and the output edge clock then gets
bank 3 ECLK1:

    Info: Promoted 'lane_eclk[0]' to bank 6 ECLK1.
    Info: Promoted 'lane_eclk[0]' to bank 7 ECLK1.
    Info: Promoted 'lane_eclk[4]' to bank 2 ECLK0.
    Info: Promoted 'lane_eclk[4]' to bank 3 ECLK0.
    Info: Promoted 'out_eclk' to bank 3 ECLK1.

This depends on the packer's order, so `check_clocktest.py` fails any run in
which a net holds different ECLK indices in two banks, two nets share one
bank edge clock, or the three spans (banks 6 and 7, banks 2 and 3, bank 3)
are not all present. The same check should run on every full place and route.

## Final arrangement

| Item | Site |
| --- | --- |
| `bx_clk` | P27 (PCLKT2_0), LVDS, to the PLLs over the global network |
| engine PLL | EHXPLL_UR (X125/Y4), CLKOP 120 MHz |
| left PLL | EHXPLL_LL (X2/Y94), CLKOP 280 MHz |
| right PLL | EHXPLL_LR (X124/Y94), CLKOP and CLKOS 280 MHz |
| left edge clock | ECLKBRIDGECS1, BRGECLKSYNC1, ECLK1 of banks 6 and 7 |
| left word clock | CLKDIV_L1 |
| right edge clock | ECLKBRIDGECS0, BRGECLKSYNC0, ECLK0 of banks 2 and 3 |
| right word clock | CLKDIV_R0 |
| output edge clock | ECLKSYNC1_BK3, ECLK1 of bank 3 |
| output word clock | CLKDIV_R1 |
| output lanes | ODDRX2F, DELAYG at tap 0, A/B pair |

The PLLs are fixed with a `BEL` attribute, because nextpnr otherwise places
PLLs fed from a pin by distance from that pin and puts the left PLL on the
right side, where it cannot reach the left edge clocks. A CLKDIVF must sit at
the index of the ECLK that feeds it, and CLKDIV_R0 and CLKDIV_R1 take only
ECLK0 and ECLK1 of banks 2 and 3.

IDDRX2F with DELAYF was accepted on both A and C pins in all four banks, so
an input link may use both pairs of a PIO group. The test uses the first two
lanes of every link and of the output link on their final pins, with
`DIFFRESISTOR=100` on the LVDS inputs, which nextpnr writes into the
configuration.

## Joined design

The same arrangement was placed and routed once in the joined design
(`otf_top` with the real link, bridge and engine units at `TRIPLETS=1`,
`--placer static`, seed 1). nextpnr builds the same clock structure:

    Info: Promoted 'left_eclk' to bank 6 ECLK1.
    Info: Promoted 'left_eclk' to bank 7 ECLK1.
    Info: Promoted 'link_eclk[2]' to bank 2 ECLK0.
    Info: Promoted 'link_eclk[2]' to bank 3 ECLK0.
    Info: Promoted 'out_eclk' to bank 3 ECLK1.

`check_clocktest.py` passes its edge clock, divider and bridge checks on that
run, and fails on timing, which is not met yet in the units:

| Clock | Constraint (MHz) | Achieved (MHz) | Failing paths |
| --- | --- | --- | --- |
| `engine_clk` | 120.0 | 59.3 | link check in the engine shell |
| left word clock | 140.0 | 112.0 | eye scan in the link receiver |
| right word clock | 140.0 | 121.7 | eye scan in the link receiver |
| output word clock | 140.0 | 149.1 | |
| `osc_clk` | 125.0 | 202.0 | |
| `usb_clk` | 60.0 | 113.0 | |

## Changes to the pin plan and the specification

* The clock table should read "left PLL through ECLKBRIDGECS and its
  ECLKSYNCB onto ECLK1 of banks 6 and 7" and "right PLL through ECLKBRIDGECS
  and its ECLKSYNCB onto ECLK0 of banks 2 and 3". The output edge clock is
  ECLK1 of bank 3.
* The output lanes pass through a DELAYG at tap 0 between ODDRX2F and the pad.
* Pins and banks are unchanged.

## Not checked

* Hold is not reported by this nextpnr version for the ECP5, so only setup
  figures are given.
* Skew between the two banks of a bridged edge clock, and between an edge
  clock and its CLKDIVF output, is not modelled by nextpnr.
* The fallback without the bridge passes place and route but was not
  adopted, because it leaves the specification's ECLKBRIDGECS unused.
