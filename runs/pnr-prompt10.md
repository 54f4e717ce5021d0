# Full place and route of the prompt image

These runs place and route the whole prompt image: ten triplets, all 32 input
lanes and 8 output lanes, on the LFE5U-85F, speed grade 8, CABGA756, with
yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1. Every run so far
used `--timing-allow-fail`, so that a run with failing clocks still reports
them. The release target never does.

    make synth
    make pnr SEED=1 PNR_EXTRA=--timing-allow-fail

## Committed design: placement does not legalise

The netlist of commit 338f658 (the first with ABC9 run to completion) was
placed on seeds 1, 2 and 3 with the static placer, and once with the HeAP
placer on seed 1. None has reached routing.

| Run | Placer | Outcome at the time of writing |
| --- | --- | --- |
| seeds 1, 2, 3 | static | in strict legalisation of 70,835 cells for over an hour |
| seed 1 | HeAP | first iteration took 1088 s, legalised wire length 86 times the solved one |
| seed 1, attempt limit | HeAP, `--placer-heap-cell-placement-timeout 100000` | stopped after 20,069 attempts on one flip-flop |

    Info:     at iteration #1, type ALL: wirelen solved = 35048, spread = 2179268, legal = 3027957; time = 1088.22s
    ERROR: Unable to find legal placement for cell 'out_link.u_core.read_sync_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 20070 attempts, check constraints and utilisation.

The netlist is larger than the architecture's budget and dense in flip-flops:

| Resource | Used | Device | Share | Budget |
| --- | --- | --- | --- | --- |
| LUT4 (logic, carry, RAM) | 54,072 | 83,640 | 64 % | 45,800 (55 %) |
| flip-flops | 59,706 | 83,640 | 71 % | not budgeted |
| DP16KD | 120 | 208 | 57 % | 154 with the later units |
| TRELLIS_DPR16X4 | 666 | | | |
| flip-flop control sets | 2,572, of which 1,460 hold one or two flip-flops | | | |

A diagnostic run of the same commit with eight triplets instead of ten
(`make synth pnr TRIPLETS=8`, static placer, seed 1) had 50,613 flip-flops
(61 %) and 44,798 LUTs, and legalised its 61,976 cells in a few minutes:

    Info: HPWL after legalise: 573526.000000 (delta: 118696.125000)
    Info: SA placement time 627.32s

Its placer estimates, before routing, were `engine_clk` 76.6 MHz, left word
clock 135.5 MHz, right word clock 144.3 MHz, output word clock 162.9 MHz,
`osc_clk` 116.4 MHz and `usb_clk` 125.1 MHz. It was still routing when this
record was written, and it is not the full image.

The cause is taken to be the flip-flop density with fragmented control sets:
a slice's two flip-flops share clock, clock enable and set/reset, so each
small control set takes a slice of its own, and 71 % of all flip-flops leaves
the legaliser little room. This is a working explanation from the figures
above, which the eight-triplet run supports, not a proof. The flip-flop that stopped the limited run (output link,
its own clock enable and synchronous set) fits the explanation.

## Earlier run of the working tree: placed and routed

One full-size run was made earlier in the day on the working tree, before the
engine had its final fan-out and before the link check had its XOR-tree CRC.
It has no commit of its own, so its figures show the structure of the problem
and are not a result of the committed design. It used the static placer on
seed 1, placed 57,698 cells with 47,083 flip-flops (56 %) and 63,454 LUT cells,
and routed 255,618 arcs in about 45 minutes.

| Clock | Constraint (MHz) | Achieved (MHz) |
| --- | --- | --- |
| `engine_clk` | 120.00 | 53.71 (FAIL) |
| left word clock | 140.02 | 125.03 (FAIL) |
| right word clock | 140.02 | 136.95 (FAIL) |
| output word clock | 140.02 | 163.85 |
| `osc_clk` | 125.00 | 199.48 |
| `usb_clk` | 60.00 | 112.91 |

| Clock | Worst path | Cause | Fix |
| --- | --- | --- | --- |
| `engine_clk` | link check, CRC of the frame | a 100-step serial CRC loop | replaced by the XOR-tree CRC (`otf_link_crc`) before commit; not yet seen in a full run |
| left word clock | link reset synchronizer to the lane clock enables, 7.32 ns of routing | one reset flop fans out to all eight lanes of two links | replicate the synchronized reset per lane |
| right word clock | lane BX counter carry chain into its compare | counter, compare and write address in one cycle | register the compare |

The placement picture of that run is `pnr-prompt10-worktree.png`: each
triplet in its own colour around its RAM row, link receivers white, engine
shell orange, sorter black, other logic grey.

## Fixes planned

1. Cut flip-flops: the triplet carries about 3,570 flip-flops against a budget
   of about 2,200 LUTs, mostly pipeline copies of distances; register only the
   chosen stub's address and the lane's reference layer per stage.
2. Share one eye scan between the eight lanes of a link. The receive fabric of
   one link is 4,777 LUT cells out of 5,800 budgeted for all four links.
3. Bring the reset style of the units to one kind (synchronous, no reset where
   none is needed) so that fewer control sets are formed.
4. Keep the per-triplet fan-out copies of the engine, which the engine needs for
   120 MHz, and measure again once the flip-flop count is down.

## Not checked

Hold is not shown: nextpnr prints hold results only when it finds a violation.
The phase-reference bound of the specification's "Output phase" and the routed
delays of the link-buffer and output-buffer crossings were not read from any
run. Only seed 1 reached routing.
