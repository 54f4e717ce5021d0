# Closure rounds with the copied register bus

These rounds place and route both ten-triplet images after the engine's
register bus was distributed over register copies. Each ran with yosys 0.69
(`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1, `--placer static
--detailed-timing-report --timing-allow-fail`, the flow's two-hour time-out,
and the hold, crossing and copy checks run on each finished seed afterwards.

    make synth IMAGE=prompt|displaced
    make pnr-seeds SEEDS="1 2 3 4" PNR_EXTRA=--timing-allow-fail

## Round A, commit 3636829: copied bus

The engine shell, the engine, playback and the readout's engine port each
decode their own kept copy of the held request. `scripts/check_copies.py`
finds every copy with flip-flops of its own in the synthesized and the routed
netlists (22 copies, 364 flip-flops in the prompt image). The prompt image
takes 50,630 LUTs in yosys.

The first 80 minutes ran beside simulations and other place-and-route runs
at a machine load of 40, so the router times below are long. Prompt seed 2 was stopped
by the time-out in routing. The displaced seeds were stopped by hand after
3,900 s of routing with 166,000 to 234,000 arcs still to route, to free the
machine for round B.

| Clock | Constraint (MHz) | Prompt seed 1 | Prompt seed 3 | Prompt seed 4 |
| --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 75.35 FAIL | 91.82 FAIL | 81.16 FAIL |
| left word clock | 140.02 | 115.83 FAIL | 166.22 | 164.91 |
| right word clock | 140.02 | 136.46 FAIL | 141.06 | 156.03 |
| output word clock | 140.02 | 190.91 | 182.52 | 186.78 |
| `osc_clk` | 125.00 | 126.66 | 143.68 | 136.93 |
| `usb_clk` | 60.00 | 131.27 | 129.07 | 126.61 |
| Worst hold, `engine_clk` (ns) | | 0.317 | 0.317 | 0.317 |
| Router time (s) | | 2,444 | 1,985 | 1,482 |

The playback settings, the shell's write decode and the lane status pick are
gone from the late endpoints. The new worst path is the pT code select: the
twenty-bit table compare of `code_copy` sat inside the 64 one-hot selects,
and the placer put one of its LUTs across the die (12.32 ns, 10.85 ns of it
routing, on seed 4). The reference-hit lane code (-1.9 ns on seeds 1 and 3),
the engine's table read-back and the pT code write enables follow.

    engine_shell.engine.pt_select        64  13.27  -4.94
    engine_shell.engine.u_refsel.lane_code 8 10.24  -1.91
    engine_shell.engine.priority_select  16   9.96  -1.63
    engine_shell.engine.tbl_rdata        13   9.60  -1.26
    engine_shell.engine.pt_code         225   8.95  -0.62

Fixes in commit 31e50d3: the table kind is decoded apart from the entry and
each entry is written from a strobe register, the priority read-back comes
from a register, the engine and the outer units take the slot and crossing
counters from copies of the next count, and the playback settings land one
cycle after the request from registers beside them. Commit 647d534 cut the
triplet from 3,942 to 3,033 TRELLIS_COMB out of context (`runs/triplet-cells.md`).

## Round B, commit 8ff1803: table decode, counter copies, smaller triplet

Yosys gives 43,432 LUTs for the prompt image (95 % of 45,800) and 47,600 for
the displaced image (104 %). The machine ran only these eight seeds at
priority, beside lower-priority simulations. Prompt seeds 2 and 3 and
displaced seed 2 were stopped by hand after 3,900 to 4,100 s of routing with
99,000 to 198,000 arcs left, when round C needed the machine; prompt seed 1
and displaced seed 1 were still routing when this was written.

| Clock | Constraint (MHz) | Prompt seed 4 | Displaced seed 3 | Displaced seed 4 |
| --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 102.92 FAIL | 98.14 FAIL | 85.67 FAIL |
| left word clock | 140.02 | 161.66 | 111.94 FAIL | 122.19 FAIL |
| right word clock | 140.02 | 174.92 | 183.49 | 113.37 FAIL |
| output word clock | 140.02 | 157.48 | 167.34 | 116.52 FAIL |
| `osc_clk` | 125.00 | 123.96 FAIL | 137.48 | 120.47 FAIL |
| `usb_clk` | 60.00 | 115.01 | 120.61 | 125.80 |
| Worst hold, `engine_clk` (ns) | | 0.317 | 0.317 | 0.317 |
| Router time (s) | | 3,614 | 2,355 | 3,538 |

Hold is met on every clock of every finished seed of both rounds, with 0.317
ns on `engine_clk` and `osc_clk` and 0.359 ns on the word clocks, in nextpnr's
delay model, in which the global clock network has no delay. Every crossing of
displaced seed 3 is within its bound, the phase reference arriving 1.66 to
1.73 ns after its launching edge. Every register copy has flip-flops of its
own in the routed netlists.

The table decode, the playback settings and the shell's registers no longer
limit the prompt image. What is left is the engine's data path, spread over
the die: the reference-hit lane code (-1.38 ns), the triplets' best-class
register (-0.91 ns) and the convergence tree (-0.31 ns). The displaced image
adds the playback answer (`playback.reg_err`, -1.65 and -3.18 ns, its twelve
RAMs spread over three RAM rows), the network's weight selects (-1.00 and
-1.42 ns, range check and address decode in one cycle), the triplet's table
request (`table_pending`, -1.5 ns) and the eye-scan step behind its
synchronizer on the left word clock (-1.5 ns).

Fixes in commit 0cbb0ff: the network's selects are decoded a cycle after the
request, the eye-scan settings pass a third register, and `flow/floorplan.py`
puts each triplet's pattern RAMs in a slot of its own on the three lower RAM
rows and the shell's RAMs on the top row, and fixes the phase reference's two
flip-flops. The reference-hit lane code and the triplet's best class were
not changed.

The placement of prompt seed 4 is `pnr-closure-8ff1803-prompt-seed4.png`:
the triplets' RAM rows (horizontal bands) are shared by several triplets each,
and the shell units reach from the top banks into the middle of the die.

## Round C, commit 0cbb0ff: network selects, eye-scan stage, first floorplan

Seeds 1 to 3 of both images ran with the first floorplan, which bound the
phase reference's flip-flops to their BELs before placement. All six aborted
in the first annealing pass (`Assertion failure: slot == nullptr`,
`ecp5/arch.h:585`): a flip-flop fed on DI must share its slice with the LUT
that drives it, and binding the flip-flop alone broke that. Commit cc09deb
fixes both cells by BEL attribute instead, which the placer honours.

Seed 4 of each image ran without the floorplan, beside CI and the six
aborted seeds, and had 145,530 (prompt) and 76,228 (displaced) arcs left
after 3,500 and 3,100 s of routing.

## Round D, commit 0cbb0ff with the floorplan of commit cc09deb

Seeds 1 to 3 of both images, on the netlists of round C, beside CI. With the
RAM regions, prompt seeds 1 and 3 finished routing in 3,659 and 3,624 s, where
the unconstrained seed 4 of round C still had 123,000 arcs left at the time
its floorplanned neighbours finished. Prompt seed 2 was routing its last 300
arcs, and the displaced seeds had 39,000 to 72,000 left, when this was
written. The prompt image takes 53,055 TRELLIS_COMB (63 %).

| Clock | Constraint (MHz) | Prompt seed 1 | Prompt seed 3 |
| --- | --- | --- | --- |
| `engine_clk` | 120.00 | 102.35 FAIL | 100.07 FAIL |
| left word clock | 140.02 | 174.34 | 166.47 |
| right word clock | 140.02 | 170.77 | 166.44 |
| output word clock | 140.02 | 195.66 | 193.91 |
| `osc_clk` | 125.00 | 130.43 | 124.83 FAIL |
| `usb_clk` | 60.00 | 101.12 | 101.34 |
| Worst hold, `engine_clk` (ns) | | 0.317 | 0.317 |
| Router time (s) | | 3,659 | 3,624 |

Every other clock's hold is 0.359 ns. The engine's data path is no longer
late: with each triplet's RAMs together, the reference-hit lane code, the
best class and the convergence tree meet. The late `engine_clk` endpoints
are now the readout's drop count and flag, which the change that ships
accepts before a clock stop added, and the shell's write decode:

    readout.builder.drop_add        4   9.77  -1.44
    readout.builder.drop_flag       1   9.46  -1.13
    engine_shell.local_write_q      1   9.02  -0.68
    engine_shell.tag_count[]       32   9.00  -0.67

`osc_clk` misses by 0.01 ns on seed 3 at the MAC's address registers. The
phase reference arrives 1.36 to 1.42 ns after its launching edge. After two
rows were added to `scripts/pnr_crossings.py` (the link and output-link reset
into `engine_clk`, and the falling-edge inputs, whose every `engine_clk`
endpoint is read only by the edge that ends slot 2), every crossing of both
seeds is within its bound; the script as run by the flow had failed on those
endpoints. Every register copy has flip-flops of its own. The placement of
seed 1 is `pnr-closure-0cbb0ff-prompt-seed1.png`.

These seeds ran on commit 0cbb0ff's netlist; the committed RTL differs in
the pT code write slot, the refusal of wide table writes and the playback
read check, none of them on a late path.

## Round E, commit 697834a: drop count, write verdict and link counts a cycle later

Seeds 1 to 4 of both images with the floorplan, side by side, with
`--timing-allow-fail`. The prompt seeds finished routing in 1,420 to 1,690 s,
less than half the time of round D, and the first seeds meet `engine_clk`.
The displaced seeds still had 72,000 to 80,000 arcs left after about 1,800 s
of routing when the machine that ran them was replaced, so they have no
figures. The hold and crossing reports of this round were lost with that
machine before they were read, so the table gives only the setup figures
that had been read from the prompt logs.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 120.55 | 123.44 | 117.01 FAIL | 121.70 |
| `osc_clk` | 125.00 | 118.13 FAIL | 123.93 FAIL | 116.86 FAIL | 114.19 FAIL |
| left, right and output word clocks | 140.02 | met (160 to 207) | met | met | met |
| `usb_clk` | 60.00 | met (102 to 110) | met | met | met |

The late `osc_clk` endpoints were the MAC's destination address and PHY
reset (-0.21 ns), through the refusal of an access decoded from the held
address, the readout reader's queue words (-0.76 ns on seed 4), whose write
position ran through the pop, the monitor's PLL timers (-0.27 ns), through the
lock-hold compare, and the flush flag (-0.20 ns). On seed 3 the engine path
ran from the table copy through the table kind decode to the RAMs' reset
input (8.55 ns). Commit 6f0eca4 registers the refusal, a non-empty flag of
the queue and the end of the lock hold, and decodes the table kind into the
table copy.

## Round F, commit 6f0eca4: MAC verdict, readout queue, lock hold, table kind decode

Seeds 1 to 4 of both images with the floorplan, side by side, with
`--timing-allow-fail`, beside other simulations that kept the load at 15 to
20. Every seed finished routing: the prompt seeds in 817 to 940 s and the
displaced seeds in 2,168 to 2,828 s of routing, where round E's displaced
seeds still had 72,000 to 80,000 arcs left at 1,800 s. Hold is met on every
seed (worst 0.263 ns, prompt seed 2, on a distributed RAM write address) and
`scripts/pnr_crossings.py` passes every crossing row on every prompt seed.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 101.94 FAIL | 137.34 | 167.90 | 154.49 | 162.00 | 115.14 | 0.317 | 869 |
| prompt | 2 | 121.48 | 118.39 FAIL | 162.52 | 163.59 | 190.88 | 108.37 | 0.263 | 886 |
| prompt | 3 | 125.58 | 116.70 FAIL | 171.73 | 159.85 | 191.35 | 109.02 | 0.317 | 817 |
| prompt | 4 | 118.25 FAIL | 121.88 FAIL | 150.06 | 161.34 | 172.06 | 109.57 | 0.317 | 940 |
| displaced | 1 | 112.38 FAIL | 101.38 FAIL | 161.50 | 178.09 | 171.82 | 122.28 | 0.317 | 2,751 |
| displaced | 2 | 103.12 FAIL | 125.79 | 140.85 | 161.34 | 181.55 | 116.52 | 0.317 | 2,168 |
| displaced | 3 | 110.29 FAIL | 118.72 FAIL | 165.02 | 164.47 | 170.33 | 121.60 | 0.317 | 2,251 |
| displaced | 4 | 115.22 FAIL | 113.92 FAIL | 157.65 | 175.01 | 163.45 | 118.06 | 0.317 | 2,828 |

Constraints are 120 MHz for `engine_clk`, 125 MHz for `osc_clk`, 140.02 MHz
for the word clocks and 60 MHz for `usb_clk`. The late endpoints, from
`scripts/pnr_endpoints.py`:

    monitor.pll[].timer                                  63   9.58  -1.58   displaced seed 1
    engine_shell.engine.u_sorter.kept_early_q             3   9.52  -1.19   prompt seed 1
    engine_shell.engine.g_triplet[].u_triplet.table_pending 1  9.41  -1.08   displaced seed 2
    readout.builder.outstanding                           3   9.07  -0.73   displaced seed 3
    engine_shell.engine.g_triplet[].u_triplet.tbl_rdata   4   8.90  -0.56   displaced seed 1
    engine_shell.engine.too_wide                          1   8.46  -0.12   prompt seed 4

The monitor's PLL timers and pulses took their synchronous reset from the
state decode, with 63 flip-flops on that net. A triplet's `table_pending` and
19 other flip-flops have data 1 and a clock enable; nextpnr's placer treats
them as loads of the device-wide constant net and pulled `table_pending` of
triplet 1 to X90/Y8, 91 tiles from its logic at X31/Y40 (the 20 such
flip-flops were listed from the routed netlist). The triplet's read-back ORed
the six pair sums straight off their adders into the answer. The engine's
table kind decode ran from the shell's address registers into the table
copy. Commit 6477433 clears the timers and pulses from a register, feeds a
constant-data flip-flop from its clock enable in the synthesized netlist
(`scripts/tie_constant_d.py`), answers triplet reads a cycle later from two
registered halves of the OR, and decodes the table kind a cycle before the
copy. The sorter's `kept_early_q` bit on prompt seed 1 was placed at X44/Y29,
far from its own logic at X120/Y57 and its loads, without a constant input;
its cause is not found. The readout's `outstanding` runs eight LUT levels
from the queue head through the accept-number search and is not changed.

## Release runs G, H and I: `make release` from a clean clone

`make release` runs seeds 1 to 4 of both ten-triplet images side by side
without `--timing-allow-fail`, so nextpnr stops a seed that misses a clock
before it writes a routed netlist, and `scripts/release_summary.py` reports
every seed from its log. Each run began from a fresh clone with an empty
build folder, beside simulations that kept the load at 12 to 29.

Run G (commit 32026f9) was stopped in placement once the shell's own
synthesis was merged. The first try of run H stopped in synthesis: the four
seeds of each image ran the new synthesis stages side by side and raced on
their stamp files. Commit 7e9f2af locks each stage's folder.

Run H, commit 7e9f2af, the first with the shell synthesized on its own:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` |
| --- | --- | --- | --- | --- | --- | --- |
| prompt 1 | 99.12 FAIL | 143.10 | 154.97 | 166.83 | 165.07 | 108.48 |
| prompt 2 | 100.17 FAIL | 139.47 | 163.91 | 168.58 | 185.05 | 106.06 |
| prompt 3 | 105.46 FAIL | 148.21 | 141.00 | 166.09 | 178.48 | 107.49 |
| prompt 4 | 105.19 FAIL | 134.72 | 130.86 FAIL | 177.12 | 187.44 | 104.91 |

On all four the late path ran from the readout builder's queue head through
the tag of each queue slot and the 16 taken flags into `outstanding` or
`queue_tail` (9.48 to 10.09 ns), eight LUT levels; on seed 4 the left word
clock missed on the eye scan's comparison of a run with the best one
(7.64 ns). The displaced seeds were stopped after about 1,900 s of routing
with 39,000 to 58,000 arcs left. Commit 2a0c2e1 counts the kept accepts from
registered copies of the taken flags (the readout alone: 162.8 to 168.15 MHz
on `engine_clk`), and commit 0038919 moves the eye-scan comparison a cycle
ahead.

Run I, commit 0038919:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt 1 | 124.69 | 143.25 | 182.65 | 164.80 | 193.20 | 106.34 | 0.317 | 850 | pass |
| prompt 2 | 116.17 FAIL | 140.86 | 162.95 | 171.23 | 187.65 | 108.38 | - | 812 | fail |
| prompt 3 | 113.17 FAIL | 141.78 | 177.56 | 162.95 | 169.03 | 100.84 | - | 743 | fail |
| prompt 4 | 113.49 FAIL | 150.92 | 182.08 | 174.28 | 176.52 | 102.02 | - | 787 | fail |

Prompt seed 1 is the first seed of either image to meet every clock and pass
every check of `make pnr`: hold (worst 0.317 ns, on a RAM address of
`engine_clk`), all 46 crossing rows, among them the close of the count of
accepts not served and the falling-edge inputs, the seven crossing sites and
the register copies. Its placement is `pnr-release-0038919-prompt-seed1.png`.
Seed 2 missed on a `kept_early_q` bit of the sorter, whose flip-flop had a
synchronous reset net of its own, took a slice alone and was placed at
X80/Y32, 40 tiles from its logic, as on prompt seed 1 of round F. Seeds 3 and 4
missed on the playback unit's count of generated accepts, enabled from the
comparison with the four accept offsets (8.84 and 8.81 ns). Commit a3c45da
forms the sorter's kills as ORs, after which synthesis gives those
flip-flops no reset net, and counts a generated accept a cycle after it is
raised. The displaced seeds of run I were stopped after about 1,650 s of
routing with 42,000 to 76,000 arcs left, to start the next run on that commit.

## Release run J, commit a3c45da

`make release` from a clean clone, 78 minutes from start to the summary,
beside the long simulations (load 6 to 15). The release summary:

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 127.03 | 140.39 | 170.94 | 177.02 | 173.43 | 112.57 | 0.317 | 893 | pass |
| prompt | 2 (committed) | 124.92 | 125.80 | 168.35 | 167.03 | 185.60 | 106.59 | 0.317 | 864 | pass |
| prompt | 3 | 123.90 | 141.36 | 155.38 | 153.09 | 177.62 | 109.91 | 0.317 | 888 | pass |
| prompt | 4 | 133.21 | 138.47 | 174.03 | 170.59 | 177.05 | 101.37 | 0.317 | 1,026 | pass |
| displaced | 1 | 107.85 FAIL | 144.65 | 156.40 | 163.05 | 155.64 | 109.67 | - | 3,454 | fail |
| displaced | 2 (committed) | 99.45 FAIL | 134.34 | 147.75 | 175.87 | 167.56 | 106.13 | - | 2,496 | fail |
| displaced | 3 | 97.39 FAIL | 135.45 | 112.02 FAIL | 141.10 | 188.08 | 110.84 | - | 3,253 | fail |
| displaced | 4 | 119.15 FAIL | 128.65 | 163.13 | 130.87 FAIL | 184.30 | 102.25 | - | 3,294 | fail |

    release-summary: FAIL the committed seed 2 of the displaced image does not pass
    release-summary: FAIL no other seed of the displaced image passes

Every prompt seed meets every clock and passes every check of `make pnr`:
hold at 0.317 ns on `engine_clk` and 0.359 ns or more on the other clocks,
all 46 crossing rows, the close of the count of accepts not served at -1.52
to -0.72 ns against its bound of -2.67 to 0.33 ns, the seven crossing sites
and the register copies. The bitstream of the committed seed 2 packs
(`make bitstream IMAGE=prompt SEED=2`, 1,574,481 bytes); its placement is
`pnr-release-a3c45da-prompt-seed2.png`. No shell lock was used.

The displaced image fails on every seed. On seeds 1, 2 and 3 the late path
starts and ends at a triplet's `table_pending`, through its `table_issue`
into the flip-flop's own reset input; on seed 2 the flip-flop sits at X92/Y7
and its logic at X21/Y35 (4.51 and 4.35 ns of routing each way). The
flip-flop has a reset and an enable net of its own, so it takes a slice
alone, and in the full triplet bands the placer's legaliser moves it across
the die, as it did with the sorter's `kept_early_q` before this commit and
with the same flip-flop in rounds F and H. Seed 4 misses by 0.07 ns on the
path from the counters' copy to the phase reference at its fixed site
(3.42 ns of routing to X114/Y59) and the right word clock at 130.87 MHz; seed
3 also misses the left word clock at 112.02 MHz. Their worst paths beyond the
first per clock are not in the log, because a failing seed writes no report.
The displaced seeds took 2,496 to 3,454 s of routing, against 864 to
1,026 s for the prompt seeds.

## Release run K, commit f1718cf

Three changes went into this run, each aimed at a late path of run J:

- `scripts/fold_lone_controls.py` folds the synchronous reset and enable of
  every flip-flop that has them to itself into a LUT on its data input (334
  flip-flops in the prompt image, 336 in the displaced image), so that the
  legaliser no longer needs a slice with both flip-flops free for it. This
  covers `table_pending` of every triplet, the eye scan's `lock_pulse` and
  `best_valid`, and 300-odd others.
- The output phase reference is formed a cycle ahead in the shell
  (`phase_ref_early`) and only registered at its fixed site, so that the
  route of 3.42 ns to X114/Y59 starts at a flip-flop.
- The eye scan forms the run's span in SCAN_WAIT, which halves the carry
  chain in front of `run_longer`.

The flip-flop pairs are also chosen in the netlist now (`scripts/pair_flops.py`,
141 flip-flops moved to M in the prompt image). `make release` ran from a
clean clone of commit f1718cf, beside the four long runs and, from its
fortieth minute, the lock trials below (load 11 to 21, at times 32).

Every seed failed the crossing check at first, on a script fault rather than
on timing:

    pnr-crossings: FAIL no row of the crossings table for bx_clk -> engine_clk at engine_shell.phase_ref_early.DI

The orbit marker reaches the new `phase_ref_early` through the realignment,
as it reached `phase_ref` before, and the script's list of hand-off registers
lacked it. Commit f8ab10a adds it, and the checks of `make pnr` were then run
again on the routed seeds of run K with that script (no stage of place and
route was redone, because the script is not among the inputs of the run).
With the checks run again, `scripts/release_summary.py` gives:

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 122.38 | 141.70 | 188.29 | 174.06 | 200.12 | 107.17 | 0.317 | 777 | pass |
| prompt | 2 (committed) | 121.76 | 130.79 | 186.78 | 172.21 | 169.58 | 101.02 | 0.317 | 851 | pass |
| prompt | 3 | 122.59 | 126.12 | 187.86 | 172.74 | 191.68 | 105.42 | 0.317 | 673 | pass |
| prompt | 4 | 125.58 | 131.63 | 177.40 | 175.75 | 165.81 | 103.24 | 0.317 | 704 | pass |
| displaced | 1 | not routed | | | | | | - | over 5,192 | stopped |
| displaced | 2 (committed) | 122.80 | 140.15 | 178.51 | 168.72 | 188.96 | 102.87 | 0.317 | 2,700 | pass |
| displaced | 3 | 128.02 | 136.82 | 175.84 | 177.49 | 184.67 | 107.24 | 0.317 | 1,518 | pass |
| displaced | 4 | 117.55 FAIL | 153.59 | 172.98 | 162.28 | 188.93 | 99.37 | - | 1,376 | fail |

    release-summary: both images pass on their committed seed and at least one other

The displaced image closes for the first time: seeds 2 and 3 meet every
clock and pass every check (hold, 46 crossing rows, the seven crossing sites,
the register copies). The word clocks gained most (left word 172.98 to
188.29 MHz against 153.09 to 177.02 MHz in run J), because the eye scan's
flip-flops with their own reset or enable no longer leave their link.
`engine_clk` of the prompt image fell from 123.90 to 133.21 MHz to 121.76 to
125.58 MHz: the fold puts a LUT in front of some registers that were late
already, and the worst prompt paths now run from the engine reset's
synchronizer through the event builder's decision into the fold LUT of a
`slot_taken` copy (8.21 ns on seed 2, of which 6.38 ns routing).

Displaced seed 4 misses by 0.17 ns on a triplet's adder tree: an `entry_q`
register of triplet 4 was placed at X95/Y9, 6.54 ns of routing from its adder
at X16/Y73 in the triplet's band. Why the placer put it there was not
analysed. Displaced seed 1 did not finish routing: after 5,192 s its router
still had 327 wires overused and took 1,030 s per thousand iterations, with
the machine at a load of up to 32, and it was stopped. It is a congestion
fault of the displaced image (known issue 2), not cured here.

## Lock candidate 1: prompt seed 2 of run K

The shell placement of the committed prompt seed of run K was written as a
lock (33,469 shell cells; 1,046 cells named by the packer are left out) and
committed on a branch, and `make release` ran from a clean clone of it (run
L, commit 422aa90). The lock loader bound every locked cell in both images,
with no cluster left free:

    shell-lock: 34513 cells given their BEL, 33469 locked cells present, 0 absent, 0 found twice, 0 clusters left free as incomplete, 0 as illegal here, 6.2 s

The displaced image does not fit around this shell. Its analytic placement
needed 1,084 to 1,619 iterations against 622 to 640 without the lock, and
the two seeds that got through to routing had placement estimates of 68.03
and 70.41 MHz on `engine_clk` against 79.14 to 89.35 MHz without the lock
(run K's seeds routed at about 1.4 times their estimate). Seeds 1 and 2
stayed over 50 minutes in the final strict legalisation, and so did the
trial of the displaced image with eleven triplets around the same lock. The
prompt seeds placed normally (estimates 90.11 to 97.23 MHz) but routed about
seven times slower than in run K while the machine was at a load of 20 to
32. The run and the trial were stopped after about an hour, without routed
figures, so that candidate 2 could run. The placement pictures were not
compared, so where the prompt shell takes room that the displaced engine
needs is not shown. The smaller prompt engine leaves the placer more room for
the shell, which is the likely cause, and the next candidate is therefore
taken from the displaced image.

## Lock candidate 2: displaced seed 3 of run K

The next candidate is the shell placement of displaced seed 3 of run K, which
met every clock with the largest margin (128.02 MHz). It was written with

    python3 scripts/shell_lock.py write --netlist build/pnr/displaced10/seed3/routed.json \
        --out constraints/shell_lock.txt

in the checkout of run K, committed on a branch as commit a3d8143 (commit
a73a5d0 of the main line with the lock added), and `make release` ran from a
clean clone of it (run N), beside the trials below, CI and, for its last 40
minutes, the unlocked run P (load 6 to 14). Every locked cell was bound in both images and found
at its BEL after routing:

    shell-lock: 34513 cells given their BEL, 33469 locked cells present, 0 absent, 0 found twice, 0 clusters left free as incomplete, 0 as illegal here, 6.9 s
    Locked shell cells at their BEL: 33469 of 33469.
    Carry feed-in cells of the packer in place along their chain: 1044 of 1044.

The release summary of run N:

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 127.98 | 138.58 | 172.53 | 169.89 | 179.12 | 105.76 | 0.317 | 909 | pass |
| prompt | 2 (committed) | 129.30 | 140.85 | 171.91 | 173.58 | 188.86 | 104.28 | 0.317 | 957 | pass |
| prompt | 3 | 129.97 | 140.75 | 180.93 | 169.87 | 186.95 | 106.61 | 0.317 | 895 | pass |
| prompt | 4 | 127.16 | 141.54 | 178.92 | 169.78 | 200.56 | 105.16 | 0.317 | 883 | pass |
| displaced | 1 | 118.95 FAIL | 140.83 | 180.80 | 170.53 | 188.89 | 103.92 | - | 4,078 | fail |
| displaced | 2 (committed) | not routed | | | | | | - | over 6,245 | time-out |
| displaced | 3 | 124.61 | 141.28 | 177.62 | 170.53 | 178.51 | 105.39 | 0.317 | 1,874 | pass |
| displaced | 4 | not routed | | | | | | - | over 6,037 | time-out |

    release-summary: FAIL the committed seed 2 of the displaced image does not pass

Around this lock the prompt image gains: all four seeds pass with
`engine_clk` at 127.16 to 129.97 MHz, against 121.76 to 125.58 MHz without a
lock, and every shell cell sits at its locked BEL. The displaced image places
normally (743 to 809 iterations, estimates 82.03 to 87.75 MHz, as without a
lock) but routes worse. Seed 3 passes, seed 1 misses `engine_clk` by 0.07 ns
after 4,078 s of routing, and seeds 2 and 4 reached the flow's time-out of
7,200 s with 159 and 172 wires still overused at their last log lines, taking 70 to 800 s per
thousand router iterations at the end. The router of the displaced image
spends its last hour on a few hundred overused wires in every run, locked or
not (run K's seed 1 likewise), and the lock makes that tail longer on three
seeds of four. Where those wires are was not found: nextpnr's router log names
no wire, and the runs were not repeated with more logging. Candidate 2 is not
committed, both because the displaced image does not pass on two seeds
around it and because of the eleven-triplet trial below.

## Release run P, commit a4f556e: release 1.0

With no candidate lock committed, `make release` ran again without a lock
from a clean clone of commit a4f556e, whose RTL, synthesis scripts and place
and route flow equal those of run K; only the crossing check differs. Its
synthesized netlists equal those of run K byte for byte, and every seed
placed and routed to the same result. Displaced seed 1 was stopped after
3,503 s of routing with 493 wires overused, as in run K, so that the release
could end; the flow's own time-out would have ended it some 50 minutes later.
The run took 82 minutes, beside CI, the end of run N and the eleven-triplet
trials (load 4 to 14).

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 122.38 | 141.70 | 188.29 | 174.06 | 200.12 | 107.17 | 0.317 | 1,175 | pass |
| prompt | 2 (committed) | 121.76 | 130.79 | 186.78 | 172.21 | 169.58 | 101.02 | 0.317 | 1,230 | pass |
| prompt | 3 | 122.59 | 126.12 | 187.86 | 172.74 | 191.68 | 105.42 | 0.317 | 908 | pass |
| prompt | 4 | 125.58 | 131.63 | 177.40 | 175.75 | 165.81 | 103.24 | 0.317 | 1,034 | pass |
| displaced | 1 | not routed | | | | | | - | over 3,503 | stopped |
| displaced | 2 (committed) | 122.80 | 140.15 | 178.51 | 168.72 | 188.96 | 102.87 | 0.317 | 3,468 | pass |
| displaced | 3 | 128.02 | 136.82 | 175.84 | 177.49 | 184.67 | 107.24 | 0.317 | 2,205 | pass |
| displaced | 4 | 117.55 FAIL | 153.59 | 172.98 | 162.28 | 188.93 | 99.37 | - | 2,010 | fail |

    release-summary: both images pass on their committed seed and at least one other

The bitstreams of the committed seeds pack (1,578,368 bytes for the prompt
image and 1,676,414 bytes for the displaced image), and their placements are
`pnr-release-a4f556e-prompt-seed2.png` and
`pnr-release-a4f556e-displaced-seed2.png`. The router times are longer than
those of run K for the same routes, because the machine was busier.

## Eleven triplets

No placement of the displaced image with eleven triplets got through the
placer. Each run was stopped while still in the static placer's final strict
legalisation. In the three runs whose logs were kept, 10 % of the logic cells
still overlapped when it began, against 4 % in the ten-triplet image (74 % of
TRELLIS_COMB against 70 %):

| Run | Lock | Seed | Time in the placer when stopped |
| --- | --- | --- | --- |
| trial of candidate 1 | candidate 1 | 1 | 61 minutes |
| trial of candidate 2 | candidate 2 | 1 | 85 minutes |
| trial of candidate 2 | candidate 2 | 2 | 59 minutes |
| without a lock | none | 1 | 61 minutes (a first attempt was stopped after 25) |

The image without a lock stalls in the same step, so the lock is not what
stops it; the cause inside the legaliser was not found. No candidate has
therefore met the eleven-triplet trial, which the lock needs before it is
committed.

## Round Q: where the displaced router spends its tail, and why eleven triplets do not place

These trials ran on single seeds outside `make release`, each with
`--timing-allow-fail` so that a failing seed still reports, four to thirteen
runs side by side (load 5 to 16). Seeds that had not finished routing when
the next step needed the machine were stopped, and their last router line
is given.

### Router overuse of the displaced image

Displaced seeds 1 and 4 of run P were routed again with nextpnr's second
router and its congestion maps (`--router router2 --router2-heatmap`). The
router did not converge: after 13 iterations 7,524 and 10,617 wires were
still overused, falling by a few hundred per iteration on seed 1 and rising
on seed 4, so both were stopped. The overuse of iteration 10 on seed 1,
summed over blocks of four tiles, lay between rows 28 and 52 from X 12 to
X 100, up to 156 per block against under 40 in the shell's rows, and a second
patch lay around X 72 to X 92, Y 80 to Y 92 (triplets 8 and 9). By wire kind
it was spread over the general routing (H06 1,920, H02 1,740, V02 1,550 wires
overused). The cell owners of run P's seed 2 show what sits in the first
patch: the network's row of multipliers at Y 34 with its adders, directly
above triplets 0 to 3 in row 46, the reference-hit select at the left edge,
and the prep unit and the sorter among the triplets. The logic density is
even over the die (60 to 70 % of TRELLIS_COMB in every block), so the patch
is wire demand, not fill.

### Network rows

The network's multipliers were moved by RTL parameter from rows 34 and 58 to
rows 10 and 58 (variant a) and to rows 10 and 34 (variant b), on the
synthesized netlists of commit d3b1728 otherwise:

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| rows 34 and 58 (run P), placement estimate of `engine_clk` (MHz) | 79.14 | 89.35 | 87.75 | 85.55 |
| rows 34 and 58 (run P), routed | not routed, 493 wires left at 3,503 s | 122.80, 3,468 s | 128.02, 2,205 s | 117.55, 2,010 s |
| rows 10 and 58, estimate | 87.67 | 89.21 | 86.72 | 85.84 |
| rows 10 and 34, estimate | 79.92 | 101.05 | 72.72 | 96.81 |
| rows 10 and 34, routed | 103 arcs left at 3,541 s | 211 arcs left at 3,683 s | 114.57, 1,408 s | 118.60, 841 s |

Variant a was stopped in routing once variant b's seeds 3 and 4 had routed
in half the time of run P. Seeds 1 and 2 of variant b still ended in the same
tail of a few hundred arcs, so the network rows shorten the routing of the
seeds that converge but do not cure the tail. The second router on variant
b's seed 1 kept 7,560 wires overused after 11 iterations, with the overuse
now at Y 16 to 24 (the network's row 10 among the shell units) and Y 36 to 48
(triplets 0 to 3), and its list of nets by overuse was led by the network's
request column register (53), an event-builder decode (48) and bits of the
triplet fan-out. The network's request fields were then copied per row
(commit 76db689).

### Carry outputs and far cells

`scripts/cut_carry_outs.py` on the same netlist (variant b plus the cut)
took the displaced image from 58,633 to 56,097 TRELLIS_COMB and the
eleven-triplet image from 61,896 to 59,168. Its seeds placed at 82.45 to 93.15
MHz. Seed 3 routed in 1,151 s at 118.05 MHz; seeds 1, 2 and 4 had 259, 296
and 47 arcs left after 2,122, 1,929 and 3,033 s of routing and were stopped.

On variant b's routed seed 4, 939 lone flip-flops and LUTs sat more than 12
tiles from their nearest connected cell, the furthest an eye-scan tap register
114 tiles from its link and entry registers of triplets 0, 4 and 7 up to 82
tiles from their RAM. `flow/pull_far_cells.py` after placement moved 637 of
them and left 302 with no nearer legal slot. The same seed then routed in
792 s and met every clock but `osc_clk`:

| Clock | Seed 4 without the pull (MHz) | with the pull (MHz) |
| --- | --- | --- |
| `engine_clk` | 118.60 FAIL | 122.07 |
| left word clock | 131.37 FAIL | 153.75 |
| `osc_clk` | 120.80 FAIL | 121.67 FAIL |
| router time | 841 s | 792 s |

The `osc_clk` miss is the readout reader's `flush_behind`, reached from the
readout reset's synchronizer at X119/Y2 across to X90/Y31 (3.14 ns of
routing). Seeds 1 and 2 with the pull still had 275 and 291 arcs left after
1,899 and 2,022 s of routing and were stopped.

### Eleven triplets

The static placer's last strict legalisation did not end within 40 to 60
minutes on any eleven-triplet netlist with the triplets' entry resets: the
netlists of commit d3b1728, with the network rows moved and with the carry
cut. HeAP stopped at once (`Unable to find legal placement for cell
...g_layer[7].entry_q[0]_TRELLIS_FF_Q_17 ... after 10001 attempts`) and, with
`--placer-heap-cell-placement-timeout 0`, was still in its analytic loop after
30 minutes. HeAP also placed the ten-triplet image with 919,000 of wire against
655,000 for the static placer, at an estimate of 61.28 MHz. Every cell that
blocked the legalisers was an entry register of a triplet: 24 synchronous
resets of 18 flip-flops beside each triplet's RAMs. With those resets
removed from the netlist, on all layers or on the even layers only (a
trial edit that does not compute the triplet's function), the static placer
finished and the router started, so the resets are the cause. Commit d204a9d
keeps the reset on the odd layers only and drops the even layers on the pair
adders' spare input, which adds no LUT.

## Release run R, commit d204a9d

`make release` ran from a clean clone of commit d204a9d (network rows 10 and
34, the carry cut, the far-cell pull and the even layers' entries dropped on
the adders' spare input), beside two eleven-triplet trial seeds. The machine
was shut down about 45 minutes into routing, so the release summary, the
other clocks and the hold figures of this run were not reached and its logs
are lost. What was read from the logs before then:

| Image | Seed | Placement estimate of `engine_clk` (MHz) | `engine_clk` routed (MHz) | Router (s) | State |
| --- | --- | --- | --- | --- | --- |
| prompt | 1 | | 126.41 | 737 | routed, every check passed |
| prompt | 2 (committed) | | 128.25 | 905 | routed, every check passed |
| prompt | 3 | | 126.81 | 965 | routed, every check passed |
| prompt | 4 | | 120.99 | 715 | routed, every check passed |
| displaced | 1 | 95.71 | | | about 400 to 500 arcs left after some 1,600 s of routing |
| displaced | 2 (committed) | 93.44 | | | about 400 to 500 arcs left after some 1,600 s of routing |
| displaced | 3 | 95.55 | 111.05 FAIL | 1,043 | routed, fails `engine_clk` |
| displaced | 4 | 102.21 | | | about 400 to 500 arcs left after some 1,600 s of routing |

The displaced placements are estimated 6 to 17 MHz faster than those of run
P (79 to 89 MHz). The prompt router times are 715 to 965 s against 908 to
1,230 s in run P. Displaced seed 3 misses on a path of the engine shell
that no earlier run showed late: from `request_addr` through the table and
extension address compares (`table_access`, `ext_access`) to the reset of
`ext_req` and `ext_timer`, ten LUT levels in 9.01 ns. Commit fe7ae4d
registers that decode beside the request, from the bus address that the
crossing holds until the answer, so it equals the old decode in every cycle.

The two eleven-triplet seeds of the same netlist (`make pnr IMAGE=displaced
TRIPLETS=11 PNR_EXTRA=--timing-allow-fail`) passed the placer, which no
eleven-triplet image had done before, with estimates of 83.65 and 79.53 MHz,
and had 28,000 and 48,000 arcs left after about 1,700 s of routing when the
machine stopped.

## Release run S, commit fe7ae4d

`make release` ran from a clean clone of commit fe7ae4d, which registers the
engine shell's access decode. Beside it ran two eleven-triplet seeds for the
first hour and a router study of three displaced seeds throughout (load 10 to
15 on the 15-core machine), so the router times are longer than those of run
R for the prompt image.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 127.98 | 145.71 | 186.71 | 164.55 | 191.46 | 100.01 | 0.317 | 1,566 | pass |
| prompt | 2 (committed) | 126.79 | 130.89 | 182.85 | 169.12 | 190.69 | 101.64 | 0.317 | 1,527 | pass |
| prompt | 3 | 125.44 | 139.66 | 188.54 | 172.09 | 174.95 | 99.86 | 0.317 | 1,763 | pass |
| prompt | 4 | 128.25 | 142.88 | 195.47 | 168.44 | 166.89 | 107.62 | 0.317 | 1,585 | pass |
| displaced | 1 | 118.67 FAIL | 120.53 FAIL | 160.15 | 167.45 | 176.87 | 103.00 | - | 2,267 | fail |
| displaced | 2 (committed) | 120.31 | 134.25 | 180.38 | 164.96 | 167.36 | 105.16 | 0.317 | 4,915 | pass |
| displaced | 3 | 115.15 FAIL | 131.03 | 185.98 | 171.91 | 175.59 | 98.03 | - | 1,865 | fail |
| displaced | 4 | 120.80 | 123.00 FAIL | 183.86 | 182.05 | 173.94 | 103.87 | - | 1,983 | fail |

    release-summary: FAIL no other seed of the displaced image passes

Every displaced seed finished routing inside the time-out, three of them in
1,865 to 2,267 s, but only the committed seed met every clock, so the release
fails. Its placement is `pnr-release-fe7ae4d-displaced-seed2.png`. The
misses are all one path deep and each starts at a far register:

| Seed | Clock | Path | Cause |
| --- | --- | --- | --- |
| 1, 4 | `osc_clk` | `readout_rst` to the reader's `flush_behind` (8.30 and 8.13 ns) | the reset leaves its synchronizer at X111 to X123, Y2 to Y6, and crosses 2.5 to 2.8 ns of routing to the reader at X90/Y30, where it picks the flush target in front of an 11-bit subtraction and three LUT levels |
| 1 | `engine_clk` | sorter output to the network's input copy 3 at X110/Y38 (8.43 ns) | the feature subtraction is shared by the four kept copies, so the copy that serves neuron 6 at the right end of row 34 gets it across 3.67 ns of routing |
| 3 | `engine_clk` | `engine_rst` through the `aligned` clear to the reset of `out_wr_data` at X117/Y87 (8.68 ns) | the clear of the output buffer's write registers is formed at the shell's corner and routed to the output link, 7.64 ns of routing in all |

Commit 4203fa5 takes the reader's reset out of the subtraction: it now picks
between the two distances in the last LUT, and the distances from the
visible word are the ready counts that the reader forms anyway. A Yosys
sequential equivalence check (`equiv_make`, `equiv_simple -seq 2`,
`equiv_induct -seq 2`) of the reader against that of commit fe7ae4d proved
all 640 compared signals equal. The other two paths were not changed.

## Lock candidate 3: prompt seed 4 of run S

The shell placement of prompt seed 4 of run S, which met every clock, was
written as a lock (33,470 cells) and `make release` ran around it from a clean
clone, with two eleven-triplet seeds around the same lock beside it. The
placer's estimates fell to 78.38 to 84.50 MHz for the prompt seeds (101.56 to
110.49 without the lock) and 69.20 MHz for displaced seed 2. No prompt seed
converged: after about 3,800 s of routing each still had 42,598 to 56,057
arcs to route, against under 600 after 1,500 s without the lock, and the
eleven-triplet seeds had 178,672 and 184,351 left after about 3,900 s. Displaced
seed 1 routed and met every clock but `engine_clk` (105.74 MHz): the
network's `token` register at X106/Y32 reaches the clock enable of the
first-layer weights at X36/Y32 through a LUT that the placer put at X3/Y4. The
other three displaced seeds had 170 to 416 arcs left after 3,500 to 3,750 s.
The runs were stopped there, so this run has no release summary.

The engine placed around a locked shell lands its cells in whatever space the
shell left, and here that was far from their loads. Candidate 3 is not
committed. Run N's candidate 2 held all four prompt seeds, so a lock as
such does not stop the prompt router; why this candidate does was not
analysed.

## The router tail: constant inputs of the multipliers

The placements of displaced seeds 2, 3 and 4 of run S were written with
`--no-route` and routed again from the placed netlist (`--no-pack
--no-place`, the far-cell pull and the clock constraints added back), beside
the release run (load 12 to 18). The reload routes along another path than
the full run, because the router's random state differs, but it reproduced
the tail: seed 2 had 1,786 arcs left at 1,618 s and 169 at the 7,200 s
time-out, and seed 4, which finished in run S, had 164 left at 4,626 s when
it was stopped.

With the router's debug output kept from 3,000 arcs left, 93 % of the search
on seed 2 went to one net, `$PACKER_GND_NET` (3,417 sinks, driven by the
packer's ground LUT at X124/Y93), and 90 % of that to the `RST0` inputs of
the network's 98 multipliers, which the RTL ties low. The next real net took
0.1 %. The four multipliers of a DSP block reach `RST0` through one control
wire (`X72/Y10/JLSR0` serves the sites at X69, X70, X73 and X74), and an arc
that enters it from another side rips up the arcs of the same net already
there, so each block's arcs went back to the queue in turn, each a search
from the corner through rows 28 to 52:

    Routing arc 752 on net $PACKER_GND_NET (3417 arcs total):
      sink ..... X22/Y10/JRST0_MULT18
      total number of visited nodes: 33527
        ripup wire X25/Y10/JLSR0

The prompt image's ground net has 3,101 sinks but no multiplier, and routes
without a tail. `flow/local_constants.py` (commit 8102d43) gives each DSP
block its own ground and supply LUT before routing. On the same reloads:

| Seed | Route | Router | `engine_clk` (MHz) | Other clocks |
| --- | --- | --- | --- | --- |
| 2 | run S | 4,915 s | 120.31 | pass |
| 2 | reload | 169 arcs left at the time-out | | |
| 2 | reload with local constants | 1,509 s | 117.73 FAIL | pass |
| 2 | the same, router seed 5 | 1,567 s | 119.37 FAIL | pass |
| 3 | run S | 1,865 s | 115.15 FAIL | pass |
| 3 | reload with local constants | 1,497 s | 116.13 FAIL | `osc_clk` 123.87 FAIL |
| 4 | run S | 1,983 s | 120.80 | `osc_clk` 123.00 FAIL |
| 4 | reload | 164 arcs left at 4,626 s, stopped | | |
| 4 | reload with local constants | 1,661 s | 124.25 | `osc_clk` 117.22 FAIL |

Each batch of 1,000 arcs took 2 to 8 s to the end. The tail is cured, but not
the timing: the late `engine_clk` path of reloaded seed 2 runs from
`engine_reset.sync` at X121/Y2 into the readout builder, and the `osc_clk`
misses are the flush test of the reader as it was before commit
4203fa5. The reloads were not given the other checks of `make pnr`.

## Release run U, commit 8102d43

`make release` ran from a clean clone of commit 8102d43, which adds the
reader change of commit 4203fa5 and the local constant drivers. A release run
T of commit 4203fa5 alone was stopped in routing to make room for it; the
two have the same netlists. Nothing else ran beside it but the end of the
router study (load 8 to 12).

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 125.90 | 144.84 | 190.84 | 164.58 | 172.59 | 106.20 | 0.263 | 1,811 | pass |
| prompt | 2 (committed) | 132.75 | 135.63 | 181.52 | 170.82 | 180.25 | 106.63 | 0.317 | 1,923 | pass |
| prompt | 3 | 125.25 | 134.75 | 185.01 | 168.95 | 177.18 | 103.39 | 0.317 | 1,969 | pass |
| prompt | 4 | 127.19 | 141.46 | 183.22 | 143.82 | 163.13 | 98.00 | 0.317 | 1,685 | pass |
| displaced | 1 | 125.72 | 131.96 | 183.32 | 157.68 | 167.34 | 105.60 | 0.263 | 2,220 | pass |
| displaced | 2 (committed) | 121.61 | 129.57 | 170.04 | 187.65 | 190.01 | 104.66 | 0.317 | 1,860 | pass |
| displaced | 3 | 109.60 FAIL | 132.07 | 174.92 | 168.38 | 161.66 | 106.78 | - | 1,580 | fail |
| displaced | 4 | 120.06 | 123.21 FAIL | 176.37 | 168.72 | 180.18 | 101.79 | - | 1,697 | fail |

    check-local-constants: 98 multipliers, 588 inputs on 50 local drivers, 0 on the shared constant nets
    release-summary: both images pass on their committed seed and at least one other

Every seed of both images finished routing, the displaced ones in 1,580 to
2,220 s, with no tail. The bitstreams of the committed seeds pack (1,547,761
and 1,647,251 bytes), and the placements are
`pnr-release-8102d43-prompt-seed2.png` and
`pnr-release-8102d43-displaced-seed2.png`. Displaced seed 3 misses on the
same path as in run S, `engine_rst` through the `aligned` clear to the reset
of `out_wr_data` at X124/Y80 (9.12 ns, 8.08 ns of it routing). Seed 4 misses
`osc_clk` on a path from the MAC's `word_byte` at X38/Y17 through the
reader's pop and flush logic at X77 to X84 (8.12 ns), with the MAC and the
reader placed 40 tiles apart. Neither was changed.

## Lock candidate 4: displaced seed 1 of run U (release run V)

The shell placement of displaced seed 1 of run U (125.72 MHz on
`engine_clk`) was written as a lock (33,483 shell cells; 594 cells named by
the packer left out), committed on a branch as commit 4830dc7 (commit
64eacf6 with the lock added), and `make release` ran from a clean clone of
it, with two eleven-triplet seeds around the same lock and one without a lock
beside it (load 11 to 15). The loader bound every locked cell in both images
(`33483 locked cells present, 0 absent, ... 0 as illegal here`).

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 102.74 FAIL | 132.43 | 185.36 | 165.10 | 169.32 | 103.42 | 1,413 | fail |
| prompt | 2 (committed) | 117.84 FAIL | 128.72 | 185.87 | 157.68 | 177.34 | 101.65 | 1,837 | fail |
| prompt | 3 | 118.67 FAIL | 132.22 | 188.82 | 156.91 | 158.53 | 103.11 | 1,645 | fail |
| prompt | 4 | 122.99 | 129.27 | 185.70 | 157.06 | 180.15 | 100.22 | 1,500 | fail: lock check |
| displaced | 1 | 113.97 FAIL | 128.42 | 187.93 | 156.45 | 158.98 | 105.72 | 2,008 | fail |
| displaced | 2 (committed) | 106.78 FAIL | 131.84 | 188.04 | 169.09 | 162.92 | 105.40 | 1,967 | fail |
| displaced | 3 | 105.80 FAIL | 131.82 | 180.31 | 157.01 | 170.77 | 101.44 | 1,950 | fail |
| displaced | 4 | 114.04 FAIL | 129.50 | 181.79 | 156.76 | 164.64 | 104.21 | 2,172 | fail |

    release-summary: FAIL the committed seed 2 of the prompt image does not pass

Every seed routed without a tail, but seven of eight miss `engine_clk`, and
the eighth, prompt seed 4, failed the lock check:

    Locked shell cells at their BEL: 33415 of 33483.
    shell-lock: FAIL 68 locked shell cells are not at their locked BEL

Run on the routed netlists of the other seeds, the check finds 62 to 69
locked cells off their BEL in every one. All are lone flip-flops fed on M
(eye-scan synchronizer bits, `engine_shell.done_words` and the like), moved a
few tiles; in displaced seed 1, 44 of their locked BELs were empty after
routing, 12 held another locked cell and 7 an engine cell. This record first
put the moves down to the static placer's strict legaliser, which in
nextpnr's source may take the BEL of a bound cell outside a cluster, and
commit 313dc41 added `flow/shell_lock_restore.py`, run after placement with a
lock, to put such cells back. Run Z (below) showed that cause wrong: there the
restore found every locked cell on its BEL after placement, and 103 to 105
were off it after routing. They were moved by `flow/pull_far_cells.py`, which
runs after the restore and knew a fixed cell by its BEL attribute, which the
placer has removed by then; the eye-scan synchronizers are the far cells that
it was written for. Commit b7d5e49 makes the pull leave every cell bound above
strong strength; run again on prompt seed 1 of run Z, the old pull moved 3
more locked cells and the new one none. The restore stays as a guard.

The clock misses are the engine's own paths, spread out around the locked
shell. The placer's estimates of `engine_clk` fell from 102.86 to 111.86 MHz
(prompt) and 72.39 to 99.19 MHz (displaced) in run U to 70.86 to 85.51 and
78.96 to 85.30 MHz, at 2 to 4 % more wire. The worst paths run through
logic of one unit placed 50 to 110 tiles from the rest of it: the best-pattern
compare of triplet 4 or 5 in the prompt seeds (LUTs at X84 to X95 for a
triplet at X10 to X40), and in the displaced seeds the network's `token`
register in the corner at X124/Y2 driving the clock enable of first-layer
weights at X10/Y8 (5.0 ns of routing). The shell that the lock holds is not
compact: in displaced seed 1 of run U the network takes the rows around DSP
row 10, and 2,251 cells of input link 3 and 1,472 of the output link sit in
rows 40 to 90 on the right edge, among triplets 3 and 7; in the prompt seeds
of run U under 100 cells of link 3 sit there. Around this lock, 1,446 to
2,013 slices hold both engine and shell cells, against 674 in prompt seed 2
of run U. Candidate 4 is not committed.

## Eleven triplets routed

Beside run V the displaced image with eleven triplets of commit 64eacf6 was
placed and routed with the local constant drivers, on two seeds around
candidate 4 and one seed without a lock (`--timing-allow-fail`). For the
first time every seed finished routing:

| Run | Seed | `engine_clk` (MHz) | `osc_clk` (MHz) | Router (s) | Worst path |
| --- | --- | --- | --- | --- | --- |
| candidate 4 | 1 | 117.91 FAIL | 136.33 | 3,827 | the engine shell's slot copy (locked at X59/Y25) through `next_pass` to the reference-hit select at X4 to X7 |
| candidate 4 | 2 | 102.50 FAIL | 132.43 | 4,029 | the network's request row register at X81/Y64 to its read-back decode at X68/Y29 and back |
| no lock | 1 | 118.29 FAIL | 122.68 FAIL | 5,054 | the engine shell's count copy through the playback's accept and read logic, X83 to X29 |

Every other clock met on all three. The two seeds around candidate 4 also
fail its lock check (61 cells off their BEL on seed 1), for the cause above.
The eleven-triplet image therefore routes inside the time-out and misses
`engine_clk` by 0.1 to 0.15 ns on its best seeds, with or without a lock.

## Release run W, commit 0ef147e: the shell's logic in regions

The plan keeps all shell logic to regions outside the engine's; no run had
done so. Commit 0ef147e constrains the logic cells of the input links, the
readout, the playback, the MAC, the monitor, the bridge and the bus crossings
(24,862 cells) to X 1 to 125, Y 1 to 39, and the output link's 1,535 to a
strip X 110 to 125, Y 36 to 90 beside its pads. The engine shell, the reset
synchronizers and the clock logic stay free, because they reach into every
region. nextpnr's static placer ignores a region in its analytic step and
applies it in its legaliser and annealer, and `flow/pull_far_cells.py` now
keeps a cell of a region inside it. `make release` ran from a clean clone
without a lock, beside the eleven-triplet seeds above and two million-crossing
simulations (load 10 to 24).

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 117.95 FAIL | 145.56 | 190.29 | 167.31 | 187.55 | 101.82 | 1,723 |
| prompt | 2 (committed) | 111.73 FAIL | 163.35 | 183.18 | 168.07 | 158.30 | 91.37 | 2,243 |
| prompt | 3 | 114.14 FAIL | 157.38 | 187.23 | 162.84 | 167.50 | 101.41 | 2,091 |
| prompt | 4 | 119.95 FAIL | 147.19 | 191.86 | 166.69 | 171.17 | 103.01 | 2,001 |
| displaced | 1 | 107.35 FAIL | 149.01 | 177.40 | 170.30 | 159.87 | 101.56 | 1,828 |
| displaced | 2 (committed) | 103.48 FAIL | 158.13 | 188.39 | 172.41 | 189.79 | 100.98 | 1,795 |
| displaced | 3 | 114.74 FAIL | 147.04 | 197.32 | 168.69 | 167.93 | 104.61 | 1,846 |
| displaced | 4 | 114.29 FAIL | 154.80 | 190.51 | 165.43 | 163.16 | 100.89 | 1,647 |

`osc_clk` gains 10 to 30 MHz over run U, but every seed misses `engine_clk`
on the same net: the engine reset synchronizer's output (`engine_reset.sync`,
placed among the engine at X29 to X71), which reaches the readout's builder
(`decide`), the engine shell's `aligned` logic and, through it, the playback in
the shell rows, with 3.2 to 4.0 ns of routing on the first hop. With the
shell's loads held in the top rows, this one net has to span the die. It is
also the net of displaced seed 3's miss in runs S and U, there through the
`aligned` clear to the output link's write data. Commit 2b53f12 gives the
synchronizer a final-stage flip-flop for each group of loads (the engine, the
playback, the output link's write side, the readout's engine side and the
bus), all behind one first stage, and `scripts/check_copies.py` fails unless
the five are apart; on the netlists of run W it fails with one.

## Release run Y, commit 5c936a4: regions and the copied engine reset

`make release` ran from a clean clone of commit 5c936a4 (the regions of run
W, the engine reset's five final-stage copies and the lock restore), without
a lock, beside two eleven-triplet seeds of the same commit and, for its last
minutes, CI (load 10 to 16). The crossing check of that commit had no row for
the copies and its copy check looked them up by a net name that nextpnr does
not keep, so every seed first failed those two checks; the checks were run
again on the same routed netlists with commits 043e93a and c4124a6 of the
flow (the same changes as commits a107a95 and 008c1e5), without
placing or routing again. Prompt seed 4 was still routing then and finished
with the new checks. The reruns started nextpnr again on it and on displaced
seeds 2 and 4, whose first runs had failed timing; those restarts were
stopped, and they overwrote the logs of displaced seeds 2 and 4, so their
router times are not given.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 129.32 | 137.57 | 183.76 | 166.31 | 180.60 | 98.75 | 0.317 | 2,266 | pass |
| prompt | 2 (committed) | 129.53 | 148.08 | 167.90 | 167.93 | 175.99 | 105.15 | 0.317 | 2,222 | pass |
| prompt | 3 | 130.87 | 153.12 | 186.85 | 165.48 | 188.64 | 101.39 | 0.317 | 2,264 | pass |
| prompt | 4 | 136.89 | 142.27 | 179.40 | 169.87 | 190.51 | 98.91 | 0.317 | 4,245 | pass |
| displaced | 1 | 123.08 | 138.79 | 184.06 | 155.88 | 174.49 | 95.31 | 0.263 | 2,236 | pass |
| displaced | 2 (committed) | 116.75 FAIL | 144.11 | 144.24 | 162.81 | 192.53 | 105.91 | - | - | fail |
| displaced | 3 | 120.85 | 152.21 | 171.91 | 151.70 | 164.99 | 100.21 | 0.263 | 1,930 | pass |
| displaced | 4 | 115.42 FAIL | 153.00 | 187.16 | 164.58 | 167.28 | 100.43 | - | - | fail |

The copies took the reset net off the worst paths: the placer's estimates of
`engine_clk` rose from 74 to 88 MHz in run W to 98 to 111 MHz, and every
prompt seed met every clock, `engine_clk` at 129.32 to 136.89 MHz, though
seed 4 took 4,245 s to route. Displaced seeds 2
and 4 miss on the network's input copies: the feature subtraction computed
beside input copy 0 or 1 at X37 to X55 reaches input copy 3 at X96 to X116
(3.3 to 3.7 ns of routing), the path that missed on run S's seed 1. The
shell is compact now: in the passing seeds only the output link (1,371 to
1,527 cells, in its strip), 64 to 231 engine shell cells and the I/O
registers sit in rows 40 to 90, and no input link cell. The release summary
fails, because the committed displaced seed misses.

The two eleven-triplet seeds of the same commit stayed in the static placer's
strict legaliser (`Strict legalising 66659 cells...`) for 73 minutes and were
stopped. Without the regions the image of commit 64eacf6 placed in under 30 minutes
(section "Eleven triplets routed"), so the regions as drawn stop the
eleven-triplet image in the legaliser; which region overflows was not found.
Commit 90fb093 therefore makes the regions a switch (`make pnr
LOGIC_REGIONS=1`), off by default, so that the release flow places as in run
U with the copied reset added. That flow has not been run in full.

## Lock candidate 5: displaced seed 1 of run Y (run Z)

The shell of displaced seed 1 of run Y (33,478 cells) was written as a lock
and committed on a branch as commit 7e2d1b3 (commit c4124a6 with the lock
added, regions on), and `make release` ran from a clean clone of it, with two
eleven-triplet seeds around the same lock, beside two CI runs (load 10 to
16). Every seed got through placement, and the lock restore found no locked
cell off its BEL in any of them. The table gives the state when this record
was written; prompt seed 4 and both eleven-triplet seeds were still routing
(after 3,667 s, and 3,042 and 3,119 s, with 316, 291 and 409 wires overused),
so there is no release summary.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 123.05 | 146.18 | 182.55 | 162.21 | 181.72 | 96.74 | 2,794 | fail: lock check, 103 cells off |
| prompt | 2 (committed) | 124.30 | 144.13 | 184.06 | 161.68 | 188.29 | 96.81 | 2,578 | fail: lock check, 104 cells off |
| prompt | 3 | 127.26 | 137.16 | 184.06 | 166.92 | 176.40 | 96.96 | 3,143 | fail: lock check, 105 cells off |
| prompt | 4 | still routing | | | | | | over 3,667 | - |
| displaced | 1 | 104.54 FAIL | 139.66 | 175.38 | 164.58 | 191.13 | 101.12 | 2,101 | fail |
| displaced | 2 (committed) | 102.52 FAIL | 139.70 | 183.55 | 163.67 | 179.76 | 97.90 | 2,009 | fail |
| displaced | 3 | 110.06 FAIL | 142.27 | 179.12 | 162.95 | 185.19 | 98.68 | 2,030 | fail |
| displaced | 4 | 105.86 FAIL | 134.19 | 182.18 | 161.37 | 185.32 | 98.18 | 2,036 | fail |

The three routed prompt seeds met every clock around the lock but failed the
lock check, on the far-cell pull's moves described under candidate 4, which
commit b7d5e49 stops. All four displaced seeds miss `engine_clk` on one path:
the network's `token` register, placed at X109 to X114, Y 2 to 4, reaches the
clock-enable LUT of first-layer weights at X4 to X10 (4.6 to 5.3 ns of
routing) and from there weights at X45 to X74 (3.7 to 4.3 ns), the path of
candidate 4's displaced seed 1. The placer's estimates around the lock were
86 to 94 MHz (prompt) and 72 to 81 MHz (displaced), against 98 to 111 and 92
to 100 MHz in run Y without it. Candidate 5 is not committed: the displaced
image does not meet `engine_clk` around it. The `token` fan-out to the weight
enables of both DSP rows is engine logic, so a copy of it per row would not
change the shell or its lock; it was not made.

## Run AA, commit 4d4b793: regions on, the source of lock candidate 6

Four seeds of commit 4d4b793 were placed and routed with `make pnr-seeds
LOGIC_REGIONS=1 PNR_EXTRA=--timing-allow-fail`, displaced seeds 1 and 3
(the two that met every clock in run Y) and prompt seeds 3 and 4, without a
lock, on a new machine with an empty build folder. For their first half
hour two netlist simulations and coverage ran beside them (load about 11).
Every check of `make pnr` passed on all four.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| displaced | 1 | 121.73 | 146.46 | 173.07 | 162.81 | 188.18 | 98.77 | 0.263 | 1,340 |
| displaced | 3 | 120.29 | 144.86 | 172.50 | 150.33 | 162.58 | 99.65 | 0.263 | 1,310 |
| prompt | 3 | 130.87 | 153.12 | 186.85 | 165.48 | 188.64 | 101.39 | 0.317 | 1,434 |
| prompt | 4 | 136.89 | 142.27 | 179.40 | 169.87 | 190.51 | 98.91 | 0.317 | 2,470 |

The prompt seeds repeat run Y to the hundredth of a MHz; the displaced seeds
come within 1.4 MHz of it (commit b7d5e49 changed the far-cell pull in
between). The placer's estimates of `engine_clk` were 92 to 111 MHz. In the
displaced seeds 23,000 of the 33,478 shell cells sit in rows 0 to 39 and
1,550 to 1,560 in rows 50 to 89 (the output link's strip and the I/O
registers).

## Release run AB, commit 55d813c with lock candidate 6

Commit 55d813c gives each hidden neuron and the output layer its own copy of
the network's write and clear tokens (the path that failed every displaced
seed of run Z). The shell of displaced seed 1 of run AA (33,478 cells) was
written as lock candidate 6 and committed on a branch on top of it, and
`make release` ran from a clean clone, beside two eleven-triplet seeds
around the same lock (ten place-and-route runs, load 10 to 11). The release summary failed,
because no displaced seed passed. The lock
loader bound all 33,478 cells in every seed, and the lock check passed on
the three seeds that met their clocks (every locked cell at its BEL, 592
carry feed-in cells in place): commit b7d5e49 holds. Prompt seed 4 took
3,466 s to route.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 119.29 FAIL | 141.04 | 171.17 | 167.45 | 178.99 | 99.78 | - | 1,639 | fail |
| prompt | 2 (committed) | 123.18 | 135.15 | 179.12 | 154.46 | 178.51 | 94.98 | 0.317 | 1,533 | pass |
| prompt | 3 | 128.17 | 142.39 | 179.15 | 168.10 | 178.48 | 98.41 | 0.317 | 1,662 | pass |
| prompt | 4 | 123.53 | 140.29 | 172.32 | 156.35 | 173.82 | 95.42 | 0.317 | 3,466 | pass |
| displaced | 1 | 118.11 FAIL | 139.04 | 176.30 | 163.40 | 179.79 | 96.45 | - | 1,325 | fail |
| displaced | 2 (committed) | 96.97 FAIL | 145.29 | 177.87 | 161.73 | 187.09 | 97.77 | - | 1,244 | fail |
| displaced | 3 | 98.09 FAIL | 140.43 | 177.40 | 161.73 | 187.41 | 97.58 | - | 1,429 | fail |
| displaced | 4 | 104.00 FAIL | 140.83 | 166.83 | 161.68 | 182.22 | 96.23 | - | 1,308 | fail |

The eleven-triplet seeds are given under run AC below.

The token copies removed run Z's path. Every displaced seed, and both
eleven-triplet seeds, now missed on the network's other register paths: the
read-back `read_value` and `read_row` (1.0 to 5.2 ns late) and the write
selects `select_w1` and `select_w2`, each reached from `request_row` or
`row_column[0]` through two to three LUTs spread over X2 to X116 and Y3 to
Y67. The synthesized netlist showed the cause: the per-row request copies of
commit 76db689 had never existed. `row_row[0]` and `request_row` were one
register, `write_kind[0]` shared flip-flops with `request_second`, and no
`row_column[1]` or `row_value[1]` flip-flop was left, because the keep
attribute on an `always_ff` block does not hold apart elements of an array
declared outside the generate block (the engine's hit fan-out already
declares its copies inside each block for this reason). In the
eleven-triplet seeds the 112 bias flip-flops `b1`, loaded from that one
request register, sat at Y48 to Y89, and the bias addition into
`activation` was 2.4 to 2.7 ns late. Below the network paths the endpoint
lists show the feature subtraction into the input copies (up to 0.47 ns
late), the bias addition, the triplets' `inside_q` and `same_sign_q` (0.4
ns, and 0.6 to 1.5 ns with eleven triplets) and `u_refsel.lane_code` (0.2
ns, 1.0 ns with eleven triplets). Prompt seed 1 missed on a shell path, the
playback's read request (`count_copy` to `accept`, `read_pending`, the
strobe copy and the read address of word 2 into its block RAM, nine LUTs),
which the lock holds in place and which met on seeds 2 and 3. The placer's
estimates of `engine_clk` were 86 to 94 MHz (prompt) and 63 to 74 MHz
(displaced) around the lock, against 92 to 111 MHz in run AA without it.

Commit 9a36f65 declares one request copy for each hidden neuron and the
output layer inside its own block, decodes each group's selects and loads
its weights and bias from that copy, and adds a per-row stage to the
read-back, which ends three cycles before the answer.

## Release run AC, commit 9a36f65 with lock candidate 6

Commit 9a36f65 with candidate 6 added (branch commit abd945d, not on the
main line) was built with `make release` from a clean clone, beside two and
then four eleven-triplet seeds around the same lock and two displaced seeds
of run AD (ten to twelve place-and-route runs, load 10 to 12). The prompt
netlist is that of run AB (the network is not in it), and its seeds repeat
run AB's figures. The release summary passed: the committed seed 2 and two
other seeds of each image met every clock, hold and every check, the lock
check found all 33,478 locked cells at their BEL on every passing seed, and
both bitstreams packed. The branch is not kept: nextpnr repeats a seed's
placement from the same netlist and flags, so the candidate is written
again with `make pnr IMAGE=displaced SEED=1 LOGIC_REGIONS=1` on commit
4d4b793 and `make shell-lock IMAGE=displaced SEED=1`.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 119.29 FAIL | 141.04 | 171.17 | 167.45 | 178.99 | 99.78 | - | 1,708 | fail |
| prompt | 2 (committed) | 123.18 | 135.15 | 179.12 | 154.46 | 178.51 | 94.98 | 0.317 | 1,680 | pass |
| prompt | 3 | 128.17 | 142.39 | 179.15 | 168.10 | 178.48 | 98.41 | 0.317 | 1,833 | pass |
| prompt | 4 | 123.53 | 140.29 | 172.32 | 156.35 | 173.82 | 95.42 | 0.317 | 3,915 | pass |
| displaced | 1 | 120.02 | 148.37 | 184.06 | 167.70 | 173.82 | 98.05 | 0.317 | 1,318 | pass |
| displaced | 2 (committed) | 120.66 | 142.59 | 184.06 | 161.71 | 175.81 | 97.14 | 0.317 | 1,436 | pass |
| displaced | 3 | 109.67 FAIL | 151.45 | 177.68 | 166.36 | 176.12 | 98.24 | - | 1,323 | fail |
| displaced | 4 | 116.44 FAIL | 140.53 | 184.06 | 164.02 | 184.74 | 97.30 | - | 1,453 | fail |

Utilization after packing: prompt 51,208 TRELLIS_COMB and 53,403
TRELLIS_FF (61 % and 63 % of the device), displaced 56,239 and 57,013 (67 %
and 68 %), 98 MULT18X18D, 148 DP16KD. The network's copies add 262
flip-flops to the displaced image against commit 4d4b793; `make
utilization` was not run again. The placement pictures of the two committed
seeds are `pnr-release-abd945d-prompt-seed2.png` and
`pnr-release-abd945d-displaced-seed2.png`.

The placer's estimates of displaced `engine_clk` rose from 63 to 74 MHz in
run AB to 61 to 85 MHz. Displaced seeds 3 and 4 miss on one path of the
network's read-back, from the request copy of neuron 3 (`copy_column` at
X67, Y17 to 21) through a decode LUT beside the neuron's weights (X112 to
115, Y6 to 7) to a `read_row` flip-flop that the placer put at X70, Y66,
among the triplets (4.6 to 4.9 ns of routing on the last hop). Its loads
are the row stage next to the network, so nothing pulls it there but the
spreading of the network's cells around the locked shell: 23,000 shell
cells sit in rows 0 to 39, the rows of the two DSP rows of the network.
The other near paths are the input copies' feature subtraction, the bias
addition into `activation` and the triplets' `inside_q` (0.0 to 0.3 ns
of slack).

Prompt seed 1 misses on the playback read request (shell logic, held by the
lock) as in run AB.

### Eleven triplets around candidate 6

`make pnr IMAGE=displaced TRIPLETS=11 PNR_EXTRA=--timing-allow-fail` ran
around the same lock, on commit 55d813c (seeds 1 and 2, beside run AB) and
on commit 9a36f65 (seeds 1 to 4, beside run AC). The lock loader bound every
locked cell in each. No seed met `engine_clk`; the three that finished routing held hold and
every other clock:

| Commit | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 55d813c | 1 | 85.51 FAIL | 140.57 | 173.19 | 163.48 | 181.82 | 97.62 | 2,631 |
| 55d813c | 2 | 73.70 FAIL | 143.12 | 167.90 | 153.49 | 181.72 | 93.98 | 2,928 |
| 9a36f65 | 1 | 82.66 FAIL | 139.30 | 177.90 | 166.28 | 184.74 | 96.93 | 3,221 |
| 9a36f65 | 2 | 93.76 FAIL | 146.37 | 174.28 | 163.67 | 193.80 | 95.76 | 4,496 |
| 9a36f65 | 3, 4 | stopped after 1,830 and 1,940 s of routing, once seed 1 had shown the spread | | | | | | |

The eleven-triplet image fills 59,311 TRELLIS_COMB and 60,247 TRELLIS_FF
(70 % and 72 %). Its worst paths on commit 9a36f65 seed 1 are again the
network's read-back (`read_half`, 3.8 ns late, through LUTs at X48 to X93
and Y9 to Y63), and below it engine paths that met in the ten-triplet
images: the triplets' `inside_q`, `same_sign_q` and `offset_q` (0.8 to 1.6
ns late), the bias addition (1.5 ns) and `u_refsel.lane_code` and
`lane_valid` (1.0 to 1.4 ns). The placer's estimates of seeds 1 and 2 were 73 and 69
MHz. Without a lock the eleven-triplet image reached 118.29 MHz on commit
64eacf6. Candidate 6 leaves the eleventh triplet too little room near its
loads, so it is not committed: the ten-triplet images meet every clock
around it, the eleven-triplet trial does not.

## Run AD, commit 9a36f65: regions on, without a lock

Displaced seeds 1 and 3 of commit 9a36f65 were placed and routed with the
regions on and no lock, beside run AC. Both met every clock and passed every
check of `make pnr`:

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| displaced | 1 | 120.12 | 132.73 | 176.80 | 170.44 | 187.90 | 95.01 | 0.263 | 1,324 |
| displaced | 3 | 121.45 | 139.04 | 164.91 | 168.58 | 155.52 | 100.67 | 0.317 | 1,350 |

Their shells are further lock candidates of the same kind as candidate 6
(the shell compact in rows 0 to 39); neither was tried.

## Release run AE, commit 9a36f65: the main line without a lock

`make release` ran from a clean clone of commit 9a36f65 (no lock, regions
off, the default flow), beside two eleven-triplet seeds of the same commit,
and for its first eleven minutes CI and then the displaced netlist smoke
test (load 10 to 13). The release summary passed, both bitstreams packed,
and seven of the eight seeds met every clock, hold and every check:

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 122.93 | 139.37 | 176.03 | 174.64 | 168.98 | 107.50 | 0.317 | 994 | pass |
| prompt | 2 (committed) | 128.07 | 147.23 | 174.34 | 170.68 | 180.86 | 103.39 | 0.317 | 1,106 | pass |
| prompt | 3 | 129.25 | 140.85 | 185.22 | 168.46 | 187.20 | 101.65 | 0.317 | 1,336 | pass |
| prompt | 4 | 130.28 | 130.57 | 166.33 | 159.31 | 161.32 | 96.98 | 0.317 | 1,120 | pass |
| displaced | 1 | 124.80 | 129.48 | 163.27 | 165.81 | 156.74 | 98.60 | 0.317 | 1,265 | pass |
| displaced | 2 (committed) | 124.75 | 129.62 | 162.36 | 166.31 | 181.75 | 97.03 | 0.317 | 1,241 | pass |
| displaced | 3 | 121.54 | 142.15 | 175.44 | 166.00 | 179.89 | 101.13 | 0.317 | 1,290 | pass |
| displaced | 4 | 117.77 FAIL | 136.05 | 168.55 | 181.00 | 176.68 | 103.62 | - | 1,215 | fail |

Every seed routed in 994 to 1,336 s, against 1,580 to 2,220 s in run U.
Utilization after packing is that of run AC. The placer's estimates of
`engine_clk` were 99 to 109 MHz (prompt) and 90 to 108 MHz (displaced).
Displaced seed 4 misses by 0.16 ns on the network's feature subtraction,
from the sorter's `out_serial` at X55, Y45 through the shared subtraction
beside input copy 0 (X37, Y26 to 27), and by 0.03 to 0.08 ns on the
triplets' `same_sign_q` and `inside_q`. Without a lock the shell spreads
again: 3,700 to 3,800 of its cells sit in rows 40 to 89 of every displaced
seed. The placement pictures of the committed seeds are
`pnr-release-9a36f65-prompt-seed2.png` and
`pnr-release-9a36f65-displaced-seed2.png`.

## Eleven triplets without a lock, commit 9a36f65

`make pnr IMAGE=displaced TRIPLETS=11 PNR_EXTRA=--timing-allow-fail` ran on
seeds 1 and 2 of commit 9a36f65 with no lock and the regions off, beside
release run AE. Both routed (2,330 and 2,439 s) and met hold (0.317 ns) and
every clock but `engine_clk`, which they missed by 0.37 and 0.09 ns:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 114.94 FAIL | 139.94 | 179.12 | 173.49 | 188.04 | 92.76 | 0.317 | 2,330 |
| 2 | 118.75 FAIL | 137.78 | 177.49 | 162.89 | 164.18 | 95.63 | 0.317 | 2,439 |

Seed 1 misses on the engine shell's access decode, `request_addr` through
four LUTs of `local_access` into `local_write_q` (shell logic, 8.70 ns), and
seed 2 on the network's read-back into `read_half` (8.42 ns); the triplets'
`inside_q` and `same_sign_q` follow within 0.3 ns. The placer's estimates
were 102.61 and 85.06 MHz. In both seeds 8,800 shell cells sit in rows 0
to 9 and 2,700 to 2,800 in rows 40 to 89. These are the best eleven-triplet
figures so far (118.29 MHz on commit 64eacf6). The shell of seed 2, whose
shell paths all met, is the next lock candidate: a shell placed beside
eleven triplets leaves them their room by construction, where candidate 6,
placed beside ten, did not. It was not tried.

## What was not run

The shells of displaced seeds 1 and 3 of run AD and of eleven-triplet seed 2
of commit 9a36f65 were not tried as locks. The input copies' feature
subtraction is still shared by the four copies, because synthesis merges the
copies; keeping a module apart with the SystemVerilog frontend's
`--best-effort-hierarchy` option was tried on a small design only. Why the
eleven-triplet image stalls in the legaliser with the regions on, and why a
locked shell spreads the engine, were not found. No region constrains
engine logic. `make utilization` and coverage were not run on commit
9a36f65.

## Release run AF, commit 9a36f65 with lock candidate 7

Lock candidate 7 is the shell of eleven-triplet seed 2 of commit 9a36f65
without a lock (the run above), written with `python3
scripts/shell_lock.py write --netlist
build/pnr/displaced11/seed2/routed.json --out constraints/shell_lock.txt`
(33,478 shell cells, 594 cells named by the packer left out) and committed
on a trial branch on top of commit 5d7aaed (branch commit a1ce8ed, not on the
main line). `make release` ran from a clean clone of it, beside three
eleven-triplet seeds around the same lock (load 11). The lock loader bound
all 33,478 locked cells on every seed, and the lock check passed on both
seeds that met their clocks. The release summary failed: only the
committed seed 2 of the prompt image and seed 3 of the displaced image met
every clock.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 117.22 FAIL | 138.50 | 177.34 | 164.64 | 157.48 | 94.42 | - | 721 | fail |
| prompt | 2 (committed) | 121.29 | 141.44 | 181.36 | 169.15 | 175.93 | 95.47 | 0.317 | 797 | pass |
| prompt | 3 | 115.10 FAIL | 134.95 | 168.89 | 176.06 | 170.56 | 94.08 | - | 790 | fail |
| prompt | 4 | 113.73 FAIL | 137.91 | 174.31 | 163.27 | 171.23 | 95.20 | - | 756 | fail |
| displaced | 1 | 114.74 FAIL | 136.22 | 173.19 | 171.79 | 172.06 | 95.72 | - | 1,061 | fail |
| displaced | 2 (committed) | 118.02 FAIL | 135.37 | 177.65 | 162.89 | 171.20 | 93.09 | - | 970 | fail |
| displaced | 3 | 124.78 | 136.09 | 177.49 | 165.86 | 175.75 | 94.36 | 0.317 | 969 | pass |
| displaced | 4 | 118.09 FAIL | 136.07 | 168.44 | 166.61 | 167.25 | 94.67 | - | 1,113 | fail |

Every seed routed in 721 to 1,113 s, the fastest of any release run. The
late endpoints (`scripts/pnr_endpoints.py` on each failing seed):

| Image | Seed | Worst endpoint | Slack (ns) | Next |
| --- | --- | --- | --- | --- |
| prompt | 1 | `playback.g_word[].memory.0.0_DOA0` | -0.10 | triplet `best`, +0.09 |
| prompt | 3 | `playback.g_word[].memory.0.0_DOA0` | -0.35 | triplet `best`, +0.08 |
| prompt | 4 | `playback.g_word[].memory.0.0_DOA0` | -0.27 | triplet `best`, -0.17 |
| displaced | 1 | network `g_input_copy[].copy` | -0.38 | `playback.g_word[].memory.0.0_DOA0`, -0.14 |
| displaced | 2 | `playback.g_word[].memory.0.0_DOA0` | -0.14 | network `g_input_copy[].copy`, +0.02 |
| displaced | 4 | network `g_input_copy[].copy` | -0.14 | `playback.g_word[].memory.0.0_DOA0`, +0.05 |

The playback path is shell logic, held by the lock: from the slot copy
`engine_shell.count_copy` through eight LUTs (the playback's `read_pending`
and a word's `strobe_copy` and `address` logic, the RAM's port B address) to
a flip-flop named after the RAM's output `DOA0`. The yosys log of the
playback alone shows the cause: the unpacked array `read_words` of the
twelve RAM outputs, read with a variable index for the read-back, was made a
memory of its own ("FF found, but with a mux select that doesn't seem to
correspond to transparency logic"), so each block RAM lost its output
register, took its read address before the `address` register, and got
read-first collision logic (`emulate_transparency`) behind it. The same
path was the prompt seed 1 miss around candidate 6 (runs AB and AC) and
the worst path of the eleven-triplet image of commit 64eacf6 without a lock.
Commit 3508ffa gathers the RAM outputs in a packed vector and lands every
memory write at the edge that ends slot 2, when no RAM samples an address
whose word is used, so that the RAMs can be built without collision logic
(`no_rw_check`); the playback alone then maps to 679 LUTs and 871
flip-flops against 1,296 and 1,298. A simulation assertion checks that no
write lands with a used read. `make top-playback` passed on commit 3508ffa,
and failed on the assertion (crossing about 10,000) with the write moved to
slot 0. The triplets' `best` (prompt seed 4) and the network's feature
subtraction (displaced seeds 1 and 4) are engine paths. Because a change of
shell logic changes the shell's cell names, candidate 7 cannot be carried to
commit 3508ffa and is not committed.

### Eleven triplets around candidate 7

`make pnr IMAGE=displaced TRIPLETS=11 PNR_EXTRA=--timing-allow-fail` ran on
seeds 1 to 3 of the same branch commit, beside release run AF. The lock
loader bound every locked cell and all 33,478 were at their BEL after
routing on every seed. Every seed met hold (0.317 ns) and every clock but
`engine_clk`:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Worst endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 110.02 FAIL | 140.45 | 179.50 | 170.10 | 172.12 | 94.30 | 0.317 | 2,518 | network `activation` -0.76, playback `DOA0` -0.48 |
| 2 | 119.53 FAIL | 138.73 | 175.65 | 167.70 | 164.39 | 93.13 | 0.317 | 2,625 | network `read_row`, 8.37 ns |
| 3 | 114.81 FAIL | 139.14 | 177.49 | 171.50 | 170.50 | 95.77 | 0.317 | 3,365 | network `activation` -0.38 |

These are the best eleven-triplet figures around a lock (73.70 to 93.76 MHz
around candidate 6). The network's paths are engine paths: on seed 3 a bias
register `b1` sat at X34, Y77, among the triplets, 5.60 ns of routing from
its addition at X95, Y12, pulled there by its other load, the read-back's
`read_row`; on seed 2 a decode of the request copy `copy_column` (X71,
Y26) drove the reset of a `read_row` flip-flop at X77, Y60 through a LUT at
X22, Y13 (3.02 and 4.49 ns of routing). Commits 5454024 and ece29bc
register the read-back's word selects and a copy of the biases beside the
read-back's first stage, so that neither a decode nor a bias register
reaches the answer's side of the die in one cycle.

## Eleven triplets on commit 3508ffa, without a lock

Seeds 1 to 4 of the eleven-triplet image of commit 3508ffa (the playback
fix) were placed and routed without a lock as the source of the next
candidate. Seeds 2 and 3 routed (2,337 and 2,361 s): 114.48 and 110.96 MHz
on `engine_clk`, every other clock met. Both miss on a new playback path,
the memory read-back into `playback.reg_rdata` (-0.40 and -0.68 ns): with
its output register back, a block RAM's data leave it 4.26 ns after the
clock (nextpnr's figure for DP16KD without its output register), and the
word select then crossed the die to `reg_rdata`. The unpacked array had
hidden this behind its own registers. Commit debdbae reads the word back
from the stub register behind the RAMs in the next slot 0, when the engine
does not take the stubs. `make top-playback` passed on it and failed when
the read was taken a slot early (the USB answer of the read-back word was
00, expected d7). Seeds 1 and 4 were stopped in routing, since a change of
shell logic makes the shell of commit 3508ffa no candidate.

## Release run AG, commit ece29bc without a lock

Commits 3508ffa to ece29bc change the playback (RAM output registers
kept, memory writes at the end of slot 2, read-back from the stub
register), the network's read-back (selects and biases through the first
stage) and the network's inputs (a copy of the sorter's serial output and
a feature subtraction for each group of input registers). The copy check
now requires the four serial copies; it failed on the synthesized netlist
of commit 3508ffa, which has none, and passed on that of commit ece29bc. In
synthesis the network grows by 216 CCU2C and 648 LUT4 and the playback
shrinks by about 600 LUT4 and 330 flip-flops.

`make release` ran from a clean clone of commit ece29bc (no lock, regions
off), beside four eleven-triplet seeds of the same commit (load 12). Every
seed routed in 694 to 903 s. All four prompt seeds met every clock, hold and
every check; no displaced seed did, so the release failed:

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 120.51 | 142.57 | 176.12 | 168.32 | 186.67 | 106.38 | 0.317 | 714 | pass |
| prompt | 2 (committed) | 120.13 | 145.29 | 197.32 | 172.35 | 187.93 | 107.35 | 0.317 | 737 | pass |
| prompt | 3 | 128.58 | 143.49 | 187.90 | 165.59 | 170.42 | 109.00 | 0.317 | 694 | pass |
| prompt | 4 | 131.65 | 134.14 | 188.61 | 163.40 | 178.89 | 106.12 | 0.317 | 891 | pass |
| displaced | 1 | 113.05 FAIL | 124.89 FAIL | 174.61 | 183.35 | 164.34 | 111.38 | - | 903 | fail |
| displaced | 2 (committed) | 123.79 | 124.49 FAIL | 178.54 | 187.34 | 186.53 | 112.26 | - | 758 | fail |
| displaced | 3 | 107.61 FAIL | 124.78 FAIL | 177.78 | 174.00 | 172.98 | 113.99 | - | 767 | fail |
| displaced | 4 | 120.80 | 133.62 | 170.30 | 128.44 FAIL | 182.12 | 111.97 | - | 848 | fail |

The displaced misses are shell paths placed afresh in every unlocked seed:
on `osc_clk` the monitor's `since_record`, the reader's `queue_filled` (0.01
to 0.03 ns), on `engine_clk` the link check's `crc_error` and `check_mask`
into the check's `stubs` (X20, Y23 to X73, Y27 and back to X16, Y12, 0.23 to
0.67 ns), on the right word clock the eye scan's `step` (0.36 ns), and the
network's `read_half` (0.30 ns, seed 1) and the playback's settings decode
`setting_err` (0.15 ns, seed 1). No network input copy and no playback
memory path is late on any seed. This is the case for the lock: each of these
paths met in the eleven-triplet seeds below, where the shell sat elsewhere.

## Eleven triplets on commit ece29bc, without a lock

Seeds 1 to 4, beside release run AG. All four routed (1,539 to 1,893 s)
and met hold (0.317 ns) and every clock but `engine_clk`:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Late endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 113.97 FAIL | 129.53 | 176.74 | 168.89 | 155.55 | 100.43 | 0.317 | 1,687 | network `activation` -0.44 only |
| 2 | 98.47 FAIL | 132.10 | 167.00 | 161.84 | 187.58 | 107.45 | 0.317 | 1,893 | network `read_half` -1.82, `activation`, triplets, playback settings, bus crossing |
| 3 | 119.16 FAIL | 125.11 | 167.03 | 161.79 | 157.01 | 104.53 | 0.317 | 1,539 | network `activation` -0.06 only |
| 4 | 108.23 FAIL | 128.29 | 164.58 | 162.44 | 162.10 | 108.10 | 0.317 | 1,715 | network `activation` -0.91 only |

The bias stage of the read-back did not keep the bias registers beside the
addition: on seeds 1 and 4 a `b1` flip-flop sat at Y74 to Y75, 5.28 and
6.01 ns of routing from it. Its other side, the writes from the request
copies, pulls it as well. Commit 1c6d523 adds each bias through a register
of its own beside the addition (`bias_q`) and writes the bias one step
earlier in the token chain, so that a crossing sees the new bias at the
same edge as before; the unit testbench passed, and failed with 12
mismatches when the bias was written at the old step. Seed 1, whose only
late endpoints are the bias additions and whose shell clocks have the most
margin (`osc_clk` 129.53 MHz), is lock candidate 8.

## Release run AH, commit 1c6d523 with lock candidate 8: the lock

Lock candidate 8 is the shell of eleven-triplet seed 1 of commit ece29bc
(the run above), written with `python3 scripts/shell_lock.py write
--netlist build/pnr/displaced11/seed1/routed.json --out
constraints/shell_lock.txt`: 32,433 shell cells, 594 cells named by the
packer left out. Commit 1c6d523 changes only engine logic after ece29bc, so
every locked cell is present in its images. The candidate was committed on
a trial branch on top of commit 1c6d523 (branch commit eda9300) and `make
release` ran from a clean clone of it, beside three eleven-triplet seeds
around the same lock (load 11). The release summary passed: all four prompt
seeds and displaced seeds 2 (committed) and 3 met every clock, hold and
every check, the lock check found all 32,433 locked cells and all 592
carry feed-in cells in place on every passing seed, and both bitstreams
packed.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 129.02 | 127.93 | 176.74 | 168.89 | 171.44 | 107.33 | 0.317 | 769 | pass |
| prompt | 2 (committed) | 128.01 | 130.29 | 176.83 | 170.71 | 181.65 | 101.87 | 0.317 | 817 | pass |
| prompt | 3 | 129.15 | 128.06 | 176.74 | 167.64 | 173.07 | 106.63 | 0.263 | 817 | pass |
| prompt | 4 | 129.85 | 126.89 | 177.30 | 168.21 | 180.80 | 105.80 | 0.317 | 808 | pass |
| displaced | 1 | 112.99 FAIL | 133.30 | 176.74 | 168.95 | 178.32 | 105.44 | - | 1,215 | fail |
| displaced | 2 (committed) | 125.94 | 127.96 | 176.83 | 168.83 | 164.45 | 105.41 | 0.317 | 1,290 | pass |
| displaced | 3 | 127.60 | 130.65 | 177.30 | 163.19 | 166.64 | 103.97 | 0.263 | 1,172 | pass |
| displaced | 4 | 119.83 FAIL | 130.45 | 176.74 | 168.89 | 171.32 | 104.69 | - | 1,280 | fail |

Every seed routed in 769 to 1,290 s. The placer's estimates of
`engine_clk` were 91.54 to 95.39 MHz (prompt) and 61.03 to 95.39 MHz
(displaced). Displaced seed 1 misses by 0.52 ns on the network's read-back
into `read_half` (the read copy `copy_neuron` at X58, Y24 through the row
select), and seed 4 by 0.01 ns on the reference selection's `lane_code`,
with `read_half` next at +0.06 ns. Both are engine paths; no shell path is
late on any seed. The placement pictures of the committed seeds are
`pnr-release-eda9300-prompt-seed2.png` and
`pnr-release-eda9300-displaced-seed2.png`.

### Eleven triplets around candidate 8

`make pnr IMAGE=displaced TRIPLETS=11 PNR_EXTRA=--timing-allow-fail` ran on
seeds 1 to 3 of the same branch commit, beside release run AH. The lock
loader bound every locked cell, and every locked cell was at its BEL after
routing on every seed. Seed 1 met every clock and passed every check of
`make pnr` (hold, crossings, crossing sites, register copies, multiplier
constants, lock):

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Late endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 120.29 | 132.96 | 176.74 | 173.70 | 171.61 | 107.74 | 0.263 | 3,089 | none; triplets' `inside_q` +0.02 ns |
| 2 | 109.57 FAIL | 130.28 | 176.74 | 172.56 | 169.69 | 106.32 | 0.317 | 2,757 | network `w1` -0.79, triplets' `inside_q`, `same_sign_q` -0.76, -0.62 |
| 3 | 116.70 FAIL | 133.07 | 174.22 | 165.56 | 172.53 | 107.14 | 0.263 | 2,767 | triplets' `same_sign_q`, `inside_q` -0.24, -0.15; playback `setting_err` -0.19 |

The placer's estimates were 81.35, 66.03 and 78.57 MHz. This is the first
eleven-triplet image to meet every clock, and the first with the shell
held. All three images meet every clock around candidate 8 (the
eleven-triplet trial on one seed of three), so it is committed as
`constraints/shell_lock.txt` in commit 74e18eb, byte for byte the file of
branch commit eda9300. Every later build of either image places each shell
cell at its BEL, and `make pnr` fails if one is not. The RTL, the flow and
the lock of the main line at that commit are those of release run AH; only
records differ.

The lock holds the playback's settings decode (`setting_err`), which missed
by 0.19 ns on eleven-triplet seed 3 and met on every other seed around the
lock: its routing, not its placement, differs from seed to seed.

## Repeatable routing

A `make release` from a clean clone of commit ea3cdef, whose RTL, flow and
lock are those of run AH, gave the prompt figures of run AH to the last digit
but not the displaced ones: `engine_clk` 114.67, 123.95, 127.60 and 119.25
MHz on seeds 1 to 4 against 112.99, 125.94, 127.60 and 119.83 MHz, and seed
2 also differed in `osc_clk`, a word clock and `usb_clk`. The placer's
estimates after placement were those of run AH.

Two runs of displaced seed 2 were then started side by side from the
synthesized netlist of run AH (sha256 08188b45...), with one extra pre-route
script after the others that printed a digest of every cell's BEL, strength,
parameters and connections. A fresh synthesis of commit da35882 gave the same
netlist, byte for byte.

| Figure | Run AH | Run A | Run B |
| --- | --- | --- | --- |
| checksum after packing | 0x76e35249 | 0x76e35249 | 0x76e35249 |
| checksum after placement | 0x2b3b6b82 | 0x2b3b6b82 | 0x2b3b6b82 |
| digest before routing | not taken | 73e9c1f335133fcc | 73e9c1f335133fcc |
| arcs re-routed with rip-up after 2,000 | 180 | 172 | 167 |
| checksum after routing | 0x28910c9b | 0x3a1bc596 | 0x02ce1766 |
| `engine_clk` (MHz) | 125.94 | 125.31 | 127.60 |
| `osc_clk` (MHz) | 127.96 | 129.22 | 130.02 |
| `out_word_clk` (MHz) | 164.45 | 170.44 | 167.39 |

The state before routing was the same in both runs, and the router's
progress parted within its first 2,000 arcs. nextpnr's router is single
threaded here, so the divergence comes from memory that nextpnr reads before
writing. On the small multiplier design of `make local-constants-selftest`,
valgrind (memcheck, origins tracked) finds 22 reads of uninitialised heap
memory from 4 places with `flow/local_constants.py` and none without it:

    Conditional jump or move depends on uninitialised value(s)
    ...
    Uninitialised value was created by a heap allocation
       at operator new(unsigned long)
       ... (the createCell call of the script)

Two of the places are in the script's `bindBel` calls and two in the step
that follows the pre-route scripts. The new constant drivers are created from
Python, and nextpnr fills in the fields that its ECP5 code keeps beside a cell
only when it packs or starts to route, after the script has bound them. The
prompt image has no multipliers, creates no cell, and repeats exactly. A
reload of a placed netlist (`--no-pack --no-place`) shows the two binding
reads too, but no read in the route step.

nextpnr cannot be changed here, so the Makefile now runs it with
`GLIBC_TUNABLES=glibc.malloc.perturb=255`, which has malloc clear every block
that it hands out. The unset fields then read as zero, which is what nextpnr
sets for a plain LUT with no wide-function or RAM use. Two more runs of the
same netlist and seed, side by side, with the tunable:

| Figure | Run C | Run D |
| --- | --- | --- |
| checksum after packing | 0x76e35249 | 0x76e35249 |
| checksum after placement | 0x2b3b6b82 | 0x2b3b6b82 |
| digest before routing | 73e9c1f335133fcc | 73e9c1f335133fcc |
| checksum after routing | 0x4d08f3e6 | 0x4d08f3e6 |
| configuration sha256 | c22e165cb4d95e6c | c22e165cb4d95e6c |
| `engine_clk`, `osc_clk`, `out_word_clk` (MHz) | 123.33, 127.91, 179.53 | 123.33, 127.91, 179.53 |
| router iterations, time | 536,814, 1,286 s | 536,814, 1,296 s |

`scripts/pnr_repeat.py` compares the three checksums and the configuration of
two runs, and passed on runs C and D and failed on runs A and B (checksum
after routing and configuration). `make pnr-repeat` runs one seed twice and
applies it, and `make pnr-repeat-selftest` (CI) sees it fail on a changed
routed checksum and on a changed configuration. Placement never varied, so
the figures that varied are those of routing: across runs AH, A and B,
`engine_clk` of displaced seed 2 spread over 2.3 MHz and `osc_clk` over 2.1
MHz, and the clean-clone release above differed from run AH by up to 1.99
MHz on `engine_clk`. The tunable changes the routed result of every
displaced seed, so the figures of run AH are not those of the flow with it.

### More runs with the tunable, and the thread cache

Eight more runs of displaced seed 2 from the same netlist followed, all with
`malloc.perturb` at 255. nextpnr's checksums include its settings, so runs
with other flags start from other checksums even where the design is the
same.

| Runs | Flags | Checksums after packing, placement, routing | `engine_clk` (MHz) |
| --- | --- | --- | --- |
| C, D, release run AI seed 2, E1, E2 | those of the release | 0x76e35249, 0x2b3b6b82, 0x4d08f3e6 | 123.33 |
| first run of `make pnr-repeat`, E3, E4 | `--timing-allow-fail` (E3 and E4 also without address randomization) | 0x7086cb6f, 0x99b7ce93, 0x6a454671 | 123.05 |
| second run of `make pnr-repeat` | `--timing-allow-fail` | 0x7086cb6f, 0x99b7ce93, 0xb76b73ce | 128.40 |
| E5, E6 | `--threads 1 --timing-allow-fail` | 0x2ae0a6ec, 0xd019c588, 0x66f93c03 | 121.58 |

One run in nine still routed differently from its twins, from the same
placement, and it parted from them within the first 3,000 arcs. glibc's
thread cache hands a block that was just freed to the next request of its
size without clearing it, which a small C program shows: under
`malloc.perturb=255` a 600-byte block filled with 0xab, freed and requested
again still reads 0xab, and with `glibc.malloc.tcache_count=0` as well it
reads 0. The Makefile now sets both tunables, and `make pnr-repeat` runs both
copies with the flags of the release, without `--timing-allow-fail`.

## Release run AI, commit 2043173: release 1.0

`make release` from a clean clone of commit 2043173, with `build/` a new
empty folder, passed in 2,528 s beside the long runs and two more
place-and-route runs. The RTL is that of the committed lock (commit
da35882 changes only the pattern RAM's simulation model), the lock is
candidate 8, and nextpnr runs with malloc clearing its blocks. Both
synthesized netlists are byte for byte those of run AH (sha256 c9c0b4fc...
prompt, 08188b45... displaced).

    make release

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | out word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 129.02 | 127.93 | 176.74 | 168.89 | 171.44 | 107.33 | 0.317 | 629 | pass |
| prompt | 2 (committed) | 128.01 | 130.29 | 176.83 | 170.71 | 181.65 | 101.87 | 0.317 | 664 | pass |
| prompt | 3 | 129.15 | 128.06 | 176.74 | 167.64 | 173.07 | 106.63 | 0.263 | 634 | pass |
| prompt | 4 | 129.85 | 126.89 | 177.30 | 168.21 | 180.80 | 105.80 | 0.317 | 654 | pass |
| displaced | 1 | 114.67 FAIL | 134.19 | 176.74 | 161.13 | 176.06 | 107.42 | not run | 1,087 | fail |
| displaced | 2 (committed) | 123.33 | 127.91 | 176.83 | 168.89 | 179.53 | 106.97 | 0.317 | 1,116 | pass |
| displaced | 3 | 131.03 | 127.89 | 176.74 | 169.95 | 166.92 | 106.99 | 0.263 | 1,077 | pass |
| displaced | 4 | 115.78 FAIL | 133.32 | 176.74 | 165.62 | 175.69 | 102.92 | not run | 1,151 | fail |

Clocks are in MHz against 120 (`engine_clk`), 125 (`osc_clk`), 140.02 (word
clocks) and 60 MHz (`usb_clk`). The prompt figures are those of run AH to
the last digit. Displaced seed 2 gave the checksums and configuration of
runs C and D above (routed checksum 0x4d08f3e6). On every passing seed the
hold, crossing, crossing-site, copy, far-cell, multiplier-constant and lock
checks passed, every locked cell was at its BEL, and both committed seeds
packed. nextpnr stops a failing seed before the checks; `scripts/shell_lock.py
check` on the routed netlists of displaced seeds 1 and 4 afterwards found
every locked cell at its BEL too.

The late registers of the two failing seeds (`scripts/pnr_endpoints.py`):

| Seed | Register | Slack (ns) |
| --- | --- | --- |
| displaced 1 | network `read_half` (5 endpoints) | -0.39 |
| displaced 4 | playback `setting_write` | -0.30 |
| displaced 4 | playback `setting_err` | -0.17 |
| displaced 4 | network `read_half` | -0.01 |

The network read-back is the engine path of known issue 35. The playback's
settings decode is shell logic held by the lock; it met on every other seed,
and its cells are at their locked BELs on seed 4, so it missed on routing
beside the engine. The committed seeds are pictured in
`runs/pnr-release-2043173-prompt-seed2.png` and
`runs/pnr-release-2043173-displaced-seed2.png`.

## Release run AJ, commit 43bae95: release 1.0 with the thread cache off

`make release` from a clean clone of commit 43bae95, with `build/` a new
empty folder, passed in 3,129 s beside `make pnr-repeat` of displaced seed 2
and CI. The RTL, lock and netlists are those of run AI; nextpnr runs with
both `malloc.perturb=255` and `tcache_count=0`.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | out word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 129.02 | 127.93 | 176.74 | 168.89 | 171.44 | 107.33 | 0.317 | 975 | pass |
| prompt | 2 (committed) | 128.01 | 130.29 | 176.83 | 170.71 | 181.65 | 101.87 | 0.317 | 1,155 | pass |
| prompt | 3 | 129.15 | 128.06 | 176.74 | 167.64 | 173.07 | 106.63 | 0.263 | 1,055 | pass |
| prompt | 4 | 129.85 | 126.89 | 177.30 | 168.21 | 180.80 | 105.80 | 0.317 | 1,107 | pass |
| displaced | 1 | 114.94 FAIL | 127.71 | 176.74 | 167.76 | 167.42 | 107.63 | not run | 1,635 | fail |
| displaced | 2 (committed) | 121.05 | 130.53 | 176.74 | 168.72 | 161.81 | 106.48 | 0.317 | 1,728 | pass |
| displaced | 3 | 123.56 | 130.65 | 177.30 | 168.89 | 180.83 | 104.32 | 0.263 | 1,684 | pass |
| displaced | 4 | 119.92 FAIL | 130.65 | 175.44 | 168.66 | 173.28 | 106.84 | not run | 1,785 | fail |

The prompt seeds are those of runs AH and AI to the last digit, and their
router times are longer only because ten place-and-route runs and CI shared
the machine. The two runs of `make pnr-repeat IMAGE=displaced SEED=2` from
another clean clone of the same commit passed, and displaced seed 2 of this
run gave the same result in a third build folder:

| Figure | Repeat, first run | Repeat, second run | Run AJ, seed 2 |
| --- | --- | --- | --- |
| checksum after packing | 0x76e35249 | 0x76e35249 | 0x76e35249 |
| checksum after placement | 0x2b3b6b82 | 0x2b3b6b82 | 0x2b3b6b82 |
| checksum after routing | 0x65cc30a0 | 0x65cc30a0 | 0x65cc30a0 |
| configuration sha256 | 5a00f968716ca4e3 | 5a00f968716ca4e3 | 5a00f968716ca4e3 |
| `engine_clk`, `osc_clk`, `out_word_clk` (MHz) | 121.05, 130.53, 161.81 | the same | the same |

Every locked cell was at its BEL on every seed (`scripts/shell_lock.py
check` by hand on the routed netlists of the failing seeds 1 and 4, which
nextpnr stops before the checks). The late registers of the failing seeds:

| Seed | Register | Slack (ns) |
| --- | --- | --- |
| displaced 1 | network `read_half` (4 endpoints) | -0.37 |
| displaced 1 | playback `setting_err` | -0.03 |
| displaced 4 | network `read_half` | -0.01 |

Against run AI the displaced seeds moved by up to 7.5 MHz (seed 3, 131.03
to 123.56 MHz) with the placement unchanged, which is the spread that the
leftover memory of nextpnr's new cells gave before. The committed displaced
seed is pictured in `runs/pnr-release-43bae95-displaced-seed2.png`; the
prompt placement is that of `runs/pnr-release-2043173-prompt-seed2.png`.

## Release run AK: release 1.0 again from a clean clone

`make release` ran a second time from a new clean clone of commit 43bae95,
with a new empty build folder, beside five place-and-route runs of the
eleven-triplet images, and passed in 2,617 s. Every one of the eight seeds
gave the configuration of run AJ byte for byte, and every clock figure,
hold figure and check result of `scripts/release_summary.py` is that of run
AJ; only the router times differ (669 to 688 s for the prompt seeds, 1,115
to 1,253 s for the displaced seeds).

| Seed | Configuration sha256, runs AJ and AK | Checksum after routing |
| --- | --- | --- |
| prompt 1 | 7fc0155887a3ed16 | 0x7d71b95f |
| prompt 2 (committed) | 93079bec14e0d70a | 0xbd55a61f |
| prompt 3 | 93e40c1a89f6904e | 0x96e28d2d |
| prompt 4 | 5ab4d1bbb7572da6 | 0xa4755ceb |
| displaced 1 | 17c5c9374df949eb | 0xdb1aef48 |
| displaced 2 (committed) | 5a00f968716ca4e3 | 0x65cc30a0 |
| displaced 3 | 000b64f6d6458cdb | 0x56fdba48 |
| displaced 4 | 8946a9fe5cb68911 | 0xf6c49eec |

## Eleven triplets around candidate 8 with repeatable routing

Both eleven-triplet images were placed around the committed lock on commit
fbacbbe (the flow of release 1.0), seeds 1 to 3 each with
`make pnr-seeds TRIPLETS=11 SEEDS="1 2 3" PNR_EXTRA=--timing-allow-fail`,
beside release run AK. The eleventh triplet's RAMs hold no patterns yet.

| Image | Seed | `engine_clk` (MHz) | Router (s) | Late registers (slack, ns) |
| --- | --- | --- | --- | --- |
| displaced | 1 | 118.71 | 3,025 | triplets' `same_sign_q` (-0.09) and `inside_q` (-0.06), refsel `lane_valid` (-0.05) |
| displaced | 2 | 108.40 | 2,645 | network `w1` (-0.89), triplets' `inside_q` (-0.57) and `same_sign_q` (-0.45), playback `setting_write` (-0.18), refsel `lane_code` (-0.05) |
| displaced | 3 | 116.17 | 2,659 | triplets' `inside_q` (-0.27) and `same_sign_q` (-0.25), engine shell `local_write_q` (-0.09) |
| prompt | 1 to 3 | 89.56 to 92.59 after placement | stopped | not routed |

No displaced seed met `engine_clk`; with the earlier leftover memory seed 1
had met it at 120.29 MHz, so that pass was not a margin. The triplets'
`inside_q` and `same_sign_q` are late on every seed. The prompt image with
eleven triplets, placed around the lock for the first time, routed slowly:
after about 3,400 s each seed still had about 139,000 of its 253,600 arcs
to route, and the runs were stopped at the end of the session, so no
routed figure exists for it.

## A new shell lock for the start-up, MDIO and link-check changes

Commits 0ff2d13 to 4804a9f give the start-up state its configuration
values, lower MDC one edge later after the last bit of an MDIO frame and
widen the lane tag to `bx[11:4]`. They change shell logic, and ABC maps the
whole shell again, so most LUT and carry-cell names of candidate 8 now name
other logic or are gone. Every run below used the synthesized netlists of
commit 4804a9f, whose RTL is that of the main line since, with the flow of
release 1.0 and `--timing-allow-fail`.

### Candidate 9: candidate 8 loaded by name

Loading candidate 8 as it is bound 16,051 cells and left 7,341 absent and
3,962 clusters free. The restore script then stopped every run after
placement: `shell-lock-restore: 855 locked cells not put back, 25 displaced
cells without a slot`. Run without the restore script:

| Image, seed | `engine_clk` | `osc_clk` | Router (s) |
| --- | --- | --- | --- |
| displaced 1 | 126.33 | 125.13 | 1,375 |
| displaced 2 | 116.24 FAIL | 124.33 FAIL | 1,432 |
| displaced 3 | 97.63 FAIL | 128.29 | 1,448 |
| prompt 1 | 111.76 FAIL | 124.53 FAIL | 770 |
| prompt 2 | 110.02 FAIL | 124.64 FAIL | 829 |

Displaced seed 1 met every clock, with `monitor.pll_steady` at 0.01 ns:

    Net monitor.pll_pulse[2] (121,47) -> (93,13)
    Net monitor.pll_reset_TRELLIS_FF_Q_DI[1] (93,13) -> (92,37)
    Net monitor.pll_reset_TRELLIS_FF_Q_DI_LUT4_D_Z (92,37) -> (120,48)

The LUT at (93,13) serves PLL 2 in the new netlist, but its name was that of
a LUT beside PLL 0 in candidate 8, and the loader put it there. Its shell,
written as candidate 9 on a trial branch (commit 28455c9), went through
`make release` from a clean clone (release run AL): prompt seeds 1 to 4 reached `engine_clk`
117.00, 111.76, 125.63 and 114.97 MHz and `osc_clk` 127.15, 125.13, 122.03
and 124.53 MHz, with the triplets' `best` late by up to 0.33 ns and
`monitor.pll_steady` by up to 0.19 ns. No prompt seed met every clock, and
the displaced seeds were stopped while routing.

### Candidates 10 and 11: a seed made from candidate 8

`scripts/seed_lock.py` (commit 3a16bb8) takes from candidate 8 only the
flip-flops keyed by register bit and the RAM, I/O and clock cells, and puts
each LUT or carry cell on a flip-flop's DI beside that flip-flop's old place
(candidate 10: 19,430 cells bound). Given both synthesized netlists, commit
cee6fef also
puts each other LUT at the place of the old LUT that shares most of the
flip-flops on its inputs and outputs (candidate 11: 23,572 cells bound).
Both ran on displaced seeds 1 to 3 without the restore script.

| Seed | Candidate 10 `engine_clk` | Candidate 10 `osc_clk` | Candidate 11 placer estimates |
| --- | --- | --- | --- |
| 1 | 120.00 FAIL | 115.69 FAIL | `engine_clk` 49.80, word clocks 45.81 to 54.11, `osc_clk` 72.72 |
| 2 | 109.95 FAIL | 117.95 FAIL | `engine_clk` 48.45 |
| 3 | 121.46 | 114.40 FAIL | `engine_clk` 49.04 |

Around candidate 10 the readout reader missed `osc_clk` on every seed
(`queue_filled` -0.48 to -0.74 ns, `queue_word` -0.31 to -0.53 ns): the
reader's LUTs were free and its flip-flops held. The estimates of candidate
11 were far below those of any other placement, on every clock of the
shell, so its LUTs sat at the places of other logic; its runs were stopped
while routing.

### Candidate 12: the shell placed without a lock

Displaced seeds 1 to 4 of commit 4804a9f, placed with no lock:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) | Late or near `osc_clk` endpoints |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 128.70 | 120.93 FAIL | 184.30 | 200.68 | 186.29 | 100.48 | 1,527 | reader `queue_filled` -0.27, `flush_behind` -0.12 |
| 2 | 121.49 | 124.64 FAIL | 186.88 | 183.96 | 177.71 | 104.20 | 1,536 | reader `flush_behind` -0.02 |
| 3 | 120.60 | 129.67 | 164.66 | 191.09 | 173.55 | 98.40 | 1,496 | reader `queue_filled` +0.29 |
| 4 | 126.26 | 119.80 FAIL | 182.58 | 203.25 | 165.43 | 96.94 | 1,468 | reader `queue_word` -0.35, `queue_filled` -0.14 |

The late path runs from the MAC's `word_byte` (X38) through the reader's
pop and queue count to `queue_filled` (X82), seven LUTs and 6.61 ns of
routing on seed 1. Seed 3 met every clock, with 0.29 ns on that path, and
its shell is candidate 12, written with `make shell-lock IMAGE=displaced
SEED=3`.

### Release run AM, candidate 12

Candidate 12 was committed on a trial branch (commit 2524a67) and `make
release` ran from a clean clone of it. The lock loader bound all 32,720
locked cells on every seed. Prompt seeds 1 and 3 were stopped while routing,
once seeds 2 and 4 had failed, and their rows give the placer's estimates.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | stopped (estimate 76.22) | - | - | - | - | - | - | - | - |
| prompt | 2 (committed) | 105.98 FAIL | 129.72 | 158.35 | 190.33 | 177.43 | 100.44 | - | 669 | fail |
| prompt | 3 | stopped (estimate 68.46) | - | - | - | - | - | - | - | - |
| prompt | 4 | 100.70 FAIL | 122.46 FAIL | 151.58 | 190.99 | 173.34 | 99.80 | - | 693 | fail |
| displaced | 1 | 116.46 FAIL | 123.84 FAIL | 159.29 | 188.96 | 174.22 | 101.26 | - | 1,251 | fail |
| displaced | 2 (committed) | 122.00 | 124.50 FAIL | 157.95 | 190.33 | 177.21 | 102.79 | - | 1,319 | fail |
| displaced | 3 | 111.15 FAIL | 125.68 | 164.64 | 191.39 | 165.62 | 100.18 | - | 1,555 | fail |
| displaced | 4 | 120.24 | 127.02 | 157.98 | 188.54 | 178.25 | 97.14 | 0.317 | 1,466 | pass |

The prompt triplets' `best` was late by 0.82 ns (seed 2) and 1.31 ns (seed
4), where around candidate 8 every prompt seed met with 128 MHz or more: the
shell of a displaced run placed without a lock takes room that the prompt
image's ten triplets need. The reader's `queue_filled` path missed `osc_clk`
on three seeds, and the link check's `parity_tags`, whose tag compare is
now eight bits wide, was 0.14 ns late on prompt seed 4.

### Candidate 13: the shell placed without a lock, regions on

Candidate 6 (release run AC) held both ten-triplet images with the shell's
logic regions on, and only the eleven-triplet trial missed around it.
Displaced seeds 1 to 4 of commit 4804a9f were placed with no lock and
`LOGIC_REGIONS=1`. Every seed met every clock, and `osc_clk` gained 10 to
25 MHz over the free placement of candidate 12:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 127.80 | 140.19 | 182.85 | 162.68 | 208.68 | 110.73 | 1,561 |
| 2 | 125.74 | 133.44 | 193.27 | 170.42 | 184.40 | 98.79 | 1,747 |
| 3 | 127.94 | 146.56 | 187.93 | 168.49 | 174.37 | 101.86 | 1,742 |
| 4 | 129.30 | 135.37 | 191.61 | 169.98 | 186.74 | 103.97 | 1,503 |

`scripts/pnr_endpoints.py` listed no endpoint within 0.2 ns of its clock on
any seed. The shell of
seed 3, with the most `osc_clk` margin, is candidate 13, written with `make
shell-lock IMAGE=displaced SEED=3` and committed on a trial branch (commit
8659f6b).

## Release run AN, candidate 13

Candidate 13 was committed on a trial branch (commit 8659f6b, on top of
commit 3722cab of the main line) and `make release` ran from a clean clone
of it, with an empty build folder. Synthesis gave the netlists of every
earlier clean build of this RTL (sha256 d928244e... prompt, 17c2e56a...
displaced). The lock loader bound all 32,720 locked cells on every seed.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 108.74 FAIL | 150.17 | 186.50 | 173.97 | 170.27 | 100.19 | - | 820 | fail |
| prompt | 2 (committed) | 103.58 FAIL | 148.63 | 186.39 | 169.89 | 172.98 | 100.23 | - | 978 | fail |
| prompt | 3 | 101.47 FAIL | 150.11 | 187.93 | 167.59 | 172.65 | 100.20 | - | 783 | fail |
| prompt | 4 | 102.02 FAIL | 148.10 | 187.93 | 161.81 | 171.59 | 100.23 | - | 807 | fail |
| displaced | 1 | 100.47 FAIL | 146.03 | 183.59 | 173.91 | 171.70 | 100.22 | - | 2,027 | fail |
| displaced | 2 (committed) | 125.98 | 148.63 | 187.93 | 170.91 | 175.07 | 101.52 | 0.317 | 1,620 | pass |
| displaced | 3 | 116.13 FAIL | 150.11 | 183.25 | 172.50 | 168.72 | 98.96 | - | 1,668 | fail |
| displaced | 4 | 120.88 | 150.31 | 183.15 | 169.72 | 173.79 | 100.47 | 0.317 | 1,987 | pass |

Every shell clock met on every seed, `osc_clk` with 146.03 MHz or more against
120.93 to 129.67 MHz around candidate 12. Displaced seeds 2 (committed) and
4 passed every check: on both the lock check found all 32,720 locked cells
and all 592 carry feed-in cells in place and every crossing row was within
its bound, and the bitstream of seed 2 packed (`make bitstream
IMAGE=displaced SEED=2`, after the release stopped). Displaced seed 3 missed
on the network's `read_half` (-0.26 ns), and seed 1 on `read_half` (-1.62
ns) and the triplets' `same_sign_q` and `inside_q` (-0.37 ns). The
displaced image thus meets the release rule around candidate 13.

No prompt seed met `engine_clk`. On every seed the late endpoints are the
triplets' `best` (-0.58 to -1.23 ns), and on seed 2 also the link check's
`parity_tags` (-0.30 ns). On seed 4 the path of triplet 5 runs from its
comparison at X47/Y56 to two LUTs of the clear of `best` at X106/Y56 and
X98/Y57 and back to the `best` flip-flops at X28/Y61 (LSR), 8.40 ns of
routing:

    Net ...g_triplet[5].u_triplet.best_TRELLIS_FF_Q_2_DI_LUT4_Z_D[2] (47,56) -> (106,56)
    Net ...g_triplet[5].u_triplet.best_TRELLIS_FF_Q_2_DI_LUT4_D_Z (98,57) -> (28,61)
    setup 0.29 9.80 Source ...g_triplet[5].u_triplet.best_TRELLIS_FF_Q_32.LSR

The triplet alone on commit 4804a9f reaches 197.16 MHz at 160 MHz (`make
engine-ooc-triplet`), so its own logic meets with margin; its cells are
placed apart around this lock, as around candidates 9 and 12, where the
prompt image also missed on `best`, and unlike around candidate 8. The
release summary failed: no prompt seed passes. The placement picture of displaced seed 2 is
`pnr-release-8659f6b-displaced-seed2.png`.

## A region for the convergence tree: prompt trials around candidate 13

In every prompt seed of release run AN the whole convergence tree sat beside
the sorter, and the sorter beside the locked output stage on the right edge
(on seed 4 the sorter's median at X109/Y40, levels 2 to 4 at X69, level 1 at
X74). Each level of the tree is one register stage, so the static placer's
wirelength does not change with where along the way from a triplet to the
sorter it puts each level, and it put them all at the sorter's end. The
first hop from a triplet on the left then crossed the die, and the triplet's
`best` register split between its triplet and the tree's first merge: on
seed 4, 15 of the 82 `best` flip-flops of triplet 5 sat at X106 to X118 and
the other 67 at X28 to X65. In the displaced image the network's multipliers,
whose sites are fixed in rows 10 and 34, hold the sorter in the middle (its
median at X55 on displaced seed 2 of run AN) and the tree with it (levels 2
to 4 at X62, rows 57 to 77).

Four trial floorplans added one region each to `flow/floorplan.py` (with an
environment switch, in scratch clones of commit a2bdf11). Each ran prompt
seeds 1 and 2 around candidate 13, with `PNR_EXTRA=--timing-allow-fail` and
the synthesized netlists of release run AN (the same sha256 as every clean
build of this RTL), on the machine beside the netlist equivalence runs:

| Trial | Region | Cells | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A | levels 2 to 4, `root_previous` and the sorter in X 30-80, Y 20-80 | 2,162 | 1 | 122.43 | 148.59 | 181.95 | 169.89 | 174.25 | 99.24 | 629 |
| A | | | 2 | 125.05 | 148.57 | 186.53 | 174.43 | 177.71 | 101.30 | 584 |
| B | levels 2 to 4 and `root_previous` in X 30-80, Y 20-80 | 1,245 | 1 | 125.94 | 148.63 | 181.46 | 168.49 | 174.37 | 100.23 | 505 |
| B | | | 2 | 128.77 | 148.63 | 187.93 | 174.00 | 175.78 | 100.25 | 548 |
| C | as A, in X 40-85, Y 40-75 | 2,162 | 1 | 127.11 | 148.63 | 187.93 | 168.49 | 177.75 | 99.19 | 581 |
| C | | | 2 | 126.41 | 148.13 | 187.93 | 172.15 | 177.71 | 101.29 | 604 |
| D | one region per tree node (levels 1 to 4), found by tracing each node's cone back to its triplets, between its triplets' slots and X64/Y58, and the sorter in X 44-90, Y 36-72 | 3,446 | 1 | 123.41 | 148.63 | 186.12 | 170.88 | 170.97 | 99.99 | 648 |
| D | | | 2 | 126.57 | 148.19 | 186.53 | 172.12 | 172.35 | 100.25 | 647 |

Every trial seed met every clock, against 101.47 to 108.74 MHz for
`engine_clk` in run AN. `make pnr` (hold, crossings, crossing sites,
copies, far cells, constants, lock, clock test) passed on both seeds of
trial B, with a worst hold of 0.317 ns. Trial B is the smallest constraint
and gave the best figures, so the floorplan took it: on its seed 1 levels 2
to 4 have their median at X64 to X66, rows 60 to 65, the sorter's at
X95/Y55, and all 82 `best` flip-flops of triplet 5 sit in X27 to X61. The
regions of trials A, C and D were not run on the displaced image.

## Release run AO, commit ae7c4de: the tree region in both images

`make release` ran from a clean clone of commit ae7c4de (branch
`convergence`, the main line with trial B's region in both images) with an
empty build folder. Synthesis gave the netlists of every clean build of this
RTL, and the lock loader bound all 32,720 locked cells on every seed.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 125.94 | 148.63 | 181.46 | 168.49 | 174.37 | 100.23 | 0.317 | 497 | pass |
| prompt | 2 (committed) | 128.77 | 148.63 | 187.93 | 174.00 | 175.78 | 100.25 | 0.317 | 543 | pass |
| prompt | 3 | 124.98 | 147.12 | 181.95 | 171.32 | 174.28 | 100.22 | 0.317 | 530 | pass |
| prompt | 4 | 127.00 | 148.54 | 184.71 | 170.30 | 173.52 | 100.20 | 0.263 | 575 | pass |
| displaced | 1 | 116.70 FAIL | 144.76 | 181.95 | 170.59 | 177.27 | 99.74 | - | 1,694 | fail |
| displaced | 2 (committed) | 116.77 FAIL | 144.59 | 187.48 | 171.00 | 177.68 | 100.36 | - | 1,800 | fail |
| displaced | 3 | 118.96 FAIL | 148.19 | 187.37 | 169.72 | 178.22 | 101.81 | - | 1,866 | fail |
| displaced | 4 | 121.86 | 148.63 | 187.93 | 170.53 | 173.40 | 100.26 | 0.317 | 1,789 | pass |

Prompt seeds 1 and 2 repeat trial B to the figure. All four prompt seeds
passed every check. The region held 1,245 cells; one of them,
`root_previous_TRELLIS_FF_Q_69` on seed 2 (X71/Y14) and
`root_previous_TRELLIS_FF_Q_28` on seed 4 (X66/Y18), was left outside it by
the placer, a flip-flop between the root and the sorter's input register.

The displaced image placed differently from run AN, although its tree sat
where the region holds it, and seeds 1 to 3 missed on the triplets'
`inside_q` and `same_sign_q` (-0.07 to -0.24 ns). On seed 2 the path runs
from the hit fan-out copy of triplet 0 at X24/Y24 through the table-slot
select at X8/Y21 to the mean address at X7/Y45, the mean RAM and the
window compare's carry chain, 6.60 ns of routing. The committed displaced
seed failed, so the release failed. The floorplan now applies the region
only to a netlist without multipliers, the prompt image, which leaves the
displaced placement that of run AN.

## Release run AP, commit 767c69c: the tree region in the prompt image

`make release` ran from a clean clone of commit 767c69c (branch
`convergence`), in which the floorplan applies the tree region only to a
netlist without multipliers, with an empty build folder. Synthesis gave the
same netlists again, the prompt floorplan constrained 1,245 cells, and the
displaced floorplan said:

    floorplan: convergence tree left free beside the network's 98 multipliers

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 125.94 | 148.63 | 181.46 | 168.49 | 174.37 | 100.23 | 0.317 | 544 | pass |
| prompt | 2 (committed) | 128.77 | 148.63 | 187.93 | 174.00 | 175.78 | 100.25 | 0.317 | 566 | pass |
| prompt | 3 | 124.98 | 147.12 | 181.95 | 171.32 | 174.28 | 100.22 | 0.317 | 558 | pass |
| prompt | 4 | 127.00 | 148.54 | 184.71 | 170.30 | 173.52 | 100.20 | 0.263 | 625 | pass |
| displaced | 1 | 100.47 FAIL | 146.03 | 183.59 | 173.91 | 171.70 | 100.22 | - | 1,880 | fail |
| displaced | 2 (committed) | 125.98 | 148.63 | 187.93 | 170.91 | 175.07 | 101.52 | 0.317 | 1,545 | pass |
| displaced | 3 | 116.13 FAIL | 150.11 | 183.25 | 172.50 | 168.72 | 98.96 | - | 1,630 | fail |
| displaced | 4 | 120.88 | 150.31 | 183.15 | 169.72 | 173.79 | 100.47 | 0.317 | 1,896 | pass |

    release-summary: both images pass on their committed seed and at least one other

Every prompt seed's configuration is byte for byte that of the same seed in
run AO, and every displaced seed's that of the same seed in run AN (seed 2:
sha256 b1d4693a...), so the routed result follows from the committed files
alone. On all four passing seeds checked
here (both images, seeds 2 and 4) the lock check found all 32,720 locked
cells and all 592 carry feed-in cells in place. The bitstreams of both
committed seeds packed (sha256 146fa7ee... displaced, aff81d42... prompt).
`scripts/io_budget.py` read both committed seeds with no problem
(`runs/budgets.md`). One cell of the tree region,
`root_previous_TRELLIS_FF_Q_69`, sat outside it again on prompt seed 2
(X71/Y14). The placement picture of prompt seed 2 is
`pnr-release-767c69c-prompt-seed2.png`; that of displaced seed 2 is the
picture of run AN.

Displaced seeds 1 and 3 still miss as in run AN, on the network's
`read_half` and, on seed 1, the triplets' `same_sign_q` and `inside_q`.

The floorplan script's two loops over a logic region became one function at
commit aec729d, with the same nextpnr calls in the same order. Prompt seed 2
placed and routed again from that commit, with the synthesized netlists of
run AP, gave its configuration byte for byte (sha256 a8de271c...).

The script stops when the region selects no cell. Run on the prompt netlist
with a copy of the script whose pattern names `g_trees` and
`root_previously`, nextpnr exited with status 125:

    floorplan: convergence tree | 30-80 | 20-80 | 0
    RuntimeError: floorplan: no cells for convergence tree

## The displaced read-back and window paths around candidate 13

Release run AP left displaced seeds 1 and 3 at 100.47 and 116.13 MHz, below
the worst seed of release 1.0 (114.94 MHz, release run AJ). This is the
table of release run AP from above, the state before the mend:

| Image | Seed | `engine_clk` | Late endpoints (slack) |
| --- | --- | --- | --- |
| prompt | 1 | 125.94 | none |
| prompt | 2 (committed) | 128.77 | none |
| prompt | 3 | 124.98 | none |
| prompt | 4 | 127.00 | none |
| displaced | 1 | 100.47 FAIL | `read_half` (-1.62 ns), `same_sign_q` (-0.37 ns, 20 endpoints), `inside_q` (-0.35 ns, 42) |
| displaced | 2 (committed) | 125.98 | none |
| displaced | 3 | 116.13 FAIL | `read_half` (-0.26 ns) |
| displaced | 4 | 120.88 | none |

### What the routed netlists of run AP show

The routed netlist of displaced seed 1 of run AP (its build folder was kept)
was read cell by cell from the late endpoints back to their registers:

- The network's worst path ran from `g_read_copy[1].copy_second` (X55/Y15)
  through four LUTs of the row select to `read_half[0]` (X63/Y17), and one
  of the four sat at X32/Y62, beside a neuron's word register, 8.84 ns of
  the 9.95 ns in routing. The select of a row's word picked among words
  whose registers lie across the die, with a select from one copy per row.
- In each triplet synthesis shared lane 0's mean address select
  (`slot == 2 ? tbl_addr[2:0] : ref_layer[2:0]`) among the twelve layers:
  three LUTs in layer 0 (at X7/Y43 and X14/Y45 in triplet 0) drove 96
  distributed RAM read inputs across the triplet, behind a slot decode
  that the table logic placed at X7/Y19, 24 rows away. Lane 1's address
  came straight from the fan-out register, which also had to reach all
  twelve layers. The RAM read, the 9-bit subtraction and the window test
  follow in the same cycle, so `inside_q` and `same_sign_q` were late in
  triplets 0 and 8 (seed 1) and 3 (seed 3), and they were the worst engine
  endpoints of every passing seed of both images (0.06 to 0.58 ns of
  slack).

### The mend (commits c6d2875 and 35ed6ba)

- The network's words are zero unless the request addresses their neuron
  or the output layer, so each row's word and the answer are ORs, and no
  select crosses the die. The per-row read copies are gone. No register was
  added, and the answer time is unchanged.
- The last fan-out hop gives each layer of each triplet its own register of
  the mean read address (six flip-flops, 720 in ten triplets), and the group
  stage before it makes lane 0's choice for the table slot (commit 35ed6ba,
  after the first placement of commit c6d2875 showed the select in front
  of each copy as the new worst engine path, 8.15 ns). The triplet takes
  the copies on its new port `mean_addr`.
- An assertion in the engine compares each copy with its triplet's fields
  in every cycle; with the copies planted to take the table address in slot
  1, `make top-short` stopped on it. `scripts/check_copies.py` requires six
  flip-flops of each layer's copy in every triplet and fails on the routed
  netlists of run AP (120 problems in the prompt seed 2), which have none.

### The shell netlist moved with the engine

The first trials of commit c6d2875, all eight seeds with candidate 13, all
stopped in the lock restore after placement:

    shell-lock: 19243 cells given their BEL, 26734 locked cells present, 5914 absent, ...
    shell-lock-restore: 653 locked cells not put back, 0 displaced cells without a slot

The engine change had changed the shell's netlist: the shell synthesized at
commit 15d57db equals that of run AP byte for byte, while the one at commit
c6d2875, with the MDIO comment of 15d57db, had 29,559 cells instead of
29,519, and 5,233 of their names were not in the lock. The shell's
synthesis read the whole engine first for its ports, and Yosys visits cells
in an order that follows every name that it has read, so the order in which
the shell's processes were cleaned and its logic mapped followed the
engine's names (`proc_rmdead` reported the same multiplexers in another
order). Commit e9b7c8f gives the shell's synthesis only a copy of the
engine's header (`scripts/engine_ports.py`). A shell synthesized in a copy
of that tree whose engine had one select changed was the same netlist as
the main line's but for the source path of the black box, which the join
drops. The shell's netlist changed once more with this, so the shell had to
be placed again.

### Candidate 14: the shell placed without a lock, regions on

As for candidate 13, displaced seeds of the new shell were placed with no
lock and `LOGIC_REGIONS=1` (`SHELL_LOCK` set to a missing file,
`PNR_EXTRA=--timing-allow-fail`, `PNR_DIR=build/pnr-free/displaced10`).
Seed 4 was placed with the engine of commit c6d2875, seeds 5 to 7 with that
of commit e9b7c8f; the shell netlist is the same in both. Seeds 1 to 3 did
not leave the static placer's strict legaliser ("Strict legalising 64811
cells") in 26 minutes and were stopped, as the eleven-triplet image stalled
there with the regions on before (known issue 12). The other four routed,
and every clock met:

| Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Router (s) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4 | 122.62 | 146.52 | 172.47 | 170.85 | 209.07 | 98.00 | 1,378 |
| 5 | 130.11 | 147.06 | 167.84 | 171.12 | 185.43 | 105.34 | 1,493 |
| 6 | 126.29 | 156.37 | 187.55 | 167.73 | 191.35 | 105.04 | 1,509 |
| 7 | 127.08 | 148.77 | 172.83 | 165.73 | 204.96 | 97.90 | 1,808 |

`scripts/pnr_endpoints.py` listed no endpoint within 0.3 ns of its clock on
seeds 5 to 7. On seed 4 (engine of commit c6d2875) it listed one, the new
mean read address copies, 0.18 ns from the period: the table slot's select
sat in front of each copy. Commit 35ed6ba moves that select into the group
stage before them. The shell of seed 6, with the most `osc_clk` margin, is
candidate 14, written with `make shell-lock IMAGE=displaced SEED=6
PNR_DIR=build/pnr-free/displaced10` (32,754 shell cells, 594 packer cells
left out) and committed on a trial branch (commit 614d333).

### Release run AQ, commit 614d333: the state after the mend

`make release` ran from a clean clone of commit 614d333 (the trial branch of
candidate 14, on top of commits c6d2875, e9b7c8f and 35ed6ba) with an empty
build folder, beside the long runs and coverage, and passed in 2,521 s. Every
locked cell was placed by the lock on every seed:

    shell-lock: 33346 cells given their BEL, 32754 locked cells present, 0 absent, 0 found twice, 0 clusters left free as incomplete, 0 as illegal here
    shell-lock-restore: 0 of 32754 locked cells are off their BEL after placement

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 127.42 | 155.33 | 191.72 | 166.92 | 196.73 | 102.72 | 0.263 | 533 | pass |
| prompt | 2 (committed) | 130.51 | 158.68 | 190.99 | 167.73 | 187.37 | 102.64 | 0.317 | 488 | pass |
| prompt | 3 | 129.55 | 154.92 | 184.64 | 167.73 | 197.20 | 102.38 | 0.317 | 502 | pass |
| prompt | 4 | 128.55 | 155.55 | 189.79 | 165.59 | 195.16 | 101.99 | 0.317 | 491 | pass |
| displaced | 1 | 124.15 | 145.18 | 184.47 | 168.98 | 189.79 | 102.04 | 0.317 | 1,355 | pass |
| displaced | 2 (committed) | 124.36 | 157.01 | 174.06 | 165.45 | 200.44 | 104.11 | 0.317 | 1,329 | pass |
| displaced | 3 | 127.13 | 151.75 | 187.83 | 168.15 | 180.73 | 101.90 | 0.317 | 1,409 | pass |
| displaced | 4 | 128.72 | 143.53 | 187.41 | 166.92 | 195.73 | 102.03 | 0.317 | 1,214 | pass |

    release-summary: both images pass on their committed seed and at least one other

All eight seeds meet every clock and pass every check of `make pnr`, with no
allow-fail option. The worst displaced seed is seed 1 at 124.15 MHz, against
100.47 MHz in run AP and 114.94 MHz in release 1.0 (run AJ). On every seed
the lock check found all 32,754 locked cells at their BEL and all 592 carry
feed-in cells in place. The bitstreams of both committed seeds packed
(sha256 d87c12f3... displaced, 6fe2102f... prompt; configurations 07ed80ae...
and 23c21463...). The convergence tree region held 1,243 cells in the prompt
image; one of its flip-flops sat a row above it (Y81) on seeds 1 and 3, two on
seed 2 and none on seed 4. The placement pictures are
`pnr-release-614d333-displaced-seed2.png` and
`pnr-release-614d333-prompt-seed2.png`.

`scripts/pnr_endpoints.py` with a margin of 0.6 ns lists no network
endpoint on any seed. The triplets' window registers are still the nearest
engine endpoints, now with 0.28 ns (displaced seed 1, `same_sign_q`) to
0.59 ns of slack, and on displaced seed 3 a triplet's `best` (0.47 ns);
prompt seeds 2 and 3 list nothing within 0.6 ns.

| Image | Seed | `engine_clk`, run AP | `engine_clk`, run AQ |
| --- | --- | --- | --- |
| prompt | 1 | 125.94 | 127.42 |
| prompt | 2 (committed) | 128.77 | 130.51 |
| prompt | 3 | 124.98 | 129.55 |
| prompt | 4 | 127.00 | 128.55 |
| displaced | 1 | 100.47 FAIL | 124.15 |
| displaced | 2 (committed) | 125.98 | 124.36 |
| displaced | 3 | 116.13 FAIL | 127.13 |
| displaced | 4 | 120.88 | 128.72 |

## The lanes' LUTs, the mean RAMs and far registers: release runs AR to AT

The mend above raised the displaced image from 48,669 to 49,262 LUTs in
synthesis, past the figure listed for its budget miss.
`runs/utilization.md` and `runs/triplet-cells.md` record the cause (ABC
mapped every lane's nearer-stub test in five LUTs instead of three) and the
LUT counts. This section records the layouts.

### Release run AR, commit e75c220: the lanes' test instantiated

`make release` ran from a clean clone of commit e75c220 and took 2,545 s.
Synthesis gave 43,014 (prompt) and 48,462 LUTs (displaced).

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 129.63 | 158.78 | 184.54 | 164.04 | 183.82 | 102.55 | 0.263 | 639 | pass |
| prompt | 2 (committed) | 132.45 | 151.86 | 182.38 | 167.17 | 190.59 | 100.54 | 0.263 | 597 | pass |
| prompt | 3 | 125.53 | 153.05 | 186.01 | 166.92 | 192.42 | 103.17 | 0.317 | 649 | pass |
| prompt | 4 | 128.34 | 154.56 | 186.67 | 167.98 | 189.57 | 100.51 | 0.317 | 629 | pass |
| displaced | 1 | 126.84 | 155.30 | 187.55 | 163.21 | 199.84 | 101.39 | 0.317 | 1,359 | pass |
| displaced | 2 (committed) | 124.58 | 155.30 | 190.08 | 168.80 | 185.91 | 100.33 | 0.317 | 1,381 | pass |
| displaced | 3 | 107.40 FAIL | 154.73 | 177.56 | 168.80 | 189.18 | 98.65 | - | 1,426 | fail |
| displaced | 4 | 118.36 FAIL | 149.61 | 184.60 | 167.73 | 189.93 | 102.90 | - | 1,608 | fail |

The release summary passed (each committed seed and one other), but two
displaced seeds missed `engine_clk`, read from their routed netlists:

- Seed 3: a network read-back register, `read_row`, sat at X111/Y80,
  109 tiles from its data (a bias register at X24/Y32), 160 tiles from
  its reset's LUT (X24/Y7) and far from its load (X68/Y14). The reset
  route took 6.78 ns. Its upper byte holds only a bias, so synthesis made
  the clear of that byte the flip-flops' reset, with the data on M and no
  LUT in front. `flow/pull_far_cells.py` listed it and found no nearer
  legal slot. The same registers sat up to 106 tiles away on seed 3 of run
  AQ, which met.
- Seed 4: the network's write decode, from the engine bus copy at X87/Y19
  through four LUTs at X47-X54/Y6-Y11 to the request copy of group 7 at
  X84/Y32, with 7.15 ns of its 8.45 ns in routing.
- On displaced seed 1 and prompt seed 3 the nearest engine path ran from
  `g_fan_triplet[3].g_mean_copy[11].address` at X111/Y50 to the mean RAM
  of triplet 0, layer 2, at X8/Y50 (4.36 ns of routing). That is not the
  copy of that layer.

### The mean read address copies drove nothing

In the synthesized netlists of runs AQ and AR, 705 of the 720 mean read
address copies had no load, and every mean RAM of the image read its
address from one of six registers. Memory inference (Yosys `memory_dff`)
moves the register in front of a RAM's read address into the memory's read
port, kept or not, and the LUT RAM mapping builds a register again in front
of the cells, where `opt_merge` shares one among all RAMs read at the same
address. A module with two kept registers and two small memories shows the
same. `scripts/check_copies.py` had counted the copies' flip-flops, not
their loads, so it passed.

Commit 2a0f37b makes the mean RAM a module, `otf_mean_ram`, whose synthesis
branch instantiates its two `TRELLIS_DPR16X4` cells. In the netlists of all
four images every copy flip-flop now drives its own layer's and lane's RAM.
`scripts/check_copies.py` now checks that: it fails on the synthesized and
routed netlists of run AQ (2,112 and 5,622 problems) and passes on those of
commit 2a0f37b. The LUT count is unchanged but for ABC's mapping (displaced
48,459).

### Release run AS, commit 2a0f37b

`make release` ran from a clean clone of commit 2a0f37b and failed its
summary after 2,735 s, because only the committed displaced seed met.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 126.07 | 155.62 | 187.48 | 169.12 | 192.09 | 100.67 | 0.317 | 555 | pass |
| prompt | 2 (committed) | 130.94 | 158.63 | 183.25 | 169.55 | 192.98 | 99.95 | 0.317 | 534 | pass |
| prompt | 3 | 133.69 | 151.13 | 178.51 | 166.92 | 187.69 | 98.34 | 0.317 | 621 | pass |
| prompt | 4 | 135.92 | 151.61 | 189.72 | 169.55 | 178.99 | 100.28 | 0.263 | 566 | pass |
| displaced | 1 | 109.13 FAIL | 152.58 | 186.71 | 166.92 | 192.86 | 101.08 | - | 1,540 | fail |
| displaced | 2 (committed) | 122.35 | 155.40 | 183.65 | 167.93 | 188.71 | 99.85 | 0.317 | 1,552 | pass |
| displaced | 3 | 119.33 FAIL | 156.57 | 183.49 | 165.95 | 184.77 | 102.76 | - | 1,507 | fail |
| displaced | 4 | 119.70 FAIL | 148.88 | 186.64 | 170.18 | 186.50 | 101.51 | - | 1,656 | fail |

- Seed 1: a network bias register, `b1`, at X111/Y73, 120 tiles from its
  loads; its enable took 6.48 ns of routing from the select LUT at X35/Y3.
- Seed 3: a network weight register, `w1`, at X14/Y86, 5.35 ns of routing
  from its multiplier at X50/Y10, whose input set-up is 2.63 ns.
- Seed 4: a triplet lane's compare, 0.02 ns late: the lane's compare chain
  sat 24 rows from its registers (1.91 ns into it, 2.09 ns out of it), then
  the three test LUTs and a position LUT.

The far registers of seeds 1 and 3 are of one kind: the network's weight
and bias registers have a reset per neuron (the clear token), an enable per
word and their data on M. nextpnr lets a flip-flop share a tile only with
flip-flops of the same reset net and clock. Read from the routed netlist of
seed 1 with that rule, the nearest legal slot for the bias register was 26
tiles from its loads, and none lay within the 16 tiles that
`flow/pull_far_cells.py` searched. Commit 56257a5 widens the search to 40
tiles. Commit 5859a4c, before it, fixes ABC's depth target for the engine
(`runs/utilization.md`) without changing a netlist.

### Release run AT, commit 56257a5: the main line

`make release` ran from a clean clone of commit 56257a5 with an empty build
folder, beside the long runs and coverage, and passed its summary after
2,691 s. Its synthesized netlists are those of run AS byte for byte (sha256
7d0b622c... prompt, 61679518... displaced), so every seed was placed as in
run AS and only the far-cell pull differs.

| Image | Seed | `engine_clk` | `osc_clk` | left word | right word | output word | `usb_clk` | Worst hold (ns) | Router (s) | Checks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| prompt | 1 | 126.23 | 157.48 | 193.99 | 170.47 | 187.97 | 100.29 | 0.317 | 502 | pass |
| prompt | 2 (committed) | 130.96 | 156.01 | 182.32 | 170.47 | 191.68 | 99.80 | 0.317 | 496 | pass |
| prompt | 3 | 130.04 | 154.99 | 187.55 | 166.92 | 193.42 | 101.38 | 0.317 | 489 | pass |
| prompt | 4 | 131.46 | 151.47 | 193.99 | 166.92 | 193.46 | 99.14 | 0.263 | 494 | pass |
| displaced | 1 | 119.16 FAIL | 156.01 | 184.23 | 168.52 | 190.77 | 102.93 | - | 1,428 | fail |
| displaced | 2 (committed) | 122.25 | 155.16 | 188.32 | 167.98 | 193.31 | 102.81 | 0.317 | 1,454 | pass |
| displaced | 3 | 130.55 | 157.41 | 186.19 | 166.92 | 192.94 | 100.82 | 0.263 | 1,298 | pass |
| displaced | 4 | 123.17 | 150.69 | 183.32 | 170.47 | 181.32 | 101.86 | 0.317 | 1,430 | pass |

    release-summary: both images pass on their committed seed and at least one other

- The pull moved 611 to 689 of 659 to 797 far cells on the displaced seeds
  (475 to 546 in run AS) and left 48 to 120. The bias register of seed 1
  went from 120 to 21 tiles and the weight register of seed 3 met: seed 3
  went from 119.33 to 130.55 MHz.
- Seed 1 still missed: another bias register of the same neuron, `b1` at
  X109/Y61, whose enable came from the select LUT at X35/Y3 through 5.71 ns
  of routing, was 0.06 ns late, and the reference selector's `lane_code`
  0.02 ns. The pull had left the bias register there.
- Every locked cell was at its BEL on every seed (32,754 of 32,754), and
  all 592 carry feed-in cells.
- `scripts/pnr_endpoints.py` with a margin of 0.6 ns lists on displaced
  seed 1 the two late registers, a first-layer weight (0.32 ns), a link
  check's `parity_tags` (0.41 ns), a lane's `position_q` (0.48 ns), a
  network request copy (0.51 ns) and the output write address (0.55 ns);
  on seed 2 a lane's `pick_q` (0.15 ns) and `position_q` (0.38 ns); on
  seed 4 a lane's `position_q` (0.21 ns); on seed 3 and on every prompt
  seed nothing. No triplet window register is listed.
- After packing: prompt 50,458 TRELLIS_COMB (60 %), displaced 56,547
  (67 %), against 51,096 and 57,350 in run AQ; flip-flops 53,957 and 57,854
  as in run AQ.
- The convergence tree region holds 1,243 cells in the prompt image; 8 to
  15 of them, all `root_previous` registers, sat one to three columns to
  the right of it (X81 to X83). Run AS had the same, runs AQ and AR one or
  two.
- The bitstreams of both committed seeds packed (sha256 818dac30...
  displaced, ccff6274... prompt; configurations 7a877d58... and
  d9525376...). The placement pictures are
  `pnr-release-56257a5-displaced-seed2.png` and
  `pnr-release-56257a5-prompt-seed2.png`.

### Release run AU, commit 95a1636: registered enables, reverted

Commit 95a1636 registered the enables of the network's biases and output
weights a cycle ahead, from the token's stage before, so that a far
register takes its enable from a flip-flop; a simulation assertion checked
each against its token stage and select, and fired on a copy with the wrong
stage. The displaced image had 48,452 LUTs. `make release` from a clean
clone failed: the prompt image placed and routed as in run AT (its netlist
does not hold the network), but the displaced image was placed anew, and
all four displaced seeds missed on the engine's pT-code table read, from
the code copy at X72/Y26 through five LUTs spread over the left half of the
die to `table_group` (seed 2, committed, at X3/Y2: 104.48 MHz; seed 4 at
X8/Y9: 101.57 MHz; seeds 1 and 3: 108.11 and 106.96 MHz). No earlier run had
that path near its limit. The read is five LUTs deep into `table_group` in
the netlists of both runs AT and AU (`scripts/cone_luts.py` counts 422 and
427 LUT4 in the cones of its 291 and 296 flip-flops), so it was the
placement of run AU that spread it over the die. Commit 3b777fb reverts the
change, so the main line is the RTL of run AT.

### Before and after

| Image | Seed | `engine_clk`, run AQ (commit 614d333) | `engine_clk`, run AT (commit 56257a5) |
| --- | --- | --- | --- |
| prompt | 1 | 127.42 | 126.23 |
| prompt | 2 (committed) | 130.51 | 130.96 |
| prompt | 3 | 129.55 | 130.04 |
| prompt | 4 | 128.55 | 131.46 |
| displaced | 1 | 124.15 | 119.16 FAIL |
| displaced | 2 (committed) | 124.36 | 122.25 |
| displaced | 3 | 127.13 | 130.55 |
| displaced | 4 | 128.72 | 123.17 |

Around the same lock, the main line keeps every prompt seed and three of
the four displaced seeds, with both committed seeds met, but not displaced
seed 1, which met in run AQ. The displaced image's seeds miss on whichever
near path its placement stretches: far network registers with a reset of
their own (runs AR, AS and AT), the network's write decode (run AR), a
triplet lane's compare (run AS) and the pT-code table read (run AU, on every displaced seed).
