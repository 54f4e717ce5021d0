Reference model
===============

The reference model is the Python package ``otf`` in ``model/otf``. It
computes the candidates of every crossing with the same integers as the engine,
generates synthetic muons, fits the pattern tables to them and writes the
stimulus cases of the top-level testbench. It needs only Python 3 and NumPy.
To use it from a script, put ``model/`` on ``sys.path`` and ``import otf``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``otf.formats``
     - stub and candidate words, sync bit, CRC-8, lane words of a link frame
   * - ``otf.classifier``
     - ``Config``, ``classify`` for one crossing, ``classify_many`` for many
   * - ``otf.synth``
     - synthetic muons, noise and crossings
   * - ``otf.fit``
     - fit of mean distances, pattern words and pT codes
   * - ``otf.tables``
     - reader and writer of the table file
   * - ``otf.stimulus``
     - host command stream, table load and the case files
   * - ``otf.testing``
     - helpers for tests, such as the pairwise ghost-busting rule


Classifier
----------

``classify(config, stubs)`` takes a (12, 2) array of stub words and returns a
``Result``.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``words``
     - the three output candidate words, zero where empty
   * - ``refs``
     - the reference hits, each a ``RefHit`` with ``layer``, ``stub``, ``phi``
       and the priority ``entry`` that selected it
   * - ``candidates``
     - the best valid pattern of each reference hit in reference-hit order,
       each a ``Candidate`` with ``cls``, ``fired``, ``sum``, ``ref``, ``mask``
       and ``phi``
   * - ``ranked``
     - the same candidates in rank order
   * - ``kept``
     - the candidates that survive ghost busting, in rank order (the first
       three give ``words``)
   * - ``addresses``
     - the pattern RAM addresses ``(t, l, a)`` read for the crossing

``classify_many(config, stubs)`` takes an (N, 12, 2) array and returns the
(N, 3) array of words. It works on blocks of 32768 crossings. If you pass
``used`` (a boolean array shaped like ``config.pattern``), every address read
is marked in it, so that a case can load only the entries that it reads.

The ``Config`` holds ``pattern[t, l, a]`` (18-bit words), ``mean[t, l, r]``
(8-bit signed), ``priority[16]`` (default list), ``pt_code[64]`` (zero by
default), a ``displaced`` flag per triplet and the ``image``. The classifier
treats prompt and displaced triplets alike, and the impact-parameter code is
0 in the prompt image. Any number of triplets works, so you can model the
eleventh triplet with ``Config(11)``.

The scalar and vector classifiers are written separately. ``python3
model/check_many.py`` compares them on random crossings with 10 and 11
triplets, random tables and random priority lists, including the sets of
addresses read. ``python3 model/check_crc.py`` runs ``otf_pkg::crc8`` in
Icarus on 32 vectors and compares it with ``otf.formats``. Both scripts exit
non-zero on any difference, and ``check_crc.py --poly 0x06`` shows a failure.


Synthetic muons
---------------

Phi is in sector units (10 bits, 0 to 1023). A muon has a charge *q*, a
transverse momentum *pT* in GeV and a phi *phi0* at the reference surface,
drawn uniformly between 80 and 944. Its hit in logic layer *l* lies at

    phi(l) = phi0 + q k(l) / pT + g(l) ip + n(l),

where *n(l)* is Gaussian with width sqrt(s(l)^2 + (m(l) / pT)^2). The layer
records the hit with efficiency e(l), and a hit outside 0 to 1023 is dropped.
The impact parameter *ip* is 0 for prompt muons, and ``synth.displaced_muons``
draws it uniformly in a range for later displaced fits.

.. list-table:: Detector constants (``synth.Detector``)
   :header-rows: 1

   * - Layer
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - bend k
     - 0
     - 22
     - 44
     - 66
     - 88
     - 110
     - 132
     - 154
     - 176
     - 198
     - 220
     - 240
   * - resolution s
     - 1.0
     - 1.0
     - 1.2
     - 1.2
     - 1.5
     - 1.5
     - 1.5
     - 1.5
     - 2.0
     - 2.0
     - 2.5
     - 2.5
   * - scattering m
     - 0
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
     - 17
     - 19
     - 21
     - 23
   * - efficiency e
     - 0.95
     - 0.94
     - 0.93
     - 0.92
     - 0.95
     - 0.94
     - 0.93
     - 0.92
     - 0.90
     - 0.91
     - 0.92
     - 0.90

The largest bend difference between a layer and a reference layer is 240, so
at the lowest pT of 2 GeV every mean distance is within 120 units and fits 8
bits. The displacement g(l) rises linearly from 0 to 24 units per unit of
impact parameter.

``synth.crossings`` fills crossings with 0, 1 or 2 muons (probabilities 0.15,
0.65 and 0.20) drawn from a pT^-2 spectrum between 2 and 100 GeV, and adds a
Poisson number of noise stubs (mean 0.8) at a random layer and phi. With
``filled=True`` a crossing without a muon or noise stub gets one noise stub.
A layer keeps the first two of its stubs after a shuffle, so both stub
positions are used.


Table fit
---------

The prompt fit uses ten triplets. Each charge has 15 classes on log-spaced
pT bins from 2 to 100 GeV, and a triplet holds three neighbouring bins.
Triplets 0 to 4 hold negative muons and 5 to 9 positive ones, each in rising
pT, so class 1 is the lowest negative bin and class 30 the highest positive
one.

.. list-table:: pT bins and codes
   :header-rows: 1

   * - Bin
     - pT (GeV)
     - Negative class, code
     - Positive class, code
   * - 0
     - 2.00 to 2.60
     - 1, 0x85
     - 16, 0x05
   * - 1
     - 2.60 to 3.37
     - 2, 0x86
     - 17, 0x06
   * - 2
     - 3.37 to 4.37
     - 3, 0x88
     - 18, 0x08
   * - 3
     - 4.37 to 5.68
     - 4, 0x8a
     - 19, 0x0a
   * - 4
     - 5.68 to 7.37
     - 5, 0x8d
     - 20, 0x0d
   * - 5
     - 7.37 to 9.56
     - 6, 0x91
     - 21, 0x11
   * - 6
     - 9.56 to 12.41
     - 7, 0x96
     - 22, 0x16
   * - 7
     - 12.41 to 16.11
     - 8, 0x9c
     - 23, 0x1c
   * - 8
     - 16.11 to 20.91
     - 9, 0xa5
     - 24, 0x25
   * - 9
     - 20.91 to 27.14
     - 10, 0xb0
     - 25, 0x30
   * - 10
     - 27.14 to 35.23
     - 11, 0xbe
     - 26, 0x3e
   * - 11
     - 35.23 to 45.73
     - 12, 0xd0
     - 27, 0x50
   * - 12
     - 45.73 to 59.36
     - 13, 0xe8
     - 28, 0x68
   * - 13
     - 59.36 to 77.04
     - 14, 0xff
     - 29, 0x7f
   * - 14
     - 77.04 to 100.0
     - 15, 0xff
     - 30, 0x7f

The pT code is bit 7 for a negative charge and, in bits 6:0, the geometric
centre of the bin in units of 0.5 GeV. Bits 6:0 saturate at 127 (63.5 GeV),
so the two highest bins share a code.

The fit draws 100,000 muons per class, flat in log pT, with no noise. For
triplet *t*, layer *l* and reference layer *r*, the mean is the median of
phi(l) - phi(r) over the muons of the triplet's three classes that have both
hits, rounded to an integer. For each class the fit then builds the histogram
of x = phi(l) - phi(r) - mean over the window -64 to 63, smooths it with
weights 1, 2, 1 and divides it by the number of muons of the class with a hit
in reference layer *r*. A probability *p* below the floor of 0.001 gives the
entry 0. Otherwise the entry is 1 + round(6 log2(p / 0.001)), limited to 1 to
63. The three entries of a triplet form the 18-bit word, class 3t + 1 in bits
5:0.

You regenerate the tables with

.. code-block:: sh

   python3 scripts/make_tables.py

which fits with seed 20260101 and writes ``tests/cases/tables/prompt10.txt``
in about 90 seconds. The file is text, so the same seed and the same NumPy give
the same bytes, and it lists only the non-zero pattern words.


Stimulus cases
--------------

A case is a folder with ``case.txt``, ``host.hex``, ``host_response.hex``,
``lanes.hex`` and ``expected.hex``. Each folder starts with a lead-in during
which the links run their eye scan and lock and the host loads the tables.
The crossing after the lead-in is BX 0, so the orbit marker falls after it.
Checking starts at BX 16, and an empty tail of L + 8 crossings follows the
data so that its last results leave.

The host stream writes D = 4, L = 18, ``EYE_STEP`` = 8, ``EYE_DWELL`` = 16,
the priority list, the 64 pT codes, the non-zero means and the non-zero
pattern words, with burst writes over runs of addresses that bridge gaps of up
to two words. Entries that are not written read as zero, and the expected
words use exactly the tables that the stream loads.

The lead-in is the eye scan (16 taps of 24 words, 128 words to move the tap
back and 32 words to lock), the table load and a margin of 64 crossings. The
USB FIFO moves at most 60 MB/s, which is 1.5 bytes per crossing. The load is
budgeted at half of that (0.75 bytes per crossing) to allow for bus handshakes
and FIFO stalls. Note that the lead-in assumes the links scan with the case's
eye-scan settings, so the links must be reset after the host has written them.
With the defaults (step 1, dwell 64) the scan alone takes about 9,400
crossings.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Host bytes
     - Lead-in
     - Lines
   * - ``two_muon_ghost``
     - the two-muon crossing where pairwise ghost busting would keep one
       candidate, moved in phi, and muon A alone
     - 1,072
     - 2,038
     - 2,085
   * - ``short``
     - 200 crossings of muons, noise and two CRC errors on link 2
     - 2,458
     - 3,886
     - 4,128
   * - ``million`` (``build/cases``)
     - 1,000,000 filled crossings with the full tables
     - 106,100
     - 142,075
     - 1,142,117

The short case keeps its table load small in two ways. Its priority list
enables only the two stubs of layer 0, and its muons are replays of four
synthetic muons (single, or in two fixed pairs) at random phi. It therefore
loads 130 pattern words and 80 means. With the default list and freshly drawn
muons, 200 crossings read about 8,500 non-zero words, which would need a
lead-in of some 73,000 crossings.

In ``two_muon_ghost`` muons A and C occupy stub 0 and stub 1 of every layer,
and class 1 has a peaked entry 48 - |x|. The candidates rank A1, A2, C1, C2.
A2 takes C's stub in layer 5, so the pairwise rule (``otf.testing``) would
drop C1 and keep one candidate, while the greedy rule keeps A1 and C1.

You write the committed cases and the long runs with

.. code-block:: sh

   python3 scripts/make_cases.py
   python3 scripts/make_cases.py --crossings 100000 --full-tables --out build/cases/100k
   python3 scripts/make_cases.py --crossings 1000000 --full-tables --out build/cases/million

The script reads every case back, rebuilds the tables from ``host.hex``,
checks the responses and settings, decodes the lanes and recomputes the
expected words with the scalar classifier. It checks every line after the
lead-in of a committed case, and a sample of the lead-in, and 5,000 sampled
lines of a long run. It stops with an error on any difference. You can check
an existing folder alone with ``--verify FOLDER``, which reads every line of a
case of up to 20,000 lines.

Injected CRC errors flip bit 0 of lane 0 of the link. Their crossing has that
link empty in the N words. The A, B, C and E words empty one more link on top
of the stimulus as given.

.. list-table:: Model run times on one core
   :header-rows: 1

   * - Step
     - Crossings
     - Time
   * - ``classify_many``
     - 1,000,000
     - 82 s
   * - drawing the crossings
     - 1,000,000
     - 18 s
   * - ``make_cases.py`` for the million case, five classifications, files
       and a 5,000-line check
     - 1,142,117
     - 8 min 36 s
