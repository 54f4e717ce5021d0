# Overlap track finder

The overlap track finder is a trigger board for one overlap muon sector. It
takes stubs from twelve logic layers on 32 LVDS lanes at 560 Mb/s, runs the
golden-pattern classifier of *The algorithm of the CMS Level-1 Overlap Muon
Track Finder trigger* (section 2) on every 40 MHz crossing at 120 MHz, and
sends the best three candidates on eight LVDS lanes 574.053 ns (22.96
crossings) after the crossing. On every level-1 accept it ships the
crossing's stubs and candidates as a readout frame over RGMII, and its
tables, registers and playback memory are loaded over a USB FIFO bridge.

One SystemVerilog source builds two images for the LFE5U-85F, speed grade 8,
in the CABGA756 package. The prompt image runs ten prompt pattern triplets.
The displaced image runs six prompt and four displaced triplets and a small
network that gives each candidate a displaced pT and an impact-parameter
code. Both images share the shell (links, clocking, readout and host bridge),
its pins and its placement, which `constraints/shell_lock.txt` fixes.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | formats, classifier rules, clocks, resets, crossings, latency, readout sizing, timing budgets, register map |
| `doc/interface.rst` | what you see at the ports and registers, and every case where two requests meet |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan |
| `doc/budgets.rst` | external timing budget of every interface, with its assumed figures |
| `doc/floorplan.rst` | floorplan regions, RAM and multiplier sites, the crossing sites, the shell placement lock and the place-and-route flow |
| `doc/design_review.rst` | review table: failing case, severity, fix, and the test or run that covers it |
| `doc/model.rst` | the reference model, synthetic muons and the table fit |
| `doc/verification.rst` | the testbenches, their scenarios and checks |

Run records, with the tools' figures, are in `runs/`. They also keep the
history of the timing-closure rounds (`runs/pnr-closure.md`).

## Setting up

You need Yosys with `read_slang` built in, nextpnr-ecp5 and ecppack
(nextpnr-0.11.1 and Yosys 0.69 were used for every figure here), Verilator 5,
Icarus Verilog and Python 3 with NumPy. `.ci/run` installs make, git and the
Python packages on a Debian machine and fails when one of the tools is
missing.

Make `build/` a symbolic link to a folder outside the checkout before you
start, for example

    ln -s /var/cache/otf-build build

Stages are redone when the content of their inputs changes, not their dates,
so a build folder can be kept across checkouts.

## Building an image

`IMAGE` selects the image (`prompt`, the default, or `displaced`) and
`TRIPLETS` the triplet count (10, the default, or 11 for trials).

| Target | What it does |
| --- | --- |
| `make synth IMAGE=displaced` | synthesis of the shell and the engine, joined, with the netlist rewrites of the flow |
| `make pnr IMAGE=displaced SEED=2` | place and route of one seed, then the hold, crossing, crossing-site, copy, far-cell, multiplier-constant and shell-lock checks |
| `make bitstream IMAGE=displaced SEED=2` | `build/pnr/displaced10/seed2/otf_top.bit` |
| `make release` | both images on seeds 1 to 4 side by side, without allow-fail, each with the strict summary and every check; fails unless the committed seed of each image (`flow/release.mk`, seed 2) and one other pass; then the bitstream and placement picture of each committed seed |
| `make pnr-repeat IMAGE=displaced SEED=2` | one seed twice, side by side, from one netlist; fails unless the checksums after packing, placement and routing and the configuration agree |

`make pnr` runs the floorplan (`flow/floorplan.py`, `flow/crossing_sites.py`),
loads the shell lock, and after placement restores any locked cell that
moved, pulls far lone cells in and gives each DSP block its own constant
drivers. nextpnr runs with glibc's `malloc.perturb` and `tcache_count`
tunables set, which makes the routed result repeatable (`doc/floorplan.rst`). A release takes about an
hour on a 15-core machine.

## Loading and running the board

The fitted tables of each image are in `tests/cases/tables/` and are written
by `scripts/make_tables.py` from the reference model. The host loads them,
and reads and writes every register, through the USB FIFO bridge with the
command frames of `doc/interface.rst`; each case folder of `tests/cases/`
holds in `host.hex` the byte stream that loads its tables. The output link,
the readout frame and the registers are specified in `doc/interface.rst` and
`doc/specification.rst`.

## Testing

The CI test command is

    make test

which `.ci/run` calls as `make -k --output-sync=target test` after
installing what it needs. It prints each failed target with its log at the
end. It lints both images with ten and eleven triplets in Verilator and runs
the model tests, the unit testbenches of the triplet, prep unit, sorter and
network, the triplet in lockstep with the triplet before its rework and the
proof that its carry chains equal its simulation branch, table writes while
the engine runs, the link, bridge, MAC register, playback and clocking
testbenches, and an engine or link reset at every edge of a table write. It
runs the top-level scenarios against the reference model in both images:
the readout at the trigger-rule limit, in the densest burst of the rules and
beyond them, clock loss and recovery aimed at every engine-release slot and
output phase, a link held down, every domain reset alone, playback, the orbit
wrap, the backplane capture at engine clock insertions of 0 to 8 ns, the
backplane marker moved against the links, and a start from random flip-flop
and memory contents on four seeds of each image. It also runs the
four-state run in Icarus, the pin check, the self-tests of the flow's checks
and netlist rewrites, synthesis and packing of all four images, the check
that both images hold the same shell cells and nets by name, and the
planted-fault table. Each check that cannot run fails.

Full-size runs are make targets outside CI:

| Target | What it does |
| --- | --- |
| `make top-100k-readout [IMAGE=displaced]` | 100,000 consecutive full-rate crossings with accepts at the trigger-rule limit, every output frame and readout frame against the model |
| `make top-100k-burst [IMAGE=displaced]` | the same with accepts in the densest burst that the trigger rules allow |
| `make top-million-readout [IMAGE=displaced]` | the rule-limit run over 1,000,000 crossings |
| `make coverage` | line coverage of the RTL by the CI testbenches (`runs/coverage.md`) |
| `make netlist` | the short case on the synthesized netlist of each image with the ECP5 cell models |
| `make netlist-equiv [IMAGE=displaced]` | proves the rewritten netlist of an image equal to its joined netlist before the rewrites (about 20 minutes and 4 GB); `make netlist-equiv-planted` runs it on a copy with one fold LUT bit flipped, which must fail |
| `make triplet-lockstep-netlist` | the synthesized triplet in lockstep with its RTL |
| `make report` | efficiency and resolution of both images from the model (`runs/report.md`) |
| `make utilization` | cell counts of every unit against the budget |
| `make engine-ooc`, `make network-ooc`, `make link-ooc`, `make bridge-ooc`, `make readout-ooc`, `make mac-ooc`, `make shell-monitor-ooc` | out-of-context timing of the units |
| `make clocktest` | place and route of the clock structure alone |

## State of the main line

Release 1.1 is commit 767c69c (release run AP), and release 1.0 was commit
43bae95 (release run AJ). The main line after them mends the two engine
paths on which displaced seeds 1 and 3 of release run AP missed
`engine_clk`: the network reads back by OR, with no select across the die,
and each layer of each triplet has a register of its own for its mean RAMs'
read address (commits c6d2875 and 35ed6ba). The shell's synthesis reads
only the engine's header (commit e9b7c8f), and the shell is held by lock
candidate 14 (commit 614d333, release run AQ, all eight seeds met). The
displaced image had then grown past the LUT figure listed for its budget
miss; the main line brings it back below: each triplet lane's nearer-stub
test and position select are instantiated (commit e75c220), the mean RAMs
are instantiated so that the address registers of commit c6d2875, which
synthesis had left without loads, drive them (commit 2a0f37b), ABC maps the
engine for a fixed depth target (commit 5859a4c), and the far-cell pull
searches further (commit 56257a5). `make release` from a clean clone of
commit 56257a5 (release run AT) passed its summary, with every prompt seed
and displaced seeds 2 to 4 meeting every clock; displaced seed 1 missed
`engine_clk` (known issue 37). Commit 3b777fb reverts a later network
change whose release run (AU) failed, so the main line's RTL, netlists and
layouts are those of run AT; commits after it change documents and run
records. The long runs, coverage, the four-state run, the netlist smoke
test and the proof of the netlist rewrites ran on commits 2a0f37b and
56257a5, whose RTL and netlists are those of run AT. Every figure below names the run record or
commit it comes from; records are in `runs/`.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Timing closure of the prompt image | around candidate 14 with the convergence tree region, all four seeds meet every clock and pass every check of `make pnr` (hold, crossings, crossing sites, register copies, far cells, multiplier constants, shell lock): `engine_clk` 126.23, 130.96 (committed seed 2), 130.04 and 131.46 MHz at 120 MHz, `osc_clk` 151.47 MHz or more at 125 MHz, word clocks 166.92 MHz or more at 140.02 MHz, `usb_clk` 99.14 MHz or more at 60 MHz; worst hold 0.263 ns | `make release`, `runs/pnr-closure.md`, release run AT, commit 56257a5 |
| Timing closure of the displaced image, committed seed | the committed seed 2 and seeds 3 and 4 meet every clock and pass every check of `make pnr`: `engine_clk` 122.25 (committed), 130.55 and 123.17 MHz; `osc_clk` 150.69 MHz or more, word clocks 166.92 MHz or more, `usb_clk` 100.82 MHz or more; worst hold 0.263 ns; every crossing row within its bound. Seed 1 misses (known issue 37) | `make release`, `runs/pnr-closure.md`, release run AT, commit 56257a5 |
| One shell placement for both images | lock candidate 14 (32,754 shell cells), the compact shell of displaced seed 6 placed without a lock and with the logic regions on, is committed; every shell clock meets on all eight seeds of release run AT (`osc_clk` 150.69 MHz or more), and every locked cell and all 592 carry feed-in cells are at their BEL on every seed of both images | `constraints/shell_lock.txt` (commit 614d333), `runs/pnr-closure.md`, release run AT |
| Every seed routed | in release run AT the prompt seeds routed in 489 to 502 s and the displaced seeds in 1,298 to 1,454 s, against the 7,200 s time-out | `runs/pnr-closure.md`, release run AT |
| Bitstreams | the committed seed 2 of each image of release run AT packs | `make release`, release run AT |
| Repeatable build | synthesis gives both netlists byte for byte from the committed files: the clean builds of release runs AS (commit 2a0f37b) and AT (commit 56257a5), of a third clone of commit 56257a5 and of the CI run of commit 9aba472, and a build of commit 5859a4c that kept its earlier stages, gave sha256 7d0b622c... (prompt) and 61679518... (displaced); release run AP gave, from a new clean clone, every prompt configuration of run AO and every displaced configuration of run AN byte for byte; for release 1.0, a second `make release` (release run AK) gave every configuration of run AJ byte for byte, and displaced seed 2 gave the same checksums after packing, placement and routing and the same configuration in both runs of `make pnr-repeat` | `runs/pnr-closure.md`, "Repeatable routing" and release runs AJ, AK, AN, AO, AP, AS and AT; `make pnr-repeat-selftest` (CI) |
| Crossings on every routed seed | every row of `scripts/pnr_crossings.py` within the specification's bounds on every seed that met its clocks; the script fails on a planted late toggle and on a missing SDF | `make release`, `make crossings-selftest`, CI, `runs/crossings-check.md`, release run AT |
| Hold on every routed run | worst hold 0.263 ns or more on every seed of release run AT that met its clocks, computed from nextpnr's SDF; the check fails on a planted violation that nextpnr does not report | `runs/pnr-closure.md`, `runs/hold-check.md` |
| External timing budgets | every interface with its margin from the routed committed seeds of both images and its assumed figures marked: USB FIFO inputs set-up 0.63 ns, backplane accept set-up 2.12 ns and hold 10.18 ns, USB hand-off 6.60 ns, MDIO read hold 18.2 ns and lowest write margin 162.4 ns (the hold of bit 63) | `doc/budgets.rst`, `runs/budgets.md`, release run AT, seed 2 of both images, commit 56257a5 |
| Pin plan | every port on its bank, standard and pair, checked against the Trellis database | `make shell-check-pins`, CI |
| Model tests | 232 tests pass, each check seen failing on a planted defect | `make model-test`, CI |
| Triplet, prep, sorter and network against the specification | 2,511 triplet crossings, 4,018 prep and 4,000 sorter vectors, 2,379 network crossings and 6,540 network register accesses, no mismatch | `make unit`, CI |
| Triplet cells | 2,980 TRELLIS_COMB (3,942 before its rework) and 191.75 MHz alone; each lane's nearer-stub test and position select are instantiated LUTs, 15 LUT4 a lane in every image; outputs equal cycle for cycle to the triplet of commit 2942cee, whose answer is taken one cycle later as in commit 6477433, in 3,000,000 lockstep cycles with no differing bit; the synthesized triplet equal to the RTL in 3,000,000 cycles; the synthesis branch proven equal to the simulation branch with the Yosys `CCU2C` and `LUT4` models | `runs/triplet-cells.md`, commit 2a0f37b; `make triplet-lockstep`, `make triplet-equiv` (CI), `make triplet-lockstep-netlist` |
| Table writes while the engine runs | twelve pT code and six priority-list writes at every offset to the slots: each crossing sees the old or the new entry, never a mix | `make unit-table-write`, CI |
| Writes cut by a reset | an engine or link reset at every edge of a priority, pT code, mean and pattern write, in every slot: 720 cases, each answered as the specification's "Resets" states, never a partial entry | `make bridge-reset-write`, CI |
| Register bus at the top level | in both images, while every frame is checked against the model: every triplet's pattern and mean entries, the priority list, all pT codes, the network's weights, playback and the readout's engine port read, rewritten and read back, back to back | `make top-bus`, CI |
| MDIO clock | every low and high phase of MDC in an MDIO write frame and a read frame is 25 `osc_clk` cycles, the last bit included, so every period is 400 ns as clause 22 requires | `make mac-registers`, CI, `runs/port-tests.md` |
| Top-level scenarios in CI | both images: short, ghost, three-candidate, link and output resets, readout at the trigger-rule limit, in the densest burst of the rules and beyond the rules with every accept shipped byte for byte or counted and flagged on the next event, each domain reset with an access in the first cycle after its release, playback, the orbit wrap in the displaced image, the network bit for bit, clock loss and a link held down with their restarts aimed at engine-release slots 0, 1 and 2 and both output phases, a start from random flip-flop and memory contents on four seeds with every configuration register, a sample of every table and `PLAY_MEMORY`, `ACCEPT_COUNT` and `RESET_COUNT` read against their configuration values, and the backplane orbit marker moved by 1,024 and 492 crossings against the links with every link failing its check | `make top-ci`, `make top-displaced`, `make top-randstart`, `make top-marker`, CI, `runs/port-tests.md` |
| Backplane capture against the engine clock's insertion | BX 0, every accept's crossing and 574.053 ns on the pins unchanged for insertions of 0 to 8 ns and with the capture on either side of an engine edge, through two resets each; opening the PLL feedback is seen to fail | `make top-backplane`, CI |
| Latency on the pins | 574.053 ns (22.96 crossings, limit 24) in every frame of every scenario at L = 23, equal in both images; the recovery cases write L = 20 and keep 499.053 ns | `make top-ci`, `make top-displaced` |
| 100,000 crossings of each image at the trigger-rule limit | every one of the 100,000 data crossings checked at one frame per 25 ns, 129,538 and 175,881 frames and 2,144 and 2,916 readout frames equal to the model, `EVENTS_DROPPED` 0 | `make top-100k-readout`, `runs/top-100k.md`, commit 2a0f37b (the RTL of the main line) |
| 100,000 crossings of each image with accepts in burst | accepts at crossings 0, 3, 25 and 100 of every 240, the earliest that the trigger rules allow, so the busiest windows are exactly 1 in 3, 2 in 25, 3 in 100 and 4 in 240 (666.7 kHz); 129,538 and 175,881 frames and 2,144 and 2,916 readout frames equal to the model, `EVENTS_DROPPED` 0, FIFO at most 82 words (limit 90), oldest crossing tested 505 (bound 509 - D) | `make top-100k-burst`, `runs/top-100k.md`, commit 2a0f37b |
| A million crossings of each image at the trigger-rule limit | 1,000,000 data crossings of each image checked at one frame per 25 ns, 1,029,546 and 1,075,865 frames and 17,144 and 17,916 readout frames equal to the model, `EVENTS_DROPPED` 0 | `make top-million-readout`, `runs/top-million.md`, commit 2a0f37b |
| Line coverage | 2,799 of 2,881 RTL lines (97.2 %), every missed line listed with its reason | `make coverage`, `runs/coverage.md`, commit 56257a5 |
| Netlist smoke test | the short case on the synthesized netlist of each image, shell and engine joined, constant-data flip-flops rewritten and 337 and 339 single control sets folded, equal to the model at 574.053 ns; the DP16KD model in the NORMAL write mode of the bitstream | `make netlist`, `runs/netlist-smoke.md`, commit 56257a5 |
| Netlist rewrites proved | on the netlists of the main line (commit 56257a5, those of release run AT): the netlist that is placed is proved equal to the joined netlist before the constant-data, control-set fold, carry-output cut and flip-flop pairing rewrites, with each flip-flop's DI or M data chosen as nextpnr's packer sets it: 109,911 points in the prompt image and 123,482 in the displaced image; a prompt copy with one fold LUT bit flipped fails on one point, and the self-test fails on a flipped fold bit, swapped M inputs and a read carry output cut | `make netlist-equiv`, `make netlist-equiv-planted`, `make netlist-equiv-selftest` (CI), `runs/netlist-equiv.md`, commit 56257a5 |
| Pattern RAM write mode | the RTL's model of the pattern RAM keeps port A's last read during a write, as the DP16KD does in the NORMAL mode that the bitstream sets, so the RTL and the block agree on every cycle; the triplet and table-write testbenches pass with it | commit da35882, `make unit`, CI |
| Four-state run | Icarus from power-up: no control output or domain reset is X or Z after its reset, a readout frame is sent (3,138 crossings, 0 unknown values) | `make fourstate`, CI, `runs/fourstate.md`, commit 56257a5 |
| Register copies | every copy of the engine bus has flip-flops of its own in the synthesized and routed netlists, the network a write token and a request copy for each of its eight groups, the sorter a serial output copy for each of the network's four input groups, and each layer of every triplet six flip-flops of its mean read address, three driving each of its lanes' mean RAMs and nothing else; the check fails on netlists without them (the synthesized and routed netlists of release run AQ fail on the address copies' loads), and an assertion in the engine compares every address copy with its triplet's fields in every cycle, seen failing on a planted copy | `scripts/check_copies.py`, `runs/pnr-closure.md`, release run AT |
| One shell netlist for every image | the shell is synthesized once from the engine's header alone and joined to each image's engine, so all 29,778 shell cells and 12,259 shell nets match by name in both ten-triplet images; a renamed cell fails the check; a shell synthesized with one engine select changed was the same netlist but for the black box's source path | `make shell-same`, CI run of commit 004a098; `doc/floorplan.rst`, "Choosing and regenerating a lock" |
| Synthesis and packing of all four images | with ten triplets prompt 42,896 LUTs (94 % of 45,800) and displaced 48,459 (106 %), with eleven triplets prompt 45,796 (95 % of 48,000) and displaced 50,977 (106 %), before the rewrites of known issue 3; the synthesis budget check fails an image above the budget or, for the displaced images, above these figures, and fails on the netlist of commit fa33633 (49,262 LUTs) and one LUT above each limit | `make synth`, `make synth-images`, `make check-synth-selftest`, CI, release run AT, commit 56257a5 |
| Network fit | reproducible from fixed seeds, every start's loss recorded; prompt network pT at 2 to 5 GeV 1.13 of the generated pT | `runs/report.md`, commit cb5b9cd |
| Units alone at a third over their clock | triplet 191.75 MHz (commit 56257a5) and network 174.03 MHz (commit 35ed6ba, the network of the main line), refsel 197.6, sorter 218.9, prep 288.4 MHz at 160 MHz; link receiver 218.96 MHz at 187 MHz (commit 4804a9f, `make link-ooc`); readout 168.15 and 189.04 MHz; MAC 182.1 MHz; monitor 194.8 MHz; output link 220.1 MHz | `runs/triplet-cells.md`, `runs/engine-ooc.md`, `runs/link-ooc.md`, `runs/readout-ooc.md`, `runs/mac-ooc.md`, `runs/shell-ooc.md` |
| CI within twenty minutes | `.ci/run` passed in 495 s from a fresh clone of commit 9aba472 with an empty HOME; its clean synthesis gave the netlists of release run AT byte for byte | `.ci/run` |

### Open

| Item | State | Source |
| --- | --- | --- |
| Displaced seed 1 | misses `engine_clk` at 119.16 MHz, a network bias register's enable 0.06 ns and the reference selector's `lane_code` 0.02 ns late; it met in release run AQ (known issue 37) | `runs/pnr-closure.md`, release run AT |
| LUT budget | the displaced image takes 106 % of the synthesis budget (known issue 3) | `make synth`, `runs/utilization.md` |
| Assumed budget figures | the pad and board figures that `doc/budgets.rst` marks as assumed are not measured (known issue 5) | `doc/budgets.rst` |
| Untimed toggle window | the accept's slot-phase toggle must land within ±2.92 ns of its bound, which nextpnr does not time (known issue 6) | `doc/specification.rst` |
| Eleven triplets | a trial only, for the next release: with the flow of release 1.0 the displaced image with eleven triplets misses `engine_clk` on seeds 1 to 3 (118.71, 108.40 and 116.17 MHz), and the prompt image with eleven triplets did not finish routing (known issue 14) | `runs/pnr-closure.md`, "Eleven triplets around candidate 8 with repeatable routing" |

## Known issues

Each is listed with its reason. A failing or missing check stays listed until
it passes, and the records in `runs/` keep the issues that were closed.

1. The prompt image is placed with the floorplan's convergence tree region,
   which holds levels 2 to 4 of the tree in the middle of the die. Around
   candidate 13 no prompt seed met without it (release run AN, 101.47 to
   108.74 MHz): the tree sat beside the sorter at the right edge, and the
   triplets' `best` was late by up to 1.23 ns. Around candidate 14 the
   prompt image has been placed with the region only. The region is applied
   to the prompt image only, because with it the displaced image was placed
   anew and its committed seed missed (release run AO), so the two images
   are placed around the one shell lock with different engine floorplans.
   The static placer can leave cells of the region outside it: 8 to 15 of
   its 1,243 cells, all `root_previous` registers, one to three columns to
   its right on the prompt seeds of release run AT.
2. Each triplet lane's nearer-stub test is instantiated as three LUTs in
   three levels, followed by the position LUT, because the mapping in five
   LUTs over two levels that ABC chose at commit fa33633 costs 480 LUTs in
   each image. The lanes' `pick_q` and `position_q` are the nearest engine
   endpoints on displaced seeds 2 and 4 of release run AT (0.15 and 0.21 ns
   of slack), and on displaced seed 4 of run AS a lane was 0.02 ns late,
   with its compare chain placed 24 rows from its registers. The window
   registers (`inside_q`, `same_sign_q`) are not within 0.6 ns on any seed
   of run AT, now that each layer's mean RAMs read from their own address
   register.
3. The displaced image takes 48,459 LUTs against the budget's 45,800 (106 %,
   and 56,547 of the device's 83,640 TRELLIS_COMB, 67 %, after packing, in
   release run AT), and the displaced image with eleven triplets 50,977
   against 48,000 (106 %). In `make utilization`, whose units keep their
   hierarchy, the triplets take 23,007 against 22,000 and the network 5,878,
   since its four feature subtractions, against 4,500 (commit 56257a5,
   `runs/utilization.md`). The synthesis budget check fails an image above
   the budget or, for these two images, above these figures, so a change
   that lowers them must lower the check's limits with them. ABC maps the
   engine for a fixed depth target (2,939 ps in its own delay model), so
   that a change to one unit does not re-map the others; the target was
   read from ABC's log at commit 2a0f37b and is not derived from the
   device's timing. The check reads Yosys' statistics before the netlist
   rewrites, so it does not count the one LUT that
   `scripts/fold_lone_controls.py` adds for each flip-flop that it folds
   (337 in the prompt image, 339 in the displaced image).
4. The playback memory takes 12 DP16KD against the 11 budgeted.
5. Some external timing figures are assumed, not measured: the pad and I/O
   cell figures of the USB FIFO, RGMII, MDIO, backplane and link interfaces
   are nextpnr's fixed values and the board's figures are those that
   `doc/budgets.rst` marks as assumed. The USB FIFO inputs have 0.63 ns of
   set-up margin on them, and the RGMII hold margin is gone at ±6 %
   oscillator duty cycle.
6. The level-1 accept is captured in a fabric register, not its I/O register,
   because nextpnr packs an I/O register only when it is the pad's only load
   and the accept must also reach the `osc_clk` counter. The slot-phase
   toggle must land within ±2.92 ns of its bound, which nextpnr does not
   time.
7. With the engine PLL fed back through its clock tree, the output word
   clock's own insertion must stay within a 2.07 ns lag for the phase
   reference, and nothing measures it (review row R13).
8. `scripts/pnr_crossings.py` bounds the falling-edge inputs and the close of
   the count of accepts not served as the specification does, with I and T_E
   assumed within 0 to 1.0 ns each, and leaves out the flip-flops' aperture
   and the `osc_clk` skew between the two close flip-flops, which nextpnr
   does not model (review row R31, `runs/crossings-check.md`).
9. Hold is computed in nextpnr's delay model, in which the global clock
   network has no delay and no skew, at one corner; LSR and WRE routes of the
   read-back netlist differ from nextpnr's report by up to 18 ps.
10. The floorplan places the block RAMs and seven flip-flops of the untimed
    crossings, each with the LUT that feeds it, and in the prompt image holds
    the convergence tree's upper levels in a region; the rest of the logic is
    placed freely. nextpnr reports
    a failed post-placement validity check and still exits 0 when fixed
    flip-flops of two clocks share a tile, so the site check reads the log
    for it.
11. nextpnr reads fields of the constant-driver cells that
    `flow/local_constants.py` creates before it fills them in, so the routed
    result depended on leftover memory: three runs of one displaced seed
    from one placement gave `engine_clk` 125.31 to 127.60 MHz. The flow runs
    nextpnr with glibc's `malloc.perturb` and `tcache_count` tunables, which
    clear every block that malloc hands out, and displaced seed 2 then
    repeats in every build folder tried (`runs/pnr-closure.md`, "Repeatable
    routing"). The cause stays in nextpnr, so another C library or a change
    of allocator brings the variation back, and the figures of runs before
    run AJ are not those of today's flow: against run AI, which cleared
    only blocks that did not come from the thread cache, the displaced seeds
    of run AJ moved by up to 7.5 MHz with the same placement. The script also binds the new cells
    without nextpnr's validity check, which they cannot pass before
    routing; it relies on choosing a free slice half beside a plain LUT, and
    the bitstreams pack.
12. Around a locked shell the engine places worse than when both move, and a
    lock taken from a passing seed does not carry that seed's result to
    other seeds. The shell regions of the floorplan make the shell compact,
    and the committed lock was placed with them on, but with them on the
    static placer's legaliser stalls on some seeds: on the eleven-triplet
    image, and on three of the seven ten-triplet displaced seeds tried for
    candidate 14, which were stopped after 26 minutes. Why was not found.
    The regions are off by default for the images placed around the lock.
13. The lock holds the shell cells of the netlist of commit e9b7c8f by name.
    A change of shell logic, or of the shell's synthesis, renames cells, and
    the lock check then fails with cells absent, so such a change needs a
    new lock, placed again as `doc/floorplan.rst` describes (known issue
    35). The shell's synthesis reads only the engine's header, so engine
    changes keep the lock. A change of the engine's ports changes that
    header and so the shell's netlist. Yosys orders its work by every name
    that it has read, so the shell's netlist also depends on the other files
    that its synthesis reads and on the Yosys build.
14. Around the lock of release 1.0 (candidate 8), with its flow, no
    eleven-triplet displaced seed of three met `engine_clk` (118.71, 108.40
    and 116.17 MHz): the triplets' `inside_q` and `same_sign_q` were late on
    every seed, and a network weight write (`w1`) and the playback's
    `setting_write` on seed 2. The prompt image with eleven triplets still
    had over half of its arcs to route after 3,400 s on all three seeds. No
    image with eleven triplets has been placed around the committed lock
    (candidate 14), and the floorplan script applies the convergence tree
    region to an eleven-triplet prompt image without a run that shows it
    helps. Eleven triplets are not part of the main line.
15. The engine reset's copies are named by synthesis after the loads of the
    nets that they drive, so the crossings table matches those five names
    and a rename in synthesis makes the crossing check fail; the copy check
    finds them by their data input instead.
16. The keep attribute on an `always_ff` block holds its flip-flops apart in
    synthesis only when the variable is declared in the same generate block.
    `scripts/check_copies.py` requires each network and sorter copy and each
    triplet layer's mean read address copy by name, so a copy added
    elsewhere without a row in that check is not guarded. Memory inference
    also moves a kept register in front of a RAM's read address into the
    RAM and shares the register that it builds again among RAMs read at the
    same address, which left 705 of the 720 mean read address copies
    without loads until the mean RAMs were instantiated (commit 2a0f37b).
    The check follows the loads of the mean read address copies only; the
    network's and the sorter's copies are checked by their flip-flops.
17. The readout builder's `stub_shift` reset reaches 384 flip-flops across
    the die and was late on a trial seed (8.18 ns), and network row 10
    carries overuse in the second router's maps. Neither was changed.
18. `flow/pull_far_cells.py` searches 40 tiles around a far cell's loads
    for a legal slot and still leaves 48 to 120 of 659 to 797 far cells on
    the displaced seeds of release run AT, and 57 to 62 on the prompt
    seeds, for want of one. nextpnr lets a flip-flop share a tile only with
    flip-flops of the same reset net and clock, which is scarce for the
    network's weight and bias registers (a reset per neuron, an enable per
    word) in the engine's dense area.
19. The playback's block RAMs are built without logic for a read and a write
    of one address at one edge (`no_rw_check`). This holds because a memory
    write lands only at the end of slot 2 and the RAMs read used addresses
    at the ends of slots 0 and 1; a simulation assertion checks it in every
    run (seen failing with the write moved), but nothing checks it in the
    netlist or on the board.
20. The triplet's CCU2C chains are only in synthesis, and the drop of the
    even layers through the chains' C input relies on the Yosys `CCU2C`
    model (its carry LUT2 is INIT[3:0] on inputs A and B), which has not
    been checked on the device. With that model `make triplet-equiv` (CI)
    proves the synthesis branch equal to the simulation branch, and `make
    triplet-lockstep-netlist` finds the synthesized triplet equal to the RTL
    in 3,000,000 cycles. The equality with the triplet before the rework is
    shown by simulation only (`make triplet-lockstep`), not proved.
21. `scripts/pair_flops.py` moves 531 flip-flops of the prompt image and 774
    of the displaced image to their M input (synthesis of release run AT), so
    that the packer pairs the same shell cells in every image. The ECP5 cell
    model of Yosys reads M only as a preload value, so no simulation
    exercises the move. On the netlists of the main line (commit 56257a5)
    `make netlist-equiv` proves it with a flip-flop model that reads M where DI is
    not connected, as nextpnr's packer sets the slice; that model is written
    from nextpnr's source and not checked on the board. The carry-output cut
    of `scripts/cut_carry_outs.py` is likewise proved, but no simulation runs
    a netlist with it.
22. The equivalence check of the rewrites takes about 20 minutes and 4 GB per
    image and runs outside CI; CI runs its self-test on a small design. It
    models `TRELLIS_FF`, `LUT4` and `CCU2C` (the last as Yosys reads it) and
    leaves block RAMs, multipliers, distributed RAMs and clock and I/O cells
    as black boxes. Clock connections and power-up values are compared by
    name. A flip-flop with both DI and M connected, or with `LSRMODE` `PRLD`,
    is refused rather than modelled. The eleven-triplet images were not run.
23. The netlist cell models of DP16KD and MULT18X18D are written for the
    test. The simulation stand-ins of the netlist smoke test keep the
    clock-loss, backplane and reset probes idle, so the netlist is run on the
    short case only, with no reset, readout, bus or eleven-triplet case and
    no timing.
24. `scripts/tie_constant_d.py` feeds a constant-data flip-flop from its
    clock enable only where the enable is a plain, active-high net. Three
    shell flip-flops (`mac.phy_reset_n`, `monitor.bx_lost`,
    `readout.reader.close_armed`) keep data 1 and stay loads of the constant
    net; none of them was late in any run.
25. `synth_ecp5` runs ABC9 without its last step (`&mfs`), which aborts on
    this design, and with the engine's fixed depth target of known issue 3.
26. The network's pT of prompt muons is 1.13 of the generated pT at 2 to 5
    GeV against 1.05 for the pT code, because of the hidden layer's gain
    (8-bit weights, shift 7) and unfired layers reading as zero; neuron 6 is
    unused by the charge-symmetric fit (`runs/report.md`).
27. The pT codes of classes 14 and 15, and of 29 and 30, are equal, because
    bits 6:0 saturate at 63.5 GeV.
28. The synthetic data hold at most two muons per crossing, so a third output
    candidate occurs in only 2 of a million crossings; `three_muons` covers
    it at the top level.
29. Tables load at 0.28 to 0.39 host bytes per crossing, and cases plan their
    lead-in on 0.6. The accept test of the first cycle after a reset needs
    the testbench to turn USB stalls off. The displaced orbit-wrap case needs
    four orbits of lead-in, because its checks start at BX 3552 of the first
    orbit and the displaced tables take about 11,300 crossings to load.
30. The PLL simulation model raises LOCK on a crossing-clock edge, so every
    restart after a clock loss would release the engine at the same point of
    the crossing. `top-clockloss` and `top-linkdown` give each clock stop an
    extra lock delay (`+lock_delays`) that aims its restart at a slot and
    output phase. The aims are fixed values found by a scan, not a random
    spread of lock times, and a change that moves a restart fails the run
    until new delays are chosen.
31. The long runs with the densest burst of the trigger rules cover 100,000
    crossings of each image, not a million, and no long run has resets or a
    clock loss. The burst always starts at the first accept, so its phase
    against the orbit is fixed per run.
32. The planted-fault row 10 does not build and row 9 changes only placement
    names, so neither is run; row 8 is equivalent in simulation.
33. `RESET_COUNT` samples each domain reset on `usb_clk`, so a reset shorter
    than one `usb_clk` period, such as one from a brief lock glitch of the
    engine PLL, can go uncounted.
34. The readout reader's path from the MAC's `word_byte` through its pop and
    queue count to `queue_filled` is seven LUTs long and spans the MAC and
    the reader. With the shell placed freely it missed `osc_clk` on three of
    four displaced seeds of commit 4804a9f (by up to 0.35 ns), and the link
    check's `parity_tags`, whose tag compare is eight bits wide since the
    crossing check compares `bx[11:4]`, was 0.14 and 0.30 ns late on one
    prompt seed each around candidates 12 and 13 (`runs/pnr-closure.md`).
    Around candidates 13 and 14, whose shells were placed with the logic
    regions on, `osc_clk` met at 143 MHz or more and `parity_tags` met on
    every seed of release runs AP and AQ.
35. A change of shell logic cannot carry the old lock over: ABC maps the
    whole shell again, so most LUT names of the old lock name other logic.
    Candidate 8 loaded by name (candidate 9) missed `osc_clk` and
    `engine_clk`, the seed of `scripts/seed_lock.py` (candidate 10) missed
    `osc_clk`, and its seed with LUTs placed by their flip-flops (candidate
    11) gave placer estimates far below those of any other placement
    (`engine_clk` 48.45 to 49.80 MHz, word clocks down to 45.81 MHz) and was
    stopped. `scripts/seed_lock.py` stays in the tree, outside the
    build and CI, and runs as it did for candidates 10 and 11 at commit
    cee6fef.
36. The planted-fault table has no `frequency-change` row yet; the operator
    can now be drawn, and a later draw may add one.
37. Displaced seed 1 of release run AT misses `engine_clk` (119.16 MHz): a
    network bias register that the placer put at X109/Y61 takes its enable
    from a select LUT at X35/Y3 (0.06 ns late), and the reference selector's
    `lane_code` is 0.02 ns late. `flow/pull_far_cells.py` does not move that
    register, because one of its loads lies 8 tiles away and the pull does
    not count enables and resets among a cell's connections. It met in release run AQ (124.15 MHz), so
    the main line does not keep the closure of all four displaced seeds.
    The displaced seeds of runs AR to AU missed on whichever near path
    their placement stretched: far network registers with a reset of their
    own, the network's write decode, a triplet lane's compare and the
    pT-code table read (`runs/pnr-closure.md`). Registering the network's
    bias and output-weight enables (commit 95a1636) placed the image anew,
    and every displaced seed missed on the pT-code table read, five LUTs
    deep as in run AT but placed across the left half of the die; it was
    reverted. The table read is not pipelined or held in a region. The first layer's
    weights keep their enable logic and feed their multipliers directly
    (2.63 ns set-up); one of them, 5.35 ns of routing from its multiplier,
    missed on displaced seed 3 of run AS.
