# External timing budgets: routed figures

`scripts/io_budget.py` reads the routed netlist and nextpnr's SDF of a run and
gives the routed figures of the six external interfaces, with the margins of
*External timing budgets*. That document and the specification's "External
timing budgets" take every routed figure from the committed seed 2 of both
images in release run AT (commit 56257a5), which comes first below. The
sections after it are the history: release runs AQ, AP, AJ (release 1.0), AI and
K, the change to the script that the present backplane capture needed, and
the checks that were seen to fail. Tools were nextpnr-0.11.1 and Yosys 0.69 in
runs K and AI.

## Release run AT, commit 56257a5

Release run AT is `make release` from a clean clone of commit 56257a5 with an
empty build folder. The shell lock is that of run AQ (candidate 14); the
engine changed (the triplets' lanes and mean RAMs). Prompt seed 2 and
displaced seed 2, both committed, passed every check. `scripts/io_budget.py`
read both seeds from the release build folder, with

    python3 scripts/io_budget.py pnr/prompt10/seed2 pnr/displaced10/seed2 \
        --markdown budgets.md --json budgets.json

and ended with exit status 0. Each seed printed the same six lines:

    io-budget: Input lanes: 15 figures, 0 problems
    io-budget: Output lanes: 4 figures, 0 problems
    io-budget: Backplane: 12 figures, 0 problems
    io-budget: USB FIFO: 11 figures, 0 problems
    io-budget: RGMII transmit: 5 figures, 0 problems
    io-budget: MDIO: 9 figures, 0 problems

The input lanes, output lanes, orbit marker and RGMII figures are the tool's
fixed figures and equal those of run AQ. The figures that changed or that
the budgets quote:

| Figure, prompt seed 2 | Run AQ | Run AT |
| --- | --- | --- |
| `l1a_capture` placed at | X77/Y33 SLICEA.FF1 | X77/Y33 SLICEA.FF1 |
| l1a pad to M, d_in (ns) | 2.393 to 2.625 | 2.396 to 2.628 |
| l1a set-up margin, hold margin (ns) | 2.125, 10.412 | 2.122, 10.415 |
| l1a pad to `osc_clk` synchronizer (ns) | 1.879 to 2.238 | 1.879 to 2.238 |
| USB capture to fabric register, hand-off margin (ns) | 1.735, 6.598 | 1.735, 6.598 |
| USB output enable, clock to tristate input (ns) | 1.626 to 2.606 | 1.711 to 2.636 |
| MDC, clock to pad (ns) | 1.356 to 1.659 | 1.356 to 1.659 |
| MDIO output, clock to pad (ns) | 1.371 to 1.707 | 1.371 to 1.707 |
| MDIO output enable, clock to pad (ns) | 2.175 to 2.686 | 2.204 to 2.707 |
| MDIO pad to synchronizer (ns) | 1.129 to 1.317 | 1.129 to 1.317 |
| MDIO write set-up, write hold, write hold of bit 63 (ns) | 169.649, 169.712, 162.516 | 169.649, 169.712, 162.545 |
| MDIO read set-up, read hold (ns) | 61.024, 18.254 | 61.024, 18.254 |
| netlist sha256 | c23b0dc5809a8430 | 9ce4571fdd3c1c2b |

| Figure, displaced seed 2 | Run AQ | Run AT |
| --- | --- | --- |
| `l1a_capture` placed at | X77/Y33 SLICEA.FF1 | X77/Y33 SLICEA.FF1 |
| l1a pad to M, d_in (ns) | 2.706 to 3.004 | 2.163 to 2.363 |
| l1a set-up margin, hold margin (ns) | 1.746, 10.725 | 2.387, 10.182 |
| l1a pad to `osc_clk` synchronizer (ns) | 1.879 to 2.238 | 1.844 to 2.068 |
| USB capture to fabric register, hand-off margin (ns) | 1.858, 6.475 | 1.735, 6.598 |
| USB output enable, clock to tristate input (ns) | 1.616 to 2.904 | 1.849 to 2.653 |
| MDC, clock to pad (ns) | 1.356 to 1.659 | 1.470 to 1.766 |
| MDIO output, clock to pad (ns) | 1.371 to 1.707 | 1.371 to 1.707 |
| MDIO output enable, clock to pad (ns) | 2.177 to 2.679 | 2.204 to 2.707 |
| MDIO pad to synchronizer (ns) | 0.956 to 1.112 | 0.974 to 1.110 |
| MDIO write set-up, write hold, write hold of bit 63 (ns) | 169.649, 169.712, 162.518 | 169.763, 169.605, 162.438 |
| MDIO read set-up, read hold (ns) | 61.229, 18.081 | 61.124, 18.213 |
| netlist sha256 | 6200f781f9e828d7 | d690e363d508da3f |

Each budget takes the worse image: the accept's set-up margin is now 2.12 ns
(prompt image; 1.74 ns in run AQ, displaced image) and its hold margin 10.18
ns (displaced image), the USB hand-off 6.60 ns, the MDIO read hold 18.2 ns
and read set-up 61.0 ns, and the lowest write margin 162.4 ns (the hold of
bit 63 in the displaced image). The accept's route is not locked, so d_in
moved with the engine's placement although `l1a_capture` stayed at X77/Y33.

## Release run AQ, commit 614d333

Release run AQ is `make release` from a clean clone of commit 614d333 with an
empty build folder. Besides RTL changes in the engine, it has a new shell
netlist, because the shell's synthesis now reads only the engine's header
(commit e9b7c8f). The shell was therefore placed again, and lock candidate 14
holds it in both images. Prompt seed 2 and displaced seed 2, both committed,
passed every check. `scripts/io_budget.py` read both seeds from the root of
the release clone, with

    python3 scripts/io_budget.py build/pnr/prompt10/seed2 build/pnr/displaced10/seed2 \
        --markdown budgets.md --json budgets.json

and ended after 33 s with exit status 0. Each seed printed the same six
lines:

    io-budget: Input lanes: 15 figures, 0 problems
    io-budget: Output lanes: 4 figures, 0 problems
    io-budget: Backplane: 12 figures, 0 problems
    io-budget: USB FIFO: 11 figures, 0 problems
    io-budget: RGMII transmit: 5 figures, 0 problems
    io-budget: MDIO: 9 figures, 0 problems

The netlist sha256 is c23b0dc5809a8430 for the prompt seed and
6200f781f9e828d7 for the displaced seed. The new lock places the fabric
registers beside the I/O elsewhere. `l1a_capture` moved from X98/Y28 to
X77/Y33, and the routed delays of the USB capture hand-off, the USB output
enable and the MDIO registers moved with the placement. The script gives no
site for the USB and MDIO registers, only their routed delays. The I/O cells,
edge-clock buffers, input and output lanes, RGMII, the orbit marker and the
margins that rest on assumed figures alone did not move. The figures that
moved are:

| Figure, prompt seed 2 | Run AP | Run AQ |
| --- | --- | --- |
| `l1a_capture` placed at | X98/Y28 SLICEB.FF1 | X77/Y33 SLICEA.FF1 |
| l1a pad to M, d_in (ns) | 2.220 to 2.485 | 2.393 to 2.625 |
| l1a set-up margin, hold margin (ns) | 2.265, 10.239 | 2.125, 10.412 |
| l1a pad to `osc_clk` synchronizer (ns) | 1.879 to 2.237 | 1.879 to 2.238 |
| USB capture to fabric register, hand-off margin (ns) | 1.913, 6.420 | 1.735, 6.598 |
| USB output enable, clock to tristate input (ns) | 1.521 to 2.591 | 1.626 to 2.606 |
| MDC, clock to pad (ns) | 1.438 to 1.734 | 1.356 to 1.659 |
| MDIO output, clock to pad (ns) | 1.122 to 1.386 | 1.371 to 1.707 |
| MDIO output enable, clock to pad (ns) | 1.989 to 2.535 | 2.175 to 2.686 |
| MDIO pad to synchronizer (ns) | 0.721 to 0.830 | 1.129 to 1.317 |
| MDIO write set-up, write hold, write hold of bit 63 (ns) | 170.052, 169.388, 162.255 | 169.649, 169.712, 162.516 |
| MDIO read set-up, read hold (ns) | 61.436, 17.928 | 61.024, 18.254 |
| netlist sha256 | b6cb26733c34c522 | c23b0dc5809a8430 |

| Figure, displaced seed 2 | Run AP | Run AQ |
| --- | --- | --- |
| `l1a_capture` placed at | X98/Y28 SLICEB.FF1 | X77/Y33 SLICEA.FF1 |
| l1a pad to M, d_in (ns) | 2.163 to 2.421 | 2.706 to 3.004 |
| l1a set-up margin, hold margin (ns) | 2.329, 10.182 | 1.746, 10.725 |
| l1a pad to `osc_clk` synchronizer (ns) | 2.024 to 2.395 | 1.879 to 2.238 |
| USB capture to fabric register, hand-off margin (ns) | 2.018, 6.315 | 1.858, 6.475 |
| USB output enable, clock to tristate input (ns) | 1.614 to 2.642 | 1.616 to 2.904 |
| MDC, clock to pad (ns) | 1.528 to 1.828 | 1.356 to 1.659 |
| MDIO output, clock to pad (ns) | 1.353 to 1.651 | 1.371 to 1.707 |
| MDIO output enable, clock to pad (ns) | 1.992 to 2.538 | 2.177 to 2.679 |
| MDIO pad to synchronizer (ns) | 0.946 to 1.100 | 0.956 to 1.112 |
| MDIO write set-up, write hold, write hold of bit 63 (ns) | 169.877, 169.525, 162.164 | 169.649, 169.712, 162.518 |
| MDIO read set-up, read hold (ns) | 61.072, 18.243 | 61.229, 18.081 |
| netlist sha256 | 7f605764798f77f4 | 6200f781f9e828d7 |

In run AQ the two images have the same MDC and MDIO output delays and the
same d_l1a, while d_in still differs between them by up to 0.38 ns.

The worse of the two images, as *External timing budgets* takes it, moves
as follows. The accept now takes its set-up margin from the displaced image,
1.746 ns (2.265 ns, prompt, in run AP), and its hold margin from the prompt
image, 10.412 ns (10.182 ns, displaced). Over both images d_in spans 2.393 to
3.004 ns (2.163 to 2.485 ns), still below the specification's 4.75 ns. The
USB hand-off margin is the displaced image's 6.475 ns (6.315 ns), the capture
reaches its fabric register 1.735 to 1.858 ns after the falling edge (1.913 to
2.018 ns), and the output enable spans 1.616 to 2.904 ns over both images
(1.521 to 2.642 ns). The MDIO read hold now comes from the displaced image,
18.081 ns (17.928 ns, prompt), and the read set-up from the prompt image,
61.024 ns (61.072 ns, displaced). The lowest write margin is still the hold
of bit 63, now the prompt image's 162.516 ns (162.164 ns, displaced), and the
MDIO release moves from 2.538 to 2.686 ns after its edge. The documents quote
these as 1.74 and 10.41 ns for the accept, 6.47 ns for the USB hand-off,
1.74 to 1.86 ns for the capture, 1.62 to 2.90 ns for the output enable,
18.1 ns (read hold), 61.0 ns (read set-up) and 162.5 ns (write) for MDIO, and
2.69 ns for the release. Every assumed figure is unchanged. `l1a_capture` is
at X77/Y33 in both images, as lock candidate 14 places it, 49 columns and 5
rows from its pad (X126/Y38), where candidate 13 left 28 columns and 10 rows.

No figure failed. Only seed 2 of each image was read, and no seed of the
eleven-triplet image.

## Release run AP, commit 767c69c

Release run AP is `make release` from a clean clone of commit 767c69c. The
shell is held by lock candidate 13 and the prompt image places its
convergence tree in a region of its own. Prompt seed 2 and displaced seed 2,
both committed, passed every check. The routed configuration of displaced
seed 2 is byte for byte that of displaced seed 2 of release run AN (commit
8659f6b). `scripts/io_budget.py` read both seeds in the build folder of the
release, with

    python3 scripts/io_budget.py build/pnr/prompt10/seed2 build/pnr/displaced10/seed2 \
        --markdown budgets.md --json budgets.json

and ended after 36 s with exit status 0. Each seed printed the same six
lines:

    io-budget: Input lanes: 15 figures, 0 problems
    io-budget: Output lanes: 4 figures, 0 problems
    io-budget: Backplane: 12 figures, 0 problems
    io-budget: USB FIFO: 11 figures, 0 problems
    io-budget: RGMII transmit: 5 figures, 0 problems
    io-budget: MDIO: 8 figures, 0 problems

The netlist sha256 is b6cb26733c34c522 for the prompt seed and
7f605764798f77f4 for the displaced seed. Both seeds changed against run AJ.
The I/O cells, edge-clock buffers, input and output lanes, RGMII, the orbit
marker and the margins that rest on assumed figures alone did not move. The
figures that moved are:

| Figure, prompt seed 2 | Run AJ | Run AP |
| --- | --- | --- |
| `l1a_capture` placed at | X80/Y37 SLICEA.FF0 | X98/Y28 SLICEB.FF1 |
| l1a pad to M, d_in (ns) | 2.126 to 2.335 | 2.220 to 2.485 |
| l1a set-up margin, hold margin (ns) | 2.415, 10.145 | 2.265, 10.239 |
| l1a pad to `osc_clk` synchronizer (ns) | 2.025 to 2.397 | 1.879 to 2.237 |
| USB capture to fabric register, hand-off margin (ns) | 2.465, 5.868 | 1.913, 6.420 |
| USB output enable, clock to tristate input (ns) | 1.708 to 2.813 | 1.521 to 2.591 |
| MDC, clock to pad (ns) | 1.468 to 1.771 | 1.438 to 1.734 |
| MDIO output, clock to pad (ns) | 1.163 to 1.438 | 1.122 to 1.386 |
| MDIO output enable, clock to pad (ns) | 1.878 to 2.277 | 1.989 to 2.535 |
| MDIO pad to synchronizer (ns) | 0.926 to 1.065 | 0.721 to 0.830 |
| MDIO write set-up, write hold, read set-up, read hold (ns) | 170.030, 169.392, 61.164, 18.163 | 170.052, 169.388, 61.436, 17.928 |

| Figure, displaced seed 2 | Run AJ | Run AP |
| --- | --- | --- |
| `l1a_capture` placed at | X80/Y37 SLICEA.FF0 | X98/Y28 SLICEB.FF1 |
| l1a pad to M, d_in (ns) | 1.870 to 2.051 | 2.163 to 2.421 |
| l1a set-up margin, hold margin (ns) | 2.699, 9.889 | 2.329, 10.182 |
| l1a pad to `osc_clk` synchronizer (ns) | 1.876 to 2.233 | 2.024 to 2.395 |
| USB capture to fabric register, hand-off margin (ns) | 2.651, 5.682 | 2.018, 6.315 |
| USB output enable, clock to tristate input (ns) | 1.950 to 2.791 | 1.614 to 2.642 |
| MDC, clock to pad (ns) | 1.143 to 1.401 | 1.528 to 1.828 |
| MDIO output, clock to pad (ns) | 1.115 to 1.353 | 1.353 to 1.651 |
| MDIO output enable, clock to pad (ns) | 1.878 to 2.277 | 1.992 to 2.538 |
| MDIO pad to synchronizer (ns) | 0.895 to 1.031 | 0.946 to 1.100 |
| MDIO write set-up, write hold, read set-up, read hold (ns) | 169.790, 169.714, 61.568, 17.807 | 169.877, 169.525, 61.072, 18.243 |
| netlist sha256 | 398d073a8a8255a5 | 7f605764798f77f4 |

The worse of the two images, as *External timing budgets* takes it, moves
as follows. The accept keeps its set-up margin from the prompt image, now
2.265 ns (2.415 ns in run AJ), and its hold margin from the displaced image,
now 10.182 ns (9.889 ns). Over both images d_in spans 2.163 to 2.485 ns
(1.870 to 2.335 ns). The USB hand-off margin is the displaced image's 6.315 ns
(5.682 ns), and the output enable spans 1.521 to 2.642 ns over both images
(1.708 to 2.813 ns). The MDIO read hold now comes from the prompt image,
17.928 ns (17.807 ns, displaced), and the read set-up from the displaced
image, 61.072 ns (61.164 ns, prompt). The worst write margin is still the
prompt image's write hold, 169.388 ns (169.392 ns), and the MDIO release
moves from 2.277 to 2.538 ns after its edge. The documents quote these as
2.26 and 10.18 ns for the accept, 6.31 ns for the USB hand-off, and 17.9 ns
(read hold), 61.1 ns (read set-up) and 169.4 ns (write) for MDIO. Every
assumed figure is unchanged. `l1a_capture` is at X98/Y28 in both images, as lock candidate 13
places it, 28 columns and 10 rows from its pad (X126/Y38), where the lock of
release 1.0 left 46 columns and 1 row.

Only seed 2 of each image was read, and no seed of the eleven-triplet image.

### The write hold of bit 63, read again from run AP

The master releases MDIO after bit 63 at the last edge of the bit's high
phase, one `osc_clk` cycle before MDC falls, so the last bit of a write is
held 192 ns after the rising edge of MDC, not 200 ns. `scripts/io_budget.py`
now gives this margin as a figure of its own, 192 ns plus the output enable's
least clock-to-pad delay, less MDC's largest, the 20 ns of pins and board and
the PHY's 10 ns hold. It read the same two seeds of run AP again with the
command above and ended after 38 s with exit status 0 and 0 problems on every
interface. The MDIO section now prints 9 figures; every other figure is the
same as in the read above.

| Figure | Prompt seed 2 | Displaced seed 2 |
| --- | --- | --- |
| write hold margin, bit 63 (ns) | 162.255 | 162.164 |

The lowest write margin of the two images is therefore the displaced image's
hold of bit 63, 162.164 ns, which the documents quote as 162.2 ns in place of
169.4 ns. The read margins are not affected: a read frame releases MDIO at the
start of bit 46, long before bit 63.

## Release run AJ, commit 43bae95: release 1.0

Release run AJ is release run AI with malloc's thread cache off in nextpnr
(`runs/pnr-closure.md`, "Repeatable routing"). The prompt image creates no
cells after placement, and its seed 2 is the same as in run AI to the
configuration (sha256 93079bec...). The displaced seed 2 routed differently.
`scripts/io_budget.py` read both committed seeds of run AJ in its build
folder, writing nothing there, and ended with exit status 0 and 0 problems
on every interface:

    python3 scripts/io_budget.py $RUN/pnr/prompt10/seed2 $RUN/pnr/displaced10/seed2 \
        --markdown budgets.md --json budgets.json

Only displaced figures moved against run AI. `doc/budgets.rst` and the
specification's "External timing budgets" now quote run AJ.

| Figure, displaced seed 2 | Run AI | Run AJ |
| --- | --- | --- |
| l1a pad to M, d_in (ns) | 2.364 to 2.627 | 1.870 to 2.051 |
| l1a set-up margin, hold margin (ns) | 2.123, 10.383 | 2.699, 9.889 |
| l1a pad to `osc_clk` synchronizer (ns) | 1.876 to 2.234 | 1.876 to 2.233 |
| USB capture to fabric register, hand-off margin (ns) | 2.507, 5.826 | 2.651, 5.682 |
| USB output enable, clock to tristate input (ns) | 1.765 to 2.791 | 1.950 to 2.791 |
| MDIO output, clock to pad (ns) | 1.272 to 1.549 | 1.115 to 1.353 |
| MDIO output enable, clock to pad (ns) | 1.728 to 2.114 | 1.878 to 2.277 |
| MDIO pad to synchronizer (ns) | 0.891 to 1.027 | 0.895 to 1.031 |
| MDIO write set-up, write hold, read set-up, read hold (ns) | 169.594, 169.871, 61.572, 17.803 | 169.790, 169.714, 61.568, 17.807 |
| netlist sha256 | 792460c2f2852e5c | 398d073a8a8255a5 |

The worse of the two images, as `doc/budgets.rst` takes it, changes in three
places: the accept's set-up margin is now the prompt image's 2.415 ns
(2.123 ns in run AI), its hold margin the displaced image's 9.889 ns
(10.145 ns), and the USB hand-off margin 5.682 ns (5.826 ns). The MDIO
margins round to the same figures, and every assumed figure is unchanged.
`l1a_capture` is at X80/Y37 in both images, as the lock places it.

## Release run AI, commit 2043173

`make release` was run from a clean clone of main at commit 2043173. The shell
of both images is placed by the committed shell lock
(`constraints/shell_lock.txt`), and the lock check of seed 2 reports every
shell cell at its BEL in both images:

    Locked shell cells at their BEL: 32433 of 32433.

### Runs read

| Run | Image | Seed | Timing | Netlist sha256 (first 16 digits) | SDF |
| --- | --- | --- | --- | --- | --- |
| release run AI, commit 2043173 | prompt | 2 (committed) | every clock met, `engine_clk` 128.01 MHz, worst hold 0.317 ns | d62fcb22fe8281b7 | written by `make pnr` of that run |
| release run AI, commit 2043173 | displaced | 2 (committed) | every clock met, `engine_clk` 123.33 MHz, worst hold 0.317 ns | 792460c2f2852e5c | written by `make pnr` of that run |

`make pnr` ended both seeds with status 0, the crossing check included. Both
were read in the build folder of that run, with nothing written to it.

### Command and result

With `RUN` the build folder of release run AI:

    python3 scripts/io_budget.py $RUN/pnr/prompt10/seed2 $RUN/pnr/displaced10/seed2 \
        --markdown build/budgets.md --json build/budgets.json

Both seeds have their own SDF, so `--sdf-dir` and `--write-sdf` were left
out. The command took 46 s and at most 1.9 GB, and ended with exit status 0.
Each run printed the same six lines:

    io-budget: Input lanes: 15 figures, 0 problems
    io-budget: Output lanes: 4 figures, 0 problems
    io-budget: Backplane: 12 figures, 0 problems
    io-budget: USB FIFO: 11 figures, 0 problems
    io-budget: RGMII transmit: 5 figures, 0 problems
    io-budget: MDIO: 8 figures, 0 problems

Every margin of the script agrees with the one computed from the formulas of
*External timing budgets* and the routed figures below. Where the two images
differ, that document uses the worse:

| Interface | Worst margin | From |
| --- | --- | --- |
| input lanes | 380 ps each side at `EYE_STEP` 8, 468 ps at 1 | assumed figures, both images |
| backplane, orbit marker | set-up 4.75 ns, hold 8.25 ns | assumed figures, both images |
| backplane, accept | set-up 2.12 ns, hold 10.14 ns | d_in 2.627 ns in the displaced image, 2.126 ns in the prompt image |
| USB FIFO inputs | set-up 0.63 ns, hold 6.33 ns, hand-off 5.83 ns | hand-off from the displaced image |
| USB FIFO outputs | set-up 1.67 ns | assumed figures, both images |
| RGMII transmit | set-up 0.5 ns, hold 0.5 ns | assumed figures, both images |
| MDIO | read hold 17.8 ns, read set-up 61.2 ns, write 169.4 ns | read hold from the displaced image, read set-up and write hold from the prompt image |

The accept hold margin is 10.145 ns to the picosecond, and is given as
10.14 ns so that it is not rounded up.

### Figures

The two columns are seed 2 of each image in release run AI, commit 2043173.

#### Input lanes

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| link 0 edge-clock buffers | left_eclk$eclk6_1$buffer (X0/Y47/ECLKBUF1) | left_eclk$eclk6_1$buffer (X0/Y47/ECLKBUF1) |
| link 1 edge-clock buffers | left_eclk$eclk7_1$buffer (X0/Y46/ECLKBUF1) | left_eclk$eclk7_1$buffer (X0/Y46/ECLKBUF1) |
| link 2 edge-clock buffers | link_eclk[2]$eclk2_0$buffer (X126/Y46/ECLKBUF0) | link_eclk[2]$eclk2_0$buffer (X126/Y46/ECLKBUF0) |
| link 3 edge-clock buffers | link_eclk[2]$eclk3_0$buffer (X126/Y47/ECLKBUF0) | link_eclk[2]$eclk3_0$buffer (X126/Y47/ECLKBUF0) |
| pad to IDDRX2F (ns) | 0.150 to 0.150 | 0.150 to 0.150 |
| left PLL output to IDDRX2F (ns) | 0.400 to 0.400 | 0.400 to 0.400 |
| right PLL output to IDDRX2F (ns) | 0.400 to 0.400 | 0.400 to 0.400 |
| spread of edge-clock arrival in a link (ns) | 0.000 | 0.000 |
| lanes with IDDRX2F and a scanned DELAYF | 32 | 32 |
| eye after jitter, ISI and sampling window (ns) | 0.986 | 0.986 |
| DELAYF range margin over one bit and one eye (ns) | 0.404 | 0.404 |
| centring error at EYE_STEP 1 (ns) | 0.025 | 0.025 |
| margin each side at EYE_STEP 1 (ns) | 0.468 | 0.468 |
| centring error at EYE_STEP 8 (ns) | 0.113 | 0.113 |
| margin each side at EYE_STEP 8 (ns) | 0.380 | 0.380 |

#### Output lanes

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| lanes with ODDRX2F and DELAYG | 8 | 8 |
| edge-clock buffers | out_eclk$eclk3_1$buffer (X126/Y47/ECLKBUF1) | out_eclk$eclk3_1$buffer (X126/Y47/ECLKBUF1) |
| PLL output to pad (ns) | 0.350 to 0.350 | 0.350 to 0.350 |
| lane-to-lane skew (ns) | 0.000 | 0.000 |

#### Backplane

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| bx_clk pad to DCCA (ns) | 0.250 | 0.250 |
| DCCA to orbit register clock (ns) | 0.000 | 0.000 |
| orbit pad to I/O register (ns) | 0.050 | 0.050 |
| orbit set-up margin (ns) | 4.750 | 4.750 |
| orbit hold margin (ns) | 8.250 | 8.250 |
| l1a pad to osc_clk synchronizer, d_l1a (ns) | 2.025 to 2.397 | 1.876 to 2.234 |
| DCCA to l1a register clock (ns) | 0.000 | 0.000 |
| l1a register | l1a_capture_TRELLIS_FF_Q (X80/Y37/SLICEA.FF0) | l1a_capture_TRELLIS_FF_Q (X80/Y37/SLICEA.FF0) |
| l1a pad to M, d_in (ns) | 2.126 to 2.335 | 2.364 to 2.627 |
| l1a register set-up, hold (ns) | 0.000, 0.231 | 0.000, 0.231 |
| l1a set-up margin (ns) | 2.415 | 2.123 |
| l1a hold margin (ns) | 10.145 | 10.383 |

#### USB FIFO

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| inputs in I/O registers on the falling edge | 10 | 10 |
| outputs in I/O registers on the rising edge | 11 | 11 |
| usb_clk pad to I/O register clocks (ns) | 0.250 to 0.250 | 0.250 to 0.250 |
| pad to input register (ns) | 0.050 to 0.050 | 0.050 to 0.050 |
| output register to pad (ns) | 0.100 to 0.100 | 0.100 to 0.100 |
| falling-edge capture to fabric register, set-up included (ns) | 2.465 | 2.507 |
| hand-off margin to the next rising edge (ns) | 5.868 | 5.826 |
| output enable, clock to tristate input (ns) | 1.708 to 2.813 | 1.765 to 2.791 |
| input set-up margin (ns) | 0.633 | 0.633 |
| input hold margin (ns) | 6.333 | 6.333 |
| output set-up margin (ns) | 1.667 | 1.667 |

#### RGMII transmit

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| pins in ODDRX1F on osc_clk | 6 | 6 |
| osc_clk pad to RGMII pads (ns) | 0.350 to 0.350 | 0.350 to 0.350 |
| skew between the six pins (ns) | 0.000 | 0.000 |
| set-up margin at the PHY (ns) | 0.500 | 0.500 |
| hold margin at the PHY (ns) | 0.500 | 0.500 |

#### MDIO

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| MDC, clock to pad (ns) | 1.468 to 1.771 | 1.143 to 1.401 |
| MDIO out, clock to pad (ns) | 1.163 to 1.438 | 1.272 to 1.549 |
| MDIO enable, clock to pad (ns) | 1.878 to 2.277 | 1.728 to 2.114 |
| MDIO pad to synchronizer, set-up included (ns) | 0.926 to 1.065 | 0.891 to 1.027 |
| write set-up margin (ns) | 170.030 | 169.594 |
| write hold margin (ns) | 169.392 | 169.871 |
| read set-up margin (ns) | 61.164 | 61.572 |
| read hold margin (ns) | 18.163 | 17.803 |


### Run K against run AI

Only the figures of fabric routes, and the margins built on them, moved. The
I/O cells, edge-clock buffers, input and output lanes, RGMII, the orbit
marker and the margins that rest on assumed figures alone are unchanged.

| Figure | Run K (f1718cf), prompt / displaced | Run AI (2043173), prompt / displaced |
| --- | --- | --- |
| `l1a_capture` placed at | X77/Y33 SLICEA.FF1 / X77/Y33 SLICEB.FF0 | X80/Y37 SLICEA.FF0 in both |
| d_in, accept pad to `l1a_capture` (ns) | 2.396 to 2.628 / 2.297 to 2.529 | 2.126 to 2.335 / 2.364 to 2.627 |
| accept set-up margin (ns) | 2.122 / 2.221 | 2.415 / 2.123 |
| accept hold margin (ns) | 10.415 / 10.316 | 10.145 / 10.383 |
| d_l1a, accept pad to its `osc_clk` synchronizer (ns) | 1.879 to 2.237 / 2.219 to 2.546 | 2.025 to 2.397 / 1.876 to 2.234 |
| USB capture to the fabric register, set-up included (ns) | 1.595 / 2.134 | 2.465 / 2.507 |
| USB hand-off margin (ns) | 6.738 / 6.199 | 5.868 / 5.826 |
| USB output enable, clock to tristate input (ns) | 1.365 to 2.418 / 1.777 to 2.676 | 1.708 to 2.813 / 1.765 to 2.791 |
| MDC, clock to pad (ns) | 1.760 to 2.054 / 1.100 to 1.353 | 1.468 to 1.771 / 1.143 to 1.401 |
| MDIO out, clock to pad (ns) | 1.645 to 1.951 / 1.100 to 1.353 | 1.163 to 1.438 / 1.272 to 1.549 |
| MDIO enable, clock to pad (ns) | 2.390 to 2.835 / 1.564 to 1.957 | 1.878 to 2.277 / 1.728 to 2.114 |
| MDIO pad to synchronizer, set-up included (ns) | 0.721 to 0.830 in both | 0.926 to 1.065 / 0.891 to 1.027 |
| MDIO write set-up, hold margin (ns) | 169.809, 169.591 / 169.747, 169.747 | 170.030, 169.392 / 169.594, 169.871 |
| MDIO read set-up, hold margin (ns) | 61.116, 18.250 / 61.817, 17.590 | 61.164, 18.163 / 61.572, 17.803 |

In run K nextpnr placed the shell of each image on its own, so the registers
at the fabric end of these paths sat wherever the placer put them for that
image. In run AI the lock puts every shell cell at the same BEL in both
images, `l1a_capture` at X80/Y37, 46 columns from its pad (X126/Y38) where
run K had 49. The routes are not locked and are found around a different
engine in each image, so the images still differ, by up to 0.37 ns (MDC,
clock to pad) against 0.88 ns (MDIO enable) in run K. No margin came near
zero. The accept keeps 2.12 ns of set-up, the USB hand-off loses 0.37 ns and
keeps 5.83 ns, and the MDIO read hold gains 0.2 ns. The worst MDIO write
margin drops from 169.6 to 169.4 ns, and the MDIO release moves from 2.84 to
2.28 ns after its edge.

### Not checked in run AI

- Seeds 1, 3 and 4 of run AI were not read, and neither was any seed of the
  eleven-triplet image.
- The script was not changed, and the bad inputs of "Checks seen failing"
  were not run again on the run AI netlists. Those checks were run by hand and
  no make target repeats them.
- Everything under "Not checked in run K" that rests on assumed figures
  still applies. The place of `l1a_capture` is now fixed by the lock,
  but its route is not.

## Release run K, commit f1718cf

### Runs read

| Run | Image | Seed | Timing | Netlist sha256 (first 16 digits) | SDF |
| --- | --- | --- | --- | --- | --- |
| release run K, commit f1718cf | prompt | 2 (committed) | every clock met, `engine_clk` 121.76 MHz, hold met | 498d4c531e638b8f | written by `make pnr` of that run |
| release run K, commit f1718cf | displaced | 2 (committed) | every clock met, `engine_clk` 122.80 MHz, hold met | d6e735ba65ec1d98 | written by `make pnr` of that run |

Both seeds were routed by `make release` in the build folder of that run and
were read there, with nothing written to it. `make pnr` ended both with
status 2 in the crossing check, after the hold check had passed:

    pnr-crossings: FAIL no row of the crossings table for bx_clk -> engine_clk at engine_shell.phase_ref_early.DI

That check comes after routing and the SDF, so it changes no figure here.

### Backplane capture in the script

Commit b48ac97 takes the orbit marker in its I/O register and the accept in
a fabric flip-flop (`l1a_capture`), both on the falling edge of `bx_ref`,
because nextpnr packs an input register only as its pad's one load and the
accept's pad also feeds the `osc_clk` counter. The script still required
both in I/O registers. On prompt seed 2 of release run J (commit a3c45da) it
read every other figure and ended with exit status 1:

    io-budget: FAIL Backplane: l1a is not taken in its I/O register on the falling edge of bx_ref
    (the planned capture); it is taken by l1a_capture_TRELLIS_FF_Q on bx_clk$tr_io falling

Every other cell and net name that the script looks up was still found. The
script now expects the marker in its I/O register and the accept in exactly
one fabric flip-flop, both on the falling edge behind `clocks.bx_buffer`, and
fails when a pad reaches any other register (the accept's `osc_clk`
synchronizer apart). It reads d_in from the SDF, adds the flip-flop's own
set-up and hold, and derives both margins with the `bx_clk` duty cycle and
the insertion I of the specification's "Backplane signals". Its old margins
(6.0 and 10.5 ns) left out the duty cycle and I.

After the change, run J read with exit status 0 in 34 s:

| Figure, release run J (a3c45da), seed 2 | Prompt | Displaced |
| --- | --- | --- |
| d_in, accept pad to `l1a_capture` (ns) | 2.655 to 2.968 | 2.393 to 2.625 |
| accept set-up, hold margin (ns) | 1.782, 10.674 | 2.125, 10.412 |
| USB capture to fabric register (ns) | 1.439 | 1.817 |
| MDIO read set-up, hold margin (ns) | 61.226, 18.131 | 61.411, 17.938 |

The displaced seed 2 of run J missed `engine_clk` (99.45 MHz) and had no
SDF, so `--write-sdf` wrote one from its routed netlist with the nextpnr
command of *External timing budgets*, one nextpnr at a time.

### Command and result

With `RUN` the build folder of release run K:

    python3 scripts/io_budget.py $RUN/pnr/prompt10/seed2 $RUN/pnr/displaced10/seed2 \
        --sdf-dir build/sdf --write-sdf --markdown build/rk/budgets.md --json build/rk/budgets.json

Both runs had their own SDF, so none was written. The command took 38 s and
at most 1.9 GB, and ended with exit status 0:

    io-budget: Backplane: 12 figures, 0 problems
    io-budget: USB FIFO: 11 figures, 0 problems
    io-budget: RGMII transmit: 5 figures, 0 problems
    io-budget: MDIO: 8 figures, 0 problems
    io-budget: done

Where the two images differ, *External timing budgets* uses the worse:

| Interface | Worst margin | From |
| --- | --- | --- |
| input lanes | 380 ps each side at `EYE_STEP` 8, 468 ps at 1 | assumed figures, both images |
| backplane, orbit marker | set-up 4.75 ns, hold 8.25 ns | assumed figures, both images |
| backplane, accept | set-up 2.12 ns, hold 10.32 ns | d_in 2.628 ns in the prompt image, 2.297 ns in the displaced image |
| USB FIFO inputs | set-up 0.63 ns, hold 6.33 ns, hand-off 6.20 ns | hand-off from the displaced image |
| USB FIFO outputs | set-up 1.67 ns | assumed figures, both images |
| RGMII transmit | set-up 0.5 ns, hold 0.5 ns | assumed figures, both images |
| MDIO | read hold 17.6 ns, read set-up 61.1 ns, write 169.6 ns | read hold from the displaced image, read set-up and write hold from the prompt image |

### Figures

Figures of I/O cells and clock networks are nextpnr's fixed values (see
*External timing budgets*). Margins are computed with the assumed figures named
there. The two columns are seed 2 of each image in release run K, commit
f1718cf.

#### Input lanes

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| link 0 edge-clock buffers | left_eclk$eclk6_1$buffer (X0/Y47/ECLKBUF1) | left_eclk$eclk6_1$buffer (X0/Y47/ECLKBUF1) |
| link 1 edge-clock buffers | left_eclk$eclk7_1$buffer (X0/Y46/ECLKBUF1) | left_eclk$eclk7_1$buffer (X0/Y46/ECLKBUF1) |
| link 2 edge-clock buffers | link_eclk[2]$eclk2_0$buffer (X126/Y46/ECLKBUF0) | link_eclk[2]$eclk2_0$buffer (X126/Y46/ECLKBUF0) |
| link 3 edge-clock buffers | link_eclk[2]$eclk3_0$buffer (X126/Y47/ECLKBUF0) | link_eclk[2]$eclk3_0$buffer (X126/Y47/ECLKBUF0) |
| pad to IDDRX2F (ns) | 0.150 to 0.150 | 0.150 to 0.150 |
| left PLL output to IDDRX2F (ns) | 0.400 to 0.400 | 0.400 to 0.400 |
| right PLL output to IDDRX2F (ns) | 0.400 to 0.400 | 0.400 to 0.400 |
| spread of edge-clock arrival in a link (ns) | 0.000 | 0.000 |
| lanes with IDDRX2F and a scanned DELAYF | 32 | 32 |
| eye after jitter, ISI and sampling window (ns) | 0.986 | 0.986 |
| DELAYF range margin over one bit and one eye (ns) | 0.404 | 0.404 |
| centring error at EYE_STEP 1 (ns) | 0.025 | 0.025 |
| margin each side at EYE_STEP 1 (ns) | 0.468 | 0.468 |
| centring error at EYE_STEP 8 (ns) | 0.113 | 0.113 |
| margin each side at EYE_STEP 8 (ns) | 0.380 | 0.380 |

#### Output lanes

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| lanes with ODDRX2F and DELAYG | 8 | 8 |
| edge-clock buffers | out_eclk$eclk3_1$buffer (X126/Y47/ECLKBUF1) | out_eclk$eclk3_1$buffer (X126/Y47/ECLKBUF1) |
| PLL output to pad (ns) | 0.350 to 0.350 | 0.350 to 0.350 |
| lane-to-lane skew (ns) | 0.000 | 0.000 |

#### Backplane

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| bx_clk pad to DCCA (ns) | 0.250 | 0.250 |
| DCCA to orbit register clock (ns) | 0.000 | 0.000 |
| orbit pad to I/O register (ns) | 0.050 | 0.050 |
| orbit set-up margin (ns) | 4.750 | 4.750 |
| orbit hold margin (ns) | 8.250 | 8.250 |
| l1a pad to osc_clk synchronizer, d_l1a (ns) | 1.879 to 2.237 | 2.219 to 2.546 |
| DCCA to l1a register clock (ns) | 0.000 | 0.000 |
| l1a register | l1a_capture_TRELLIS_FF_Q (X77/Y33/SLICEA.FF1) | l1a_capture_TRELLIS_FF_Q (X77/Y33/SLICEB.FF0) |
| l1a pad to M, d_in (ns) | 2.396 to 2.628 | 2.297 to 2.529 |
| l1a register set-up, hold (ns) | 0.000, 0.231 | 0.000, 0.231 |
| l1a set-up margin (ns) | 2.122 | 2.221 |
| l1a hold margin (ns) | 10.415 | 10.316 |

#### USB FIFO

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| inputs in I/O registers on the falling edge | 10 | 10 |
| outputs in I/O registers on the rising edge | 11 | 11 |
| usb_clk pad to I/O register clocks (ns) | 0.250 to 0.250 | 0.250 to 0.250 |
| pad to input register (ns) | 0.050 to 0.050 | 0.050 to 0.050 |
| output register to pad (ns) | 0.100 to 0.100 | 0.100 to 0.100 |
| falling-edge capture to fabric register, set-up included (ns) | 1.595 | 2.134 |
| hand-off margin to the next rising edge (ns) | 6.738 | 6.199 |
| output enable, clock to tristate input (ns) | 1.365 to 2.418 | 1.777 to 2.676 |
| input set-up margin (ns) | 0.633 | 0.633 |
| input hold margin (ns) | 6.333 | 6.333 |
| output set-up margin (ns) | 1.667 | 1.667 |

#### RGMII transmit

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| pins in ODDRX1F on osc_clk | 6 | 6 |
| osc_clk pad to RGMII pads (ns) | 0.350 to 0.350 | 0.350 to 0.350 |
| skew between the six pins (ns) | 0.000 | 0.000 |
| set-up margin at the PHY (ns) | 0.500 | 0.500 |
| hold margin at the PHY (ns) | 0.500 | 0.500 |

#### MDIO

| Figure | prompt, seed 2 | displaced, seed 2 |
| --- | --- | --- |
| MDC, clock to pad (ns) | 1.760 to 2.054 | 1.100 to 1.353 |
| MDIO out, clock to pad (ns) | 1.645 to 1.951 | 1.100 to 1.353 |
| MDIO enable, clock to pad (ns) | 2.390 to 2.835 | 1.564 to 1.957 |
| MDIO pad to synchronizer, set-up included (ns) | 0.721 to 0.830 | 0.721 to 0.830 |
| write set-up margin (ns) | 169.809 | 169.747 |
| write hold margin (ns) | 169.591 | 169.747 |
| read set-up margin (ns) | 61.116 | 61.817 |
| read hold margin (ns) | 18.250 | 17.590 |


### Round D against run K

| Figure | Round D (fbac604 seed 2, 3636829 seed 4, prompt only) | Release run K (f1718cf, seed 2, worse image) |
| --- | --- | --- |
| backplane set-up, hold | 6.0 ns, 10.5 ns for a planned capture in I/O registers, without duty cycle or I | marker 4.75 ns, 8.25 ns; accept 2.12 ns, 10.32 ns |
| accept pad to its capture register | 1.64 to 2.61 ns, to a register on `engine_clk` | d_in 2.297 to 2.628 ns, to `l1a_capture` on the falling edge of `bx_ref` |
| d_l1a, accept pad to its `osc_clk` synchronizer | 2.42 to 3.79 ns | 1.879 to 2.546 ns |
| USB capture to the fabric register | 1.87 to 1.88 ns, 6.45 ns to spare | 1.595 to 2.134 ns, 6.20 ns to spare |
| USB output enable, clock to tristate input | 1.39 to 2.84 ns | 1.365 to 2.676 ns |
| MDIO write set-up, hold | 169.6 ns, 169.6 ns | 169.7 ns, 169.6 ns |
| MDIO read set-up, hold | 58.9 ns, 19.6 ns | 61.1 ns, 17.6 ns |
| MDIO release before the PHY drives | 3.47 ns after the edge | 2.84 ns after the edge |
| I/O cells, edge clocks, input and output lanes, RGMII | the tool's fixed figures | unchanged |

## Trial of the planned backplane capture

A small design took `l1a` and `orbit` in I/O registers on the falling edge of `bx_ref` (`bx_clk` on P27 through a DCCA,
`l1a` on K27 and `orbit` on K28, both registers marked `syn_useioff`) and fed
a two-flop synchronizer on `osc_clk` from the `l1a` pad. It did not pack:

    ERROR: Failed to pack flipflop 'l1a_capture_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
    ERROR: Packing design failed.

With the synchronizer fed from `orbit`'s pad instead, the same error named
`orbit_capture_TRELLIS_FF_Q`. With neither pad feeding fabric logic, both
registers packed into their IOLOGIC with `CLKIMUX` INV. The accept is
therefore taken in a fabric flip-flop. The trial design was run in the
build folder and is not committed.

## Checks seen failing

| Bad input | Result |
| --- | --- |
| copy of the run J prompt seed 2 netlist with `l1a_capture` on the rising edge and the marker's I/O register on the rising edge (`CLKIMUX` CLK) | exit 1, `orbit is not taken in its I/O register on the falling edge of bx_ref` and `l1a is not taken in one fabric register on the falling edge of bx_ref; it reaches l1a_capture_TRELLIS_FF_Q (TRELLIS_FF) on bx_clk$tr_io rising` |
| run J prompt seed 2 with the script's assumed latest backplane change raised from 6.0 to 8.0 ns | exit 1, `negative l1a set-up margin (ns): -0.218` |
| copy of a round D netlist with `usb_rxf_n` taken on the rising edge and the DELAYG of `out_tx[3]` turned off | exit 1, `usb_rxf_n is not taken in its I/O register on the falling edge` and `out_tx[3] has no DELAYG at tap 0` |
| a round D SDF cut after 60 MB, inside a line | exit 1, `cannot parse SDF line` |
| a round D SDF cut after 1,000,000 of its 1,754,629 lines | first exit 1 only through a missing set-up time in the USB section, so a check that every netlist cell and connection has its SDF entry was added; then exit 1, `the SDF has no entry for 60594 cells of the netlist` |
| a wrong unit for the bit period during development | exit 1, `negative margin each side at EYE_STEP 1` |
| the planned-capture trial without the USB, RGMII and link pins | exit 1 on every missing interface, backplane read |

## Clocked cells per clock

The clock and reset plan gives the cells that launch on each clock, from the
hold check of seed 4 at commit 3636829:

    pnr-hold: launch clock posedge $glbnet$engine_clk: 47393 register outputs
    pnr-hold: launch clock posedge $glbnet$link_word_clk[2]: 2448 register outputs
    pnr-hold: launch clock posedge $glbnet$left_word_clk: 2448 register outputs
    pnr-hold: launch clock posedge $glbnet$osc_clk$TRELLIS_IO_IN: 1958 register outputs
    pnr-hold: launch clock posedge $glbnet$usb_clk$TRELLIS_IO_IN: 639 register outputs
    pnr-hold: launch clock posedge $glbnet$out_word_clk: 515 register outputs
    pnr-hold: launch clock posedge bx_ref: 1 register outputs

## Not checked in run K

- Seeds 1, 3 and 4 of run K were not read, and neither was any seed of the
  eleven-triplet image.
- Nothing fixes the place of `l1a_capture`. Both runs put it at X77/Y33, 49
  columns from its pad, and d_in (at most 2.628 ns against the
  specification's 4.75 ns) can change with every seed.
- nextpnr has no figures for the I/O cells, the DCCA, the primary and edge
  clock trees or the PLLs, so pin skew, clock insertion, output jitter and the
  drift of the input lanes after the eye scan are not derived. The budgets
  rest on the assumed figures for them.
- The assumed I/O register figures (0.5 ns set-up, 3.0 ns hold, 7.0 ns clock to
  pad), the 25 ps DELAYF tap, the `bx_clk` duty cycle and I were not checked
  against the device data sheet or a board.
- The set-up and hold of the accept assume that the pad figures of an I/O
  register also hold at the pad of a fabric flip-flop, with d_in and the
  flip-flop's own figures added, as the specification does.
- d_close, the other half of the bound on the close of the count of accepts
  not served, is not computed here. The crossing script checks it.
