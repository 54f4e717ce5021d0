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

## Commit e75c220 against commit fa33633: the lanes' nearer-stub test

The mean read address copies (commits c6d2875 and 35ed6ba) took the
displaced image from 48,669 LUTs, the figure listed for its budget miss at
release 1.1, to 49,262. Most of it was two LUT4 more in each of the 240
lanes of the flattened engine, where ABC mapped the nearer-stub test in five
LUTs instead of three (`runs/triplet-cells.md`, "The nearer-stub test
instantiated"). Commit e75c220 instantiates that test and the position
select, and drops the inverter in front of lane 1's pattern RAM address.

`make synth` (LUTs are LUT4 plus two per CCU2C, the figure of the synthesis
budget check; the shell is one netlist for every image and did not change
between commits fa33633 and e75c220):

| Image | Commit | Shell | Engine | Image | Budget line |
| --- | --- | --- | --- | --- | --- |
| prompt, ten triplets | 15d57db | 14,945 | 28,062 | 43,007 | 94 % of 45,800 |
| prompt, ten triplets | fa33633 | 14,979 | 28,555 | 43,534 | 95 % |
| prompt, ten triplets | e75c220 | 14,979 | 28,035 | 43,014 | 94 % |
| displaced, ten triplets | 15d57db | 14,945 | 33,724 | 48,669 | 106 % of 45,800 |
| displaced, ten triplets | fa33633 | 14,979 | 34,283 | 49,262 | 108 % |
| displaced, ten triplets | e75c220 | 14,979 | 33,483 | 48,462 | 106 % |
| prompt, eleven triplets | fa33633 | 14,979 | 31,003 | 45,982 | 96 % of 48,000 |
| prompt, eleven triplets | e75c220 | 14,979 | 30,870 | 45,849 | 96 % |
| displaced, eleven triplets | fa33633 | 14,979 | 36,123 | 51,102 | 106 % of 48,000 |
| displaced, eleven triplets | e75c220 | 14,979 | 36,024 | 51,003 | 106 % |
| prompt, ten triplets | 2a0f37b to 95a1636 | 14,979 | 27,917 | 42,896 | 94 % |
| displaced, ten triplets | 2a0f37b, 5859a4c, 56257a5 | 14,979 | 33,480 | 48,459 | 106 % |
| displaced, ten triplets | 95a1636 (reverted) | 14,979 | 33,473 | 48,452 | 106 % |
| prompt, eleven triplets | 2a0f37b to 95a1636 | 14,979 | 30,817 | 45,796 | 95 % |
| displaced, eleven triplets | 2a0f37b, 5859a4c, 56257a5 | 14,979 | 35,998 | 50,977 | 106 % |
| displaced, eleven triplets | 95a1636 (reverted) | 14,979 | 36,004 | 50,983 | 106 % |

Flip-flops are the same at commits fa33633, e75c220 and 2a0f37b in every
image (53,979 and 57,876 with ten triplets). Commit 2a0f37b instantiates the
mean RAMs, so that each layer's address copy drives them
(`runs/pnr-closure.md`); commit 5859a4c fixes ABC's depth target for the
engine at 2,939 ps, which leaves every netlist of commit 2a0f37b as it was
(the joined netlists are the same byte for byte); commit 95a1636 registers
the network's bias and output-weight enables, 23 flip-flops, and the hidden
neurons' token copies lose their second stage, which nothing reads now, so
the displaced image has 16 flip-flops more (57,892). With the depth target
fixed, that change took 7 LUTs off the image with ten triplets and added 6
to the image with eleven; a change to the network's read-back, tried
without the target, had added 286 LUTs to the displaced engine, of which
the change itself accounted for about 64. Commit 95a1636 was reverted after
its release run failed (`runs/pnr-closure.md`, release run AU), so the
main line (commit 3b777fb) has the netlists of commit 2a0f37b: prompt
42,896 and displaced 48,459 LUTs, and 45,796 and 50,977 with eleven
triplets. The engine figures of commit 15d57db
come from the build folders of release run AP, those of commit fa33633 from
clean clones and from release run AQ (commit 614d333, the same RTL), and
those of commit e75c220 from the clean clone of release run AR and from the
main build; each figure was the same in every build that made it. The
engines of the ten-triplet images fell by 520 (prompt) and 800 LUTs
(displaced), against the 600 of the lanes (480) and the inverters (120);
the difference is ABC mapping other engine logic differently, which was not
traced further. The eleven-triplet images, whose lanes ABC had already
mapped in three LUTs, fell by 133 and 99 LUTs.

The synthesis budget check (`scripts/check_synth.py`) now fails an image
above its limit: the budget, or for an image that misses it, the best
figure listed for the miss in the README's known issues. Commit e75c220
held the displaced image with ten triplets to 48,669, its figure at release
1.1, and the displaced image with eleven triplets, listed for the first
time, to 51,003; release run AR ran with these limits. The limits then
followed the figures down: 48,462 (commit 3deb17c), then 48,459 and 50,977
(commit 2a0f37b), which the main line keeps. On the netlist of commit
fa33633 the check fails:

    check-synth: budget 10 triplets: LUTs 49262 of 45800 (108 %), DP16KD 148 of 154, MULT18X18D 98 of 100
    check-synth: FAIL displaced with 10 triplets takes 49262 LUTs, above its limit of 48462

and on that of commit e75c220 it passes:

    check-synth: budget 10 triplets: LUTs 48462 of 45800 (106 %), DP16KD 148 of 154, MULT18X18D 98 of 100
    check-synth: displaced with 10 triplets within its limit of 48462 LUTs

On the main line, in the clean clone of release run AT:

    check-synth: budget 10 triplets: LUTs 48459 of 45800 (106 %), DP16KD 148 of 154, MULT18X18D 98 of 100
    check-synth: displaced with 10 triplets within its limit of 48459 LUTs

It also fails on the netlist of release 1.1 (48,669 LUTs) now. `make
check-synth-selftest` (CI) requires the check to fail one LUT above each
ten-triplet limit and to pass at it.

`make utilization` per unit (hierarchy kept), commit fa33633 before and
e75c220 after, LUTs with the CCU2C counted twice:

| Unit | LUT budget | prompt before | prompt after | displaced before | displaced after | FF prompt | FF displaced |
| --- | --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 5800 | 6792 | 6792 | 6792 | 6792 | 7492 | 7492 |
| Reference-hit and distance prep | 3000 | 1606 | 1606 | 1606 | 1606 | 1330 | 1330 |
| Pattern triplet | 22000 | 23637 | 23007 | 23637 | 22998 | 25500 | 25500 |
| Sort and ghost busting | 3000 | 3860 | 3860 | 3411 | 3411 | 12973 | 13406 |
| pT and impact-parameter network | 4500 | 0 | 0 | 5877 | 5878 | 0 | 3194 |
| Latency buffer, event builder | 2500 | 1741 | 1741 | 1741 | 1741 | 2131 | 2131 |
| Gigabit MAC, readout | 2000 | 1838 | 1838 | 1837 | 1817 | 1281 | 1281 |
| Host bridge, registers, playback | 2200 | 4570 | 4570 | 4570 | 4570 | 4618 | 4618 |
| Output link | 800 | 613 | 613 | 613 | 613 | 577 | 577 |
| Total | 45800 | 44657 | 44027 | 50084 | 49426 | 55902 | 59529 |

Flip-flops are the same before and after. The triplets fell by 630 and 639
LUTs (10,757 to 10,127 and 10,118 LUT4; the CCU2C stay at 6,440). The
per-unit synthesis maps each module on its own, so there the lanes took 17
LUT4 before in both images, as the triplet alone does. The mean read address
copies are counted in the sort row, which holds the engine's own registers.
The MAC row of the displaced image moved by 20 LUTs with no change to its
RTL.

On commit 56257a5, whose RTL is the main line's, the mean RAMs are a module
of their own, which `make utilization` counts in the triplet row (without
that row the script stops with "module otf_mean_ram has no budget row").
The triplets take 23,007 LUTs in both images (10,127 LUT4, 6,440 CCU2C),
and the totals are 44,027 (prompt) and 49,455 (displaced). The other rows
are those of commit e75c220 above but, in the displaced image, the links
(6,791) and the MAC (1,838), which moved again with no change to their
RTL.

nextpnr, `scripts/unit_cells.py` on the routed netlists of the committed
seed 2 of release runs AQ (commit 614d333, before) and AT (commit 56257a5,
after):

| Unit | prompt COMB before | after | displaced COMB before | after | prompt FF | displaced FF |
| --- | --- | --- | --- | --- | --- | --- |
| LVDS receive, align, unpack | 7999 | 7999 | 7999 | 7999 | 7205 | 7205 |
| Reference-hit and distance prep | 1874 | 1862 | 1862 | 1874 | 1064 | 1064 |
| Pattern triplet | 26636 | 26036 | 26626 | 26040 | 25520 | 25520 |
| pT and impact-parameter network | 0 | 0 | 5952 | 5757 | 0 | 3184 |
| Sort and ghost busting | 3017 | 2991 | 3177 | 3143 | 11676 | 12389 |
| Latency buffer, event builder | 1845 | 1845 | 1845 | 1845 | 2129 | 2129 |
| Gigabit MAC, readout | 1792 | 1792 | 1792 | 1792 | 1281 | 1281 |
| Output link | 925 | 925 | 925 | 925 | 578 | 578 |
| Host bridge, registers, playback | 3516 | 3516 | 3516 | 3516 | 4333 | 4333 |
| unassigned | 3492 | 3492 | 3706 | 3706 | 171 | 171 |
| Total | 51096 | 50458 | 57400 | 56597 | 53957 | 57854 |

Flip-flops are the same before and after in every row. The triplets lost
600 and 586 packed LUT cells. The shell rows are the same cells, as the lock
requires.
