# Engine unit testbenches

The prep unit, the pattern triplet, the sorter and the network each have a
self-checking testbench that runs in Verilator and in Icarus. The expected
values of the first three come from `reference.py`, which is written from the
specification (sections *Classifier*, *Engine schedule* and *Engine unit
ports*) and does not use the reference model. The network's come from the
reference model (`otf.network`), which repeats the arithmetic of the
specification's *Network* section bit for bit, and use the fitted weights of
`tests/cases/tables/displaced10.txt`. A generator per unit (`gen_prep.py`,
`gen_triplet.py`, `gen_sorter.py`, `gen_network.py`) writes directed and seeded
random vectors with their expected results into `build/unit/`, and the
testbench reads them with `+vectors=`.

## Running

| Target | What it does | Time |
| --- | --- | --- |
| `make unit` | all four testbenches in Verilator | about a minute from a clean build (55 and 58 s in two runs) |
| `make unit-prep`, `unit-triplet`, `unit-sorter`, `unit-network` | one testbench in Verilator | network: 21 to 23 s from a clean build, of which 7 to 8 s for its vectors and 0.4 s of simulation |
| `make unit-icarus` | the same vectors in Icarus | 187 to 217 s, mostly the triplet, 61 to 74 s for the network |
| `make unit-selftest` | every testbench on vectors with one planted error, which must fail at that vector | 17 to 19 s once the simulators are built |
| `make unit-crosscheck` | chains the unit expectations over whole crossings and compares them with the reference model | a few seconds |

You can pick another random draw with `UNIT_SEED=n`. Each run prints its
progress and ends with a `PASS tb_name:` or `FAIL tb_name:` line, and the make
target fails unless it sees the PASS line. A testbench fails when it reads no
vectors, when a record does not parse, when the file holds fewer records than
its first line announces, and when an output does not come.

## What is checked

Every testbench measures the latency of its unit and compares it with the
unit's localparam (`PREP_DEPTH`, `TRIPLET_DEPTH`, `SORTER_DEPTH`, and for the
network `NETWORK_DEPTH` + 1 from `in_valid` to `out_valid`) before it checks
any vector. The network's `NETWORK_DEPTH` must also be the specification's 9.

| Unit | Stimulus | Checks |
| --- | --- | --- |
| prep | one vector per cycle, back to back | `hit_valid` and every saturated distance, zero distance where there is no hit |
| triplet | full random tables loaded through the table port in slot 2, then crossings in slots 0 and 1 with random hits in slot 2 | both lanes in both slots, read-back of pattern words and means, table writes between back-to-back crossings |
| sorter | four candidates per vector, random gaps, random contents in invalid candidates, pipeline resets in mid-traffic | every output word, `out_valid` timing, results lost to a reset, a vector in the first cycle after a reset |
| network | weights written and read back on the register port, crossings of three candidates in consecutive cycles, mostly every three cycles and sometimes further apart, random values on every input outside the cycles in which it is valid, weight writes and clears while crossings run, engine resets in mid-traffic | every output word bit for bit, `out_valid` timing, answers 8 to 10 cycles after the request with their status and data, the weights that each crossing uses around a change, results and an access lost to a reset, a crossing and an access in the first cycle after one |

The directed vectors cover the window edges (-64 and 63 in, -65 and 64 out,
with entries at the addresses they would alias to), ties that keep stub 0, a
nearer stub outside the window or not valid, a nearer stub whose entry is zero,
saturation at -256 and 255 with means that would wrap an 8-bit difference into
the window, two and three fired layers, the largest sum (756), each level of
the ranking, empty reference hits, and for the sorter the greedy ghost busting
in which a dropped ghost must not veto a second muon.

The network vectors use the fitted weights on crossings of prompt and
displaced muons classified by the model, random weight sets (full range,
moderate, sparse and powers of two) and directed ones. Probe sets put the sum
of each neuron on both edges of its clamps (a of -1, 0, 127, 128, 32767 and
32768) and each output sum on the edges of its clamps (-1, 0, 63 and 64, then
8191 and 8192 for pT and 1023 and 1024 for the impact parameter). Two sets
with every weight and bias at a rail reach the extremes of the sums, a from
-422,912 to 425,983 and y from -261,248 to 259,462, with the inputs saturated. The inputs reach -192 and 190, the
largest distances of a fired layer in the engine, and the saturation at -256
and 255 of the unit's own formula. The generator counts each of these cases
on crossings whose result is not in doubt and stops with an error if one is
missing. It also checks its network words against the classifier on the
model's crossings.

Every address from 0x002000 to 0x0020FF is read before the first write, every
address that holds no weight is written, and every weight is written with a
bit set above its field and read back. Each of the 50 weight writes in mid-run
changes one `W1`, `B1`, `W2` or `B2` register by a large step while nine
crossings pass, and every candidate of those crossings is chosen so that its
word differs between the old and the new weights. A crossing that enters the
network before the request must show the old words, one that enters after the
answer the new ones, and one in between either, but the same for all three
candidates. Once a crossing has shown the new weights, no later crossing may
show the old ones. The log gives, per register kind, the latest crossing that
kept the old weights and the earliest that took the new ones, in cycles from
the request.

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
- The network reset acts in the same way, and an access in flight at its edge
  must never be answered. A crossing presented while `rst` is high is lost.
- A crossing enters the network in its `in_valid` cycle. One that enters in
  the cycle of the request or of the answer may take either set of weights.
- `CONFIG_CLEAR` has no answer, so the testbench takes it as answered 10
  cycles after the pulse, the latest answer of an access. When a reset falls
  in that time, the clear is taken as answered 11 cycles after the last reset
  cycle.
- A write cut by a reset may or may not have landed. Until the next change
  the crossings may show either value, and so may a read in the first cycle
  after the reset. The vectors then write the same value again.
- A refused write leaves its register as it was. `reg_err` and `reg_rdata` are
  compared only in the `reg_ack` cycle. `reg_we`, `reg_addr` and `reg_wdata`
  hold from the request until the cycle before the answer and are random
  otherwise, and `reg_wdata` is random for a read.
- The weights read as zero before the first write, as after device
  configuration. The vectors never issue an access while a clear is pending,
  except for reads that accept both values.
- `in_candidate` and `in_phis` are random outside the three cycles of a
  crossing, and `in_charge` outside its `in_valid` cycle. A missing candidate
  is all zero, including in position 1 ahead of a candidate in position 2.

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
| `network.hex` | crossing | `0 delay change charge candidates phis old new` |
| `network.hex` | write | `1 delay change address data error` |
| `network.hex` | read | `2 delay address data other error` |
| `network.hex` | reset | `3 delay cycles` |
| `network.hex` | clear | `4 delay change` |

In `network.hex` every record starts `delay` cycles after the record before
it, so records with a delay of 0 share a cycle. `change` numbers the weight
changes (successful writes and clears) in order. On a crossing it names the
latest change that started at or before it, and `old` and `new` are the words
before and after that change, equal when the crossing cannot fall in its
window. A read accepts `data` or `other`. The delays, the change numbers and
`error` are decimal.
