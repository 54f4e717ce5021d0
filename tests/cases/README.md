# Test cases

The case folders are generated and are not edited by hand. Each is written,
and checked against the reference model, by

    python3 scripts/make_cases.py --case NAME

| Folder | Case |
| --- | --- |
| `short` | the short CI case: four muon shapes with layer-0 reference hits, replayed |
| `two_muon_ghost` | two close muons where pairwise ghost busting would keep one |
| `three_muons` | crossings with three output candidates, and with four kept candidates of which three are sent |

Their files (`case.txt`, `lanes.hex`, `expected.hex`, `host.hex`,
`host_response.hex`) carry no header line, because the top-level testbench
reads them line by line. `tables/prompt10.txt` is written by
`scripts/make_tables.py` and names its command in its first line.
`pin_faults.txt` is written by hand: one planted pin fault per line for the
pin check's self-test.
