Top-level verification
======================

The top-level testbench drives ``otf_top`` only through its pins, in the way the
board sees its neighbours. The input lanes are driven bit by bit, the backplane
model supplies the crossing clock and orbit marker, a model of the USB FIFO chip
plays the host's command stream, and a receiver decodes the output link and
compares every frame with the reference model's expected words. The testbench
also measures the latency on the pins. It runs in Verilator (``--binary
--timing``) and, for the four-state run, in Icarus.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Contents
   * - ``tb/top/tb_top.sv``
     - ``tb_top``
     - case loading, crossing clock and backplane, oscillator, input lanes,
       frame checker, latency, scenarios and the final report
   * - ``tb/top/usb_fifo_model.sv``
     - ``usb_fifo_model``
     - synchronous 245 FIFO chip with its own drifting 60 MHz clock, random
       stalls in both directions, response checking
   * - ``tb/top/out_link_receiver.sv``
     - ``out_link_receiver``
     - bit grid, word lock and orbit lock per lane, frame assembly
   * - ``tb/top/corrupt_case.py``
     - 
     - writes the planted error of ``make top-selftest``
   * - ``tb/top/compare_latency.py``
     - 
     - compares the latency of several runs
   * - ``flow/top.mk``
     - 
     - build and run targets

The design sources are the RTL under ``rtl/`` and the primitive models in
``sim/ecp5/``. The testbench has no hierarchical reference into the design, so
it runs unchanged on a netlist.

Stimulus cases
--------------

A case is a folder written by the reference model (``scripts/make_cases.py``).
Small cases are committed in ``tests/cases/``, and long ones are generated into
``build/cases/``. Every file is plain text with one record per line. Lines that
start with ``#`` or ``/`` are ignored.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.txt``
     - ``key = value`` settings, listed below
   * - ``host.hex``
     - bytes from the host to the board, two hex digits per line. The stream
       sets D, L, ``EYE_STEP``, ``EYE_DWELL``, the priority list, the pT codes,
       the means and the pattern words, in that order, with burst writes over
       runs of consecutive addresses. Table entries that a case does not read
       are not written and stay zero.
   * - ``host_response.hex``
     - the bytes that the board must answer, in the same format
   * - ``lanes.hex``
     - one line per crossing, ``BBB W00 W01 ... W31``. ``BBB`` is the BX in
       three hex digits, and ``Wkj`` is the 14-bit word of link *k* lane *j* in
       four hex digits, sync bit and CRC included. An injected CRC error is a
       corrupted word in this file.
   * - ``expected.hex``
     - one line per crossing, ``BBB N0 N1 N2 A0 A1 A2 B0 B1 B2 C0 C1 C2 E0 E1
       E2``. ``N0`` to ``N2`` are the three output candidates (eight hex
       digits) with the lanes as given. ``A``, ``B``, ``C`` and ``E`` are the
       candidates with link 0, 1, 2 or 3 empty. Injected CRC errors are already
       applied to ``N``.

.. list-table:: Keys of ``case.txt``
   :header-rows: 1

   * - Key
     - Meaning
   * - ``start_bx``
     - BX of the first line of ``lanes.hex``. BX counts on by one per line and
       wraps at 3564.
   * - ``crossings``
     - number of lines in ``lanes.hex`` and ``expected.hex``
   * - ``first_check_bx``
     - BX of the first crossing whose output frame is checked. The crossings
       before it are the lead-in (eye scan, lock and table load).
   * - ``triplets``, ``image``
     - the design that the expected words are for (``image`` 0 is prompt)
   * - ``d``, ``l``
     - D and L as loaded by ``host.hex``
   * - ``eye_step``, ``eye_dwell``
     - eye-scan settings loaded by ``host.hex``
   * - ``seed``, ``description``
     - informative
   * - ``crc_errors``
     - optional list of injected CRC errors as ``link:bx``

The testbench plays ``host.hex`` only once ``DOMAIN_STATUS`` reads 0x3F00 (every
PLL locked, every clock running, no domain in reset), as host software would.
It polls the register every four crossings and fails after ``+ready_limit``
crossings (default 4000). With the RTL at the time of writing the design is
ready at crossing 1389, about 35 us after the clocks start.

Because a long case spans several orbits, ``first_check_bx`` names a BX that can
occur more than once. The testbench starts checking at the first crossing with
that BX after the last response byte of ``host.hex`` has arrived, so checking
never starts before the tables are complete. The run fails when no such crossing
exists in the case, which is what happens if the table load is slower than the
lead-in allows. The BX of each injected CRC error is resolved the same way.

A case whose lead-in is too short for the design's start-up and table load can
be run with ``+lead_orbits=N``, which drives N whole orbits of empty crossings
ahead of the first line, so every BX keeps its place. The committed cases
currently need two (``TOP_LEAD`` in ``flow/top.mk``). They budget 0.75 host bytes
per crossing and no start-up time, and the bridge moves about 0.39 bytes per
crossing with the default stalls (2458 bytes of the short case in 6337
crossings).

After the last line of ``lanes.hex`` the testbench keeps the links running
with empty frames (no valid stub, correct sync bit and CRC), for which every
candidate is zero. The reset scenarios need this tail because the output link
waits for the next orbit marker after its reset.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Model
   * - ``bx_clk``
     - 40 MHz, exact. Crossing *i* of the run starts at 100 ns + *i* x 25 ns.
   * - ``orbit``, ``l1a``
     - ``orbit`` is high for the whole of BX 0 and ``l1a`` stays low. Both
       change 2.0 to 5.0 ns after the crossing clock edge, with a new random
       delay in every crossing.
   * - ``link0_rx`` to ``link3_rx``
     - 1785.714 ps per bit, most significant bit first. The word of crossing
       *n* on link *k* lane *j* starts at the start of crossing *n* plus the
       arrival offset of the link and the skew of the lane.
   * - ``osc_clk``
     - 125 MHz with a sinusoidal drift of 100 ppm over a 40 us period, first
       edge at ``+osc_start`` ps (default 1900)
   * - ``usb_clk``
     - 60 MHz from the FIFO model, drifting like ``osc_clk`` in the opposite
       direction
   * - ``usb_*``
     - FIFO model, see below
   * - ``out_tx``
     - output receiver, see below
   * - ``mdio``
     - pulled up

The default arrival offsets are 4.0, 6.5, 9.0 and 12.0 ns for links 0 to 3. The
lane skews are drawn once from ``+skew_seed`` and lie within two bits
(+-3571 ps). The log lists both at the start of every run.

The clock sequencer releases the output clock divider on an ``osc_clk`` edge,
so the oscillator's start offset picks the output phase of the specification's
"Output phase". With the RTL at the time of writing, 1900 ps gives phase A and
5471 ps gives phase B (read once from the output link's phase status, which the
testbench itself does not look at). ``make top-outreset`` runs in phase B and the
other targets in phase A, so ``make top-latency`` compares the two phases.

USB FIFO model
--------------

The model plays the part of the FIFO chip in synchronous 245 mode. It presents
the next host byte while ``usb_oe_n`` is low and counts it as taken on a rising
edge of ``usb_clk`` with ``usb_rxf_n`` and ``usb_rd_n`` low. It takes a
response byte on a rising edge with ``usb_txe_n`` and ``usb_wr_n`` low.
``usb_rxf_n`` and ``usb_txe_n`` change 3 ns after the clock edge. Both go high
at random in runs averaging four cycles, for about ``+usb_stall`` percent of
the time (default 20). Every response byte is compared with
``host_response.hex`` and then with the responses of the testbench's own
commands. A read strobe without ``usb_oe_n`` and a write strobe with
``usb_oe_n`` low are errors.

Output receiver
---------------

The receiver builds its own 560 Mb/s grid from ``bx_clk`` (14 bits per
crossing). It measures the phase of the ``out_tx`` edges against that grid, and
once 256 edges in a row agree within 100 ps it samples every lane at the bit
centres. After the first frame, any edge more than 100 ps off the grid is an
error.

Each lane finds its word boundary and BX on its own, from the sync bit, as the
specification's "Lane word and sync bit" defines:

* A lane is word-locked at the bit offset where the sync bit has followed the
  pattern for 32 words in a row. Four sync errors within 256 words drop the
  lock.
* A word-locked lane takes the word after the sequence 0, 1, 1 of sync bits as
  BX 0 and counts from there. A sync bit that disagrees with its BX drops the
  orbit lock. Idle frames carry no orbit marker, so the receiver never takes
  its BX from them.

A lane keeps the last 32 words at every bit offset. When it locks with an orbit
marker inside its lock run, it also hands over the words of that run, so the
frames sent while the receiver was locking are checked too. This matters after
the output link aligns, which moves the word boundary 18 crossings before the
frame of BX 0.

A frame is handed to the checker once all eight lanes hold the word of the same
BX. Its time is the start of its earliest first bit.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - candidates
     - a frame for a checked crossing differs from ``N0`` to ``N2``
       (or, in the link-reset window, from both ``N`` and the words with the
       reset link empty)
   * - frame CRC
     - a frame in the checked range fails its CRC against its own BX, or is an
       idle frame, outside an output-link reset
   * - continuity
     - the frame for a crossing does not follow the frame of the crossing
       before, outside an output-link reset
   * - completeness
     - any crossing from the first checked one to the end of the run has no
       frame and is not in a reset gap, or no frame was checked at all
   * - latency limit
     - a latency exceeds 24 crossings (``+latency_limit``)
   * - latency constancy
     - a latency differs from the first one of the run by more than 100 ps
   * - edge grid
     - an output edge is more than 100 ps off the bit grid after the first frame
   * - host responses
     - a response byte differs, is unexpected or is missing at the end
   * - CRC counters
     - in the short scenario, the change of ``CRC_ERRORS`` of a link between
       the end of the table load and the end of the run differs from the number
       of injected errors on that link in that interval
   * - case files
     - a file is missing, a line does not parse, a BX column is out of order, a
       line count disagrees with ``crossings``, the case is for another image,
       or no crossing with ``first_check_bx`` follows the table load
   * - timeout
     - the run reaches the end of its stimulus (case plus ``+tail``)

The run ends with ``top: PASS`` or ``top: FAIL`` and exits with a non-zero
status on failure. The make targets also require the PASS line.

Latency
-------

For every checked crossing *b*, the latency is the time from the end of the last
bit of input frame *b* on the latest lane of all links to the start of the first
bit of the output frame for *b*. The specification's "Latency" section gives it
as (L - 1) x 25 ns + O - A, where O is the output pipeline delay and A the
latest arrival including lane skew. With the default arrival offsets, A is
the same in every run, so the latency must be the same value in every run and
after every reset. The report gives the smallest and largest value in ns and
in crossings, and ``make top-latency`` fails when the runs of ``make top-ci``
disagree by more than 0.1 ns.

Scenarios
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Scenario
   * - ``make top-short``
     - ``short``
     - USB stalls, the case's injected CRC errors on link 2 and drifting
       oscillator and USB clocks. The CRC error counters are read before and
       after the data.
   * - ``make top-ghost``
     - ``two_muon_ghost``
     - as above, on the directed case that must give two candidates. With
       ``+require_two`` the run fails unless at least one checked frame has two
       or more candidates.
   * - ``make top-three``
     - ``three_muons``
     - as above, on a directed case in which three muons on separate stubs
       each give a candidate and a ghost of one of them is dropped, so all
       three output words are filled. A crossing with four clean candidates
       checks that the lowest-ranked one is left out. With ``+require_three``
       the run fails unless at least one checked frame has three candidates.
   * - ``make top-linkreset``
     - ``short``
     - Ten crossings into the checked range, ``RESET_CONTROL`` resets link 2
       (``+reset_link``) alone. From two crossings before the reset, frames may
       also match the words with that link empty, until ``LINK_STATUS``, read
       every eight crossings, shows the link locked again after having shown it
       unlocked. The other links must stay locked in every read, at least one
       frame must show the link empty, and every frame after the window must
       match ``N``. The frame phase and the latency must not move. The link
       takes its BX from its own orbit marker, so it relocks only after the
       next BX 0, up to one orbit after the reset (``+relock_limit``, default
       5000 crossings).
   * - ``make top-outreset``
     - ``short``
     - ``RESET_CONTROL`` resets the output link twice, with the write's last
       byte taken in an even crossing and then in an odd one. The testbench
       learns the delay from its push to the bridge's read on the first reset,
       holds stalls off while it aims, and tries a third time if a parity was
       missed. The frames may stop until the output link realigns on the next
       orbit, and must then resume with the same latency and phase. This run
       starts the output divider in phase B.
   * - ``make top-selftest``
     - ``short``, altered
     - expects a failure on a copy of the short case with one expected word
       corrupted five crossings into the checked range, and on a missing case
       folder
   * - ``make top-ci``
     - 
     - all of the above and ``make top-latency``
   * - ``make top-100k``
     - generated
     - generates a 100,000-crossing case with full tables into
       ``build/cases/100k`` if it is missing, runs it with ``TOP_100K_LEAD``
       (70) orbits ahead, and prints the wall time and the crossings per second

Running
-------

You build the simulator with ``make top-build`` (Verilator, into
``build/top/obj-<image><triplets>``), and every run target builds it first. The
build is redone when the content of a source changes and takes about four
minutes, most of it in the C++ compiler. The logs go to ``build/top/<run>.log``.
To run a case of your own, call the simulator directly::

    build/top/obj-prompt10/tb_top +case=tests/cases/short +lead_orbits=2 +scenario=short

The simulator runs at about 400 crossings per second of wall time (10 us of
simulated time per second), so each CI run takes 20 to 45 seconds after the build.

The same sources compile in Icarus::

    iverilog -g2012 -s tb_top -o build/top/icarus/tb_top rtl/otf_pkg.sv rtl/*/*.sv \
        sim/ecp5/*.v tb/top/usb_fifo_model.sv tb/top/out_link_receiver.sv tb/top/tb_top.sv
    vvp -n build/top/icarus/tb_top +case=tests/cases/two_muon_ghost +lead_orbits=2

Icarus is about 40 times slower. In a ten-minute trial on ``two_muon_ghost`` it
reached crossing 6000 and had checked 361 frames without an error, with the
same latency as Verilator, before the time limit stopped it. No full Icarus run
has been made.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+case=``
     - none
     - case folder
   * - ``+scenario=``
     - ``short``
     - ``short``, ``linkreset`` or ``outreset``
   * - ``+tail=``
     - 1000
     - empty crossings after the case
   * - ``+lead_orbits=``
     - 0
     - orbits of empty crossings ahead of the case
   * - ``+ready_limit=``
     - 4000
     - crossings allowed for ``DOMAIN_STATUS`` to show the design ready
   * - ``+osc_start=``
     - 1900
     - first ``osc_clk`` edge in ps
   * - ``+require_two``
     - off
     - fail unless a checked frame has two or more candidates
   * - ``+require_three``
     - off
     - fail unless a checked frame has three candidates
   * - ``+arrival0=`` to ``+arrival3=``
     - 4000, 6500, 9000, 12000
     - arrival offset of each link in ps
   * - ``+skew_seed=``, ``+skew_max=``
     - 7, 3571
     - lane skews, uniform within +-``skew_max`` ps
   * - ``+usb_stall=``
     - 20
     - percentage of cycles with ``usb_rxf_n`` or ``usb_txe_n`` held high
   * - ``+drift_ppm=``, ``+drift_period_ns=``
     - 100, 40000
     - drift of ``osc_clk`` and ``usb_clk``
   * - ``+backplane_seed=``
     - 11
     - delays of the orbit marker
   * - ``+reset_link=``, ``+relock_limit=``
     - 2, 5000
     - link of the link-reset scenario and the crossings allowed for its relock
   * - ``+latency_limit=``
     - 24
     - latency limit in crossings
   * - ``+receiver_verbose``
     - off
     - log every lock and unlock of the receiver lanes

Results
-------

The table gives the CI runs on the RTL at the time of writing, with
``TOP_LEAD`` = 2. The latency was 449.053 ns (17.962 crossings) in every frame
of every run. With the default arrival offsets the latest lane ends 15.233 ns
after its crossing, so the output pipeline delay O of the specification's
"Latency" section is 39.286 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames checked
     - Frames with two or more candidates
     - Other
     - Wall time
   * - ``top-short``
     - 314
     - 48
     - 2 of 2 injected CRC errors counted on link 2
     - 26 s
   * - ``top-ghost``
     - 3695
     - 3
     - 
     - 19 s
   * - ``top-three``
     - 134
     - 5
     - 4 frames with three candidates
     - 23 s
   * - ``top-linkreset``
     - 3679
     - 48
     - 133 frames with link 2 empty, relock seen 3563 crossings after the reset
     - 34 s
   * - ``top-outreset``
     - 181
     - 7
     - resets taken in an even and an odd crossing, 7039 crossings in reset
       gaps, phase B
     - 44 s

What is not covered
-------------------

* The readout path, the level-1 accept, RGMII and MDIO are not checked. The
  testbench only ties ``mdio`` high and holds ``l1a`` low.
* Clock loss and recovery are not exercised, so ``bx_clk`` never stops.
* The output-link reset scenario resets the output link's logic and not its
  clock divider. The two output phases are covered only through the start-up
  offset of ``osc_clk``, and the mapping from offset to phase can change when
  the clock sequencer changes.
* The arrival offsets and skews are fixed for a run. A drifting lane phase is
  not modelled.
* A reset of the engine domain and of several links at once is not run.

Test plan for units not built yet
---------------------------------

These cases come with the units that are still to be built. Each must fail on
the design as it would be without the fix that the specification gives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Case
     - Pass condition
   * - clock-loss monitor
     - ``bx_clk`` stops and returns, with the engine released at each of the
       three slot phases
     - latency on the pins after recovery equals the latency before the loss
   * - clock-loss monitor
     - non-default tables, D and L loaded, then a loss with no host access
     - results after recovery match the model with those tables
   * - clock-loss monitor
     - a burst write cut by the loss
     - the response reports a short word count
   * - clock-loss monitor
     - one link held down during recovery, then back at an orbit marker
     - candidates match the model with that link's layers empty, then with it
   * - clock-loss monitor
     - a PLL model that does not relock on its first reset, and a lock output
       that stays high across a short interruption
     - the PLLs are reset again and logic is released only after lock has
       been steady
   * - readout
     - accepts at the rule limit (crossings 0, 3, 120 and 123 of every 240)
       with the largest window, long enough to fill an 8 KB FIFO several times
     - no event dropped
   * - readout
     - a loss while an event is written and while one is on the wire
     - every frame has a good FCS and every accepted event before the loss
       leaves
   * - readout
     - accepts in the first 500 crossings after the engine aligns
     - events before the first good crossing are counted as not served, window
       crossings before it are empty and flagged, the gap record leaves after
       G + 500 with the full count
   * - readout
     - accepts continue while ``bx_clk`` is missing and while the PLL locks
     - the accept counter on ``osc_clk`` counts every one, and the gap record
       and later event numbers agree with the source
   * - shell lock
     - a trial displaced image with eleven triplets and a full-size provisional
       network around the shell placement
     - every clock met before the shell placement is committed
