Clock and reset plan
====================

Three clocks enter the board: the 40 MHz crossing clock ``bx_clk`` from the
backplane, the 125 MHz oscillator ``osc_clk`` and the 60 MHz ``usb_clk`` of
the USB FIFO chip. Three PLLs lock to ``bx_clk`` and make the engine clock and
the three 280 MHz edge clocks, and three CLKDIVF divide the edge clocks down to
the 140 MHz word clocks. The clock-loss monitor runs on ``osc_clk``. It starts
the PLLs, dividers and edge clocks after configuration and after every loss of
the crossing clock, and it holds the domains behind them in reset until their
clocks run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Clocks
   * - ``bx_clk``
     - 40 MHz
     - backplane LVDS pair on P27 (PCLKT2_0), one DCCA (``bx_ref``)
     - the three PLL references and the monitor's toggle flip-flop on the
       rising edge, and on the falling edge the ``orbit`` I/O register, the
       ``l1a`` capture register and the crossing toggle
   * - ``engine_clk``
     - 120 MHz
     - engine PLL CLKOP through its own DCCA, which also feeds the PLL's CLKFB
     - engine and engine shell, playback and accept generator, the readout's
       engine side (latency buffer, event builder, FIFO write side), the read
       side of the link buffers, the write side of the output buffer
   * - ``left_eclk``
     - 280 MHz
     - left PLL CLKOP, ECLKBRIDGECS, ECLKSYNCB
     - IDDRX2F of links 0 and 1
   * - ``left_word_clk``
     - 140 MHz
     - CLKDIVF on ``left_eclk``
     - receive lanes, eye scans and link buffer writes of links 0 and 1
   * - ``right_eclk``
     - 280 MHz
     - right PLL CLKOP, ECLKBRIDGECS, ECLKSYNCB
     - IDDRX2F of links 2 and 3
   * - ``right_word_clk``
     - 140 MHz
     - CLKDIVF on ``right_eclk``
     - receive lanes, eye scans and link buffer writes of links 2 and 3
   * - ``out_eclk``
     - 280 MHz
     - right PLL CLKOS, ECLKSYNCB
     - ODDRX2F of the output link
   * - ``out_word_clk``
     - 140 MHz
     - CLKDIVF on ``out_eclk``
     - output link (phase detection, frame counter, read side of the output
       buffer)
   * - ``osc_clk``
     - 125 MHz
     - oscillator on C17 (PCLKT0_0)
     - clock-loss monitor and clock control, the readout's FIFO read side, the
       MAC with its RGMII output cells, the MDIO master and the PHY reset
   * - ``usb_clk``
     - 60 MHz
     - FIFO chip ``CLKOUT`` on A18 (PCLKT1_0)
     - host bridge, its FIFO I/O registers and the master side of the register
       crossings

The LPF constrains only ``bx_clk``, ``osc_clk`` and ``usb_clk``. nextpnr
derives the PLL outputs from the 40 MHz constraint and the word clocks through
the CLKDIVF. The edge clocks run on the dedicated edge-clock network and are
not timed by nextpnr.

In nextpnr's reports the clocks carry the names of their global nets:

.. list-table::
   :header-rows: 1

   * - Clock
     - Name in the reports
     - Registers (prompt image)
   * - ``engine_clk``
     - ``$glbnet$engine_clk``
     - 47,393
   * - ``left_word_clk``
     - ``$glbnet$left_word_clk``
     - 2,448
   * - ``right_word_clk``
     - ``$glbnet$link_word_clk[2]``
     - 2,448
   * - ``out_word_clk``
     - ``$glbnet$out_word_clk``
     - 515
   * - ``osc_clk``
     - ``$glbnet$osc_clk$TRELLIS_IO_IN``
     - 1,958
   * - ``usb_clk``
     - ``$glbnet$usb_clk$TRELLIS_IO_IN``
     - 639
   * - ``bx_clk``
     - ``bx_ref``
     - 1

The register counts are those of the hold check on seed 4 of the prompt image
at commit 3636829. Each clock has one global buffer (DCCA), seven in all.


PLL settings
------------

Each PLL is an EHXPLLL without phase shift. All three take ``bx_ref`` as
reference, so the phase detector runs at 40 MHz. The output frequency is
40 MHz x ``CLKFB_DIV`` / ``CLKI_DIV``, and the VCO runs at that frequency times
the divider of the fed-back output.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - Output dividers
     - Feedback
     - VCO
     - Outputs
   * - engine
     - EHXPLL_UR (X125/Y4)
     - 1
     - 3
     - ``CLKOP_DIV`` 5
     - ``CLKOP``, from ``engine_clk`` behind its DCCA
     - 600 MHz
     - CLKOP 120 MHz
   * - left
     - EHXPLL_LL (X2/Y94)
     - 1
     - 7
     - ``CLKOP_DIV`` 2
     - ``INT_OP``
     - 560 MHz
     - CLKOP 280 MHz
   * - right
     - EHXPLL_LR (X124/Y94)
     - 1
     - 7
     - ``CLKOP_DIV`` 2, ``CLKOS_DIV`` 2
     - ``INT_OP``
     - 560 MHz
     - CLKOP 280 MHz (input edge clock), CLKOS 280 MHz (output edge clock)

The engine PLL is fed back through its own clock tree, so that the engine
edges at the loads follow ``bx_ref`` at the PLL input whatever the insertion
of the tree. The backplane hand-off and the output phase reference rely on
this (see the specification, "Backplane signals" and "Output phase"). The
DCCA on ``engine_clk`` is instantiated in ``otf_clocks`` because without it
nextpnr takes CLKFB from the PLL output ahead of the global buffer, and the
loop then compensates nothing. The left and right PLLs use internal feedback,
because the input word clocks need no fixed phase and the output link
measures the phase of its own word clock.

The fourth PLL (EHXPLL_UL) is spare. Each PLL is fixed to its corner by a
``BEL`` attribute in ``otf_clocks``, because nextpnr would otherwise place the
left PLL on the right side, where it cannot reach the left edge clocks.

All three references come from the one DCCA on ``bx_clk``. Without it nextpnr
routes the left and right references over general routing, 2 to 9 ns behind
the engine PLL's and different for every placement, which moves the output
word clock against ``engine_clk`` (see the specification, "Output phase").


Edge clocks and dividers
------------------------

.. list-table::
   :header-rows: 1

   * - Edge clock
     - Chain
     - ECLKSYNCB site
     - CLKDIVF site
   * - ``left_eclk``
     - left PLL CLKOP, ECLKBRIDGECS, the bridge's ECLKSYNCB
     - BRGECLKSYNC1 (X0/Y46)
     - CLKDIV_L1 (X0/Y46)
   * - ``right_eclk``
     - right PLL CLKOP, ECLKBRIDGECS, the bridge's ECLKSYNCB
     - BRGECLKSYNC0 (X126/Y46)
     - CLKDIV_R0 (X126/Y46)
   * - ``out_eclk``
     - right PLL CLKOS, ECLKSYNCB of bank 3
     - ECLKSYNC1_BK3 (X126/Y47)
     - CLKDIV_R1 (X126/Y46)

The bridge comes before its ECLKSYNCB because the other order cannot be routed
on the dedicated edge-clock network. One STOP therefore gates the edge clock of
both banks of a side together. The bank edge clocks that each chain reaches
are listed in the pin and bank plan. Every CLKDIVF divides by 2.0, and its word
clock rises first with the second edge-clock edge after its edge clock starts.

Each side has only two CLKDIVF. The two input links of a side share one edge
clock and one word clock, and the output link has the second divider of the
right side to itself. A link reset clears only the link's own fabric logic
and never touches a clock, so the other link on the same word clock and the
output link keep running through it.

The output word clock runs at 3.5 times the crossing rate, so its divider can
start in either of two phases 3.57 ns apart. The output link measures the
phase from the engine's phase reference and places every frame at the same
time in both (see the specification, "Output phase"). The input word clocks
need no fixed phase, because the link buffers are addressed by BX.


Start-up
--------

At configuration every PLL reset, divider reset, edge-clock stop and domain
hold is asserted, and every reset synchronizer starts in reset. The
``osc_clk`` and ``usb_clk`` domains come out of reset after two edges of their
own clock. The monitor then brings up the rest in the order below. Every step
is a state of the monitor, and each control is a register that follows the
state one ``osc_clk`` cycle later.

.. list-table::
   :header-rows: 1

   * - Step
     - Monitor state
     - Released
     - Goes on when
   * - 1
     - ``STOPPED``
     - nothing
     - ``bx_clk`` has run steadily for ``STEADY`` cycles (125,000, 1 ms)
   * - 2
     - ``LOCKING``
     - the three PLL resets
     - all three PLLs have held lock for ``LOCK_HOLD`` cycles (12,500,
       100 µs)
   * - 3
     - ``DIVIDER``
     - the three CLKDIVF resets
     - 8 cycles (64 ns)
   * - 4
     - ``EDGE``
     - the three edge clocks (ECLKSYNCB STOP low)
     - 8 cycles (64 ns)
   * - 5
     - ``LINKS``
     - the holds of the four link domains and the output-link domain
     - all four links are aligned, or ``LINK_WAIT`` cycles have passed
       (300,000, 2.4 ms)
   * - 6
     - ``RUN``
     - the engine hold, 5 cycles after the state is entered
     - stays until a loss

A domain's reset ends two edges of its own clock after its hold falls. The
engine's reset also waits for the engine PLL's lock output, which asserts it
directly. The release order is therefore fixed: the ``osc_clk`` and
``usb_clk`` domains, the PLLs, the dividers, the edge clocks, the four link
domains and the output link together, and last the engine, at least 5
``osc_clk`` cycles after the link and output-link holds have fallen. After its
reset the engine waits for the next orbit marker and aligns its BX counter on
it. The output link aligns on the
first phase reference after that and sends idle frames up to output crossing
6 (see the specification, "Output phase").

A PLL that spends ``PLL_TIMEOUT`` cycles (1,250,000, 10 ms) of step 2 without
holding lock for ``LOCK_HOLD`` cycles gets its reset again for ``PLL_RESET``
cycles (125,000, 1 ms). This
repeats without limit and is counted in ``PLL_RESETS``. A link that has not
aligned when ``LINK_WAIT`` ends is masked as empty layers and rejoins at an
orbit marker once it locks.

You can follow the sequence from the host. ``MONITOR_STATUS`` [2:0] gives the
monitor state and [14:12] the PLLs that have held lock, and ``DOMAIN_STATUS``
shows which domains are in reset, which PLLs are locked and which edge-clock
groups run. Both answer through a clock loss, since they sit on ``osc_clk``
and ``usb_clk``. Only a host reset of the readout and MAC holds an access to
``MONITOR_STATUS`` until its release.


Loss of the crossing clock
--------------------------

The monitor registers a loss 280 to 288 ns after the last ``bx_clk`` edge at
the pin, or as soon as a synchronized PLL lock output falls from step 3 on.
One cycle later it asserts every PLL reset, divider reset, edge-clock stop and
the holds of the link, output-link and engine domains, and it starts again
from step 1. The PLLs therefore stay in reset for at least ``STEADY`` cycles
after every loss.

``osc_clk`` and ``usb_clk`` keep running through a loss. The bridge, the
readout's FIFO read side, the MAC and the monitor itself are not reset by it,
so events already accepted still leave, and the host can read the registers of
those domains throughout.


Resets
------

Every domain reset is asserted asynchronously and released on the domain's own
clock after two flip-flops (``otf_reset_sync``), which start in reset at
configuration. A host reset is a write of 1 to a bit of ``RESET_CONTROL``. The
bridge pulses the bit for 9 ``usb_clk`` cycles and the top level stretches it
by 64 more, so the domain is held for 73 ``usb_clk`` cycles (1.2 µs) from the
write. That is longer than one bridge command, so a command that you queue
right behind the reset reaches its bus crossing while the domain is still in
reset and is served after the release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Clears
   * - engine
     - ``engine_clk``
     - ``RESET_CONTROL`` [0], the monitor's engine hold, the engine PLL's
       lock output (low)
     - BX alignment, pipelines, output buffer valid bits, phase reference,
       playback and accept generator state, the event builder's queue (the
       readout FIFO's write side rolls back to the last whole event), the
       network's valid bits
   * - link *i*
     - word clock of its side
     - ``RESET_CONTROL`` [1 + *i*], the monitor's hold of that side
     - lane aligners and eye scan of link *i* only
   * - output link
     - ``out_word_clk``
     - ``RESET_CONTROL`` [5], the monitor's output hold
     - phase detection and frame counter; the lanes send zeros during the
       reset and idle frames after it until the next phase reference
   * - readout and MAC
     - ``osc_clk``
     - ``RESET_CONTROL`` [6] only
     - the readout FIFO's read side and what it holds, the MAC and the MDIO
       master (not the PHY reset), and the ``osc_clk`` side of the register
       crossing, so accesses to the readout, MAC and monitor registers wait
       for its release
   * - bridge
     - ``usb_clk``
     - configuration only
     - the FIFO protocol state and the master side of the register crossings
   * - monitor
     - ``osc_clk``
     - configuration only
     - the monitor's state, timers, counters and loss record

No reset clears configuration. The configuration registers and tables keep
their values through every domain reset and clock loss, and the interface
document ("Registers") lists what clears each of them. The bridge and the
monitor have only their power-up reset, so that no host command can stop the
clocks.

The engine's register crossing also waits while any link or the output link
is in reset, because it reads their lane status and L. It sees their release
through a two-flop synchronizer of its own on ``engine_clk``.

A register access that arrives while its domain is in reset is held for up to
256 cycles of the domain clock and served in the first cycle after the
release. If the reset lasts longer, or the domain clock is not running, the
access ends with status 0x01 and never reaches the logic behind it. The
interface document gives every case. What each domain does in the first cycle
after its reset ends is given in the specification, "Resets", and what
``RESET_COUNT`` *n* counts in its "Register map".


Checking the clocking
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it shows
   * - ``make clocktest``
     - the clock structure alone (DCCA, three PLLs, bridged edge clocks, two
       dividers per side) places, routes and packs on the real pins
   * - ``make shell-clocks``
     - the clock primitives and the monitor's sequence in simulation,
       including a PLL that fails to relock and a lock delayed by 20 ns and
       by 5 us, the second dropped by a new stop of the reference
   * - ``make top-clockloss``, ``make top-domains``
     - clock loss and recovery, and every domain reset alone in mid-traffic,
       in the top-level testbench
   * - ``make pnr``
     - every clock's frequency and hold, the edge-clock assignment in the log,
       every clock-domain crossing within its bound of the specification's
       table (``scripts/pnr_crossings.py``), and the flip-flops of the
       untimed crossings at their floorplan sites
       (``scripts/check_crossing_sites.py``)
   * - ``make crossings-selftest``
     - both scripts pass a small routed design with the real clock structure,
       and fail it with a late crossing toggle, without its SDF, or with a
       phase reference flip-flop away from its site

nextpnr has no figures for the PLL static phase error, the DCCA or the primary
and edge clock trees. The phase of ``engine_clk`` against the ``bx_clk`` pin,
and the lag of ``out_word_clk`` behind ``engine_clk``, therefore cannot be read
from a routed run. The external timing budgets say where this matters.
