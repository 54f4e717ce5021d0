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
- The receive fabric of one link is about three times the estimate of the
  budget (4777 COMB against 5800 LUTs for all 32 lanes). Most of it is the
  per-lane eye scan and alignment state.
