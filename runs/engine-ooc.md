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

## Network

`make network-ooc` synthesizes `otf_network` alone and places and routes it
at 160 MHz with the static placer on seed 1, like the other units. The final
version meets 160 MHz, and seed 2 of the same netlist, run by hand with the
same flags, gave 176.71 MHz (run 6). Commit 9a36f65 (run 8) gives:

    check_fmax: network: clock clk 174.61 MHz meets 160.00 MHz
    check_fmax: network: MULT18X18D 98, TRELLIS_COMB 4897, TRELLIS_FF 3038

| Run | Version | Fmax (MHz) | LUT4 | CCU2C | FF | MULT18X18D | Verdict |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | inferred `*`, product registers in the fabric | 102.63 | 3583 | 419 | 3898 | 98 | fail |
| 2 | MULT18X18D instantiated with its output register | 131.16 | 3606 | 419 | 2232 | 98 | fail |
| 3 | blocks placed by BEL, input register copies merged by Yosys | 136.97 | 3742 | 419 | 2340 | 98 | fail |
| 4 | four kept copies of the input register | 139.68 | 3742 | 419 | 2664 | 98 | fail |
| 5 | candidates one per cycle from the sorter, empty layers cleared by reset | 164.77 | 3686 | 419 | 2574 | 98 | pass, 0.18 ns margin |
| 6 | read-back in three stages | 175.78 | 3762 | 419 | 2774 | 98 | pass |
| 7 | a write and clear token per neuron and for the output layer (commit 55d813c) | 169.64 | not kept | not kept | 2818 | 98 | pass |
| 8 | a request copy per neuron and for the output layer, read-back in four stages (commit 9a36f65) | 174.61 | 3873 | 419 | 3038 | 98 | pass |

Yosys maps every product to one MULT18X18D, but it leaves the product register
in the fabric, so in run 1 one cycle held the route to the block, the multiply
and the route back:

    routing  3.53  3.92 Net x[4][15] (82,37) -> (9,34)
      logic  3.07  6.99 Source product_1[4]_..._MULT18X18D_P9.P6
    routing  2.76  9.74 Net product_1[4]_..._DI[6] (9,34) -> (60,33)

The blocks are now instantiated with `REG_OUTPUT_CLK` (2.63 ns setup at the A
input, 0.58 ns clock to output). Their pipeline register would split the
multiply more evenly, but nextpnr times a block with only that register as
combinational, so it is not used. Run 2 then showed the placer spreading the
four products of one sum across the die (3.69 ns from the block to the adder),
and the heap placer did no better (131.86 MHz). The 98 blocks are therefore
placed by `BEL` attribute in the DSP rows at Y = 34 and Y = 58, one block of
four per sum. The input register then had to reach both rows from one place
(4.27 ns into a block in run 3), because Yosys had merged its copies, so each
copy is now kept as a vector local to its generate block, like the engine's
fan-out. That moved the limit to the gather in front of the copies, four
levels of logic and a carry chain (7.16 ns in run 4). The sorter now sends the
kept candidates a second time, one per cycle from its own output register
(`out_serial`), which removes the multiplexer between candidate 0 and the held
candidates 1 and 2, and a layer that did not fire clears its input register
through the reset input. Run 5 met timing after 15 minutes in the router, with
the read-back multiplexer as its worst path (6.07 ns from the address register
across the die). The read-back now picks a weight in each block of four first,
next to the weights, and routing takes under two minutes. The worst path of
the final run is a sum of four products of the output layer:

    clk-to-q  0.58  0.58 Source g_multiplier[95].u_block.P0
     routing  1.16  1.74 Net multiplier_p[72] (87,58) -> (85,59)
       setup  0.00  5.69 Source partial_2[1]_TRELLIS_FF_Q_18.DI
    2.19 ns logic, 3.50 ns routing

A run of the same RTL with the detailed timing report, before the slang
pragma and the cell library were added to the synthesis (3755 LUT4, 174.31
MHz), was read with `scripts/pnr_endpoints.py`. It lists only `partial_1` (25
endpoints, 0.51 ns of slack) and one `out_words` endpoint within 0.8 ns of the
period. The script does not see the setup time at the block inputs, which
nextpnr's critical path includes.

Yosys counts 3762 LUT4 and 419 CCU2C, about 4600 LUTs against the 4500 that
the budget gives the network. Most of them are the carry-save trees into which
Yosys turns the sums of four.

## Commit 35ed6ba: the triplet and the network after the read-back and window mend

`make engine-ooc-triplet engine-ooc-network` ran on commit 35ed6ba from an
empty build folder, beside place and route, at 160 MHz with the static
placer and seed 1, and passed in 99 s:

    check_fmax: triplet: clock clk 200.12 MHz meets 160.00 MHz
    check_fmax: triplet: DP16KD 12, TRELLIS_COMB 3040, TRELLIS_FF 2550, TRELLIS_RAMW 48
    check_fmax: network: clock clk 174.03 MHz meets 160.00 MHz
    check_fmax: network: MULT18X18D 98, TRELLIS_COMB 6020, TRELLIS_FF 3194

Out of context the triplet's mean read address comes from its input port,
so the run times the RAM read, the subtraction and the window test from a
register, as the engine's copies now give it. The network's worst path is
again a sum of products after a multiplier (`g_multiplier[61]` to
`partial_1[5]`), so the read-back change leaves its figure as it was.

## Commits 56257a5 and 95a1636: the lanes' LUTs, the mean RAM module and the network's enables

`make engine-ooc-triplet` ran on commit 56257a5, whose triplet is that of
commit 95a1636 (its lanes' nearer-stub test and position select are
instantiated LUTs, and its mean RAMs a module of two `TRELLIS_DPR16X4`
cells), and `make engine-ooc-network` on commit 95a1636, whose network
registers the enables of its biases and output weights. Both were run in
the main build folder, beside place and route, at 160 MHz with the static
placer and seed 1:

    check_fmax: triplet: clock clk 191.75 MHz meets 160.00 MHz
    check_fmax: triplet: DP16KD 12, TRELLIS_COMB 2980, TRELLIS_FF 2550, TRELLIS_RAMW 48
    check_fmax: network: clock clk 176.80 MHz meets 160.00 MHz
    check_fmax: network: MULT18X18D 98, TRELLIS_COMB 6018, TRELLIS_FF 3210

The triplet's nearest path now runs through its compare chain, the three
instantiated test LUTs and a position LUT (`runs/triplet-cells.md`); the
network's is again a sum of products after a multiplier
(`g_multiplier[85]` to `partial_2[0]`). Commit 95a1636 was reverted
(`runs/pnr-closure.md`, release run AU), so the main line's network is
that of commit 35ed6ba above (174.03 MHz).

## Not checked

- The network's placement by BEL has been tried out of context only. Inside
  the full displaced image the two DSP rows may be the wrong ones for the
  floorplan around the sorter, and the whole engine with the network has not
  been placed.
- The whole engine with ten triplets has no finished place-and-route run, so
  the fan-out and convergence trees are untimed.
- Eleven triplets were linted and simulated, not timed.
- Only seed 1 and the static placer were run for each unit, and seed 2 and
  the heap placer also for the network.
