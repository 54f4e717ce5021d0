# Full place and route of the prompt image

These runs place and route the whole prompt image: ten triplets, all 32 input
lanes and 8 output lanes, on the LFE5U-85F, speed grade 8, CABGA756, with
yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1. Every run so far
used `--timing-allow-fail`, so that a run with failing clocks still reports
them and writes its routed netlist. The release target never does.

    make synth
    make pnr SEED=1 PNR_EXTRA=--timing-allow-fail

Seed 3 of commit 4571efe also had `--detailed-timing-report`, which adds the
routed delay of every net to the report.

## Commit f0b918f: second round, seed 4 meets every clock but engine_clk

The fixes of the first round (eye-scan limits behind the second flop, the
playback RAM read from a local copy of the strobe a cycle later, the lane
multiplexer's own address copies) ran on seeds 2 and 4 of the prompt image and
of the displaced image, side by side with the displaced 100,000-crossing run.
When this was written only seed 4 of the prompt image had finished.

| Clock | Constraint (MHz) | Seed 4, commit fbac604 | Seed 4, commit f0b918f |
| --- | --- | --- | --- |
| `engine_clk` | 120.00 | 78.95 FAIL | 106.51 FAIL |
| left word clock | 140.02 | 138.16 FAIL | 160.08 |
| right word clock | 140.02 | 147.38 | 184.57 |
| output word clock | 140.02 | 154.39 | 192.86 |
| `osc_clk` | 125.00 | 127.81 | 135.26 |
| `usb_clk` | 60.00 | 124.60 | 131.91 |
| Router time (s) | | 2,318 | 643 |

It uses 61,206 TRELLIS_COMB (73 %) and 49,403 flip-flops. The playback RAM
output now has 0.07 ns to spare and every word clock meets. `engine_clk`
misses on the engine shell's register paths: the worst path (9.39 ns, 8.27 ns
of it routing) starts at one of the lane multiplexer's new address copies,
which synthesis merged with the shell's `request_addr`, so the same flip-flop
still drives `ext_addr` to the playback settings across the die. The shell's
write decode (`local_write_q`, `local_err_q`, `eye_dwell`, 0.43 to 0.68 ns),
the playback settings (up to 0.88 ns) and one triplet path (0.34 ns) are the
rest. The copies need to be kept apart from `request_addr` in synthesis, and
the playback and shell register decode need registers of their own next to
their loads; neither is done.

## Commit fbac604: the whole shell on seeds 1 to 4

The netlist of commit fbac604 holds the whole shell: readout, MAC, monitor,
playback, shared eye scans and the DCCA. Yosys gives 33,955 LUT4 and 8,174
CCU2C (50,303 LUTs), 49,328 flip-flops and 148 DP16KD. Seeds 1 to 4 ran side
by side with the four seeds of the displaced image
(`runs/pnr-displaced10.md`), CI and two long simulations on the same
machine, so the router times are long.

    make synth
    make pnr-seeds SEEDS="1 2 3 4" PNR_EXTRA=--timing-allow-fail

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | - | 106.15 FAIL | - | 78.95 FAIL |
| left word clock | 140.02 | - | 137.63 FAIL | - | 138.16 FAIL |
| right word clock | 140.02 | - | 163.48 | - | 147.38 |
| output word clock | 140.02 | - | 188.15 | - | 154.39 |
| `osc_clk` | 125.00 | - | 139.88 | - | 127.81 |
| `usb_clk` | 60.00 | - | 123.38 | - | 124.60 |
| Router time (s) | | stopped at 5,330 | 1,038 | stopped at 5,244 | 2,318 |

Seeds 1 and 3 were stopped by the flow's two-hour time-out (`PNR_TIMEOUT`)
while routing, with 82,540 and 8,969 wires still overused, so they give no
figures. Seed 2 uses 61,212 TRELLIS_COMB (73 %), 49,307 flip-flops (59 %), 681
TRELLIS_RAMW and 148 DP16KD; the cells of every unit are in
`runs/utilization.md`. The placement of seed 4 is
`pnr-prompt10-fbac604-seed4.png`.

The `osc_clk` units now meet on every finished seed, with the request
registered next to them. The late endpoints (`scripts/pnr_endpoints.py`) of
`engine_clk` have four causes:

- the playback RAM read address, formed in the cycle that reads the RAM from
  the engine shell's read strobe across the die (12.67 ns on seed 4);
- the playback settings and the shell's own registers (eye-scan settings,
  lane status pick, write decode), decoded from the shell's one copy of the
  held bus address (up to 1.55 ns late);
- the engine's table decode (`pt_select`, `table_group`, 0.35 to 0.85 ns);
- the triplet and reference-hit paths that seed 4 of commit b8bd4ea met
  (`best`, `position_q`, `lane_code`, up to 0.61 ns).

The left word clock missed by 0.2 to 0.5 ns on the eye-scan settings, whose
limit sat between the two synchronizer flops, and on the scan's choice of
the eye centre.

Every crossing is within its bound on seeds 2 and 4
(`scripts/pnr_crossings.py`). The three PLL references now come over the same
six pips of the primary clock network, so the engine and right PLLs' references
arrive together; the phase reference reaches its sampling flip-flop 1.88 to
1.95 ns after its launching edge, which leaves the sampling clock 0.43 ns to
arrive early and 2.84 ns to arrive late for the edge clock, divider and PLL
static phase terms that nextpnr does not model.

Fixes made after this run, in commit f0b918f and the commit that adds this
record: the eye-scan limits follow the second synchronizer flop; each link's
lane multiplexer has its own copy of the held address; every playback RAM takes
its read from a copy of the strobe one cycle later, with the crossing beyond the
playback length blanked in the engine shell. Registering the playback unit's
requests next to its settings was tried and withdrawn, because `top-playback`
then failed (playback did not stop at the BX 0 after it was disabled), and was
not looked into further. The playback settings, the engine's table decode and
the triplet paths are left as they are. None of these fixes has been placed
and routed yet.

## Trial with the clock-loss monitor, MAC and playback: three clocks fail on seed 1

This trial ran the shell of commit 71982f8 (clock-loss monitor, MAC and
MDIO, USB FIFO pins in I/O registers, playback, one shared eye scan per
link, the DCCA on the PLL references) with the engine files of the working
tree, whose only change was the displaced image's network, which the prompt
image does not build. The readout was not wired yet. Seeds 1 and 2 ran; seed
2 was stopped in routing when the next netlist was ready.

| Figure | Commit b8bd4ea | This trial |
| --- | --- | --- |
| LUT4 and CCU2C (yosys) | 37,453 and 8,459 | 31,726 and 7,704 |
| TRELLIS_COMB (nextpnr) | 65,705 | 57,701 (68 %) |
| Flip-flops | 49,361 | 46,047 (55 %) |
| DP16KD | 120 | 132 |
| Router time | 620 s (seed 4) | 2,113 s (seed 1, machine shared) |

| Clock | Constraint (MHz) | Seed 1 |
| --- | --- | --- |
| `engine_clk` | 120.00 | 113.12 FAIL |
| left word clock | 140.02 | 159.87 |
| right word clock | 140.02 | 139.18 FAIL |
| output word clock | 140.02 | 165.15 |
| `osc_clk` | 125.00 | 111.19 FAIL |
| `usb_clk` | 60.00 | 94.23 |

The late endpoints (`scripts/pnr_endpoints.py`) had two new causes. On
`osc_clk`, every MAC address and control register (up to 0.99 ns late) was
decoded straight from the address held by the register-bus crossing, which
sits elsewhere on the die. On `engine_clk`, the accept generator's count of
generated accepts (0.51 ns late) waited on a chain of the period compare, the
next phase and four offset compares in one cycle. The rest were the known
engine paths: the triplet's chosen position (0.35 ns) and the pT write decode
(0.19 ns). The right word clock missed by 0.04 ns on one lane's slip path.

Fixes made after this run: the `osc_clk` units take the request from a
register of their own next to them, one cycle after the crossing; the accept
generator works out the next crossing's accept over the three slots of the
current one, a register between each step. The engine paths were left as
they are, since they met on seed 4 of commit b8bd4ea.

## Commit b8bd4ea: every clock met on seed 4

The netlist of commit b8bd4ea (49,361 flip-flops, 54,371 LUT4, 65,705
TRELLIS_COMB) ran on seeds 1 to 4 side by side with the detailed timing
report, while CI and a 100,000-crossing simulation shared the machine.
`make pnr SEED=4 PNR_EXTRA=--timing-allow-fail` finished in 29 minutes and
passed its clock check: every clock of the prompt image meets its constraint
on seed 4. Seeds 2 and 3 finished with `engine_clk` failing; seed 1 was still
routing when this was written.

| Clock | Constraint (MHz) | Seed 4 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 124.58 | 80.4 FAIL | 97.4 FAIL |
| left word clock | 140.02 | 143.95 | 156.4 | 155.2 |
| right word clock | 140.02 | 146.33 | 146.0 | 163.8 |
| output word clock | 140.02 | 199.60 | 188.7 | 180.3 |
| `osc_clk` | 125.00 | 158.15 | 169.2 | 194.6 |
| `usb_clk` | 60.00 | 146.28 | 134.4 | 133.2 |

| Resource | Used | Device | Share | Budget |
| --- | --- | --- | --- | --- |
| LUT4 in yosys (LUT4 + 2 per CCU2C) | 54,371 | 83,640 | 65 % | 45,800 (55 %) |
| TRELLIS_COMB in nextpnr | 65,705 | 83,640 | 79 % | |
| TRELLIS_FF | 49,361 | 83,640 | 59 % | not budgeted |
| TRELLIS_RAMW | 666 | 10,455 | 6 % | |
| DP16KD | 120 | 208 | 58 % | 154 with the later units |

Worst path of each clock on seed 4:

| Clock | Path | Delay | Logic / routing |
| --- | --- | --- | --- |
| `engine_clk` | triplet 4 `best` to the first convergence node | 8.03 ns | 1.49 / 6.53 ns |
| left word clock | lane marker to the lane BX counter | 6.95 ns | 1.66 / 5.29 ns |
| right word clock | lane marker to the lane BX counter | 6.83 ns | 1.66 / 5.18 ns |
| output word clock | phase detection to the lane word | 5.01 ns | 1.30 / 3.72 ns |
| `osc_clk` | lock watch to its wait counter | 6.32 ns | |
| `usb_clk` | bridge address to the written-word counter | 6.84 ns | |

    Info: Max frequency for clock            '$glbnet$engine_clk': 124.58 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock         '$glbnet$left_word_clk': 143.95 MHz (PASS at 140.02 MHz)
    Info: Max frequency for clock      '$glbnet$link_word_clk[2]': 146.33 MHz (PASS at 140.02 MHz)

`scripts/pnr_endpoints.py` finds one endpoint within 0.3 ns of its period
(a lane BX counter of the left word clock, 0.20 ns of slack) and none late.
The margins are thin: 0.31 ns on `engine_clk`, 0.20 ns on the left word
clock and 0.31 ns on the right. Seed 2 of the same netlist missed `engine_clk` by 4 ns, through the
engine's table read-back (`tbl_rdata`, 12.15 ns), the pT and priority write
decode (11.03 ns), the reference-hit selector (10.68 ns) and the shell's link
error counters (9.40 ns), and seed 3 missed it by 1.9 ns through the lane
status pick (10.03 ns), the local read (9.98 ns), the pT write decode
(9.65 ns) and the link check's buffer read (8.77 ns), so closure depends on
the seed. Every one of these paths starts at the registered bus request or
the link buffer read address, which fan out across the die to hundreds of
multiplexer and decode inputs. The fix planned for the next run is to give
each link, the pT table and the engine's table port their own copies of the
request address and of the read address, and to serialise the lane status
reads.

The slack histogram printed after placement reaches -2.78 ns, the placement
estimate of `engine_clk`; after routing no endpoint of seed 4 is late (see
"Clock crossings of commit b8bd4ea"). An earlier version of this record took
them for cross-domain paths, which they are not.

The phase reference arrives at the output link's sampling flip-flop 1.33 ns
to 1.40 ns after the launching edge of `engine_clk`. The placement of seed 4
is `pnr-prompt10-b8bd4ea-seed4.png`.

Not shown on this run: hold (nextpnr prints no hold result unless it finds a
violation, so `--strict` fails), the clock skew between the PLLs for review
row R13, and the bitstream. The release target needs all four seeds to meet
timing without `--timing-allow-fail`, which this run does not show.

## Clock crossings of commit b8bd4ea

`scripts/pnr_crossings.py` was run on the routed results of seeds 2, 3 and 4
of commit b8bd4ea, each with its log, its detailed report and its routed
netlist, and through the `make pnr` hook on seed 4. No place and route was
rerun for this.

    python3 scripts/pnr_crossings.py --log $R/nextpnr.log --report $R/report.json \
        --netlist $R/routed.json --route-delays "nextpnr-ecp5 --85k --package CABGA756 --speed 8"

The script finds the same 22 clock pairs in the netlist as nextpnr's
"Max delay" lines, and 949 endpoints with a launching clock other than their
own. Every endpoint falls into a row of the specification's "Clock-domain
crossings", and every row with a bound meets it on all three seeds except the
phase reference, for which the script fails on every seed.

### The slack histogram

The earlier note on seed 4, endpoints below zero down to -2.78 ns taken to be
cross-domain paths, is wrong. nextpnr (`build_slack_histogram_report` in its
`timing.cc`) counts only endpoints whose launching and capturing clocks are the
same. Crossings and pad paths get no period in its analysis and appear only in
the "Max delay" lines. The log has two histograms. The one after placement
(line 3237) uses estimated delays, and its lowest bin starts at the estimate
for `engine_clk`, 90.01 MHz, which gives 8.333 - 11.110 = -2.777 ns. The other
clocks that failed at that stage had endpoints below zero as well: `osc_clk`
at 105.49 MHz (-1.48 ns), the left word clock at 117.41 MHz (-1.38 ns) and
the right word clock at 131.46 MHz (-0.46 ns). The histogram after routing (line 4203)
starts at +195 ps, the left word clock's 143.95 MHz, so no endpoint of seed 4
is late. The minima after routing of seeds 2 and 3, -4.10 ns and -1.93 ns, are
their `engine_clk` failures.

    Info: Max frequency for clock            '$glbnet$engine_clk': 90.01 MHz (FAIL at 120.00 MHz)
    Info: [ -2777,  -1833) |+
    Info: Max frequency for clock         '$glbnet$left_word_clk': 143.95 MHz (PASS at 140.02 MHz)
    Info: [   195,    984) |+

### The phase reference

The data path of the phase reference fits its window on every seed, but the
clocks at its two ends do not come from equal paths. The engine PLL takes
`bx_clk` from PCLKT2_0 on its dedicated reference input. The right PLL, which
makes the output edge clock and word clock, has no dedicated input from that
pin, and nextpnr reaches it through general routing (10 to 13 of its 18 to 21
pips). The left PLL is reached the same way.
Each PLL aligns its outputs to its own reference, so `out_word_clk` lags
`engine_clk` by the routing difference, plus the ECLKSYNCB, edge clock and
CLKDIVF insertion and the static phase errors, which nextpnr's timing database
does not have.

    Phase reference: routed arrival 1.33 to 1.40 ns after the launching edge, window -0.96 to 2.38 ns, so the sampling clock may arrive up to 2.29 ns later or 0.98 ns earlier than the launching clock.
    Reference route of `clocks.engine_pll` in nextpnr's delay model: 5 pips, 0.250 ns.
    Reference route of `clocks.right_pll` in nextpnr's delay model: 21 pips, 3.027 ns.
    pnr-crossings: FAIL phase reference: the reference of clocks.right_pll (out_word_clk) runs through 13 general-routing pips, ...

| Seed | Arrival at the sampling flop (ns) | Lag allowed (ns) | Lead allowed (ns) | Reference lag of the right PLL (ns) | Left for the terms not modelled (ns) |
| --- | --- | --- | --- | --- | --- |
| 2 | 1.11 to 1.18 | 2.07 | 1.20 | 2.22 | -0.15 |
| 3 | 1.57 to 1.63 | 2.52 | 0.75 | 2.22 | 0.30 |
| 4 | 1.33 to 1.40 | 2.29 | 0.98 | 2.78 | -0.49 |

The reference lag sums nextpnr's pip delays. Its general-routing pips come
from the interconnect database, and the dedicated pips at both PLLs carry
nextpnr's flat 50 ps, which is a placeholder. The left PLL's reference takes
7.0 to 8.5 ns.

The fix proposed is one DCCA on `bx_clk` that feeds all three PLL references.
It was tried on a copy of the clock-structure design (`flow/clocktest`, seed 1,
not committed). nextpnr promoted the buffered clock to the primary network and
fed each PLL from a primary clock tap. The clock-structure check passed and the
bitstream packed.

| PLL | Reference now (pips, on general routing, nextpnr delay) | With the DCCA |
| --- | --- | --- |
| engine | 5, 0, 0.250 ns | 6, 0, 0.300 ns |
| right | 18, 10, 2.545 ns | 6, 0, 0.300 ns |
| left | 40, 32, 7.285 ns | 6, 0, 0.300 ns |

### Crossings on seeds 2, 3 and 4

The table gives the latest arrival, set-up time included, at the endpoints of
each row. A star marks an upper bound, taken at endpoints that several clocks
reach and capped by the pair's "Max delay" line.

| From | To | Row | Endpoints | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | Bound (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| left word clock | `engine_clk` | lane words | 16 | 3.63* | 4.03* | 3.92* | 8.33 |
| right word clock | `engine_clk` | lane words | 16 | 3.59* | 3.89* | 3.91* | 8.33 |
| `engine_clk` | output word clock | candidates | 1 | 2.62* | 2.87* | 2.96* | 25.00 |
| `engine_clk` | output word clock | phase reference | 1 | 1.18 | 1.63 | 1.40 | -0.96 to 2.38 |
| `usb_clk` | `engine_clk` | register request, data | 57 | 1.52 | 1.38 | 1.62 | 16.67 |
| `usb_clk` | `engine_clk` | register request, toggles | 2 | 1.15 | 1.12 | 1.36 | 8.33 |
| `engine_clk` | `usb_clk` | register answer, data | 30 | 1.56* | 1.93* | 1.98* | 33.33 |
| `engine_clk` | `usb_clk` | register answer, toggle | 1 | 0.91 | 1.16 | 1.27 | 16.67 |
| `engine_clk` | left word clock | eye-scan settings | 48 | 5.59 | 4.40 | 2.12 | 7.14 |
| `engine_clk` | right word clock | eye-scan settings | 48 | 2.65 | 3.36 | 2.96 | 7.14 |
| `engine_clk` | output word clock | output offset L | 5 | 1.18 | 2.29 | 2.35 | 7.14 |
| left word clock | `engine_clk` | lane status | 208 | 2.04 | 1.96 | 1.77 | 8.33 |
| right word clock | `engine_clk` | lane status | 208 | 1.96 | 1.77 | 2.13 | 8.33 |
| `engine_clk` | `usb_clk` | domain status | 2 | 1.17 | 2.60 | 1.62 | 16.67 |
| left word clock | `usb_clk` | domain status | 2 | 1.59 | 1.67 | 1.16 | 16.67 |
| right word clock | `usb_clk` | domain status | 2 | 0.92 | 1.84 | 1.11 | 16.67 |
| output word clock | `usb_clk` | domain status | 1 | 0.76 | 0.91 | 1.40 | 16.67 |
| `osc_clk` | `usb_clk` | domain status | 3 | 1.12 | 1.46 | 1.43 | 16.67 |
| `osc_clk` | `engine_clk` | reset release | 2 | 4.07* | 4.49* | 4.95* | 8.33 |
| `usb_clk` | `engine_clk` | reset release | 2 | 1.68* | 1.70* | 2.49* | 8.33 |
| `osc_clk` | left word clock | reset release | 4 | 1.66* | 1.93* | 1.84* | 7.14 |
| `usb_clk` | left word clock | reset release | 4 | 1.84* | 2.04* | 1.88* | 7.14 |
| `osc_clk` | right word clock | reset release | 4 | 1.90* | 2.28* | 1.81* | 7.14 |
| `usb_clk` | right word clock | reset release | 4 | 1.88* | 2.87* | 1.78* | 7.14 |
| `osc_clk` | output word clock | reset release | 2 | 2.16* | 1.66* | 1.78* | 7.14 |
| `usb_clk` | output word clock | reset release | 2 | 2.15* | 1.77* | 1.66* | 7.14 |
| `osc_clk` | edge clock controls | edge clock controls | 6 | 6.10 | 6.69 | 5.59 | 64.00 |
| pads | `engine_clk` | pads | 1 | 1.80 | 1.86 | 2.63 | not checked here |
| pads | `usb_clk` | pads | 260 | 10.76* | 7.60* | 8.49* | not checked here |
| `usb_clk` | pads | pads | 19 | 5.54 | 2.37 | 3.82 | not checked here |

| Row | Endpoint registers |
| --- | --- |
| lane words | `engine_shell.link[].check.entries_q` (the lock flag of each lane entry) |
| candidates | `out_link.u_core.read_valid` |
| phase reference | `out_link.u_core.ref_meta` |
| register request | `bus_cdc.s_addr`, `s_wdata`, `s_we`; toggles `bus_cdc.request_meta`, `pulse_meta` |
| register answer | `bus_cdc.m_rdata`, `m_status`; toggle `bus_cdc.answer_meta` |
| eye-scan settings | `link[].rx.u_core.eye_step_meta`, `eye_dwell_meta` |
| output offset L | `out_link.u_core.l_meta` |
| lane status | `engine_shell.lane_meta` |
| domain status | `bridge.status_meta`, `bus_cdc.reset_meta` |
| reset release | `engine_reset`, `out_reset`, `link_reset[].synchronizer` (`meta`, `sync`, reset input) |
| edge clock controls | `clocks.left_sync`, `right_sync`, `out_sync` (STOP), `clocks.left_divider`, `right_divider`, `out_divider` (RST) |
| pads | the USB FIFO registers of the bridge, `engine_shell.orbit_in` |

To see the check fail, a copy of seed 4's report in `build/h6` had the
arrival at one `eye_dwell_meta` flop raised to 7.50 ns, and a copy of the
report and netlist had one `lane_meta` flop renamed:

    pnr-crossings: FAIL eye-scan settings: link[].rx.u_core.eye_dwell_meta.M arrives at 7.50 ns, bound 7.14 ns (one destination cycle)
    pnr-crossings: FAIL no row of the crossings table for right_word_clk -> engine_clk at engine_shell.lane_spare.M

### Not checked

- The phase-reference bound is not shown, and the DCCA is not applied to the
  design. The trial covers the clock-structure design only.
- The pad paths are listed but not compared with the specification's
  external budgets. On seed 2 the USB FIFO inputs reach the bridge 10.76 ns
  after the pad, more than the 16.67 - 7.2 = 9.47 ns that the FIFO's latest
  output change leaves before the clock's own insertion delay is counted.
- The words and tags of both BX-addressed buffers sit in distributed RAM,
  whose write to read path nextpnr does not time. The PLL lock outputs are not
  timed either.
- Hold across the crossings is not checked.

## Commit 981041b: register writes, pT read-back and link check pipelined

The netlist of commit 981041b (47,814 flip-flops, 54,241 LUT4, 65,575
TRELLIS_COMB or 78 %) ran on seeds 1 to 4 side by side, all with the detailed
timing report, while CI and other simulations shared the machine. Seeds 4, 1
and 3 finished after 36, 43 and 60 minutes. Seed 2 was stopped by hand after
an hour, still routing with 62,712 arcs left, and has no result.

| Clock | Constraint (MHz) | Seed 1 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 107.8 FAIL | 122.6 | 105.9 FAIL |
| left word clock | 140.02 | 144.1 | 156.7 | 121.0 FAIL |
| right word clock | 140.02 | 133.8 FAIL | 126.7 FAIL | 164.8 |
| output word clock | 140.02 | 196.8 | 194.8 | 199.0 |
| `osc_clk` | 125.00 | 155.4 | 158.9 | 194.1 |
| `usb_clk` | 60.00 | 141.7 | 127.3 | 135.0 |

Seed 3 is the first run in which `engine_clk` meets 120 MHz; only its right
word clock fails, in the lane's orbit-lock logic (BX counter 7.89 ns, marker
`found` 7.49 ns, sync history 7.35 ns against 7.14 ns).

Late endpoints of `engine_clk` in seed 1 (`scripts/pnr_endpoints.py`, margin
0.3 ns):

| Register | Endpoints | Latest arrival (ns) | Slack (ns) |
| --- | --- | --- | --- |
| engine shell `local_rdata_q` | 32 | 9.14 | -0.81 |
| engine shell `lane_pick` | 13 | 8.96 | -0.62 |
| engine shell `eye_dwell` | 16 | 8.86 | -0.53 |
| engine shell `local_err_q`, `local_write_q` | 2 | 8.85 | -0.52 |
| link check `mask` | 1 | 8.85 | -0.51 |
| link check `entries_q` | 3 | 8.75 | -0.42 |
| link check `check_crc` | 1 | 8.43 | -0.10 |

The pT code, the sorter and the triplets are off the list. What is left
starts at the bus crossing's address and data registers, which drive the
decode of every engine shell register and a 416-bit lane-status multiplexer
across the die, and at the link buffers' read address. Both word clocks
failed on one seed each through a single long hop from the eye-scan step
register to a lane (6.28 ns in seed 1, 6.90 ns in seed 4): synthesis had
merged the step registers of the two links of a side into one.

Fixes, in the commit after 981041b: the engine shell registers the bus
request before it decodes it (the answer moves to the fourth edge after the
request); the lane status is picked per link and then per lane over two
cycles; the link check forms the CRC group parities, then each CRC bit
against the received one, then the compare, and the shell reads the link
buffers one cycle earlier again (slot 1 of BX b + D - 1); the read address
difference is formed a cycle ahead of its wrap; the pT code and priority
writes are decoded a cycle ahead; and every lane keeps its own copy of the
eye-scan settings. The lane also finds the orbit marker as the word is loaded,
from the two sync bits before, so that its orbit-lock logic starts from a
register.

## Commit 52d12c5: worst paths of 4571efe pipelined

The netlist of commit 52d12c5 (47,412 flip-flops, 54,002 LUT4, 65,336
TRELLIS_COMB or 78 %) ran on seeds 1 to 4 side by side, seed 3 with
`--detailed-timing-report`. Seeds 1, 3 and 4 finished in 23 to 31 minutes.
Seed 2 was stopped by hand after 54 minutes of routing with 87,613 arcs still
unrouted and its overuse falling only slowly, a sign of congestion at 78 % of
the LUT sites; it has no timing result.

| Clock | Constraint (MHz) | Seed 1 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 98.0 FAIL | 108.7 FAIL | 102.3 FAIL |
| left word clock | 140.02 | 155.8 | 150.2 | 149.7 |
| right word clock | 140.02 | 138.4 FAIL | 155.3 | 155.4 |
| output word clock | 140.02 | 181.3 | 166.8 | 168.8 |
| `osc_clk` | 125.00 | 167.5 | 181.8 | 126.8 |
| `usb_clk` | 60.00 | 146.8 | 145.5 | 136.9 |

The registered buffer write closed both input word clocks on seeds 3 and 4
(their worst paths are now 6.4 to 6.7 ns inside the lane), and the sorter and
the first register-read stage left the list. The new worst paths are:

| Clock | Seed | Path | Delay |
| --- | --- | --- | --- |
| `engine_clk` | 1 | link check: BX tag through the CRC trees and compare to the blanking of the stubs | 10.21 ns |
| `engine_clk` | 3, 4 | bus address through the register decode to the registered read | 9.20, 9.77 ns |
| right word clock | 1 | lane eye scan: tap-reached compare to the DELAYF move | 7.22 ns |

The detailed report's endpoint delays are arrival times, so the endpoints
that arrive late can be listed for the nets it covers. In seed 3 they are,
with everything within 0.3 ns of the period (`scripts/pnr_endpoints.py`):

| Register | Endpoints | Latest arrival (ns) | Slack (ns) |
| --- | --- | --- | --- |
| engine shell `local_rdata_q` | 7 | 9.20 | -0.86 |
| engine `lookup_group` (pT code lookup, lane 0) | 61 | 9.14 | -0.80 |
| engine shell `eye_dwell` | 16 | 8.83 | -0.50 |
| link check `mask` | 4 | 8.78 | -0.45 |
| engine shell `eye_step` | 8 | 8.70 | -0.36 |
| engine shell `l_value` | 5 | 8.54 | -0.21 |
| link check `stubs` | 59 | 8.27 | 0.06 |
| engine shell `d_value` | 4 | 8.23 | 0.10 |
| engine `pt_code` | 2 | 8.18 | 0.15 |
| triplet `inside_q` | 4 | 8.18 | 0.15 |
| engine tree `node` | 6 | 8.12 | 0.21 |
| triplet `position_q` | 1 | 8.06 | 0.28 |

Causes: a register write decoded the address and checked the value in the
cycle of the request and fanned out to the clock enables of every engine
register; the pT code read-back shared the lane-0 lookup multiplexer with the
data path; the local read still multiplexed 32 lanes in one cycle; and the
link check ran its CRC trees, compare and blanking in one cycle.

Fixes, in commit 981041b: register writes land two cycles after the
request from the registered decode; the pT code read-back has its own
two-stage multiplexer; the lane status is picked per link a cycle ahead; the
link check registers the CRC and the tag check before the compare, and the
engine shell reads the link buffers one cycle earlier (slot 2 of BX b + D - 1)
to make room, which the specification's "Latency" section now states. Not
fixed: the eye-scan move path of seed 1, the triplet's window test and the
convergence tree, which are within 0.3 ns.

## Commit 4571efe: placed and routed on three seeds

The netlist of commit 4571efe (triplet cut to 2,287 flip-flops, link reset per
lane) placed and routed on seeds 1, 2 and 3 with the static placer, side by
side on one machine, in 42, 31 and 59 minutes. All three runs finished with
`Program finished normally`; `make pnr` then stops in its clock check because
clocks fail, and the summary below was made with `scripts/pnr_summary.py` on
each run's report and log.

| Resource | Used | Device | Share | Budget |
| --- | --- | --- | --- | --- |
| LUT4 in yosys (LUT4 + 2 per CCU2C) | 53,944 | 83,640 | 64 % | 45,800 (55 %) |
| TRELLIS_COMB in nextpnr | 65,278 | 83,640 | 78 % | |
| TRELLIS_FF | 46,543 | 83,640 | 56 % | not budgeted |
| TRELLIS_RAMW | 666 | 10,455 | 6 % | |
| DP16KD | 120 | 208 | 58 % | 154 with the later units |
| EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS | 3, 3, 3, 2 | 4, 4, 10, 2 | | |
| TRELLIS_IO | 68 | 365 | 19 % | |

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 112.63 FAIL | 110.24 FAIL | 92.35 FAIL |
| left word clock | 140.02 | 125.28 FAIL | 130.98 FAIL | 141.90 |
| right word clock (`link_word_clk[2]`) | 140.02 | 130.43 FAIL | 134.67 FAIL | 129.87 FAIL |
| output word clock | 140.02 | 182.08 | 193.30 | 197.39 |
| `osc_clk` | 125.00 | 140.29 | 164.20 | 194.80 |
| `usb_clk` | 60.00 | 149.34 | 150.03 | 139.47 |

| Phase (seconds) | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| simulated-annealing refinement | 508 | 670 | 713 |
| routing (router1) | 1592 | 819 | 2649 |

The slack histogram of seed 1 puts fewer than 291 endpoints (less than one of
its marks) below zero, so the failures are a small set of paths, not the bulk
of the design. The static placer legalised all 61,506 cells in a
few minutes, where the netlist of commit 338f658 (59,706 flip-flops) never
finished legalising.

The placement of seed 1 is `pnr-prompt10-4571efe-seed1.png`: each triplet in
its own colour around its RAM row, link receivers white, engine shell and the
rest of the engine core orange, prep yellow, output link pink, bridge green.

### Worst path of each failing clock

| Clock | Seed | Path | Delay | Logic / routing | LUT levels | Longest hop |
| --- | --- | --- | --- | --- | --- | --- |
| `engine_clk` | 1 | sorter `shares_q` to `kept_q` | 8.88 ns | 2.12 / 6.76 ns | 8 | 3.18 ns |
| `engine_clk` | 2 | bus crossing `s_addr` to engine shell `bus_rdata` | 9.07 ns | 1.66 / 7.42 ns | 7 | 2.64 ns |
| `engine_clk` | 3 | same as seed 2 | 10.83 ns | 1.84 / 8.99 ns | 8 | 2.56 ns |
| left word clock | 1 | lane `sync_value` to the link buffer's lock flags | 7.98 ns | 1.48 / 6.51 ns | 6 | 1.70 ns |
| left word clock | 2 | lane `sync_history` to the link buffer's lock flags | 7.63 ns | 1.48 / 6.16 ns | 6 | 2.78 ns |
| right word clock | 1 | lane `sync_value` to the BX tag of the buffer write | 7.67 ns | 1.48 / 6.19 ns | 6 | 2.19 ns |
| right word clock | 2 | lane `sync_value` to the link buffer's lock flags | 7.43 ns | 1.48 / 5.95 ns | 6 | 1.81 ns |
| right word clock | 3 | lane `sync_value` to the link buffer's lock flags | 7.70 ns | 1.48 / 6.23 ns | 6 | 2.03 ns |

    Info:   clk-to-q  0.40  0.40 Source engine_shell.engine.u_sorter.shares_q_TRELLIS_FF_Q
    Info:    routing  3.18  3.58 ... -> engine_shell.engine.u_sorter.kept_q_TRELLIS_FF_Q_3_LSR_LUT4_Z_D_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z
    ...
    Info:      setup  0.29  8.88 Source engine_shell.engine.u_sorter.kept_q_TRELLIS_FF_Q_1

Causes, read from the paths:

1. Sorter: the greedy keep settles in three passes over four candidates in one
   cycle, eight LUT levels, and the pair flags come from the compare stage
   several columns away (3.18 ns for the first hop).
2. Engine shell: a local register read decodes the address, selects one of 32
   lane status words and answers in the same cycle, with the lane status
   gathered from all four links.
3. Link receivers: the sync checks of a word (sync pattern, marker, BX wrap)
   feed the orbit-lock flag and the BX tag that address the buffer write in the
   same cycle.

In every case routing is three quarters of the delay. Placement at 78 % of
the LUT sites spreads each unit; the architecture's budget of 55 % would leave
more room.

### Fixes made after this run

All three are in commit 52d12c5, which is not yet placed and routed:

1. The sorter takes the first two passes of the greedy keep in one cycle and
   the third in the next (`SORTER_DEPTH` 5 to 6; `ENGINE_DEPTH` 30 to 31, E
   stays 13 crossings).
2. The engine shell registers a local read one cycle before it answers the
   bus; the address is held from request to answer.
3. Each lane's buffer write is registered one word-clock cycle after its
   checks.

Unit, link, bridge and top-level CI testbenches pass on commit 52d12c5 with
the latency unchanged at 449.053 ns.

### Crossings read from the routed design

The worst cross-domain paths that nextpnr reports, all through BX-addressed
buffers or quasi-static registers, are well inside the crossing's bounds of
the specification (at least one crossing, 25 ns, from write to read):

| From | To | Worst reported path (seeds 1, 2, 3) |
| --- | --- | --- |
| `engine_clk` | output word clock | 3.79, 3.45, 3.01 ns |
| left word clock | `engine_clk` | 3.91, 3.58, 3.58 ns |
| right word clock | `engine_clk` | 3.45, 3.79, 3.46 ns |

The phase reference (review row R13) arrives at `out_link.u_core.ref_meta`
1.34 ns (shortest) to 1.41 ns (longest) after the launching edge of
`engine_clk`, clock to output of `engine_shell.phase_ref` included, in seed 3
(from `--detailed-timing-report`, whose endpoint delays are arrival times, as
the match with the critical path of that run shows). The bound of the specification's "Output phase" also
contains the skew between the two PLLs' clock trees, which nextpnr does not
report, so the bound is still not shown.

### Not checked

- Hold: nextpnr prints hold results only on a violation, and none was printed,
  which is not a positive result; `--strict` in `scripts/pnr_summary.py` fails
  for that reason.
- Only the worst path of each clock is reported, so the number of failing
  paths behind each one is known only from the slack histogram.
- The bitstream was not packed.

## Earlier commit 338f658: placement does not legalise

The netlist of commit 338f658 (the first with ABC9 run to completion) was
placed on seeds 1, 2 and 3 with the static placer, and once with the HeAP
placer on seed 1. None has reached routing.

| Run | Placer | Outcome at the time of writing |
| --- | --- | --- |
| seeds 1, 2, 3 | static | in strict legalisation of 70,835 cells for over an hour |
| seed 1 | HeAP | first iteration took 1088 s, legalised wire length 86 times the solved one |
| seed 1, attempt limit | HeAP, `--placer-heap-cell-placement-timeout 100000` | stopped after 20,069 attempts on one flip-flop |

    Info:     at iteration #1, type ALL: wirelen solved = 35048, spread = 2179268, legal = 3027957; time = 1088.22s
    ERROR: Unable to find legal placement for cell 'out_link.u_core.read_sync_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 20070 attempts, check constraints and utilisation.

The netlist is larger than the architecture's budget and dense in flip-flops:

| Resource | Used | Device | Share | Budget |
| --- | --- | --- | --- | --- |
| LUT4 (logic, carry, RAM) | 54,072 | 83,640 | 64 % | 45,800 (55 %) |
| flip-flops | 59,706 | 83,640 | 71 % | not budgeted |
| DP16KD | 120 | 208 | 57 % | 154 with the later units |
| TRELLIS_DPR16X4 | 666 | | | |
| flip-flop control sets | 2,572, of which 1,460 hold one or two flip-flops | | | |

A diagnostic run of the same commit with eight triplets instead of ten
(`make synth pnr TRIPLETS=8`, static placer, seed 1) had 50,613 flip-flops
(61 %) and 44,798 LUTs, and legalised its 61,976 cells in a few minutes:

    Info: HPWL after legalise: 573526.000000 (delta: 118696.125000)
    Info: SA placement time 627.32s

Its placer estimates, before routing, were `engine_clk` 76.6 MHz, left word
clock 135.5 MHz, right word clock 144.3 MHz, output word clock 162.9 MHz,
`osc_clk` 116.4 MHz and `usb_clk` 125.1 MHz. It was still routing when this
record was written, and it is not the full image.

The cause is taken to be the flip-flop density with fragmented control sets:
a slice's two flip-flops share clock, clock enable and set/reset, so each
small control set takes a slice of its own, and 71 % of all flip-flops leaves
the legaliser little room. This is a working explanation from the figures
above, which the eight-triplet run supports, not a proof. The flip-flop that stopped the limited run (output link,
its own clock enable and synchronous set) fits the explanation.

## Earlier run of the working tree: placed and routed

One full-size run was made earlier in the day on the working tree, before the
engine had its final fan-out and before the link check had its XOR-tree CRC.
It has no commit of its own, so its figures show the structure of the problem
and are not a result of the committed design. It used the static placer on
seed 1, placed 57,698 cells with 47,083 flip-flops (56 %) and 63,454 LUT cells,
and routed 255,618 arcs in about 45 minutes.

| Clock | Constraint (MHz) | Achieved (MHz) |
| --- | --- | --- |
| `engine_clk` | 120.00 | 53.71 (FAIL) |
| left word clock | 140.02 | 125.03 (FAIL) |
| right word clock | 140.02 | 136.95 (FAIL) |
| output word clock | 140.02 | 163.85 |
| `osc_clk` | 125.00 | 199.48 |
| `usb_clk` | 60.00 | 112.91 |

| Clock | Worst path | Cause | Fix |
| --- | --- | --- | --- |
| `engine_clk` | link check, CRC of the frame | a 100-step serial CRC loop | replaced by the XOR-tree CRC (`otf_link_crc`) before commit; not yet seen in a full run |
| left word clock | link reset synchronizer to the lane clock enables, 7.32 ns of routing | one reset flop fans out to all eight lanes of two links | replicate the synchronized reset per lane |
| right word clock | lane BX counter carry chain into its compare | counter, compare and write address in one cycle | register the compare |

The placement picture of that run is `pnr-prompt10-worktree.png`: each
triplet in its own colour around its RAM row, link receivers white, engine
shell orange, sorter black, other logic grey.

## Fixes planned after commit 338f658

1. Cut flip-flops: the triplet carries about 3,570 flip-flops against a budget
   of about 2,200 LUTs, mostly pipeline copies of distances; register only the
   chosen stub's address and the lane's reference layer per stage.
2. Share one eye scan between the eight lanes of a link. The receive fabric of
   one link is 4,777 LUT cells out of 5,800 budgeted for all four links.
3. Bring the reset style of the units to one kind (synchronous, no reset where
   none is needed) so that fewer control sets are formed.
4. Keep the per-triplet fan-out copies of the engine, which the engine needs for
   120 MHz, and measure again once the flip-flop count is down.

## Not checked in the runs of commit 338f658

Hold is not shown: nextpnr prints hold results only when it finds a violation.
The phase-reference bound of the specification's "Output phase" and the routed
delays of the link-buffer and output-buffer crossings were not read from any
run. Only seed 1 reached routing.
