External timing budgets
=======================

Six interfaces leave the device: the 32 input lanes, the 8 output lanes, the
backplane accept and orbit marker, the USB FIFO, RGMII transmit and MDIO. Each
budget below starts from the routed design, adds the figures of the board and
of the chip at the other end, and ends in a margin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst margin
     - Rests on
   * - input lanes, 560 Mb/s
     - 380 ps each side of the eye at ``EYE_STEP`` 8, 468 ps at 1
     - assumed jitter, ISI, sampling window and tap size
   * - output lanes, 560 Mb/s
     - no cross-lane budget, because every lane is aligned on its own
     - assumed skew at the pins
   * - backplane, orbit marker
     - set-up 4.75 ns, hold 8.25 ns
     - assumed backplane timing, ``bx_clk`` duty cycle, clock insertion I and
       I/O register figures
   * - backplane, level-1 accept
     - set-up 2.12 ns, hold 10.18 ns
     - the same, and the routed d\ :sub:`in` (set-up from the prompt image,
       hold from the displaced image)
   * - USB FIFO inputs
     - set-up 0.63 ns, hold 6.33 ns
     - assumed FIFO chip and I/O register figures
   * - USB FIFO outputs
     - set-up 1.67 ns
     - assumed FIFO chip and clock-to-pad figures
   * - RGMII transmit
     - set-up 0.5 ns, hold 0.5 ns
     - assumed pin skew, PHY delay and a 50 % oscillator duty cycle
   * - MDIO
     - read hold 18.2 ns, read set-up 61.0 ns
     - routed figures (read hold from the displaced image, read set-up from
       the prompt image) and the IEEE 802.3 MDIO timing

A figure marked "assumed" is taken as given for the board or the chip at the
other end and is not measured here, and its source is named beside it. A
figure marked "routed" is read by ``scripts/io_budget.py`` from seed 2, the
committed seed, of both images in release run AT (commit 56257a5), in which
the shell of both images is placed by the committed shell lock. Each budget
uses the worse of the two images, and its tables give both. Seed 2 of both
images meets every clock in that run.


What the routed design can tell you
-----------------------------------

nextpnr 0.11.1 times the fabric in full but models the I/O cells and the clock
networks with fixed figures. A pad reaches its I/O logic in 50 ps, I/O logic
reaches its pad in 100 ps, an input register has 500 ps from clock to its
fabric output and 100 ps of set-up, an output register has no clock-to-pad
figure at all, a clock pad reaches its DCCA in 250 ps, and the primary and edge
clock networks have no delay. The routed figures of an I/O cell are
therefore the same on every pin and every seed. What a routed run does show is
where each register sits (I/O cell or fabric), which clock and edge it uses,
which edge-clock buffer drives it, and the real delay of every path through
the fabric between a pad and a register.

Each budget therefore takes its pin-to-register figures from the assumed
figures for the device, and its fabric paths from the routed run.
``scripts/io_budget.py`` fails when a register is not where the budget expects
it, when a figure cannot be read, or when a margin is negative.


Input lanes
-----------

Every input lane passes through a DELAYF and an IDDRX2F in its I/O cell,
clocked by its side's 280 MHz edge clock. The link's eye scan sets each lane's
tap on its own, so static skew between lanes, and between the lane and its
edge clock, is removed whatever its size.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - bit period
     - 1786 ps
     - 560 Mb/s
   * - transmitter jitter
     - 300 ps peak to peak
     - assumed (specification, "External timing budgets")
   * - cable and connector ISI
     - 200 ps
     - assumed (same)
   * - receiver sampling window
     - 300 ps
     - assumed (same)
   * - eye left for the tap
     - 986 ps
     - bit period less the three terms above
   * - DELAYF tap
     - 25 ps, 128 taps
     - assumed (same)
   * - centring error, (``EYE_STEP`` + 1) / 2 taps
     - 25 ps at ``EYE_STEP`` 1, 112.5 ps at 8
     - derived below
   * - margin each side, half the eye less the centring error
     - 468 ps at ``EYE_STEP`` 1, 380 ps at 8
     -

The scan tests taps 0, s, 2s and so on (s = ``EYE_STEP``) and sets the tap to
the lower middle of the longest run of good taps. Each end of the true eye can
lie up to s taps beyond the last good tap that was tested, and the rounding
down adds half a tap, so the tap lands within (s + 1) / 2 taps of the centre.

The 127 steps of the DELAYF span 3.18 ns. That is 0.40 ns more than one bit
and one eye, so a whole eye always lies inside the range at some bit position,
and the scan never has to settle for a cut one. This holds for any tap of at
least 21.8 ps.

.. list-table:: Routed figures, release run AT (commit 56257a5), seed 2
   :header-rows: 1

   * - Figure
     - Prompt image
     - Displaced image
   * - lanes with IDDRX2F and a DELAYF driven by the eye scan
     - 32 of 32
     - 32 of 32
   * - edge-clock buffers, links 0 and 1
     - ECLK1 of banks 6 and 7 (X0/Y47, X0/Y46), from the left PLL CLKOP
     - the same
   * - edge-clock buffers, links 2 and 3
     - ECLK0 of banks 2 and 3 (X126/Y46, X126/Y47), from the right PLL CLKOP
     - the same
   * - pad to IDDRX2F, PLL output to IDDRX2F
     - 0.150 ns, 0.400 ns on every lane (the tool's fixed figures)
     - the same

Because the tool gives every lane the same figures, the static skew between
lanes cannot be read from the routed design. The eye scan removes it in any
case.

The margin each side is what drift after the scan may use, since the tap is set
only at start-up and after a loss of lock. No figure for that drift is
available, and it is not budgeted.

Note that the technical note *ECP5 and ECP5-5G High-Speed I/O Interface*, in its example
of a centred GDDRX2 receive interface, uses 0.32 ns of set-up and 0.32 ns of
hold. Those figures include the clock skew across a bank, which the scan of
each lane removes, so they are not used here. With that 0.64 ns window in place
of the assumed 300 ps, the margin each side would be 298 ps at ``EYE_STEP`` 1.


Output lanes
------------

The eight output lanes leave ODDRX2F cells on ``out_eclk``, through a DELAYG at
tap 0, on the A/B pairs of bank 3.

.. list-table:: Routed figures, release run AT (commit 56257a5), seed 2
   :header-rows: 1

   * - Figure
     - Prompt image
     - Displaced image
   * - lanes with ODDRX2F and DELAYG at tap 0 on an A pad
     - 8 of 8
     - 8 of 8
   * - edge-clock buffer
     - ECLK1 of bank 3 (X126/Y47), from the right PLL CLKOS
     - the same
   * - PLL output to pad
     - 0.350 ns on every lane (the tool's fixed figures)
     - the same

The lane-to-lane skew at the pins is taken as 200 ps (assumed, specification,
"External timing budgets"). The receiver at the other end needs no cross-lane
budget, provided it aligns every lane on its own sync bit and orbit marker and
merges the lanes by BX, as the input links of this design do. The skew then
only adds to the latency seen on the pins of the slowest lane.

The jitter of the output lanes (PLL, edge clock and output buffers) cannot be
derived, because the timing database has no figures for it. The 300 ps that
the input budget assumes of a transmitter is therefore not shown for this one.


Backplane accept and orbit marker
---------------------------------

The orbit marker and the level-1 accept are taken on the falling edge of
``bx_ref``, the DCCA on ``bx_clk``, half a crossing after the backplane changes
them. The marker is taken in the input register of its I/O cell in bank 2. The
accept is taken in a fabric flip-flop (``l1a_capture``), because its pad also
feeds the ``osc_clk`` accept counter and nextpnr packs an input register only
when it is the pad's one load (see the pin and bank plan, "Backplane inputs").
The route from the accept's pad to that flip-flop, d\ :sub:`in`, is therefore
part of its budget.

Times are taken from the rising edge of ``bx_clk`` at its pin.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - backplane changes ``l1a`` and ``orbit``
     - 1.0 to 6.0 ns after the edge
     - assumed (specification, "Backplane signals")
   * - duty cycle of ``bx_clk``
     - 45 to 55 %, which moves the falling edge by up to 1.25 ns
     - assumed (same)
   * - I, ``bx_clk`` pin to the clock input of a falling-edge register
     - 0 to 1.0 ns
     - assumed (same)
   * - capture edge
     - 12.5 ns + I, give or take 1.25 ns
     - half the 25 ns crossing
   * - register set-up and hold at the pad
     - 0.5 ns and 3.0 ns
     - assumed (specification, "External timing budgets", as for the USB FIFO
       inputs)
   * - d\ :sub:`in`, accept pad to ``l1a_capture``
     - 2.163 to 2.628 ns
     - routed (the longest route in the prompt image, the shortest in the
       displaced image), none for the marker
   * - set-up margin, 12.5 - 1.25 + I - 6.0 - 0.5 - d\ :sub:`in`
     - 4.75 ns + I - d\ :sub:`in`
     -
   * - hold margin, 25.0 + 1.0 - 12.5 - 1.25 - I - 3.0 + d\ :sub:`in`
     - 9.25 ns - I + d\ :sub:`in`
     -

With I at 0 for set-up and at 1.0 ns for hold, the marker has 4.75 ns of
set-up and 8.25 ns of hold. For the accept, the script adds the flip-flop's
own set-up to the longest route and takes its hold from the shortest, both from
the SDF, which leaves 2.12 ns of set-up and 10.18 ns of hold. The
specification requires d\ :sub:`in` below 4.75 ns, and the crossing script
checks that bound on every routed run.

.. list-table:: Routed figures, release run AT (commit 56257a5), seed 2
   :header-rows: 1

   * - Figure
     - Prompt image
     - Displaced image
   * - ``bx_clk`` pad to its DCCA, DCCA to the register clocks
     - 0.250 ns, 0 ns (the tool's fixed figures)
     - the same
   * - ``orbit`` in its I/O register on the falling edge, pad to register
     - yes, 0.050 ns (the tool's fixed figure)
     - the same
   * - ``l1a_capture`` on the falling edge, placed at
     - X77/Y33, SLICEA
     - the same
   * - d\ :sub:`in`
     - 2.396 to 2.628 ns
     - 2.163 to 2.363 ns
   * - set-up and hold of ``l1a_capture`` in the SDF
     - 0 ns and 0.231 ns
     - the same
   * - accept set-up margin, I = 0
     - 2.122 ns
     - 2.387 ns
   * - accept hold margin, I = 1.0 ns
     - 10.415 ns
     - 10.182 ns
   * - ``l1a`` pad to its ``osc_clk`` synchronizer (d\ :sub:`l1a`)
     - 1.879 to 2.238 ns
     - 1.844 to 2.068 ns

The shell lock places ``l1a_capture`` at X77/Y33 in both images, 49 columns
and 5 rows from the pad of ``l1a`` (X126/Y38). Its route is not locked, so
d\ :sub:`in` still differs between the images and can change with every
seed.

d\ :sub:`l1a` enters the bound on the close of the count of accepts not served
(specification, "Clock-domain crossings"). The close path itself is checked by
the crossing script, not here.

The hand-off from these registers to ``engine_clk`` is a clock-domain crossing
and is not part of this budget. It depends on the phase of ``engine_clk``
against ``bx_clk``, which nextpnr does not report (see the clock and reset
plan).


USB FIFO
--------

Every FIFO pin has its register in its own I/O cell on ``usb_clk``. RXF#, TXE#
and the data inputs are taken on the falling edge, and RD#, WR#, OE# and the
data outputs leave on the rising edge. Times are taken from the rising edge of
``CLKOUT`` at the FPGA pin, and the board traces of the clock and the data are
taken as matched (assumed here, because no board layout is given).

.. list-table:: Inputs
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - FIFO chip changes its outputs
     - 1.0 to 7.2 ns after ``CLKOUT``
     - assumed (specification, "External timing budgets")
   * - capture edge
     - 8.33 ns, the falling edge
     - half the 16.67 ns period
   * - I/O register set-up and hold at the pad
     - 0.5 ns and 3.0 ns
     - assumed (same)
   * - set-up margin
     - 8.33 - 7.2 - 0.5 = 0.63 ns
     -
   * - hold margin
     - 16.67 + 1.0 - 8.33 - 3.0 = 6.33 ns
     -

The input set-up margin rests on assumed figures alone. An input delay on the
data would only narrow it, and a later capture edge would widen it at the cost
of the hold margin. With the tool's own fixed figures (pad to register 50 ps,
set-up 100 ps, clock pad to DCCA 250 ps, no clock tree) the margin would be
1.23 ns, which is why the budget does not use them.

The fabric takes each captured bit over on the next rising edge. That path is
routed and ends 1.74 ns after the falling edge, set-up included, in both
images, which leaves 6.60 ns.

.. list-table:: Outputs
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - FPGA clock to pad from an I/O register
     - 7.0 ns at most
     - assumed (same)
   * - FIFO chip set-up and hold
     - 8.0 ns and 0 ns
     - assumed (same)
   * - set-up margin
     - 16.67 - 7.0 - 8.0 = 1.67 ns
     -

Any positive clock to pad meets the chip's hold of 0 ns.

The data output enable is a fabric register, and its routed path from clock to
the tristate input of the eight data buffers takes 1.71 to 2.65 ns over the
two images. The bridge releases the data pins one cycle before OE# falls and
drives them only from the cycle after OE# rises, so the enable has a whole idle
cycle either side and needs no finer budget. The buffers' own turn-off time is
not in the timing database.

.. list-table:: Routed figures, release run AT (commit 56257a5), seed 2
   :header-rows: 1

   * - Figure
     - Prompt image
     - Displaced image
   * - inputs in I/O registers on the falling edge of ``usb_clk``
     - 10 of 10
     - 10 of 10
   * - outputs in I/O registers on the rising edge of ``usb_clk``
     - 11 of 11
     - 11 of 11
   * - falling-edge capture to the fabric register, set-up included
     - 1.735 ns
     - 1.735 ns
   * - hand-off margin to the next rising edge
     - 6.598 ns
     - 6.598 ns
   * - output enable, clock to tristate input
     - 1.711 to 2.636 ns
     - 1.849 to 2.653 ns


RGMII transmit
--------------

The six transmit pins leave ODDRX1F cells on ``osc_clk`` in the I/O cells of
bank 0. ``rgmii_txc`` is the ODDRX1F with D0 = 1 and D1 = 0, so clock and data
leave edge-aligned, and the PHY delays the clock (RGMII-ID).

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - half period of ``osc_clk``
     - 4.0 ns
     - assumed 50 % duty cycle, because the oscillator is not named
   * - skew between the six pins
     - within ±0.5 ns
     - assumed, the transmitter skew limit of RGMII version 2.0 (TskewT)
   * - PHY delay of ``rgmii_txc``
     - 2.0 ns
     - assumed (specification, "RGMII transmit")
   * - PHY set-up and hold with its delay
     - 1.0 ns and 1.0 ns
     - RGMII version 2.0 (TsetupR, TholdR)
   * - set-up margin
     - 2.0 - 0.5 - 1.0 = 0.5 ns
     -
   * - hold margin
     - 4.0 - 2.0 - 0.5 - 1.0 = 0.5 ns
     -

Note that the hold margin of one edge shrinks by 80 ps for every percent by
which the oscillator's duty cycle departs from 50 %, and that of the other edge
grows by the same amount. The oscillator must therefore stay within 50 ±6 %.

.. list-table:: Routed figures, release run AT (commit 56257a5), seed 2
   :header-rows: 1

   * - Figure
     - Prompt image
     - Displaced image
   * - pins in ODDRX1F on ``osc_clk``, ``rgmii_txc`` with D0 = 1, D1 = 0
     - 6 of 6
     - 6 of 6
   * - ``osc_clk`` pad to each RGMII pad
     - 0.350 ns on every pin (the tool's fixed figures)
     - the same

The tool gives the six pins no skew, because they share one clock net and one
cell type. The ±0.5 ns stays assumed.


MDIO
----

MDC and MDIO leave fabric registers on ``osc_clk``. MDC has a 400 ns period,
25 ``osc_clk`` cycles low and 25 high. MDIO changes at the edge that drops MDC,
200 ns before MDC rises. After bit 63 the master releases MDIO at the last edge
of the bit's high phase, 192 ns after MDC rose, and MDC falls at the next
edge, so the last bit of a write is held 8 ns less than the others. For a read, the master takes the pin through a two-flop
synchronizer sampled 16 ns before the edge that raises MDC.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - PHY set-up and hold on MDIO
     - 10 ns and 10 ns
     - IEEE 802.3, clause 22.3.4
   * - PHY drives read data
     - 0 to 300 ns after MDC rises
     - IEEE 802.3, clause 22.3.4
   * - pin and board delays
     - 20 ns in total
     - assumed (specification, "External timing budgets")

.. list-table:: Routed figures, release run AT (commit 56257a5), seed 2
   :header-rows: 1

   * - Figure
     - Prompt image
     - Displaced image
   * - MDC, clock to pad
     - 1.356 to 1.659 ns
     - 1.470 to 1.766 ns
   * - MDIO output, clock to pad
     - 1.371 to 1.707 ns
     - 1.371 to 1.707 ns
   * - MDIO output enable, clock to pad
     - 2.204 to 2.707 ns
     - 2.204 to 2.707 ns
   * - MDIO pad to the synchronizer, set-up included
     - 1.129 to 1.317 ns
     - 0.974 to 1.110 ns
   * - write set-up margin
     - 169.6 ns
     - 169.8 ns
   * - write hold margin
     - 169.7 ns
     - 169.6 ns
   * - write hold margin of bit 63
     - 162.5 ns
     - 162.4 ns
   * - read set-up margin
     - 61.0 ns
     - 61.1 ns
   * - read hold margin
     - 18.3 ns
     - 18.2 ns

Each margin takes the worse end of the routed ranges of its own image, and on
a read the board delay helps the hold and is left out of it. The margins are:

- write set-up, 200 ns + MDC - MDIO - 20 - 10,
- write hold, 200 ns + MDIO - MDC - 20 - 10,
- write hold of bit 63, 192 ns + MDIO output enable - MDC - 20 - 10,
- read set-up, 400 - 300 - 20 - 16 ns - MDC - MDIO pad to synchronizer,
- read hold, 16 ns + MDC + MDIO pad to synchronizer - 0.231 ns, the
  synchronizer's hold from the SDF.

The specification's budget gives the lowest of the write margins, the hold
of bit 63 in the displaced image, 162.4 ns.

The master releases MDIO at most 2.71 ns (routed, both images) after the
edge that starts bit 46 of a read, and the PHY may drive it from the next
rising edge of MDC, 200 ns later, so the two drivers never overlap.


Regenerating the routed figures
-------------------------------

You regenerate every routed figure above from any set of routed runs with one
command. For the committed seed 2 of both images, in the build folder of the
release run, it is

.. code-block:: sh

   python3 scripts/io_budget.py build/pnr/prompt10/seed2 build/pnr/displaced10/seed2 \
       --sdf-dir build/sdf --write-sdf \
       --markdown build/budgets.md --json build/budgets.json

It prints one table an interface with one column a run, and a list of
failures. ``make pnr`` writes ``otf_top.sdf`` only beside a seed that meets
every clock. For any other seed, and for a run folder you may not write to,
``--sdf-dir`` and ``--write-sdf`` make nextpnr write the SDF into that folder
from the routed netlist, in about 100 s and 3 GB, with

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json routed.json \
       --no-pack --no-place --no-route --threads 1 --sdf otf_top.sdf

Reading the two runs then takes about 40 s and 1.9 GB. On release run AT
(commit 56257a5, seed 2 of both images), whose seeds both have their SDF, the
command ended with exit status 0 without the two SDF options.

The script exits with an error when a register is not in its planned place, a
figure cannot be read, or a margin is negative.
