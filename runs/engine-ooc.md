# Engine out-of-context timing

Source: working tree at 2026-12-21. Tools: Yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA756,
speed 8, `--out-of-context --freq 160 --placer static --seed 1`.

You can repeat every run with

    make engine-ooc            # all units in parallel, one nextpnr each
    make engine-ooc-triplet    # one unit: triplet, prep, refsel, sorter, engine

Results land in `build/engine/<unit>/`. The target fails when a unit misses
160 MHz, when nextpnr stops with an error, or when `flow/ooc/check_fmax.py`
cannot read the frequency from both the report and the log. The check was
seen to fail on an empty report, and on the prep run with
`ENGINE_MHZ=300` (288.35 MHz against 300 MHz).

## Results

| Unit | Version | Fmax (MHz) | COMB | FF | DP16KD | Verdict |
| --- | --- | --- | --- | --- | --- | --- |
| triplet | inferred RAM, no output register | 169.29 | 3708 | 3502 | 12 | pass |
| triplet | same, second run after RAM init values | 162.71 | 3702 | 3502 | 12 | pass, 0.1 ns margin |
| triplet | DP16KD with output register, one add/sub chain | 180.77 | 3469 | 3573 | 12 | pass |
| triplet | fewer flip-flops, depth 10 (see below) | 174.31 | 3942 | 2287 | 12 | pass |
| refsel | prefix count in one stage | 100.44 | 426 | 214 | 0 | fail |
| refsel | group counts, three stages | 130.51 | | | 0 | fail |
| refsel | four stages, one-hot ranks | 197.59 | 574 | 322 | 0 | pass |
| prep (one layer) | final | 288.35 | 106 | 84 | 0 | pass |
| sorter | final | 210.70 | 562 | 586 | 0 | pass |
| sorter | greedy keep over two cycles, depth 6 | 218.87 | 568 | 699 | 0 | pass |
| engine, 10 triplets | first version | not finished | | | 120 | stopped |

## Triplet

The first triplet runs were limited by the read of the pattern RAM. Yosys
infers the DP16KD without its output register, and nextpnr gives that output
4.10 ns from the clock, so only 2.15 ns are left for the route to the next
register:

    clk-to-q  4.10  4.10 Source g_layer[5].pattern_ram.0.0.DOA6
     routing  2.05  6.15 Net g_layer[5].pattern_ram.0.0_DOA6 (22,46) -> (44,57)

The RAM is now instantiated in `otf_pattern_ram` with `REGMODE = OUTREG`
(0.74 ns clock to output). Layers without a hit are cleared in the fabric
register behind the block by its synchronous reset, because the behaviour of
`RSTA` with the output register on could not be checked. This costs one cycle
(`TRIPLET_DEPTH` 11 to 12). The nearest-stub compare was moved onto one
add/sub carry chain at the same time. The critical path is now that compare,
from the window offsets through eight carry bits to the stub choice:

    clk-to-q  0.40  0.40 Source g_layer[8].g_lane[1].offset_q_TRELLIS_FF_Q_1.Q
    ...
       setup  0.00  5.53 Source g_layer[8].g_lane[1].pick_q_TRELLIS_FF_Q.DI
    1.76 ns logic, 3.77 ns routing

Without the `no_rw_check` attribute Yosys used two DP16KD per layer (24 per
triplet) to model a collision between the two ports that the slot schedule
never produces.

### Fewer flip-flops

The ten triplets carried 35,749 of the 59,706 flip-flops of the full prompt
image at commit 338f658, and that netlist did not legalise in placement (see
the place-and-route record). The triplet now reads its mean from the
distributed RAM without a register and subtracts it from the fan-out copy
directly, keeps only the position of the nearer stub past the compare, and
feeds the RAM output register straight into the adders, with the clear of a
layer without a hit as a mask in front of them. That removes the distance,
mean and entry registers and one copy of both offsets, and two cycles
(`TRIPLET_DEPTH` 12 to 10, `ENGINE_DEPTH` 32 to 30). The unit testbench passes
with depth 10. The run with `make engine-ooc-triplet` gave 2287 flip-flops
(3573 before) and 174.31 MHz; its critical path is the nearest-stub compare,
now followed by the position multiplexer:

    clk-to-q  0.40  0.40 Source g_layer[0].g_lane[1].offset_q_TRELLIS_FF_Q_7.Q
    ...
       setup  0.00  5.74 Source g_layer[0].g_lane[1].position_q_TRELLIS_FF_Q.DI
    1.80 ns logic, 3.94 ns routing

## Reference-hit selection

Counting the enabled candidates in front of each priority entry in one stage
gave nine levels of LUTs (100.44 MHz). Splitting the count into groups of four
still left the group sums and the compare in one stage (130.51 MHz). The
final version counts within each group, then ranks every entry one-hot, then
picks the codes of the next pass, which added one engine cycle to the
selector (`ENGINE_DEPTH` 30 to 31, and 32 with the triplet change; 30
since the flip-flop cut above).

## Whole engine

Both whole-engine runs so far were stopped during placement, because the
netlist had lost its fan-out. Yosys merges register copies that have the same
input, and `keep` on a variable does not reach the flip-flops it drives.
Moving `(* keep *)` onto the `always_ff` blocks was not enough either, while
the blocks wrote elements of an array declared outside their generate scope.
The second run still had one fan-out register set for all ten triplets, and
the triplets then shared their first stages:

    fan_group 522 FFs, fan_triplet 520 FFs (ten copies of 545 bits expected)
    Total LUT4s: 33584/83640 40%   Total DFFs: 36012/83640 43%
    Max frequency for clock 'clk': 69.07 MHz (FAIL at 160.00 MHz)

| Run | Fan-out | DP16KD | LUT4 | CCU2C | FF | Placement estimate |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | merged, RAM without output register | 120 | 16532 | 7671 | 35131 | 86.13 MHz |
| 2 | merged, final units | 120 | 17250 | 6727 | 36012 | 69.07 MHz |
| 3 | kept, final units | 120 | 17560 | 6727 | 47795 | not reached |

Each copy is now a variable local to its generate block, written by a kept
`always_ff` block and assigned to the array outside. The third synthesis keeps
every copy (546 flip-flops in each group copy, 544 in each triplet copy, 3574
in each triplet), which brings the engine to 47795 flip-flops (run 3 in the
table). Its place-and-route run had not finished when this record was written.

## Not checked

- The whole engine with ten triplets has no finished place-and-route run, so
  the fan-out and convergence trees are untimed.
- Eleven triplets were linted and simulated, not timed.
- Only seed 1 and the static placer were run for each unit.
