# Test cases

The case folders are generated and are not edited by hand. Each is written,
and checked against the reference model, by

    python3 scripts/make_cases.py --case NAME

| Folder | Case |
| --- | --- |
| `short` | the short CI case: four muon shapes with layer-0 reference hits, replayed |
| `two_muon_ghost` | two close muons where pairwise ghost busting would keep one |
| `three_muons` | crossings with three output candidates, and with four kept candidates of which three are sent |
| `displaced_short` | the displaced short case: two prompt and two displaced muon shapes, displaced image |
| `displaced_saturate` | network inputs at the largest distances that fire, with every clamp of the network reached, displaced image |
| `displaced_wrap` | one muon in every crossing from BX 3552 across the orbit wrap to BX 11, displaced image; written by `python3 tb/top/make_wrap_case.py` |

Their files (`case.txt`, `lanes.hex`, `expected.hex`, `host.hex`,
`host_response.hex`) carry no header line, because the top-level testbench
reads them line by line. `tables/prompt10.txt` is written by
`scripts/make_tables.py` and names its command in its first line.
`tables/displaced10.txt` is written by `scripts/make_tables.py --displaced`
and then `scripts/fit_network.py`, which adds the network weights.
`pin_faults.txt` is written by hand: one planted pin fault per line for the
pin check's self-test.

Two small designs are written by hand for the place-and-route checks.
`hold/` holds a register pair whose capture clock passes through four LUTs,
with its pins, for the hold check's self-test (`make hold-selftest`).
`lock/` holds a counter on a carry chain and a distributed RAM, with its
pins, for the shell lock's self-test (`make shell-lock-selftest`).
`pair/` holds a LUT that drives the DI of two shell flip-flops and one of the
engine, and a flip-flop with constant data, for the self-test of the
flip-flop pairing (`make pair-flops-selftest`).
`crossings/` holds the backplane capture, the slot and crossing counters, the
close of the count of accepts not served and the output phase reference
around the real clock structure, with the top level's pins and cell names,
for the self-test of the crossing script and of the crossing sites
(`make crossings-selftest`). Its `PLANTED` parameter sends the crossing
toggle through six LUTs.
`fold/lone.v` holds flip-flops with a synchronous reset or enable of their
own, a pair that shares one and an asynchronous reset, for the self-test of
the control-set fold (`make fold-lone-controls-selftest`).
`carry/chains.v` holds a sum whose carry out nothing reads and a compare that
reads its own, for the self-test of the carry-output cut
(`make cut-carry-outs-selftest`).
`equiv/rewrites.v` holds both of these with flip-flops of constant data, a
LUT on the data of two flip-flops and a distributed RAM, so that every
netlist rewrite changes a cell, for the self-test of the rewrites'
equivalence check (`make netlist-equiv-selftest`).
`far/` holds three register stages around a sum (`far.v`) and a pre-route
script (`plant.py`) that moves one of the flip-flops to the far corner of the
die, for the self-test of the far-cell pull (`make pull-far-cells-selftest`).
`constants/multiply.v` holds two registered products, for the self-test of the
local constant drivers of the multipliers (`make local-constants-selftest`).
