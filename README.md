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

which `.ci/run` calls after installing what it needs. It lints the design in
Verilator, runs the model tests, the unit testbenches of the triplet, prep unit
and sorter, the link, bridge and clocking testbenches, the top-level testbench
scenarios against the reference model, the pin check, synthesis of the whole
prompt image with yosys, packing with nextpnr-ecp5, and the planted-fault
table. Each check that cannot run fails.

Full-size runs are make targets outside CI:

| Target | What it does |
| --- | --- |
| `make pnr SEED=n` | place and route of the prompt image with ten triplets |
| `make pnr-seeds` | the same on seeds 1 to 4, side by side |
| `make release` | seeds without allow-fail and with the strict summary, then the bitstream |
| `make top-100k` | 100,000 consecutive full-rate crossings against the model |
| `make million` | the million-crossing comparison, generating its case with the model if missing |
| `make engine-ooc`, `make link-ooc`, `make bridge-ooc` | out-of-context timing of the units |
| `make clocktest` | place and route of the clock structure alone |

Make `build/` a symbolic link to a folder outside the checkout before you start
(for example `ln -s /var/cache/otf-build build`). Stages are redone when the
content of their inputs changes, not their dates.

## Status

The milestone under way is the shell and the prompt image. Every figure below
names the run record or commit it comes from. Records are in `runs/`.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Model tests | 178 tests pass, each check seen failing on a planted defect | `make model-test`, CI |
| Triplet, prep, sorter against the specification | 2,511 triplet crossings, 4,018 prep and 4,003 sorter vectors, no mismatch; measured depths 10, 2 and 6 cycles | `make unit`, CI |
| Top-level testbench, CI scenarios | short case, two-muon ghost case (two candidates), three-candidate case, one link reset in mid-traffic, output resets on even and odd crossings, all frames match the model | `make top-ci`, CI |
| Million-crossing comparison | 1,010,812 frames at full rate, no mismatch, latency 449.053 ns in every frame | `runs/top-million.md`, RTL of commit 4571efe |
| 100,000-crossing run | 107,250 frames, no mismatch, 1172 s | `runs/top-100k.md`, RTL of commit b8bd4ea |
| Latency on the pins | 449.053 ns (17.96 crossings) in every checked frame of every scenario, limit 24 crossings | `make top-ci`, `doc/verification.rst` |
| Planted faults | 4 of 4 caught (pin site, prep, sorter, triplet) | `tests/faults/table.csv`, `make mutations`, CI |
| Pin plan | every port on its bank, standard and pair, checked against the Trellis database | `make shell-check-pins`, CI |
| Full place and route of the prompt image | ten triplets, 32 input and 8 output lanes placed and routed with `--timing-allow-fail` on commits 4571efe, 52d12c5, 981041b and b8bd4ea: 65 % LUT4, 59 % flip-flops, 120 DP16KD on b8bd4ea | `runs/pnr-prompt10.md` |
| Every clock of the prompt image on one seed | seed 4 of commit b8bd4ea: `engine_clk` 124.58 MHz (120), word clocks 143.95 and 146.33 MHz (140), output word clock 199.60 MHz (140), `osc_clk` 158.15 MHz (125), `usb_clk` 146.28 MHz (60) | `runs/pnr-prompt10.md`, commit b8bd4ea |
| Clock structure | bridged edge clocks and two dividers per side place, route and pack | `runs/clocktest.md` |
| Units alone at a third over their clock | triplet 174.3, refsel 197.6, sorter 218.9, prep 288.4 MHz at 160 MHz; link receiver fabric 203.5 MHz at 187 MHz; output link 220.1 MHz; link check 237.3 MHz; bridge 155.3 MHz at 80 MHz | `runs/engine-ooc.md`, `runs/link-ooc.md`, `runs/shell-ooc.md` |
| CI | `.ci/run` from a fresh clone with an empty HOME passes in 663 s (11 min), with four place-and-route runs and a 100,000-crossing simulation beside it on the same machine | commit b8bd4ea |

### Open

| Item | State | Source |
| --- | --- | --- |
| Timing closure on every seed, hold | one seed closes (seed 4 of b8bd4ea, margins 0.2 to 0.3 ns); seeds 2 and 3 miss `engine_clk` at 80.4 and 97.4 MHz; hold is not shown; the release target fails until every seed closes without `--timing-allow-fail` | `runs/pnr-prompt10.md`, commit b8bd4ea |
| Displaced image, network, readout, MAC, MDIO, playback, clock-loss monitor | specified, not built; ports held idle | `doc/specification.rst` |
| Shell placement lock | not done | `doc/specification.rst`, "Floorplan and the shell" |
| Line coverage, netlist smoke test, four-state Icarus run of the top level | not run | |
| Efficiency and resolution report | not written | |

## Known issues

Each is listed with its reason. Failing or missing checks stay listed until
they pass.

1. The prompt image uses 54,371 LUT4s (65 %, 79 % of the LUT sites in
   nextpnr) on commit b8bd4ea against the 45,800 budgeted. It places and
   routes, but routing is three quarters of the delay of every long path
   (`runs/pnr-prompt10.md`, review row R18). The planned eye-scan sharing and
   single reset style are not done.
2. Timing closes on one seed only. Seed 4 of commit b8bd4ea meets every
   clock with 0.2 to 0.3 ns to spare; seeds 2 and 3 of the same netlist miss
   `engine_clk` at 80.4 and 97.4 MHz through paths that start at the
   registered bus request or the link buffer read address (table read-back,
   pT and priority write decode, lane status pick, link error counters). Seeds vary widely (80 to 125 MHz for `engine_clk` over the runs
   so far), and one seed each of commits 52d12c5 and 981041b was stopped after
   an hour of routing in congestion. The slack histogram of the closing seed
   also shows cross-domain endpoints below zero that were not identified.
3. Hold is not shown. nextpnr prints hold results only when it finds a
   violation, so `scripts/pnr_summary.py --strict` fails on every run.
4. The link receivers are about three times their budget (4,537 LUT cells per
   link against 5,800 for all four), because every lane has its own eye scan.
5. The triplet uses 3,942 LUT cells and 2,287 flip-flops alone against a
   budget of about 2,200 LUTs. The 473 LUT cells it gained in the flip-flop
   cut are taken to be the no-hit clear in front of its adders, which the
   removed entry register used to absorb; this was not measured apart.
6. Tables load at 0.28 to 0.39 host bytes per crossing, a fifth of what the
   USB FIFO can carry, because every word takes a full handshake across the
   register bus crossing. The model's cases assume 0.75, so the top-level
   testbench runs two orbits ahead of every CI case (`TOP_LEAD` in
   `flow/top.mk`) and 70 orbits ahead of the long runs.
7. The synthetic data hold at most two muons per crossing, so a third output
   candidate occurs in only 2 of a million crossings. The directed case
   `three_muons` (`make top-three`) puts three candidates on the output link
   at the top level; the long runs still have almost none.
8. The short CI case uses reference hits from layer 0 only and replays four
   muons, to keep its table load small.
9. The phase-reference bound of the output link (-1.19 ns to 2.38 ns, review
   row R13) is not shown: the routed arrival at the sampling flip-flop (1.33
   to 1.40 ns after the launching edge, seed 4 of commit b8bd4ea) was read,
   but nextpnr does not report the skew between the two PLLs' clock trees.
10. `synth_ecp5` runs ABC9 without its last step (`&mfs`), which aborts on this
    design. The synthesis check fails on any ABC failure.
11. The output-link reset scenario resets the link's logic and not its clock
    divider, so the two output phases are reached through the oscillator's
    start offset, not through a divider restart in mid-run.
12. The pT codes of classes 14 and 15, and of 29 and 30, are equal, because bits
    6:0 saturate at 63.5 GeV.
13. `make unit-icarus` and the link and bridge Icarus runs pass, but the top
    level has not been run in Icarus to the end.
14. The million-crossing comparison was last run on commit 4571efe; the later
    pipeline changes of the engine shell and link check were checked by the
    CI scenarios and the 100,000-crossing run only.
15. The USB FIFO data inputs reach the bridge's response register 8.49 ns
    after the pad on seed 4 of commit b8bd4ea; this was not compared with the
    external timing budget of the specification.
