# Overlap track finder

A trigger board for one overlap muon sector. It takes stubs from twelve logic
layers on 32 LVDS lanes at 560 Mb/s, runs the golden-pattern classifier of *The
algorithm of the CMS Level-1 Overlap Muon Track Finder trigger* (section 2) on
every 40 MHz crossing at 120 MHz, and sends the best three candidates on eight
LVDS lanes a fixed number of crossings later. It is one SystemVerilog source
built into a prompt and a displaced image for the LFE5U-85F, speed grade 8, in
the CABGA756 package. Tables and registers are loaded over a USB FIFO bridge.

The design is described in `doc/`:

| Document | Content |
| --- | --- |
| `doc/specification.rst` | formats, classifier rules, clocks, resets, crossings, latency, readout sizing, timing budgets, register map |
| `doc/interface.rst` | what you see at the ports and registers, and every case where two requests meet |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan |
| `doc/budgets.rst` | external timing budget of every interface, with its assumed figures |
| `doc/floorplan.rst` | floorplan regions, RAM and multiplier sites, the crossing sites and the shell placement lock |
| `doc/design_review.rst` | review table: failing case, severity, fix, and the test or run that covers it |
| `doc/model.rst` | the reference model, synthetic muons and the table fit |
| `doc/verification.rst` | the top-level testbench and its scenarios |

## Running the tests

The CI test command is

    make test

which `.ci/run` calls as `make -k --output-sync=target test` after installing
what it needs, and which prints each failed target with its log at the end.
It lints both images with ten and eleven triplets in Verilator, runs the model
tests, the unit testbenches of the triplet, prep unit, sorter and network and
of table writes while the engine runs, the link, bridge, MAC register,
playback and clocking testbenches, an engine or link reset at every edge of a
table write, the top-level testbench scenarios against the reference model in
both images (including the readout at the trigger-rule limit and beyond it,
clock loss and recovery aimed at every engine-release slot and output phase, a
link held down, every domain reset alone, playback, the orbit wrap and the
backplane capture at engine clock insertions of 0 to 8 ns), the four-state
run in Icarus, the pin check, the self-tests of the hold, shell-lock,
crossing, crossing-site, constant-data, flip-flop pairing, control-set fold,
carry-output cut, far-cell and multiplier constant checks, synthesis and packing of the
prompt and displaced images with ten and eleven triplets, the check that both
images hold the same shell cells and nets by name, and the planted-fault
table. It runs as one make graph, with each simulator built once and shared
by its runs. Each check that cannot run fails.

Full-size runs are make targets outside CI:

| Target | What it does |
| --- | --- |
| `make pnr SEED=n [IMAGE=displaced]` | place and route of one image with ten triplets |
| `make pnr-seeds` | the same on seeds 1 to 4, side by side |
| `make release` | seeds 1 to 4 of both ten-triplet images side by side, without allow-fail, each with the strict summary, hold, crossing, site, copy and lock checks; a summary of every seed (`scripts/release_summary.py`) that fails unless the committed seed of each image (`flow/release.mk`) and one other pass; then the bitstream and placement picture of each committed seed |
| `make top-100k` | 100,000 consecutive full-rate crossings against the model |
| `make top-100k-readout [IMAGE=displaced]` | 100,000 crossings with accepts at the trigger-rule limit, candidates and every readout frame against the model, failing unless every data crossing is checked at one frame per 25 ns and every accept gives its event |
| `make top-million-readout [IMAGE=displaced]` | the same over 1,000,000 crossings |
| `make million` | the million-crossing comparison, generating its case with the model if missing |
| `make report` | efficiency and resolution of both images from the model (`runs/report.md`) |
| `make utilization` | cell counts of every unit against the budget |
| `make engine-ooc`, `make network-ooc`, `make link-ooc`, `make bridge-ooc`, `make readout-ooc`, `make mac-ooc`, `make shell-monitor-ooc` | out-of-context timing of the units |
| `make clocktest` | place and route of the clock structure alone |
| `make coverage` | line coverage of the RTL by the CI testbenches (`runs/coverage.md`) |
| `make netlist` | the short case on the synthesized netlist of each image with the ECP5 cell models |

Every `make pnr` runs the floorplan (`flow/floorplan.py` and the sites of
the untimed crossings in `flow/crossing_sites.py`; set `PNR_FLOORPLAN` empty to
leave both out) and, after routing, the hold check (`scripts/pnr_hold.py`), the
crossing check, the crossing site check, the register copy check, the list of
far cells (`scripts/far_cells.py`, after `flow/pull_far_cells.py` has pulled
them in before routing), the check that no multiplier input is left on a
shared constant net (`scripts/check_local_constants.py`, after
`flow/local_constants.py` has given each DSP block its own constant drivers)
and, where `constraints/shell_lock.txt` exists, the
shell lock check. With a lock, `flow/shell_lock_restore.py` also puts back
before routing any locked cell that the placer moved. `make pnr
LOGIC_REGIONS=1` adds the shell's logic regions to the floorplan (off by
default, see the floorplan guide).

Make `build/` a symbolic link to a folder outside the checkout before you start
(for example `ln -s /var/cache/otf-build build`). Stages are redone when the
content of their inputs changes, not their dates.

## Status

The main line builds both images around one locked shell placement
(`constraints/shell_lock.txt`, commit 74e18eb): `make release` of its RTL,
flow and lock (release run AH) passed, with all four prompt seeds and
displaced seeds 2 (committed) and 3 meeting every clock, hold and every
check, every locked cell at its BEL, and both bitstreams packed, and the
eleven-triplet displaced image met every clock around the same lock on one
seed of three. The history follows.

Release 1.0 is the prompt and displaced images with ten triplets, built
without a shell lock. `make release` from a clean clone of commit a4f556e
(release run P) met every clock, hold and every crossing bound on all four
prompt seeds and on seeds 2 (the committed seed) and 3 of the displaced image.

The commits after it change the RTL and the flow. The network's multipliers
sit in DSP rows 10 and 34 with a copy of each register request per row
(76db689). Unread carry outputs are disconnected and far lone cells pulled in
before routing (01dfae6). The even layers' entries are dropped through the
pair adders instead of a synchronous reset (d204a9d), which lets the
eleven-triplet image through the placer. The engine shell's access decode is
registered (fe7ae4d), the readout reset no longer enters the reader's flush
subtraction (4203fa5), and each DSP block gets constant drivers of its own
before routing (8102d43), which removes the displaced router's tail. On commit fe7ae4d (release run S) all four
prompt seeds met every clock and every displaced seed finished routing inside
the time-out, but only the committed displaced seed met every clock, so
`make release` failed. On commit 8102d43 (release run U) every seed
of both images finished routing in 1,580 to 2,220 s, all four prompt seeds
and displaced seeds 1 and 2 (committed) met every clock, hold and every
crossing bound, and `make release` passed.

The later commits add the lock restore after placement (313dc41) and keep
the far-cell pull off locked cells (b7d5e49), and add the
shell's logic regions as a switch of `make pnr` (0ef147e, 90fb093, off by
default) and a final-stage copy of the engine reset for each group of loads
(2b53f12, 5c936a4). A lock taken from displaced seed 1 of run U (release run
V) failed: seven of eight seeds missed `engine_clk` with the engine spread
around a shell that reached among the triplets, and every seed had locked
cells moved after placement by the far-cell pull, which since commit b7d5e49
leaves them alone. With the regions
and the reset copies (release run Y, commit 5c936a4) all four prompt seeds
and displaced seeds 1 and 3 met every clock, but the committed displaced seed
2 missed, so that release failed. The eleven-triplet image routed for the
first time, without the regions, and missed `engine_clk` by 0.1 to 0.15 ns.

Commits 55d813c and 9a36f65 give the network a copy of its write and clear
tokens and of each register request for each hidden
neuron and the output layer, and a row stage in its read-back. The request
copies per row of commit 76db689 had been merged into one register in
synthesis, because the keep attribute does not hold apart elements of an
array declared outside the generate blocks; the copy check now requires
every network copy. Lock candidate 6, the shell of displaced seed 1 of run
AA (commit 4d4b793, regions on), held both ten-triplet images: `make
release` of commit 9a36f65 with the candidate added (release run AC, branch
commit abd945d) passed, with prompt seeds 2 (committed), 3 and 4 and
displaced seeds 1 and 2 (committed) meeting every clock, hold and every
check, and every locked cell at its BEL. The eleven-triplet image did not
meet `engine_clk` around it (73.70 to 93.76 MHz), so the candidate is not
committed and the main line builds without a lock. Without a lock the
eleven-triplet image of commit 9a36f65 reached 118.75 MHz with every shell
path met; its shell is the next candidate, not yet tried.

`make release` of commit 9a36f65 itself, without a lock and with the regions
off (release run AE), passed: all four prompt seeds and displaced seeds 1, 2
(committed) and 3 met every clock, hold and every check, and every seed
routed in 994 to 1,336 s. Displaced seed 4 missed `engine_clk` by 0.16 ns on
the network's feature subtraction. With the regions on and no lock,
displaced seeds 1 and 3 of the same commit met every clock (run AD).

A lock taken from the eleven-triplet image of commit 9a36f65 (candidate 7,
release run AF) missed on the ten-triplet images, mostly on one shell path:
the playback's twelve RAM outputs sat in an unpacked array that synthesis
made a memory of its own, which took the RAMs' output registers and added
collision logic, eight LUTs from the slot count to the RAM outputs. Commits
3508ffa and debdbae keep the RAMs' output registers, land memory writes at
the end of slot 2 and read a word back from the stub register. Commits
5454024, ece29bc and 1c6d523 register the network's read-back selects and
biases beside its first read stage, give each group of input registers its
own copy of the sorter's serial output and its own feature subtraction, and
add each bias through a register beside its addition. Without a lock
(release run AG, commit ece29bc) every prompt seed met every clock and no
displaced seed did, on shell paths placed afresh in every seed. The shell
of eleven-triplet seed 1 of commit ece29bc, whose only late paths were the
bias additions, is lock candidate 8, and it is the committed lock.

Coverage (97.1 % of lines) and the netlist smoke test passed on the RTL
of the committed lock (commit 7e25c44). The million-crossing runs last ran
on the RTL of commit 64eacf6 and the 100,000-crossing runs on that of commit
f1718cf; neither was run on the current RTL. Every figure below names the run record or commit it comes
from. Records are in `runs/`.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Timing closure of the prompt image, shell locked | all four seeds of release run AH meet every clock and pass every check of `make pnr` (hold, crossings, crossing sites, register copies, multiplier constants, shell lock): `engine_clk` 129.02, 128.01 (committed seed 2), 129.15 and 129.85 MHz at 120 MHz, `osc_clk` 126.89 MHz or more at 125 MHz, word clocks 167.64 MHz or more at 140.02 MHz, `usb_clk` 101.87 MHz or more at 60 MHz; worst hold 0.263 ns | `make release`, `runs/pnr-closure.md`, release run AH, branch commit eda9300 (RTL, flow and lock of commit 74e18eb) |
| Timing closure of the displaced image, shell locked | seeds 2 (committed) and 3 of release run AH meet every clock and pass every check: `engine_clk` 125.94 and 127.60 MHz, `osc_clk` 127.96 MHz or more, word clocks 163.19 MHz or more, `usb_clk` 103.97 MHz or more; worst hold 0.263 ns | `make release`, `runs/pnr-closure.md`, release run AH, branch commit eda9300 |
| One shell placement for every image | lock candidate 8 (32,433 shell cells and 592 carry feed-in cells, from eleven-triplet seed 1 of commit ece29bc) is committed; every locked cell at its BEL on every passing seed of release run AH and on every eleven-triplet seed around it; `make release` passes and both bitstreams pack | `constraints/shell_lock.txt`, `runs/pnr-closure.md`, release run AH, commit 74e18eb |
| Eleven triplets around the lock | the displaced image with eleven triplets meets every clock and passes every check of `make pnr` on seed 1 of three: `engine_clk` 120.29 MHz, `osc_clk` 132.96 MHz, word clocks 171.61 MHz or more, `usb_clk` 107.74 MHz, worst hold 0.263 ns; 59,837 TRELLIS_COMB and 60,109 TRELLIS_FF (71 % and 72 %) | `runs/pnr-closure.md`, "Eleven triplets around candidate 8", branch commit eda9300 |
| Every seed routed | all eight seeds of run AH finish routing, the prompt seeds in 769 to 817 s and the displaced seeds in 1,172 to 1,290 s, and the eleven-triplet seeds in 2,757 to 3,089 s, against the 7,200 s time-out | `runs/pnr-closure.md`, run AH |
| Bitstreams | the committed seed 2 of each image packs | `make release`, run AH |
| Crossings on every routed seed | every row of `scripts/pnr_crossings.py` within the specification's bounds on every passing seed of the release run; the script fails on a planted late toggle and on a missing SDF | `make release`, `make crossings-selftest`, CI, `runs/crossings-check.md` |
| Model tests | 232 tests pass, each check seen failing on a planted defect | `make model-test`, CI |
| Triplet, prep, sorter and network against the specification | 2,511 triplet crossings, 4,018 prep and 4,000 sorter vectors, 2,379 network crossings and 6,540 network register accesses, no mismatch | `make unit`, CI |
| Table writes while the engine runs | twelve pT code and six priority-list writes at every offset to the slots: each crossing sees the old or the new entry, never a mix | `make unit-table-write`, CI |
| Writes cut by a reset | an engine or link reset at every edge of a priority, pT code, mean and pattern write, in every slot: 720 cases, each answered as the specification's "Resets" states, never a partial entry; answer times of the engine shell registers, the tables and the refused ranges measured against the interface document | `make bridge-reset-write`, CI |
| Register bus at the top level | in both images, while every frame is checked against the model: every triplet's pattern and mean entries, the priority list, all pT codes, the network's weights, playback and the readout's engine port read, rewritten and read back, back to back | `make top-bus`, CI |
| Top-level scenarios in CI | both images: short, ghost, three-candidate, link and output resets, readout at and beyond the trigger-rule limit with every accept shipped byte for byte or counted and flagged on the next event, each domain reset with an access in the first cycle after its release, playback, the orbit wrap in the displaced image, the network bit for bit, and clock loss and a link held down with their restarts aimed at engine-release slots 0, 1 and 2 and both output phases | `make top-ci`, `make top-displaced`, CI |
| Backplane capture against the engine clock's insertion | BX 0, every accept's crossing and 574.053 ns on the pins unchanged for insertions of 0 to 8 ns and with the capture on either side of an engine edge, through two resets each; opening the PLL feedback is seen to fail | `make top-backplane`, CI |
| Latency on the pins | 574.053 ns (22.96 crossings, limit 24) in every frame of every scenario at L = 23, equal in both images; the recovery cases write L = 20 and keep 499.053 ns | `make top-ci`, `make top-displaced` |
| Line coverage | 2,750 of 2,832 RTL lines (97.1 %), every missed line listed with its reason | `make coverage`, `runs/coverage.md`, commit 7e25c44 |
| Netlist smoke test | the short case on the synthesized netlist of each image, shell and engine joined, constant-data flip-flops rewritten and 335 and 337 single control sets folded, equal to the model at 574.053 ns | `make netlist`, `runs/netlist-smoke.md`, commit 7e25c44 |
| Four-state run | Icarus from power-up: no control output or domain reset is X or Z after its reset, a readout frame is sent | `make fourstate`, CI |
| Hold on every routed run | worst hold 0.317 ns on `engine_clk`, 0.359 ns or more on the other clocks, on every seed of release runs K, N, P, S, U, Y, AB, AC, AE and AH and runs AA and AD that routed and met its clocks (0.263 ns or more in runs U, Y, AA, AD and AH); the check fails on a planted violation that nextpnr does not report | `runs/pnr-closure.md`, `runs/hold-check.md` |
| Register copies | every copy of the engine bus has flip-flops of its own in the synthesized and routed netlists, the engine reset's first flop feeds five final-stage flip-flops (run Y), the network has a write token and a request copy of its own for each of its eight groups (runs AC, AD), and the sorter a serial output copy for each of the network's four input groups (run AH); the check fails on the single reset flop of run W, on a netlist without the network copies and on one without the serial copies (commit 3508ffa) | `scripts/check_copies.py`, `runs/pnr-closure.md` |
| One shell netlist for every image | the shell is synthesized once with the engine as a black box and joined to each image's engine, so all 30,685 shell cells and 12,975 shell nets match by name in both ten-triplet images; a renamed cell fails the check | `make shell-same`, CI |
| Shell lock loader and check | a lock of 33,469 shell cells, written from one image, binds every cell in both images, and after routing every locked cell sits at its BEL (release run N; with candidate 6's 33,478 cells and 592 carry feed-in cells on every passing seed of runs AB and AC, and candidate 8's 32,433 cells in run AH); the flip-flop pairs are chosen in the netlist so that the packer forms the same clusters in every image | `runs/pnr-closure.md`, `make shell-lock-selftest`, `make pair-flops-selftest`, CI |
| Synthesis and packing of all four images | prompt 43,726 LUTs (95 % of 45,800), displaced 48,895 (107 %), with ten triplets, before the rewrites of known issue 25 (release run AH) | `make synth`, `make synth-images`, CI |
| Triplet cells | 3,033 TRELLIS_COMB (was 3,942) and 191.6 to 197.8 MHz alone, outputs equal cycle for cycle to the previous triplet | `runs/triplet-cells.md`, commit 647d534 |
| Network fit | reproducible from fixed seeds, every start's loss recorded; prompt network pT at 2 to 5 GeV 1.13 of the generated pT (was 1.27) | `runs/report.md`, commit cb5b9cd |
| 100,000 crossings of each image with the readout | every one of the 100,000 data crossings checked at one frame per 25 ns, 129,538 and 175,881 frames and 2,144 and 2,916 readout frames equal to the model, accepts at the rule limit (666.7 kHz on average), `EVENTS_DROPPED` 0 | `make top-100k-readout`, `runs/top-100k.md`, commit f1718cf |
| A million crossings of each image with the readout | 1,000,000 data crossings of each image checked at one frame per 25 ns, 1,029,546 and 1,075,865 frames and 17,144 and 17,916 readout frames equal to the model, accepts at the rule limit, `EVENTS_DROPPED` 0 | `make top-million-readout`, `runs/top-million.md`, commits f1718cf and 64eacf6 |
| External timing budgets | every interface with its margin from the routed committed seeds of both images and its assumed figures marked: USB FIFO inputs set-up 0.63 ns, backplane accept set-up 2.12 ns, MDIO read hold 17.6 ns | `doc/budgets.rst`, `runs/budgets.md`, run K seed 2, commit f1718cf |
| Pin plan | every port on its bank, standard and pair, checked against the Trellis database | `make shell-check-pins`, CI |
| Units alone at a third over their clock | triplet 191.6, refsel 197.6, sorter 218.9, prep 288.4, network 174.03 MHz (commit ece29bc, with four feature subtractions) at 160 MHz; link receiver 212.95 MHz at 187 MHz; readout 168.15 and 189.04 MHz (commit 2a0c2e1); MAC 182.1 MHz; monitor 194.8 MHz; output link 220.1 MHz | `runs/triplet-cells.md`, `runs/engine-ooc.md`, `runs/link-ooc.md`, `runs/readout-ooc.md`, `runs/mac-ooc.md`, `runs/shell-ooc.md` |
| CI within twenty minutes | `.ci/run` passed in 509 s from a fresh clone of commit 47ce82e with an empty HOME on the otherwise idle 15-core machine; all 8 live planted faults caught | `.ci/run`, commit 47ce82e; the same passed in 873 s from a fresh clone of commit c25f2b6, in 1,250 s from a fresh clone of commit d6f4bae beside ten place-and-route runs, in 883 s from a fresh clone of commit 123d6ff beside three, in 637 s from a fresh clone of commit 9a36f65 beside eleven, in 529 s from a fresh clone of commit cf089e4 on the otherwise idle machine, and in 596 s from a fresh clone of commit 2e3d0b8 (the committed lock) beside the coverage and netlist runs |

### Open

| Item | State | Source |
| --- | --- | --- |
| All four displaced seeds meeting timing | around the lock, seed 1 of release run AH misses `engine_clk` at 112.99 MHz on the network's read-back into `read_half` (0.52 ns) and seed 4 at 119.83 MHz on the reference selection's `lane_code` (0.01 ns); earlier, without a lock, seeds of runs U, Y, AE and AG missed (known issues 1 and 35) | `runs/pnr-closure.md`, runs AE, AG and AH |
| Eleven triplets on more than one seed | around the lock, seeds 2 and 3 miss `engine_clk` at 109.57 and 116.70 MHz on the triplets' `inside_q` and `same_sign_q`, a network weight write and the playback's settings decode (known issue 34) | `runs/pnr-closure.md`, "Eleven triplets around candidate 8" |
| Long runs on the current RTL | the million-crossing runs passed on the RTL of commit 64eacf6 and the 100,000-crossing runs on that of commit f1718cf; neither was run on the RTL of the committed lock, which changes the playback and the network | `runs/top-million.md`, `runs/top-100k.md` |

## Known issues

Each is listed with its reason. Failing or missing checks stay listed until
they pass.

1. The displaced seeds that fail miss on paths that start at a far
   register. In run U seed 3 misses `engine_clk` on the engine reset reaching
   the clear of the output buffer's write registers next to the output link
   (9.12 ns), as seed 3 did in run S, and seed 4 misses `osc_clk` on the MAC's
   `word_byte` reaching the reader's pop and flush logic 40 tiles away
   (8.12 ns). In run S the feature subtraction shared by the network's four
   input copies was late to copy 3 at the right end of DSP row 34 on seed 1,
   and in run Y the same path failed displaced seeds 2 and 4 (3.3 to 3.7 ns
   of routing from copy 0 or 1 to copy 3). The engine reset now has a
   final-stage copy for the output link's write side (commit 5c936a4). The
   MAC path is unchanged. Synthesis merges identical logic with identical
   inputs, so four copies of the subtraction were one however they were
   written; since commit ece29bc each copy takes its own copy of the
   sorter's serial output, and no input copy was late in runs AG and AH.
   Around candidate 6 displaced seeds 3 and 4 of run AC miss on a read-back
   flip-flop of the network that the placer put at Y66 among the triplets.
2. Router times depend on the load. Run U shared the machine with the end of
   a router study (load 8 to 12), and runs P, R and S ran beside other runs
   and CI. The tail of a few hundred arcs that stopped displaced seeds in
   runs K to S was the multipliers' constant inputs (`runs/pnr-closure.md`)
   and is gone since commit 8102d43, but `flow/local_constants.py` creates
   cells after placement and binds them without nextpnr's validity check,
   which the new cells cannot pass before routing; it relies on choosing a
   free slice half beside a plain LUT, and the bitstreams pack.
3. The displaced image takes 48,895 LUTs against 45,800 (107 %, 67 % of the
   device's TRELLIS_COMB after packing, run AH), the triplets 23,510 against
   22,000 (`runs/triplet-cells.md`), and the network about 5,900 since its
   four feature subtractions (commit ece29bc) against 4,500.
4. Hold is computed in nextpnr's delay model, in which the global clock
   network has no delay and no skew, at one corner; LSR and WRE routes of the
   read-back netlist differ from nextpnr's report by up to 18 ps.
5. The level-1 accept is captured in a fabric register, not its I/O register,
   because nextpnr packs an I/O register only when it is the pad's only load
   and the accept must also reach the `osc_clk` counter. The slot-phase toggle
   must land within ±2.92 ns of its bound, which nextpnr does not time.
6. With the engine PLL fed back through its clock tree, the output word
   clock's own insertion must stay within a 2.07 ns lag for the phase
   reference, and nothing measures it (review row R13).
7. `scripts/pnr_crossings.py` bounds the falling-edge inputs and the close of
   the count of accepts not served as the specification does, with I and T_E
   assumed within 0 to 1.0 ns each, and leaves out the flip-flops' aperture
   and the `osc_clk` skew between the two close flip-flops, which nextpnr does
   not model (review row R31, `runs/crossings-check.md`).
8. The floorplan places the block RAMs and seven flip-flops of the untimed
   crossings, each with the LUT that feeds it, and no logic. nextpnr reports
   a failed post-placement validity check and still exits 0 when fixed
   flip-flops of two clocks share a tile, so the site check reads the log for
   it.
9. A write answered 0x01 after its domain took it may have landed, and the
   accept generator starts an orbit late when it is enabled after slot 0 of
   BX 3563. Both are stated rules of the specification and tested
   (`make bridge-reset-write`, `make bridge-playback`), not faults.
10. The network's pT of prompt muons is 1.13 of the generated pT at 2 to 5
    GeV against 1.05 for the pT code, because of the hidden layer's gain
    (8-bit weights, shift 7) and unfired layers reading as zero; neuron 6 is
    unused by the charge-symmetric fit (`runs/report.md`).
11. The planted-fault row 10 does not build and row 9 changes only placement
    names, so neither is run; row 8 is equivalent in simulation.
12. The netlist cell models of DP16KD and MULT18X18D are written for the
    test, and the pattern RAM's port A read during a write differs between
    the RTL model (old word) and the block's NORMAL mode (last read).
13. Tables load at 0.28 to 0.39 host bytes per crossing, and cases plan their
    lead-in on 0.6. The accept test of the first cycle after a reset needs
    the testbench to turn USB stalls off. The displaced
    orbit-wrap case needs four orbits of lead-in, because its checks start at
    BX 3552 of the first orbit and the displaced tables take about 11,300
    crossings to load.
14. The synthetic data hold at most two muons per crossing, so a third output
    candidate occurs in only 2 of a million crossings; `three_muons` covers
    it at the top level.
15. `synth_ecp5` runs ABC9 without its last step (`&mfs`), which aborts on this
    design.
16. The pT codes of classes 14 and 15, and of 29 and 30, are equal, because bits
    6:0 saturate at 63.5 GeV.
17. The million-crossing runs use the rule-limit accept pattern (accepts at
    crossings 0, 3, 120 and 123 of every 240), which never reaches the 3-in-100
    rule, so the worst burst that the trigger rules allow is not exercised
    over a long run.
18. The USB FIFO inputs have 0.63 ns of set-up margin on assumed pad figures,
    and the RGMII hold margin is gone at ±6 % oscillator duty cycle
    (`doc/budgets.rst`).
19. The playback memory takes 12 DP16KD against the 11 budgeted.
20. The triplet's CCU2C chains are only in synthesis. `make netlist-triplet`
    (CI) runs the triplet's unit testbench on that branch with the Yosys
    `CCU2C` model and passes, but the model is Yosys' reading of the block,
    and the drop of the even layers through the chains' C input relies on it
    (the carry LUT2 sees only A and B). The lockstep and formal checks of the
    earlier triplet rework are not committed.
21. The PLL simulation model raises LOCK on a crossing-clock edge, so every
    restart after a clock loss would release the engine at the same point of
    the crossing. `top-clockloss` and `top-linkdown` give each clock stop an
    extra lock delay (`+lock_delays`) that aims its restart at a slot and
    output phase (0A and 2B, and 1B). The clock-loss restarts are released at
    the links' orbit lock and move only where the delay changes the word
    clock's phase. The aims are fixed values found by a scan, not a random
    spread of lock times, and a change that moves a restart fails the run
    until new delays are chosen.
22. `scripts/pair_flops.py` moves 141 flip-flops of the prompt image to
    their M input so that the packer pairs the same shell cells in every
    image. The ECP5 cell model of Yosys reads M only as a preload value, so
    the netlist smoke test runs without this rewrite and no simulation
    exercises it; nextpnr's packer makes the same move for every flip-flop
    that it does not pair.
23. `scripts/tie_constant_d.py` feeds a constant-data flip-flop from its clock
    enable only where the enable is a plain, active-high net. Three shell
    flip-flops (`mac.phy_reset_n`, `monitor.bx_lost`,
    `readout.reader.close_armed`) keep data 1 and stay loads of the constant
    net; none of them was late in any run.
24. The simulation stand-ins of the netlist smoke test keep the clock-loss,
    backplane and reset probes idle, so the netlist is run on the short case
    only, with no reset, readout, bus or eleven-triplet case and no timing.
25. `scripts/fold_lone_controls.py` adds one LUT for each flip-flop that it
    folds (334 in the prompt image, 336 in the displaced image), and the
    synthesis budget check reads Yosys' statistics before the rewrites, so it
    does not count them.
26. A shell lock taken from a passing seed does not carry that seed's
    result to other seeds: around candidate 3 the placer put engine cells in
    the space that the locked shell left, far from their loads (a network
    clock-enable LUT at X3/Y4), and no prompt seed finished routing.
27. `scripts/cut_carry_outs.py` and `flow/pull_far_cells.py` change the
    netlist and the placement after synthesis. The cut is checked by its own
    self-test and by `--check` on every image, but the netlist smoke test has
    not been run on a netlist with it. The pull leaves about a third of the
    far cells where they are, for want of a nearer legal slot.
28. The readout builder's `stub_shift` reset reaches 384 flip-flops across
    the die and was late on a trial seed (8.18 ns), and network row 10 now
    carries overuse in the second router's maps. Neither was changed.
29. Locked cells were moved after placement by `flow/pull_far_cells.py`,
    which knew a fixed cell by a BEL attribute that the placer removes: 62 to
    105 locked flip-flops ended off their BEL on every seed of runs V and Z.
    Since commit b7d5e49 the pull leaves every cell bound above strong
    strength, and in runs AB and AC every locked cell was at its BEL on
    every seed that met its clocks. `flow/shell_lock_restore.py` stays as a
    guard and found nothing to restore in run Z.
30. Around a locked shell the engine places worse than when both move:
    around candidate 4 the placer's `engine_clk` estimates fell by about a
    quarter at 2 to 4 % more wire, with logic of one triplet 50 to 110 tiles
    apart (run V). The shell regions make the shell compact, but with them on
    the eleven-triplet image stalls in the legaliser, and why was not found.
    Around candidate 6 (runs AB and AC) the estimates fell from 92 to 111
    MHz to 61 to 94 MHz, and network cells ended at Y45 to Y71 among the
    triplets: the compact shell fills rows 0 to 39 (23,000 cells), the rows
    of the network's two DSP rows.
31. The engine reset's copies are named by synthesis after the loads of the
    nets that they drive, so the crossings table matches those five names
    and a rename in synthesis makes the crossing check fail (as it did in run
    Y before its row was added); the copy check finds them by their data
    input instead.
32. The keep attribute on an `always_ff` block holds its flip-flops apart in
    synthesis only when the variable is declared in the same generate
    block. The network's per-row request copies (commit 76db689) were
    declared outside and had been one register since; commits 55d813c and
    9a36f65 declare the token and request copies in their blocks, and
    `scripts/check_copies.py` requires each network copy by name. A copy
    added elsewhere without a row in that check is not guarded.
33. The playback's block RAMs are built without logic for a read and a write
    of one address at one edge (`no_rw_check`). This holds because a memory
    write lands only at the end of slot 2 and the RAMs read used addresses
    at the ends of slots 0 and 1; a simulation assertion checks it in every
    run (seen failing with the write moved), but nothing checks it in the
    netlist or on the board. A memory write is now answered up to four
    cycles after its request and a read up to six, inside the shell's 16.
34. Around the lock one eleven-triplet seed of three meets `engine_clk`; the
    others miss by 0.2 to 0.8 ns on the triplets' `inside_q` and
    `same_sign_q`, a network weight write (`w1`) and the playback's settings
    decode (`setting_err`, shell logic held by the lock, met on every other
    seed around it). Around candidate 6 no eleven-triplet seed met (73.70 to
    93.76 MHz).
35. The network's read-back into `read_half` (a row select from the read
    copies across the DSP row) is the worst path of displaced seed 1 of
    release run AH (0.52 ns late) and was late on seeds of runs AE, AG and
    on eleven-triplet seeds; it is a register read-back and not on the
    candidates' path, but it is timed at full rate like every other path.
36. The lock holds the shell cells of the netlist of commit ece29bc by name.
    A change of shell logic renames cells, and the lock check then fails
    with cells absent, so such a change needs a new lock, written as
    `runs/pnr-closure.md` describes for candidate 8 and tried on all three
    images. Engine changes keep the lock.
