# Link fabric out of context

The receive fabric of one link (eight lanes and the link buffer), the output
link fabric and the engine-side link check were placed and routed alone on the
LFE5U-85F, speed grade 8, at a third over their clocks: 187 MHz for the
140 MHz word clocks and 160 MHz for the 120 MHz engine clock. You repeat the
runs with

```
make link-ooc
```

which runs yosys (`read_slang`, `synth_ecp5`) and then, for each unit,

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json build/link/ooc-<unit>/synth.json --freq <MHz> --seed 1 \
    --report build/link/ooc-<unit>/report.json --log build/link/ooc-<unit>/nextpnr.log
```

The target fails unless nextpnr finishes normally and every clock of the unit
is reported with a PASS. It failed as intended on the first output-link run
with the harness below, where `engine_clk` had no register path and was not
reported.

## What is timed

Out of context, nextpnr cannot pack DELAYF without its pad. With the full
`otf_link_rx` it stops with

```
ERROR: DELAYF 'g_pad[7].u_delay' must be connected directly to top level input or output
ERROR: Packing design failed.
```

The cores `otf_link_rx_core` and `otf_link_tx_core` are therefore timed
without DELAYF, IDDRX2F and ODDRX2F, inside the harnesses of
`tb/link/otf_link_ooc.sv`. The receive harness registers the IDDRX2F outputs on
`word_clk` and the buffer read address and data on `engine_clk`, so the lane
inputs and the asynchronous buffer read are timed as register paths. The
output harness registers the write port on `engine_clk`. `otf_link_check`
registers its own inputs and is timed as it is. All clocks of a run share the
`--freq` figure, so the engine side of the two link units is held to 187 MHz
instead of 160 MHz.

## Results

Seed 1, final RTL:

| Unit | Clock | Target | Achieved | Cells |
| --- | --- | --- | --- | --- |
| receive, one link | `word_clk` | 187 MHz | 190.55 MHz | 4777 COMB, 2268 FF, 40 RAMW |
| receive, one link | `engine_clk` (buffer read) | 187 MHz | 260.76 MHz | |
| output link | `out_word_clk` | 187 MHz | 220.07 MHz | 986 COMB, 691 FF, 29 RAMW |
| output link | `engine_clk` (buffer write) | 187 MHz | 218.82 MHz | |
| link check | `engine_clk` | 160 MHz | 166.89 MHz | 249 COMB, 276 FF |

```
Info: Max frequency for clock   'engine_clk': 260.76 MHz (PASS at 187.00 MHz)
Info: Max frequency for clock   'word_clk': 190.55 MHz (PASS at 187.00 MHz)
Info: Max frequency for clock   'engine_clk': 218.82 MHz (PASS at 187.00 MHz)
Info: Max frequency for clock 'out_word_clk': 220.07 MHz (PASS at 187.00 MHz)
Info: Max frequency for clock 'clk': 166.89 MHz (PASS at 160.00 MHz)
```

With seed 2 on the same netlists the figures were 193.72 MHz (`word_clk`)
and 243.61 MHz (`engine_clk`) for the receive fabric, 220.75 MHz and
210.13 MHz for the output link, and 164.37 MHz for the link check, all
passing.

The receive run has the least margin. Its worst path runs from a lane's BX
counter through the increment and the marker check into the lock bit of its
buffer entry, with 2.13 ns of logic and 3.12 ns of routing.

## Fixes

The first receive run reached 143.78 MHz. The worst path added `EYE_STEP`,
with its clamp to at least 1, to the scan tap and compared the sum against 127
in the same cycle that enabled the tap register. The clamp moved into the
synchronizer of the settings, and the next tap, run length and run centre are
now registered one state before they are used.

The output link needed four changes. The expected BX (`crossing - L`, wrapped
into the orbit) was formed from the group counter in one cycle, so the
crossing is now formed two cycles ahead and the wrap is computed in parallel
with the subtraction. The valid and BX check and the frame select then
limited the word clock, so the check got its own register stage. To keep
every buffer read after the start of its output crossing, the word counter
runs one word later, which moves the first frame bit from 32.1 ns to 39.3 ns
after the start of the output crossing in the simulation models. Once the
harness registered the write port, the CRC on the write side came out at
79 MHz, because `otf_pkg::crc8` synthesizes as a chain of 100 steps.
`otf_link_crc` now forms each CRC bit as an XOR tree over a mask derived from
that function at elaboration. The link check uses the same module.

| Run | Change | Worst clock |
| --- | --- | --- |
| receive 1 | first version | `word_clk` 143.78 MHz, fail |
| receive 2 | tap step and run figures registered ahead | `word_clk` 195.20 MHz, pass |
| receive 3 | harness with registered inputs and buffer read | `word_clk` 190.55 MHz, pass |
| output 1 | first version | `out_word_clk` 151.26 MHz, fail |
| output 2 | crossing formed one step ahead | `out_word_clk` 150.74 MHz, fail |
| output 3 | crossing two steps ahead, wrap in parallel | `out_word_clk` 181.88 MHz, fail |
| output 4 | used flag registered at the read | `out_word_clk` 209.60 MHz, `engine_clk` not reported |
| output 5 | harness with registered write port | `engine_clk` 79.14 MHz, fail |
| output 6 | CRC as XOR trees | 217.25 and 227.07 MHz, pass |
| output 7 | same logic, CRC masks flattened for Icarus | `out_word_clk` 181.75 MHz, fail |
| output 8 | BX check in its own stage, counter one word later | 220.07 and 218.82 MHz, pass |

Runs 6 and 7 differ only in placement. The BX check after the buffer read was
close to the limit in both, which is why it got its own stage.

## After the full place and route

The full runs of the prompt image (see the place-and-route record) put the
buffer write and the link check on the worst paths, so the receiver now writes
its buffer one word clock after the lane's checks, each lane has its own copy
of the link reset, the lane marks the orbit wrap from a register, and the link
check registers its CRC and tag check before the compare. Seed 1 on commit
981041b:

| Unit | Clock | Target | Achieved | Cells |
| --- | --- | --- | --- | --- |
| receive, one link | `word_clk` | 187 MHz | 203.46 MHz | 4537 COMB, 2468 FF |
| receive, one link | `engine_clk` (buffer read) | 187 MHz | 234.74 MHz | |
| link check | `engine_clk` | 160 MHz | 237.30 MHz | 220 COMB, 404 FF |

The output link was not run again; it has not changed.

## Not checked

- Only seed 1 is run by the make target. Seed 2 was run once by hand on the
  same netlists and passed, but it is not repeated by any target.
- The paths between IDDRX2F or ODDRX2F and the first or last fabric register,
  and the edge-clock to word-clock relation, exist only in the full design.
- The clock-domain crossings are not timed here: the link buffer write to
  the engine read, the output buffer write to the output read, and the skew
  bound of the phase reference (-1.19 ns < δ < 2.38 ns - t_setup).
- The receive fabric of one link was about three times the estimate of the
  budget (4777 COMB against 5800 LUTs for all 32 lanes), most of it in the
  per-lane eye scan and alignment state. The section below shares the eye
  scan.

## Shared eye scan and one reset style

The four receivers took about 18,000 cells against 5,800 LUTs budgeted,
because every lane carried its own eye scan: fourteen position checks, the run
and best-run figures, a 16-bit dwell counter and its own copy of the settings.
The receiver also reset its lane state and the buffer's lock flags
asynchronously, while the engine and the shell use synchronous resets.

One eye scan per link (`otf_eye_scan`) now serves the eight lanes in turn. It
sweeps a lane's tap, picks the eye centre, slips the lane and finds word lock,
and then moves on. The lane keeps its gearbox, slip, BX counter and the hold of
word and orbit lock. Every register of the receiver takes the link reset
synchronously, from a copy per lane, and data registers take none. The link
check and the output link, which are timed here too, keep their asynchronous
resets. The lock bit of a buffer entry moved into the distributed RAM beside
its tag, and the read port masks it while the reset is asserted and for 128
word-clock cycles after it, since the word clock stops with the reset when its
PLL loses lock.

The old slip stepped the stream delay up and held the gearbox phase at the
wrap from 3 to 0, which moves the word boundary by seven bits instead of one.
The lane then missed the slip picked by the eye scan and found the sync bit
only by slipping on after errors, 12 more times for lane 0 of link 1 in
`tb_link_rx`. The delay now steps down, the hold comes at the wrap from 0 to
3, and every slip moves the boundary by one bit, so a lane locks at the first
slip that it checks.

The shared scan first failed `word_clk`. Its worst paths ran from the scan
state and the word strobe through the tap compare, the lane flags and the
position checks into synchronous clears. The runs below are seed 1 at 187 MHz.

| Run | Change | `word_clk` |
| --- | --- | --- |
| receive 4 | shared eye scan, first version | 180.96 MHz, fail |
| receive 5 | slip fixed, flags of the picked lane registered | 171.94 MHz, fail |
| receive 6 | tap move counted down, one-hot state | 154.77 MHz, fail |
| receive 7 | position checks a cycle behind the state, clean-position figures, dwell end and lock registered, datapath without reset | 225.63 MHz, pass |
| receive 8 | state choices written out for Icarus, error window counted outside the reset | 212.95 MHz, pass |

The figures below are for one `otf_link_rx` (`make link-size-rx`, which runs
`synth_ecp5 -nowidelut` as the full flow does) and for `make link-ooc-rx`
(harness of 180 flip-flops around `otf_link_rx_core`). `flow/link.mk` now
passes `-nowidelut` to both, and both columns were run that way, the before
column on the previous files.

| Figure | Before | After |
| --- | --- | --- |
| LUT4 | 3,178 | 1,174 |
| CCU2C | 367 | 137 |
| LUT4 + 2 per CCU2C | 3,912 | 1,448 |
| TRELLIS_FF | 2,488 | 1,181 |
| TRELLIS_DPR16X4 | 40 | 40 |
| TRELLIS_COMB in nextpnr (harness) | 4,454 | 1,808 |
| TRELLIS_FF in nextpnr (harness) | 2,668 | 1,361 |
| `word_clk`, seed 1 | 190.55 MHz | 212.95 MHz |
| `engine_clk` (buffer read), seed 1 | 232.45 MHz | 340.37 MHz |
| one link word-locked in `tb_link_rx` (`EYE_STEP` 4, `EYE_DWELL` 16) | about 830 crossings | 6,140 to 6,226 crossings |

```
Info: Max frequency for clock 'engine_clk': 340.37 MHz (PASS at 187.00 MHz)
Info: Max frequency for clock   'word_clk': 212.95 MHz (PASS at 187.00 MHz)
```

Seed 2 on the same netlist, run by hand, gave 216.50 MHz on `word_clk` and
333.67 MHz on `engine_clk`. The worst `word_clk` path of seed 1 runs from
`slips_pending` through the slip decode into the enable of `slips_pending`,
4.70 ns with 0.94 ns of logic. Four receivers come to 5,792 LUT4 (with two per
CCU2C) against the 5,800 of the budget, and to 7,232 TRELLIS_COMB. With
`-nowidelut` the output link reached 229.67 MHz (`out_word_clk`) and
221.58 MHz (`engine_clk`), and the link check 224.47 MHz, all passing.

The time to lock grows with the lane count, because the lanes are scanned one
after another. `tb_link_rx` checks every link against the specification's
limit, ⌈128 / `EYE_STEP`⌉ x (`EYE_DWELL` + 5) + 190 crossings per lane, and
that check failed as intended with the constant set to 100. A single run with
the default settings (`EYE_STEP` 1, `EYE_DWELL` 64, built with
`-GEYE_STEP=1 -GEYE_DWELL=64`) scanned its links in 71,171 to 71,260
crossings against the limit of 72,176, and passed. The testbench now also
drops the word lock of one lane with four sync errors, and gives one lane of
a third link a data bit that alternates like the sync bit, so that the lane
locks to it and has to slip on for want of a marker. It passes in Verilator
and in Icarus.

Not checked: the full image was not synthesized or placed with the shared
scan, so its LUT count and the routed word clocks are not known yet. The
default-settings run is not part of any target. The top-level `linkreset`
case allows 5,000 crossings for the relock and failed, because the link now
relocks 7,135 crossings after its reset there (the scan ends just after one
orbit marker and waits for the next). In a copy of commit 8fba118 with these
files and `+tail=8000 +relock_limit=8000` added to that case, `make top-ci`
passed.

## Commit 4804a9f: the crossing tag widened to bx[11:4]

Each lane now writes `bx[11:4]` into its buffer entry, which grows from 18
to 22 bits, and the link check compares eight tag bits per lane. `make
link-ooc` ran on commit 4804a9f and met every clock:

| Harness | Clock | Target (MHz) | Result (MHz) |
| --- | --- | --- | --- |
| receiver | `word_clk` | 187 | 218.96 |
| receiver | `engine_clk` (buffer read) | 187 | 348.31 |
| transmitter | `engine_clk` | 187 | 221.58 |
| transmitter | `out_word_clk` | 187 | 229.67 |
| link check | `clk` | 160 | 222.12 |

In the full device the link check's `parity_tags`, which now ends the
eight-bit compares of eight lanes, was 0.14 ns late on one prompt seed around
lock candidate 12 (`runs/pnr-closure.md`).
