# Engine unit testbenches

The prep unit, the pattern triplet and the sorter each have a self-checking
testbench that runs in Verilator and in Icarus. The expected values come from
`reference.py`, which is written from the specification (sections
*Classifier*, *Engine schedule* and *Engine unit ports*) and does not use the
reference model. A generator per unit (`gen_prep.py`, `gen_triplet.py`,
`gen_sorter.py`) writes directed and seeded random vectors with their expected
results into `build/unit/`, and the testbench reads them with `+vectors=`.

## Running

| Target | What it does | Time |
| --- | --- | --- |
| `make unit` | all three testbenches in Verilator | under a minute from a clean build |
| `make unit-prep`, `unit-triplet`, `unit-sorter` | one testbench in Verilator | |
| `make unit-icarus` | the same vectors in Icarus | about four minutes, mostly the triplet |
| `make unit-selftest` | every testbench on vectors with one planted error, which must fail at that vector | |
| `make unit-crosscheck` | chains the unit expectations over whole crossings and compares them with the reference model | a few seconds |

You can pick another random draw with `UNIT_SEED=n`. Each run prints its
progress and ends with a `PASS tb_name:` or `FAIL tb_name:` line, and the make
target fails unless it sees the PASS line. A testbench fails when it reads no
vectors, when a record does not parse, when the file holds fewer records than
its first line announces, and when an output does not come.

## What is checked

Every testbench measures the latency of its unit and compares it with the
unit's localparam (`PREP_DEPTH`, `TRIPLET_DEPTH`, `SORTER_DEPTH`) before it
checks any vector.

| Unit | Stimulus | Checks |
| --- | --- | --- |
| prep | one vector per cycle, back to back | `hit_valid` and every saturated distance, zero distance where there is no hit |
| triplet | full random tables loaded through the table port in slot 2, then crossings in slots 0 and 1 with random hits in slot 2 | both lanes in both slots, read-back of pattern words and means, table writes between back-to-back crossings |
| sorter | four candidates per vector, random gaps, random contents in invalid candidates, pipeline resets in mid-traffic | every output word, `out_valid` timing, results lost to a reset, a vector in the first cycle after a reset |

The directed vectors cover the window edges (-64 and 63 in, -65 and 64 out,
with entries at the addresses they would alias to), ties that keep stub 0, a
nearer stub outside the window or not valid, a nearer stub whose entry is zero,
saturation at -256 and 255 with means that would wrap an 8-bit difference into
the window, two and three fired layers, the largest sum (756), each level of
the ranking, empty reference hits, and for the sorter the greedy ghost busting
in which a dropped ghost must not veto a second muon.

## Readings of the specification

The testbenches rely on these readings where the specification leaves room.

- A table write presented in slot 2 after the slot 1 of crossing *n* is not
  seen by crossing *n* and is seen by crossing *n* + 1. The same holds for
  means.
- The testbench raises `tbl_req` for one cycle in slot 2, keeps one access
  outstanding, and waits up to 64 cycles for `tbl_ack`. Read data are compared
  on bits 17:0 for a pattern word and 7:0 for a mean.
- When `valid` of a triplet lane is 0, only `valid` and the reserved bits are
  compared. The reserved bits must always be 0.
- Triplet outputs that belong to slot 2 inputs are not checked.
- The sorter reset acts on the next clock edge. A result due after that edge
  must not appear, and a vector presented with `rst` low in the first cycle
  after the reset must be processed.

## Vector files

Each file begins with the number of records that follow. Fields are
hexadecimal unless noted.

| File | Kind | Record |
| --- | --- | --- |
| `prep.hex` | vector | `stubs ref_valid ref_phi hit_valid distance` |
| `triplet.hex` | crossing | `0`, then `ref_layer hit_valid distance best` for slot 0 and again for slot 1 |
| `triplet.hex` | table write | `1 address data` |
| `triplet.hex` | read-back | `2 address data mask` |
| `triplet.hex` | idle crossing | `3` |
| `sorter.hex` | vector | `0 gap in_candidates out_candidates`, the gap in idle cycles as a decimal |
| `sorter.hex` | reset | `1 cycles`, the length as a decimal |
