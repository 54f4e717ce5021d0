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
     - ``TRIPLETS`` - 4 prompt triplets, then 4 displaced triplets
     - pT and impact-parameter network on the three candidates (see
       `Network`_)

``IMAGE`` and ``TRIPLETS`` are parameters of the top level ``otf_top``. Nothing
in the shell depends on them.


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
takes crossing *n* as BX 0 when s(*n*) = s(*n* - 1) = 1 and s(*n* - 2) = 0.
Word alignment and orbit alignment come from the same bit.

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
crossing number that the frame belongs to. A frame whose CRC does not match
bits 3:0 of its own crossing number is bad.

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

Displaced muons
~~~~~~~~~~~~~~~

In the displaced image, triplets ``TRIPLETS`` - 4 to ``TRIPLETS`` - 1 are
displaced triplets and the others are prompt ones (six and four with ten
triplets, seven and four with eleven). A displaced triplet is built exactly like
a prompt one, and only its table contents, fitted to muons with a large impact
parameter, differ. Ranking and ghost busting treat its candidates like any
other, so the class number alone tells a displaced candidate from a prompt one.

The network, described under *Network*, then replaces the pT magnitude and the
impact-parameter code of every output candidate of the displaced image. Its
weights are fitted to these units:

.. list-table::
   :header-rows: 1

   * - Field
     - Unit
     - Range
   * - ``pt`` bits 6:0
     - pT in units of 0.5 GeV, rounded
     - 0 to 127, where 127 stands for 63.5 GeV and above
   * - ``ip``
     - \|d0\| in units of 8 cm, truncated
     - 0 to 15, where 15 stands for 120 cm and above

The engine treats both as plain numbers. Bit 7 of ``pt`` stays the charge bit
of the class's pT code.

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
because ``|mean| <= 128`` and the window is 64 wide on either side.

Nearest hit
~~~~~~~~~~~

Among the stubs of layer *l* that are valid and in the window, the triplet
keeps the one with the smaller ``|x|``. On a tie it keeps stub 0. The layer has a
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


Network
-------

In the displaced image every output candidate passes through a small network
that regresses its pT and impact parameter from the phi of the stubs that fired
for it. The network (``otf_network``) follows the sorter. It has one input per
logic layer, a hidden layer of seven neurons and an output layer of two, and
its arithmetic is exact integer arithmetic, which the reference model repeats
bit for bit. The prompt image has no network.

Inputs
~~~~~~

Let *p* be the candidate's phi field (the phi of its reference hit) and *m* its
stub-use mask. The input of logic layer *l*, *l* = 0 to 11, is

    x(*l*) = saturate(phi(*l*, *m*\ [2\ *l* + 1]) - *p*, -256, 255) when
    *m*\ [2\ *l*] = 1, and 0 otherwise,

a 9-bit signed value with the saturation of the prep unit (see `Distance`_).
The stub phis come from a copy of the crossing that the engine keeps for the
network. When the engine takes crossing *b*, it writes the 24 stub phis of 10
bits into entry *b* mod 16 of a distributed RAM, and it reads the entry back
as the crossing's candidates leave the sorter.

Layers
~~~~~~

For *h* = 0 to 6 and *k* = 0 (pT) and 1 (impact parameter):

    a(*h*) = b1(*h*) + sum over *l* of w1(*h*, *l*) x(*l*)

    g(*h*) = min(max(floor(a(*h*) / 128), 0), 255)

    y(*k*) = b2(*k*) + sum over *h* of w2(*k*, *h*) g(*h*)

    pt = min(max(floor(y(0) / 64), 0), 127)

    ip = min(max(floor(y(1) / 64), 0), 15)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - x(*l*)
     - 9-bit signed
   * - w1(*h*, *l*), w2(*k*, *h*)
     - 8-bit signed
   * - b1(*h*), b2(*k*)
     - 16-bit signed
   * - a(*h*), y(*k*)
     - 21-bit signed, never overflows
   * - g(*h*)
     - 8-bit unsigned

The division by 128 or 64 rounds towards minus infinity, which is an
arithmetic shift right by 7 or 6 bits. The candidate word keeps its ``class``,
``fired`` and ``phi`` fields. Its ``pt`` field becomes {*c*, pt}, where *c* is
bit 7 (the charge) of the pT code of the candidate's class, and its ``ip``
field becomes ip. A candidate with class 0 stays an all-zero word. The units
of pt and ip are given in `Displaced muons`_.

Weights
~~~~~~~

The weights and biases are the registers ``W1``, ``B1``, ``W2`` and ``B2`` of
the engine (see `Register map`_). Device configuration and ``CONFIG_CLEAR`` set
them to zero, and an engine reset keeps them.

Every crossing's three candidates are computed with one set of weights, so a
write waits for a crossing boundary. Let *r* be the cycle of the network's
request and *c* the first cycle after *r* in which ``in_valid`` is low and was
low in the cycle before. The network writes a ``W1`` at the end of cycle
*c* + 1, a ``B1`` two cycles later, a ``W2`` four cycles later and a ``B2``
five cycles later, which is where one crossing first uses each of them, and it
answers in cycle *c* + 7, 8 to 10 cycles after *r*. Every crossing whose
``in_valid`` comes after cycle *c* is computed with the new value and every
earlier one with the old value, for all three of its candidates. A read and an
access that ends with an error take the same path and the same time.
``CONFIG_CLEAR`` waits for a boundary in the same way, counted from its pulse,
and is kept through an engine reset, so that it is never lost.

An engine reset clears the network's valid bits and an access in progress,
which is then never answered.

Schedule
~~~~~~~~

The three output candidates of a crossing enter the network in three
consecutive cycles, candidate 0 in the cycle *S* in which the sorter's output
register holds the crossing. Candidate *j* passes edge e\ *n* at the end of
cycle *S* + *j* + *n* - 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
   * - e1
     - x(*l*), the multiplier input register, one copy for every two neurons,
       each formed from its own copy of the sorter's serial output
   * - e2
     - w1 x, the output register of each MULT18X18D
   * - e3
     - 21 sums of four products
   * - e4
     - a(*h*), each the sum of three partial sums and the bias
   * - e5
     - g(*h*)
   * - e6
     - w2 g, the output register of each MULT18X18D
   * - e7
     - two sums of four per output, the bias as the eighth term
   * - e8
     - y(*k*), pt and ip, into candidate *j*'s slot of the output word register

The output word register therefore holds all three words in cycle *S* + 10,
which is ``NETWORK_DEPTH`` = 9 cycles after the prompt image's output register,
and ``ENGINE_DEPTH`` is 31 + 9 = 40 in the displaced image.

Every weight has its own MULT18X18D with its output register on, 84 for the
hidden layer and 14 for the output layer, 98 of the device's 156. The network
uses no block RAM, because a lookup table on the output would add a cycle
that the latency budget does not have. The multipliers are placed by BEL
attribute in the DSP rows at Y = 10 (neurons 0 to 3) and Y = 34 (neurons 4 to
6 and, between neurons 5 and 6, the output layer). Each block of four then
holds the four products of one sum, so that its adder can sit beside it. The
plan's DSP rows between the triplet rows are not used for the network: in row
58 it sat across the hit fan-out between triplet rows 46 and 70, and the
displaced image's router could not resolve the congestion there on every seed.
The sorter keeps four copies of its serial output register in the displaced
image, one for each copy of x, so that each copy's feature subtraction takes
inputs of its own and sits beside its register. Synthesis merges identical
logic with identical inputs, and one shared subtraction reached across both
rows (the worst path of several displaced seeds). The four subtractions
cost about 1,080 LUTs (216 CCU2C and 648 LUT4 more in synthesis). A
simulation assertion in the network compares every copy with the serial
output in every cycle; ``make top-displaced`` failed on it with a copy
planted a cycle ahead.
Each hidden neuron, and the output layer, takes its own registered copy of a
register request (write flag, kind, row, column and value) and its own copy
of the write and clear tokens that time a write at the boundary, all
started by the same launch, so that the selects, the value and the enable
of a weight come from registers beside it. The read-back picks a word in
each neuron, zero unless the request addresses that neuron (or the output
layer), then ORs the words of each DSP row and then the two rows, four
register stages that end at least three cycles before the answer. Only the
words cross the die, and no select goes with them. The first stage also registers each neuron's word select
and a copy of the biases, so that no decode of a request copy drives a word
register's reset: on eleven-triplet trials the decode reached 4.5 ns to a
word register among the triplets. The bias addition takes each hidden bias
from a register of its own (``bias_q``), loaded a cycle after the bias,
which is written one cycle earlier in the write's token chain to match. The
bias register is written from the request copies and read back, and the
placer put it among the triplets, 5.3 to 6.0 ns of routing from the
addition. A copy per row, and a single token, reached across the
die: the weights of one row span its width, and on every displaced seed of
placement trials with the shell held these were the engine's worst paths.
The unit testbench checks every copy against the request and the token in
every cycle.

Ports
~~~~~

.. list-table:: ``otf_network``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - engine clock, synchronous engine reset
   * - ``in_valid``
     - in
     - 1
     - candidate 0 of a crossing is on ``in_candidate``, at most once in three
       cycles
   * - ``in_candidate``
     - in
     - 45
     - ``{mask[23:0], class[5:0], fired[3:0], phi[9:0], valid}`` of output
       candidate 0 in the ``in_valid`` cycle and of candidates 1 and 2 in the
       two cycles after it, zero for a missing candidate (``out_serial`` of
       ``otf_sorter``)
   * - ``in_charge``
     - in
     - 3
     - bit *j* is bit 7 of the pT code of candidate *j*'s class, in the
       ``in_valid`` cycle
   * - ``in_phis``
     - in
     - 240
     - phi of stub *s* of logic layer *l* at [10 (2\ *l* + *s*) +: 10], held
       from the ``in_valid`` cycle for three cycles
   * - ``out_valid``
     - out
     - 1
     - ``NETWORK_DEPTH`` + 1 = 10 cycles after ``in_valid``
   * - ``out_words``
     - out
     - 96
     - candidate words 2, 1, 0 from high to low bits, all three valid in the
       ``out_valid`` cycle
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 24, 32
     - one-cycle request, the rest held until ``reg_ack``; only
       ``reg_addr[7:0]`` is decoded
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     - 1, 1, 32
     - one-cycle answer 8 to 10 cycles after ``reg_req``, error for an
       address that is not listed or a value out of range, read data in the
       low bits with zeros above and zero for a write or an error
   * - ``config_clear``
     - in
     - 1
     - one-cycle pulse, sets every weight to zero at the next crossing
       boundary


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

Both ports are in the block's NORMAL write mode. A write through port A
leaves port A's array latch holding the word of its last read, so port A's
output two cycles after a write in slot 2 repeats the read of slot 1. The
RTL's simulation model of the RAM does the same, so that simulation and the
block agree on every cycle; the netlist cell model of the DP16KD follows the
write mode that the bitstream sets.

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
     - 4 to L - E - 1
   * - L, output offset
     - 23
     - D + E + 1 to 23

The input frame of crossing *b* arrives at the pins at backplane time
T(*b*) + A, where T(*b*) is the start of backplane crossing *b* and A the
arrival offset of the link, including lane skew. Its last bit arrives at
T(*b* + 1) + A. The first bit of the output frame for *b* leaves at
T(*b* + L) + O, where O is the fixed output pipeline delay from the start of an
output crossing to the pins. The latency is therefore

    (L - 1) x 25 ns + O - A.

The engine depth E counts from the start of the cycle that reads the link
buffers to the clock edge that writes the output buffer: ``ENGINE_DEPTH``
cycles of the engine core and eight cycles of the engine shell (buffer read,
link check and output write), rounded up to whole crossings.

.. list-table::
   :header-rows: 1

   * - Image
     - ``ENGINE_DEPTH``
     - Cycles with the shell
     - E
     - D + E + 1 with D = 4
   * - prompt
     - 31
     - 39
     - 13
     - 18
   * - displaced
     - 40 (31 and the network's 9)
     - 48
     - 16
     - 21

L is chosen once for both images from the displaced one. The rule
D + E + 1 <= L needs L >= 21 there, and two crossings of room for the
pipelining that closure may still add give L = 23 in both images. The prompt
image then has five crossings of room. The engine shell refuses a write of D
or L that breaks the rule for its own image, so you raise L before D, and with
L = 23 D can go up to 6 in the displaced image and 9 in the prompt image.

O is 39.29 ns in the simulation models: the output link reads its entry at the
start of output crossing *c* and the ODDRX2F and the output DELAYG add their
fixed pipeline. With the defaults the latency is

    22 x 25 ns + 39.29 ns - A = 589.3 ns - A,

23.6 crossings at A = 0, within 24 crossings (600 ns). L = 23 is also the
largest L that keeps the latency within 24 crossings for every A >= 0, so the
default is the top of the range.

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
the four-bit stream into 14-bit words, two words every seven cycles. Every slip
moves the word boundary one bit later in the stream, so a bit of the word moves
up by one position. The slip (0 to 13) counts the slips since the lane's last
sweep, modulo 14, and adds at most three bits of latency.

Each link has one eye scan, which serves its eight lanes one at a time. It
visits the lanes in turn and takes the next lane that is not word-locked, and
the lane keeps its word and orbit lock by itself once the scan has found it.

Eye scan
    The scan sweeps the lane's DELAYF tap from 0 to 127 in steps of
    ``EYE_STEP``. At each tap it lets three words pass and then tests every bit
    position for a clean alternating sync bit over ``EYE_DWELL`` words. The
    longest run of good taps at one position sets the tap at the run's centre,
    and the lane is slipped until that position is bit 13. A lane without a
    good tap gives up its turn.

Word lock
    The scan then checks the sync bit at the lane's slip and slips by one bit
    after every sync error. The lane is word-locked when the sync bit follows
    the sync pattern for 32 words in a row. After 28 slips without lock the
    lane is swept, or gives up its turn if it has been swept in this turn
    already. Four sync errors within 256 words drop the lock, and the lane is
    scanned again on its next turn.

Orbit lock
    A word-locked lane finds BX 0 from the sync pattern and then counts its own
    BX. A marker that disagrees with the count drops the orbit lock and is
    counted. A lane that sees no marker within two orbit wraps has locked to a
    data bit that alternates. It drops its word lock and, on its next turn,
    the scan slips it by one bit and checks the sync bit again without a sweep.

The scan of one lane that locks at the first slip that it checks takes at most
⌈128 / ``EYE_STEP``⌉ x (``EYE_DWELL`` + 5) + 190 crossings, and a link is
scanned in eight times that. A link is orbit-locked at the first marker after
its last lane is word-locked, so the clock-loss monitor's wait for the links
(the eye scan plus two orbits) is as follows.

.. list-table:: Time to lock a link after its reset
   :header-rows: 1

   * - ``EYE_STEP``, ``EYE_DWELL``
     - Eye scan of one link
     - Eye scan plus two orbits
   * - 1, 64 (defaults)
     - 72,176 crossings (1.80 ms)
     - 79,304 crossings (1.98 ms)
   * - 8, 16
     - 4,208 crossings (105 µs)
     - 11,336 crossings (283 µs)

Each lane writes its word, its orbit-lock flag and ``bx[11:4]`` into entry
``bx[3:0]`` of its link's buffer, one word-clock cycle after the word's sync
and BX checks, so that the checks and the write decode have a cycle each. The
buffer is distributed RAM written on the link word clock and read on the engine
clock.

The receiver takes the link reset synchronously, and only on control state. The
word clock stops together with the reset when its PLL loses lock, so no clock
edge can clear the buffer then. The buffer's read port therefore shows every
lane as not orbit-locked while the reset is asserted and for 128 word-clock
cycles after it, by which time every lane has written all 16 entries again.

Link check in the engine
~~~~~~~~~~~~~~~~~~~~~~~~

For crossing *b* the engine reads entry *b* mod 16 of every lane (see
`Engine schedule`_). A link delivers crossing *b* only if every lane is
orbit-locked, every lane's tag equals ``b[11:4]``, the CRC of the frame
matches *b* and the link is not masked. The tags and the CRC together compare
the whole crossing number, so a link that delivers the wrong crossing fails
as well as a corrupted one. A link that fails delivers six absent stubs, so
its three layers are empty. CRC errors and tag errors are counted per link.
``CRC_ERRORS`` counts only frames whose lanes are locked and whose tags are
good.

A link is reported locked when all eight lanes are orbit-locked and the last 16
crossings had good tags and a good CRC.

A link is masked when its ``LINK_MASK`` bit is set or when the clock-loss
monitor released the engine without it (see `Clock loss`_). A link masked by
the monitor rejoins at the first read of BX 0 at which it is reported locked,
so it never comes back in the middle of an orbit. The mask that applied to a
crossing goes with it to the readout.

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
shell forms the pulse a cycle ahead, from slot 0 of BX 2 to slot 0 of BX 5,
and registers it once more in a flip-flop at a fixed site beside the output
link (see the floorplan in the hand-off documents), so that the long route
to that site starts at a flip-flop. An engine reset or a realignment clears
the pulse in the shell, so the reference drops one engine cycle after the
reset or the realigning marker is taken. The output
link samples it with a two-flop synchronizer. Taking t = 0 at the start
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

Let δ be the delay from the launching edge of ``engine_clk`` to the arrival of
the reference at the first synchronizer flop, less the lag of ``out_word_clk``
behind ``engine_clk`` at the two flops. The detection is exact when

    -1.19 ns + t_hold < δ < 2.38 ns - t_setup.

The rise at 58.33 ns comes 1.19 ns after the phase-A sample at 57.14 ns and
2.38 ns before the phase-B sample at 60.71 ns, and the fall at 133.33 ns has
the same distances to the samples of the other phase. Outside the window one
phase is read as the other and the frame moves by two bits. In the speed-8
timing database the M input of the sampling flop has t_hold = 0.23 ns and no
setup time, so δ must lie between -0.96 ns and 2.38 ns. No launch edge gives a
wider window, because phase B is phase A one crossing later. The samples of the
two phases together come every 3.57 ns, and only the position of the window
can be chosen.

The place-and-route flow checks the window with ``scripts/pnr_crossings.py``.
In the routed designs of commit b8bd4ea the reference arrives 1.11 to 1.63 ns
after its launching edge (seeds 2 to 4), so ``out_word_clk`` may lag
``engine_clk`` at the two flops by at most 2.07 ns and lead it by at most
0.75 ns. It lags by more. The engine PLL takes ``bx_clk`` from PCLKT2_0 on its
dedicated reference input, but the right PLL, which makes the output clocks,
has no dedicated input from that pin and is reached through general routing.
nextpnr's own pip delays put the right PLL's reference 2.22 ns (seeds 2 and 3)
and 2.78 ns (seed 4) behind the engine PLL's, and each PLL aligns its outputs
to its own reference. The ECLKSYNCB, the bank 3 edge clock and the CLKDIVF add
to the lag, and the static phase errors of the two PLLs add to or subtract
from it. The timing database has no figures for any of these. Seeds 2 and 4
are therefore outside the window before the missing terms are counted, seed 3
is 0.30 ns inside, and the bound is not shown. It cannot be shown for this
clocking, because the largest term depends on how nextpnr routes ``bx_clk``.

The cause is removed by driving all three PLL references from one DCCA on
``bx_clk``, so that every reference arrives over the primary clock network. In
a trial of the clock-structure design nextpnr then placed each reference on
the same six pips from a primary clock tap, with no general routing. The lag
left is the extra insertion of ``out_word_clk`` (ECLKSYNCB, edge clock,
CLKDIVF), the static phase error between the two PLLs and the skew of the
primary clock network between their taps. The timing database has no figures
for them either, so together they are assumed to stay between 0.75 ns ahead
and 2.07 ns behind, the limits that the routed data paths of seeds 2 to 4
allow. The present launch edge puts the wide side of the window on the lag
that the edge clock and the divider add.

The engine PLL is fed back through its own clock tree (see `Clocks`_), so the
insertion of the engine clock tree does not offset that of ``out_word_clk``. The lag of ``out_word_clk`` behind ``engine_clk`` at the two
flops is then the difference of the two references' primary-clock delays, the
difference of the two PLLs' static phase errors, the insertion of
``out_word_clk`` from CLKOS to the flops (ECLKSYNCB, edge clock, CLKDIVF and
the word clock's own network), less the skew of ``engine_clk`` between its
feedback tap and the flop that launches the reference. It must stay between
0.75 ns ahead and 2.07 ns behind, as above, and the insertion of
``out_word_clk`` is its largest term. If that insertion proves larger, the
static phase settings of the right PLL's CLKOS can move ``out_word_clk``
earlier by the measured amount.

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
     - PLL references, one toggle flip-flop of the clock-loss monitor, on the
       falling edge the backplane capture registers and the crossing toggle
   * - ``engine_clk``
     - 120 MHz
     - engine PLL (EHXPLL_UR), CLKOP through its own DCCA, which also feeds
       the PLL's CLKFB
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
     - clock-loss monitor and clock start, reset control, later RGMII and
       readout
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

All three lock to ``bx_clk``, and each is placed by a ``BEL`` attribute,
because nextpnr otherwise puts the left PLL on the right side. The left and
right PLLs use internal CLKOP feedback. The engine PLL uses external CLKOP
feedback (``FEEDBK_PATH`` ``CLKOP``) from ``engine_clk`` behind its DCCA, so
that the engine edges at the loads follow ``bx_ref`` at the PLL input and the
insertion of the engine clock tree drops out (see `Backplane signals`_).
Without that DCCA nextpnr routes CLKFB from the PLL output ahead of the global
buffer, which compensates nothing. In a trial of the feedback alone, nextpnr
took CLKFB from a horizontal branch of the engine clock's primary network next
to the PLL. The fourth PLL is spare. Each side has two CLKDIVF, so the two
links of a side share an edge clock and a word clock, and the output link has
the second divider of the right side to itself.

All three take ``bx_clk`` through one DCCA, so that every reference arrives
over the primary clock network. Without it nextpnr routes the left and right
references over general routing, 2 to 9 ns later than the engine PLL's and
different for every placement, which moves the output word clock against
``engine_clk`` (see `Output phase`_). The clock-loss monitor watches the same
buffered clock.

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

The clock-loss monitor on ``osc_clk`` starts the clocks, after configuration
and after every loss (see `Clock loss`_). It holds every PLL in reset, every
ECLKSYNCB stopped and every CLKDIVF in reset until the crossing clock has run
steadily and all three PLLs have held lock for ``LOCK_HOLD`` cycles. It then
releases the three dividers together, starts the three edge clocks 8
``osc_clk`` cycles later, and releases the link and output-link domains another
8 cycles later. Each word clock rises first with the second edge-clock edge
after its edge clock starts. ``otf_clocks`` holds only the primitives, and its
``pll_reset``, ``divider_reset`` and ``edge_stop`` inputs come from monitor
registers. A link reset never touches a clock.


Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously on its own clock after two flops. The engine reset's second flop
has five copies behind one first flop, for the engine, the playback, the
output link's write side, the readout's engine side and the bus, so that no
one reset net spans the die; all five leave reset on the same edge, and
``scripts/check_copies.py`` fails a netlist in which synthesis merged them.

Configuration registers and tables have no reset. Device configuration sets
the registers to their defaults and the tables to zero, and ``CONFIG_CLEAR``
returns the registers, but no table in RAM, to their defaults. The write
strobes of the registers and tables, the accept and reset counters with their
synchronizers, and every register copy of the bus start at a value set by
configuration or are held by their domain's reset, so nothing is written or
counted before the first host access or input.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Sources
     - What it does
     - First cycle after release
   * - engine
     - host, engine PLL lock, clock-loss monitor
     - clears the BX alignment, pipelines, output buffer valid bits and the
       phase reference, the playback and accept generator state, the event
       builder's queue (the readout FIFO's write side rolls back to the last
       whole event), and in the displaced image the network's valid bits;
       refuses register access; tables, weights, the playback memory and the
       latency buffer contents are kept
     - waits for the next backplane orbit marker, produces nothing until then;
       the first crossing taken after it is the first good crossing G
   * - link *i*
     - host, clock-loss monitor
     - clears the lane aligners and eye scans of link *i* only, so its lanes
       write no buffer entries
     - starts an eye scan, the engine sees the link as failing until its tags
       match again
   * - output link
     - host, clock-loss monitor (with the right PLL's clocks)
     - clears the phase detection and frame counter, the lanes send zeros
     - sends idle frames until the phase reference has been seen once,
       at most one orbit
   * - readout and MAC
     - host (``RESET_CONTROL`` [6]), power-up; never the clock-loss monitor
     - clears the ``osc_clk`` side of the readout (the FIFO read side, which
       discards what it holds), the MAC and the MDIO master; the PHY reset
       timer, the accept counter and the count of accepts not served are
       kept
     - the MAC waits for the next whole frame; the osc_clk register crossing
       answers again
   * - bridge
     - power-up only
     - clears the FIFO protocol state
     - reads the next command byte

The clock-loss monitor itself and the clock control run on ``osc_clk`` with a
power-up reset only, since a host command must not be able to stop the clocks.

The top level holds a host reset for 64 bridge cycles after the bridge's own
pulse of 9 cycles, 73 cycles (1.2 µs) from the write to ``RESET_CONTROL`` in
all, which is longer than one bridge command. A command that the host queues
right behind the write therefore reaches its bus crossing while the domain is
still in reset.

The bus crossing holds a request that arrives while its domain is in reset for
up to 256 cycles of the domain clock. If the reset ends within that time, the
crossing presents the request in the first cycle after the release, and the
domain takes it at its first clock edge out of reset. Otherwise the request is
answered with status 0x01 and never reaches the logic behind it. A request to a
domain whose clock has stopped ends with the same status after
``BUS_TIMEOUT`` bridge cycles. A request that the domain had already taken when
its reset began is answered with status 0x01, unless its answer meets the first
reset cycle.

A write answered 0x01 after the domain took it may have taken effect, and you
should write it again. The table write strobes, the fan-out copies and the
triplets have no reset, so a write that has reached them lands while the access
state returns to idle without an answer. In the engine this happens when the
reset begins in the last three engine cycles before the engine shell answers a
priority entry or pT code write, and in the last 15 before it answers a pattern
or mean word. A link or output-link reset holds only the engine's bus crossing,
so the engine completes every access that it has taken, and the crossing
answers it 0x01 when the reset begins before the answer. A write is never
applied in part, and the entry holds either the old or the new value. Writing
it again is safe for every register and table, because each one of the engine
domain holds the value written and a second write of the same value changes
nothing. A D or L equal to the present one moves no crossing, a
``PLAY_CONTROL`` that sets a bit already set does not restart playback or the
generator, and a burst can be sent again from the word count of its answer,
which can be one short of the words that took effect. The registers of the
``osc_clk`` domain land a write only with its answer, and the bridge registers
have no domain reset, so neither answers 0x01 for a write that took effect.

The engine's crossing also holds requests while a link or the output link is in
reset, because their lane status and L are read through it. It sees the
release of those domains through a two-flop synchronizer of its own, two engine
cycles after they leave reset.


Clock-domain crossings
----------------------

Every signal that passes between clocks goes through one of the crossings
below. A bound is the longest routed path, clock to output and set-up time
included, from the launching edge to the capturing flop. It comes from the
method of the crossing, not from the periods of the two clocks.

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
     - write of entry *b* completes before slot 1 of BX *b* + D - 1, which
       leaves the read one engine cycle, 8.33 ns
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
     - -1.19 ns + t_hold < δ < 2.38 ns - t_setup (see `Output phase`_)
   * - ``usb_clk``
     - ``engine_clk``
     - register request (address, data, direction, clear toggle)
     - toggle request and acknowledge, two-flop synchronizers, data held
       stable
     - data settle within two destination cycles, 16.67 ns, toggles within
       one, 8.33 ns
   * - ``engine_clk``
     - ``usb_clk``
     - register answer (status, read data, acknowledge toggle)
     - the same handshake in the other direction
     - data within two destination cycles, 33.33 ns, toggle within one,
       16.67 ns
   * - ``engine_clk``
     - link word clocks
     - eye-scan settings
     - two-flop synchronizers, quasi-static values, so a value written during
       an eye scan can be used torn for one cycle
     - one destination cycle, 7.14 ns
   * - ``engine_clk``
     - ``out_word_clk``
     - output offset L
     - two-flop synchronizer, quasi-static value
     - one destination cycle, 7.14 ns
   * - link word clocks
     - ``engine_clk``
     - lane status
     - two-flop synchronizers, quasi-static values read twice
     - one destination cycle, 8.33 ns
   * - ``engine_clk``, link word clocks, ``out_word_clk``, ``osc_clk``
     - ``usb_clk``
     - domain status (domain resets, clocks running)
     - two-flop synchronizers
     - one destination cycle, 16.67 ns
   * - ``osc_clk``
     - ``engine_clk``
     - recovery request (pending, link mask)
     - two-flop synchronizers
     - one destination cycle, 8.33 ns
   * - PLL lock outputs
     - ``osc_clk``, ``usb_clk``, engine reset
     - lock
     - two-flop synchronizers, asynchronous assertion of the engine reset
     - none, nextpnr does not time the PLL pins
   * - ``usb_clk``, ``osc_clk``
     - ``engine_clk``, link word clocks, ``out_word_clk``
     - reset release
     - asynchronous assertion, two-flop release
     - one destination cycle, the 0.29 ns set-up time of the reset input
       included
   * - link word clocks, ``out_word_clk``
     - ``engine_clk``
     - link and output-link resets, for the engine's bus crossing
     - asynchronous assertion, two-flop release
     - one destination cycle, the 0.29 ns set-up time of the reset input
       included
   * - ``osc_clk``
     - edge clock controls
     - ECLKSYNCB STOP, CLKDIVF RST
     - registered controls, SETTLE (8) ``osc_clk`` cycles between the steps
       of the clock sequencer
     - 64 ns
   * - ``osc_clk``
     - ``engine_clk``
     - accept count for event numbers
     - two-flop synchronizer of a 24-bit Gray count, taken at slot 0 of
       crossing *c* + 3 (see `Accept counting`_)
     - one destination cycle, 8.33 ns, within the 28.3 ns - d\ :sub:`l1a` that
       the event number allows
   * - ``engine_clk``
     - ``osc_clk``
     - readout FIFO write pointer
     - two-flop synchronizer of an 11-bit Gray count that moves one word per
       cycle, over committed words only
     - one destination cycle, 8 ns
   * - ``engine_clk``
     - ``osc_clk``
     - readout FIFO words
     - DP16KD written on ``engine_clk`` and read on ``osc_clk``, only behind
       the synchronized write pointer
     - written a cycle before the pointer moves, read at least two
       destination cycles after
   * - ``osc_clk``
     - ``engine_clk``
     - readout FIFO read pointer
     - two-flop synchronizer of an 11-bit Gray count, where a late value only
       understates the free room
     - one destination cycle, 8.33 ns
   * - ``engine_clk``
     - ``osc_clk``
     - close of the count of accepts not served
     - two-flop synchronizer, launched at slot 2 of BX G + 499
     - -2.67 ns - T\ :sub:`E` <= d\ :sub:`close` - d\ :sub:`l1a` <= 1.33 ns -
       T\ :sub:`E` (see `Accepts not served`_)
   * - ``osc_clk``
     - ``engine_clk``
     - accepts not served, ``loss_pending``, ``loss_duration``,
       ``recovery_mask``
     - two-flop synchronizers of values that hold still while the record is
       written
     - one destination cycle, 8.33 ns
   * - ``engine_clk``
     - ``osc_clk`` (monitor)
     - ``gap_written``
     - register, four-phase handshake, synchronized by the monitor
     - one destination cycle, 8 ns
   * - ``usb_clk``
     - ``osc_clk``
     - register request for the readout, MAC and monitor registers, and
       ``CONFIG_CLEAR``
     - the handshake of the engine's register crossing, in a second instance
     - data within two destination cycles, 16 ns, toggles within one, 8 ns
   * - ``osc_clk``
     - ``usb_clk``
     - register answer from the ``osc_clk`` units
     - the same handshake in the other direction
     - data within two destination cycles, 33.33 ns, toggle within one,
       16.67 ns
   * - ``bx_clk`` (through its DCCA)
     - ``osc_clk``
     - crossing clock watch
     - toggle flip-flop on ``bx_clk``, two-flop synchronizer
     - one destination cycle, 8 ns
   * - link word clocks
     - ``osc_clk``
     - link aligned, one bit per link
     - register on the word clock, two-flop synchronizer, level
     - one destination cycle, 8 ns
   * - ``engine_clk``
     - ``osc_clk``
     - internal accept of the accept generator
     - register held for a whole crossing, combined with the pad before the
       accept synchronizer
     - one destination cycle, 8 ns; the order against the close,
       d\ :sub:`close` - d\ :sub:`generator` <= 0.33 ns with the generator's
       launch at slot 0 of the crossing, is not checked by the place and route
       flow
   * - MDIO pad
     - ``osc_clk``
     - MDIO read data
     - two-flop synchronizer sampled 16 ns before MDC rises, with the PHY's data
       stable at least 64 ns before
     - none beyond one destination cycle
   * - pads
     - ``bx_clk`` (falling edge)
     - orbit marker, level-1 accept
     - I/O register (marker) and fabric register (accept)
     - d\ :sub:`in` < 4.75 ns for the accept (see `Backplane signals`_)
   * - ``bx_clk`` (falling edge)
     - ``engine_clk``
     - orbit marker, level-1 accept
     - registers read only at the edge that ends slot 2, with the slot phase
       known
     - -11.25 ns + t\ :sub:`hold` < I + t\ :sub:`co` + d - T\ :sub:`E` <
       11.25 ns - t\ :sub:`setup` (see `Backplane signals`_)
   * - ``bx_clk`` (falling edge)
     - ``engine_clk``
     - crossing toggle
     - two-flop synchronizer at a known phase, read once after every engine
       reset
     - -2.92 ns + t\ :sub:`hold` < I + t\ :sub:`co` + d\ :sub:`toggle` -
       T\ :sub:`E` < 2.92 ns - t\ :sub:`setup`
   * - pad
     - ``osc_clk``
     - level-1 accept
     - two-flop synchronizer
     - the close bound above
   * - pads
     - ``usb_clk``, pads
     - USB FIFO bus
     - input and output registers
     - `External timing budgets`_

Of the two BX-addressed buffers, only the lock flags and valid bits are flops
and appear as crossings in the routed timing. The words sit in distributed
RAM, whose write nextpnr times on the writing clock and whose read it times on
the reading clock, so their write to read bound holds by the BX addressing
alone.

``scripts/pnr_crossings.py`` runs after every place and route. It traces the
launching clocks of every flop through the routed netlist, requires the same
clock pairs as nextpnr's "Max delay" lines, puts every endpoint into one row of
this table and fails on an endpoint without a row or over its bound. An
endpoint reached from several clocks gets one arrival time per clock in the
report, without the clock's name, so the script takes the latest of them,
capped by nextpnr's figure for the clock pair. The phase reference also fails
while the reference of either PLL involved runs on general routing.

The registers that the orbit marker and the accept reach are listed by name,
with bit indices and register copies, so that a new endpoint of either signal
stops the check instead of falling under a looser bound. The close of the count
of accepts not served is checked against d\ :sub:`l1a`, which the script reads
from the SDF of the routed design, because the accept's first ``osc_clk`` flop
is also reached from the accept generator and the report gives the arrivals of
such a flop without their clocks. ``make crossings-selftest`` places and routes
a small design with the real clock structure and the same cell names, and
requires the script to pass it and to fail it once its toggle runs through six
LUTs.


Backplane signals
-----------------

The crossing clock, level-1 accept and orbit marker arrive as LVDS pairs on bank
2. The orbit marker is high for the whole of crossing 0, and an accept for the
whole of its crossing. The backplane is assumed (an assumed figure) to change
both signals between 1.0 ns and 6.0 ns after the rising edge of ``bx_clk`` at
the pins.

Both signals are taken on the falling edge of ``bx_ref``, the crossing clock
behind its DCCA, half a crossing after they change. The marker is taken in an
I/O register. The accept is taken in a fabric register, because its pad also
feeds the ``osc_clk`` accept counter (see the pin and bank plan, "Backplane
inputs"). A third register on the same edge toggles in every crossing and gives
the engine its slot phase.

The engine PLL is fed back from ``engine_clk`` behind the clock's own DCCA, so
its edges at the loads follow ``bx_ref`` at the PLL input whatever the
insertion of the engine clock tree. They fall at 0, 8.33 and 16.67 ns into each
crossing plus the terms below, and the falling-edge registers change between
the second and the third of them. The speed-8 timing database has no figures
for the clock terms.

.. list-table:: Time terms of the backplane inputs
   :header-rows: 1

   * - Term
     - Meaning
     - Source
   * - I
     - delay of ``bx_ref`` from the ``bx_clk`` pin to the clock input of a
       falling-edge register
     - assumed, 0 to 1.0 ns, as T\ :sub:`E`, whose path it shares as far as
       the primary clock network
   * - T\ :sub:`E`
     - delay from the ``bx_clk`` pin to an engine edge at its load:
       ``bx_ref`` to the engine PLL input, the PLL's static phase error and the
       skew of ``engine_clk`` between the feedback tap and the load
     - assumed, 0 to 1.0 ns
   * - t\ :sub:`co`, d
     - clock to output of a falling-edge register, and its route to the
       engine flip-flop that takes it (d\ :sub:`toggle` for the toggle)
     - routed design
   * - d\ :sub:`in`
     - route from the accept's pad to its register, none for the marker's
       I/O register
     - routed design

Capture
    The falling edge reaches the register 12.5 ns + I after the rising edge
    at the pins, give or take 1.25 ns for the duty cycle of ``bx_clk`` (45 to
    55 %, assumed). A change at 6.0 ns meets a set-up time of 0.5 ns with
    4.75 ns + I - d\ :sub:`in` to spare, and the next change, at 26.0 ns at
    the earliest, meets a hold time of 3.0 ns with 9.25 ns - I +
    d\ :sub:`in` to spare (see `External timing budgets`_).

Slot phase
    After every engine reset the engine takes the toggle through two
    flip-flops and sets its slot count at the first change, so that the edge
    that saw the change first is the slot 2 edge. It keeps that count until the
    next reset. The change must reach the first flip-flop between the slot 1
    and the slot 2 edge, with the duty cycle taken off either end:

        -2.92 ns + t\ :sub:`hold` < I + t\ :sub:`co` + d\ :sub:`toggle` -
        T\ :sub:`E` < 2.92 ns - t\ :sub:`setup`

    This is the narrowest bound of the backplane inputs. The toggle's route
    d\ :sub:`toggle` is the part that the routed design decides.

Hand-off
    The engine reads the marker and the accept only at the edge that ends
    slot 2, 25 ns + T\ :sub:`E` after the rising edge at the pins. An engine
    edge that falls in a register's set-up window, such as the slot 2 edge when
    I + t\ :sub:`co` is near 4.17 ns, therefore decides nothing. The reading
    is right when

        -11.25 ns + t\ :sub:`hold` < I + t\ :sub:`co` + d - T\ :sub:`E` <
        11.25 ns - t\ :sub:`setup`,

    that is, for any clock insertion below about 11 ns.

Routed bounds
    With I and T\ :sub:`E` each between 0 and 1.0 ns, I - T\ :sub:`E` lies
    between -1.0 and 1.0 ns. The routed t\ :sub:`co` + d\ :sub:`toggle`
    must then stay below 1.92 ns - t\ :sub:`setup`, and t\ :sub:`co` + d
    of the marker and the accept below 10.25 ns - t\ :sub:`setup`. The lower
    bounds, -1.92 ns + t\ :sub:`hold` and -10.25 ns + t\ :sub:`hold`, hold for
    any positive delay. The accept's route d\ :sub:`in` must stay below
    4.75 ns, its set-up margin with I at its smallest. The crossing script
    checks all three on every routed run.

The crossing that shows the marker is BX 0. The engine aligns at the end of it,
so the next cycle is slot 0 of BX 1, and it checks the marker in every orbit
and realigns when the marker comes in another crossing. An accept that arrives
in crossing *c* is taken at the end of *c* and first seen by the readout in
slot 1 of *c* + 1 (see `Events`_). The first good crossing after an alignment
is BX (2 - D) mod 3564 (see `Readout after a loss`_).

In the simulation models every clock term is zero except the insertion of the
engine clock tree, which ``make top-backplane`` sets from 0 to 8 ns (see `PLL
model in simulation`_), and in two of its runs the delay of the capture
registers, which puts their change 20 ps before or after the slot 2 edge.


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

FIFO pins
~~~~~~~~~

Every FIFO pin has its register in its own I/O cell, on ``usb_clk``. RD#, WR#,
OE# and the data outputs leave output registers on the rising edge. RXF#, TXE#
and the data inputs are captured on the falling edge, because the clock reaches
the I/O cell late through the primary clock tree and a rising-edge capture
would fail the hold time of a chip that changes its outputs 1 ns after
``CLKOUT``. The fabric takes them over on the next rising edge. The data output
enable stays a fabric register, since the top level forms the tristate
controls from it, and ``usb_siwu_n`` is tied high.

A byte moves at a rising edge at which RD# and RXF#, or WR# and TXE#, are both
low, and the bridge learns of it one cycle after that edge. The rules that
follow keep it from taking a byte that it does not want:

* OE# falls one cycle before the first RD# of a command, and the bridge
  strobes RD# only while OE# is low.
* RD# is strobed for a byte only when the current part of the command (the
  command byte, the header, or one data word of a burst) still needs a byte
  beyond the one whose read is in flight. Within a part the bytes move one per
  cycle while RXF# stays low. The last byte of a part is asked for every other
  cycle while RXF# is high.
* No byte of the next command is read before the response of the current one
  has been written.
* OE# rises before a response, the bridge drives the data pins from the next
  cycle on, and it strobes WR# for one cycle at a time, waiting a cycle after
  each strobe to see whether TXE# let the byte through. A response byte
  therefore takes at least two cycles.
* After the last response byte the bridge releases the data pins, and OE#
  falls one cycle later.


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
     - a 1 resets for 73 bridge cycles [0] the engine, [1] to [4] links 0 to
       3, [5] the output link, [6] the readout and MAC (the ``osc_clk`` side);
       [8] pulses ``CONFIG_CLEAR``
   * - 0x000004
     - ``DOMAIN_STATUS``
     - R
     - [0] engine, [1] to [4] links, [5] output link, [6] readout and MAC in
       reset; [8] engine PLL,
       [9] left PLL, [10] right PLL locked; [11] left, [12] right, [13] output
       clocks running
   * - 0x000008 + *n*
     - ``RESET_COUNT`` *n*
     - R
     - rises of domain *n*'s reset (bit order of ``RESET_CONTROL``) from any
       of its sources since configuration, 16 bits, wrapping. The reset held
       from configuration is not counted, so every count reads 0 after
       configuration. The count samples the reset on ``usb_clk``, so a
       reset shorter than one ``usb_clk`` period can be missed.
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
     - output offset, default 23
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
     - CRC misses on link *i*, 16 bits, saturating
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
   * - 0x002000 + 16\ *h* + *l*
     - ``W1``
     - RW
     - network weight w1(*h*, *l*), *h* = 0 to 6, *l* = 0 to 11, 8-bit two's
       complement in [7:0], displaced image only
   * - 0x002000 + 16\ *h* + 12
     - ``B1``
     - RW
     - network bias b1(*h*), 16-bit two's complement in [15:0], displaced
       image only
   * - 0x002080 + 8\ *k* + *h*
     - ``W2``
     - RW
     - network weight w2(*k*, *h*), *k* = 0 (pT) or 1 (impact parameter),
       8-bit two's complement in [7:0], displaced image only
   * - 0x002080 + 8\ *k* + 7
     - ``B2``
     - RW
     - network bias b2(*k*), 16-bit two's complement in [15:0], displaced
       image only
   * - 0x100000 + 16384\ *t* + 1024\ *l* + *a*
     - ``PATTERN``
     - RW
     - pattern RAM of triplet *t*, layer *l*, address *a*, 18 bits

An address that decodes to no register, or to a triplet beyond ``TRIPLETS``,
returns status 0x02, and so does every address from 0x002000 to 0x0020FF in
the prompt image, a write to a read-only register, a read of
``RESET_CONTROL``, a value with bits set above its field, ``EYE_STEP`` outside
1 to 127, ``EYE_DWELL`` of 0, and a D or L that breaks D + E + 1 <= L.
``BUS_ERRORS`` counts every access that ends with a status other than 0x00.
Table read-back returns the entry in the low bits (18 for a pattern word, 8
for a mean, 5 for a priority entry, 8 for a pT code, 8 or 16 for a network
weight or bias) with zeros above. ``CONFIG_CLEAR`` returns D, L, ``LINK_MASK``, the eye-scan
settings, the priority list and the pT code table to their defaults and sets
the network weights and biases to zero. Tables in block and distributed RAM
are cleared by writing zeros.

The engine shell registers every request from the bus crossing before it
decodes it, and raises its answer to an access of its own registers at the
fourth clock edge after the edge that takes the request. The cycle after the
edge that takes the request decodes the address and checks the value, and a
write lands at the edge that raises the answer, so a write has taken effect
when it is answered. The eye-scan settings reach the links from a register of
their own one cycle after the answer. A pT code read-back takes its own
two-stage multiplexer and does not wait for slot 2.

The engine's register bus is distributed like the hit fan-out, so that no
decode reads one copy of the address from across the die. Every group of loads
takes its own register copy of the held request, kept apart in synthesis, and
decodes its range in its own region. The copies and the cycles they add are
listed below, counted from the edge at which the engine shell takes the
request.

.. list-table:: Register copies of the engine bus
   :header-rows: 1

   * - Copy
     - Loads
     - Request reaches the unit
     - Answer reaches the shell
   * - shell request
     - the engine shell's own registers
     - at that edge
     - fourth edge
   * - lane select, one per link, and link select
     - the lane status multiplexers
     - at that edge
     - with the shell's registers
   * - engine access
     - access state, triplet fan-out, priority list read-back
     - second edge after it
     - one cycle after the engine raises ``tbl_ack``
   * - pT code and priority tables
     - write selects, pT code read-back
     - second edge after it
     - as the engine access
   * - network
     - ``otf_network`` register decode
     - third edge after it
     - the engine answers one cycle after the network
   * - extension port, then one copy beside each unit
     - playback, the readout's engine port
     - second edge after it
     - one cycle after the unit answers

A table write that the access state sends to a triplet travels with the hit
fan-out and carries the slot number of the crossing it travels with, so it
reaches the triplet when the slot at the triplet's own ports is 2, whatever the
number of hops. The network applies a write at a crossing boundary, and the
playback memory is read back in slot 0 at its own ports and written at the
edge that ends slot 2. No answer time of the bus is relaxed by a timing
exception.

.. list-table:: Readout registers (``osc_clk``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000300
     - ``ACCEPT_COUNT``
     - R
     - [23:0] level-1 accepts counted since configuration, modulo 2^24
   * - 0x000301
     - ``EVENTS_SENT``
     - R
     - event frames (116 bytes) whose descriptor the MAC has popped
   * - 0x000302
     - ``GAP_RECORDS_SENT``
     - R
     - gap record frames (16 bytes) whose descriptor the MAC has popped
   * - 0x000303
     - ``NOT_SERVED``
     - R
     - [15:0] accepts not served in the current or latest loss, saturating,
       [16] counting (``loss_pending`` high and no close taken)
   * - 0x000304
     - ``NOT_SERVED_TOTAL``
     - R
     - accepts counted as not served since the last clear
   * - 0x000305
     - ``FIFO_LEVEL``
     - R
     - [10:0] committed words not yet popped, [26:16] the highest of these
       since the last clear
   * - 0x000306
     - ``READOUT_STATUS``
     - R
     - [0] ``loss_pending``, [1] close taken, [2] discarding frames after a
       readout domain reset, [3] ``frame_ready``

.. list-table:: Gigabit MAC registers (``osc_clk``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000320
     - ``MAC_SOURCE_HIGH``
     - RW
     - [15:0] bytes 0 and 1 of the source MAC, default 0x0200
   * - 0x000321
     - ``MAC_SOURCE_LOW``
     - RW
     - bytes 2 to 5 of the source MAC, default 0x00000001
   * - 0x000322
     - ``MAC_DESTINATION_HIGH``
     - RW
     - [15:0] bytes 0 and 1 of the destination MAC, default 0xFFFF
   * - 0x000323
     - ``MAC_DESTINATION_LOW``
     - RW
     - bytes 2 to 5 of the destination MAC, default 0xFFFFFFFF
   * - 0x000324
     - ``IP_SOURCE``
     - RW
     - source IPv4 address, default 0xC0A8010A (192.168.1.10)
   * - 0x000325
     - ``IP_DESTINATION``
     - RW
     - destination IPv4 address, default 0xC0A80101 (192.168.1.1)
   * - 0x000326
     - ``UDP_PORTS``
     - RW
     - [31:16] source port, default 50000, [15:0] destination port, default
       50001
   * - 0x000327
     - ``FRAMES_SENT``
     - R
     - frames sent since the MAC's reset, 32 bits, wrapping
   * - 0x000328
     - ``MDIO_CONTROL``
     - RW
     - [31] start a frame (reads 0), [26] read (1) or write (0), [25:21] PHY
       address, [20:16] register address, [15:0] write data
   * - 0x000329
     - ``MDIO_STATUS``
     - R
     - [16] busy, [15:0] data of the last read
   * - 0x00032A
     - ``PHY_RESET``
     - RW
     - write [0] = 1 to hold the PHY in reset for another 10 ms, reads [0] = 1
       while ``phy_reset_n`` is low

The MAC registers a request, decodes it in the next cycle and raises its answer
at the following edge, two cycles after ``reg_req``. A write lands with the
answer. Status 0x02 comes back, and nothing changes, for 0x00032B to 0x00033F,
a write to ``FRAMES_SENT`` or ``MDIO_STATUS``, bits set in [31:16] of the two
``_HIGH`` registers, in [30:27] of ``MDIO_CONTROL`` or in [31:1] of
``PHY_RESET``, and a start while an MDIO frame runs. The settings at 0x000320
to 0x000326 and ``MDIO_CONTROL`` have no reset. ``CONFIG_CLEAR`` returns the
former to their defaults and clears ``MDIO_CONTROL``. The MAC's reset clears
``FRAMES_SENT`` and stops an MDIO frame.

.. list-table:: Clock-loss monitor registers (``osc_clk``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000340
     - ``MONITOR_STATUS``
     - R
     - [2:0] state (see `Clock loss`_), [3] ``loss_pending``, [4]
       ``record_ready``, [5] crossing clock steady, [6] crossing clock lost,
       [7] engine released since configuration, [10:8] engine, left and right
       PLL locked, [14:12] the same PLLs holding lock for ``LOCK_HOLD``,
       [19:16] links aligned, [20] ``gap_written``, [21] a gap record is owed,
       [24] the last loss was registered on a PLL lock drop, [25] the crossing
       clock stopped during the last loss
   * - 0x000341
     - ``LOSS_COUNT``
     - R
     - counted losses, 16 bits, saturating
   * - 0x000342
     - ``LOSS_DURATION``
     - R
     - ``loss_duration``
   * - 0x000343
     - ``LOSS_TIME``
     - R
     - ``MONITOR_TIME`` at the last counted loss
   * - 0x000344
     - ``PLL_RESETS``
     - R
     - resets for overdue lock of the [7:0] engine, [15:8] left and [23:16]
       right PLL, 8 bits each, saturating
   * - 0x000345
     - ``RECOVERY_MASK``
     - R
     - [3:0] ``recovery_mask``
   * - 0x000346
     - ``LINK_TIMEOUTS``
     - R
     - releases of the engine with a link missing, 16 bits, saturating
   * - 0x000347
     - ``MONITOR_TIME``
     - R
     - ``osc_clk`` cycles since power-up, modulo 2^32

The monitor raises its answer at the edge that takes the request, one
``osc_clk`` cycle after ``reg_req``. A write, and a read of 0x000348 to
0x00035F, end with status 0x02. The counters are cleared only at power-up, and
``CONFIG_CLEAR`` leaves them as they are.

.. list-table:: Readout registers (``engine_clk``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000400
     - ``BUILDER_STATUS``
     - R
     - [11:0] G, [12] a run is on, [13] count closed, [14] ``gap_written``,
       [15] ``loss_pending`` as the engine sees it, [16] flag [1] owed, [17]
       flag [0] owed, [20:18] accepts queued, [21] an event or a gap record
       is being built
   * - 0x000401
     - ``EVENTS_WRITTEN``
     - R
     - events committed to the FIFO
   * - 0x000402
     - ``EVENTS_DROPPED``
     - R
     - accepts dropped
   * - 0x000403
     - ``ACCEPTS_UNSERVED``
     - R
     - accepts seen by the engine whose crossing precedes G
   * - 0x000404
     - ``GAP_RECORDS_WRITTEN``
     - R
     - [15:0] gap records committed to the FIFO
   * - 0x000405
     - ``READOUT_CROSSINGS``
     - R
     - [11:0] last good crossing, [27:16] newest crossing taken
   * - 0x000406
     - ``LAST_EVENT``
     - R
     - [23:0] event number of the last event committed
   * - 0x000407
     - ``AGE_MAX``
     - R
     - [15:0] the largest distance from *b* to the newest crossing taken that
       an event start has tested since the last clear

Both readout ports register a request, form the answer in the next cycle and
raise it at the edge after that, two cycles after ``reg_req``. A write, and a
read of 0x000307 to 0x00031F or 0x000408 to 0x00041F, end with status 0x02.
The readout has no settings. Its counters have no reset and wrap at their
width, ``NOT_SERVED`` and ``AGE_MAX`` saturate, and neither domain reset clears
them. ``CONFIG_CLEAR`` sets all of them to zero except ``ACCEPT_COUNT``, which
numbers the events, and ``NOT_SERVED``, which belongs to the record in
progress.


Playback
--------

Playback replaces the link data at the engine input with up to 512 stored
crossings, so that the engine and the readout can run without links. The
memory holds 12 words of 32 bits per crossing, word *w* carrying stub 2\ *w*
in bits 15:0 and stub 2\ *w* + 1 in bits 31:16, where stub 2\ *l* + *s* is
stub *s* of layer *l*. It is zero after configuration and is loaded over the
bus, and no reset clears it. ``CONFIG_CLEAR`` returns the settings below to
their defaults and leaves the memory as it is.

When ``PLAY_CONTROL`` [0] is set, playback starts at the next read of BX 0
and from then on replaces every crossing of every orbit. The bit is sampled
at the edge that ends slot 2 of the crossing that reads crossing 0 (see the
interface document, "Where requests meet"). Crossing *b* of the
orbit gets entry *b* when *b* < ``PLAY_LENGTH`` and no stubs otherwise. The
stored words take the place of the checked link data four cycles after the
link buffer read, so the engine schedule and the latency are the same as with
links. Clearing the bit ends playback at the next read of BX 0. An engine
reset stops playback, which restarts at the first read of BX 0 after the
engine has aligned again.

The accept generator raises the level-1 accept inside the device for one
whole crossing, from slot 0, at every crossing *c* at which the crossing count
since the start of the generator, modulo ``ACCEPT_PERIOD``, equals one of the
four offsets enabled by ``ACCEPT_SELECT``. The generator
starts on a sample of ``PLAY_CONTROL`` [1] at the edge that ends slot 0 of
BX 3563, so a write that has landed by the end of slot 2 of BX 3562 starts it
at the next BX 0, and one that lands later in BX 3563 starts it an orbit
later. The crossing count is 0 at that BX 0, so with the default offsets the
first accept falls on it. A write lands at the edge at which the playback
unit answers it, two edges before the engine shell's answer. Its accept is combined with the
backplane accept before both the engine's sampler and the accept counter, so
the readout treats it like any other. The defaults give accepts at crossings
0, 3, 120 and 123 of every 240, the limit of the trigger rules.

.. list-table:: Playback registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000420
     - ``PLAY_CONTROL``
     - RW
     - [0] playback enable, [1] accept generator enable, default 0
   * - 0x000421
     - ``PLAY_LENGTH``
     - RW
     - crossings played, 1 to 512, default 512
   * - 0x000422
     - ``ACCEPT_PERIOD``
     - RW
     - generator period in crossings, 3 to 256, default 240
   * - 0x000423
     - ``ACCEPT_OFFSETS``
     - RW
     - four 8-bit offsets, offset *k* in bits [8\ *k* + 7 : 8\ *k*], default
       0, 3, 120, 123
   * - 0x000424
     - ``ACCEPT_SELECT``
     - RW
     - [3:0] offsets in use, default 0xF
   * - 0x000425
     - ``PLAY_STATUS``
     - R
     - [0] playing, [31:16] accepts generated since the engine reset
   * - 0x200000 + 16\ *c* + *w*
     - ``PLAY_MEMORY``
     - RW
     - word *w* (0 to 11) of crossing *c* (0 to 511); a read waits for slot 0,
       a write for slot 1

Each block RAM of the memory reads the address of a played crossing at the
edge that ends slot 0 and a read-back address at the edge that ends slot 1. A
write waits for slot 1 and lands at the edge that ends slot 2, one edge before
the engine shell answers it, so no write meets a read whose word is used. A
read-back takes its word from the stub register behind the RAMs in the next
slot 0, when the engine does not take the stubs, because a block RAM's output
leaves it 4.3 ns after the clock (nextpnr's figure), too late to cross the die
through the word select in one cycle. The RAMs are built without
logic for a read and a write of one address at one edge (``no_rw_check``):
that logic and the unpacked array of output words that brought it in formed a
path of eight LUTs from the slot count to the RAM outputs. A simulation
assertion in ``otf_playback`` fails if a write lands with a used read.

The playback registers and memory are reached through the engine shell, which
forwards the range 0x000400 to 0x00047F and 0x200000 to 0x2FFFFF to the
engine-domain units and answers with status 0x02 if a unit does not answer
within 31 cycles.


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

Level-1 accept and MAC
~~~~~~~~~~~~~~~~~~~~~~

Every input and output pin has a user in both images. The level-1 accept is
captured in a fabric register on the falling edge of the buffered crossing
clock and handed to the engine's accept sampler, and its pad also feeds the
``osc_clk`` accept counter (see `Accept counting`_). The MAC sends the events
of the readout FIFO on RGMII (see `Gigabit MAC`_).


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
   * - ``otf.classifier.Config(triplets, image=0)``
     - tables: ``pattern[t, l, a]`` (uint32, 18-bit words), ``mean[t, l, r]``
       (int), ``priority[e]`` (5-bit entries), ``pt_code[c]``, and
       ``network``, which is None in the prompt image and all-zero weights in
       the displaced image (``image=1``)
   * - ``otf.network.Network``
     - weights ``w1[h, l]``, ``b1[h]``, ``w2[k, h]``, ``b2[k]`` (int)
   * - ``otf.network.features(stubs, phi_ref, mask)``
     - the twelve inputs x of one candidate
   * - ``otf.network.evaluate(network, x)``
     - ``x``, ``a``, ``g``, ``y``, ``pt_mag`` and ``ip`` of one candidate
   * - ``otf.classifier.classify(config, stubs)``
     - ``stubs`` is a (12, 2) array of stub words; returns a ``Result`` with
       ``words`` (three candidate words), ``refs`` (reference hits),
       ``candidates`` (before ghost busting, each with ``cls``, ``fired``,
       ``sum``, ``ref``, ``mask``, ``phi``), ``kept`` and, in the displaced
       image, ``network`` (the evaluation of each output candidate)
   * - ``otf.classifier.classify_many(config, stubs)``
     - the same for an (N, 12, 2) array, returning an (N, 3) array of words
   * - ``otf.synth``
     - synthetic prompt and displaced muons
   * - ``otf.fit``
     - fit of pattern tables, means and pT codes of both images
   * - ``otf.tables``
     - reader and writer of the table file, weights included
   * - ``otf.stimulus``
     - writer of testbench stimulus and expected results


Readout
-------

The readout ``otf_readout`` keeps the last 512 crossings in a latency buffer,
builds an event for every level-1 accept that it serves, and hands whole
frames to the MAC through a FIFO. Its engine side, the event builder, runs on
``engine_clk`` with the engine reset. Its oscillator side, which counts the
accepts and reads the FIFO, runs on ``osc_clk`` with the readout domain reset,
and the clock-loss monitor never resets it.

Latency buffer
~~~~~~~~~~~~~~

The buffer has 512 entries of 14 DP16KD in 512 x 36. Eleven blocks hold the 384
stub bits and the link mask of the crossing tap, three hold the 96 bits of the
result tap. An entry is addressed by a count of the crossings taken, modulo
512, because crossing numbers wrap at 3564, which is not a multiple of 512.
The crossing tap is written two cycles after ``crossing_valid``. A result is
written at the entry of its own crossing, found by counting back (newest
crossing taken - ``result_bx``) mod 3564 entries from the newest crossing
taken, so the engine depth does not enter the addressing.

A run is a sequence of crossings taken in which each crossing number is one
more, modulo 3564, than the one before. The first good crossing G is the first
crossing of the current run. A run starts with the first crossing taken after
an engine reset or alignment, and also with any crossing that does not follow
the one before, as after a realignment or a change of D. A result whose
crossing does not lie in the current run is not written.

Events
~~~~~~

The level-1 accept of crossing *c* is taken on the falling edge of
``bx_ref`` and handed to ``engine_clk`` at the end of *c*, together with the
accept generator's own (see `Backplane signals`_). The cycle that first shows
it high in the event builder is slot 1 of crossing *c* + 1, and the accepted
crossing is *b* = (*c* - 500) mod 3564, since an accept arrives 500 crossings
after its crossing (an assumed figure, 12.5 µs). The engine ignores an accept
while it is in reset or not aligned.

An accept is served when *b* lies in the current run, at or after G. An accept
whose crossing precedes G gets no event and is counted in
``ACCEPTS_UNSERVED``. Served accepts wait in a queue of four and are built in
order. An event copies crossing *b* in full and the candidates of the window
crossings *b* - 2 to *b* + 2 into the FIFO, which the MAC sends as one UDP
frame. Window crossings *b* - 2 and *b* - 1 that precede G are sent as zero
candidates, and the event then carries flag [2].

.. list-table:: Event payload
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 7
     - header, the fields below from bit 63 down
   * - 8 to 55
     - the 24 stubs of crossing *b* as the engine took them, stub 2\ *l* +
       *s* (layer *l*, stub *s*) in bytes 8 + 2(2\ *l* + *s*) and 9 +
       2(2\ *l* + *s*), most significant byte first; an absent stub of a good
       link keeps its bits, and outside playback the six stubs of a link that
       failed its check or was masked are zero words
   * - 56 to 67
     - candidates 0, 1 and 2 of crossing *b*, 4 bytes each, most significant
       byte first
   * - 68 to 115
     - candidates 0 to 2 of each window crossing in the order *b* - 2, *b* -
       1, *b* + 1, *b* + 2

.. list-table:: Event header, byte 0 holding bits 63:56
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - event number
     - value of ``ACCEPT_COUNT`` once it has counted this accept
   * - 39:28
     - BX
     - *b*
   * - 27:20
     - flags
     - [0] a gap record was written since the event before, [1] accepts were
       dropped since the header before was formed, [2] *b* - 2 or *b* - 1
       precedes G and is sent as zero candidates, [7:3] zero
   * - 19:16
     - link mask
     - ``crossing_mask`` of crossing *b*
   * - 15:12
     - window size
     - 4, the number of window crossings
   * - 11:0
     - zero
     -

An accept is dropped, counted in ``EVENTS_DROPPED`` and flagged when the queue
holds four accepts already, when the FIFO has fewer than 30 free words as its
event starts, or when its crossing lies more than 511 crossings behind the
newest crossing taken as its event starts, so that its entry may be
overwritten. Flag [1] is set in the first event whose header is formed after
the drop.

An engine reset, such as the one of a clock loss, keeps the accepts that wait
in the queue and the accept whose event it cuts off, if their event numbers
have been taken. After the release the builder writes their events first, in
accept order, with the age and room tests above. A kept event is judged
against the run in which its accept was queued, so its zero window crossings
and flag [2] are those of that run. An accept of crossing *b* arrives 500
crossings after *b*, so its window crossings were stored long before the
reset, and the new run overwrites none of their entries before these events
are written unless the engine aligns within a few crossings of its
release, in which case the age test drops them.

The event number of an accept is taken from the accept count at the eighth
``engine_clk`` edge after the edge that samples the accept (see `Accept
counting`_), and enters its conversion at the ninth. An accept is kept only if
both edges come before the reset takes effect, that is, if the engine clock
makes at least ten edges from its sample to the reset, about three crossings.
The reset drops a later accept, which has no number yet, together with any
accept still between its sample and the queue. Such an accept is counted in
``EVENTS_DROPPED`` and flagged in the first event formed after the reset. It is
not kept, because after a clock loss the count has moved on by the accepts of
the outage, so a number taken later would be wrong. Every accept that the
engine sees therefore ends as exactly one of ``EVENTS_WRITTEN``,
``EVENTS_DROPPED`` and ``ACCEPTS_UNSERVED``.

Gap record
~~~~~~~~~~

The gap record is a frame of its own with a payload of 16 bytes. The builder
writes it once per run. It raises the close of the count of accepts not served
at the edge that starts slot 2 of BX G + 499 (see `Accept counting`_), and it
starts the record in the seventh cycle after that edge if it sees
``loss_pending`` high and its own ``gap_written`` low. Events of the run wait
for the record, so it goes ahead of all of them, and the first event after it
carries flag [0]. ``gap_written`` is a register that rises when the record is
committed and falls when the builder sees ``loss_pending`` low. This is the
four-phase handshake of `Clock loss`_.

.. list-table:: Gap record payload
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1
     - last good crossing in bits 11:0, the last crossing taken before the
       latest engine reset
   * - 2 to 5
     - ``loss_duration``
   * - 6 to 7
     - G in bits 11:0
   * - 8 to 9
     - ``NOT_SERVED``, the accepts not served
   * - 10
     - ``recovery_mask`` in bits 3:0
   * - 11 to 15
     - zero

Multi-byte fields go most significant byte first, and unused high bits are
zero.

FIFO
~~~~

The FIFO holds 1024 words of 32 bits in two DP16KD. Every frame in it is a
descriptor word (payload length in bytes in [15:0], 116 for an event and 16
for a gap record) followed by the payload words, byte 0 of the payload in bits
31:24 of the first. The builder writes a frame beyond the last committed one
and commits it one cycle after its last word, so an engine reset leaves the
write side at the last whole frame. The committed write pointer reaches the
read side as a Gray count that moves one word per ``engine_clk`` cycle, and
only over committed words.

.. list-table:: FIFO read port (``osc_clk``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``frame_ready``
     - out
     - the word at the read pointer is the descriptor of a frame whose words
       are all committed, and low while a frame is being read
   * - ``frame_word``
     - out
     - the word at the read pointer, the next word in the cycle after a pop
   * - ``frame_read``
     - in
     - pop one word while ``frame_ready`` is high or a frame is being read,
       ignored at any other time

A readout domain reset discards every frame committed before the reset ends.
The read side has no reset of its own, so the discard runs on after the
release up to the first frame boundary at or beyond the last word that the
read side saw committed, and ``frame_ready`` stays low until then. An engine
reset does not touch the read side.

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

Three events take 90 words of the FIFO, far below its 1024, so the FIFO always
has room for a whole event at the rule limit. The rest of this section shows
that the latency buffer does too.

The builder takes 35 ``engine_clk`` cycles per event: one to see a waiting
accept, one to decide, 30 to write the words, two for the block RAM latency
and one to commit. An accept seen in cycle *S* (slot 1 of crossing *c* + 1) is
queued at the end of *S* + 3, so an idle builder tests it in *S* + 4. The test
requires the newest crossing taken to be at most *b* + 511. The stubs of *b* are
read two cycles after the test. Crossing *b* + 512, which overwrites the entry
of *b*, is taken at least two cycles after the test and written a cycle after
that, so the read comes first. The candidates of *b*, *b* - 2, *b* - 1, *b* + 1
and *b* + 2 are read 2, 5, 8, 11 and 14 cycles after the test. Their entries
are overwritten only by results of crossings taken after *b* + 509, and a result
arrives at least 32 cycles after its crossing is taken (the prompt engine's
depth of 31 cycles and one boundary register). The candidate reads are
therefore safe as long as the engine takes at least 18 cycles.

In cycle *S* the newest crossing taken is *c* - D - 1, that is *b* + 499 - D,
and one more is taken every three cycles. The rules allow two accepts 3
crossings apart but no third within 25. The second of such a pair is seen 9
cycles after the first and tested 30 cycles after it is seen, when the newest
crossing taken is *b* + 509 - D. D is at least 4, so this is *b* + 505 at most,
six crossings inside the limit. The first accept after a clock loss waits
for the gap record, which delays the second of a pair by 7 more cycles. Its
test then finds at most *b* + 512 - D, *b* + 508 at most. A third accept comes
at least 75 cycles after the first and finds the builder idle, or waiting at
most 3 cycles after a clock loss. No entry is therefore overwritten before the
last accept that uses it has copied it.

Accept counting
~~~~~~~~~~~~~~~

The level-1 accept is synchronized to ``osc_clk`` by two flops and its rising
edges are counted there at all times, because that clock never stops with the
crossing clock. A 25 ns pulse gives at least three samples at 125 MHz. The
count ``ACCEPT_COUNT`` has 24 bits, starts at 0 at configuration and is never
cleared, so event numbers run on across every reset. The engine takes the
accept from its falling-edge register to find its crossing (see `Backplane
signals`_).

The count reaches the engine as a Gray code through two flops. The engine
takes it at the edge that starts slot 0 of crossing *c* + 3, 75 ns +
T\ :sub:`E` after the start of crossing *c* at the pins. With the accept at
the pin 1.0 to 6.0 ns into crossing *c* and d\ :sub:`l1a` from the pin to the
first ``osc_clk`` flop, that flop takes it at the first ``osc_clk`` edge after
its arrival, or at the next one after a metastable sample. The count and its
Gray register change two edges later, by 30 ns + d\ :sub:`l1a`. The value that
the engine takes at 75 ns + T\ :sub:`E` entered its first flop at 58.33 ns +
T\ :sub:`E`, which leaves 28.3 ns + T\ :sub:`E` - d\ :sub:`l1a` for the path
of the Gray count. The next accept cannot change the count before 67 ns + d\ :sub:`l1a`
even two crossings later, and the rules keep it three crossings away.

Accepts not served
~~~~~~~~~~~~~~~~~~

``NOT_SERVED`` counts the accepts whose rising edge the ``osc_clk`` side
counts while ``loss_pending`` is high and before the close from the engine. It
starts from 0 when ``loss_pending`` rises. These are the accepts whose crossing
precedes G and that got no event: accepts that arrived while the engine was in
reset or not aligned, and accepts of crossings before G that came after the
engine aligned. An accept that comes after the engine has stopped taking
accepts and before ``loss_pending`` rises is counted only in
``ACCEPT_COUNT``. The loss detection of `Clock loss`_ keeps that interval
below about 290 ns, in which the rules allow at most two accepts.

The engine closes the count at the edge that starts slot 2 of BX G + 499,
16.67 ns + T\ :sub:`E` after the ``bx_clk`` edge of that crossing at the pins.
T\ :sub:`E` is the delay of ``bx_ref`` from the pin to the engine PLL input,
the PLL's static phase error and the skew of ``engine_clk`` between its
feedback tap and the flop that launches the close (see `Backplane signals`_).
The engine clock tree's own insertion does not enter, because the PLL is fed
back through it. Accepts of crossing G + 499 change at the pin by 6.0 ns and
must be counted. Those of G + 500 change no earlier than 26.0 ns and must not
be. The close and the accept each reach their first ``osc_clk`` flop and are
taken at the first edge after arrival or the next one, so the order is certain
when they arrive at least 8 ns apart. With d\ :sub:`close` from the engine
edge to the first flop of the close and d\ :sub:`l1a` from the pin to the first
flop of the accept,

    16.67 + T\ :sub:`E` + d\ :sub:`close` - (6.0 + d\ :sub:`l1a`) >= 8 and
    (26.0 + d\ :sub:`l1a`) - (16.67 + T\ :sub:`E` + d\ :sub:`close`) >= 8,

that is -2.67 ns - T\ :sub:`E` <= d\ :sub:`close` - d\ :sub:`l1a` <=
1.33 ns - T\ :sub:`E`, less the aperture of the flops and the skew of
``osc_clk`` between them. With T\ :sub:`E` between 0 and 1.0 ns (assumed, see
`Backplane signals`_), the routed design must meet -2.67 ns <= d\ :sub:`close` -
d\ :sub:`l1a` <= 0.33 ns. An accept counted here has a crossing before G,
and one not counted belongs to G or later, which the engine serves, so no
accept is counted both here and as an event.

The close level may still be high from the run before a loss while the engine
clock is stopped. The ``osc_clk`` side therefore takes a close only after it
has seen the close low since ``loss_pending`` rose. A loss that joins an owed
record keeps ``loss_pending`` high and adds to the same count. Such a loss can
come after the close of its run has been taken, before the gap record is
committed, and then the engine clock stops with the close still high. The
monitor therefore raises ``loss_joined`` for one cycle at a joining loss, and
the ``osc_clk`` side forgets the close it has taken and counts on until it has
seen the close low and then high again, which is the close of the next run.

The count is final 16 ns + d\ :sub:`close` after the engine launches the
close, since a counted accept is taken at least one edge before the close and
is added two edges later. The record takes the count through two flops, and
the first of them samples it 75 ns after the launch.

Ports
~~~~~

.. list-table:: ``otf_readout``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``engine_clk``, ``engine_rst``
     - in
     - 1, 1
     - engine clock, synchronous engine reset
   * - ``slot``, ``bx``, ``aligned``
     - in
     - 2, 12, 1
     - the engine shell's slot and BX counters and its alignment flag, of the
       same cycle and not delayed
   * - ``crossing_valid``
     - in
     - 1
     - crossing tap, one cycle in slot 0 for every crossing that the engine
       takes
   * - ``crossing_bx``, ``crossing_stubs``, ``crossing_mask``
     - in
     - 12, 384, 4
     - its crossing number, stub *s* of layer *l* at [(2\ *l* + *s*) x 16 +: 16],
       and the links treated as empty for it
   * - ``result_valid``
     - in
     - 1
     - result tap, one cycle, at most once per crossing, at least 18 cycles and
       at most 480 crossings after the crossing tap
   * - ``result_bx``, ``result_words``
     - in
     - 12, 96
     - its crossing number and candidates 2, 1, 0 from high to low bits
   * - ``l1a``
     - in
     - 1
     - level-1 accept from its input buffer, asynchronous to both clocks in
       simulation
   * - ``gap_written``
     - out
     - 1
     - ``engine_clk`` register, the four-phase answer to ``loss_pending``
   * - ``engine_reg_req``, ``engine_reg_we``, ``engine_reg_addr``, ``engine_reg_wdata``
     - in
     - 1, 1, 24, 32
     - register slave port on ``engine_clk``, range 0x000400 to 0x00041F
   * - ``engine_reg_ack``, ``engine_reg_err``, ``engine_reg_rdata``
     - out
     - 1, 1, 32
     - its answer
   * - ``engine_config_clear``
     - in
     - 1
     - one-cycle ``CONFIG_CLEAR`` pulse on ``engine_clk``
   * - ``osc_clk``, ``osc_rst``
     - in
     - 1, 1
     - oscillator clock, synchronous readout domain reset
   * - ``loss_pending``, ``loss_joined``, ``loss_duration``, ``recovery_mask``
     - in
     - 1, 1, 32, 4
     - from the monitor on ``osc_clk``, duration and mask stable while
       ``loss_pending`` is high
   * - ``frame_ready``, ``frame_word``
     - out
     - 1, 32
     - FIFO read port on ``osc_clk``
   * - ``frame_read``
     - in
     - 1
     - its pop
   * - ``osc_reg_req``, ``osc_reg_we``, ``osc_reg_addr``, ``osc_reg_wdata``
     - in
     - 1, 1, 24, 32
     - register slave port on ``osc_clk``, range 0x000300 to 0x00031F
   * - ``osc_reg_ack``, ``osc_reg_err``, ``osc_reg_rdata``
     - out
     - 1, 1, 32
     - its answer
   * - ``osc_config_clear``
     - in
     - 1
     - one-cycle ``CONFIG_CLEAR`` pulse on ``osc_clk``

Both register ports answer two cycles after the request and never while their
domain is in reset. The registers are in `Register map`_.


Gigabit MAC
-----------

The MAC ``otf_mac`` sends every frame of the readout FIFO as one Ethernet II
frame that carries an IPv4 packet with one UDP datagram, over RGMII at 1 Gb/s.
It has no receive path. It runs on ``osc_clk``, one byte per cycle, and is
reset with the ``osc_clk`` side of the readout (a synchronous reset). It also
holds the MDIO master ``otf_mdio`` and the PHY reset.

Frame
~~~~~

L is the length in the frame's descriptor, in bytes. The table gives the frame
in the order in which it is sent. Fields of more than one byte go most
significant byte first, except the FCS.

.. list-table:: Frame on the wire
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 6
     - preamble
     - 0x55
   * - 7
     - start of frame delimiter
     - 0xD5
   * - 8 to 13
     - destination MAC
     - ``MAC_DESTINATION_HIGH`` [15:0], then ``MAC_DESTINATION_LOW``
   * - 14 to 19
     - source MAC
     - ``MAC_SOURCE_HIGH`` [15:0], then ``MAC_SOURCE_LOW``
   * - 20 to 21
     - EtherType
     - 0x0800
   * - 22
     - IPv4 version and header length
     - 0x45
   * - 23
     - DSCP and ECN
     - 0x00
   * - 24 to 25
     - total length
     - 28 + L
   * - 26 to 27
     - identification
     - frames sent since the MAC's reset, modulo 2^16
   * - 28 to 29
     - flags and fragment offset
     - 0x4000 (don't fragment)
   * - 30
     - time to live
     - 64
   * - 31
     - protocol
     - 17 (UDP)
   * - 32 to 33
     - header checksum
     - ones' complement of the ones' complement sum of the ten 16-bit words of
       bytes 22 to 41, taken with this field zero
   * - 34 to 37
     - source IP
     - ``IP_SOURCE``
   * - 38 to 41
     - destination IP
     - ``IP_DESTINATION``
   * - 42 to 43
     - UDP source port
     - ``UDP_PORTS`` [31:16]
   * - 44 to 45
     - UDP destination port
     - ``UDP_PORTS`` [15:0]
   * - 46 to 47
     - UDP length
     - 8 + L
   * - 48 to 49
     - UDP checksum
     - 0x0000, not computed
   * - 50 to 49 + L
     - payload
     - the payload bytes of the FIFO frame in order, byte 0 from bits 31:24 of
       the first payload word
   * - next 18 - L
     - padding, only when L < 18
     - 0x00
   * - last 4
     - FCS
     - Ethernet CRC-32 of byte 8 to the last byte of padding (the value of
       ``zlib.crc32`` over them), least significant byte first

The IPv4 and UDP lengths leave the padding out. An event (L = 116) takes 170
bytes and a gap record (L = 16, two bytes of padding) 72 bytes, preamble and
FCS included. L must be a multiple of 4 and at most 1472, so that the frame
stays within the Ethernet limit. The identification counts every frame, gap
records too, and the first frame after a reset carries 0. ``FRAMES_SENT`` holds
the same count in 32 bits.

The MAC copies the addresses and ports when it takes a frame's descriptor, so a
register write never changes a frame that is under way and takes effect from
the next frame.

Pacing
~~~~~~

The MAC takes the next frame when ``frame_ready`` is high and at least 12 idle
cycles have passed since the last FCS byte. Frames that wait in the FIFO
therefore leave with exactly 12 idle bytes between them, and an event uses 182
cycles (1.456 µs) of the wire, as the sizing above assumes. After a reset, too,
at least 12 idle cycles come before the first preamble.

On the FIFO port the MAC pops the descriptor in the cycle in which it takes the
frame, and each payload word in the cycle in which it sends the word's first
byte, so a payload word is popped every fourth cycle. ``frame_word`` must show
the next word within four cycles of a pop. After the last pop of a frame the
MAC looks at ``frame_ready`` again no earlier than 18 cycles later.

RGMII transmit
~~~~~~~~~~~~~~

Each of the six outputs leaves an ODDRX1F on ``osc_clk``, so all of them
change on the same edges. ``rgmii_txc`` is the ODDRX1F with D0 = 1 and D1 = 0,
high while ``osc_clk`` is high.

.. list-table:: One byte *b* per ``rgmii_txc`` cycle
   :header-rows: 1

   * - Output
     - While ``rgmii_txc`` is high
     - While ``rgmii_txc`` is low
   * - ``rgmii_txd``
     - *b*\ [3:0]
     - *b*\ [7:4]
   * - ``rgmii_tx_ctl``
     - TX_EN
     - TX_EN xor TX_ER (TX_ER is never set)
   * - between frames
     - ``rgmii_tx_ctl`` low, ``rgmii_txd`` 0
     - ``rgmii_tx_ctl`` low, ``rgmii_txd`` 0

The clock and the data leave edge-aligned. The PHY must delay ``rgmii_txc`` by
about 2 ns (RGMII-ID), so a receiver model delays the clock by 2 ns and samples
``rgmii_txd`` and ``rgmii_tx_ctl`` on both of its edges, the low nibble on the
rising edge. ``rgmii_txc`` runs at all times, in reset too.

A reset cuts a frame that is under way. ``rgmii_tx_ctl`` goes low within two
cycles, and the PHY's link partner drops the short frame because its FCS does
not match. The frame is not sent again, and ``FRAMES_SENT`` and the
identification start again from 0.

MDIO and PHY reset
~~~~~~~~~~~~~~~~~~

A write of ``MDIO_CONTROL`` with [31] set starts one clause 22 frame with the
fields of that write, in the cycle after the answer. ``mdc`` runs only during
the frame: 64 periods of 400 ns (50 ``osc_clk`` cycles, 25 low and then 25
high), starting low, and it stays low between frames. The output changes with
each falling edge of ``mdc``, and the PHY samples it on the rising edge.

.. list-table:: MDIO frame, bit 0 first
   :header-rows: 1

   * - Bits
     - Read
     - Write
   * - 0 to 31
     - 1 (preamble)
     - 1 (preamble)
   * - 32 to 33
     - 01
     - 01
   * - 34 to 35
     - 10
     - 01
   * - 36 to 40
     - PHY address, most significant bit first
     - PHY address
   * - 41 to 45
     - register address, most significant bit first
     - register address
   * - 46 to 47
     - released, the PHY drives bit 47 low
     - 10
   * - 48 to 63
     - released, the PHY drives the data, most significant bit first
     - write data, most significant bit first

For a read, ``mdio_oe`` falls at the start of bit 46, and each data bit is the
pin value 16 ns before the rising edge of ``mdc`` in that bit, taken through a
two-flop synchronizer. After bit 63 the master releases ``mdio`` at the last
edge of the bit's high phase, and ``mdc`` falls at the next edge. ``MDIO_STATUS`` shows busy from the answer to the starting write until
the frame ends, and its data are those of the last read that ended. A reset
stops a frame, releases ``mdio`` and drives ``mdc`` low.

``phy_reset_n`` is low for ``PHY_RESET_CYCLES`` cycles (1,250,000, 10 ms) from
configuration and then high. A write of 1 to ``PHY_RESET`` [0] drives it low
for another ``PHY_RESET_CYCLES`` cycles from the answer. Neither the domain
reset nor ``CONFIG_CLEAR`` touches it. Simulations shorten the parameter.

Ports
~~~~~

.. list-table:: ``otf_mac`` (parameter ``PHY_RESET_CYCLES``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - ``osc_clk``, synchronous reset of the readout's ``osc_clk`` side
   * - ``config_clear``
     - in
     - 1
     - one-cycle ``CONFIG_CLEAR`` pulse on ``osc_clk``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 24, 32
     - register slave port, range 0x000320 to 0x00033F
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     - 1, 1, 32
     - its answer
   * - ``frame_ready``, ``frame_word``
     - in
     - 1, 32
     - readout FIFO read port
   * - ``frame_read``
     - out
     - 1
     - pop of one FIFO word
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 1, 4, 1
     - to the pins, from the ODDRX1F cells of ``otf_mac_rgmii``
   * - ``mdc``
     - out
     - 1
     - to the pin
   * - ``mdio_out``, ``mdio_oe``
     - out
     - 1, 1
     - the top level drives ``mdio`` with ``mdio_out`` while ``mdio_oe`` is high
   * - ``mdio_in``
     - in
     - 1
     - the ``mdio`` pin
   * - ``phy_reset_n``
     - out
     - 1
     - to the pin


Clock loss
----------

The clock-loss monitor ``otf_monitor`` runs on ``osc_clk``, which never stops,
and is reset only at power-up. It watches the crossing clock, the lock outputs
of the three PLLs and the alignment of the four input links. It drives the PLL
resets, the divider resets, the edge-clock stops and the holds of the link,
output-link and engine domains, so it also starts the clocks after
configuration. Recovery needs no host access. The monitor never touches
configuration, the bridge, the ``osc_clk`` side of the readout, the MAC or the
read side of the readout FIFO.

Crossing-clock watch
~~~~~~~~~~~~~~~~~~~~

A flip-flop on ``bx_clk`` toggles on every rising edge, and the monitor takes
the toggle through two flip-flops. While the crossing clock runs, the monitor
sees a change every 3 or 4 ``osc_clk`` cycles, or 5 after a metastable sample.
The crossing clock is lost after 32 cycles without a change (``LOSS_LIMIT``,
256 ns, about ten crossings). This is six times the longest normal interval.
A loss found this way is registered 35 to 36 cycles (280 to 288 ns) after the
last crossing-clock edge at the pin, and the holds follow one cycle later.

The crossing clock is steady once it has changed at least once in every 8
cycles (``STEADY_GAP``, 64 ns) for ``STEADY`` cycles in a row. The run starts at
the first change after such a gap or after a loss, so after every loss the PLLs
stay in reset for at least ``STEADY`` cycles, even when the crossing clock never
stopped.

States
~~~~~~

Every clock control and hold is a register that follows the state one cycle
later. The resets, stops and holds are asserted from configuration on.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - PLL resets
     - Dividers and edge clocks
     - Link and output domains
     - Engine
     - Next state
   * - ``STOPPED``
     - 0
     - asserted
     - divider reset, edge clock stopped
     - held
     - held
     - ``LOCKING`` once the crossing clock is steady
   * - ``LOCKING``
     - 1
     - released, pulsed when lock is overdue
     - divider reset, edge clock stopped
     - held
     - held
     - ``DIVIDER`` once all three PLLs have held lock for ``LOCK_HOLD`` cycles
   * - ``DIVIDER``
     - 2
     - released
     - divider running, edge clock stopped
     - held
     - held
     - ``EDGE`` after 8 cycles (``SETTLE``)
   * - ``EDGE``
     - 3
     - released
     - running
     - held
     - held
     - ``LINKS`` after 8 cycles
   * - ``LINKS``
     - 4
     - released
     - running
     - released
     - held
     - ``RUN`` once all four links are aligned, or after ``LINK_WAIT`` cycles
   * - ``RUN``
     - 5
     - released
     - running
     - released
     - released 5 cycles after the state is entered
     - none

All three edge-clock groups start together, each in the order of `Clocks`_:
divider, edge clock, then the domain holds. ``clocks_running`` (all three bits,
shown in ``DOMAIN_STATUS``) is high in ``LINKS`` and ``RUN``.

A loss takes the monitor from any other state back to ``STOPPED``. It is a lost
crossing clock in ``LOCKING`` to ``RUN``, or a synchronized lock output that is
low in ``DIVIDER`` to ``RUN``. Every hold and reset is asserted one cycle after
the edge that registers the loss. The engine reset also
follows the engine PLL's lock output directly, without waiting for the
monitor.

In ``LOCKING`` each PLL has its own timer. It counts the cycles in which the
PLL has not held lock for ``LOCK_HOLD`` cycles, and it clears while the PLL
holds lock. When it reaches ``PLL_TIMEOUT``, the PLL's reset is asserted for
``PLL_RESET`` cycles and the timer starts again. This repeats without limit, and
``PLL_RESETS`` counts the pulses. Every PLL reset therefore lasts at least 1 ms
in the device, the same as the hold after a loss.

In ``LINKS`` the monitor waits for the four ``link_aligned`` inputs. Link *i*
is aligned when every lane of link *i* has word lock and orbit lock, taken from
a register on the link word clock that its link reset clears. The monitor
enters ``RUN`` when all four are high, or after ``LINK_WAIT`` cycles with the
missing links left in ``recovery_mask``. The engine masks those links as empty
layers, and each one rejoins at the first read of BX 0 at which it is locked.
The engine realigns on the next orbit marker.

Parameters
~~~~~~~~~~

The time constants are parameters of ``otf_monitor`` and of ``otf_top``, in
``osc_clk`` cycles. The simulation values are used by the top-level testbench.
A run that checks the link wait after a loss uses 40,000 for ``LINK_WAIT``
(320 µs), 13 % more than the 35,425 cycles (283 µs) that the eye scan at
``EYE_STEP`` 8 and ``EYE_DWELL`` 16 and two orbits can take (see `Receive
lane`_). Other runs use 2048, so that start-up is not delayed by the first eye
scan at the default settings.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Time
     - Simulation
   * - ``STEADY``
     - 125,000
     - 1 ms
     - 1024
   * - ``LOCK_HOLD``
     - 12,500
     - 100 µs
     - 512
   * - ``PLL_TIMEOUT``
     - 1,250,000
     - 10 ms
     - 8192
   * - ``PLL_RESET``
     - 125,000
     - 1 ms
     - 64
   * - ``LINK_WAIT``
     - 300,000
     - 2.4 ms
     - 2048, or 40,000

``LINK_WAIT`` covers the eye scan of a whole link at the default settings and
two orbits, 79,304 crossings or 1.98 ms (247,825 cycles), from the table of
`Receive lane`_, with 21 % to spare for the oscillator's tolerance, lanes that
need more than the first slip and settings that the table does not cover. The
one scanner of a link visits its eight lanes in turn, so the scan takes eight
times that of one lane. The wait does not follow later changes of
``EYE_STEP`` and ``EYE_DWELL``. If you raise either, raise ``LINK_WAIT`` with
it, or the monitor releases the engine with every link masked.

``LOSS_LIMIT`` (32), ``STEADY_GAP`` (8), ``SETTLE`` (8) and the engine release
delay (4) are fixed.

Loss record
~~~~~~~~~~~

A loss is counted once the monitor has been in ``RUN`` at least once since
configuration. Returns to ``STOPPED`` before that are start-up retries, and
they are neither counted nor reported. For a counted loss the monitor adds one
to ``LOSS_COUNT``, keeps the ``osc_clk`` cycle count and the cause, and owes the
readout a gap record.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``loss_pending``
     - out
     - 1
     - a gap record is owed and may be written, see the handshake below
   * - ``loss_joined``
     - out
     - 1
     - one cycle at a counted loss that joins the record owed while
       ``loss_pending`` stays high
   * - ``record_ready``
     - out
     - 1
     - ``loss_pending`` while the monitor is in ``RUN``. ``loss_duration`` and
       ``recovery_mask`` hold the values for the record.
   * - ``loss_duration``
     - out
     - 32
     - ``osc_clk`` cycles of the outage, defined below
   * - ``recovery_mask``
     - out
     - 4
     - links that were not aligned when the engine was released after a loss,
       0 after a release that ended no loss
   * - ``gap_written``
     - in
     - 1
     - level from the readout in any clock domain, driven by a register

``loss_duration`` counts the ``osc_clk`` cycles from the edge that registers the
loss to the edge that registers the first crossing-clock change of the steady
run that ends the outage. That change is registered 2 or 3 cycles after the
crossing-clock edge at the pin. When the toggle watch finds the loss, the
crossing clock was therefore missing for ``loss_duration`` + 33 cycles, within
one cycle. When a PLL drops lock first, the loss is registered earlier and the
duration is longer by the difference. The count saturates at 2^32 - 1
(34.4 s).

``loss_duration`` and ``recovery_mask`` change only at the edge at which the
monitor enters ``RUN``, which is 5 cycles before ``engine_hold`` falls, because
the engine takes ``recovery_mask`` through its own synchronizer while it is
still in reset. They stay unchanged until the monitor next enters ``RUN``.

The record is handed over with a four-phase handshake:

#. ``loss_pending`` rises in the cycle after a counted loss, but only while the
   synchronized ``gap_written`` is low. If it is high, ``loss_pending`` rises
   once it has gone low.
#. The readout takes ``loss_duration`` and ``recovery_mask`` while
   ``record_ready`` is high, or while ``loss_pending`` is high and the engine
   runs, writes the gap record, and then raises ``gap_written``.
#. In ``RUN`` the monitor lowers ``loss_pending`` and ``record_ready`` 3 to 4
   ``osc_clk`` cycles after ``gap_written`` rises, and the record is no longer
   owed.
#. The readout lowers ``gap_written`` once it sees ``loss_pending`` low.

A loss while a record is owed joins that record. ``loss_duration`` then runs
from the first loss of the record to the start of the steady run after the
latest one, and ``recovery_mask`` gives the links missing at the latest
release. ``LOSS_COUNT`` counts every loss.

If ``gap_written`` rises while the monitor is not in ``RUN``, another loss came
after the readout took the record. The record that was written covers every
loss up to the latest release of the engine. The monitor lowers
``loss_pending`` to finish the handshake, still owes a record, and restarts it
at the first loss after that release. ``loss_pending`` rises again once
``gap_written`` is low.

PLL model in simulation
~~~~~~~~~~~~~~~~~~~~~~~

The project's EHXPLLL model raises ``LOCK`` after 65 reference periods that
each stay within 1 % of the one before. When the reference stops, its outputs
run on for 8 more periods, each 5 % longer than the one before, and then stop.
``LOCK`` falls at the second missing period. An edge more than 1.5 periods after
the one before stops the outputs and starts the lock count again. With
``FEEDBK_PATH`` ``CLKOP`` the model moves CLKOP at every CLKFB edge until that
edge lines up with the reference, within 1 ps, as the loop of a real PLL would.
A testbench sets these variables of an instance by hierarchical reference,
after time 0:

.. list-table::
   :header-rows: 1

   * - Variable
     - Effect
   * - ``relock_failures``
     - the number of following resets after which the model never raises
       ``LOCK``. Each rising ``RST`` uses one, and lock returns after a later
       reset, so a value of 1 makes the PLL fail to relock once.
   * - ``sticky_lock``
     - when 1, ``LOCK`` stays high once raised until ``RST``, also while the
       reference is missing or irregular
   * - ``insertion``
     - delay of CLKOP, in ps, standing for the clock tree behind it
   * - ``open_loop``
     - when 1, CLKFB is ignored, as if the external feedback were not
       connected
   * - ``lock_delay``
     - extra delay of every rise of ``LOCK``, in ps, standing for the spread
       of lock time in a real loop. A rise still due is dropped when the
       reference goes missing or ``RST`` rises. With 0 ``LOCK`` rises on the
       reference edge that completes the count.

For example, ``dut.clocks.left_pll.relock_failures = 1`` makes the left PLL
miss its first relock after the next loss.

Readout after a loss
~~~~~~~~~~~~~~~~~~~~

The first good crossing G is the first crossing read after the engine aligns.
The engine aligns on the orbit marker, in BX 0, and its first read, in BX
1, is of crossing 2 - D, so G is BX (2 - D) mod 3564, which is 3562 with
D = 4.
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
top banks holds the shell's RAMs (latency buffer, readout FIFO and playback
memory), and the other rows hold the 120 pattern RAMs, three or four triplets
to a row, with room for an eleventh triplet. The sorter sits between the
triplet rows, beside the DSP rows that hold the network. The hit fan-out to the triplets and
the convergence onto the sorter are pipelined with one register stage per
region hop. In the last hop each layer of a triplet takes its own copy of
its mean RAMs' read address, with the table slot's choice made in that hop,
so that the address, the RAM read, the subtraction and the window test of
each layer start from a register beside it.

The shell is synthesized as its own netlist so that its cell names are the
same in every image. ``make synth`` maps it once, with ``otf_engine`` as a
black box, maps the engine of the image on its own, and joins the two
without optimizing either, so that both images hold the same shell cells and
nets. The shell's synthesis reads no engine logic, only a copy of the
engine's parameters and ports that ``scripts/engine_ports.py`` takes from
its source: Yosys visits cells in an order that follows every name that it
has read, so the engine's names would change the shell's netlist, and with
it the shell placement lock, whenever the engine changes. Nothing of the image's parameters reaches the shell: the engine drives
its depth and the ``BUILD`` register's triplet count and image bit as
constant outputs. The constants cannot be folded into the shell logic, which
costs about 100 LUTs. Every port between the two is driven by a register or
a constant, so the join adds no logic to a timed path. Its placement is written to a committed constraint file
only after both of these have closed around it: the prompt image, and a trial
displaced image with eleven triplets and a provisional network of full size.
All shell logic is kept to regions outside the engine's, so that no shell cell
takes the space that the network and the eleventh triplet need. The shell
lock is not done yet.

The shell has 28 DP16KD in either image. The latency buffer takes 14 in
512 x 36 (11 for the stubs and 3 for the candidates), the readout FIFO 2, and
the playback memory 12, one for each 32-bit word of a crossing at 512
crossings deep. The network has none, because its weights sit in registers.
The requirements' budget is 31 for the shell (16 for the latency buffer and
event builder, 4 for the MAC and readout, 11 for the host bridge, registers
and playback) and 3 for the network. The shell is therefore 3 under its
budget, although the playback memory is one over its own 11. The counts
follow from the RTL and agree with the per-unit counts of ``make
utilization`` on both images with ten triplets (14, 2 and 12, and 148 DP16KD
in all).

The flip-flops of the crossings whose bounds depend on placement are fixed at
sites by ``flow/crossing_sites.py``:

- the launching and sampling flip-flops of the output phase reference, ten
  tiles apart, which puts the arrival near the middle of its window;
- the crossing toggle and its first ``engine_clk`` flip-flop, in neighbouring
  tiles, so that the toggle meets its routed bound (see `Backplane signals`_);
- the flip-flop that launches the close of the count of accepts not served and
  the first ``osc_clk`` flip-flops of the close and of the accept, in
  neighbouring tiles about 34 tiles from the ``l1a`` pad, so that
  d\ :sub:`close` - d\ :sub:`l1a` lies near the middle of its range (see
  `Accepts not served`_).

A flip-flop fed on DI is packed with the LUT that drives it, and nextpnr moves
such a flip-flop to wherever its LUT goes, so that LUT is fixed on the same
slice. nextpnr does not check fixed cells against each other, and fixed
flip-flops of two clocks in one tile fail its validity check after placement
without stopping the run, so each clock's flip-flops have a tile of their own.
``make pnr`` fails when any of these flip-flops is away from its site after
routing, or when the log reports a failed validity check.


External timing budgets
-----------------------

Figures marked "assumed" are taken as given for the board and its partners and
are not measured here. Figures marked "tool" and the routed margins come from
seed 2 of both images in release run AT (commit 56257a5), as the hand-off
document on external timing budgets derives them.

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
     - change 1.0 to 6.0 ns after the ``bx_clk`` edge at the pins (assumed);
       taken on the falling edge of ``bx_ref``, 12.5 ns + I after that edge,
       with the duty cycle of ``bx_clk`` within 45 to 55 % (assumed,
       1.25 ns); set-up 0.5 ns and hold 3.0 ns at the pad (assumed, as for the
       USB FIFO inputs); the accept's route d\ :sub:`in` from its pad to its
       fabric register from the routed design (see `Backplane signals`_)
     - set-up 4.75 ns + I - d\ :sub:`in`, hold 9.25 ns - I +
       d\ :sub:`in`
   * - RGMII transmit, 125 MHz DDR
     - TXC, TXD and TX_CTL all leave ODDRX1F cells on ``osc_clk`` and change
       together, with no routing between cell and pad (tool: nextpnr places
       the six cells in the I/O logic of their bank 0 pads); skew between the
       pins from the clock tree and the output buffers within ±500 ps
       (assumed); the PHY delays TXC by 2.0 ns and needs 1.0 ns setup and
       1.0 ns hold (assumed, RGMII-ID); half period 4.0 ns
     - setup 0.5 ns, hold 0.5 ns
   * - USB FIFO, 60 MHz, FPGA outputs
     - RD#, WR#, OE# and the data leave I/O-cell registers on the rising edge
       (tool: nextpnr places all eleven in their pads' I/O logic); FPGA clock
       to pad 7.0 ns (assumed); the FIFO chip needs 8.0 ns setup and 0 ns hold
       (assumed); the data output enable is a fabric register, 1.71 to 2.65 ns
       from clock to the buffers' tristate input (tool), and has a whole idle
       cycle either side
     - setup 1.67 ns
   * - USB FIFO, 60 MHz, FPGA inputs
     - RXF#, TXE# and the data are captured by I/O-cell registers on the
       falling edge, 8.33 ns after CLKOUT rises (tool: nextpnr places all ten
       in their pads' I/O logic, and the capture reaches the fabric register
       of the next rising edge 1.74 ns after the falling edge); the
       FIFO chip changes its outputs 1.0 to 7.2 ns after CLKOUT rises
       (assumed); setup 0.5 ns and hold 3.0 ns at the pad for an I/O-cell
       register without input delay (assumed)
     - setup 0.63 ns, hold 6.33 ns
   * - MDIO
     - MDC and MDIO from fabric registers, MDIO changed on the falling edge of
       MDC, 200 ns before the rising edge, and released after bit 63 at the
       last edge of its high phase, 192 ns after the rising edge; the PHY
       needs 10 ns setup and hold and drives read data 0 to 300 ns after MDC
       rises (assumed); read data taken from the pin 16 ns before MDC rises;
       pin and board delays within 20 ns in total (assumed)
     - write 162.4 ns (hold of bit 63), read setup 61.0 ns and hold 18.2 ns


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
     - pads, clocking, resets, links, engine, readout, MAC, host bridge, bus
       routing by address
   * - ``otf_clocks``
     - ``bx_clk``
     - DCCA of the PLL references, PLLs, edge clocks, dividers
   * - ``otf_monitor``
     - ``osc_clk``, ``bx_clk``
     - clock-loss watch, clock start, domain holds, loss record, registers
       0x000340 to 0x00035F
   * - ``otf_reset_sync``
     - any
     - asynchronous assertion, synchronous release
   * - ``otf_usb_bridge``
     - ``usb_clk``
     - FIFO protocol, commands, bridge registers, bus master with timeout
   * - ``otf_bus_cdc``
     - ``usb_clk`` to a domain
     - request and acknowledge handshake, reset-safe; parameter ``HOLD``, the
       domain cycles a request waits out a reset (256 in ``otf_top``, 0 to
       refuse at once)
   * - ``otf_engine_shell``
     - ``engine_clk``
     - slot and BX counters, orbit alignment, link buffer read for *b* in
       slot 1 of BX *b* + D - 1,
       link check, engine registers, output buffer write, phase reference
   * - ``otf_link_rx``
     - link word clock
     - eight receive lanes (DELAYF, IDDRX2F, gearbox, slip, eye scan, word
       and orbit lock) and the link buffer write side
   * - ``otf_eye_scan``
     - link word clock
     - the eye scan shared by the eight lanes of a link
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
       pT code, the engine tables on the table bus, and in the displaced image
       the copy of the stub phis and the network
   * - ``otf_playback``
     - ``engine_clk``
     - playback memory, replay at the engine input, accept generator
   * - ``otf_readout``
     - ``engine_clk``, ``osc_clk``
     - latency buffer, event builder, whole-event FIFO, accept counting
       (``otf_event_builder`` on ``engine_clk``, ``otf_readout_reader`` on
       ``osc_clk``, block RAM wrappers ``otf_readout_ram`` and
       ``otf_readout_fifo_ram``)
   * - ``otf_mac``
     - ``osc_clk``
     - UDP/IPv4 frames over RGMII (``otf_mac_rgmii``, ODDRX1F), MAC registers
   * - ``otf_mdio``
     - ``osc_clk``
     - MDIO master at 2.5 MHz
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
   * - ``otf_network``
     - ``engine_clk``
     - pT and impact-parameter network of the displaced image, its weight
       registers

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
       ``PT_CODE``, ``MEAN``, ``PATTERN`` or network weight ranges
   * - ``tbl_we``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 24, 32
     - set at least a cycle before ``tbl_req`` and held until ``tbl_ack``
   * - ``tbl_ack``, ``tbl_err``, ``tbl_rdata``
     - out
     - 1, 1, 32
     - one-cycle completion, error for an address beyond ``TRIPLETS``, for
       the network range in the prompt image, for a table write with bits
       set above its entry (18 bits for a pattern word, 8 for a mean or a pT
       code, 5 for a priority entry), which changes nothing, and for a network
       address that is not listed or a weight out of range
   * - ``config_clear``
     - in
     - 1
     - one-cycle pulse, restores the priority list and pT code defaults and
       clears the network weights

``ENGINE_DEPTH`` is a localparam of the engine in engine cycles, 31 in the
prompt image and 40 in the displaced image, where the network adds
``NETWORK_DEPTH`` = 9 cycles. The engine shell checks D + E <= L - 1 with it.
The engine takes a table request into a register a cycle after ``tbl_req``,
with register copies of the held address and data for its access state, its
tables and the network. It decodes the table kind and the width check from
the address and data in the cycle before, which is why they must be set a
cycle ahead of the request. It forwards a network access to ``otf_network`` a cycle
after it takes it, and answers one cycle after the network does.

Link ports
~~~~~~~~~~

A lane entry in a link buffer is 22 bits, ``{orbit_lock, bx[11:4],
word[12:0]}``, and lane *i* of a link is bits [22\ *i* +: 22] of the buffer
read data. The read port is asynchronous and is registered by
``otf_link_check`` on ``engine_clk``. An output buffer entry is 109 bits,
``{valid, bx[11:0], words[95:0]}``, written on ``engine_clk`` and read
asynchronously on ``out_word_clk``.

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
   * - ``mean_addr``
     - in
     - 12 x 6
     - read address of layer *l*'s mean RAMs at [6\ *l* +: 6], lane 1 in the
       upper three bits: the lane's field of ``ref_layer``, and for lane 0 in
       slot 2 ``tbl_addr[2:0]``; a register of its own for each layer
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
   * - ``out_serial``
     - out
     - 45
     - the same outputs with their stub-use masks, one per cycle:
       ``{mask[23:0], class[5:0], fired[3:0], phi[9:0], valid}`` of output 0
       in the ``out_valid`` cycle and of outputs 1 and 2 in the two cycles
       after it, zero when not valid

The pT code lookup follows the sorter inside ``otf_engine``. Only the network
reads ``out_serial``. Its outputs 1 and 2 are correct only when the next
crossing comes at least three cycles later, as it always does in the engine.
