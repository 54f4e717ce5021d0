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
     - Clock loss is not built yet. ``make link-tx`` moves the reference by a
       crossing and checks idle frames and the realignment on the next orbit;
       ``make top-outreset`` realigns after output resets. The test with the
       engine released at each of the three slot phases after a clock loss
       does not exist yet.
   * - R3
     - A clock loss resets the engine domain, which writes the readout FIFO,
       so queued events are lost without being counted and the MAC can run dry
       in mid-frame.
     - high
     - The FIFO is written in whole events and an engine reset rolls its write
       side back to the last complete event. Read side, MAC, accept counter and
       gap state are outside the monitor's resets.
     - Readout is not built yet; its test (loss while an event is written and
       while one is on the wire) does not exist yet.
   * - R4
     - The monitor's engine reset returns the loaded configuration to its
       defaults, so results and latency change after recovery, and a burst
       write cut by the loss loses words without notice.
     - high
     - Configuration has no reset and is cleared only by device configuration
       or ``CONFIG_CLEAR``. A burst write reports the words written. Every
       domain has a reset counter.
     - The configuration registers of the engine shell carry no reset, shown
       by the shell testbench (``make bridge-shell``), which also cuts a burst
       by an engine reset and checks the short count. The clock-loss test with
       non-default tables does not exist yet.
   * - R5
     - After a loss the monitor waits for every link without limit, so one
       dead source loses the whole sector, and no gap record is sent.
     - high
     - The wait covers the input links only and is bounded (eye scan plus two
       orbits); missing links are masked as empty layers and rejoin at an orbit
       marker.
     - Clock loss is not built yet; the test with one link held down does not
       exist yet. Masking a link as empty is covered by ``LINK_MASK`` and the
       link check.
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
     - Readout is not built yet; the test at the rule limit does not exist
       yet. The sizing is derived in the specification's "Readout".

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
     - Readout is not built yet; the rule is in the specification and the test
       is in the test plan.
   * - R10
     - Recovery never resets the PLLs and waits for lock without limit, and a
       lock output still high from before a short interruption releases logic
       while the PLL settles. A simulation PLL relocks every time.
     - high
     - PLLs are held in reset until the crossing clock has run steadily for a
       set time, lock must stay high for a set time, and a PLL without lock
       after a timeout gets its reset again.
     - The lock-steady wait and the repeated PLL reset are in the clock
       sequencer, and ``make shell-clocks`` runs a PLL model that never locks
       and checks the repeated reset pulses, and the loss and return of
       ``bx_clk``. The crossing-clock activity watch belongs to the monitor,
       which is not built yet.
   * - R11
     - Accepts are captured on the engine clock, so none are counted while
       that clock is missing or unlocked, and the gap record's count and all
       later event numbers are wrong.
     - high
     - The accept is synchronized to ``osc_clk`` and counted there at all
       times, and event numbers and the gap count come from that counter.
     - Readout is not built yet; the rule is in the specification and the test
       is in the test plan.
   * - R12
     - Only the shell's RAMs have a place, so the placer can put shell logic
       beside the sorter where the network must go, and the committed shell
       placement may not leave room for the displaced image or an eleventh
       triplet.
     - high
     - Shell logic is kept to regions outside the engine, and its placement is
       committed only after a trial displaced image with eleven triplets and a
       full-size provisional network has closed around it.
     - Not built yet; the shell lock and the trial image are later runs.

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
       misread and every frame moves.
     - medium
     - The bound is stated in the specification's "Output phase". The
       reference flop and its sampling flop are the only path on it.
     - The routed arrival at the sampling flip-flop, 1.34 ns to 1.41 ns after
       the launching edge, was read from the detailed timing report of a full
       run (``runs/pnr-prompt10.md``). Clock insertion across the two PLLs is
       not reported by nextpnr, so the bound is not shown yet.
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
     - Efficiency report not built yet.
   * - R18
     - The prompt image needs 54,072 LUT4s against 45,800 budgeted and 59,706
       flip-flops (71 % of the device) in 2,572 control sets. nextpnr does not
       legalise that placement, so the image cannot be routed at all.
     - high
     - Cut the triplet's pipeline copies, share one eye scan per link and use
       one reset style, then place again. The triplet cut alone brought the
       image to 46,543 flip-flops (56 %), and it now places and routes; the
       LUT count (53,944, 64 %) is still over budget, and the eye-scan
       sharing and the reset style are not done.
     - ``make pnr``; the record is ``runs/pnr-prompt10.md``. Placement fixed
       (commit 4571efe routed on three seeds); LUT budget still exceeded.

