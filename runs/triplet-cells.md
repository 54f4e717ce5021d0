# Pattern triplet cells and timing

The pattern triplet of commit 2942cee (unchanged since 77add5e, so the same
as in commit fbac604) took 3,942 TRELLIS_COMB and 2,287 flip-flops out of
context, and 3,346 TRELLIS_COMB and 2,289 flip-flops per triplet in the
routed prompt image of fbac604 on seed 2. A breakdown by sub-block showed
where the cells went, and the triplet was reworked without a change of
function. It now takes 3,033 TRELLIS_COMB and 2,491 flip-flops out of
context and meets 160 MHz with at least 31 MHz to spare. Its ports, its
depth (`TRIPLET_DEPTH` 10) and its outputs are the same cycle for cycle.

You can repeat the figures with

    make engine-ooc-triplet    # synthesis and out-of-context place and route
    make utilization           # yosys counts per unit in the whole image
    make synth pack            # prompt image, ten triplets
    make synth pack IMAGE=displaced TRIPLETS=11

## How the cells were counted

Yosys 0.69 synthesized the triplet alone with `flow/ooc/engine_synth.tcl`
(`read_slang`, `synth_ecp5 -nowidelut`). Its LUT count is LUT4 plus two per
CCU2C, as in the utilization record, and the 48 TRELLIS_DPR16X4 of the mean
tables are listed apart. nextpnr-ecp5 0.11.1 placed and routed the same
netlist with `--out-of-context --freq 160 --placer static`. Its
TRELLIS_COMB counts a CCU2C as two, a DPR16X4 as six (four RAM cells and two
held free beside the write slice), and four more for every carry chain,
because the packer feeds each chain's carry in from the fabric and carries
it out again even when nothing uses it. Every register and block RAM was
assigned to the sub-block that its name gives, and every combinational cell
to the sub-block of the registers it feeds. A cell that feeds more than one
sub-block is listed as shared. The same attribution was run on the Yosys
netlist and on the routed netlist that nextpnr wrote with `--write`.

## Counts before and after

Seed 1, out of context. The lanes are the 24 copies (12 layers, two RAM
ports) of the window and nearest-stub logic.

| Sub-block | Yosys LUTs before | after | TRELLIS_COMB before | after | FF before | after |
| --- | --- | --- | --- | --- | --- | --- |
| Lanes: mean subtract and window | 576 | 552 | 768 | 744 | 390 | 414 |
| Lanes: nearest stub and position | 720 | 528 | 816 | 624 | 222 | 222 |
| Stub choice delay | 0 | 0 | 0 | 0 | 168 | 168 |
| Pattern RAM address, clear and entries | 124 | 119 | 124 | 119 | 246 | 480 |
| Mean tables (48 DPR16X4) | 0 | 0 | 288 | 288 | 0 | 0 |
| Table write and read-back | 165 | 129 | 165 | 129 | 261 | 243 |
| Adders | 588 | 412 | 828 | 488 | 456 | 420 |
| Fired layers and their count | 252 | 252 | 252 | 252 | 294 | 294 |
| Compare and best pick | 228 | 228 | 252 | 252 | 250 | 250 |
| Shared | 447 | 123 | 449 | 137 | 0 | 0 |
| Total | 3,100 | 2,343 | 3,942 | 3,033 | 2,287 | 2,491 |

A lane took 66 TRELLIS_COMB before and 57 after, with 12 more for its mean
table. Before, the shared row is the clear of layers without a hit (432 LUT4, 18
per lane), which feeds the adders, the fired marks and the read-back. After,
it is the six pair chains of lane 0 (60 CCU2C), which also carry the
read-back. The 12 DP16KD are unchanged. Carry chains went from 138 to 100,
and the cells that nextpnr adds to them from 552 to 400 TRELLIS_COMB.

## Causes and fixes

The clear of a layer without a hit masked each of the 18 bits of every RAM
output with a LUT in front of the adders, because the output register of the
DP16KD fed the adders directly. The RAM now takes its address straight from
the cycle 2 registers (the lane 0 table multiplexer is the only logic in
front of it), so its own address register is the cycle 3 register. That
frees cycle 5 for a fabric register of the entries, which clears a layer
without a hit through its synchronous reset. This removes the 432 LUTs and
costs 234 flip-flops net (432 entry bits, less 174 address bits and one
stage of 24 clear bits), and the 18-bit write data register goes.

The nearest-stub compare formed x0 - x1 or x0 + x1 with an XOR per bit ahead
of its carry chain (8 LUTs a lane), which was also the deepest path into
`position_q`. The chain is now instantiated, and its LUTs take the subtract
select on input C, which Yosys does not do for an inferred chain. The
same-sign flag is registered in cycle 1.

The window test needed two LUTs per stub on a 10-bit difference. Because the
offset lies within -383 to 383, a 9-bit difference that falls in -64 to 63
never comes from a wrapped value, so the test is one LUT on three bits.

The adders used a carry chain per class and per addition, 30 chains a lane,
each with its four extra cells. The three classes now sit side by side with
a zero bit between them, one chain per addition, and the tree is six pairs,
two sums of three pairs and the total (11 chains a lane). These chains are
instantiated too, because `opt_expr -fine` in `synth_ecp5` splits a packed
sum at its constant bits into one chain per class.

Smaller changes:

- A pattern word is read back from the lane 0 pair sums, which hold only the
  addressed layer in the table slot, instead of a 12-way OR of the entries
  (36 LUTs).
- The mean write and read-back decode use the address bits directly.
- The lane keeps a miss flag, so no inverter feeds the clear.
- The three class compares use the count and the sum only, because the
  valid flag follows from the count.

## Timing

| Seed | Fmax before (MHz) | after (MHz) | Critical path after |
| --- | --- | --- | --- |
| 1 | 174.31 | 197.82 | `offset_q` through the compare chain to `pick_q`, 5.05 ns |
| 2 | 176.77 | 191.57 | `entry_q` through a pair chain and the read-back OR to `tbl_rdata`, 5.22 ns |
| 3 | 167.00 | 197.20 | `offset_q` through the compare chain to `position_q`, 5.07 ns |

    check_fmax: triplet: clock clk 174.31 MHz meets 160.00 MHz
    check_fmax: triplet: DP16KD 12, TRELLIS_COMB 3942, TRELLIS_FF 2287, TRELLIS_RAMW 48
    check_fmax: triplet: clock clk 197.82 MHz meets 160.00 MHz
    check_fmax: triplet: DP16KD 12, TRELLIS_COMB 3033, TRELLIS_FF 2491, TRELLIS_RAMW 48

On seed 1 the latest arrival at `position_q` went from 5.74 to 5.05 ns
(`scripts/pnr_endpoints.py` on a run with `--detailed-timing-report`). The
path into `inside_q` is not in that report, because its last LUT sits in the
flip-flop's own slice, so its depth was taken from the netlist: it went from
four LUT levels (lane 0 mean address multiplexer, mean RAM read, window test
in two) to three, with the same five carry cells. The path into
`position_q` went from four LUT levels and four carry cells to three and
four.

## In the whole image

`make utilization` (prompt, ten triplets) now gives the pattern triplets
23,510 LUTs (10,630 LUT4 and 6,440 CCU2C) and 24,910 flip-flops, against
30,970 and 22,870 in commit fbac604 and a budget of 22,000. The flattened
synthesis gives about 43,085 LUTs for the prompt image (94 % of 45,800)
and about 49,826 for the displaced image with eleven triplets (104 % of
48,000). After packing, the prompt image has 52,474 TRELLIS_COMB (62 %) and
51,443 flip-flops, and the displaced image with eleven triplets 60,485 (72 %)
and 58,013 (69 %).

## Identical outputs

| Check | Result |
| --- | --- |
| `make unit-triplet`, Verilator, seeds 1 to 3 | PASS, 2,511 crossings each, measured depth 10 |
| Triplet testbench in Icarus, seed 1 | PASS, 2,511 crossings |
| Triplet testbench on vectors with a planted error | FAIL at the planted vector, as required |
| Lockstep with the previous triplet, RTL, three seeds | 6,000,000 cycles, no differing bit |
| Lockstep with the previous triplet, synthesized netlist | 1,000,000 cycles, no differing bit |
| Formal, lanes to cycle 2 with the mean tables | proved by k-induction |
| Formal, RAM ports a cycle earlier | proved by k-induction |
| Formal, sums to `best` | proved by k-induction |

The lockstep testbench drives the old and the new triplet with the same
inputs and compares `best`, `tbl_ack` and `tbl_rdata` in every cycle after
the first 20. It loads random tables with 20 to 85 % zero entries, puts
distances on the window edges, on ties between the two stubs and at
saturation, and sends table writes and reads in any slot, with random slot
numbers in one phase of four. The netlist run uses the Yosys models of LUT4,
CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 and a DP16KD model with the read
before write of `otf_pattern_ram`, so it covers the instantiated chains. The
testbench was seen to fail on eight planted changes, among them a tie kept by
the wrong stub, an 8-bit window, a wrong clear of lane 1, a wrong mean
read-back and a wrong C input on a compare and on an adder chain.

The lockstep and formal rows above were run when the rework landed, with a
testbench and proofs that were never committed, so they cannot be repeated.
The checks that replace them are in the repository and are described in
*Lockstep and equivalence in the repository* below.

The formal checks ran in SymbiYosys with Yices from a zero start. The first
proves the lane registers up to the stub choice, the mean tables and the
table pipeline equal. The second takes the same stub choice for both and
proves that the old RAM ports in cycle t carry the new ports of cycle t - 1,
that the clear bits agree, and that a completing pattern read keeps only the
addressed layer. The third takes the same entries and stub choice for both
and proves `best` equal. Each was seen to fail on a planted change. That a
RAM fed a cycle earlier returns the same words a cycle earlier is argued, not
checked. A bounded check of the whole triplet did not get past step 9 in 30
minutes, which is why the check was split in three.

## Not done

- No full image was placed and routed, so the in-context TRELLIS_COMB and
  the routed arrival at `inside_q` and `position_q` are not measured.
- The triplets remain above their budget of 22,000 yosys LUTs (23,510).
- Flip-flops rose by 204 per triplet, mostly for the entry register.
- The prompt image with eleven triplets and the displaced image with ten were
  not synthesized.
- The attribution of cells is not part of the repository, and neither are
  the lockstep testbench and the formal checks that were run with the
  rework. Later checks take their place (see the last section).

## Entries of the even layers dropped on the adders (commit d204a9d)

The entry register cleared a layer without a hit through its synchronous
reset, which gave every triplet 24 resets of 18 flip-flops each beside its
RAMs. With eleven triplets neither the static placer's last legalisation nor
HeAP's legaliser could seat them (`runs/pnr-closure.md`, round Q). The even
layers now register their entries without a reset and keep a drop flag
beside them (one flip-flop per lane), and the six pair chains of each lane
clear their addend on the C input of every CCU2C. The sum LUT of a half is
(A & !C) ^ B and its carry LUT2, which reads only A and B, gives B, which is
the cleared A wherever the sum bit is 0 (INIT 0xC6CC, where the plain adder
has 0x96AA). The fired marks of the even layers take the flag too. No LUT is
added, the triplet gains 12 flip-flops and loses 216 resets, and 12 resets
of 18 flip-flops are left. The outputs are unchanged: `make unit-triplet`
passes on the RTL, and `make netlist-triplet` passes the same 2,511 crossings
on the synthesis branch with the Yosys CCU2C model and fails with 8,104
mismatches when the chains are set back to the plain adder.

## Lockstep and equivalence in the repository (commit d9ca576)

The claim that the reworked triplet gives the outputs of the previous one
cycle for cycle now rests on checks in the repository, run on the RTL of
commit da35882. `tb/lockstep/otf_triplet_reference.sv` is the triplet of
commit 2942cee, the last before the rework (unchanged since 77add5e), with
only its module name changed. Two later commits changed today's triplet.
Commit 6477433 answers a table access one cycle later, from two registered
halves of the read-back OR, so the testbench delays the reference's
`tbl_ack` and `tbl_rdata` by one register. Commit d204a9d changed no port
and no timing. Both triplets run on today's `otf_pattern_ram.sv`, whose
port A holds its last read during a write, and neither has a reset.

The testbench (`tb/lockstep/tb_triplet_lockstep.sv`) writes every mean and
pattern entry first and then drives both triplets with the same random hits,
distances on the window edges, at saturation and on stub ties, pattern words
with 20 to 85 % zero classes and class ties, table writes and read-backs
raised in every slot, and stretches with drawn slot numbers. It compares
`best`, `tbl_ack` and `tbl_rdata` in every cycle after the first 40.

| Command | Compared | Cycles | Result | Time |
| --- | --- | --- | --- | --- |
| `make triplet-lockstep LOCKSTEP_SEEDS="1 2 3 4 5 6"` | today's RTL against the reference | 6 × 999,960 | no differing bit | 52 s |
| `make triplet-lockstep-netlist` | netlist of `make engine-ooc-triplet` against today's RTL | 3 × 999,960 | no differing bit | 205 s |
| `make triplet-equiv` | synthesis branch with the Yosys `CCU2C` model against the simulation branch | every state and input | 9,048 of 9,048 equivalences proven | 38 s |

    PASS tb_triplet_lockstep: 999960 cycles, no differing bit
    tb_triplet_lockstep: valid lane results 458529 and 675062, best class 0/1/2 376801/374686/382104
    tb_triplet_lockstep: requests raised in slot 0/1/2/3 22724/21094/118252/2512
    Found 9048 $equiv cells in equiv:
      Of those cells 9048 are proven and 0 are unproven.

Each check was seen to fail on a planted change:

| Command | Planted change | Result |
| --- | --- | --- |
| `make triplet-lockstep-selftest` | a class tie kept by the later class | 243 of 299,960 cycles differ |
| | an even layer marked fired although dropped | 251,640 of 299,960 cycles differ |
| | the window test on bits 7:6 below the mean | 93,529 of 299,960 cycles differ |
| | the read-back without the upper pair sums | 2,690 of 299,960 cycles differ |
| `make triplet-lockstep-netlist-selftest` | every C6CC cell of the netlist set to 96AA | 160,834 of 299,960 cycles differ |
| `make triplet-equiv-selftest` | every C6CC chain of the source set to 96AA | 1,008 equivalences unproven |

What these checks leave open:

- All three take the carry cell from the Yosys `CCU2C` model, whose carry
  LUT2 is INIT[3:0] on A and B. The drop of the even layers rests on that
  reading, and it was not checked on the device.
- The equality with the triplet before the rework is shown by simulation
  only. No proof relates the two.
- The synthesized triplet is compared by simulation, not proved. Its mean
  tables are `TRELLIS_DPR16X4` cells, whose state does not match the RTL by
  name, so the name-matched proof of `make triplet-equiv` does not apply.
- The netlist is the out-of-context synthesis of one triplet (`TRIPLET` 0),
  not the triplets of the flattened image, and its block RAMs run on the
  project's `DP16KD` model.

## The nearer-stub test instantiated (commit e75c220)

The mean read address copies (commits c6d2875 and 35ed6ba) added no logic to
the triplet itself: synthesized alone (`make engine-synth-triplet`), it took
1,065 LUT4 at commit 15d57db and 1,062 at commit fa33633. In the flattened
engine of both ten-triplet images, however, every lane grew by two LUT4.
`scripts/cone_luts.py` counts the LUT4 and CCU2C in the fan-in cones of a
lane's registers (`offset_q`, `inside_q`, `same_sign_q`, `pick_q`, `miss_q`,
`position_q`) in the engine netlist of `make synth`:

| Engine netlist | One lane (triplet 3, layer 5, lane 1) | All 240 lanes |
| --- | --- | --- |
| prompt, commit 15d57db (release run AP) | 15 LUT4, 14 CCU2C | 3,600 LUT4 |
| prompt, commit fa33633 (release run AQ) | 17 LUT4, 14 CCU2C | 4,080 LUT4 |
| displaced, commit 15d57db | 15 LUT4, 14 CCU2C | 3,600 LUT4 |
| displaced, commit fa33633 | 17 LUT4, 14 CCU2C | 4,080 LUT4 |
| displaced with eleven triplets, commit fa33633 | 15 LUT4, 14 CCU2C | |
| triplet alone, commits 15d57db and fa33633 | 17 LUT4, 14 CCU2C | |
| prompt and displaced, commit e75c220 | 15 LUT4, 14 CCU2C | 3,600 LUT4 |

The two LUTs are in the test of whether stub 0 blocks stub 1: stub 0 in the
window and its offset not farther than stub 1's, which takes the eight bits
of the compare chain, the sign of stub 0 and its window flag. ABC mapped it
either in three LUTs over three levels (zero of the low four bits, zero of
all seven low bits, then the test) or in five LUTs over two levels, and the
position select after it took the test's output or a separate pick flag.
Which one it chose follows from the depth that the rest of the engine set,
not from the lane: the triplet alone and the eleven-triplet images of the
same commit differ, and the commits that changed the choice did not touch
the test or the position select.

Commit e75c220 instantiates the three LUTs of the test and the seven of the
position select as `LUT4` cells in the triplet's synthesis branch, with the
simulation branch keeping the expressions. The position register now holds
the offset with its sign bit inverted, as the pattern RAM's address takes
it, which removes the inverter that lane 1's port B had (one LUT a layer,
120 in an image; lane 0's table select had taken the inversion for free).

| Figure | Commit fa33633 | Commit e75c220 |
| --- | --- | --- |
| Triplet alone, `make engine-synth-triplet` | 1,062 LUT4, 644 CCU2C, 2,550 FF | 1,014 LUT4, 644 CCU2C, 2,550 FF |
| Triplet alone, `make engine-ooc-triplet`, seed 1 | 200.12 MHz (commit 35ed6ba) | 188.22 MHz, 2,980 TRELLIS_COMB |
| Triplet row of `make utilization`, displaced | 23,637 LUTs (10,757 LUT4, 6,440 CCU2C) | 22,998 LUTs (10,118 LUT4, 6,440 CCU2C) |
| Triplet row of `make utilization`, prompt | 23,637 LUTs | 23,007 LUTs (10,127 LUT4) |

Out of context the nearest path of commit e75c220 runs from `offset_q`
through the compare chain, the three test LUTs and a position LUT to
`position_q`, 5.31 ns, with four LUT levels after the chain as at commit
15d57db; the mapping of commit fa33633 had three.

    check_fmax: triplet: clock clk 188.22 MHz meets 160.00 MHz
    check_fmax: triplet: DP16KD 12, TRELLIS_COMB 2980, TRELLIS_FF 2550, TRELLIS_RAMW 48

`make triplet-equiv` proves the synthesis branch, with the Yosys `LUT4` and
`CCU2C` models, equal to the simulation branch (9,240 of 9,240
equivalences). With one INIT bit of `u_block` changed it leaves 24
equivalences unproven, and with one bit of the position LUTs 360. Lint,
`make unit-triplet`, `make triplet-lockstep` (three seeds of 999,960
cycles), `make netlist-triplet` and the self-tests of all three pass on
commit e75c220.

## The mean RAM as a module (commit 2a0f37b)

In the flattened engine, memory inference had moved each layer's mean read
address copy into the RAM's read port and built one register for all RAMs
read at the same address, so the copies drove nothing
(`runs/pnr-closure.md`, "The mean read address copies drove nothing").
Commit 2a0f37b puts each lane's mean RAM in a module of its own,
`otf_mean_ram`, whose synthesis branch instantiates the two
`TRELLIS_DPR16X4` cells; its simulation branch keeps the memory. The
triplet alone maps to the same cells (1,014 LUT4, 644 CCU2C, 2,550 FF, 48
`TRELLIS_DPR16X4`) and meets 160 MHz at 191.75 MHz out of context (seed 1,
2,980 TRELLIS_COMB).

`make triplet-equiv` now reads the mean RAM's simulation branch on both
sides and proves 9,744 of 9,744 equivalences; the instantiated cells are run
by `make netlist-triplet` with the Yosys model, which passes the 2,511
crossings. `make triplet-lockstep` (three seeds) and `make
triplet-lockstep-netlist` (three seeds of 999,960 cycles on the netlist of
`make engine-ooc-triplet`) find no differing bit.
