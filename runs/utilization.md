# Utilization per unit

Each table maps the instances of the design onto the rows of the
requirements' budget. The yosys counts come from `make utilization`, a
synthesis of the whole image with the hierarchy kept (`synth_ecp5 -nowidelut
-noflatten`, `read_slang --best-effort-hierarchy`), read by
`scripts/unit_utilization.py`. Logic that the flattened flow optimizes across
unit boundaries is counted in its own unit here, so the totals are a little
above those of `make synth` (55,752 against 54,371 LUTs for commit 8fba118).
LUTs count a CCU2C as two. The nextpnr counts come from the routed netlist
through `scripts/unit_cells.py`, which goes by instance names; cells whose
names carry no instance path are listed as unassigned.

## Yosys, prompt image, before (commit 8fba118)

| Unit | LUT4 | CCU2C | LUTs | budget | DPR16X4 | FF | DP16KD | budget | MULT18X18D | budget |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 13825 | 1480 | 16785 | 5800 | 160 | 12240 | 0 | 0 | 0 | 0 |
| Reference-hit and distance prep | 997 | 306 | 1609 | 3000 | 0 | 1330 | 0 | 0 | 0 | 0 |
| Pattern triplet | 18508 | 6240 | 30988 | 22000 | 480 | 22870 | 120 | 120 | 0 | 0 |
| Sort and ghost busting | 3215 | 174 | 3563 | 3000 | 0 | 11554 | 0 | 0 | 0 | 0 |
| pT and impact-parameter network | 0 | 0 | 0 | 4500 | 0 | 0 | 0 | 3 | 0 | 100 |
| Latency buffer, event builder | 0 | 0 | 0 | 2500 | 0 | 0 | 0 | 16 | 0 | 0 |
| Gigabit MAC, readout | 0 | 0 | 0 | 2000 | 0 | 0 | 0 | 4 | 0 | 0 |
| Host bridge, registers, playback | 1640 | 275 | 2190 | 2200 | 0 | 2662 | 0 | 11 | 0 | 0 |
| Output link | 585 | 16 | 617 | 800 | 29 | 577 | 0 | 0 | 0 | 0 |
| Total | 38770 | 8491 | 55752 | 45800 | 669 | 51233 | 120 | 154 | | |

## Yosys, prompt image, after (commit fbac604)

| Unit | LUT4 | CCU2C | LUTs | budget | DPR16X4 | FF | DP16KD | budget | MULT18X18D | budget |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 5555 | 560 | 6675 | 5800 | 160 | 7012 | 0 | 0 | 0 | 0 |
| Reference-hit and distance prep | 1001 | 306 | 1613 | 3000 | 0 | 1330 | 0 | 0 | 0 | 0 |
| Pattern triplet | 18490 | 6240 | 30970 | 22000 | 480 | 22870 | 120 | 120 | 0 | 0 |
| Sort and ghost busting | 3492 | 174 | 3840 | 3000 | 0 | 12073 | 0 | 0 | 0 | 0 |
| pT and impact-parameter network | 0 | 0 | 0 | 4500 | 0 | 0 | 0 | 3 | 0 | 100 |
| Latency buffer, event builder | 1067 | 236 | 1539 | 2500 | 15 | 2088 | 14 | 16 | 0 | 0 |
| Gigabit MAC, readout | 1235 | 266 | 1767 | 2000 | 0 | 1279 | 2 | 4 | 0 | 0 |
| Host bridge, registers, playback | 3742 | 407 | 4556 | 2200 | 0 | 4372 | 12 | 11 | 0 | 0 |
| Output link | 586 | 16 | 618 | 800 | 29 | 577 | 0 | 0 | 0 | 0 |
| Total | 35168 | 8205 | 51578 | 45800 | 684 | 51601 | 148 | 154 | | |

## Yosys, displaced image (commit fbac604)

| Unit | LUT4 | CCU2C | LUTs | budget | DPR16X4 | FF | DP16KD | budget | MULT18X18D | budget |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 5554 | 560 | 6674 | 5800 | 160 | 7012 | 0 | 0 | 0 | 0 |
| Reference-hit and distance prep | 993 | 306 | 1605 | 3000 | 0 | 1330 | 0 | 0 | 0 | 0 |
| Pattern triplet | 18516 | 6240 | 30996 | 22000 | 480 | 22870 | 120 | 120 | 0 | 0 |
| Sort and ghost busting | 3030 | 174 | 3378 | 3000 | 60 | 12313 | 0 | 0 | 0 | 0 |
| pT and impact-parameter network | 3872 | 419 | 4710 | 4500 | 0 | 2774 | 0 | 3 | 98 | 100 |
| Latency buffer, event builder | 1060 | 236 | 1532 | 2500 | 15 | 2088 | 14 | 16 | 0 | 0 |
| Gigabit MAC, readout | 1241 | 266 | 1773 | 2000 | 0 | 1279 | 2 | 4 | 0 | 0 |
| Host bridge, registers, playback | 3766 | 407 | 4580 | 2200 | 0 | 4373 | 12 | 11 | 0 | 0 |
| Output link | 586 | 16 | 618 | 800 | 29 | 577 | 0 | 0 | 0 | 0 |
| Total | 38618 | 8624 | 55866 | 45800 | 744 | 54616 | 148 | 154 | | |

## nextpnr, prompt image, before (commit b8bd4ea, seed 4) and after (commit fbac604, seed 2)

Before:

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 17155 | 11605 | 160 | 0 | 0 |
| Reference-hit and distance prep | 1787 | 1064 | 0 | 0 | 0 |
| Pattern triplet | 33466 | 22890 | 480 | 120 | 0 |
| pT and impact-parameter network | 0 | 0 | 0 | 0 | 0 |
| Sort and ghost busting | 2969 | 10777 | 0 | 0 | 0 |
| Latency buffer, event builder | 0 | 0 | 0 | 0 | 0 |
| Gigabit MAC, readout | 0 | 0 | 0 | 0 | 0 |
| Output link | 857 | 529 | 26 | 0 | 0 |
| Host bridge, registers, playback | 2137 | 2496 | 0 | 0 | 0 |
| unassigned | 7334 | 0 | 0 | 0 | 0 |
| Total | 65705 | 49361 | 666 | 120 | 0 |

After:

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 7844 | 6738 | 160 | 0 | 0 |
| Reference-hit and distance prep | 1795 | 1064 | 0 | 0 | 0 |
| Pattern triplet | 33460 | 22890 | 480 | 120 | 0 |
| pT and impact-parameter network | 0 | 0 | 0 | 0 | 0 |
| Sort and ghost busting | 3026 | 10500 | 0 | 0 | 0 |
| Latency buffer, event builder | 1631 | 2053 | 15 | 14 | 0 |
| Gigabit MAC, readout | 1787 | 1279 | 0 | 2 | 0 |
| Output link | 844 | 529 | 26 | 0 | 0 |
| Host bridge, registers, playback | 4010 | 4254 | 0 | 12 | 0 |
| unassigned | 6815 | 0 | 0 | 0 | 0 |
| Total | 61212 | 49307 | 681 | 148 | 0 |

The links went from 17,155 to 7,844 TRELLIS_COMB and from 11,605 to 6,738
flip-flops with one eye scan per link and one reset style. They are still
above their budget of 5,800 LUTs in yosys (6,675) because the link check in
the engine, which unpacks and checks the frames, is counted with them. The
shell units added here take 5,291 TRELLIS_COMB together: 1,631 for the
latency buffer and event builder, 1,787 for the MAC and the readout's
oscillator side, and 1,873 more in the host row for the monitor, playback,
the second bus crossing and the I/O registers. The pattern triplets, at 30,970 LUTs against 22,000, are the
largest overrun and were not changed in this round.

## Commit 9a36f65, both images

`make utilization IMAGE=displaced` and `make utilization IMAGE=prompt` on
commit 9a36f65 first failed with "module otf_copy has no budget row": the
kept register copy, added in commit 3636829, is instantiated by the engine
shell, the engine, the playback and the top, and had no row. The check now
counts a shared helper module (`otf_copy`) in the row of the unit that
instantiates it and still fails on any other module without a row. The
nextpnr counts of the network were also put in the sort row, because its
instance path is `engine_shell.engine.g_displaced.u_network`;
`scripts/unit_cells.py` now matches it. The tables below come from these two
fixed scripts (yosys, `make utilization`) and from the routed netlists of
seed 2 of release run AE (nextpnr).

Yosys, displaced image:

| Unit | LUT4 | CCU2C | LUTs | budget | DPR16X4 | FF | DP16KD | budget | MULT18X18D | budget |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 5548 | 560 | 6668 | 5800 | 160 | 7236 | 0 | 0 | 0 | 0 |
| Reference-hit and distance prep | 993 | 306 | 1605 | 3000 | 0 | 1330 | 0 | 0 | 0 | 0 |
| Pattern triplet | 10733 | 6440 | 23613 | 22000 | 480 | 25500 | 120 | 120 | 0 | 0 |
| Sort and ghost busting | 3032 | 174 | 3380 | 3000 | 60 | 12547 | 0 | 0 | 0 | 0 |
| pT and impact-parameter network | 3982 | 419 | 4820 | 4500 | 0 | 3038 | 0 | 3 | 98 | 100 |
| Latency buffer, event builder | 1271 | 239 | 1749 | 2500 | 14 | 2131 | 14 | 16 | 0 | 0 |
| Gigabit MAC, readout | 1304 | 266 | 1836 | 2000 | 0 | 1281 | 2 | 4 | 0 | 0 |
| Host bridge, registers, playback | 4208 | 486 | 5180 | 2200 | 0 | 5045 | 12 | 11 | 0 | 0 |
| Output link | 584 | 16 | 616 | 800 | 29 | 577 | 0 | 0 | 0 | 0 |
| Total | 31655 | 8906 | 49467 | 45800 | 743 | 58685 | 148 | 154 | | |

Yosys, prompt image: the same figures but for the prep (1,609 LUTs), the
triplets (23,608), the sort (3,835 LUTs, 0 DPR16X4, 12,248 FF), no network
and the output link (613); 45,090 LUTs, 55,348 FF in total.

nextpnr, seed 2 of release run AE (and, last column, the eleven-triplet
displaced image of the same commit, seed 2 without a lock):

| Unit | prompt COMB | prompt FF | displaced COMB | displaced FF | displaced MULT18X18D | eleven COMB | eleven FF |
| --- | --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 7974 | 6949 | 7974 | 6949 | 0 | 7974 | 6949 |
| Reference-hit and distance prep | 1868 | 1064 | 1860 | 1064 | 0 | 1869 | 1064 |
| Pattern triplet | 26182 | 25520 | 26191 | 25520 | 0 | 28785 | 28072 |
| pT and impact-parameter network | 0 | 0 | 4804 | 3028 | 98 | 4808 | 3038 |
| Sort and ghost busting | 3004 | 10951 | 3138 | 11533 | 0 | 3375 | 12205 |
| Latency buffer, event builder | 1851 | 2129 | 1851 | 2129 | 0 | 1851 | 2129 |
| Gigabit MAC, readout | 1788 | 1281 | 1788 | 1281 | 0 | 1788 | 1281 |
| Output link | 920 | 578 | 920 | 578 | 0 | 920 | 578 |
| Host bridge, registers, playback | 4482 | 4760 | 4482 | 4760 | 0 | 4482 | 4760 |
| unassigned | 3139 | 171 | 3281 | 171 | 0 | 3509 | 171 |
| Total | 51208 | 53403 | 56289 | 57013 | 98 | 59361 | 60247 |

Against the budget in yosys LUTs: the triplets (23,613 against 22,000, from
30,970 on commit fbac604), the host row (5,180 against 2,200, with the
register copies, the monitor, the playback and both bus crossings), the
links (6,668 against 5,800, with the link check counted in them), the
network (4,820 against 4,500) and the sort (3,380 against 3,000) are over;
the total is 49,467 LUTs against 45,800. The playback memory takes 12
DP16KD against 11. Every image fits the device: the eleven-triplet image
fills 70 % of the TRELLIS_COMB and 72 % of the flip-flops.

## Release run AH (commit 74e18eb's RTL, shell locked)

`scripts/unit_cells.py` on the routed netlists of the committed seed 2 of
each image of release run AH and of eleven-triplet seed 1 around the same
lock. The script counts 50 more TRELLIS_COMB than nextpnr's utilization
line (56,789 and 59,837 for the displaced images), which is read after
packing. `make utilization` was not run on this RTL.

| Unit | prompt COMB | prompt FF | displaced COMB | displaced FF | eleven COMB | eleven FF |
| --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 7983 | 6949 | 7983 | 6949 | 7983 | 6949 |
| Reference-hit and distance prep | 1860 | 1064 | 1870 | 1064 | 1865 | 1064 |
| Pattern triplet | 26660 | 25520 | 26193 | 25520 | 28796 | 28072 |
| pT and impact-parameter network | 0 | 0 | 5881 | 3182 | 5893 | 3192 |
| Sort and ghost busting | 3038 | 10951 | 3145 | 11665 | 3355 | 12340 |
| Latency buffer, event builder | 1845 | 2129 | 1845 | 2129 | 1845 | 2129 |
| Gigabit MAC, readout | 1786 | 1281 | 1786 | 1281 | 1786 | 1281 |
| Output link | 920 | 578 | 920 | 578 | 920 | 578 |
| Host bridge, registers, playback | 3867 | 4333 | 3867 | 4333 | 3867 | 4333 |
| unassigned | 3135 | 171 | 3349 | 171 | 3577 | 171 |
| Total | 51094 | 52976 | 56839 | 56872 | 59887 | 60109 |

Against release run AE (commit 9a36f65): the playback fix takes 615
TRELLIS_COMB and 427 flip-flops off the host row, and the network's four
feature subtractions and its bias and read-back registers add 1,077
TRELLIS_COMB and 154 flip-flops to the network; the sorter's serial copies
add 132 flip-flops to the sort row. The network's 5,881 packed cells stand
against its 4,500-LUT budget row.
