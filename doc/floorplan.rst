Floorplan
=========

The engine's twelve layers fan out to 120 pattern RAMs and converge again on
one sorter, so the placement of the block RAMs decides most of the engine's
routing. The floorplan therefore gives each pattern triplet a slot of its own
in the block RAM rows and keeps the shell's RAMs in the row next to the top
banks. It is the pre-place script ``flow/floorplan.py``, which nextpnr runs
before placement in every ``make pnr``. It puts every block RAM in a region.
A second pre-place script, ``flow/crossing_sites.py``, fixes seven flip-flops
of the untimed crossings. The network's 98 multipliers carry their sites in
the RTL (a ``BEL`` attribute on each MULT18X18D). In the prompt image the
floorplan script also keeps the upper levels of the engine's convergence tree
in a region in the middle of the die (see "Convergence tree region"). Every
other cell is placed freely by nextpnr, and after placement
``flow/pull_far_cells.py`` moves the lone cells that the legaliser left far
from their logic (see "Far cells").

Set ``PNR_FLOORPLAN`` empty to place without either script. A change of the
scripts, of the shell lock or of its loader reruns place and route.


Device
------

nextpnr addresses the LFE5U-85F as a grid of tiles, X 0 to 126 from left to
right and Y 0 to 95 from top to bottom. Banks 0 and 1 are on the top edge
(Y 0), banks 6 and 7 on the left (X 0) and banks 2 and 3 on the right
(X 126). The block RAM and multiplier sites sit in whole rows across the die.

.. list-table::
   :header-rows: 1

   * - Site
     - Rows (Y)
     - Per row
     - Columns (X)
   * - DP16KD
     - 22, 46, 70, 82
     - 52
     - 4, 6, 8, 10, 13, 15, 17, 19, and so on in groups of four every nine
       columns, to 64; then 69, 71, 73, 75 and on to 120
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 4, 5, 8, 9, 13, 14, 17, 18, and so on in pairs, to 63; then 69, 70
       and on to 119
   * - ALU54B
     - 10, 34, 58
     - 26
     - 7, 11, 16, 20, and so on, to 121

The gap between X 64 and X 69 holds the centre clock multiplexers (CMUX).
The rows come from the Trellis database of the LFE5U-85F (the tile rows of the ``EBR`` and
``DSP`` tiles in its tile grid) and the columns from the sites in nextpnr's
chip database, which is built from it. The script reads the sites from
nextpnr at every run and stops if the RAM or multiplier rows differ from
these.

The PLLs sit in the corners (EHXPLL_UR at X125/Y4, EHXPLL_LL at X2/Y94 and
EHXPLL_LR at X124/Y94), and the four CLKDIVF at X0/Y46 and X126/Y46. The
input links and the output link occupy these PIO rows on the side edges (see
the pin and bank plan):

.. list-table::
   :header-rows: 1

   * - Link
     - Edge
     - PIO rows (Y)
   * - 1
     - left
     - 23 to 32
   * - 0
     - left
     - 59 to 68
   * - 2
     - right
     - 23 to 32
   * - output link
     - right
     - 53 to 77
   * - 3
     - right
     - 80 to 89


Regions
-------

Each region is one RAM row between two columns. A region's RAMs are those of
one triplet (cells under ``engine_shell.engine.g_triplet[t]``) or of the shell
(cells under ``readout``, ``playback`` and ``mac``). The fill is the number of
RAMs over the number of sites in the region.

.. list-table:: Ten triplets (both images)
   :header-rows: 1

   * - Region
     - Units
     - RAM row (Y)
     - Columns (X)
     - Sites
     - RAMs
     - Fill
   * - triplet 0 to 3
     - pattern triplets 0 to 3, twelve layer RAMs each
     - 46
     - 2-31, 32-61, 62-92, 93-124
     - 13 each
     - 12 each
     - 92 %
   * - triplet 4 to 7
     - pattern triplets 4 to 7
     - 70
     - 2-31, 32-61, 62-92, 93-124
     - 13 each
     - 12 each
     - 92 %
   * - triplet 8, 9
     - pattern triplets 8 and 9
     - 82
     - 2-61, 62-124
     - 26 each
     - 12 each
     - 46 %
   * - shell
     - latency buffer and event builder (14), readout FIFO (2), playback
       memory (12)
     - 22
     - 2-124
     - 52
     - 28
     - 54 %

.. list-table:: Eleven triplets, row 82
   :header-rows: 1

   * - Region
     - Columns (X)
     - Sites
     - RAMs
     - Fill
   * - triplet 8
     - 2-41
     - 17
     - 12
     - 71 %
   * - triplet 9
     - 42-83
     - 18
     - 12
     - 67 %
   * - triplet 10
     - 84-124
     - 17
     - 12
     - 71 %

Rows 46 and 70 are the same with eleven triplets. The RAM counts come from
the floorplan script's own report on the synthesized netlists of commit
6f0eca4 (``nextpnr-ecp5 --run flow/floorplan.py`` after ``make synth``) for
the prompt and displaced images with ten triplets and the displaced image
with eleven. Each has no block RAM outside a region, with 148 DP16KD for ten
triplets and 160 for eleven. The prompt image with eleven triplets was not
run. The
displaced image adds no block RAM, because the network keeps its weights in
registers. The fill of logic and multipliers per region is unknown, because
these regions hold block RAMs only. The whole prompt image takes 53,056 TRELLIS_COMB
(63 %), 52,365 TRELLIS_FF (62 %) and 148 of 208 DP16KD (71 %) after packing,
and the displaced image adds the network's 98 MULT18X18D of 156.


Shell logic regions
-------------------

The plan keeps the shell's logic to regions outside the engine's. With
``make pnr LOGIC_REGIONS=1`` the floorplan script constrains the logic cells
(TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW) of these units:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Columns (X)
     - Rows (Y)
     - Cells (commit 008c1e5, prompt image)
   * - shell logic
     - input links 0 to 3, readout, playback, MAC, monitor, bridge, bus crossings
     - 1-125
     - 1-39
     - 24,807
   * - output link logic
     - output link
     - 110-125
     - 36-90
     - 1,527

The engine shell, the reset synchronizers and the clock logic stay free,
because they reach into every region, and the engine is not held out of
them: it takes the free slots of the shell rows too, where the displaced image's network
sits around DSP rows 10 and 34. nextpnr's static placer applies a region in
its legaliser and annealer only, not in its analytic step, and
``flow/pull_far_cells.py`` keeps a cell of a region inside it (the floorplan
script marks such cells with the attribute ``OTF_REGION``).

The switch is off by default. With it on, the shell is compact: no input
link cell sits among the triplets, against 2,251 cells of input link 3 in
rows 40 to 90 in displaced seed 1 of release run U, and ``osc_clk`` gains 10
to 30 MHz. All prompt seeds and displaced seeds 1 and 3 of release run Y met
every clock with it, but the committed displaced seed 2 missed, and the
eleven-triplet image did not get through the static placer's legaliser in 73
minutes (``runs/pnr-closure.md``, runs W and Y). A lock taken with the regions
on holds the shell cells at their BELs, so an image placed around it does not
need the switch. Such a lock (candidate 6, from displaced seed 1 of run AA)
held both ten-triplet images in release run AC, but the compact shell fills
rows 0 to 39, the rows of the network's DSP rows: network cells ended among
the triplets, and no eleven-triplet seed met ``engine_clk`` around it
(``runs/pnr-closure.md``, runs AB and AC). The committed lock (candidate 14)
is such a lock, and the prompt image is placed around it with the
convergence tree region below.

Convergence tree region
-----------------------

The engine's convergence tree merges the triplets' best classes in pairs,
one register stage per level, and its root feeds the sorter. In the prompt
image the floorplan script constrains the logic cells of levels 2 to 4
(``engine_shell.engine.g_tree[l]`` with *l* of 2 or more) and of the register
that holds the root for the sorter (``engine_shell.engine.root_previous``),
1,243 cells with ten triplets, to this region:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Columns (X)
     - Rows (Y)
     - Cells (prompt image, ten triplets)
   * - convergence tree
     - levels 2 to 4 of the convergence tree and ``root_previous``
     - 30-80
     - 20-80
     - 1,243

Level 1, which merges two neighbouring triplets, the triplets' ``best``
registers and the sorter stay free. As with the shell's logic regions, the
static placer applies the region in its legaliser and annealer, and
``flow/pull_far_cells.py`` moves none of its cells out of it. The placer can
still leave a cell outside it: one or two flip-flops of level 2 sat a row
above it (row 81) on prompt seeds 1 to 3 of release run AQ.

Why the region is there
    A level of the tree is one register stage, so the placer's wirelength
    does not change with where, between a triplet and the sorter, each level
    sits. Around candidate 13 the static placer put the whole tree beside the
    sorter, which the locked output stage pulls to the right edge (the
    sorter's median at X108 to X110 on the prompt seeds of release run AN).
    The first hop from a triplet on the left then crossed the die, the triplet's ``best``
    register split between the triplet and the tree, and no prompt seed met
    ``engine_clk`` (101.47 to 108.74 MHz). With the region every prompt
    seed of release run AO met every clock (124.98 to 128.77 MHz). Of four
    trial regions, this one, the smallest, gave the best figures
    (``runs/pnr-closure.md``, "A region for the convergence tree"). Around
    candidate 14 the prompt image has been placed with the region only
    (release run AQ, 127.42 to 130.51 MHz).

Why only the prompt image
    The displaced image's network sits at fixed multiplier sites in rows 10
    and 34 and reads the sorter's serial output, so the sorter and the tree
    already sit in the middle there (the middle 80 % of the cells of tree
    levels 2 to 4 in X 56-70 and rows 56 to 77 on displaced seed 2 of
    release run AN). With the region in both images, as in release run AO,
    the displaced image was placed anew and three of its four seeds missed
    ``engine_clk`` on the triplets' ``inside_q`` and ``same_sign_q``, the
    committed seed among them. The script therefore applies the region only
    to a netlist without multipliers, and says in its output when it leaves
    the tree free. Release run AQ, with the region in the prompt image only,
    passed on both images.


Why the units sit where they do
-------------------------------

Shell RAMs in row 22
    Row 22 is the RAM row nearest the top banks, where the USB FIFO and the
    Ethernet PHY are connected. The readout's FIFO read side and the MAC run
    on ``osc_clk`` next to bank 0, and the playback memory is loaded from the
    bridge in bank 1. The row has 52 sites for the 28 shell RAMs, which leaves
    room for changes to the shell without moving the engine.

Triplets in rows 46, 70 and 82
    The engine fans its hits out in groups of four triplets, one register
    stage per hop (triplets 0 to 3, 4 to 7, then the rest). Each group takes
    one RAM row, and each triplet a quarter of it (half of row 82), so the
    twelve layer RAMs of one triplet sit within about 30 columns of each other
    and of the triplet's adder trees. In the unconstrained runs the RAMs of
    several triplets shared each row, and the reference-hit lane code, the
    best-class register and the convergence tree were late. With the slots
    they meet (see ``runs/pnr-closure.md``, rounds B and D).

Room for the eleventh triplet
    Rows 46 and 70 are 92 % full with four triplets each. Row 82 holds two
    triplets in half rows, and three in thirds of a row when ``TRIPLETS`` is
    11, so the eleventh triplet needs no change to the other slots or to the
    shell's row.

Sorter and network
    The network fills multiplier rows 10 and 34, neurons 0 to 3 in row 10
    and neurons 4 to 6 with the output layer in row 34, each sum of four
    products in a block of four sites. Rows 34 and 58 were used up to commit
    d3b1728, and in that placement the network sat across the hit fan-out
    between triplet rows 46 and 70: the router's overuse on displaced seed 1
    of release run P gathered between rows 28 and 52 (``runs/pnr-closure.md``,
    round Q). Row 10 lies among the shell units, whose routing was the least
    used on the die. The sorter is not constrained. In the displaced image
    the network holds it in the middle of the die (its median at X55/Y35 on
    displaced seed 2 of release run AN). In the prompt image it lies towards
    the output stage on the right (its median at X95/Y55 on every prompt
    seed of release run AO), and the convergence tree region keeps the tree
    in the middle.

Links
    The receive lanes and the output lanes sit in the I/O cells of their own
    banks. Their fabric logic is not constrained.


Crossing sites
--------------

Three crossings have bounds whose routed delay nextpnr does not time or that
depend on where two unrelated paths land, so their flip-flops are fixed:

.. list-table::
   :header-rows: 1

   * - Cell
     - Site
     - Crossing
   * - ``engine_shell.phase_ref_TRELLIS_FF_Q`` (launch, ``engine_clk``)
     - X114/Y59/SLICEA.FF0
     - output phase reference, window of the specification's "Output phase"
   * - ``out_link.u_core.ref_meta_TRELLIS_FF_Q`` (first sample,
       ``out_word_clk``)
     - X120/Y63/SLICEA.FF0
     - output phase reference
   * - ``crossing_toggle_TRELLIS_FF_Q`` (falling edge of ``bx_ref``)
     - X77/Y33/SLICEA.FF0
     - crossing toggle, below 1.92 ns
   * - ``engine_shell.phase_meta_TRELLIS_FF_Q`` (``engine_clk``)
     - X78/Y33/SLICEA.FF0
     - crossing toggle
   * - ``readout.builder.count_closed_TRELLIS_FF_Q`` (``engine_clk``)
     - X93/Y36/SLICEA.FF0
     - close of the count of accepts not served
   * - ``readout.reader.closed_meta_TRELLIS_FF_Q`` (``osc_clk``)
     - X92/Y36/SLICEB.FF0
     - close of the count of accepts not served
   * - ``readout.reader.accept_meta_TRELLIS_FF_Q`` (``osc_clk``)
     - X92/Y36/SLICEA.FF0
     - d\ :sub:`l1a`, about 34 tiles from the ``l1a`` pad

A flip-flop fed on DI shares its slice with the LUT that drives it, and
nextpnr moves such a flip-flop to wherever the LUT goes, so the script fixes
that LUT on the K of the same slice half. All are fixed by ``BEL``
attribute, which the placer honours. nextpnr does not check fixed cells
against each other, and fixed flip-flops of two clocks in one tile fail its
validity check after placement without stopping the run, so each clock's
flip-flops have a tile of their own. The script stops unless each pattern
matches exactly one cell. After routing, ``scripts/check_crossing_sites.py``
fails when a flip-flop is away from its site or the log reports a failed
validity check, and ``scripts/pnr_crossings.py`` checks each bound
(``runs/crossings-check.md``).


Shell placement lock
--------------------

The shell (links, output link, readout, MAC, bridge, monitor, playback and
the engine shell) is placed once, and both images must close around the same
placement. The lock is the file ``constraints/shell_lock.txt``, written from a
routed netlist by ``scripts/shell_lock.py``. The committed lock is candidate
14: the shell of seed 6 of the displaced image of commit e9b7c8f, placed
without a lock and with the logic regions on. In release run AQ (commit
614d333) all eight seeds of both images met every clock and passed every
check around it (``runs/pnr-closure.md``, release run AQ). The prompt image
was placed with the convergence tree region. No image with eleven triplets
has been placed around it. Set
``SHELL_LOCK`` to a missing file to place the shell freely; ``make pnr`` then
says so in its output.

Writing a lock
~~~~~~~~~~~~~~

You write a lock from a finished run of an image with

.. code-block:: sh

   make shell-lock IMAGE=displaced SEED=n

which reads ``build/pnr/displaced10/seed<n>/routed.json`` and writes
``constraints/shell_lock.txt``. Candidate 14 came from such a run, made with
``SHELL_LOCK`` set to a missing file, ``LOGIC_REGIONS=1`` and
``PNR_EXTRA=--timing-allow-fail``, with ``PNR_DIR`` pointing at a folder of
its own so that the locked runs keep theirs. Three of the seven seeds tried
for it did not leave the static placer's strict legaliser and were stopped. Every cell outside
``engine_shell.engine`` is a shell cell. The lock has one line per cell with
its key, type, BEL and unit, separated by tabs. A flip-flop is keyed by the
register bit that it drives (``@net``), because yosys numbers the flip-flops of
one register in no fixed order, and any other cell by its name. Cells named
by nextpnr's packer are left out, since their names are a running count that
differs between images.

Using a lock
~~~~~~~~~~~~

When ``constraints/shell_lock.txt`` exists, ``make pnr`` runs
``flow/shell_lock_place.py`` before placement, after the floorplan. It gives a
BEL to every member of a packer cluster (a carry chain with its feed-in cells,
a flip-flop with the LUT on its DI, a distributed RAM with its write port) or
to none, because nextpnr 0.11.1 stops when only part of a cluster is bound.
It frees the clusters of any tile that fails nextpnr's legality check in this
image, and it stops if a locked cell has another type or the packer has
already placed it elsewhere. Its last line gives the cells bound, absent and
left free.

Every script that runs after placement must leave the locked cells alone.
By then the placer has removed their BEL attribute and holds them at user
strength, and ``flow/pull_far_cells.py`` knows them by that strength (before
commit b7d5e49 it moved 62 to 105 locked flip-flops on every seed of runs V
and Z). As a guard, ``make pnr`` with a lock also runs
``flow/shell_lock_restore.py`` after placement, before the far-cell pull and
the local constant drivers. It binds any locked cell that is off its BEL to
it again, moves the cell that took the BEL, and any unlocked flip-flop whose
clock, enable or reset clashes in the same tile, to the nearest legal free
slot of its kind, and stops the run if a locked cell cannot go back or a
moved cell finds no slot within 20 tiles. It never moves a flip-flop paired
with the LUT on its DI. On every seed of run Z it found nothing to put back;
on the routed netlists of run V, where the pull had moved cells, it put all
of them back.

The loader can bind a cluster only if the packer forms it the same way in
every image. nextpnr's packer pairs a flip-flop with the LUT on its DI, and
where one LUT output feeds the DI of several flip-flops, or a flip-flop has
constant data, the flip-flop that gets the pair depends on the order of
nextpnr's cell table, which the engine's cells shuffle. So the join runs
``scripts/pair_flops.py``, which keeps DI on the flip-flop whose name sorts
first and moves the others, and every flip-flop with constant data, to M. A
flip-flop is never paired with a LUT on the other side of the engine
boundary. ``make pair-flops-selftest`` checks the rule on a small netlist,
and ``make netlist-equiv`` proves that each moved flip-flop keeps its data
(see "Equivalence of the netlist rewrites" in the verification guide).

Flip-flops with a control set of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two flip-flops of a slice share their clock, set/reset (LSR) and clock
enable (CE). A flip-flop whose synchronous reset or enable net drives no other
flip-flop needs a slice whose flip-flops are both free, and in the full
triplet bands the placer's legaliser found none near its logic: in release
run J of commit a3c45da (``runs/pnr-closure.md``) a triplet's
``table_pending`` sat at X92/Y7, 4.5 ns of routing from its logic at X21/Y35,
and the eye scan's ``lock_pulse`` and ``best_valid`` were moved the same way.
The join therefore runs ``scripts/fold_lone_controls.py`` after
``scripts/tie_constant_d.py``. It groups the flip-flops by clock, LSR, CE and
their modes within each half of the netlist (engine and shell, so that the
shell's choices do not depend on the image) and folds the reset and enable of
each flip-flop that is alone in its group into a LUT on its data input,
``DI = LSR ? set/reset value : (CE ? DI : Q)``. Its power-up value is kept.
Asynchronous resets are left as they are (24 flip-flops). On commit f1718cf
it folds 334 flip-flops of the prompt image, 336 of the displaced image and
345 of the displaced image with eleven triplets, one LUT each, which the
synthesis budget check (it runs before the rewrites) does not count.
``make fold-lone-controls-selftest`` checks that the check fails on a small
design with such flip-flops, that the folded netlist equals the design in
simulation with the ECP5 cell models over 4,000 random cycles, and that the
comparison fails when one bit of a fold LUT is flipped. The netlist smoke
test runs the same rewrite on the whole design.

Carry outputs that nothing reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr 0.11.1 ends every carry chain whose last COUT is connected with a
feed-out CCU2C, two TRELLIS_COMB that bring the chain's carry into the
fabric, whether anything reads that carry or not. Synthesis leaves the last
COUT of most chains on a net without readers, so in the displaced image of
commit f1718cf 1,268 of the 1,388 feed-outs drove nothing, 2,536
TRELLIS_COMB (3 % of the device). The join runs ``scripts/cut_carry_outs.py``
after the fold, which disconnects every COUT that no cell and no output port
reads. The prompt image drops 1,222 feed-outs, the displaced image 1,268 and
the displaced image with eleven triplets 1,364, and after packing the
displaced image takes 56,097 TRELLIS_COMB (67 %) instead of 58,633 (70 %).
Its check fails on a COUT that is still connected but unread and on a carry
input that has lost its driver. ``make cut-carry-outs-selftest`` shows both
failures on a small design and that the packer then gives two TRELLIS_COMB
fewer for each cut. The chains compute the same sums, because only outputs
without readers are cut. The netlist smoke test does not run this step,
because ``write_verilog`` ties an open output to a constant, which the
simulators refuse, but ``make netlist-equiv`` proves the cut netlist equal to
the joined one.

Far cells
~~~~~~~~~

The static placer ends with a legaliser that puts each cell on the nearest
legal slot it finds, and in the full triplet bands the nearest slot for a
flip-flop with a reset of its own can be across the die. The entry registers
of the triplets, whose reset clears a layer without a hit, are most of these
cells. On displaced seed 2 of release run P, 1,006 lone flip-flops and LUTs
sat more than 12 tiles from the nearest cell that they connect to, the
furthest 108 tiles. The annealer that follows the legaliser does not bring
them back. ``make pnr`` therefore runs ``flow/pull_far_cells.py`` after
placement (``--pre-route``). It moves every lone flip-flop (one that takes its
data on M) and every lone LUT whose nearest connected cell lies more than 12
tiles away to the nearest free slot, within 16 tiles of the median of its
connected cells, that nextpnr's legality check accepts and that is nearer.
Clock, reset and enable nets and nets of more than 16 readers do not count.
A flip-flop paired with the LUT on its DI, carry chains, distributed RAMs and
every cell fixed by a pre-place script (the crossing sites and the shell
lock) stay where they are. On displaced seed 4 of the trial of round Q
(``runs/pnr-closure.md``) it moved 637 of 939 far cells and left 302 with no
nearer legal slot, and ``engine_clk`` went from 118.60 to 122.07 MHz and the
left word clock from 131.37 to 153.75 MHz. After routing,
``scripts/far_cells.py`` lists the far cells that are left (``far.log``
beside the run). ``make pull-far-cells-selftest`` plants one flip-flop in the
far corner of a small design, shows that the check fails on it, and that the
pull brings it back.

Constant inputs of the multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr gives a block RAM's constant control inputs a setting inside its
tile, but routes those of a multiplier (``CE0``, ``RST0``, ``SIGNEDA``,
``SIGNEDB``, ``SOURCEA``, ``SOURCEB``) from the packer's one ground or supply
LUT, which also drives every other constant of the design. The four
multipliers of a DSP block reach ``RST0`` through one shared control wire,
and the router treats arcs of the same net that enter that wire from
different sides as a conflict. In the displaced image the router then spent
most of its tail re-routing the network's 98 ``RST0`` inputs from a ground LUT
in a corner of the die: 93 % of the search after 3,000 arcs remained went to
the ground net on the reloaded placement of displaced seed 2 of release run
S, which still had 169 arcs left at the 7,200 s time-out.

``make pnr`` therefore runs ``flow/local_constants.py`` after the far-cell
pull. It gives each DSP block a ground LUT and, where needed, a supply LUT in
the nearest free slot beside the block's control column and moves the block's
constant inputs onto them (588 inputs onto 50 drivers in the displaced image).
The logic does not change, and the prompt image, which has no multipliers, is
left as it is. On the reloaded placements of run S seeds 2, 3 and 4 the router
then finished in 1,497 to 1,661 s. After routing,
``scripts/check_local_constants.py`` fails when a multiplier input is still on
a shared constant net or a local driver feeds anything else, and ``make
local-constants-selftest`` shows it failing on two routed products and
passing, with a packed bitstream, once the local drivers are in.

The local drivers are the only cells that a script creates, and nextpnr
leaves the fields that its ECP5 code keeps beside each cell unset until it
packs or starts routing. Binding such a cell reads them, and valgrind shows
the same values read again in the route step. With malloc's leftovers in
those fields the same seed from the same netlist and placement routed
differently from run to run, so the Makefile runs nextpnr with glibc's
``malloc.perturb`` tunable at 255, which clears every block that malloc hands
out and gives those fields the values that nextpnr sets for a plain LUT, and
with ``malloc.tcache_count`` at 0, because a block that the thread cache
hands out again is not cleared.
``make pnr-repeat IMAGE=displaced SEED=2`` runs one seed twice side by side
and fails unless the checksums after packing, placement and routing and the
configuration agree.

Checking a lock
~~~~~~~~~~~~~~~

After every place and route with a lock,
``scripts/shell_lock.py check`` compares the routed netlist with the lock and
writes ``lock.md`` beside the run. It fails when a locked cell that is present
sits at another BEL, has another type or belongs to the engine in this image,
or when no locked cell is present. It also fails on any locked cell that is
absent from the image and on any shell cell that the lock does not cover,
except the packer's constant drivers, and checks the packer's carry feed-in
cells by their place in the chain. ``make shell-lock-selftest`` runs in CI on
a small design: a lock taken from seed 1 must hold on seed 2, and a moved
cell, a renamed register and a lock with a line removed must each fail the
check.

Choosing and regenerating a lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is the shell placement of a routed run whose shell paths all
meet. You commit it on a trial branch, run ``make release`` from a clean
clone of that branch, and commit it to the main line when the release
passes. A candidate that fails is recorded in ``runs/`` and the next one is
tried. Write the lock again whenever the shell RTL, the shell's synthesis
or the floorplan's shell regions change, because the check fails on a
locked cell that has moved or is absent.

Place the new shell without a lock. A change of shell logic makes ABC map
the whole shell again, so most LUT names of the old lock then belong to
other logic, and the old lock cannot be carried over.

The shell is synthesized once, with the engine as a black box, and joined to
the engine of each image, so every shell cell and net has the same name in
every image, which ``make shell-same`` checks in CI. The shell's synthesis
reads only the engine's module header, which ``scripts/engine_ports.py``
copies into a module without a body, so a change inside the engine leaves
the shell's netlist, and the lock, as they are. A shell synthesized from a
copy of the sources whose engine had one select changed was the same
netlist as the main line's, but for the black box's source path, which the
join drops. The packer's pairing of
flip-flops and LUTs is fixed in the netlist (see "Using a lock"), so a lock
written from one image binds every shell cell of the other.

Fourteen candidates have been tried; candidate 14 is committed. The prompt
image's shell placement (candidate 1) left the displaced placer unable to
converge; candidates 2 to 5 did not hold both ten-triplet images; candidate 6
held both ten-triplet images but no eleven-triplet seed met around it;
candidate 7, the first taken from an eleven-triplet run, missed on a
playback path that was then fixed in the shell RTL. Candidate 8, the shell
of an eleven-triplet run, held both images of release 1.0 (commit 43bae95).
Candidates 9 to 11 carried it over to the changed shell of commit 4804a9f,
by name and with the seeds of ``scripts/seed_lock.py``, and missed
``osc_clk`` or were stopped after placement. Candidate 12, placed freely
beside the displaced engine, left no prompt seed meeting ``engine_clk``, and
so did candidate 13, whose shell met every clock on every seed, until the
convergence tree region kept the prompt image's tree in the middle of the
die. Candidate 13 held both images of release 1.1 (commit 767c69c).
Candidate 14, placed in the same way, followed when the shell's synthesis
stopped reading the engine's logic, which changed the shell's netlist. The
records of these runs are in ``runs/pnr-closure.md``.
