Design review
=============

The architecture was broken down case by case before the RTL was written: rates,
buffer depths, clock crossings, resources and pins were worked through with
concrete numbers, and every fault below has a failing case. The table keeps the
result. A row's last column names the test or run that covers it, and says so
plainly where that test does not exist yet. Severity is high where results or
events are lost or wrong without notice, medium where a rarer case is, and low
where only a figure or a diagnosis suffers.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The right side needs three word-clock dividers (link 2, link 3, output)
       but has two. Sharing one between link 3 and the output means that a
       restart for link 3 stops or shifts the output word clock, which moves
       the output phase and possibly the latency.
     - high
     - Links 2 and 3 share an edge clock bridged across banks 2 and 3 and one
       divider; the output link has the second edge clock of bank 3 and the
       second divider alone. The left side does the same for links 0 and 1. A
       link reset never touches a clock.
     - ``make clocktest`` (clock structure placed and routed first);
       ``make top-linkreset`` (one link reset in mid-traffic, the other links,
       the output phase and the latency must not move)
   * - R2
     - The output link aligned its crossing counter once per reset. After a
       clock loss the engine comes back at another slot phase and realigns,
       the output keeps its old alignment, and a result leaves one crossing
       late, differently from loss to loss.
     - high
     - The output link checks the engine's phase reference on every orbit and
       realigns on it, sending idle frames until then.
     - ``make top-recovery``: after every clock loss of ``make
       top-clockloss`` and ``make top-linkdown`` the output frames come back
       within the orbit in which the engine aligned, with the latency on the
       pins within 1 ps of the value before the loss. The three restarts are
       aimed by an extra PLL lock delay at slots 0, 2 and 1 and output phases
       A, B and B, each run fails when a restart misses its aim, and the
       target fails unless every slot and both phases occur. ``make link-tx``
       and ``make top-outreset`` as before.
   * - R3
     - A clock loss resets the engine domain, which writes the readout FIFO,
       so queued events are lost without being counted and the MAC can run dry
       in mid-frame.
     - high
     - The FIFO is written in whole events and an engine reset rolls its write
       side back to the last complete event. Read side, MAC, accept counter and
       gap state are outside the monitor's resets.
     - ``make top-clockloss`` and ``make top-linkdown`` with the readout
       checks: each stop of ``top-clockloss`` begins three crossings after an
       accept, so one event is being built and one waits when the engine is
       reset, and both must be written after the restart. The stop of
       ``top-linkdown`` begins one crossing after an accept, whose number is
       not taken yet, and that accept must be dropped and flagged in the first
       event after the release. Every frame must have a good FCS, and a loss
       must count no reset of the readout and MAC domain.
   * - R4
     - The monitor's engine reset returns the loaded configuration to its
       defaults, so results and latency change after recovery, and a burst
       write cut by the loss loses words without notice.
     - high
     - Configuration has no reset and is cleared only by device configuration
       or ``CONFIG_CLEAR``. A burst write reports the words written. Every
       domain has a reset counter.
     - ``make top-clockloss``: the case loads non-default tables, reference
       hits from layer 2 only, D 5 and L 20. After a loss with no host access,
       and after a second one, the frames match the model with those tables at
       the same latency, and D, L, the link mask, the eye-scan settings, the
       priority list and two pT codes read as before. A burst of 256 words cut
       by the second loss ends with status 0x01 and 26 words written of the 27
       that had reached the bridge, and each loss counts one reset of every
       domain it holds. ``make bridge-shell`` as before.
   * - R5
     - After a loss the monitor waits for every link without limit, so one
       dead source loses the whole sector, and no gap record is sent.
     - high
     - The wait covers the input links only and is bounded (eye scan plus two
       orbits); missing links are masked as empty layers and rejoin at an orbit
       marker.
     - ``make top-linkdown``: link 1 is held at zero through a loss. The
       engine is released after ``LINK_WAIT`` with ``RECOVERY_MASK`` 0x2 and
       one more ``LINK_TIMEOUTS``, the frames match the model with layers 3
       to 5 empty, the gap record and the event headers carry the mask, and
       the link, once let go, rejoins between BX 3563 and BX 0.
   * - R6
     - Two close muons A and C: candidate A2 picks C's stub in one layer. In
       the pairwise rule A2 is dropped as a ghost of A1 but still vetoes C1, so
       one muon leaves where two should.
     - medium
     - Greedy ghost busting: candidates in rank order, each kept only if it
       shares no fired stub with a candidate already kept. The mask marks stubs
       fired for the winning pattern.
     - Directed case ``tests/cases/two_muon_ghost`` in the model tests, the
       sorter testbench and ``make top-ghost``, expecting two candidates.
   * - R7
     - The trigger rules allow four accepts in every 240 crossings without
       end. A three-crossing window takes about 2.0 µs per event on the wire,
       so the FIFO fills without bound.
     - medium
     - The event carries the accepted crossing in full and the candidates of
       four neighbouring crossings, 182 bytes on the wire, within the 1.5 µs
       that the rules leave. Drop, count and flag stays as a guard.
     - ``make top-readout`` (accepts at the rule limit over 40,080 bytes of
       events, every event required) and ``make top-overload``, both in
       ``make top-ci``. The sizing is derived in the specification's
       "Readout".

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R8
     - 140 MHz is 3.5 times 40 MHz, so the output word clock can start in
       either of two phases, 3.57 ns apart. A frame placed from the word clock
       alone moves by two bits between resets, and a capture edge can slip a
       cycle.
     - high
     - The output link measures its phase from the engine's phase reference
       (10 or 11 high samples) and sends frames two bits earlier in phase B,
       so the first bit leaves at the same time in both phases.
     - ``make top-outreset`` resets the output link on an even and on an odd
       crossing and requires the same latency; ``make link-tx`` starts the
       divider on both parities.
   * - R9
     - An accept in the first 500 crossings after a restart belongs to a
       crossing that was never stored, and the latency buffer still holds
       stubs from before the loss, which would leave under a new crossing
       number.
     - high
     - An accept whose crossing precedes the first good crossing is counted
       as not served, window crossings before it are sent empty and flagged,
       and the gap record waits for G + 500.
     - ``make top-clockloss`` and ``make top-linkdown`` with the readout
       checks: accepts of crossings before G get no event and are counted in
       the gap record (154, 313 and 166 in the three losses), window crossings
       before G are empty with flag [2], and the gap record leaves after
       G + 500.
   * - R10
     - Recovery never resets the PLLs and waits for lock without limit, and a
       lock output still high from before a short interruption releases logic
       while the PLL settles. A simulation PLL relocks every time.
     - high
     - PLLs are held in reset until the crossing clock has run steadily for a
       set time, lock must stay high for a set time, and a PLL without lock
       after a timeout gets its reset again.
     - ``make top-clockloss``: with every PLL lock output held high, a
       12-crossing loss is found by the toggle watch 288 ns after the last
       edge and every PLL is reset; in a 3,000-crossing loss the right PLL
       fails its first relock, is reset twice, and ``PLL_RESETS`` counts one
       overdue reset. Every restart releases the engine only after all PLLs
       have held lock for ``LOCK_HOLD`` cycles, and the output divider no
       sooner than ``LOCK_HOLD`` + 2 cycles after the last lock. ``make
       shell-clocks`` as before.
   * - R11
     - Accepts are captured on the engine clock, so none are counted while
       that clock is missing or unlocked, and the gap record's count and all
       later event numbers are wrong.
     - high
     - The accept is synchronized to ``osc_clk`` and counted there at all
       times, and event numbers and the gap count come from that counter.
     - ``make top-clockloss`` with the readout checks: accepts raised every
       40 crossings while ``bx_clk`` is missing are counted, so the event
       numbers after the loss follow on from every accept, and the gap
       record's count of accepts not served includes them.
   * - R12
     - Only the shell's RAMs have a place, so the placer can put shell logic
       beside the sorter where the network must go, and the committed shell
       placement may not leave room for the displaced image or an eleventh
       triplet.
     - high
     - The shell's placement is committed after both images have passed
       ``make release`` around it. The committed lock (candidate 14) was
       taken from a displaced run without a lock and with the shell's logic
       regions on, which keep the shell compact; the regions stay a switch,
       off by default, for the images placed around the lock. The shell's
       synthesis reads only the engine's header, so engine changes keep the
       lock.
     - Closed for ten triplets, open for eleven. In release run AQ
       (``runs/pnr-closure.md``) all four seeds of both ten-triplet images
       passed around candidate 14, the prompt image with the floorplan's
       convergence tree region. No image with eleven triplets has been
       placed around candidate 14; around the lock of release 1.0
       (candidate 8, release run AH) both ten-triplet images closed and the
       eleven-triplet image met every clock on one seed of three.

Found during the design
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - The 120 MHz and 280 MHz edges come no closer than 1.19 ns apart, so the
       phase reference sampled by the output word clock has a window of only
       -1.19 ns to 2.38 ns for clock skew plus routing. Outside it the phase is
       misread and every frame moves. In the routed design of commit b8bd4ea
       the right PLL's reference runs over general routing, 2.22 to 2.78 ns
       behind the engine PLL's, which puts seeds 2 and 4 outside the window.
     - high
     - Drive all three PLL references from one DCCA on ``bx_clk``, so that
       they arrive over the primary clock network (proposed, not applied).
       The lag left (edge clock, divider, PLL static phase, primary clock
       skew, all assumed) must then stay between 0.75 ns ahead and 2.07 ns
       behind. The specification's "Output phase" derives the window and
       shows that no launch edge widens it.
     - ``scripts/pnr_crossings.py`` in ``make pnr`` fails the phase reference
       on seeds 2, 3 and 4 of commit b8bd4ea. A trial of the clock-structure
       design with the DCCA put every reference on the primary clock
       (``runs/pnr-prompt10.md``). The bound is not shown.
   * - R14
     - The output buffer check compared (b + L) mod 4096 with the output
       crossing, which fails at every orbit wrap.
     - medium
     - The comparison is taken mod 3564.
     - ``make top-short`` runs across an orbit boundary.
   * - R15
     - A change of L while running points the output link at entries written
       for the old offset, so up to 16 frames carry wrong or zero candidates.
     - low
     - Change L only while the output link is aligned to idle traffic or
       accept the transient; the interface document says so.
     - None; the behaviour is documented only.
   * - R16
     - Lane status registers cross from the link word clocks as multi-bit
       quasi-static values and can tear while an eye scan moves the tap.
     - low
     - Read them twice; they are diagnostic only.
     - None; the behaviour is documented only.
   * - R17
     - The 8-bit mean distance limits the bending that a pattern can follow
       to 191 phi units, so a very low-pT muon can lose its outer layers.
     - low
     - The synthetic muon model keeps the class pT range within it; the
       efficiency report will show any loss.
     - ``make report`` (``runs/report.md``): prompt muons from 2 GeV are
       found with an efficiency of 1.0000 in both images.
   * - R18
     - The prompt image needs 54,072 LUT4s against 45,800 budgeted and 59,706
       flip-flops (71 % of the device) in 2,572 control sets. nextpnr does not
       legalise that placement, so the image cannot be routed at all.
     - high
     - Cut the triplet's pipeline copies, share one eye scan per link and use
       one reset style, then place again. The triplet cut alone brought the
       image to 46,543 flip-flops (56 %), and it now places and routes; the
       LUT count (53,944, 64 %) is still over budget. The eight lanes of a
       link now share one eye scan and the receiver takes its reset
       synchronously, which brings one receiver from 3,912 to 1,504 LUT4 (two
       per CCU2C) and from 2,488 to 1,181 flip-flops. The image has not been
       placed again since.
     - ``make pnr``; the record is ``runs/pnr-prompt10.md``. Placement fixed
       (commit 4571efe routed on three seeds); LUT budget still exceeded.
       The receiver alone: ``make link-ooc-rx`` and ``tb_link_rx``, recorded
       in ``runs/link-ooc.md``.

Review of the shell and the displaced image
-------------------------------------------

The readout, the clock-loss monitor, playback and the accept generator, the
shared eye scan, the single DCCA, the Gigabit MAC, the USB FIFO registers and
the displaced image's network were broken down from the specification and the
interface document alone. No RTL was read and nothing was simulated. The
network's weight-write rule, its 21-bit sums, the event sizing under the
trigger rules, the Ethernet frame lengths and the RGMII, MDIO and USB budgets
were worked through and hold. The DSP rows at Y = 34 and Y = 58 have 13 blocks
of four multipliers each in the Trellis database, so the network's 12 and 13
blocks fit. The rows below are the faults that a failing case shows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R19
     - A loss resets every link, and one eye scan serves the eight lanes of a
       link in turn. At the default ``EYE_STEP`` 1 and ``EYE_DWELL`` 64 a link
       locks 72,176 crossings (1.80 ms) after its release, 79,304 (1.98 ms)
       with the two orbits, but ``LINK_WAIT`` is 50,000 cycles (400 µs). After
       every loss the monitor therefore releases the engine with all four
       links in ``recovery_mask``. For about 1.58 ms the output link then
       sends valid frames with zero candidates instead of idle frames, and the
       global trigger cannot tell them from empty crossings. The 394 µs
       derived under "Parameters" counts one lane. The simulation value
       25,000 (200 µs) is also short of the 283 µs that ``EYE_STEP`` 8 and
       ``EYE_DWELL`` 16 need, so the link-wait run masks the healthy links
       as well as the one held down.
     - high
     - Derive ``LINK_WAIT`` from the table of link lock times. It must be at
       least 247,825 cycles at the defaults (300,000, 2.4 ms, leaves 20 %)
       and at least 35,425 in the link-wait run (40,000). The derivation under
       "Parameters" must count eight lanes per link.
     - ``LINK_WAIT`` is 300,000 cycles (2.4 ms) at the defaults, 21 % over
       the eight-lane table, and the link-wait build uses 40,000 (320 µs),
       13 % over its own eye settings. ``make top-linkdown`` on that build
       holds link 1 down through a loss and requires ``RECOVERY_MASK`` 0x2
       and one more ``LINK_TIMEOUTS``, so the healthy links must align
       within the wait. ``make top-clockloss`` on the same build requires
       no ``LINK_TIMEOUTS`` with every link running.
   * - R20
     - The backplane budget places the engine edges at 0, 8.33 and 16.67 ns
       after the ``bx_clk`` edge at the pin. The engine PLL uses internal CLKOP
       feedback and now takes its reference through the DCCA, so its edge at
       the input registers lags the pin by the reference insertion plus the
       ``engine_clk`` tree (X, not known). With X = 3 ns the slot-0 edge falls
       at 3 ns. A marker that changes at 2 ns is then first seen in slot 0 and
       one that changes at 5 ns in slot 1, both inside the assumed 1.0 to
       6.0 ns, so BX 0 can be taken one engine cycle early. The phase
       reference then rises at 50.00 ns and falls at 125.00 ns, exactly on a
       phase-A and a phase-B output sample, a frame leaves about 7 ns earlier
       than after a reset that took slot 1, and the receive budget at D = 4
       drops from 58.3 ns - A to 50.0 ns - A. Every X from 1.0 to 6.5 ns
       (modulo 8.33 ns) does this. The close bound under "Accepts not served"
       assumes X = 0 as well.
     - high
     - Capture the orbit marker and the accept on the falling edge of the
       buffered ``bx_clk``, the marker in an I/O register and the accept in a
       fabric register, because its pad also feeds the ``osc_clk`` counter.
       Feed the engine PLL back through its own DCCA and clock tree, so that
       its edges follow ``bx_ref`` at the PLL input. Set the slot count once
       after every engine reset from a toggle on the same falling edge, and
       read the marker and the accept only at the edge that ends slot 2,
       half a crossing after they change. The backplane budget and the close
       bound are written out with the clock terms in the specification.
     - ``make top-backplane``: the engine clock tree insertion is 0, 1.0,
       3.0, 5.0, 6.5 and 8.0 ns in the PLL model, and in two more runs the
       capture registers change 20 ps before and 20 ps after the slot 2
       engine edge. Each run resets the engine twice. In the middle of every
       slot of every aligned crossing the engine's slot and BX must equal
       the backplane's, the 18 accepts (1.0, 3.5 and 6.0 ns after the edge)
       must give events for their own crossings, and every frame must leave
       574.053 ns after its input, in every run. The target fails unless a
       run with the engine PLL's feedback open (latency 577.624 ns) and one
       with the toggle just after the slot 2 edge (slots one engine cycle
       late, latency 581.196 ns) both fail. Not shown: the clock terms, which
       nextpnr does not model, and a routed design with the new capture. The
       feedback also takes away the engine tree's offset of the output word
       clock's own insertion in the output phase window (specification,
       "Output phase").
   * - R21
     - The network's copy of the stub phis is indexed by *b* mod 16, and
       3564 = 222 x 16 + 12. Crossings 3552 to 3563 are therefore overwritten
       by crossings 0 to 11 after 12 crossings (36 cycles), not 16. A crossing
       taken in cycle *t* needs its phis up to cycle *t* + 32 (*S* = *t* + 30,
       candidate 2 in *S* + 2), which leaves 4 cycles. The latency plan keeps
       two crossings (6 cycles) for pipelining that closure may still add.
       With 5 or more of them ahead of the sorter, the candidates of the last
       12 crossings of every orbit take the phis of crossings 0 to 11, and
       their pT and impact-parameter codes are wrong without notice.
     - medium
     - Index the copy by a 4-bit count of the crossings taken, carried with
       the crossing to the sorter as the latency buffer does, so that every
       entry lives 16 crossings (48 cycles) across the orbit wrap.
     - Fixed: the copy is addressed by a 4-bit count of crossings taken. The
       directed case ``tests/cases/displaced_wrap`` puts one muon in every
       crossing from BX 3552 to 11, and its generator shows that each crossing
       before the wrap gives other words with the phis of the crossing 12
       later. ``make top-displaced`` runs it, and the network unit test covers
       the copy. At the present engine depth the old indexing still leaves 4
       cycles, so no fault of that kind fails the case today.
   * - R22
     - ``CONFIG_CLEAR`` is a bridge register bit, answered with status 0x00 at
       once, and reaches ``engine_clk`` as a toggle of the register
       handshake. By the reset rule an engine domain leaving reset takes the
       current request level as already served. A write of 0x101 to
       ``RESET_CONTROL`` (engine reset and clear together), or a clear during
       the 1.5 ms or more of a clock-loss recovery, therefore never returns
       D, L, ``LINK_MASK``, the eye-scan settings, the priority list and the
       pT codes to their defaults, nor clears the network weights, while the
       readout counters and the MAC settings on ``osc_clk`` are cleared. The
       interface document gives no outcome for this case.
     - medium
     - Keep the clear pending in the bridge until the engine domain has
       taken it after its reset, as the network already keeps it through an
       engine reset. Add the case to the table of requests that meet in the
       interface document.
     - The clear crosses as a toggle that no reset drops, and the engine
       takes it in reset too. ``make top-domains`` ends with a write of 0x101,
       after which the first access reads the default D and the rest of the
       configuration its defaults. ``make top-clockloss`` writes
       ``CONFIG_CLEAR`` while the engine clock is stopped in a loss and then
       reads the defaults, with ``EVENTS_SENT`` cleared.
   * - R23
     - The ``osc_clk`` side stops ``NOT_SERVED`` when it takes the close and
       restarts only when ``loss_pending`` rises, but a loss that joins an
       owed record keeps ``loss_pending`` high. The engine PLL drops lock
       60 ns after the close at slot 2 of BX G + 499. The close has been taken
       (16 ns + d\ :sub:`close` after its launch), the gap record that started
       in the seventh cycle is cut before its commit, and the loss joins. The
       accepts of the outage that follows, at least 1.5 ms or about 150 at
       100 kHz, are counted in no record, and the record reports only those
       before the first close.
     - medium
     - Let a joining loss re-arm the count. The monitor flags the join, and
       the ``osc_clk`` side then clears its close-taken state and takes only a
       close that it has seen low after the latest loss.
     - Fixed as proposed (``loss_joined``). ``make top-clockloss`` stops the
       crossing clock again two crossings after the close of a restart,
       before the gap record is committed, with the engine clock stopped at
       the lock drop, raises five accepts during that outage and requires the
       one record to count them.
   * - R24
     - The crossing table has no row for the ``bx_clk`` toggle into the
       monitor, the four ``link_aligned`` bits from the link word clocks to
       ``osc_clk``, the register requests, answers and ``CONFIG_CLEAR``
       between ``usb_clk`` and ``osc_clk`` (readout, MAC and monitor ports),
       or the accept generator's ``engine_clk`` register into the ``osc_clk``
       accept counter. ``scripts/pnr_crossings.py`` fails on an endpoint
       without a row, so either ``make pnr`` fails once these are routed or
       they stay unbounded. The generator path also needs its own order
       bound. Its accept for BX G + 500 is raised at slot 0, 8.33 ns after the
       close, and is counted as not served as well as served unless
       d\ :sub:`close` - d\ :sub:`gen` <= 0.33 ns.
     - medium
     - Add the rows with their methods and bounds, and give the generator
       path -8.67 ns <= d\ :sub:`close` - d\ :sub:`gen` <= 0.33 ns in the
       script.
     - Rows added to the specification's table for every crossing named
       here; ``scripts/pnr_crossings.py`` has rows for them, run after place
       and route.
   * - R25
     - The readout's ``osc_clk`` side and the MAC have a domain reset
       (``osc_rst``) whose effects are specified, such as the discard of
       committed frames, ``READOUT_STATUS`` [2], a cut frame and
       ``FRAMES_SENT`` back to 0, but nothing drives it. The reset table,
       ``RESET_CONTROL``, ``RESET_COUNT`` and ``DOMAIN_STATUS`` have no bit
       for it, and the monitor never asserts it. It can therefore not be
       tested alone in mid-traffic, and the bridge cannot refuse an access to
       0x000300 to 0x00033F while it is asserted.
     - low
     - Drive it from ``RESET_CONTROL`` [6], count it in ``RESET_COUNT`` 6,
       show it in ``DOMAIN_STATUS`` [6], and add it to the reset table and the
       interface document.
     - Fixed: ``RESET_CONTROL`` [6], ``DOMAIN_STATUS`` [6] and
       ``RESET_COUNT`` 6 drive and report the readout and MAC reset;
       ``make top-domains`` resets it alone in mid-traffic.
   * - R26
     - The range of D starts at 2. At D = 2 the link buffer is read at slot 1
       of BX *b* + 1, 8.33 ns - A after the last bit of crossing *b* arrives,
       and even two word-clock cycles of the receive path (14.3 ns) exceed
       that. Every entry read then holds an older crossing, its tag fails,
       and all links are empty on every crossing. The receive budget is
       derived for D = 4 only.
     - low
     - Raise the lower limit of D to the smallest value whose receive budget
       is derived (4 at present) and refuse smaller values with status 0x02.
     - Fixed: D is refused below 4 (``tb_engine_shell`` writes 3 and
       expects the refusal).

Review of the closure changes
-----------------------------

The distributed engine register bus, the falling-edge backplane capture with
the engine PLL fed back through its clock tree, the floorplan script and the
shell placement lock tools were worked case by case through the RTL and the
scripts, against the specification and the interface document. Where a row
says so, a case was simulated on the unit alone in a testbench that is not
committed, and the placement behaviour was tried in nextpnr 0.11.1 on designs
of a few cells and on the packed prompt netlist. No routed run was made.

The following cases hold. A pT code read that follows a write of the same
entry returns the new value, because the write lands at the edge that raises
``tbl_ack`` and the read takes its own two-stage multiplexer from the copy of
the held address. A priority write lands at the edge that ends slot 2 in
whichever slot it enters ``TABLE_LOCAL``, and the reference-hit selector reads
the list at the ends of slots 1 and 2, so every crossing uses one list (six
writes at six request offsets in a simulation of ``otf_engine``, no crossing
saw two lists). A table access during a realignment is not disturbed, because
the marker moves only the BX count and the slot count is set once after a
reset. A playback disable near BX 0 ends playback at an orbit boundary, since
the first crossing of the orbit and ``playing`` take one sample of the enable
at the read of BX 0. Back-to-back accesses to different units cannot overlap,
because the bridge runs one command at a time, every unit answers only after
its write has landed, and every copy is taken from the held address a fixed
number of edges before its request reaches the unit. ``CONFIG_CLEAR`` leaves
its synchronizer three engine cycles after the bridge answers the write to
``RESET_CONTROL``, long before the bytes of the next command have arrived, and
with the engine clock stopped the clear still comes out first.

The backplane figures were recomputed and agree with the specification. They
are a set-up margin of 4.75 ns + I - d\ :sub:`in` and a hold margin of
9.25 ns - I + d\ :sub:`in` at the capture, ±2.92 ns for the toggle, ±11.25 ns
for the hand-off, and -2.67 ns to 0.33 ns for d\ :sub:`close` -
d\ :sub:`l1a` with T\ :sub:`E` from 0 to 1.0 ns. With ``CLKFB_DIV`` 3 the
loop aligns every third engine edge with ``bx_ref``, so the three edges of a
crossing have fixed phases and the toggle alone decides which of them starts
slot 0. In the packed prompt netlist the marker's register sits in the I/O
logic of its pad. ``make top-backplane-3000`` and ``make
top-backplane-window-new`` passed with every frame at 574.053 ns, and the
planted ``toggle-late`` run failed as it must, at 581.196 ns.

The floorplan's RAM slots hold their triplets. Each slot of rows 46 and 70 has
13 sites for 12 RAMs, each ten-triplet slot of row 82 has 23, each
eleven-triplet slot 17 or 18, and row 22 has 52 sites for the shell's 28 RAMs.
The names of the 148 block RAMs of the prompt image match the triplet and shell
patterns. A name that does not match raises an exception, and nextpnr 0.11.1
then stops with status 125 (tried with a planted exception). Both placers kept
two RAMs inside their region in a trial. No region forces a register path
across the die, because the four triplets of a fan-out group share one RAM row.
The longest hop, from a group copy to its outermost triplet, spans about half
the width, and the first level of the tree pairs neighbouring slots. Note that
the script constrains only the block RAMs and the two phase-reference
flip-flops, so the shell logic is not yet kept out of the engine's bands (R12).

The lock loader places a partial carry chain whole from its locked cells. With
16 of the 20 carry cells of ``tests/cases/lock`` left out of the lock, every
cell still ended at the BEL of the full lock.

The hold check leaves out pairs of different clock sources and paths from
pads. Of these, only the phase reference and the backplane inputs have a
minimum bound. The crossing script checks the early side of the phase
reference. The toggle needs I + t\ :sub:`co` + d\ :sub:`toggle` -
T\ :sub:`E` > -2.92 ns + t\ :sub:`hold`, which any route meets unless
T\ :sub:`E` exceeds I by more than about 2.6 ns. The marker and the accept
have about 11 ns, and the pads captured on falling edges keep 6.33 ns (USB
FIFO) and 9.25 ns - I + d\ :sub:`in` (backplane) of hold margin. None of the
paths left out matters.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R27
     - A ``PT_CODE`` write lands at the edge that ends slot 2, and for every
       crossing that edge falls between its two pT code lookups. Reference
       hits 0 and 1 leave the root of the triplet tree in slot 2 and are
       looked up at its end, hits 2 and 3 one cycle later. An output
       candidate takes the OR of the codes of all four hits of its class
       (``sort_pt``), so when hits of both passes give the written class it
       leaves with the OR of the old and the new code, which is neither, and
       the network takes its charge from the same bits. In a simulation of
       ``otf_engine`` with class 1 in all four hits of every crossing, each of
       11 writes that changed the code between 0x0F and 0xF0 sent one
       crossing out with 0xFF, whichever slot the request came in. The
       interface document gives no outcome for a pT code or priority write
       while the engine runs.
     - medium
     - Prepare the pT code strobe so that the write lands at the edge that
       ends slot 0 or slot 1. Derive that slot from the root's cycle modulo 3,
       as ``PASS_LAG`` is derived, with an elaboration check, so that added
       pipelining cannot move a crossing's two lookups across it. Add the
       priority list and the pT codes to the interface document's table of
       requests that meet: each crossing uses the old or the new entry for
       all four reference hits, and which crossing is the first to use it is
       free.
     - Fixed in commit bbe9749: a pT code lands at the end of slot 1, a
       priority entry at the end of slot 2. ``make unit-table-write`` writes a
       pT code at six offsets and the priority list at six offsets while
       crossings run with the written class in both passes, and fails on a
       mixed code, a crossing that sees two lists or a wrong read-back; it
       found eleven mixed codes before the fix. ``make top-bus`` rewrites
       every table while the engine runs and checks every frame against the
       model. Not covered: a write of a different value to a mean or pattern
       word in each slot, and the slot derived from the root's cycle with an
       elaboration check.
   * - R28
     - The specification's register map refuses a value with bits set above
       its field with status 0x02, but the engine checks the width only for
       the network's registers. A write of 0x25 to ``PRIORITY`` 3 was
       answered 0x00 and read back as 0x05, and a pattern word of 0x40001 was
       stored as 0x00001 without an error (simulation of ``otf_engine``). The
       table and code copies carry only data bits 17:0 and 7:0, so the engine
       cannot make the check from them.
     - low
     - Form one bit per table kind in the engine shell that flags data above
       the field, carry it with the copies and answer 0x02 without writing.
       Otherwise state in the specification's register map that table
       writes keep their low bits.
     - Fixed in commit 9dd839a: the table copy carries a flag of data above
       bit 17 and the engine refuses a wide write before it reaches a table.
       ``make top-bus`` writes every table kind with a bit above its field and
       expects 0x02 and the entry unchanged.
   * - R29
     - A write that has been applied but not yet answered when an engine
       reset begins is answered 0x01, which the specification ("Resets") and
       the interface document call dropped. A priority write whose strobe is
       registered when the reset begins is written, because the write has no
       reset term, while the access state returns to idle without
       ``tbl_ack``. In a simulation of ``otf_engine``, ``PRIORITY`` 3 read 0x07
       after such a write of 0x07, and no answer came. For a pattern or mean
       word the window is about nine cycles, from the write in the triplet to
       the answer at the root, because the fan-out copies and the triplets
       have no reset. The word count of a burst cut in this window is one
       short of the words written.
     - low
     - State in both documents that a write answered 0x01 after the domain
       took it may have taken effect and should be written again, which is
       safe for every register and table. Gating the strobes with the reset
       would not close the window of a pattern word that its RAM has already
       taken.
     - Stated in the specification ("Resets") and the interface document.
       ``make bridge-reset-write``, part of ``make bridge-test``, runs the
       bus crossing, the engine shell and the engine. It raises a 150-cycle
       and a 3-cycle engine reset and a link reset at every engine edge from
       the request to two edges past the answer of a priority, pT code, mean
       and pattern write, taken in each slot, and reads the entry and its
       neighbour back (702 cases). Every answer 0x00 comes with the new entry
       and every 0x01 with the old or the new one. 354 cases are answered
       0x01 with the new entry, for an engine reset in the last 3 cycles
       before the answer of a priority entry or pT code and the last 15 of a
       mean or pattern word. A crossing planted to answer a cut request 0x00
       fails it with 96 errors. Not covered: the network's registers and the
       playback settings.
   * - R30
     - The accept generator takes its start from ``PLAY_CONTROL`` [1] in
       slot 0 of BX 3563. An enable that lands at the end of slot 0, 1 or 2 of
       BX 3563 therefore starts it an orbit late, where the specification
       says that it starts at the first BX 0 after the bit is set. In a
       simulation of ``otf_playback``, an enable that became visible in slot 2
       of BX 3563 gave its first accept 3,565 crossings later. A disable
       takes effect at the end of the crossing in which it lands.
     - low
     - State the rule by the sample in the specification: the generator
       starts at the next BX 0 when the bit is set by slot 0 of BX 3563, and
       an orbit later otherwise.
     - Stated in the specification ("Playback"). ``make bridge-playback``,
       part of ``make bridge-test``, runs ``otf_playback`` alone in Verilator
       and Icarus. It sets the bit in each slot of BX 3560 to BX 3563 and of
       the BX 0 after them, 15 cases, and checks that the first accept covers
       one whole crossing from slot 0 at the crossing that the rule gives (1
       crossing later from slot 0 of BX 3563, 3,565 from slot 1 or 2). A copy
       that samples the bit in BX 3562 fails all 15. Not covered: a disable,
       and the start through the top level.
   * - R31
     - The row of ``scripts/pnr_crossings.py`` for the falling-edge inputs
       does not implement the specification's bounds. Its patterns miss
       inputs that the marker reaches in the synthesized prompt image: the
       counters' copy (``engine_shell.count_copy.held`` and one bit named
       ``engine_bx``, 12 inputs) and ``engine_shell.crc_count[]`` and
       ``tag_count[]`` (176). The script has no pair from the pads to
       ``bx_clk`` for the accept's fabric register either, so it stops a
       routed run with "no row". Once they match, it bounds the toggle by one
       engine period (8.33 ns) and the marker and accept by half a crossing
       (12.5 ns), where the specification has 2.92 ns - t\ :sub:`setup` and
       11.25 ns - t\ :sub:`setup`. A toggle path of 4.2 to 8.3 ns at the
       nominal duty cycle then passes and sets the slot count one engine
       cycle late, which moves every frame by 7.14 ns (581.196 ns against
       574.053 ns in the planted ``toggle-late`` run of ``make
       top-backplane``), differently for each placement. The accept's route
       d\ :sub:`in`, whose set-up margin is 4.75 ns + I - d\ :sub:`in`, and
       the bound on d\ :sub:`close` - d\ :sub:`l1a` are checked nowhere, and
       the close is given one ``osc_clk`` period.
     - medium
     - Match the inputs by register, bit brackets and copies included. Bound
       the toggle by 2.92 ns - t\ :sub:`setup` less the assumed worst
       I - T\ :sub:`E`, and the marker and accept by 11.25 ns -
       t\ :sub:`setup`. Add a pair from the pads to ``bx_clk`` that bounds
       d\ :sub:`in` by 4.75 ns, check d\ :sub:`close` - d\ :sub:`l1a` from the
       routed delays of both paths, and place ``l1a_capture`` beside its pad.
     - ``make crossings-selftest`` (CI) routes ``tests/cases/crossings``, a
       small design with the real clock structure and the top level's cell
       names. The script must pass it, and must fail it with the toggle
       through six LUTs (3.00 ns against 1.92 ns) and without the SDF that
       gives d\ :sub:`l1a`. ``make pnr`` runs the script on every routed
       image. On eight routed images without fixed crossing sites it passes
       the toggle (0.76 to 1.13 ns), marker, accept and d\ :sub:`in` (2.20 to
       3.62 ns) and fails the close (d\ :sub:`close` - d\ :sub:`l1a` -3.82
       to -2.26 ns). With the crossing sites, seed 1 of the prompt image
       passes, with d\ :sub:`close` - d\ :sub:`l1a` -1.55 to -1.11 ns. The
       displaced image has not been routed with the sites.
   * - R32
     - The floorplan script (``flow/floorplan.py``) fixes
       ``engine_shell.phase_ref`` and ``out_link.u_core.ref_meta`` with
       ``bindBel``. In the packed prompt netlist the flip-flop of
       ``phase_ref`` takes DI from its own LUT (``SD`` 1), so the packer has
       made the two a cluster. nextpnr 0.11.1 does not keep a pre-place
       binding of such a flip-flop. On a design of two registers both the
       static placer and HeAP moved it to the slice of its LUT without a
       message, while one with ``SD`` 0, like ``ref_meta``, stayed. The
       launch point then follows the placement, which the fixed sites are
       meant to stop. A lock written from such a run has ``phase_ref`` away
       from the floorplan's site, and the lock loader, which runs after the
       floorplan, then stops nextpnr with "placed elsewhere", as it did on
       the small design.
     - medium
     - Bind the whole cluster (the DI LUT at the K of the flip-flop's slice),
       or compute the next value of ``phase_ref`` one cycle earlier so that
       its flip-flop takes M and stands alone. Fail the flow when either
       flip-flop is not at its site after placement.
     - ``scripts/check_crossing_sites.py`` in ``make pnr``. ``make
       crossings-selftest`` (CI) shows ``phase_ref`` (``SD`` 1) at its site
       with its LUT bound, and requires the check to fail on a copy with the
       flip-flop moved and on a run that binds the flip-flop alone, which
       nextpnr moves away. In eight routed images with the floorplan both
       flip-flops are at their sites. Not run: a lock written from a
       floorplanned run.
   * - R33
     - ``scripts/shell_lock.py check`` counts locked cells that are absent
       from the image and shell cells that the lock does not cover, and fails
       on neither. A register whose net name differs in the other image is
       both, so it is placed freely and passes. On ``tests/cases/lock`` a lock
       in which one register bit was renamed (``@memory.0.0_RAD[3]``) let that
       flip-flop land at X61/Y41/SLICEB.FF0 instead of X60/Y41/SLICED.FF0,
       and the check ended with status 0. A cell that exists in one image only
       escapes in the same way. The architecture needs every shell cell of
       either image at its locked BEL.
     - medium
     - Fail the check on any absent locked cell and on any uncovered shell
       cell other than the packer's feed-in and constant cells, whose chains
       are checked by position. Synthesize the shell as its own netlist, as
       the architecture plans, so that the names are the same in both images.
     - ``make shell-lock-selftest`` places ``tests/cases/lock`` with a lock
       in which one register key is renamed and with a lock without its last
       line, and the check must fail on each, on the absent and uncovered
       cells. Both fail. The shell of both images comes from one netlist
       (``make synth``), and ``scripts/shell_lock.py compare --exact`` finds
       every shell cell and net of the two synthesized images by name.
