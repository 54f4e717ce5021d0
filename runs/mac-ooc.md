# Gigabit MAC out of context

The MAC (`otf_mac` with `otf_mdio`) was placed and routed alone on the
LFE5U-85F, speed grade 8, CABGA756, at 166 MHz, a third over its 125 MHz
`osc_clk`. Tools: Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and
nextpnr-ecp5 0.11.1, on the working tree of commit 8fba118 with the MAC files
added. You repeat the run with

    make mac-ooc              # seed 1, MAC_SEED and MAC_MHZ to change

which fails when nextpnr stops with an error or `flow/ooc/check_fmax.py` finds
the clock below 166 MHz. Out of context an ODDRX1F has no pad to go into, so
`flow/mac/otf_mac_rgmii_ooc.sv` stands in for `otf_mac_rgmii` with fabric
registers that time the paths into the six cells.

## Results

| Version | Seed | Fmax (MHz) | COMB | FF | Verdict |
| --- | --- | --- | --- | --- | --- |
| header byte selected in the cycle that sends it | 1 | 162.52 | | | fail |
| header looked up one byte ahead | 1 | 180.25 | 1218 | 818 | pass |
| MDIO start registered after the answer (final) | 1 | 182.05 | 1234 | 819 | pass |
| final | 2 | 187.62 | 1234 | 819 | pass |

Yosys gives 866 LUT4, 143 CCU2C and 819 TRELLIS_FF for the final version,
about 1,150 LUTs. In trial syntheses, leaving out the header select saved
about 350 LUT4 and 80 CCU2C (its fields and their adders went with it), and
leaving out the register read-back about 210 LUT4. The 192 flip-flops that
copy the addresses and ports at the start of a frame need no LUT.

    Info: Max frequency for clock 'clk': 182.05 MHz (PASS at 166.00 MHz)
    check_fmax: mac: clock clk 182.05 MHz meets 166.00 MHz
    check_fmax: mac: TRELLIS_COMB 1234, TRELLIS_FF 819

## Fixes

The first run stopped at 162.52 MHz, and nextpnr failed the target. Its worst
path ran from the header byte counter through six levels of the 42-way byte
select into the byte register, with 4.68 ns of its 6.15 ns in routing. The
select now has a register stage of its own: a second counter runs one byte
ahead of the sender and the table output is registered, which costs no cycle
of the frame.

The final worst path (5.49 ns) runs from the MDIO master's busy flag through
the refusal of a start into the reset of the read data register. Before the
MDIO start was registered, the pinned run below showed the register decode
driving the 64-bit load of the MDIO frame at 134.68 MHz for `osc_clk`. The
frame now starts from `MDIO_CONTROL` in the cycle after the answer.

## Pins of the top banks

`make mac-io` places the host bridge, its bus crossing to `osc_clk` and the MAC
on their own pins of `constraints/otf_top.lpf`, wired as the top level will
wire them, with a frame source in place of the readout FIFO
(`flow/mac/mac_io_top.sv`). The target fails unless nextpnr places every I/O
register in its pad's I/O logic, which it reports as 19 SIOLOGIC cells: six
ODDRX1F for RGMII, the eight data pins and RXF#, TXE#, RD#, WR# and OE#. The
count check failed as intended when it was told to expect 18.

    Info: IOLOGIC component mac.rgmii.clock connected to PIO Bel X58/Y0/PIOA
    Info: IOLOGIC component bridge.rxf_capture_n_TRELLIS_FF_Q connected to PIO Bel X85/Y0/PIOA
    Info:             SIOLOGIC:      19/    141    13%
    Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 142.84 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 155.06 MHz (PASS at 60.00 MHz)
    Info: Max delay posedge $glbnet$usb_clk$TRELLIS_IO_IN -> <async>  : 2.20 ns

No routed path remains from a USB FIFO pad into a register. The one
`usb_clk` path to a pad is the data output enable, 2.20 ns from its fabric
register through the tristate inverter to the buffers. The falling-edge
captures reach their rising-edge fabric registers 1.17 to 1.48 ns after the
falling edge (from `--detailed-timing-report`), and the MAC's byte and enable
registers reach the ODDRX1F inputs in 1.27 to 1.75 ns. nextpnr models no delay
between an I/O cell and its pad, so the clock-to-pad and pad setup figures of
the external budgets remain assumed.

## Whole design

On commit 8fba118 with the new bridge, `make synth pack` of the prompt image
(ten triplets) put the bridge's 13 I/O registers into their pads' I/O logic.
With `otf_mac` also wired, in a copy of `otf_top` that is not committed, behind
a second bus crossing to `osc_clk` and with a counter in place of the readout
FIFO, the pack reported all 19:

| Netlist | LUT4 | CCU2C | TRELLIS_FF | SIOLOGIC |
| --- | --- | --- | --- | --- |
| new bridge | 37434 | 8459 | 49388 | 13 |
| new bridge, MAC and its bus crossing | 38370 | 8594 | 50352 | 19 |

## Not checked

The MAC has not been placed and routed with the whole design, because the top
level does not instantiate it yet. The ODDRX1F and I/O-register latencies on
the board, and the clock-to-pad, setup and hold figures at the pads, are not
measured.
