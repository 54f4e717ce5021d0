Overlap track finder specification
==================================

The overlap track finder is a trigger board for one overlap sector. It receives
muon stubs from twelve logic layers on four input links, runs the golden-pattern
classifier described in *The algorithm of the CMS Level-1 Overlap Muon Track
Finder trigger* (section 2) on every 40 MHz crossing, and sends the best three
candidates of each crossing on one output link, a fixed number of crossings
later. Readout of the stubs and candidates leaves over gigabit Ethernet on every
level-1 accept, and the tables, registers and playback memory are loaded over a
USB FIFO bridge.

One SystemVerilog source builds two images for the LFE5U-85F, speed grade 8, in
the CABGA756 package. Both images share the shell (input and output links,
clocking, readout and host bridge), its pinout and its placement. They differ
only in the engine behind it.

.. list-table:: Images
   :header-rows: 1

   * - Image
     - ``IMAGE``
     - Triplets
     - Network
   * - prompt
     - 0
     - ``TRIPLETS`` prompt triplets (10, later 11)
     - none, impact-parameter code is 0
   * - displaced
     - 1
     - ``TRIPLETS`` - 4 prompt and 4 displaced triplets
     - pT and impact-parameter regression on the three candidates

``IMAGE`` and ``TRIPLETS`` are parameters of the top level ``otf_top``. Nothing
in the shell depends on them.

Units that are specified here but not built yet are the latency buffer and
event builder, the MAC and MDIO master, playback, the clock-loss monitor and the
network. Their ports exist at the top level and are held idle (see
`Idle ports`_).


Data formats
------------

Numbers are two's complement where they are signed. Bit 0 is the least
significant bit. A crossing number (BX) counts 0 to 3563 within an orbit.

Stub
~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - ``valid``
     - 1 if the stub exists
   * - 14:10
     - ``quality``
     - carried to readout, not used by the classifier
   * - 9:0
     - ``phi``
     - unsigned phi position in sector units

A stub with ``valid`` = 0 is absent, whatever its other bits hold. Every logic
layer has two stub positions per crossing, stub 0 and stub 1, and logic layer
*l* arrives on input link *l* / 3 (integer division) as stubs 2(*l* mod 3) and
2(*l* mod 3) + 1 of that link.

Lane word and sync bit
~~~~~~~~~~~~~~~~~~~~~~

A lane carries one 14-bit word per crossing at 560 Mb/s. The word of crossing
*n* is sent during crossing *n*, most significant bit first. Bit 13 is the sync
bit, and bits 12:0 carry 13 bits of the link frame.

The sync bit of crossing *n* is

    s(*n*) = 1 if *n* = 0, otherwise *n* mod 2.

The sync bit therefore alternates from crossing to crossing, and around the
orbit boundary three crossings in a row (3563, 0 and 1) have s = 1. A receiver
takes crossing *n* as BX 0 when s(*n*) = s(*n* - 1) and s(*n* - 1) differs from
s(*n* - 2). Word alignment and orbit alignment come from the same bit.

Link frame
~~~~~~~~~~

A link has eight lanes. The 104 frame bits of crossing *n* are
``frame[103:0]``, and lane *i* carries ``frame[13i+12:13i]`` in its bits 12:0.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 95:0
     - ``data``: on an input link, stub *k* of the link in ``data[16k+15:16k]``,
       *k* = 0 to 5; on the output link, candidate *j* in
       ``data[32j+31:32j]``, *j* = 0 (best) to 2
   * - 103:96
     - ``crc``

The CRC is CRC-8 with the polynomial x^8 + x^2 + x + 1 (0x07), initial value
0xFF, no reflection and no final XOR. It is computed most significant bit first
over the 100-bit message ``{bx[3:0], data[95:0]}``, where ``bx`` is the
crossing number that the frame belongs to. A frame whose CRC does not match its
own crossing number is bad, so a link that delivers the wrong crossing is
caught as well as a corrupted one.

The output link uses the same lane format and frame. Its frame for the results
of crossing *b* carries ``bx`` = *b* in its CRC and its sync bits, so the orbit
marker of the output link falls on the results of BX 0.

An idle frame is sent on the output link while it is not aligned. Its data
are zero, its CRC is computed with ``bx`` = 0, and its sync bit alternates
without an orbit marker. A receiver therefore never locks its BX to an idle
stream.

Candidate
~~~~~~~~~

.. list-table:: Output candidate word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:26
     - ``class``
     - 0 for no candidate, otherwise 1 to 3 x ``TRIPLETS``
   * - 25:22
     - ``fired``
     - number of fired layers, 3 to 12
   * - 21:12
     - ``phi``
     - phi of the reference hit
   * - 11:4
     - ``pt``
     - pT code of the class, from the pT code table
   * - 3:0
     - ``ip``
     - impact-parameter code, 0 in the prompt image

A word with ``class`` = 0 is all zero. Unused candidate positions of a crossing
are zero words.

Inside the engine a candidate also carries its likelihood sum (10 bits), its
reference-hit index (2 bits) and its stub-use mask (24 bits). Bit 2*l* of the
mask is set when logic layer *l* fired for the winning pattern, and bit 2*l* + 1
then gives the index of the stub that fired. Both bits are 0 for a layer that
did not fire. The mask carries no phi values.


Classifier
----------

The classifier follows *The algorithm of the CMS Level-1 Overlap Muon Track
Finder trigger* (section 2): a naive Bayes classifier whose golden patterns
sum log-likelihoods of the phi distances between every layer's nearest hit and
a reference hit. The rules below are exact, and the reference model computes the
same integers.

Classes and triplets
~~~~~~~~~~~~~~~~~~~~

Triplet *t* (0 to ``TRIPLETS`` - 1) holds the three classes 3*t* + 1, 3*t* + 2
and 3*t* + 3, which share one mean distance table and one nearest-hit choice.
Its position within the triplet, *j* = 0 to 2, selects bits 6*j*\+5:6*j* of the
pattern RAM word.

Reference hits
~~~~~~~~~~~~~~

Logic layers 0 to 7 are the reference layers, and reference layer *r* is logic
layer *r*. The priority list has 16 entries of 5 bits, ``{enable, layer[2:0],
stub}``. The selector walks the list from entry 0 and takes every enabled entry
whose stub is valid, until it has four. They are reference hits 0 to 3 in that
order. An entry that names the same stub as an earlier entry is taken again,
so the list should not repeat itself. Fewer than four valid entries leave the
remaining reference hits empty, and an empty reference hit gives no candidate.

The default list is entry *e* = ``{1, e / 2, e mod 2}``, that is layer 0 stub
0, layer 0 stub 1, layer 1 stub 0 and so on.

Distance
~~~~~~~~

For reference hit *k* with phi ``phi_ref`` in reference layer *r*, and for every
valid stub *s* of every logic layer *l* (the reference hit's own stub
included), the prep unit forms

    d = saturate(phi(l, s) - phi_ref, -256, 255)

as a 9-bit signed value. Triplet *t* then forms

    x = d - mean(t, l, r)

with ``mean`` an 8-bit signed table entry, giving a 10-bit signed value. The
stub is in the window when -64 <= x <= 63. Saturation of d changes no result,
because |mean| <= 128 and the window is 64 wide on either side.

Nearest hit
~~~~~~~~~~~

Among the stubs of layer *l* that are valid and in the window, the triplet
keeps the one with the smaller |x|. On a tie it keeps stub 0. The layer has a
hit when it keeps a stub, with address

    a = {r[2:0], (x + 64)[6:0]}.

Likelihood and fired layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layer of each triplet has one pattern RAM of 1024 words of 18 bits. The
word at address *a* holds the entries e(0), e(1), e(2) of the three classes of
the triplet, 6-bit unsigned. For class *j* a layer fires when it has a hit and
e(*j*) is not zero. For each class

* ``fired`` is the number of fired layers, 0 to 12,
* ``sum`` is the sum of e(*j*) over the fired layers, 0 to 756, 10 bits,
* the pattern is valid when ``fired`` >= 3.

Ranking
~~~~~~~

Pattern P ranks above pattern Q when, in this order of precedence,

1. P has more fired layers,
2. P has the larger sum,
3. P has the lower reference-hit index,
4. P has the lower class.

No two patterns tie, because the class and the reference-hit index together are
unique. For each reference hit the best valid pattern over all triplets becomes
that reference hit's candidate. A reference hit without a valid pattern gives
no candidate.

Ghost busting and sort
~~~~~~~~~~~~~~~~~~~~~~

The up to four candidates of a crossing are taken in rank order. A candidate is
kept only if it shares no fired stub with a candidate already kept. Two
candidates share a fired stub when there is a layer *l* that fired for both
with the same stub index. A dropped candidate vetoes nothing. The first three
kept candidates, in rank order, are the output candidates 0 to 2.

Note that this is a greedy rule and not a pairwise one. In the pairwise form a
dropped ghost can still veto a clean second muon. Directed case
``two_muon_ghost`` in ``tests/cases`` is the example that must give two
candidates.

pT code
~~~~~~~

The pT code table has 64 entries of 8 bits, indexed by class, and is loaded by
the host. Its default is zero. The fitted tables use bit 7 for the charge (1 for negative) and bits
6:0 for the class's pT in units of 0.5 GeV, but the engine treats the code as
opaque.


Engine schedule
---------------

The engine clock runs at 120 MHz, three cycles per crossing, called slots 0 to
2. The engine BX counter is aligned to the backplane orbit marker (see
`Backplane signals`_). The engine shell reads crossing *b* from the four link
buffers in slot 1 of BX *b* + D - 1 and holds the address for a crossing. The
link check answers four cycles after the read, in slot 2 of BX *b* + D, and
the engine takes the crossing in slot 0 of BX *b* + D + 1.

Each pattern RAM is one DP16KD in 1024 x 18 mode with its output register
enabled. Port A reads for reference hit 0 in slot 0 and reference hit 2 in slot
1, port B for reference hits 1 and 3. Slot 2 belongs to the host. A table write
or read-back from the register bus waits for slot 2 and uses port A. The
triplet logic is therefore two lanes, one per RAM port, and each lane handles
one reference hit per cycle.

The mean distance tables are distributed RAM, one copy per lane, written in
slot 2 like the pattern RAMs.

Every unit that works per crossing gets the engine clock and the slot number at
its ports. No engine logic runs on a divided clock.

The engine writes the three output candidates of crossing *b*, with *b*, into
entry ((*b* + L) mod 3564) mod 16 of the output buffer. The output link reads
entry *c* mod 16 at the start of output crossing *c*. Both sides take the
crossing number mod 3564 first, so they agree across the orbit wrap. The engine depth E, from the read
of the link buffers to the write of the output buffer, must satisfy
D + E <= L - 1 crossings. The register write of L is refused outside the range
that this allows (see the register map).


Latency
-------

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Range
   * - D, link buffer read offset
     - 4
     - 2 to L - E - 1
   * - L, output offset
     - 18
     - D + E + 1 to 23

The input frame of crossing *b* arrives at the pins at backplane time
T(*b*) + A, where T(*b*) is the start of backplane crossing *b* and A the
arrival offset of the link, including lane skew. Its last bit arrives at
T(*b* + 1) + A. The first bit of the output frame for *b* leaves at
T(*b* + L) + O, where O is the fixed output pipeline delay from the start of an
output crossing to the pins. The latency is therefore

    (L - 1) x 25 ns + O - A.

The engine depth E counts from the start of the cycle that reads the link
buffers to the clock edge that writes the output buffer: ``ENGINE_DEPTH`` cycles of the engine core (31 in the prompt
image) and eight cycles of the engine shell (buffer read, link check and output
write), rounded up to whole crossings, so E = 13 and D + E + 1 = 18 <= L = 18.
The engine shell refuses a write of D or L that breaks this rule, so you raise
L before D.
O is 39.29 ns in the simulation models: the output link reads its entry at the
start of output crossing *c* and the ODDRX2F and the output DELAYG add their
fixed pipeline. With the defaults the latency is

    17 x 25 ns + 39.29 ns - A = 464.3 ns - A,

18.6 crossings at A = 0, well inside 24 crossings. The largest L that keeps the
latency within 24 crossings for every A >= 0 is 23, which is the top of its
range.

It does not depend on the phase at which any clock or link came out of reset,
because every buffer is addressed by BX. It is the same in both images because
L is the same, and the displaced image's longer engine fits inside it.

The receive path from the last bit of a lane word to its write into the link
buffer must finish before slot 1 of BX *b* + D - 1, where the engine shell
reads it. With D = 4 this leaves 3 x 25 ns - 16.7 ns - A = 58.3 ns - A for the
receive path. The testbench arrival offsets run from 0
to 12.5 ns plus two bits of lane skew.


Links
-----

Receive lane
~~~~~~~~~~~~

Each input lane passes through DELAYF and IDDRX2F, which delivers four bits per
cycle of the 140 MHz link word clock, earliest bit in ``Q0``. A gearbox turns
the four-bit stream into 14-bit words, two words every seven cycles, at a bit
offset (slip) of 0 to 13.

Word lock
    A lane is word-locked when, at its slip, the sync bit follows the sync
    pattern for 32 words in a row. Four sync errors within 256 words drop the
    lock, and the lane slips by one bit and searches again.

Orbit lock
    A word-locked lane finds BX 0 from the sync pattern and then counts its own
    BX. A marker that disagrees with the count drops the orbit lock and is
    counted.

Eye scan
    After configuration and after every loss of word lock, the lane sweeps the
    DELAYF tap from 0 to 127 in steps of ``EYE_STEP`` and, at each tap, tests
    every bit position for a clean alternating sync bit over ``EYE_DWELL``
    words. The longest run of good taps at one position sets the tap at its
    centre and the slip at that position.

Each lane writes its word, its orbit-lock flag and ``bx[7:4]`` into entry
``bx[3:0]`` of its link's buffer, one word-clock cycle after the word's sync
and BX checks, so that the checks and the write decode have a cycle each. The
buffer is distributed RAM written on the link word clock and read on the engine
clock.

Link check in the engine
~~~~~~~~~~~~~~~~~~~~~~~~

At BX *b* + D the engine reads entry *b* mod 16 of every lane. A link delivers
crossing *b* only if every lane is orbit-locked, every lane's tag equals
``b[7:4]``, the CRC of the frame matches *b* and the link is not masked. A link
that fails delivers six absent stubs, so its three layers are empty. CRC
errors and tag errors are counted per link.

A link is reported locked when all eight lanes are orbit-locked and the last 16
crossings had a good CRC.

Output link
~~~~~~~~~~~

The output link has eight lanes on true LVDS pairs driven by ODDRX2F on its own
edge clock and word clock. At the start of output crossing *c* it reads entry
*c* mod 16 of the output buffer. The entry is used when its valid bit is set
and its crossing number *b* satisfies (*b* + L) mod 3564 = *c*. Otherwise the
frame for crossing (*c* - L) mod 3564 is sent with zero candidates, which
happens for the first L crossings after the engine aligns.

Output phase
~~~~~~~~~~~~

The output word clock is the edge clock divided by two, and 140 MHz is 3.5 times
40 MHz. The divider can start on either of two edge-clock edges, so the word
clock edges fall either at 0, 7.14, 14.29 ... ns into an even crossing (phase
A) or at 3.57, 10.71 ... ns (phase B). The output link must put the first bit
of every frame at the same time in both cases, after every reset.

The engine drives a phase reference, set in slot 1 of BX 2 and cleared in slot
1 of BX 5 of every orbit while the engine is orbit aligned, and held low
otherwise. The reference starts two crossings into the orbit so that it
already comes in the orbit in which the engine aligns on the marker, and the
shift is two crossings so that it is a whole number of word-clock cycles. The
output link samples it with a two-flop synchronizer. Taking t = 0 at the start
of BX 0, in phase A it sees 10 high samples, the first at 64.29 ns, and in phase
B it sees 11, the first at 60.71 ns. Let E0 be the word-clock edge nine edges
before the first high sample. In phase A, E0 falls at t = 0 and the frame of
output crossing 0 begins with bit 0 of the four-bit word sent at E0. In phase
B, E0 falls at -3.57 ns and the frame begins with bit 2 of that word. The bits
of every frame therefore leave at the same time in both phases. The output link
keeps a full BX counter of output crossings from E0 on. The reference is
checked on every orbit. Until it has been seen, and after a reference that
disagrees with the counter or does not come, the output link sends idle
frames and realigns on the next good reference. The first reference after an
orbit alignment is also the engine's aligned pulse. After an alignment the
output link sends idle frames up to output crossing 6 and real frames from
crossing 7 on.

The detection is exact when the skew δ between the reference's launch and the
word clock, including routing, satisfies -1.19 ns < δ < 2.38 ns - t_setup.
This is the bound that the routed delays must meet.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``bx_clk``
     - 40 MHz
     - backplane LVDS pair on PCLKT2_0
     - PLL references
   * - ``engine_clk``
     - 120 MHz
     - engine PLL (EHXPLL_UR), CLKOP
     - engine, link buffer read, output buffer write, registers
   * - ``left_eclk``
     - 280 MHz
     - left PLL (EHXPLL_LL) through the left ECLKBRIDGECS and its
       ECLKSYNCB, ECLK1 of banks 6 and 7
     - IDDRX2F of links 0 and 1
   * - ``left_word_clk``
     - 140 MHz
     - CLKDIV_L1 on ``left_eclk``
     - receive lanes of links 0 and 1
   * - ``right_eclk``
     - 280 MHz
     - right PLL (EHXPLL_LR) CLKOP through the right ECLKBRIDGECS and its
       ECLKSYNCB, ECLK0 of banks 2 and 3
     - IDDRX2F of links 2 and 3
   * - ``right_word_clk``
     - 140 MHz
     - CLKDIV_R0 on ``right_eclk``
     - receive lanes of links 2 and 3
   * - ``out_eclk``
     - 280 MHz
     - right PLL CLKOS through the ECLKSYNCB of bank 3 ECLK1
     - ODDRX2F of the output link
   * - ``out_word_clk``
     - 140 MHz
     - CLKDIV_R1 on ``out_eclk``
     - output link
   * - ``osc_clk``
     - 125 MHz
     - local oscillator
     - clock sequencer, reset control, later RGMII, readout and monitor
   * - ``usb_clk``
     - 60 MHz
     - USB FIFO bridge
     - host bridge, bridge registers

.. list-table:: PLL settings (EHXPLLL)
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - VCO
     - Outputs
   * - engine
     - 1
     - 3
     - 5
     - 600 MHz
     - CLKOP 120 MHz
   * - left
     - 1
     - 7
     - 2
     - 560 MHz
     - CLKOP 280 MHz
   * - right
     - 1
     - 7
     - 2
     - 560 MHz
     - CLKOP 280 MHz (input edge clock), CLKOS 280 MHz, CLKOS_DIV 2 (output
       edge clock)

All three lock to ``bx_clk`` with internal CLKOP feedback, and each is placed
by a ``BEL`` attribute, because nextpnr otherwise puts the left PLL on the
right side. The fourth PLL is spare. Each side has two CLKDIVF, so the two
links of a side share an edge clock and a word clock, and the output link has
the second divider of the right side to itself.

An edge clock that spans two banks is built as PLL output, ECLKBRIDGECS, then
the bridge's own ECLKSYNCB, which drives the edge clock of both banks of the
side. The order ECLKSYNCB then bridge, which the plan gave, cannot be routed in
the device's dedicated edge-clock network. The STOP of that one ECLKSYNCB
gates the edge clock of both banks together.

nextpnr gives each bank edge clock to the first net that asks for it, and the
right bridge must get ECLK0 of bank 3. Each output lane therefore passes
through a DELAYG at tap 0, which puts the output IOLOGIC into the same packing
pass as the receive lanes, so the output edge clock gets ECLK1. The place and
route flow checks the edge-clock assignment in the log and fails on any
other. The DELAYG adds a fixed delay to O.

The clock sequencer runs on ``osc_clk``. For each edge clock it holds the
ECLKSYNCB stopped and the CLKDIVF in reset until its PLL has been locked for
``LOCK_STEADY`` cycles (4096, 32.8 µs), releases the divider, then the edge
clock, and then the resets of the domains on that word clock. A loss of lock
repeats the sequence for that PLL's clocks. A PLL whose lock has not come
2^22 cycles (33.6 ms) after its reset gets a 16-cycle reset pulse again,
without limit. A link reset never touches a clock.


Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously on its own clock after two flops. Configuration registers and
tables have no reset. They are cleared only by device configuration or by the
host's ``CONFIG_CLEAR`` command.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Sources
     - What it does
     - First cycle after release
   * - engine
     - host, engine PLL lock, clock sequencer
     - clears the BX alignment, pipelines, output buffer valid bits and the
       phase reference, refuses register access
     - waits for the next backplane orbit marker, produces nothing until then
   * - link *i*
     - host, its side's clock sequencer
     - clears the lane aligners and eye scans of link *i* only, so its lanes
       write no buffer entries
     - starts an eye scan, the engine sees the link as failing until its tags
       match again
   * - output link
     - host, right clock sequencer
     - clears the phase detection and frame counter, the lanes send zeros
     - sends idle frames until the phase reference has been seen once,
       at most one orbit
   * - bridge
     - power-up only
     - clears the FIFO protocol state
     - reads the next command byte

A register access to a domain that is in reset, or whose clock is not running,
ends with an error status within ``BUS_TIMEOUT`` bridge cycles and never
reaches the logic behind it. A handshake that was pending when a domain entered
reset is dropped. When the domain leaves reset, its side of the handshake takes
the current request level as already served, so a stale request is never
executed.


Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - link word clocks
     - ``engine_clk``
     - lane words
     - BX-addressed buffer of 16 entries, read D crossings later, with tag
       check
     - write of entry *b* completes before slot 1 of BX *b* + D - 1
   * - ``engine_clk``
     - ``out_word_clk``
     - candidates
     - BX-addressed buffer of 16 entries, written at least one crossing
       before the read
     - write to read at least 25 ns minus clock skew
   * - ``engine_clk``
     - ``out_word_clk``
     - phase reference
     - two-flop synchronizer with a known phase
     - -1.19 ns < δ < 2.38 ns - t_setup
   * - ``usb_clk``
     - ``engine_clk``
     - register bus
     - toggle request and acknowledge, two-flop synchronizers, data held
       stable
     - data settle within two destination cycles
   * - ``engine_clk``
     - link word clocks
     - link control (reset request, eye-scan settings)
     - two-flop synchronizers, quasi-static values
     - none, values change only while the link is in reset
   * - link word clocks, ``osc_clk``
     - ``engine_clk``, ``usb_clk``
     - status bits, lock, reset state
     - two-flop synchronizers
     - none
   * - any
     - any
     - reset release
     - asynchronous assertion, two-flop release
     - none


Backplane signals
-----------------

The crossing clock, level-1 accept and orbit marker arrive as LVDS pairs on bank
2. The orbit marker is high for the whole of crossing 0. Both signals are
sampled by input registers on ``engine_clk``. The engine PLL aligns its edges to
the crossing clock, so they fall at 0, 8.33 and 16.67 ns into each crossing.
The backplane is assumed (an assumed figure) to change these signals between
1.0 ns and 6.0 ns after the crossing clock edge at the pins, so the sample at
8.33 ns is the first to see a new value. The engine takes the cycle that first
shows the marker high as slot 1 of BX 0.


Host bridge
-----------

The bridge talks to a USB FIFO chip in synchronous 245 FIFO mode on its 60 MHz
``CLKOUT``. Commands are byte streams, big-endian. Register addresses are 24-bit
word addresses and data are 32 bits.

.. list-table::
   :header-rows: 1

   * - Command
     - Request bytes
     - Response bytes
   * - write
     - 0x01, address (3), data (4)
     - 0x81, status
   * - read
     - 0x02, address (3)
     - 0x82, status, data (4)
   * - burst write
     - 0x03, address (3), count (2), count x data (4)
     - 0x83, status, words written (2)

A burst write writes ``count`` words to consecutive addresses. The words
written count those that reached their register before an error, so a burst
cut by a domain reset reports a short count. An unknown command byte gives the
response 0xFF, status 0x02 and is otherwise ignored.

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - domain in reset or timed out after ``BUS_TIMEOUT`` (1024) bridge cycles
   * - 0x02
     - unknown address or command, or value out of range


Register map
------------

Addresses are word addresses. Registers in the bridge domain answer even while
the engine is in reset.

.. list-table:: Bridge registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000000
     - ``ID``
     - R
     - 0x4F544631
   * - 0x000001
     - ``BUILD``
     - R
     - [31:16] version, [15:8] ``TRIPLETS``, [0] ``IMAGE``
   * - 0x000002
     - ``SCRATCH``
     - RW
     - free
   * - 0x000003
     - ``RESET_CONTROL``
     - W
     - a 1 pulses the reset of [0] engine, [1] to [4] links 0 to 3, [5] output
       link; [8] pulses ``CONFIG_CLEAR``
   * - 0x000004
     - ``DOMAIN_STATUS``
     - R
     - [0] engine, [1] to [4] links, [5] output link in reset; [8] engine PLL,
       [9] left PLL, [10] right PLL locked; [11] left, [12] right, [13] output
       clocks running
   * - 0x000008 + *n*
     - ``RESET_COUNT`` *n*
     - R
     - number of resets of domain *n* (bit order of ``RESET_CONTROL``), 16 bits
   * - 0x000010
     - ``BUS_ERRORS``
     - R
     - register accesses ended with an error, 16 bits

.. list-table:: Engine registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000100
     - ``ENGINE_STATUS``
     - R
     - [0] orbit aligned, [27:16] crossing on the link buffer read address
       in the decode cycle of the access, [15:8] orbit realignments
   * - 0x000101
     - ``D``
     - RW
     - link buffer read offset, default 4
   * - 0x000102
     - ``L``
     - RW
     - output offset, default 18
   * - 0x000103
     - ``LINK_MASK``
     - RW
     - [3:0] links treated as empty
   * - 0x000104
     - ``LINK_STATUS``
     - R
     - [3:0] locked links
   * - 0x000108 + *i*
     - ``CRC_ERRORS`` *i*
     - R
     - bad frames on link *i*, 16 bits, saturating
   * - 0x00010C + *i*
     - ``TAG_ERRORS`` *i*
     - R
     - tag or lock misses on link *i*, 16 bits, saturating
   * - 0x000110
     - ``EYE_STEP``
     - RW
     - eye-scan tap step, default 1
   * - 0x000111
     - ``EYE_DWELL``
     - RW
     - eye-scan words per tap, default 64
   * - 0x000140 + 8\ *i* + *j*
     - ``LANE_STATUS``
     - R
     - link *i* lane *j*: [6:0] tap, [11:8] slip, [16] word lock, [17] orbit
       lock; quasi-static, read twice to be sure
   * - 0x000200 + *e*
     - ``PRIORITY`` *e*
     - RW
     - priority list entry *e*, 0 to 15
   * - 0x000240 + *c*
     - ``PT_CODE`` *c*
     - RW
     - pT code of class *c*, 0 to 63
   * - 0x001000 + 128\ *t* + 8\ *l* + *r*
     - ``MEAN``
     - RW
     - mean distance of triplet *t*, layer *l*, reference layer *r*, 8-bit
       two's complement in [7:0], read back the same way
   * - 0x100000 + 16384\ *t* + 1024\ *l* + *a*
     - ``PATTERN``
     - RW
     - pattern RAM of triplet *t*, layer *l*, address *a*, 18 bits

An address that decodes to no register, or to a triplet beyond ``TRIPLETS``,
returns status 0x02, and so does a write to a read-only register, a read of
``RESET_CONTROL``, a value with bits set above its field, ``EYE_STEP`` outside
1 to 127, ``EYE_DWELL`` of 0, and a D or L that breaks D + E + 1 <= L.
``BUS_ERRORS`` counts every access that ends with a status other than 0x00.
Table read-back returns the entry in the low bits (18 for a pattern word, 8
for a mean, 5 for a priority entry, 8 for a pT code) with zeros above. ``CONFIG_CLEAR`` returns D, L, ``LINK_MASK``, the eye-scan
settings, the priority list and the pT code table to their defaults. Tables in
block and distributed RAM are cleared by writing zeros.

The engine shell registers every request from the bus crossing before it
decodes it, and raises its answer to an access of its own registers at the
fourth clock edge after the edge that takes the request. The cycle after the
edge that takes the request decodes the address and checks the value, and a
write lands at the edge that raises the answer, so a write has taken effect
when it is answered. A table access reaches the engine one cycle after the
request. A pT code read-back takes its own two-stage multiplexer and
does not wait for slot 2.


Pins
----

The pin and bank plan is given by ``constraints/otf_top.lpf``, which is checked
against the Trellis database by ``scripts/check_pins.py``.

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Contents
   * - 6 (left, lower)
     - 2.5 V
     - input link 0
   * - 7 (left, upper)
     - 2.5 V
     - input link 1
   * - 2 (right, upper)
     - 2.5 V
     - input link 2, crossing clock, level-1 accept, orbit marker
   * - 3 (right, lower)
     - 2.5 V
     - input link 3, output link on true LVDS pairs
   * - 0 and 1 (top)
     - 3.3 V
     - RGMII transmit, MDIO, PHY reset, USB FIFO bridge, 125 MHz oscillator

Idle ports
~~~~~~~~~~

Until their units are built, ``rgmii_txc`` and ``rgmii_txd`` are driven low,
``rgmii_tx_ctl`` is low, ``mdc`` is low, ``mdio`` is released (high impedance,
pulled up on the board), ``phy_reset_n`` is held low, and the level-1 accept
has its pin and LVDS input buffer and drives nothing, since a register without
a reader would be removed in synthesis anyway.


Reference model
---------------

The model is the Python package ``otf`` under ``model/``. It computes every
candidate of this specification bit for bit and writes the testbench stimulus.
Its interface is fixed here so that tests can be written without its source.

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``otf.formats.crc8(bits)``
     - CRC of a sequence of 0 and 1, most significant first, as above
   * - ``otf.formats.sync_bit(bx)``
     - s(bx)
   * - ``otf.formats.pack_stub(valid, quality, phi)``, ``unpack_stub(word)``
     - stub word and its fields as a tuple
   * - ``otf.formats.pack_candidate(cls, fired, phi, pt, ip)``,
       ``unpack_candidate(word)``
     - candidate word and its fields
   * - ``otf.formats.encode_frame(data, bx)``
     - eight 14-bit lane words of a frame, data a 96-bit integer
   * - ``otf.formats.decode_frame(lanes, bx)``
     - ``(data, crc_ok)`` from eight lane words, CRC checked against bx
   * - ``otf.formats.idle_frame(parity)``
     - eight lane words of an idle frame with sync bit ``parity``
   * - ``otf.classifier.Config(triplets)``
     - tables: ``pattern[t, l, a]`` (uint32, 18-bit words), ``mean[t, l, r]``
       (int), ``priority[e]`` (5-bit entries), ``pt_code[c]``
   * - ``otf.classifier.classify(config, stubs)``
     - ``stubs`` is a (12, 2) array of stub words; returns a ``Result`` with
       ``words`` (three candidate words), ``refs`` (reference hits),
       ``candidates`` (before ghost busting, each with ``cls``, ``fired``,
       ``sum``, ``ref``, ``mask``, ``phi``) and ``kept``
   * - ``otf.classifier.classify_many(config, stubs)``
     - the same for an (N, 12, 2) array, returning an (N, 3) array of words
   * - ``otf.synth``
     - synthetic prompt muons, with hooks for displaced muons
   * - ``otf.fit``
     - fit of pattern tables, means and pT codes to synthetic muons
   * - ``otf.stimulus``
     - writer of testbench stimulus and expected results


Readout
-------

The readout is specified here and is not built yet. Its ports exist at the top
level and are held idle.

Latency buffer and events
~~~~~~~~~~~~~~~~~~~~~~~~~

The latency buffer keeps the last 512 crossings of stubs and candidates,
written on ``engine_clk`` at the read of each crossing. A level-1 accept
arrives 500 crossings after its crossing *b* (an assumed figure, 12.5 µs), and
the event builder copies crossing *b* in full and the candidates of the window
crossings *b* - 2 to *b* + 2 into the readout FIFO, which the MAC sends as one
UDP frame.

.. list-table:: Event payload
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 7
     - header: event number (24 bits), BX (12 bits), flags (8 bits: [0] a gap
       record precedes, [1] events were dropped before this one, [2] window
       crossings before the first good crossing are empty), link mask (4
       bits), window size (4 bits), 12 bits zero
   * - 8 to 55
     - the 24 stubs of crossing *b*, layer 0 stub 0 first
   * - 56 to 67
     - the three candidates of crossing *b*
   * - 68 to 115
     - the three candidates of each window crossing, *b* - 2 first, with *b*
       itself left out

The gap record is a payload of 16 bytes sent after a clock loss: the last good
crossing, the loss duration in ``osc_clk`` cycles (32 bits), the first good
crossing, the number of accepts not served (16 bits) and the link mask.

Sizing under the trigger rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger rules are assumed figures: no more than 1 accept in 3 crossings, 2
in 25, 3 in 100 and 4 in 240. They allow four accepts in every 240 crossings
without end, so the readout must send an event in 240 x 25 ns / 4 = 1.5 µs on
average, or the FIFO grows without bound. At 125 MB/s that is 187.5 bytes on the
wire per event. A UDP frame costs 66 bytes besides its payload (preamble 8,
Ethernet header 14, IPv4 20, UDP 8, FCS 4, gap 12), which leaves 121 bytes of
payload.

The accepted crossing takes 8 + 48 + 12 = 68 bytes, and each window crossing 12
bytes. Four window crossings give 116 bytes, 182 bytes on the wire and 1.456 µs
per event, so the window is *b* - 2 to *b* + 2 and a fifth crossing would not
fit. The worst burst that the rules allow (accepts at crossings 0, 3, 25 and
100 of every 240) queues at most three events, 546 bytes, and the queue is empty
again 176 ns before the next burst. Events that cannot be stored are still
dropped, counted and flagged in the next event, as a guard.

Accept counting
~~~~~~~~~~~~~~~

The level-1 accept is synchronized to ``osc_clk`` and its rising edges are
counted there at all times, because that clock never stops with the crossing
clock. A 25 ns pulse gives at least three samples at 125 MHz. Event numbers
and the count of accepts not served are taken from this counter. The engine
also samples the accept on ``engine_clk`` to find its crossing.


Clock loss
----------

The clock-loss monitor is specified here and is not built yet.

The monitor runs on ``osc_clk`` and watches ``bx_clk`` (by a toggle counted in
``osc_clk`` windows) and the three lock outputs. When the crossing clock stops
it holds the engine and link domains in reset, holds the three PLLs in reset,
and timestamps the loss. The PLLs are released only after the crossing clock
has run steadily for 1 ms, and logic is released only after lock has stayed
high for 100 µs. A PLL that has not locked 10 ms after release gets its reset
again, without limit, so recovery never needs the host.

Once the clocks run, the monitor releases the link domains and waits for the
links for at most the eye scan plus two orbits. It then releases the engine,
with every link that did not align masked as empty layers, and the engine
realigns on the next orbit marker. A late link rejoins at an orbit marker.

The first good crossing G is the first crossing read after the engine aligns.
An accept whose crossing precedes G is counted as not served and gets no event,
because the latency buffer still holds crossings from before the loss. Window
crossings before G are sent empty with flag [2]. The gap record is sent once
the accept of crossing G has arrived, at G + 500, so its count of accepts not
served is complete.

The monitor's resets never clear configuration, and the readout FIFO is written
in whole events, so an engine reset rolls its write side back to the last
complete event. The FIFO read side, the MAC, the accept counter and the gap
state are outside the monitor's resets.


Floorplan and the shell
-----------------------

The LFE5U-85F has its block RAMs in rows across the die. The row nearest the
top banks holds the shell's RAMs (latency buffer, playback and MAC), and the
other rows hold the 120 pattern RAMs, three or four triplets to a row, with
room for an eleventh triplet. The sorter sits between the triplet rows, beside
the DSP rows that will hold the network. The hit fan-out to the triplets and
the convergence onto the sorter are pipelined with one register stage per
region hop.

The shell is synthesized as its own netlist so that its cell names are the
same in every image. Its placement is written to a committed constraint file
only after both of these have closed around it: the prompt image, and a trial
displaced image with eleven triplets and a provisional network of full size.
All shell logic is kept to regions outside the engine's, so that no shell cell
takes the space that the network and the eleventh triplet need. The shell
lock is not done yet.


External timing budgets
-----------------------

Figures marked "assumed" are taken as given for the board and its partners and
are not measured here.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Margin
   * - LVDS inputs, 560 Mb/s
     - bit period 1786 ps; transmitter jitter 300 ps peak to peak (assumed),
       cable and connector ISI 200 ps (assumed), receiver sampling window 300
       ps (assumed), tap quantization 2 x 25 ps; static skew is taken out by
       the eye scan of each lane
     - 936 ps
   * - LVDS output, 560 Mb/s
     - lane to lane skew 200 ps at the pins (assumed); the receiver aligns
       every lane by its own sync bit
     - no cross-lane budget needed
   * - backplane accept and orbit marker
     - change 1.0 to 6.0 ns after the crossing clock edge (assumed), sampled at
       8.33 ns with the engine PLL compensating the clock input delay; input
       register setup 0.5 ns (assumed)
     - setup 1.8 ns, hold 1.0 ns
   * - RGMII transmit, 125 MHz DDR
     - data and TX_CTL launched by ODDRX1F on the same clock as TXC, the PHY
       adds the 2 ns clock delay (assumed RGMII-ID mode); skew at the
       transmitter within ±500 ps
     - output register to pad paths matched, to be shown by the routed design
   * - USB FIFO, 60 MHz
     - the FIFO chip changes its outputs 1.0 to 7.2 ns after CLKOUT rises and
       needs 8.0 ns setup on its inputs (assumed); FPGA clock to pad 7.0 ns
       (assumed, from the routed design when built)
     - 1.67 ns on the FPGA outputs, 9.2 ns on the FPGA inputs
   * - MDIO
     - MDC at 2.5 MHz, MDIO changed on the falling edge of MDC
     - over 150 ns


RTL units
---------

The source is in ``rtl/``. Every unit below has its own testbench or is
covered by the top-level testbench. Widths follow the formats above, and
``otf_pkg`` holds the shared constants and the CRC and sync functions.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``otf_top``
     - all
     - pads, clocking, resets, links, engine, host bridge
   * - ``otf_clocks``
     - ``bx_clk``, ``osc_clk``
     - PLLs, edge clocks, dividers, clock sequencer, lock and run status
   * - ``otf_reset_sync``
     - any
     - asynchronous assertion, synchronous release
   * - ``otf_usb_bridge``
     - ``usb_clk``
     - FIFO protocol, commands, bridge registers, bus master with timeout
   * - ``otf_bus_cdc``
     - ``usb_clk`` to a domain
     - request and acknowledge handshake, reset-safe
   * - ``otf_engine_shell``
     - ``engine_clk``
     - slot and BX counters, orbit alignment, link buffer read for *b* in
       slot 1 of BX *b* + D - 1,
       link check, engine registers, output buffer write, phase reference
   * - ``otf_link_rx``
     - link word clock
     - eight receive lanes (DELAYF, IDDRX2F, gearbox, slip, eye scan, word
       and orbit lock) and the link buffer write side
   * - ``otf_link_check``
     - ``engine_clk``
     - lane tag and lock check, CRC, stub unpacking, error pulses, four
       cycles from the read to the result
   * - ``otf_link_tx``
     - ``out_word_clk``
     - output buffer read side, phase detection, framing, gearbox, ODDRX2F
   * - ``otf_engine``
     - ``engine_clk``
     - reference-hit selection, prep, triplets, ranking, ghost busting, sort,
       pT code, and the engine tables on the table bus
   * - ``otf_refsel``
     - ``engine_clk``
     - reference-hit selection
   * - ``otf_prep``
     - ``engine_clk``
     - distances of one layer to the reference hits of a slot
   * - ``otf_triplet``
     - ``engine_clk``
     - mean subtraction, nearest hit, pattern RAMs, sums, best class
   * - ``otf_sorter``
     - ``engine_clk``
     - ranking of the four candidates, greedy ghost busting, best three

Engine core ports
~~~~~~~~~~~~~~~~~

``otf_engine`` takes one crossing per three cycles and is reset only in its
pipeline valid bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - engine clock, synchronous engine reset
   * - ``slot``
     - in
     - 2
     - slot of the current cycle, 0 to 2
   * - ``in_valid``
     - in
     - 1
     - a crossing is presented, only ever in slot 0
   * - ``in_bx``
     - in
     - 12
     - its crossing number
   * - ``in_stubs``
     - in
     - 384
     - stub *s* of layer *l* in bits [(2\ *l* + *s*) x 16 +: 16], valid with
       ``in_valid`` only
   * - ``out_valid``
     - out
     - 1
     - results of one crossing, a fixed ``ENGINE_DEPTH`` cycles after its
       ``in_valid``
   * - ``out_bx``
     - out
     - 12
     - their crossing number
   * - ``out_words``
     - out
     - 96
     - candidates 2, 1, 0 from high to low bits
   * - ``tbl_req``
     - in
     - 1
     - one-cycle table access request, address in the ``PRIORITY``,
       ``PT_CODE``, ``MEAN`` or ``PATTERN`` ranges
   * - ``tbl_we``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 24, 32
     - held from ``tbl_req`` until ``tbl_ack``
   * - ``tbl_ack``, ``tbl_err``, ``tbl_rdata``
     - out
     - 1, 1, 32
     - one-cycle completion, error for an address beyond ``TRIPLETS``
   * - ``config_clear``
     - in
     - 1
     - one-cycle pulse, restores the priority list and pT code defaults

``ENGINE_DEPTH`` is a localparam of the engine in engine cycles, and the engine
shell checks D + E <= L - 1 with it.

Link ports
~~~~~~~~~~

A lane entry in a link buffer is 18 bits, ``{orbit_lock, bx[7:4], word[12:0]}``,
and lane *i* of a link is bits [18\ *i* +: 18] of the buffer read data. The
read port is asynchronous and is registered by ``otf_link_check`` on
``engine_clk``. An output buffer entry is 109 bits, ``{valid, bx[11:0],
words[95:0]}``, written on ``engine_clk`` and read asynchronously on
``out_word_clk``.

Engine unit ports
~~~~~~~~~~~~~~~~~

The units inside the engine have the ports below, so that each can be tested
alone. Lane 0 carries reference hits 0 and 2, lane 1 reference hits 1 and 3.
Each unit's latency is a localparam of the unit (``PREP_DEPTH``,
``TRIPLET_DEPTH``, ``SORTER_DEPTH``) in engine cycles, and a unit accepts new
inputs on every cycle.

``otf_prep`` (one per layer, combinational inputs registered inside)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - engine clock
   * - ``stubs``
     - in
     - 32
     - stub 1 in [31:16], stub 0 in [15:0]
   * - ``ref_valid``
     - in
     - 2
     - reference hit present on lane 1, lane 0
   * - ``ref_phi``
     - in
     - 20
     - lane 1 in [19:10], lane 0 in [9:0]
   * - ``hit_valid``
     - out
     - 4
     - bit 2 x lane + stub: stub valid and reference present
   * - ``distance``
     - out
     - 36
     - saturated 9-bit signed distance at [9 x (2 x lane + stub) +: 9], zero
       where ``hit_valid`` is 0

``otf_triplet`` (parameter ``TRIPLET``, its index)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - engine clock
   * - ``slot``
     - in
     - 2
     - slot of the cycle in which the inputs are presented
   * - ``hit_valid``
     - in
     - 48
     - layer *l*: bits [4\ *l* +: 4] as from ``otf_prep``
   * - ``distance``
     - in
     - 432
     - layer *l*: bits [36\ *l* +: 36] as from ``otf_prep``
   * - ``ref_layer``
     - in
     - 6
     - reference layer of lane 1 in [5:3], lane 0 in [2:0]
   * - ``tbl_req``, ``tbl_we``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 24, 32
     - as the engine's table bus, already decoded to this triplet's ``MEAN``
       or ``PATTERN`` range; performed when presented in slot 2
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 32
     - completion and read data
   * - ``best``
     - out
     - 2 x 47
     - per lane at [47 x lane +: 47]: ``{valid, class_in_triplet[1:0],
       fired[3:0], sum[9:0], mask[23:0], reserved[5:0]}``, where
       ``class_in_triplet`` is *j*, ``valid`` means at least three fired
       layers, and the reserved bits are 0. Every field is 0 when ``valid``
       is 0. Outputs for inputs presented in slot 2 are undefined and are
       ignored by the engine.

``otf_sorter``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - engine clock, pipeline reset
   * - ``in_valid``
     - in
     - 1
     - four candidates of one crossing are presented
   * - ``in_candidates``
     - in
     - 4 x 55
     - reference hit *k* at [55 *k* +: 55]: ``{valid, fired[3:0], sum[9:0],
       class[5:0], mask[23:0], phi[9:0]}``
   * - ``out_valid``
     - out
     - 1
     - result, ``SORTER_DEPTH`` cycles after ``in_valid``
   * - ``out_candidates``
     - out
     - 3 x 21
     - output *j* at [21 *j* +: 21]: ``{class[5:0], fired[3:0], phi[9:0],
       valid}``, rank order after greedy ghost busting, zero when not valid

The pT code lookup follows the sorter inside ``otf_engine``.
