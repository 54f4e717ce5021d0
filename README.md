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
| `doc/design_review.rst` | review table: failing case, severity, fix, and the test or run that covers it |
| `doc/model.rst` | the reference model, synthetic muons and the table fit |
| `doc/verification.rst` | the top-level testbench and its scenarios |

## Running the tests

The CI test command is

    make test

which `.ci/run` calls after installing what it needs. It lints both images
with ten and eleven triplets in Verilator, runs the model tests, the unit
testbenches of the triplet, prep unit, sorter and network, the link, bridge
and clocking testbenches, the top-level testbench scenarios against the
reference model in both images (including the readout at the trigger-rule
limit and beyond it, clock loss and recovery, a link held down, every domain
reset alone and playback), the pin check, synthesis and packing of the prompt
and displaced images with ten and eleven triplets, and the planted-fault
table. Each check that cannot run fails.

Full-size runs are make targets outside CI:

| Target | What it does |
| --- | --- |
| `make pnr SEED=n [IMAGE=displaced]` | place and route of one image with ten triplets |
| `make pnr-seeds` | the same on seeds 1 to 4, side by side |
| `make release` | seeds without allow-fail and with the strict summary, then the bitstream |
| `make top-100k` | 100,000 consecutive full-rate crossings against the model |
| `make top-100k-readout [IMAGE=displaced]` | 100,000 crossings with accepts at the trigger-rule limit, candidates and every readout frame against the model |
| `make million` | the million-crossing comparison, generating its case with the model if missing |
| `make report` | efficiency and resolution of both images from the model (`runs/report.md`) |
| `make utilization` | cell counts of every unit against the budget |
| `make engine-ooc`, `make network-ooc`, `make link-ooc`, `make bridge-ooc`, `make readout-ooc`, `make mac-ooc`, `make shell-monitor-ooc` | out-of-context timing of the units |
| `make clocktest` | place and route of the clock structure alone |

Make `build/` a symbolic link to a folder outside the checkout before you start
(for example `ln -s /var/cache/otf-build build`). Stages are redone when the
content of their inputs changes, not their dates.

## Status

The shell is built in full and both images are built from the one source.
Every figure below names the run record or commit it comes from. Records are
in `runs/`.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Model tests | 232 tests pass, each check seen failing on a planted defect | `make model-test`, CI, commit fbac604 |
| Triplet, prep, sorter and network against the specification | 2,511 triplet crossings, 4,018 prep and 4,003 sorter vectors, 2,378 network crossings and 6,623 network register accesses, no mismatch | `make unit`, CI |
| Top-level scenarios in CI | 15 scenarios in both images: short, ghost and three-candidate cases, link and output resets, readout at the trigger-rule limit (334 events equal, no drop) and beyond it (346 drops counted and flagged), clock loss with a PLL that fails to relock once, a link held down through recovery, every domain reset alone, playback with the accept generator, and four displaced-image runs with the network checked bit for bit | `runs/top-fbac604.md`, commit fbac604 |
| Latency on the pins | 574.053 ns (22.96 crossings, limit 24) in every frame of every scenario at L = 23, equal in both images; the recovery cases write L = 20 and keep 499.053 ns through every reset and restart | `make top-ci`, `make top-displaced`, commit fbac604 |
| Planted faults | 8 live rows of 11 caught (pin site, prep, sorter, triplet, network, two in the monitor, one in the event builder); rows 9 and 10 (network placement and a multiplier port, synthesis-only code) and row 8 (equivalent in simulation) are listed and not run | `tests/faults/table.csv`, `make mutations`, CI |
| Synthesis and packing of all four images | prompt 50,303 LUTs (110 % of 45,800), displaced 54,798 (120 %), prompt with eleven triplets 53,983 (112 % of 48,000), displaced with eleven 58,034 (121 %); 148 or 160 DP16KD, 98 MULT18X18D | `make synth`, `make synth-images`, CI, commit fbac604 |
| Utilization per unit before and after | links 16,785 to 6,675 LUTs (yosys) and 17,155 to 7,844 TRELLIS_COMB (nextpnr) | `runs/utilization.md` |
| 100,000 crossings of the displaced image | commit f0b918f, displaced and prompt muons, accepts at the trigger-rule limit: 111,678 frames with the network's fields and 1,846 readout frames equal to the model, 574.053 ns in every frame | `runs/top-100k.md` |
| Efficiency and resolution report | 100,000 prompt and 100,000 displaced muons held apart from the fit, both images | `runs/report.md`, `make report` |
| Pin plan | every port on its bank, standard and pair, checked against the Trellis database | `make shell-check-pins`, CI |
| Clock crossings in the routed design | every crossing of seeds 2 and 4 of the prompt image within its bound of the specification's table, the three PLL references over the same primary clock pips | `scripts/pnr_crossings.py`, `runs/pnr-prompt10.md`, commit fbac604 |
| CI from a fresh clone | `.ci/run` with an empty HOME passed in 1,636 s | commit f0b918f |
| Units alone at a third over their clock | triplet 174.3, refsel 197.6, sorter 218.9, prep 288.4, network 175.8 MHz at 160 MHz; link receiver 212.95 MHz at 187 MHz; readout 162.8 and 168.7 MHz at 160 and 166 MHz; MAC 182.1 MHz and monitor 194.8 MHz at 166 MHz; output link 220.1 MHz; bridge 155.3 MHz at 80 MHz | `runs/engine-ooc.md`, `runs/link-ooc.md`, `runs/readout-ooc.md`, `runs/mac-ooc.md`, `runs/shell-ooc.md` |
| Clock structure | bridged edge clocks, two dividers per side and the DCCA on the PLL references place, route and pack | `make clocktest` |
| Million-crossing comparison | 1,010,812 frames at full rate, no mismatch (L = 18, before the readout) | `runs/top-million.md`, RTL of commit 4571efe |
| Every clock of the prompt image on one seed, before the shell was complete | seed 4 of commit b8bd4ea: `engine_clk` 124.58 MHz (120), word clocks 143.95 and 146.33 MHz (140), output word clock 199.60 MHz, `osc_clk` 158.15 MHz, `usb_clk` 146.28 MHz | `runs/pnr-prompt10.md`, commit b8bd4ea |

### Open

| Item | State | Source |
| --- | --- | --- |
| Timing closure of both images with the whole shell | no seed meets every clock. Prompt image, commit fbac604: seeds 2 and 4 miss `engine_clk` (106.15 and 78.95 MHz) and the left word clock (137.63 and 138.16 MHz), seeds 1 and 3 were stopped by the two-hour time-out while routing. Displaced image: seeds 1 and 2 miss `engine_clk` (106.96 and 103.65 MHz), seed 1 also the left and output word clocks; seeds 3 and 4 were stopped by the time-out. On commit f0b918f seed 4 of the prompt image meets every clock but `engine_clk` (106.51 MHz); its other seeds and the displaced image's second round had not finished | `runs/pnr-prompt10.md`, `runs/pnr-displaced10.md` |
| Hold | not shown: nextpnr prints hold results only on a violation | |
| 100,000 crossings of the prompt image at full rate with accepts at the rule limit | commit f0b918f: 79,630 frames and 1,312 readout frames equal to the model, 574.053 ns in every frame, but the first 20,370 data crossings went by during the table load, so not all 100,000 were checked | `runs/top-100k.md` |
| Shell placement lock | not done | `doc/specification.rst`, "Floorplan and the shell" |
| Line coverage, netlist smoke test, four-state Icarus run of the top level | not run | |
| Eleventh triplet closed in both images | synthesized and packed only | CI |

## Known issues

Each is listed with its reason. Failing or missing checks stay listed until
they pass.

1. Both images are over the LUT budget: the prompt image takes 50,303 LUTs
   and the displaced image 54,798 against 45,800 (commit fbac604). The
   pattern triplets alone take 30,970 against 22,000; the triplet's 3,942
   LUT cells include a no-hit clear in front of its adders that was not
   measured apart (`runs/utilization.md`).
2. Timing closure with the whole shell is not reached. On commit fbac604 (`runs/pnr-prompt10.md`, `runs/pnr-displaced10.md`) the late `engine_clk` endpoints are the playback RAM read address and settings, the engine shell's own register decode and lane status pick, all reached from the shell's one copy of the held bus address or read strobe across the die, the engine's table decode, the network's weight-write selects, and the triplet and reference-hit paths that seed 4 of commit b8bd4ea met. Commit f0b918f moves the playback read and the eye-scan limits, which fixes them on seed 4 (every word clock met), but synthesis merged the lane multiplexer's new address copies with the shell's `request_addr`, so that path remains; the playback settings, the shell's write decode, the table decode and the weight selects are not changed. Four of the eight seeds did not finish routing within the flow's two-hour time-out on a machine running eight jobs.
3. Hold is not shown. nextpnr prints hold results only when it finds a
   violation, so `scripts/pnr_summary.py --strict` fails on every run.
4. The links still take 6,675 LUTs against 5,800, counted with the link
   check in the engine. One eye scan per link makes a link lock in 1.8 ms at
   the default settings; the monitor's `LINK_WAIT` (2 ms) covers it with only
   1 % to spare, and the recovery runs use 25,000 cycles (200 µs), less than
   the 283 µs their eye settings can need, although their links aligned in
   time.
5. Review row R20 (high) is open: the orbit marker and the level-1 accept are
   sampled on `engine_clk`, whose phase against the `bx_clk` pin includes
   the DCCA and clock-tree insertion, which nextpnr does not report. An
   insertion of 1.0 to 6.5 ns would take BX 0 one engine cycle early.
   Sampling on the falling edge of the buffered `bx_clk` is the planned fix.
6. Review row R23 (medium) is open: a second loss between the close at
   G + 499 and the gap record's commit stops the count of accepts not served
   for the next outage.
7. The phase-reference bound of the output link (review row R13) rests on
   the PLL static phase error and the clock-tree terms, which nextpnr does
   not model; the DCCA removes the general routing of the references.
   On commit fbac604 all three references come over the same six pips. The routed phase-reference path is 1.88 to 1.95 ns on seed 4 of the prompt image, which leaves the sampling clock 0.43 ns to be early and 2.84 ns to be late, 1.63 to 1.69 ns on seed 2 of the displaced image, and 3.61 to 3.68 ns on its seed 1, which holds only if the output word clock lags `engine_clk` by 1.30 to 4.57 ns, so `scripts/pnr_crossings.py` fails there. nextpnr does not time this crossing, so its length follows the placement.
8. The network's pT of prompt muons is worse than the pT code (median 1.27
   of the generated pT at 2 to 5 GeV against 1.06), and its fit reached the
   good minimum from one of eight starts (`runs/report.md`). Its inputs
   cannot reach the ±256 saturation, because a fired layer lies within -192
   to +190. It takes 4,710 LUTs against 4,500, and its 98 multipliers are
   placed by hand in the DSP rows at Y = 34 and 58, which no closing full
   run has confirmed.
9. Accepts 3 to 6 crossings before a clock stops are dropped and flagged
   instead of shipped, and with every PLL lock stuck high the engine takes
   two crossings on the coasting clock, so the gap record's last good
   crossing can be two crossings late (seen in `top-clockloss`).
10. The not-served count's close needs the routed `l1a` paths within a 4 ns
    window (-2.67 ns to 1.33 ns), which only the full design shows.
11. The recovery scenarios reach the three engine-release slots and both
    output divider phases through fixed oscillator offsets, so a timing
    change of the monitor can lose one; the access "in the first cycle after
    a reset" comes one status read later, because a reset pulse is shorter
    than a bridge command. The overload check accepts a drop flagged in any
    of the events around it.
12. The planted-fault rows 9 and 10 sit in the network's synthesis-only code
    and no simulation reaches them; row 8 is equivalent in simulation (the
    hold counter of `LOCK_HOLD` 512). They stay listed and are not run.
13. Tables load at 0.28 to 0.39 host bytes per crossing, because every word
    takes a full handshake across the register bus crossing; the USB FIFO
    pins in I/O registers made the table load about 22 % slower. The CI
    cases run two orbits ahead, the long runs 70.
14. The synthetic data hold at most two muons per crossing, so a third output
    candidate occurs in only 2 of a million crossings; `three_muons` covers
    it at the top level. The short CI case uses reference hits from layer 0
    only and replays four muons.
15. `synth_ecp5` runs ABC9 without its last step (`&mfs`), which aborts on this
    design. The synthesis check fails on any ABC failure.
16. The pT codes of classes 14 and 15, and of 29 and 30, are equal, because bits
    6:0 saturate at 63.5 GeV.
17. The top level has not been run in Icarus to the end.
18. The million-crossing comparison was last run on commit 4571efe, before
    the readout and at L = 18.
19. The USB FIFO inputs are registered in their I/O cells with 0.63 ns of
    set-up margin on assumed pad figures; nextpnr does not time the pad to
    I/O cell path.
20. The playback memory takes 12 DP16KD against the 11 budgeted for the
    bridge, registers and playback.
21. CI took 27 minutes in a copy of commit fbac604 on a machine running eight
    place-and-route jobs, over the twenty-minute aim; the clock-loss and
    planted-fault runs build their own simulators. `.ci/run` from a fresh clone of commit f0b918f with an empty HOME passed in 1,636 s (27 minutes) with six place-and-route jobs and a long simulation beside it.
