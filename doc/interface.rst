Interface
=========

The track finder takes stubs on four input links and the crossing clock,
orbit marker and level-1 accept from the backplane. It sends candidates on
the output link and events over Ethernet, and you load and read it through
registers over the USB FIFO bridge. Everything below can be checked from
outside the device. The frame formats, the register fields and the command
protocol are in the specification ("Data formats", "Host bridge" and
"Register map"), and the pins are in the pin and bank plan.

Ports
-----

Figures marked as assumed are the external timing budgets' assumptions about
the board, not properties of the design.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - What you see
   * - ``bx_clk``
     - in
     - LVDS
     - 40 MHz crossing clock, reference of all three PLLs
   * - ``orbit``
     - in
     - LVDS
     - high for the whole of BX 0, changing 1.0 to 6.0 ns (assumed) after the
       rising edge of ``bx_clk`` at the pins
   * - ``l1a``
     - in
     - LVDS
     - level-1 accept of the crossing 500 crossings earlier, one crossing
       wide, changing 1.0 to 6.0 ns (assumed) after the rising edge of
       ``bx_clk``; counted at all times, also while ``bx_clk`` is missing
   * - ``link0_rx`` to ``link3_rx``
     - in
     - LVDS
     - eight lanes each, 14-bit words at 560 Mb/s, one per crossing
   * - ``out_tx``
     - out
     - LVDS
     - eight lanes in the link format; zeros while the output link is in
       reset, idle frames until it has aligned, then one frame per crossing
   * - ``osc_clk``
     - in
     - LVCMOS33
     - 125 MHz local oscillator
   * - ``usb_clk``
     - in
     - LVCMOS33
     - 60 MHz ``CLKOUT`` of the USB FIFO chip
   * - ``usb_data``
     - inout
     - LVCMOS33
     - FIFO data, driven by the board only while it sends a response and
       ``usb_oe_n`` is high
   * - ``usb_rxf_n``, ``usb_txe_n``
     - in
     - LVCMOS33
     - receive data available, transmit space available, taken on the
       falling edge of ``usb_clk``
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - LVCMOS33
     - FIFO strobes from output registers on the rising edge; ``usb_oe_n``
       falls one cycle before the first ``usb_rd_n`` of a command
   * - ``usb_siwu_n``
     - out
     - LVCMOS33
     - held high
   * - ``rgmii_txc``
     - out
     - LVCMOS33
     - 125 MHz, high while ``osc_clk`` is high, running at all times, in reset
       too
   * - ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - LVCMOS33
     - one byte per ``rgmii_txc`` cycle, edge-aligned with the clock, low
       between frames
   * - ``mdc``
     - out
     - LVCMOS33
     - 2.5 MHz during an MDIO frame, low between frames
   * - ``mdio``
     - inout
     - LVCMOS33
     - driven by the board during the bits that it sends, released otherwise
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - low for 10 ms from configuration and for 10 ms from the answer to a
       write of 1 to ``PHY_RESET``, high otherwise

Normal operation
----------------

After configuration the clock sequencer starts the edge clocks once the PLLs
have locked, the lanes run their eye scans, and each lane locks to its sync bit
and then to its orbit marker. The engine aligns on the first backplane orbit
marker, and from the next crossing on it reads crossing *b* of every link at
BX *b* + D. The board takes ``orbit`` and ``l1a`` half a crossing after they
change, so the crossing that it takes as BX 0, the crossing of every accept
and the output latency do not depend on the insertion of the engine clock
tree. The output link aligns on the engine's phase reference within one
orbit and from then on sends the results of crossing *b* in output crossing
*b* + L. The output frame of the first L crossings after the engine aligns
carries zero candidates.

You load the tables over the USB FIFO in any order while the board runs. Table
entries that were never written read as zero after configuration. A good order
is D and L, the priority list and pT codes, the means, then the pattern words
by burst writes.

To check the board from outside, watch the output link's sync bits for the
orbit marker (it falls on the results of BX 0), check every frame's CRC against
its crossing number, and compare the candidates with the reference model fed
the same stubs and tables.

Registers
---------

The bridge runs one command at a time. It answers its own registers
(0x000000 to 0x0000FF) itself and passes every other address to one of two
register crossings, one into ``engine_clk`` and one into ``osc_clk``
(0x000300 to 0x0003FF). Within a domain each unit takes the request into a
register of its own and answers it after a fixed number of its clock edges,
or after a wait for a slot that the table names. A write has taken effect
when it is answered, except where the table says otherwise.

In the table, *n* counts the domain's clock edges from the edge that takes
the request from the crossing to the edge that raises the unit's answer. An
address that decodes to no register, a write to a read-only register or a
value outside its range is answered with status 0x02 and changes nothing.

.. list-table:: Answer time of each register range
   :header-rows: 1

   * - Addresses
     - Registers
     - Domain
     - *n*
     - Notes
   * - 0x000000 to 0x000010
     - ``ID``, ``BUILD``, ``SCRATCH``, ``RESET_CONTROL``, ``DOMAIN_STATUS``,
       ``RESET_COUNT`` 0 to 6, ``BUS_ERRORS``
     - ``usb_clk``
     - none
     - the response is formed at the second ``usb_clk`` edge after the edge
       that takes the last request byte, and any other address up to
       0x0000FF gives 0x02 the same way
   * - 0x000100 to 0x000111, 0x000140 to 0x00015F
     - ``ENGINE_STATUS``, ``D``, ``L``, ``LINK_MASK``, ``LINK_STATUS``,
       ``CRC_ERRORS`` 0 to 3, ``TAG_ERRORS`` 0 to 3, ``EYE_STEP``,
       ``EYE_DWELL``, ``LANE_STATUS``
     - ``engine_clk``
     - 4
     - a read returns the value of the cycle after the request is taken; a
       write lands at the answer edge
   * - 0x000200 to 0x00020F
     - ``PRIORITY`` 0 to 15
     - ``engine_clk``
     - 6 to 8
     - waits for slot 1; a write lands at the end of slot 2, one edge before
       the answer
   * - 0x000240 to 0x00027F
     - ``PT_CODE`` 0 to 63
     - ``engine_clk``
     - 6 to 8 (write), 7 (read)
     - a write waits for slot 0 and lands at the end of slot 1, one edge
       before the answer
   * - 0x001000 to 0x001FFF
     - ``MEAN``
     - ``engine_clk``
     - 18 to 20
     - carried to the triplet with the hit fan-out and done there in slot 2;
       a write lands before the answer
   * - 0x002000 to 0x0020FF
     - ``W1``, ``B1``, ``W2``, ``B2``
     - ``engine_clk``
     - 13 to 15
     - displaced image; waits for a crossing boundary in the network, and a
       write lands at each weight's point of use before the answer; 0x02
       at edge 4 in the prompt image
   * - 0x100000 to 0x1FFFFF
     - ``PATTERN``
     - ``engine_clk``
     - 18 to 20
     - as ``MEAN``
   * - 0x000400 to 0x00041F
     - ``BUILDER_STATUS``, ``EVENTS_WRITTEN``, ``EVENTS_DROPPED``,
       ``ACCEPTS_UNSERVED``, ``GAP_RECORDS_WRITTEN``, ``READOUT_CROSSINGS``,
       ``LAST_EVENT``, ``AGE_MAX``
     - ``engine_clk``
     - 6
     - read only
   * - 0x000420 to 0x00043F
     - ``PLAY_CONTROL``, ``PLAY_LENGTH``, ``ACCEPT_PERIOD``,
       ``ACCEPT_OFFSETS``, ``ACCEPT_SELECT``, ``PLAY_STATUS``
     - ``engine_clk``
     - 6
     - a write lands two edges before the answer
   * - 0x200000 to 0x201FFF
     - ``PLAY_MEMORY``
     - ``engine_clk``
     - 6 to 8 (write), 9 to 11 (read)
     - a write waits for slot 1 and lands at the end of slot 2, one edge
       before the answer; a read waits for slot 0; words 12 to 15 of a
       crossing and 0x202000 to 0x2FFFFF give 0x02 at edge 6
   * - 0x000440 to 0x00047F
     - none
     - ``engine_clk``
     - 33
     - no unit answers, so the engine shell gives 0x02 after its wait
   * - 0x000300 to 0x00031F
     - ``ACCEPT_COUNT``, ``EVENTS_SENT``, ``GAP_RECORDS_SENT``,
       ``NOT_SERVED``, ``NOT_SERVED_TOTAL``, ``FIFO_LEVEL``,
       ``READOUT_STATUS``
     - ``osc_clk``
     - 2
     - read only
   * - 0x000320 to 0x00033F
     - ``MAC_SOURCE_HIGH``, ``MAC_SOURCE_LOW``, ``MAC_DESTINATION_HIGH``,
       ``MAC_DESTINATION_LOW``, ``IP_SOURCE``, ``IP_DESTINATION``,
       ``UDP_PORTS``, ``FRAMES_SENT``, ``MDIO_CONTROL``, ``MDIO_STATUS``,
       ``PHY_RESET``
     - ``osc_clk``
     - 2
     - a write lands at the answer edge
   * - 0x000340 to 0x00035F
     - ``MONITOR_STATUS``, ``LOSS_COUNT``, ``LOSS_DURATION``, ``LOSS_TIME``,
       ``PLL_RESETS``, ``RECOVERY_MASK``, ``LINK_TIMEOUTS``, ``MONITOR_TIME``
     - ``osc_clk``
     - 1
     - read only
   * - 0x000360 to 0x0003FF
     - none
     - ``osc_clk``
     - 1
     - 0x02
   * - any other address
     - none
     - ``engine_clk``
     - 4
     - 0x02

A table access that names a triplet beyond ``TRIPLETS`` or a layer beyond 11,
an address from 0x000210 to 0x00023F, or a write with bits set above the
entry, is refused at edge 4.

``make bridge-reset-write`` measures *n* on the engine shell and the engine
of one prompt triplet. It sends each access in every slot and at twelve
phases of the engine clock against ``usb_clk``, and fails when the spread of
*n* differs from the table. It covers reads and writes of the engine shell
registers, the priority list, the pT codes, the means and the pattern words,
the network range of the prompt image, the refused table accesses, 0x000440
and an unknown address. The figures of the network in the displaced image,
the readout and playback ranges, the ``osc_clk`` ranges and the bridge
registers are read from the RTL and not measured at the bus.

The crossings add a fixed handshake. The bridge raises its request at the
second ``usb_clk`` edge after it takes the last request byte, and the crossing
sends it on at the next edge. The domain takes the request at its fourth edge after
that (the fifth when a synchronizer flip-flop samples the toggle late),
answers *n* edges later, and returns the answer at the following edge. The
bridge has the answer at its third ``usb_clk`` edge after that (the fourth
with a late sample) and forms the response at the next edge. For an engine
shell register (*n* = 4) this is 183.3 ns (11 ``usb_clk`` cycles) from the
edge that takes the last request byte to the edge that forms the response.
``make bridge-usb`` measures it at 24 phases of the engine clock, with the
bridge, the crossing and a domain that answers at edge 4, and fails on any
other figure. Simulation never samples late. A late sample of the answer
adds one ``usb_clk`` cycle (200.0 ns), and a late sample of the request adds
one engine cycle, which still meets the same bridge edge because the engine
clock runs at twice the bridge's rate. The 200.0 ns is therefore derived from
the RTL and not measured. The unit testbenches check the network's answer
(8 to 10 cycles after its own request) and the MAC's (within 2 cycles).

A request that meets a reset, or a domain whose clock has stopped, is
answered as the table in the next section gives.

The state of the registers through resets and ``CONFIG_CLEAR`` is as follows.

.. list-table::
   :header-rows: 1

   * - Registers
     - Cleared by
     - Kept through
   * - ``D``, ``L``, ``LINK_MASK``, ``EYE_STEP``, ``EYE_DWELL``, ``PRIORITY``,
       ``PT_CODE``, the playback settings, the MAC settings at 0x000320 to
       0x000326
     - configuration and ``CONFIG_CLEAR``, to their defaults
     - every domain reset and clock loss
   * - ``W1``, ``B1``, ``W2``, ``B2``, ``MDIO_CONTROL``
     - configuration and ``CONFIG_CLEAR``, to zero
     - every domain reset and clock loss
   * - ``MEAN``, ``PATTERN``, ``PLAY_MEMORY``
     - configuration only, to zero (write zeros to clear them)
     - ``CONFIG_CLEAR``, every domain reset and clock loss
   * - ``CRC_ERRORS``, ``TAG_ERRORS``, ``ENGINE_STATUS`` [15:8],
       ``PLAY_STATUS`` [31:16]
     - configuration and the engine reset
     - ``CONFIG_CLEAR``
   * - the readout counters at 0x000300 to 0x000306 and 0x000400 to
       0x000407
     - configuration, and ``CONFIG_CLEAR`` except for ``ACCEPT_COUNT`` and
       ``NOT_SERVED``
     - every domain reset and clock loss
   * - ``FRAMES_SENT``
     - configuration and the readout and MAC reset
     - ``CONFIG_CLEAR``
   * - the monitor registers, ``SCRATCH``, ``RESET_COUNT``, ``BUS_ERRORS``
     - configuration only
     - ``CONFIG_CLEAR``, every domain reset and clock loss

Where requests meet
-------------------

Every case below in which the order is free says so. Where the table gives a
crossing or slot, the outcome is fixed by the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A host write to a pattern RAM or mean entry while the engine reads it
     - The write is done in slot 2 and a crossing's reads all fall in slots 0
       and 1 of one crossing period, so each crossing sees either the old or
       the new table for all four reference hits, never a mix. Which crossing
       is the first to see the new entry is free.
   * - A host write to a ``PRIORITY`` or ``PT_CODE`` entry while the engine
       runs
     - A priority entry lands at the end of slot 2 and a pT code at the end of
       slot 1, between the two lookups that a crossing makes, so each crossing
       uses the old or the new entry, never a mix. Which crossing is the first
       to use it is free.
   * - A host write to a network weight or bias while the displaced engine
       runs
     - The write waits for a gap between two crossings at the network's input
       and passes each weight's point of use with that gap, so each crossing's
       three candidates use the old or the new value. Which crossing is the
       first to use it is free.
   * - Tables written over several commands while the engine runs
     - Each command changes one word, so crossings between two of your writes
       see the earlier word new and the later one old. If you need every
       crossing to use one consistent set, mask the links (``LINK_MASK``) or
       disregard the output while you load.
   * - A host read of a pattern RAM entry while the engine runs
     - Done in slot 2 on port A, never disturbs the engine, returns the value
       last written.
   * - Two host commands, also to the same address
     - The bridge runs one command at a time in the order received. The next
       request byte is taken only after the response of the current command
       has been queued, so the later command sees the effect of the earlier
       one.
   * - A command after one that the bridge answered with 0x01 on
       ``BUS_TIMEOUT``
     - While the abandoned request is still open in its domain, every access
       to that domain is answered 0x01 at once and counted in
       ``BUS_ERRORS``. The abandoned request is never
       carried out: the engine clock stops only while the engine PLL is in
       reset, which holds the engine in reset for at least ``LOCK_HOLD``
       (100 µs) after the clock returns, longer than the crossing holds a
       request, so the crossing answers it as dropped and accepts requests
       again.
   * - A register access to a domain in reset, or whose clock has stopped
     - Held by the bus crossing for up to 256 cycles of the domain clock, and
       served in the first cycle after the release if the reset ends by then.
       Otherwise refused with status 0x01 after those cycles, or after 1024
       bridge cycles when the domain clock has stopped. A refused write leaves
       the register unchanged, and ``BUS_ERRORS`` counts the refusal. Every
       access to an engine register waits in the same way for a reset of a
       link or of the output link, whose lane status and L it reads.
   * - A register access queued right behind a write to ``RESET_CONTROL``
     - The host reset lasts 73 bridge cycles, so the access reaches its bus
       crossing during the reset and is served in the first cycle after the
       release.
   * - A write that the engine domain has already taken when an engine, link
       or output-link reset begins
     - Answered with status 0x01, unless the answer meets the first reset
       cycle. The write may have taken effect, so you should write it again,
       which is safe for every register and table. The entry holds the old or
       the new value, never a mix. A write answered 0x00 has taken effect.
   * - A host read that follows a host write to the same engine register,
       table entry or playback word
     - Returns the written value. Every engine-domain unit answers a write
       only after it has taken effect, and the bridge starts the next command
       only after that answer. The answer comes two to four engine cycles later
       than from a single copy of the bus, as listed under "Register copies
       of the engine bus" in the specification, which is well inside the
       bridge's command time.
   * - A write of ``EYE_STEP`` or ``EYE_DWELL`` while a scan runs
     - The links see the new value one engine cycle after the answer and
       then through their own synchronizers, which can pass a torn value for
       one word-clock cycle. Which tap of the running scan first uses it is
       free.
   * - A burst write cut by a domain reset or a clock loss
     - The response gives status 0x01 and the number of words written before
       the cut, which all took effect. The word after them may have taken
       effect as well, so you should send the burst again from that word. The
       remaining data bytes of the burst are read and discarded, so the
       command stream stays in step.
   * - ``CONFIG_CLEAR`` while running
     - The registers that the register table lists as cleared by
       ``CONFIG_CLEAR`` return to their defaults or to zero at the sixth
       ``engine_clk`` edge after the bridge forms its answer, the network's
       weights with the next gap between crossings. A crossing in flight at
       that edge can use the old priority list with the new pT codes.
       ``make bridge-usb``
       measures the sixth edge at 24 phases of the engine clock. A late
       synchronizer sample makes it the seventh, and in ``osc_clk`` it is
       the sixth to the eighth edge, both read from the RTL. Tables in RAM are unchanged. A change of D
       or L moves the crossings as below.
   * - ``CONFIG_CLEAR`` and a register write
     - A write answered before the ``RESET_CONTROL`` write that carries the
       clear is overwritten by the clear. A write sent after it lands after
       the clear, because the clear reaches every domain within eight of its
       clock cycles after the answer, and the next command takes longer than
       that to arrive and cross.
   * - A write of D while running
     - Takes effect at the next crossing read. Up to \|ΔD\| crossings are then
       read twice or skipped, and their output frames carry the candidates of
       the crossing actually read.
   * - A write of L while running
     - Takes effect in the engine at once and in the output link within a few
       word-clock cycles. For up to 16 output crossings the entries are those
       written for the old offset, which fail the crossing check and go out as
       zero candidates.
   * - A write of L or D outside its range
     - Refused with status 0x02, nothing changes.
   * - A reset of one input link while the engine reads its buffer
     - The link's entries stop matching their tags, so its three layers are
       empty until it has locked again, and ``TAG_ERRORS`` counts each crossing.
       The other links, the output phase and the latency do not change.
   * - ``LINK_MASK`` and the recovery mask on one link
     - The engine masks the union of the two. A link masked by the monitor
       after a clock loss rejoins at the first read of BX 0 at which it is
       locked, and stays empty while its ``LINK_MASK`` bit is set.
   * - A reset of the output link
     - Idle frames until the next phase reference, at most one orbit, then the
       same latency as before, whichever crossing parity the reset ended on.
   * - A reset of the engine
     - No results until the next backplane orbit marker. Configuration and
       tables are kept. The output link keeps its alignment and sends frames
       with zero candidates until the results of the first good crossing G
       arrive.
   * - A level-1 accept while an event is being built
     - The accept is queued and its event follows in accept order. An accept
       that finds no room for a whole event, or whose crossing would be
       overwritten before the builder reaches it, is dropped, counted in
       ``EVENTS_DROPPED`` and flagged in the first event whose header is formed
       after the drop.
   * - A level-1 accept shortly before a clock loss or an engine reset
     - An accept queued or being built when the reset comes is kept, and its
       event is written after the release, if its event number has been taken,
       which needs ten engine clock edges from its sample to the reset. An
       accept seen closer to the reset, about three crossings, is dropped,
       counted and flagged in the first event formed after the reset. Its number would otherwise be
       taken from an accept count that the accepts of the outage have moved
       on.
   * - Playback start against live link data
     - Playback replaces the link data from the next read of BX 0 on; every
       crossing before it comes from the links. ``PLAY_CONTROL`` [0] is
       sampled once per orbit, at the edge that ends slot 2 of the engine
       crossing that reads crossing 0 (BX D - 1), so a write that has landed
       by the end of slot 1 of that crossing starts playback in this orbit.
       A clear of the bit ends playback at the same point.
   * - A ``PLAY_MEMORY`` write to a crossing that is being played
     - The memory has a write port of its own, so the write is never lost,
       and each word is played old or new: a write lands at the end of slot
       2, and a played crossing is read at the end of slot 0. A crossing played between two of
       your writes can carry some words old and some new. Which crossing is
       the first to carry a new word is free.
   * - A ``PLAY_MEMORY`` read while playback runs
     - Done in slot 0, when playback does not read the memory, so it never
       disturbs the played crossings.
   * - ``CONFIG_CLEAR`` while the engine is in reset or its clock is stopped
     - The clear crosses as a toggle that no reset drops, so it takes effect
       in the engine once its clock runs, even during the reset. This covers a
       write of 0x101 to ``RESET_CONTROL`` (engine reset and clear together),
       after which the first access reads the defaults, and a clear during the
       recovery from a clock loss.
   * - A clock loss after the count of accepts not served has closed and
       before the gap record is committed
     - The loss joins the record that is still owed. One record leaves after
       the next restart. It counts the accepts not served of both outages,
       gives G of the new run, and its duration runs from the first loss.
   * - A reset of the readout and MAC (``RESET_CONTROL`` [6])
     - The FIFO read side discards what it holds, the MAC stops at once (a
       frame on the wire is cut short) and waits for the next whole frame.
       The accept counter and the count of accepts not served are kept.
       Accesses to every ``osc_clk`` register, the monitor's included, wait
       for the release.
   * - A write of the MAC settings while a frame is sent
     - The MAC copies the addresses and ports when it takes a frame, so the
       frame under way is unchanged and the next one uses the new values.
   * - A write of ``MDIO_CONTROL`` with [31] set while an MDIO frame runs
     - Refused with 0x02, and the running frame goes on.
   * - A write of 1 to ``PHY_RESET`` while ``phy_reset_n`` is low
     - ``phy_reset_n`` stays low for 10 ms from the answer to the later
       write.
