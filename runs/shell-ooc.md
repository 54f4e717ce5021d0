# Out-of-context timing of the host bridge and the engine shell

These runs time the host bridge with its register bus crossing, and the engine
shell, each alone on the LFE5U-85F (`--85k --package CABGA756 --speed 8`) at a
third over their clocks: `usb_clk` at 80 MHz and `engine_clk` at 160 MHz. They
were made on the working tree on top of commit de802eb on 2026-12-21, with
yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11.1 on seed 1.
`make bridge-ooc` repeats them into `build/bridge/ooc/`, and each of its three
targets fails unless nextpnr finished normally and the last figure of every
clock reads PASS.

| Target | Design | Clock | Required | Achieved | LUT4 cells | FFs |
| --- | --- | --- | --- | --- | --- | --- |
| `bridge-ooc-bridge` | `otf_usb_bridge` and `otf_bus_cdc` | `usb_clk` | 80 MHz | 155.3 MHz | 973 | 612 |
| | | `engine_clk` | 160 MHz | 317.0 MHz | | |
| `bridge-ooc-shell-own` | `otf_engine_shell`, link check and engine stood in | `clk` | 160 MHz | 176.1 MHz | 1,544 | 2,879 |
| `bridge-ooc-shell` | `otf_engine_shell` with `otf_link_check` | `clk` | 160 MHz | 141.2 MHz (fails) | 2,127 | 2,895 |

The engine is replaced in both shell runs by `tb/shell/otf_engine_ooc_stub.sv`,
which registers every engine input once, because the full engine does not fit a
short run and is timed by its own flow. The LUT4 and FF counts of the shell runs
therefore include the stand-ins. Of the shell's own flip-flops, 832 are the
two-flop synchronizers of the 32 lane status words.

## Shell register path

The first run of the shell with stand-ins reached 142.5 MHz. Its worst path ran
from the BX counter through the orbit realignment test into the capture enable
of the 384 stub registers of the engine boundary. The stub and BX registers of
the boundary now load in every slot 2, and only the valid bit is qualified by
the read and by realignment. The expected marker position is registered one
cycle ahead (`marker_due`), so the realignment test no longer compares the
12-bit BX counter in the marker cycle.

The second run reached 152.6 MHz. Its worst path was the range check of a D or
L write, which added and compared 32-bit values on `bus_wdata` in front of the
clock enable of the configuration registers. The bounds that depend on the other
offset and on the engine depth are now registered (`d_ceiling`, `l_floor`), and
a write compares only the low bits of the value against them.

| Run | Worst path | Achieved |
| --- | --- | --- |
| first | `bx` to the stub registers through `realign` | 142.5 MHz |
| second | `bus_wdata` range check to the configuration enables | 152.6 MHz |
| final | `d_ceiling` to `eye_dwell` enable, 5.68 ns | 176.1 MHz |

```
Info: Max frequency for clock 'clk': 176.09 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock    'usb_clk': 155.33 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'engine_clk': 316.96 MHz (PASS at 160.00 MHz)
```

## Link check

The first run with `otf_link_check` in place reached 62.3 MHz, and the link
check alone 71.3 MHz. Its CRC was then the loop of `otf_pkg::crc8`, which
yosys maps to a mux chain (103 L6MUX21 and 218 PFUMX in the check). A trial
copy of the check in `build/bridge/crcx/`, with each CRC bit written as the
parity of the message bits under a constant mask, reached 164.4 MHz alone, and
the masked form gave the same CRC as `crc8` on 2,000 random messages. The link
area has since moved the CRC into `otf_link_crc` in that form.

With the current check the shell reaches 141.2 MHz. The worst path now runs
from the check's registered lane entries through the CRC and its compare into
the clear of the 96 stub registers of one link, with 2.29 ns of logic and
4.79 ns of routing. It lies inside `otf_link_check`, which is not part of this
area, so `bridge-ooc-shell` stays failing until the check registers its CRC
result before it blanks the stubs or otherwise shortens that path.

| Run | Link check CRC | Achieved |
| --- | --- | --- |
| first | loop of `crc8` | 62.3 MHz |
| current | `otf_link_crc` parity masks | 141.2 MHz |

## Crossing paths

nextpnr reports the paths between the two clocks of `otf_bus_cdc` without
constraining them. The longest are 1.25 ns from `hold_wdata` to `s_wdata` and
1.46 ns from `answer_rdata` to `m_rdata`. The handshake samples held data only
after the request or answer level has passed two synchronizer flops, which
leaves at least one full destination cycle (6.25 ns at 160 MHz).

## Not checked

Only seed 1 was run. The input and output ports of the out-of-context designs
carry no I/O timing, and the full engine was not part of any run.

## Clock-loss monitor

`make shell-monitor-ooc` times `otf_monitor` alone with `osc_clk` at 166.7 MHz
and `bx_clk` at 53.3 MHz, a third over each clock, on seed 1 into
`build/shell/monitor-ooc/`. It fails unless nextpnr finished normally and the
last figure of both clocks reads PASS. The runs were made on the working tree
on top of commit 8fba118 on 2026-12-21, with the tools above.

The first run reached 155.6 MHz. Its worst path, 6.43 ns with 3.93 ns of
routing, ran from the state register through the loss decode and the PLL
timer compare into the enable of the PLL reset counters. A counter now steps
on the rising edge of its PLL's reset pulse, and the crossing-clock loss flag
is a register set by the quiet counter instead of a compare of it.

| Run | Worst path | Achieved |
| --- | --- | --- |
| first | `state` to the `PLL_RESETS` counter enable | 155.6 MHz |
| final | `state` through the loss decode to the reset of a PLL timer, 5.13 ns | 194.8 MHz |

```
Info: Max frequency for clock  'bx_clk': 1154.73 MHz (PASS at 53.30 MHz)
Info: Max frequency for clock 'osc_clk': 194.82 MHz (PASS at 166.72 MHz)
Info: Max delay posedge bx_clk -> posedge osc_clk: 0.77 ns
```

The monitor takes 1,040 TRELLIS_COMB cells (660 LUT4 and 153 CCU2C after
synthesis) and 511 flip-flops. The only path between the clocks is the toggle
into the first synchronizer flop, which nextpnr reports without a constraint.
Only seed 1 was run, and the ports carry no I/O timing. In the full design the
toggle flip-flop puts `bx_clk` on a fabric clock net next to its dedicated path
to the three PLLs, which this run does not show.
