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
   * - ``tb/top/tb_recovery.svh``
     - included in ``tb_top``
     - clock loss, domain resets, playback and the readout around a restart
   * - ``tb/top/tb_bus.svh``
     - included in ``tb_top``
     - accesses to every unit of the engine register bus while a case runs
   * - ``tb/top/tb_randstart.svh``
     - included in ``tb_top``
     - the state after configuration read back from a random start
   * - ``tb/top/tb_randstart_probes.sv``
     - bound into the design
     - table-write watchers and the monitor probe of the random-start build
   * - ``tb/top/usb_fifo_model.sv``
     - ``usb_fifo_model``
     - synchronous 245 FIFO chip with its own drifting 60 MHz clock, random
       stalls in both directions, response checking
   * - ``tb/top/out_link_receiver.sv``
     - ``out_link_receiver``
     - bit grid, word lock and orbit lock per lane, frame assembly
   * - ``tb/top/rgmii_receiver.sv``
     - ``rgmii_receiver``
     - PHY side of the RGMII transmit interface: delayed clock, setup and
       hold, TX_CTL decoding, preamble, inter-frame gap, frame file
   * - ``tb/top/check_readout.py``
     - 
     - compares the received readout frames with the reference model, writes
       the readout case and the planted faults of ``make top-readout-selftest``
   * - ``tb/top/corrupt_case.py``
     - 
     - writes the planted error of ``make top-selftest``
   * - ``tb/top/make_wrap_case.py``
     - 
     - writes the case ``tests/cases/displaced_wrap`` from the reference
       model
   * - ``tb/top/compare_latency.py``
     - 
     - compares the latency of several runs
   * - ``flow/top.mk``
     - 
     - build and run targets

The design sources are the RTL under ``rtl/`` and the primitive models in
``sim/ecp5/``. Apart from the scenarios of `Clock loss, domain resets and
playback`_ and `Random start`_, the testbench has no hierarchical reference
into the design, so it runs unchanged on a netlist.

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
   * - ``data_first``, ``data_crossings``
     - optional, written for long cases: the line of the first data crossing
       after the lead-in and the noise before the first check, and the number
       of data crossings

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
   * - ``orbit``
     - high for the whole of BX 0. It changes 2.0 to 5.0 ns after the
       crossing clock edge, with a new random delay in every crossing.
   * - ``l1a``
     - low, or high for whole crossings in the pattern of ``+accepts`` (see
       `Level-1 accepts`_). It changes 1.0 to 6.0 ns after the crossing clock
       edge, the specification's backplane budget, with a new random delay in
       every crossing.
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
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - RGMII receiver, see below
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
* A word-locked lane takes the word whose sync bit ends the sequence 0, 1, 1
  as BX 0 and counts from there. A sync bit that disagrees with its BX drops the
  orbit lock. Idle frames carry no orbit marker, so the receiver never takes
  its BX from them.

A lane keeps the last 32 words at every bit offset. When it locks with an orbit
marker inside its lock run, it also hands over the words of that run, so the
frames sent while the receiver was locking are checked too. This matters after
the output link aligns, which moves the word boundary 18 crossings before the
frame of BX 0.

A frame is handed to the checker once all eight lanes hold the word of the same
BX. Its time is the start of its earliest first bit.

Level-1 accepts
---------------

With ``+accepts=rule`` the testbench raises ``l1a`` in crossings 0, 3, 120 and
123 of every 240, counted from the first accept. This is the limit of the
trigger rules (1 in 3, 2 in 25, 3 in 100 and 4 in 240 crossings). The first
accept comes 502 crossings after the first checked crossing, so the whole
window of every event lies in the checked range. The last comes before the end
of the case plus 500 crossings, or before ``+accept_end``.

With ``+accepts=burst`` the accepts come in crossings 0, 3, 25 and 100 of
every 240, counted the same way. Each of them is the earliest crossing that
the rules allow after the ones before, so every rule is met at its limit,
3 in 100 included, while the average stays that of the rule pattern. This is
the worst burst of the specification's "Sizing under the trigger rules".

With ``+accepts=overload`` the testbench raises ``l1a`` in every third crossing
for ``+overload_crossings`` crossings (1200), far beyond the rules. It then
waits until the RGMII output has been quiet for 100 crossings and follows the
rule for another ``+recovery_crossings`` (960).

Every accept is logged to ``+accepts_out`` as one line ``crossing BX phase``.
The crossing is the index of the run (crossing 0 starts at 100 ns), and the
phase is ``rule``, ``burst`` or ``overload``. At the end of the run the testbench waits
until the RGMII output has been quiet for 100 crossings after the last accept,
and fails if it is still sending after ``+drain_limit`` crossings (20,000).

RGMII receiver
--------------

The receiver plays the PHY. It delays ``rgmii_txc`` by 2 ns, as a PHY in
RGMII-ID mode does, and samples ``rgmii_txd`` and ``rgmii_tx_ctl`` on both
edges of the delayed clock, the low nibble on the rising edge. TX_EN is
``rgmii_tx_ctl`` on the rising edge, and TX_ER is its exclusive or with the
value on the falling edge. A frame is a run of cycles with TX_EN high. The
receiver checks that the frame starts with seven 0x55 bytes and the SFD 0xD5,
and writes the bytes after the SFD, FCS included, as one line of hex to
``+frames_out``. A frame that failed a check is written with the prefix
``error``, so that the readout checker rejects its line as well.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - TX_ER
     - TX_ER is asserted inside a frame, or ``rgmii_tx_ctl`` is high on a
       falling edge alone between frames
   * - nibbles
     - a run of ``rgmii_tx_ctl`` high covers an odd number of half cycles
   * - preamble
     - a frame does not start with seven 0x55 bytes and 0xD5
   * - inter-frame gap
     - fewer than 12 idle cycles lie between two frames
   * - idle
     - ``rgmii_txd`` is not 0 between frames
   * - setup and hold
     - ``rgmii_txd`` or ``rgmii_tx_ctl`` changes less than 1.0 ns before or
       after a delayed clock edge (assumed PHY figures)
   * - clock
     - a rising edge of ``rgmii_txc`` follows the one before by more than
       8 ns +- 80 ps, unless the clock stopped for over two periods

Readout checker
---------------

``tb/top/check_readout.py check`` reads the case, the accept log, the frame
file and the testbench log. The model (``otf.readout``) builds the event of
every accept from the stubs of the case, as the link check delivers them, and
from the expected candidates, and then the UDP frame around it. The checker
parses each received frame and checks its headers on their own (addresses,
EtherType, IPv4 and UDP lengths, IPv4 checksum, flags and TTL, UDP checksum 0,
padding and FCS). It pairs the frame with the model's event of the same event
number and compares the two byte for byte. The first accept of the run is the
first since configuration, so its event number is 1. The IPv4 identification
must start at 0 and count up by one from frame to frame. The checker reports its progress
every 100 frames and names the payload field of the first byte that differs.
It fails on any difference, on a missing, extra or reordered event, and on a
line that is not a frame.

At the rule limit no event may be dropped, so every accept must give its
event.

In overload mode the checker takes the dropped accepts from the event numbers
that never arrived, and ``EVENTS_DROPPED`` must equal their number. The
specification sets flag [1] in the first event whose header is formed after a
drop. A drop for a full queue of four comes while earlier accepts wait and one
is being built, so its flag can sit in an event of an earlier accept. The
checker therefore runs the builder's timing from the specification's "Sizing
under the trigger rules" over the accepts: each accept meets the queue three
cycles after its sample, an idle builder decides in the cycle after it sees the
queue, and an event takes 33 steps after its decision, its header taking the
flag in step 17. An accept that the timing finds at a full queue must be among
the dropped ones, and every other dropped accept is dropped when it is decided.
The drop cycles and header cycles then name, for every drop, the one event
that must carry its flag, and the model's frames carry exactly those flags, so
the byte comparison covers them too. The checker also fails when nothing was
dropped, when the first accept (to an empty readout) was dropped, and when an
accept after the drain was dropped.

In burst mode the checker takes the drops from the event numbers and checks
their flags in the same way, and then accounts for every accept:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - trigger rules
     - the busiest window of 3, 25, 100 or 240 crossings holds more accepts
       than its rule allows, or fewer, so that the rule is never reached
   * - rate
     - the whole periods of 240 crossings from the first accept do not
       average four accepts each (666.7 kHz)
   * - shipped or counted
     - more or fewer accepts lack their event than ``EVENTS_DROPPED`` counts,
       or the log gives no ``EVENTS_DROPPED``
   * - drops
     - any accept is dropped, because the specification sizes the readout so
       that the trigger rules never drop one. The checker lists each drop with
       its crossing and its place in the period of 240.

The specification's sizing has this burst queue at most three events, and its
third accept finds the builder idle, so the limits of ``FIFO_LEVEL`` and
``AGE_MAX`` below are those of the rule pattern.

After the readout has fallen quiet, the testbench reads the counters below
and logs them, and the checker compares them. The testbench itself fails
unless ``FRAMES_SENT`` equals the number of frames received.

.. list-table::
   :header-rows: 1

   * - Register
     - Expected
   * - ``ACCEPT_COUNT``
     - accepts driven
   * - ``EVENTS_SENT``, ``EVENTS_WRITTEN``
     - events received
   * - ``FRAMES_SENT``
     - frames received
   * - ``EVENTS_DROPPED``
     - accepts without an event
   * - ``GAP_RECORDS_SENT``, ``ACCEPTS_UNSERVED``
     - 0
   * - ``FIFO_LEVEL``
     - 0 words at the end, and at most 90 words (three events) at any time of
       a run at the rule limit or in burst
   * - ``AGE_MAX``
     - at the rule limit or in burst, at most 509 - D crossings, the bound of
       the specification's sizing

``make top-readout`` runs on a case that ``check_readout.py case`` writes into
``build/top/cases/readout``. It is the short case with its 200 data crossings
repeated 100 times (23,933 lines), the same host stream and no injected CRC
error, so every event carries muons and noise. The script checks that the
first copy gives the words of the short case, and ``scripts/make_cases.py
--verify`` found 5,000 sampled lines in agreement. The run drives 334 accepts
in the 19,924 crossings from 11,532 to 31,455. An event takes 120 bytes in the readout
FIFO (a descriptor word and 116 bytes of payload), 40,080 bytes in all, which
would fill an 8 KB FIFO 4.9 times and the FIFO of the specification (1024
words) 9.8 times.

Clock loss, domain resets and playback
--------------------------------------

The scenarios in ``tb/top/tb_recovery.svh`` stop the crossing clock, reset one
domain at a time and run the engine from the playback memory. ``tb_top.sv``
includes the file, and the scenarios use its case files, frame checker and
latency measurement.

The testbench stops the crossing clock by leaving out its rising edges for whole
crossings, from the start of a crossing on. Time, the crossing count, the input
lanes and the backplane pattern run on, so every crossing keeps its place when
the clock returns and the latency after a restart can be compared with the
latency before it. A stop never begins within four crossings of BX 0. While the
clock is missing, the PLL models coast for eight periods and the output link
sends on a stretched clock, so the output receiver learns its bit grid again
from the idle frames after the restart, and the new grid must be the old one
within 1 ps.

After a restart the testbench takes three events from the design, without any
host access: the release of the engine reset and the slot of the crossing in
which it falls, the engine's orbit alignment in the crossing M of BX 0, and the
first edge of the output word clock with its phase (A or B, the specification's
"Output phase"). These are hierarchical references into ``otf_top`` and the
primitive models, as are the PLL model's ``sticky_lock`` and
``relock_failures``, so these scenarios need the RTL and do not run on a netlist.

The first good crossing G is the first crossing read after the engine aligns.
The engine reads crossing *b* in BX *b* + D - 1, and the specification does not
say whether the read in the aligning cycle counts, so G is M + 1 - D or
M + 2 - D. The frame checker applies these rules from L + 1 crossings before the
loss or reset:

* Frames may be missing until the output link has realigned.
* A frame before G may carry zero candidates instead of the expected ones, and
  no frame before M + 1 - D may carry any candidate.
* Every frame from M + 2 - D on must match the expected words.
* After a clock loss the first frame must arrive no earlier than the
  crossing M + 7 - L, where the output link starts sending, and no later than
  M + 100. A frame shows up only once the output receiver has a lock run of 32
  words and the orbit marker on the results of BX 0, so the first frame seen is
  later than the first frame sent. An output link that waited for the phase
  reference of the next orbit would be an orbit late.
* The latency of the first frame after the restart must equal the latency of
  the last frame before it within 1 ps.

The runs that check the monitor's link wait after a loss need ``LINK_WAIT`` of
40,000 cycles, so ``make top-clockloss`` and ``make top-linkdown`` use their
own build (``build/top/obj-prompt10-wait``, parameter ``LINK_WAIT`` of
``tb_top``). At start-up the links cannot align within that wait at the default
eye-scan settings, so the design is ready only after about 13,400 crossings, and
these runs allow 16,000 (``+ready_limit``).

These two runs and ``make top-domains`` use the case that ``scripts/make_cases.py
--long-case recovery`` writes into ``build/top/cases/recovery``. It takes reference hits from layer 2
only and loads D = 5 and L = 20, so a restart that returned the priority list, D
or L to their defaults would change the candidates or the latency. The model
finds 47 of its 200 data crossings changed under the default priority list. The
200 crossings are repeated 300 times (64,551 lines), so every restart meets
muons.

Clock loss
~~~~~~~~~~

``make top-clockloss`` stops the crossing clock twice:

#. For 12 crossings, with ``sticky_lock`` set on all three PLL models, so their
   lock outputs stay high and only the monitor's toggle watch can find the
   loss. The engine must be held within 300 ns of the last crossing-clock edge
   (the specification gives 288 ns and one cycle), and every PLL must be reset.
   Nothing is read or written over the bridge from before this loss until the
   frames after it have been checked.
#. For 3,000 crossings, past the PLL time-out of 8,192 cycles, with
   ``relock_failures`` set to 1 on the right PLL. The right PLL must be reset
   twice and the other two once, and ``PLL_RESETS`` must count one overdue
   reset of the right PLL. A burst write of 256 zero words to pattern entries
   of reference layers 0 and 1, which this case never reads, is under way when
   the clock stops. It must end with status 0x01 and a count of the words
   written between eight below and one above the words that had reached the
   bridge when the clock stopped. After the crossing clock returns, and while
   the monitor still holds the engine with its clock running, a read of D
   must be refused with status 0x01 by the bus crossing's hold, well before
   the bridge time-out.

For every restart the engine must be released with all three PLLs locked and at
least ``LOCK_HOLD`` cycles after the last of them locked, and the output divider
no sooner than ``LOCK_HOLD`` + 2 cycles after it (one cycle for the lock
synchronizer and one for the control register). After each restart the
testbench reads ``MONITOR_STATUS``, ``LOSS_COUNT``, ``LOSS_DURATION`` and the
seven ``RESET_COUNT`` registers. The monitor must be in ``RUN`` with the cause
and the stopped clock shown, each loss must count one reset of the engine, of
each link and of the output link and none of the readout, and
``LOSS_DURATION`` must agree with the time that ``bx_clk`` was missing: less 33
cycles within one cycle and 100 ppm for a loss found by the toggle watch, and
up to 30 cycles more for one found by a PLL lock drop. At the end, D, L,
``LINK_MASK``, the eye-scan settings, the 16 priority entries and two pT codes
must read as before the first loss, and ``LINK_TIMEOUTS`` and
``RECOVERY_MASK`` must show no link left behind. ``+extra_losses=N`` adds N
short losses of 15, 16 ... crossings.

Each restart logs the slot in which the engine was released and the output
phase. The PLL model raises ``LOCK`` on a crossing-clock edge, and the crossing
clock returns on its own grid, so without help every restart would come back
at the same point of the crossing, whatever the oscillator offset. The lock
time of a real PLL varies from one relock to the next. Each run therefore
delays every rise of ``LOCK`` on all three PLLs by an amount given per clock
stop (``+lock_delays``, which sets the model's ``lock_delay``), names the slot
and phase that it aims each restart at in ``+release_targets``, and fails when
a restart misses its aim.

The restart of ``make top-linkdown`` is released at the end of the monitor's
link wait, which counts from the lock, so its slot moves with the delay. The
restarts of ``make top-clockloss`` have every link up and are released a fixed
time after the links' orbit lock at the orbit marker (241.7 ns into the
marker's crossing in slot 2, or 250.0 ns in slot 0). They move only where the
delay changes the phase of the word clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stop
     - Lock delay
     - Aim
     - Delays with the same result
   * - ``top-clockloss``
     - 12 crossings
     - 22,000 ps
     - slot 0, phase A
     - 16,000 to 28,000 ps
   * - ``top-clockloss``
     - 3,000 crossings
     - 36,000 ps
     - slot 2, phase B
     - 24,000 to 48,000 ps
   * - ``top-linkdown``
     - 14 crossings
     - 14,000 ps
     - slot 1, phase B
     - 12,000 to 16,000 ps

The delays and aims are ``CLOCKLOSS_LOCK_DELAYS``, ``CLOCKLOSS_TARGETS``,
``LINKDOWN_LOCK_DELAYS`` and ``LINKDOWN_TARGETS`` in ``flow/top.mk``. Each
delay sits in the middle of the range that was seen to give the same slot and
phase, in steps of 2,000 or 4,000 ps. Further stops, among them the two of the
joined losses below, get no extra delay. ``make top-recovery`` also requires
all three slots and both phases among the three restarts.

With ``+recovery_readout`` the run ends with two more losses, after which the
output frames are no longer checked. The first, of 12 crossings, is found by
the lock drop. After the restart the testbench waits for the engine to close
the count of accepts not served, at slot 2 of BX G + 499, and stops the
crossing clock after the edge of G + 500 for 200 crossings, so that the second
loss comes before the gap record is committed and joins it. The PLL model's
outputs would coast on for eight periods, in which the engine reset would clear
the close, so the testbench forces ``engine_clk`` low from the engine PLL's
lock drop until the crossing clock returns, as a PLL whose outputs stop at once
would leave it, with the close still high through the outage. While the
engine clock is stopped in that loss it writes ``CONFIG_CLEAR``. The one gap
record that follows must count the five accepts raised during the second
outage, give a duration from the last edge before the first loss and the link
mask 0xF, because with the eye-scan defaults no link aligns within this build's
``LINK_WAIT``, and both losses must count in ``LOSS_COUNT`` and
``RESET_COUNT``. D, L, the eye-scan settings, the priority list and two pT
codes must then read their defaults, ``EVENTS_SENT`` must read 0 and
``ACCEPT_COUNT`` the number of accepts driven.

Link held down
~~~~~~~~~~~~~~

``make top-linkdown`` drives link 1 (``+held_link``) with zero words from the
moment the crossing clock stops for 14 crossings. The stop begins one crossing
after an accept of the rule, so that the engine reset drops that accept (see
`Readout around a restart`_), and the clock returns when it would after 12
crossings from three crossings after the accept, which keeps the slot and
phase of the restart. The monitor must release the engine after
``LINK_WAIT`` with that link masked: ``RECOVERY_MASK`` reads its bit,
``LINK_TIMEOUTS`` counts one more release, ``LINK_STATUS`` shows the other
three links locked, and the frames match the words with the link's layers empty
(column ``B`` of ``expected.hex``). No frame may show the link delivering while
it is held. One orbit later the testbench lets the link go. It must rejoin
within three orbits (``+relock_limit``), the change from frames with its layers
empty to frames with them filled must straddle a crossing of BX 0, and no frame
may show it empty again afterwards.

Domain resets
~~~~~~~~~~~~~

``make top-domains`` runs the recovery case on the ordinary build and resets
each domain alone in mid-traffic through ``RESET_CONTROL``: the engine, links 0
to 3 and the output link, and with ``+recovery_readout`` also the readout and
MAC domain (bit 6). The bridge has only its power-up reset, so it is not reset
here. Right behind the write to ``RESET_CONTROL`` the testbench queues a read
of the domain, with the USB stalls held off. The host reset lasts 73 bridge
cycles, so the read reaches its bus crossing while the domain is still in
reset. The testbench counts the clock edges of the crossing from its release to
the edge that takes the request, and logs the count as ``access taken in cycle
N after the release``. It must be 1 for every domain, and ``make
top-first-access`` reads the seven lines from the log and fails on any other
count. For a link and the output link the crossing is the engine's, which sees
their release through its own synchronizer, and the log gives how long after
the domain's own release that was. The access must end with status 0x00 and
read:

.. list-table::
   :header-rows: 1

   * - Domain
     - Access
     - Expected value
   * - engine
     - ``D``
     - the case's D, so the engine reset kept it
   * - link *i*
     - ``LANE_STATUS`` of lane 0 of link *i*
     - no word lock, so the lane restarted
   * - output link
     - ``L``, which the output link uses (it has no registers of its own)
     - the case's L
   * - readout and MAC
     - ``FRAMES_SENT``
     - below 16, so the counter started again

Each reset must raise its ``RESET_COUNT`` by exactly one. After the engine
reset the restart rules above apply, without the realignment bound, because the
output link keeps its alignment when the engine comes back within an orbit. A
link reset is followed as in ``make top-linkreset``, with ``LINK_STATUS`` read
every eight crossings. After the output link reset the frames may stop until it
realigns. In every case the latency must come back within 1 ps, and
``DOMAIN_STATUS`` must show the domain out of reset after the access.

The run ends with a write of 0x101 to ``RESET_CONTROL``, an engine reset and a
configuration clear together, with the read of D queued behind it as above.
That read must already give the default D of 4, and D, L, the eye-scan
settings, the priority list and two pT codes must then read their defaults. The
frames are no longer checked from that write on.

Playback
~~~~~~~~

``make top-playback`` runs the case that ``scripts/make_cases.py --long-case
playback`` writes into ``build/top/cases/playback``. Its ``host.hex`` loads the
tables, loads 64 crossings into the playback memory one burst each, reads the
last word back, sets ``PLAY_LENGTH`` to 64 and sets ``PLAY_CONTROL`` [0]. The
links carry the same 64 crossings at BX 0 to 63 of every orbit and nothing
else, so the expected words hold whether the engine reads the links or the
memory. ``PLAY_STATUS`` must show playback running once the load is answered.
One orbit later the testbench writes ``LINK_MASK`` = 0xF, after which only the
memory can give candidates, and for another orbit every frame must still
match and at least one must carry candidates.

With ``+recovery_readout`` the testbench first runs the accept generator
(``PLAY_CONTROL`` = 3) for two orbits and stops it halfway between two pairs of
accepts. It predicts the accepts from the specification's rule (offsets 0, 3,
120 and 123 of every 240 crossings from the first BX 0 after the write) and
compares every event with them, as below, and ``PLAY_STATUS`` [31:16] must count
the same number of accepts.

Readout around a restart
~~~~~~~~~~~~~~~~~~~~~~~~

Every loss waits for its gap record before the next one, except the loss that
the last phase of ``make top-clockloss`` joins to a record on purpose, and
after each record ``MONITOR_STATUS`` must show ``loss_pending``,
``record_ready`` and the owed record low.

With ``+recovery_readout`` and ``+accepts=rule``, ``make top-clockloss`` and
``make top-linkdown`` also check every readout frame. The first loss waits
until two periods of the rule have passed. A stop of ``top-clockloss`` begins
three crossings after an accept of the rule, so the accepts of six and three
crossings before the stop are being built or wait in the queue when the clock
stops, and the stop of ``top-linkdown`` begins one crossing after one. From 20
crossings into a stop, the testbench raises ``l1a`` for 25 ns every 40
crossings of time and logs how many it raised. It records every accept on the
pin and checks every frame from the RGMII receiver as it arrives:

* the FCS, and a payload of 16 or 116 bytes,
* one gap record per loss, or per joined pair of losses, after the accept of
  G has arrived, with G as the first good crossing of the latest restart, the
  last good crossing no more than D + 3 crossings before the latest stop or 12
  after it (the engine can take a few crossings on the coasting clock before it
  is held), the duration that ``LOSS_DURATION`` read, the link mask that the
  monitor left behind in byte 10, zeros in bytes 11 to 15, and a count of
  accepts not served equal to the accepts after each of its losses whose
  crossing precedes that loss's G. The log gives how many of them were raised
  while the crossing clock was missing,
* events in the order of the accepts, numbered by ``ACCEPT_COUNT`` once it has
  counted the accept (1 for the first), with no event for an accept not
  served,
* the fate of every accept before a stop at the engine reset. The testbench
  counts ``engine_clk`` edges from the accept on the pin to the reset. An
  accept with 11 or more edges must give its event, and one with 8 or fewer
  must be dropped, because its event number has not been taken (the
  specification's "Events" keeps it from 10 edges on). Either is allowed in
  between,
* the whole payload of every event: the header with flag [0] on the first
  event after a gap record, flag [1] on the first event after the release
  when the reset dropped an accept, and flag [2] when *b* - 2 or *b* - 1
  precedes G, the stubs as the link check delivers them with masked links
  empty, and the candidates of the crossing and of its window, with window
  crossings before G empty.

``make top-linkdown`` fails unless its reset drops the accept one crossing
before the stop, and ``make top-clockloss`` fails if a reset drops the accepts
three and six crossings before its stops.

At the end the accepts stop, the readout drains, and every accept must be
accounted for by an event, a drop at a reset or the count of accepts not
served.

Engine register bus
-------------------

The engine's register bus is distributed over register copies (the
specification's "Register copies of the engine bus"), and a table write reaches
a triplet with the hit fan-out. ``make top-bus`` reaches every unit of that bus
from the host while the engine runs a case with muons and the frame checker
compares every output frame with the model. It runs the scenario of
``tb/top/tb_bus.svh`` (``+scenario=bus``) in both images, each on its ordinary
build, on the case that ``scripts/make_cases.py --long-case bus`` writes into
``build/top/cases/bus-<image>10``. That case is the short case of the image
with its 200 data crossings repeated 250 times and no CRC error. Its priority
list takes reference hits from layer 0 only, so no crossing reads the pattern
words or means of reference layers 1 to 7.

The testbench rebuilds the value of every register that ``host.hex`` wrote.
Once 100 frames have been checked, it queues the commands of one unit at a
time without waiting for their answers and holds the FIFO model's stalls off,
so the bridge takes each command as soon as it has sent the last response.
Every write is followed at once by a read of the same address. A write either
writes the loaded value again, so that the expected candidates stay valid, or
writes a value of its own (a marker) to an entry that no crossing reads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Accesses
   * - engine shell
     - D, L, ``LINK_MASK``, ``EYE_STEP`` and ``EYE_DWELL`` read, written again
       and read back, the aligned bit of ``ENGINE_STATUS``, and word and orbit
       lock in all 32 ``LANE_STATUS`` registers
   * - each triplet
     - the first, middle and last loaded pattern word and mean read, written
       again and read back, a burst of four pattern words from the first, and
       a marker in one pattern word and one mean of each of the 12 layers, in a
       reference layer that is not read
   * - priority list
     - all 16 entries read and written again, by one burst and one at a time
   * - pT code table
     - all 64 codes read and written again by one burst, the classes in use
       written again one at a time, and markers in the classes above 3 x
       ``TRIPLETS``, restored to their loaded codes at the end
   * - network (displaced image)
     - all 84 ``W1``, 7 ``B1``, 14 ``W2`` and 2 ``B2`` read and written again,
       by one burst per neuron and one at a time
   * - playback
     - ``PLAY_CONTROL`` written with 0 and ``PLAY_STATUS`` read as 0, the
       other four settings set to new values, read again after all four were
       written and restored, and markers in every word of crossings 0 (by one
       burst) and 511 and in one word of each crossing 2\ :sup:`n`
   * - readout
     - the six counters of the engine port read as 0, since no accept is
       driven, ``BUILDER_STATUS`` with a run on, nothing queued and the same G
       in both reads, and the newest crossing of ``READOUT_CROSSINGS`` from 4
       crossings before to 150 after the one that ``ENGINE_STATUS`` gives in
       the command before

Each unit also gets accesses that must end with status 0x02 and change
nothing, which a read of the entry then confirms: a value with a bit set above
its field, a write to a read-only register, and addresses that are not listed,
beyond the last triplet or layer, or in the network range of the prompt image.
After the last unit the testbench reads every marker and the priority list
again, this time with the FIFO stalling, and compares the change of
``BUS_ERRORS`` with the number of accesses that had to be refused.

The run fails on a read-back, a status, a burst's count of words written or the
``BUS_ERRORS`` count that differs from the expected one, on any candidate
mismatch, and when the accesses outlast the data of the case. It logs the
reads, writes, burst words and refused accesses of every unit, and the
crossings under the accesses that carry candidates. The testbench has no
hierarchical reference into the design here.

``make top-bus-selftest`` runs the displaced image with ``+bus_selftest``,
which inverts bit 0 of the first compared read-back of every unit and expects
status 0x00 for the first access to be refused. It requires an error for each
unit, for the status and for ``BUS_ERRORS``. It passed in 276 s on the RTL at
the time of writing.

The runs below were made on the RTL at the time of writing. Apart from the two
points listed after the tables, every read-back returned the loaded value or
the marker, every read that followed a write returned the written value, every
frame matched the model and the latency was 574.053 ns in every frame. The wall time is that of ``make top-bus-run`` on a
shared machine, with the simulator already built.

.. list-table::
   :header-rows: 1

   * - Image
     - Accesses (reads, writes, burst words)
     - Commands
     - Crossings under the accesses, with candidates
     - Frames checked
     - Wall time
   * - prompt
     - 1,653 (1,054, 434, 165)
     - 1,502
     - 37,929, 31,295
     - 38,082
     - 232 s
   * - displaced
     - 2,060 (1,254, 534, 272)
     - 1,811
     - 46,170, 39,246
     - 46,323
     - 268 s

.. list-table:: Accesses per unit
   :header-rows: 1

   * - Unit
     - Prompt image
     - Displaced image
   * - each triplet
     - 100 to 104
     - 91 to 104
   * - engine shell
     - 51
     - 51
   * - priority list
     - 82
     - 82
   * - pT code table
     - 357
     - 357
   * - network
     - 3, all refused
     - 437
   * - playback
     - 134
     - 134
   * - readout
     - 19
     - 19

Both runs fail, because the RTL and the specification disagree in two places:

* A pattern word, mean, priority entry or pT code written with a bit set above
  its field is taken with status 0x00, where the register map requires 0x02.
  The read-back still gives the loaded value, since only the field is stored.
  The list of ``tbl_err`` causes under "Engine core ports" has no such case,
  so the specification disagrees with itself here. The testbench follows the
  register map, which is what the host sees. The network refuses its own
  values out of range as specified.
* A read of ``PLAY_CONTROL``, ``PLAY_LENGTH``, ``ACCEPT_PERIOD`` or
  ``ACCEPT_SELECT`` ends with status 0x02 whenever the write data still held
  on the bus from the last write would be out of range for that register.
  ``otf_playback`` checks the value of a read as it does that of a write.

In both images 13 writes were taken that had to be refused. The prompt image
refused 4 reads of the playback settings and the displaced image 5, so
``BUS_ERRORS`` rose by 21 instead of 30 and by 25 instead of 33. With these two
points changed in a copy of the RTL, both images passed, in 161 s and 232 s.

A fault was also planted by hand in that copy: address bits 0 and 1 exchanged
at the input of the readout's engine-port copy in ``otf_top``, so that
``READOUT_CROSSINGS`` and ``LAST_EVENT`` answer for each other. The prompt
image then failed with four errors, two in each pass over the readout: the
``LAST_EVENT`` read-back gave the crossings (0x09640000) instead of 0, and the
newest crossing read as 0, 2,448 and 2,310 crossings behind the crossing that
``ENGINE_STATUS`` gave.
No candidate changed, so only the register checks caught it.

Random start
------------

``make top-randstart`` checks that the device comes out of configuration
with the state that the interface document gives, whatever the flip-flops
and memory words without a stated start value hold. It runs its own build of
each image, ``obj-prompt10-randstart`` and ``obj-displaced10-randstart``, made
with ``--x-initial unique`` and the probes of ``tb_randstart_probes.sv``.
Every run passes ``+verilator+rand+reset+2`` and ``+verilator+seed+N``, so
each unset variable starts at a random value of the seed, on seeds 1 to 4
(``RANDSTART_SEEDS``) of each image.

The host stays silent and ``l1a`` low until the clock-loss monitor is in
``RUN`` with the engine released and aligned for 16 crossings. The testbench
then reads, and compares with their values after configuration:

* ``RESET_COUNT`` 0 to 6, ``BUS_ERRORS`` and ``SCRATCH``, all 0,
* ``ACCEPT_COUNT`` and the other readout counters at 0x000300 to 0x000305
  and 0x000401 to 0x000407, ``FRAMES_SENT`` and ``PLAY_STATUS``, all 0,
* D, L, ``LINK_MASK``, the eye-scan settings, the playback settings, the MAC
  settings and ``MDIO_CONTROL``, at their defaults,
* the 16 priority entries and the 64 pT codes,
* in the displaced image every ``W1``, ``B1``, ``W2`` and ``B2``,
* one mean of every triplet and layer and one word of every pattern RAM, at
  addresses drawn from the seed, and 24 words of ``PLAY_MEMORY``.

A read is only a sample of a table, so the build also watches every write
port of the pattern RAMs and every table request that reaches a triplet, and
any write before the host's first command fails the run. The accept counter,
``EVENTS_WRITTEN``, ``PLAY_STATUS`` and the RGMII receiver must show no
event after the reads and at the end of the run. Seed 1 of each image then
loads its case (``two_muon_ghost`` or ``displaced_short``, behind 5 or 8
lead orbits so that the case starts after the reads and the table load) and
checks every frame as ``make top-short`` does. The other seeds end after the
reads.

Verilator stops at the first ``$error`` of the design, and ``$assertoff``
does not reach the design's ``$error`` calls, which sit in plain
``always`` blocks. Each run therefore raises the error limit and logs the
time at which the engine was released, and the make target fails on any
design assertion at or after that time. Assertions before it come from
state that the resets have not yet reached and are only counted.

Backplane marker moved
----------------------

``make top-marker`` moves the backplane orbit marker while the links keep
their own orbit, and requires every link to fail the link check for every
crossing from then on. It runs the short case behind four lead orbits in
the prompt image. Once the tables are loaded and the links are locked, the
marker moves 1024 crossings early (``top-marker-early1024``) or 492 late
(``top-marker-late492``). The first leaves the crossings of the case 1024
numbers off the engine's, and the second puts them where the two numberings
differ by 3072 across the orbit wrap, so bits 7:0 of the crossing number
agree in both.

Once the engine has realigned (``ENGINE_STATUS`` [15:8] one higher),
``LINK_STATUS`` must read 0, every link's ``TAG_ERRORS`` must count every
crossing between two readings, and ``CRC_ERRORS`` must not move. Every
output frame after the move must carry zero candidates. The output receiver
finds its orbit again at the second moved marker, so the frames from an
orbit and 200 crossings after the move must all arrive, and the case's
crossings with candidates must fall among them.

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
   * - readout present
     - accepts were driven and no RGMII frame arrived
   * - RGMII
     - any check of the RGMII receiver
   * - readout frames
     - any check of the readout checker, which runs after the simulation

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
   * - ``make top-readout``
     - readout case
     - as ``top-short``, with accepts at the rule limit from 502 crossings
       into the checked range until the case ends, 334 in all. Every accept
       must give its event, and the checker compares the frames with the
       model.
   * - ``make top-burst``
     - readout case
     - as ``top-readout``, with the accepts in burst (crossings 0, 3, 25 and
       100 of every 240). Every rule must be reached and none broken, every
       accept must give its event, and the checker compares the frames with
       the model.
   * - ``make top-burst-selftest``
     - readout case
     - builds the model's frames for the accept log of ``top-burst`` and
       expects the burst check to pass on them, and to fail on the third
       accept of one period moved a crossing earlier (3 in 25), on the third
       accept of every period moved from crossing 25 to 120 (never 3 in 100),
       on one event left out with ``EVENTS_DROPPED`` 0 (neither shipped nor
       counted), and on one accept dropped, counted and flagged (a drop under
       the rules), which must not read as unshipped
   * - ``make top-overload``
     - ``short``
     - as ``top-short``, with an accept in every third crossing for 1200
       crossings, then the rule for 960 crossings after the readout has
       drained. Drops must happen, each run of them must be flagged in the
       next event, and no accept after the drain may be dropped.
   * - ``make top-readout-selftest``
     - readout case, ``short``
     - builds the model's frames for the accept logs of the two runs above,
       expects the checker to pass on them, and to fail on copies with one
       payload bit flipped (FCS recomputed), a wrong FCS, a frame left out, a
       frame repeated, a line cut short, and one drop flag cleared
   * - ``make top-clockloss``
     - recovery
     - `Clock loss`_ and `Readout around a restart`_, with accepts at the rule
       and ``+osc_start=13000``, on the build with ``LINK_WAIT`` 40,000
   * - ``make top-linkdown``
     - recovery
     - `Link held down`_ and `Readout around a restart`_, on the same build
   * - ``make top-domains``
     - recovery
     - `Domain resets`_, the readout and MAC domain included
   * - ``make top-playback``
     - playback
     - `Playback`_, with the accept generator
   * - ``make top-recovery``
     - 
     - the four above side by side, then every slot of the engine release and
       both output phases among the restarts of the first two, one latency in
       the three runs on the recovery case, and ``make top-first-access``
   * - ``make top-ci``
     - 
     - all of the above and ``make top-latency``
   * - ``make top-displaced-wrap``
     - ``displaced_wrap``
     - as ``top-short`` in the displaced image, on the directed case with one
       muon in every crossing from BX 3552 to BX 11, behind three lead orbits,
       because the displaced table load ends after the case's last BX 3552
       behind two. It runs with the other displaced cases of ``make
       top-displaced``.
   * - ``make top-first-access``
     - 
     - reads the log of ``make top-domains`` and fails unless the access after
       every domain reset was taken in the first cycle after the release.
       ``make top-first-access-selftest`` moves one of them a cycle late in a
       copy of the log and expects the failure. Both run in ``make
       top-recovery``.
   * - ``make top-bus``
     - bus case of each image
     - `Engine register bus`_ in the prompt and the displaced image.
       ``make top-bus-ci``, which CI runs, starts both side by side once
       ``make top-displaced`` has passed.
   * - ``make top-randstart``
     - ``two_muon_ghost``, ``displaced_short``
     - `Random start`_ on four seeds of each image;
       ``make top-randstart-prompt`` and ``make top-randstart-displaced`` run
       one image
   * - ``make top-marker``
     - ``short``
     - `Backplane marker moved`_, 1024 crossings early and 492 late
   * - ``make top-bus-selftest``
     - bus case, displaced image
     - `Engine register bus`_ with ``+bus_selftest``, which must fail with
       every error of its list in ``flow/top.mk``. It is not part of CI.
   * - ``make top-100k``
     - generated
     - generates a 100,000-crossing case with full tables into
       ``build/cases/100k`` if it is missing, runs it with ``TOP_100K_LEAD``
       (70) orbits ahead, and prints the wall time and the crossings per second
   * - ``make top-100k-readout``, ``make top-million-readout``,
       ``make top-100k-burst``
     - generated
     - `Long runs with the readout`_ for ``IMAGE``
   * - ``make top-long-selftest``
     - ``short``, altered
     - marks the 200 data crossings of the short case, expects a pass with two
       orbits ahead, and a failure with none, so that the table load outlasts
       the lead-in, and on the committed case, which has no data keys
   * - ``make top-long-rates-selftest``
     - generated
     - takes the accept log of a finished long run (``TOP_LONG_RUN``) and
       expects ``--rates`` to fail on every second accept left out, on an
       accept added one crossing after another, on the accepts of the first or
       of the last data crossings left out, and on a log with
       ``EVENTS_DROPPED`` 1
   * - ``make top-long-burst-selftest``
     - generated
     - the planted faults of ``make top-burst-selftest``, with ``--rates``, on
       the accept log of a finished ``make top-100k-burst``
       (``TOP_LONG_BURST_RUN``)

Long runs with the readout
--------------------------

``make top-100k-readout`` and ``make top-million-readout`` run 100,000 and
1,000,000 data crossings (``TOP_100K_CROSSINGS`` and ``TOP_MILLION_CROSSINGS``)
of the image that ``IMAGE`` selects. The case is written by
``scripts/make_cases.py --crossings N --full-tables`` into
``build/cases/long-<image><triplets>-<N>``, every crossing filled, the displaced
image's with muons of every impact parameter. The run is ``top-short`` with
accepts at the rule limit and a tail of 1,500 crossings, so that the last
events and counters are out before the end.

The bridge loads the full tables at about 0.27 bytes per crossing, about a
third of the rate that the case writer budgets, so ``TOP_LONG_LEAD`` orbits of
empty crossings run ahead of the case: 80 for the prompt image and 160 for the
displaced image, whose host stream is about twice as long. The testbench
prints how many crossings the first data crossing follows the table load by.
Checks start at the first crossing with ``first_check_bx`` after the load, so
with too short a lead-in they start an orbit or more into the data.

With ``+require_data`` the testbench fails unless every data crossing has its
frame checked, and it measures the spacing of the data crossings at the input
pins and of their frames at the output link, which must be 25 ns to within
1 ps. ``check_readout.py check --rates`` adds these checks to the byte
comparison of every readout frame:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - trigger rules
     - more than 1 accept falls in 3 crossings, 2 in 25, 3 in 100 or 4 in 240
   * - rate
     - the accepts, counted over whole periods of 240 crossings from the first,
       come at less than 99 % of the rule limit (666.7 kHz) or below 100 kHz
   * - coverage
     - the first accepted crossing lies more than 240 crossings after the
       first data crossing, or the last more than 240 before the last
   * - drops
     - ``EVENTS_DROPPED`` is not 0 or missing from the log, or an accept has
       no event equal to the model's

The target prints its wall time, passed or not, and the log is
``build/top/long-<image><triplets>-<N>.log``, with ``-check.log`` for the
readout checker.

``make top-100k-burst`` runs the same 100,000-crossing case with the accepts
in burst, and checks it with ``--mode burst --rates``. Every rule is then met
at its limit over the whole run, 3 in 100 included, which the rule pattern
never reaches. The coverage check above applies, and the burst checks of
`Readout checker`_ take the place of the others. The log is
``build/top/long-burst-<image><triplets>-100000.log``.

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

    iverilog -g2012 -I tb/top -s tb_top -o build/top/icarus/tb_top rtl/otf_pkg.sv rtl/*/*.sv \
        sim/ecp5/*.v tb/top/usb_fifo_model.sv tb/top/out_link_receiver.sv tb/top/rgmii_receiver.sv \
        tb/top/tb_top.sv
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
     - ``short``, ``linkreset``, ``outreset``, ``clockloss``, ``linkdown``,
       ``domains``, ``playback`` or ``bus``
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
   * - ``+require_data``
     - off
     - fail unless the case gives its data crossings and every one of them was
       checked at one frame per crossing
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
   * - ``+accepts=``
     - ``none``
     - ``none``, ``rule``, ``burst`` or ``overload``
   * - ``+accepts_out=``, ``+frames_out=``
     - none
     - accept log and RGMII frame file
   * - ``+accept_seed=``
     - 13
     - delays of the level-1 accept
   * - ``+accept_end=``
     - end of the case plus 500
     - crossing before which the rule or burst accepts stop
   * - ``+overload_crossings=``, ``+recovery_crossings=``
     - 1200, 960
     - crossings of the overload and of the rule accepts after it
   * - ``+drain_limit=``
     - 20000
     - crossings allowed for the readout to fall quiet
   * - ``+rgmii_verbose``
     - off
     - log every RGMII frame with its length and time
   * - ``+held_link=``
     - 1
     - link held down in the ``linkdown`` scenario
   * - ``+extra_losses=``
     - 0
     - further short losses in the ``clockloss`` scenario
   * - ``+recovery_readout``
     - off
     - check the readout around a restart, reset the readout and MAC domain,
       and run the accept generator in playback
   * - ``+recovery_selftest``
     - off
     - shift every expectation of the recovery scenarios, so that each of
       their checks fails
   * - ``+release_targets=``
     - none
     - engine release slot and output phase that each clock-loss restart is
       aimed at, in order, such as ``0A,2B``
   * - ``+lock_delays=``
     - none
     - extra delay of every PLL's lock after each clock stop, in ps and in
       order, such as ``22000,36000``. Stops beyond the list get none.
   * - ``+bus_selftest``
     - off
     - change one read-back of every unit and one status in the bus scenario,
       so that its checks fail

Results
-------

The table gives the CI runs of an earlier commit, at L = 18, with
``TOP_LEAD`` = 2, when the latency was 449.053 ns (17.962 crossings) in every
frame of every run. At L = 23, from commit fbac604 on, it is 574.053 ns
(22.962 crossings) in every frame of both images (``runs/top-fbac604.md``
gives the frames of every scenario of that commit). With the default arrival
offsets the latest lane ends 15.233 ns after its crossing, so the output
pipeline delay O of the specification's "Latency" section is 39.286 ns.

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

``make top-displaced-wrap`` checked 180 frames from BX 3552 across the orbit
wrap in the displaced image, each at 574.053 ns, and failed on a copy of the
case with the lowest impact-parameter bit of BX 3557 flipped, as
``corrupt_case.py`` plants it.

The readout runs below were made on the RTL at the time of writing, with the
event builder and the MAC wired into ``otf_top``. Every received frame equalled
the model's frame byte for byte, and the RGMII receiver found no error. The
wall time is that of the simulation alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Accepts
     - Frames
     - Drops
     - FIFO high mark
     - ``AGE_MAX``
     - Wall time
   * - ``top-readout``
     - 334
     - 334
     - 0
     - 59 words
     - 505 crossings (the bound 509 - D is 505), commit f1718cf
     - 87 s
   * - ``top-burst``
     - 336, at most 1 in 3, 2 in 25, 3 in 100 and 4 in 240 crossings
     - 336
     - 0
     - 82 words
     - 505 crossings, commit 68c5a5b
     - 73 s
   * - ``top-overload``
     - 416 (400 in overload, 16 at the rule)
     - 70
     - 346, each flagged in the event that the builder's timing names, 54
       events in all
     - 1019 words
     - 519 crossings
     - 42 s

``top-readout`` also compared 20,972 output-link frames with the model without
a mismatch, ``top-burst`` 21,055 and ``top-overload`` 5,153. In burst the FIFO
held at most 82 words, 23 more than at the rule pattern and within the three
events (90 words) that the specification's sizing allows. In overload the builder drops most
accepts because their crossing has grown too old before their event starts,
and the FIFO fills to within one event of its 1024 words.

The recovery runs below were made on commit 3badb57 as part of ``make
coverage``, on its builds with line coverage, two simulations at a time.
``make top-recovery-phases`` and ``make top-first-access`` then passed on
their logs. Every checked frame matched the model, and every latency in the
three runs on the recovery case was 499.053 ns. The latency after each restart
was within 0.2 ps of the latency before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames checked
     - Restarts and resets
     - Readout
     - Wall time
   * - ``top-clockloss``
     - 4,176
     - four losses. The first two released the engine in slot 0, output
       phase A, and slot 2, output phase B, as aimed, with ``LOSS_DURATION``
       8 cycles (toggle watch) and 9,371 cycles (lock drop). The burst was cut
       with 25 words written of the 26 that had reached the bridge, and a
       read of D while the engine was held was refused after 2.64 µs. The
       fourth loss began after the close of the third restart's count and
       joined its record, with ``CONFIG_CLEAR`` answered 0.53 µs into it,
       after which the defaults read back
     - 518 accepts, 46 events, 3 gap records with 154, 313 and 5 accepts not
       served (the 5 raised during the joining outage). The engine reset kept
       both accepts in the 12 crossings before each of the first two stops,
       and they were shipped
     - 203 s
   * - ``top-linkdown``
     - 16,651, of which 11,110 with link 1 empty
     - one loss. The engine was released in slot 1, output phase B, as
       aimed, and the link rejoined between BX 3563 and BX 0
     - 542 accepts, 255 events, 1 gap record with 286 accepts not served and
       mask 0x2. Of the two accepts in the 12 crossings before the stop, the
       engine reset dropped one and kept the other
     - 150 s
   * - ``top-domains``
     - 32,666, of which 21,530 with a reset link empty
     - seven resets, each followed by an access in the first cycle after the
       release of its bus crossing (for a link or the output link 9.5 to
       15.5 ns after the domain left reset), each link locked again 6,827 to
       6,942 crossings after its reset, then the write of 0x101
     - the readout and MAC domain reset answered ``FRAMES_SENT`` = 0
     - 132 s
   * - ``top-playback``
     - 18,313
     - none, 55 frames carried candidates with every link masked
     - 122 accepts of the accept generator, 122 events
     - 90 s

``make top-recovery-selftest`` runs the four scenarios with
``+recovery_selftest`` and requires each run to fail with every message of its
list in ``flow/top.mk``, among them the aimed slot and phase, the
refused read, the access in the first cycle, the joined gap record and the
defaults after a clear. It passed on commit 3badb57, on the coverage builds
above, its four runs one after another in 604 s. It is not part of ``make
top-ci``.

Three faults were also planted by hand in a copy of the RTL and run once on
the build with ``LINK_WAIT`` 25,000: both bus crossings with ``HOLD`` 0, an
event builder that never marks an event number as taken, and an ``osc_clk``
side that ignores ``loss_joined``. ``top-domains`` then failed on every domain
reset, whose access was refused with status 0x01 instead of being taken in the
first cycle after the release, and ``top-clockloss`` failed on the three
accepts before its first two stops, which were dropped instead of shipped, and
on the joined gap record, which counted 0 accepts not served where 5 were due.

The planted faults of ``top-clockloss`` were run with ``scripts/plant_faults.py
run`` on their own rows. The output link left out of the monitor's holds (row
12) fails on ``RESET_COUNT`` 5, and the moved candidate read of the event
builder (row 13) fails on the event payloads, each in about 11 minutes. Row 8,
which makes the monitor's lock-hold counter count down, survives: from 0 a
10-bit counter reaches 512 after 512 steps in either direction, so with the
simulation's ``LOCK_HOLD`` of 512 the fault changes nothing. With the default
of 12,500 it would shorten the hold. Rows 5 to 7 replace a non-blocking
assignment ``<=`` by ``>`` and do not build.

The engine holds a simulation assertion that compares each layer's copy of
the mean RAM read address with the fields of its triplet's fan-out copy in
every cycle, so every top-level run checks the copies. In a copy of the RTL
of commit c6d2875 with the copies taking the table address in slot 1 instead
of slot 2, ``make top-short`` (prompt image) stopped on the assertion at
31.47 µs of simulated time, for triplet 0 layer 0.

Unit testbenches
----------------

Each engine unit also has a testbench of its own, which ``make unit`` runs in
Verilator in CI and ``make unit-icarus`` runs in Icarus. *Engine unit
testbenches* describes them. The network's testbench is the main check of its
arithmetic and its weight registers, because the top-level cases reach its
clamps only through the three muons of ``displaced_saturate`` and load the
weights before checking starts.

.. list-table::
   :header-rows: 1

   * - Target
     - Stimulus (seed 1)
     - Pass condition
     - Time
   * - ``make unit-network``
     - 2,423 crossings with the fitted weights, random weight sets and sets
       that reach every clamp edge and the extremes of the sums, 50 weight
       writes and 5 clears while crossings run, 14 engine resets, 6,629
       register accesses over the whole weight range
     - every word bit for bit 10 cycles after ``in_valid``, every answer 8
       to 10 cycles after its request with the right status and data, each
       crossing around a weight change on one set of weights, and the new set
       from the first crossing after the answer
     - 21 to 23 s from a clean build in Verilator, 61 to 74 s of
       simulation in Icarus

Two shell units have testbenches of their own in ``make bridge-test``, which
also builds a planted copy of each unit and fails unless its testbench fails
on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Stimulus
     - Pass condition
     - Time
   * - ``make bridge-reset-write``
     - the bus crossing, the engine shell and a one-triplet engine, with a
       priority, pT code, mean and pattern write taken in each slot and a
       150-cycle engine reset, a 3-cycle engine reset or a link reset raised
       at every engine edge from the request to two edges past the answer,
       702 cases
     - every answer 0x00 or 0x01, the entry read back old or new after 0x01
       and new after 0x00, the neighbouring entry unchanged
     - about 15 s to build and 1 s to run in Verilator
   * - ``make bridge-reset-write``, answer times
     - the same units, 16 accesses from the engine shell registers to
       0x000440, each in every slot and at 12 phases of the engine clock
     - the first and last answer edge of each access equal to the interface
       document's answer-time table
     - under 1 s in Verilator
   * - ``make bridge-usb``, round trip and clear
     - the bridge and the crossing with a domain that answers at edge 4, and
       a ``CONFIG_CLEAR`` after each read, at 24 phases of the engine clock
     - 183.3 ns from the last request byte to the response, the clear at
       the sixth engine edge after its answer
     - part of the bridge-usb run, under 1 s
   * - ``make bridge-answer-selftest``
     - both runs above with one documented figure changed
     - both runs fail on the changed figure
     - under 1 s
   * - ``make bridge-playback``
     - ``otf_playback`` alone, with ``PLAY_CONTROL`` [1] set in each slot of
       BX 3560 to BX 3563 and of the next BX 0, 15 cases
     - the first accept covers one whole crossing from slot 0 at the BX 0
       that the start rule of "Playback" in the specification gives
     - under 1 s in Verilator, about 6 s in Icarus

Triplet lockstep and equivalence
--------------------------------

The pattern triplet was reworked in commit 647d534 without a change of
function, and commits 6477433 and d204a9d changed it again. Three checks
show that today's triplet gives the outputs of the triplet before the
rework, and that its synthesis branch, where the compare and adder chains
are instantiated ``CCU2C`` cells, computes what its simulation branch does.

.. list-table::
   :header-rows: 1

   * - Target
     - What it compares
     - Pass condition
     - Time
   * - ``make triplet-lockstep``
     - ``rtl/engine/otf_triplet.sv`` against
       ``tb/lockstep/otf_triplet_reference.sv``, the triplet of commit
       2942cee, both on today's ``otf_pattern_ram.sv``, for seeds 1 to 3 of
       1,000,000 cycles (``LOCKSTEP_SEEDS``, ``LOCKSTEP_CYCLES``), in CI
     - ``best``, ``tbl_ack`` and ``tbl_rdata`` equal in every cycle after
       the first 40, both lanes and all three classes valid at least once,
       a nonzero read-back and a request in slots 0, 1 and 2
     - 37 s from a clean build
   * - ``make triplet-lockstep-selftest``
     - the same on four copies of today's triplet with one planted change
       each: a class tie kept by the later class, an even layer marked fired
       although dropped, a window test on bits 7:6 below the mean, and a
       read-back without the upper pair sums, 300,000 cycles of seed 1, in CI
     - every copy fails with differing cycles
     - 55 to 66 s
   * - ``make triplet-equiv``
     - the synthesis branch, with the Yosys models of ``CCU2C``, ``LUT4``
       and ``LUT2``, against the simulation branch (``flow/triplet_equiv.tcl``),
       in CI
     - every register, pattern RAM input and output proven equal
     - 38 to 39 s
   * - ``make triplet-equiv-selftest``
     - the same with the pair chains set back to the plain adder (INIT
       96AA), in CI
     - the proof fails
     - 37 to 48 s
   * - ``make triplet-lockstep-netlist``
     - the netlist of ``make engine-ooc-triplet`` against the RTL, with the
       Yosys models of ``LUT4``, ``CCU2C``, ``TRELLIS_FF`` and
       ``TRELLIS_DPR16X4`` and the ``DP16KD`` model of ``tb/netlist/``,
       seeds 1 to 3 of 1,000,000 cycles (``LOCKSTEP_NETLIST_SEEDS``,
       ``LOCKSTEP_NETLIST_CYCLES``)
     - as ``make triplet-lockstep``
     - about 3.5 minutes, 55 s per seed
   * - ``make triplet-lockstep-netlist-selftest``
     - the same with every C6CC chain cell of the netlist set to 96AA,
       300,000 cycles of seed 1
     - the run fails with differing cycles
     - about 50 s

The reference is the triplet of commit 2942cee with only its module name
changed. It is test code and is never synthesized. The one difference by
design is the answer of commit 6477433, which comes a cycle later, so the
testbench delays the reference's ``tbl_ack`` and ``tbl_rdata`` by one
register. Neither triplet has a reset.

The testbench first writes every mean and pattern entry through the table
port, one write in each slot 2. It then runs in stretches of 5,000 to 40,000
cycles, each with settings drawn anew:

* slot numbers counted as the engine counts them, from a random phase, or
  drawn from 0 to 3 in every cycle (a fifth of the stretches)
* table accesses held from request to answer and raised in any slot, or
  every table input drawn in every cycle
* hit rates of 20 to 95 %, and 20 to 85 % zero classes in the pattern words
  written, with two or three classes of a word often equal
* a new sweep of every entry (a tenth of the stretches)

Distances are drawn around the mean of the layer and reference layer, on
the window edges (-65, -64, 63 and 64 from the mean), saturated (-256 and
255) or anywhere, and the two stubs of a lane are often equal or mirrored
about the mean, so that they tie. A run fails on a differing bit, on a
request without an answer within 64 cycles, and when its stimulus leaves a
lane or a class without a valid result, reads nothing back or raises no
request in one of the slots 0 to 2.

``make triplet-equiv`` reads the triplet twice with yosys-slang, once without
``SYNTHESIS`` and once with it, where the Yosys cell models replace the
black-box carry and LUT cells. The pattern and mean RAMs are black boxes on
both sides. ``equiv_make`` matches every register, RAM port and output by name
and shares each RAM between the two sides with its inputs checked, and
``equiv_simple`` proves every match from the matches of the cycle before. The
two branches are therefore equal for any input sequence from any common state.

All three checks rely on the Yosys ``CCU2C`` model, whose carry LUT2 is
INIT[3:0] on inputs A and B, and that reading was not checked on the device.
The lanes' nearer-stub test and position select are instantiated ``LUT4``
cells, which the same models read as INIT indexed by D, C, B, A. The equality
with the reference is shown by simulation only. The mean RAM's synthesis
branch, two instantiated ``TRELLIS_DPR16X4`` cells, is run with the Yosys
model by ``make netlist-triplet`` and in the netlists, but not proved equal to
its simulation branch. The synthesized triplet is not proved equal to the RTL,
because its ``TRELLIS_DPR16X4`` mean tables do not match the RTL's state by
name, and only the out-of-context netlist of one triplet is run, not the
triplets of the flattened image. ``runs/triplet-cells.md`` records the runs on
commit d9ca576.

Coverage, four-state run and netlist smoke test
-----------------------------------------------

The targets below measure the testbenches and run the design in other forms.
``make mac-registers`` and the self-tests of the MAC registers and of the
rewrites' equivalence are part of CI. The others run outside CI, and their
results are kept in ``runs/coverage.md``, ``runs/fourstate.md``,
``runs/netlist-smoke.md`` and ``runs/netlist-equiv.md``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Pass condition
   * - ``make coverage``
     - builds every CI testbench with Verilator line coverage, runs it as CI
       does, merges the data with ``verilator_coverage`` and reports every
       file under ``rtl/`` (``scripts/coverage_report.py``)
     - every run passes, every RTL file with a process has data, and the
       lines of all RTL files together reach ``COV_GOAL`` (90 %)
   * - ``make coverage-selftest``
     - reruns the report on the merged data with every count cleared, and
       with the sorter's data left out
     - both reports fail
   * - ``make mac-registers``
     - runs ``tb/mac/tb_mac_registers.sv``: every MAC register, refused
       writes, an MDIO write and read against a PHY model with every MDC
       phase timed (25 ``osc_clk`` cycles low and 25 high in each of the 64
       bits, and clause 22's 160 ns phases and 400 ns period), the PHY
       reset, a reset in the middle of an MDIO frame and ``config_clear``
     - the PASS line
   * - ``make mac-registers-selftest``
     - the same with the MDIO read and write opcodes swapped in a copy of
       ``otf_mdio.sv``
     - the testbench fails
   * - ``make fourstate``
     - runs the ghost case in Icarus from power-up, with a watcher of the
       control outputs and domain resets as a second top module
     - no watched signal is X or Z after its reset ends, every domain reset
       ends, the engine aligns and the MAC sends a frame
   * - ``make fourstate-selftest``
     - the same with ``usb_oe_n`` left out of the bridge's power-up value and
       reset, for 20 crossings
     - the run fails on ``usb_oe_n``
   * - ``make netlist``
     - synthesizes each image as ``make synth`` does, writes the mapped
       netlist, and runs the short case of the image on it in Verilator
     - the PASS line of ``tb_top``
   * - ``make netlist-selftest``
     - runs the netlist simulator on the short case with one expected word
       changed
     - the run fails on that word
   * - ``make netlist-models``
     - runs the block RAM wrappers on random traffic with the RTL's models and
       with the ``DP16KD`` model of the netlist run
     - every word of port B and of the readout blocks agrees, and port A
       differs only after a write
   * - ``make netlist-network``
     - runs the network's unit testbench on its synthesis branch, with the
       ``MULT18X18D`` model
     - the PASS line of ``tb_network``
   * - ``make netlist-triplet``
     - runs the triplet's unit testbench on its synthesis branch, with the
       Yosys ``CCU2C`` model and the ``DP16KD`` model, in CI
     - the PASS line of ``tb_triplet``
   * - ``make netlist-triplet-selftest``
     - the same with the pair chains' carry LUT set back to the plain adder,
       which ignores the drop of the even layers, in CI
     - the run fails (8,104 mismatches on commit 76db689 with the drop)
   * - ``make netlist-equiv``
     - proves the netlist of ``make synth`` that place and route reads equal
       to the joined netlist before the rewrites, for ``IMAGE``
     - every equivalence point is proved
   * - ``make netlist-equiv-planted``
     - the same on a copy of the image's netlist with one bit of a fold LUT
       flipped
     - the check fails
   * - ``make netlist-equiv-selftest``
     - the same on a small design with every rewrite, and on three copies of
       it with one planted error each, in CI
     - the rewrites are proved and every planted error fails

Line coverage
~~~~~~~~~~~~~

The lines counted are those that Verilator's ``--coverage-line`` instruments
in the files under ``rtl/``, which are the statements inside processes,
functions and tasks. Continuous assignments, instances and the package
functions have no line point. The branches under ```ifdef SYNTHESIS`` are not
compiled in simulation and are not counted. The primitive models in
``sim/ecp5/`` and every file under ``tb/`` are left out. A line counts as
reached when any instance reaches it in any run. Note that Verilator 5.046
never counts a ``return`` taken inside a branch of a function, so such lines
show as missed although they run.

The runs are the unit testbenches of the prep unit, triplet, sorter and
network, the table write testbench, the link receiver and transmitter, the
bridge, bus crossing and engine shell testbenches (the shell also with the
link check), the engine reset and playback testbenches, the clock testbench,
the MAC register testbench, the top-level scenarios of ``make top-ci`` and
``make top-displaced``, and the bus scenario of each image. The planted-fault
and self-test runs are left out, because they run altered copies. The runs of
``make top-backplane`` are left out too, because they change only the clock
insertion and capture timing of the testbench on the readout case. Each run
writes its own data file under ``build/coverage/data``. The top-level scenarios run through their own
targets with ``TOP_DIR`` and ``TOP_VERILATOR_FLAGS`` of ``flow/top.mk`` set, so
they are built and checked exactly as in CI. On commit 3badb57 the lines
reach 97.0 %, and ``runs/coverage.md`` gives every line that no test reaches
with its reason.

Four-state run
~~~~~~~~~~~~~~

``make fourstate`` runs ``tb_top`` with ``tb/fourstate/fourstate_check.sv`` as a
second top module. The ghost case is run without lead-in orbits, because its
BX 0 comes soon after the design is ready, so the engine aligns at crossing
2039. The watcher raises one accept 560 crossings later, so that the readout
sends a frame, and stops the run 100 crossings after that frame. No table is
loaded.

.. list-table::
   :header-rows: 1

   * - Watched signal
     - Checked from
   * - ``out_tx``
     - the end of the output link reset
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, ``mdc``, the MDIO
       enable, ``phy_reset_n``
     - the end of the readout and MAC reset
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, the ``usb_data`` enable
     - the end of the bridge reset
   * - every domain reset
     - power-up

A signal fails when it is X or Z at any change and at any ``osc_clk`` edge from
that point on. Icarus 13 compiles every file of both images. It prints 42
notes that a constant part-select in an ``always_*`` process makes the
process sensitive to the whole vector, which changes no result. With the RTL
at the time of writing no output is ever unknown, but the readout sends no
frame, because the read side of the readout FIFO keeps an unknown pointer
from power-up (see ``runs/fourstate.md``), so the target fails and is not in
CI.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

The shell is synthesized by ``flow/synth.tcl``, unchanged, around
``tb/netlist/otf_top_fast.sv``, which only sets the monitor's timers to the
values that ``tb_top`` gives the RTL, and joined to the engine netlist of
``make synth``. With the default timers the design stays in start-up for
about 3 ms, 120,000 crossings. ``scripts/tie_constant_d.py`` then rewrites the
flip-flops with constant data, and ``scripts/fold_lone_controls.py`` folds the
control sets of single flip-flops, as ``make synth`` does, so the run also
checks both rewrites. ``scripts/pair_flops.py`` is not run here: it moves
flip-flops to their M input, which only the packer reads. Nor is
``scripts/cut_carry_outs.py``, which only disconnects carry outputs that
nothing reads and whose open outputs the simulators refuse. ``yosys write_verilog`` writes the mapped netlist, and
``tb/netlist/otf_top.sv`` puts it in the place of ``otf_top`` for the
unchanged testbench.

The cell models are taken from the Yosys installation: ``simcells.v`` for the
tristate buffers, and ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` for
``LUT4``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4`` and ``CCU2C``. The Yosys
``DP16KD`` has no behaviour and there is no ``MULT18X18D`` model, so the
project models both in ``tb/netlist/``, and ``make netlist-models`` and ``make
netlist-network`` check them. The clock and I/O primitives use the models in
``sim/ecp5/``, as the RTL runs do.

The clock-loss and backplane scenarios probe signals inside ``otf_top``. On
the netlist those probes meet stand-ins that never change, and a scenario that
drives them stops the run, so only the scenarios without hierarchical
references run on the netlist. Synthesis takes about 5 minutes and the build of the netlist
simulator 12 to 13 minutes per image on two cores, so ``make netlist`` stays
outside CI. On commit 3badb57 both images pass their short case on the
netlist with the frames and the latency of the RTL.

Equivalence of the netlist rewrites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis recipe of ``make synth`` keeps the joined netlist as
``otf_top.joined.json`` beside ``otf_top.json`` and then rewrites
``otf_top.json`` in place with ``scripts/tie_constant_d.py``,
``scripts/fold_lone_controls.py``, ``scripts/cut_carry_outs.py`` and
``scripts/pair_flops.py``. ``make netlist-equiv`` proves the rewritten
netlist equal to the joined one. It covers all four rewrites, also the two
that the netlist smoke test leaves out.

``scripts/netlist_equiv.py`` first compares the two netlists cell by cell
and fails on any cell that the equivalence models cannot represent: a
flip-flop with both DI and M connected, with neither, with ``LSRMODE``
``PRLD``, or with ``CE`` or ``LSR`` read but not connected. It then writes
each netlist as a view for ``flow/equiv.tcl``, which runs Yosys:

#. ``TRELLIS_FF``, ``LUT4`` and ``CCU2C`` are mapped onto the models of
   ``flow/equiv_cells.v``, and their internal wires are hidden, so that only
   the netlist's own net names are matched.
#. Every other cell (block RAM, multiplier, distributed RAM, clock and I/O
   primitive, tristate buffer) is a black box. Its outputs become inputs
   shared by both sides, and its inputs become outputs that are compared.
#. Asynchronous resets are turned into synchronous logic (``async2sync``),
   and the enables and resets of the flip-flops into multiplexers.
#. ``equiv_make`` matches every port and every net that the netlist names
   and that a cell or port reads. The flip-flops are matched through their
   output nets, which the rewrites keep with their cell names.
   ``equiv_struct`` merges the cells that are alike on both sides, and
   ``equiv_simple`` proves every match over its input cone, in which the
   other matches carry the joined netlist's values. It goes back one
   register stage at most, which is enough because every flip-flop is
   matched. ``equiv_status -assert`` fails on any point left
   unproven, and the script prints how many points it proved.

The flip-flop model reads its data from DI or M by the slice's ``SD`` bit
(written by ``write_ff`` in nextpnr's ``ecp5/bitstream.cc``), which nextpnr
sets while packing (``pack_ffs`` in ``ecp5/pack.cc``). A flip-flop paired
with the LUT on its DI gets ``SD`` 1, and every other one gets ``SD`` 0 with
its DI renamed to M, which leaves a flip-flop without DI unchanged. The data
net is therefore DI where DI is connected and M where only M is, and the
view sets ``SD`` to match. On a flip-flop with both, the rename would
overwrite the M connection, so such a flip-flop is refused. The
model applies ``CEMUX`` (``1``, ``0``, ``CE``, ``INV``), ``LSRMUX``,
``CLKMUX``, ``SRMODE`` (synchronous reset over the enable, or asynchronous)
and ``REGSET``. ``CCU2C`` follows the Yosys reading of the block, with C
and D in the sum and the carry propagate only.

The proof clocks every flip-flop alike and does not look at power-up values,
so each flip-flop's clock net is compared as an extra output, and its clock
connection and power-up value by name.

.. list-table::
   :header-rows: 1

   * - Proved
     - Compared by name
   * - every output port, every input of every black box, every named net
       that is read, and the next state of every flip-flop for equal states
       of the matched flip-flops
     - the top-level ports, and the name, type and parameters of every black
       box
   * - the clock net of every flip-flop, as an extra output
     - the output net, clock net, ``CLKMUX``, ``GSR`` and ``REGSET`` of every
       flip-flop, and that no cell other than a ``LUT4`` or ``CCU2C`` is added
       or removed

A net that nothing reads, such as a cut carry output, is not compared,
because it cannot change any other point. The black boxes are not modelled,
because the rewrites leave them unchanged and their inputs are compared.

A point is one bit of a net or port that both netlists name. On the
netlists of commit a2bdf11 the prompt image was proved on 109,293 points in
1,021 s of Yosys at a peak of 3.3 GB, and the displaced image on 122,961
points in 1,126 s at 3.7 GB. A copy of the displaced image with one fold LUT
bit flipped failed on one point (``runs/netlist-equiv.md``). The self-test synthesizes
``tests/cases/equiv/rewrites.v``, in which every rewrite changes a cell, runs
the four rewrites in the order of the synthesis recipe and proves the result
on 150 points. It then fails, as it must, on a copy with one bit of a fold
LUT flipped, on one with the M inputs of two moved flip-flops swapped and on
one with a carry output cut that the next chain cell reads. It takes about
7 s.

What is not covered
-------------------

* MDIO and the PHY reset are not checked at the top level, where the
  testbench only ties ``mdio`` high. ``make mac-registers`` checks them at
  the MAC.
* The readout around a clock loss is checked by the testbench itself
  (`Readout around a restart`_), against the case files. ``check_readout.py``
  does not yet pass a loss to the model's ``otf.readout``, so the model does
  not check those frames.
* ``bx_clk`` stops only on whole crossings and comes back in phase with the
  crossing grid, and the input lanes run on while it is missing. A clock that
  returns with a phase step, or lanes that stop with it, are not modelled.
* The engine release slot and the output phase after a loss are reached
  through a fixed extra lock delay of the PLL model per restart, not a random
  one. A change of the monitor, the links or the clocking that moves a restart
  off its aim fails the run and needs new delays or aims.
* The bus crossing's hold is checked at the top level only. The crossing's own
  testbench (``tb/shell/tb_bus_cdc.sv``) runs it with ``HOLD`` 0, the old
  refusal at once, and has no run with the hold that ``otf_top`` uses.
* The case ``displaced_wrap`` puts muons at the orbit wrap, but at the present
  engine depth the network's copy of the stub phis would keep them apart even
  if it were addressed by BX modulo 16, so no fault of that kind fails the
  case today.
* The output-link reset scenario resets the output link's logic and not its
  clock divider. The two output phases are covered only through the start-up
  offset of ``osc_clk``, and the mapping from offset to phase can change when
  the clock sequencer changes.
* The arrival offsets and skews are fixed for a run. A drifting lane phase is
  not modelled.
* A reset of several links at once is not run.
* The equivalence check of the rewrites takes the behaviour of ``CCU2C``
  from Yosys and leaves the block RAMs, multipliers, distributed RAMs and
  clock and I/O primitives as black boxes, so it shows that the rewrites
  keep the netlist's function, not that these cells do what the RTL expects.
* The bus scenario drives no level-1 accept, so it reads the counters of the
  readout's engine port only at 0, and it runs no burst that is refused part
  of the way.

Shell lock trial
----------------

The shell placement is committed only after a trial displaced image with
eleven triplets and the full network, and both ten-triplet images, meet
every clock around it (the trial on at least one seed). For the committed
lock (candidate 8) this ran as release run AH and three eleven-triplet seeds
beside it (``runs/pnr-closure.md``): all four prompt seeds, displaced seeds
2 and 3 and eleven-triplet seed 1 met every clock, and the lock check found
every locked cell at its BEL on each. The trial is a set of place-and-route
runs outside CI; the lock check itself is seen to fail on a moved cell, a
renamed register and a shortened lock in ``make shell-lock-selftest`` (CI).
