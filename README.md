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
| `make release` | four seeds without allow-fail, then the bitstream |
| `make top-100k` | 100,000 consecutive full-rate crossings against the model |
| `make engine-ooc`, `make link-ooc`, `make bridge-ooc` | out-of-context timing of the units |
| `make clocktest` | place and route of the clock structure alone |

Make `build/` a symbolic link to a folder outside the checkout before you start
(for example `ln -s /var/cache/otf-build build`). Stages are redone when the
content of their inputs changes, not their dates.

## Status
