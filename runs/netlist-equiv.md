# Equivalence of the netlist rewrites

`make synth` now keeps the joined netlist of each image as
`otf_top.joined.json` before `scripts/tie_constant_d.py`,
`scripts/fold_lone_controls.py`, `scripts/cut_carry_outs.py` and
`scripts/pair_flops.py` rewrite `otf_top.json`. `make netlist-equiv` proves
the rewritten netlist equal to the joined one in Yosys 0.69, with the
flip-flop, LUT4 and CCU2C models of `flow/equiv_cells.v` and every other cell
as a black box (`doc/verification.rst`, "Equivalence of the netlist
rewrites"). The runs below are of commit bdca1a9 on the RTL of commit
da35882, with synthesis run afresh in this build. A point is one bit of a
net or port that both netlists name.

## Main line at commit 35ed6ba

The read-back and window mend (commits c6d2875 and 35ed6ba) changed the
engine, and the shell's synthesis from the engine's header (commit e9b7c8f)
changed the shell, so the check ran again on the netlists of commit 35ed6ba,
whose sha256 are those of release run AQ (f20f4e90... prompt, fd9efbac...
displaced). `make netlist-equiv IMAGE=prompt` and `make netlist-equiv
IMAGE=displaced` ran side by side beside coverage and the long runs, and
`make netlist-equiv-planted IMAGE=displaced` after them:

    netlist-equiv: yosys exited 0 after 846 s, peak memory 3347 MB
    netlist-equiv: 109844 of 109844 equivalence points proved, 0 unproven

    netlist-equiv: yosys exited 0 after 954 s, peak memory 3695 MB
    netlist-equiv: 123580 of 123580 equivalence points proved, 0 unproven

    netlist-equiv: planted INIT bit 5 of accept_taken_TRELLIS_FF_Q$fold flipped
    netlist-equiv: Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$2210127: \readout.builder.accept_gold \readout.builder.accept_gate
    netlist-equiv: 123579 of 123580 equivalence points proved, 1 unproven
    netlist-equiv-planted: the flipped bit of displaced10 was caught

| Cells | prompt | displaced |
| --- | ---: | ---: |
| `TRELLIS_FF` folded, with a `LUT4` added | 337 | 339 |
| `TRELLIS_FF` with its data net moved to M | 531 | 774 |
| `TRELLIS_FF` with its data tied to its enable, not folded | 1 | 1 |
| `CCU2C` with the carry output cut | 1,222 | 1,304 |
| `TRELLIS_FF` unchanged | 53,110 | 56,762 |
| `LUT4` unchanged | 26,622 | 31,080 |
| `CCU2C` unchanged | 7,234 | 7,787 |

The whole targets took 14, 16 and 18 minutes.

## Main line at commit a2bdf11

The RTL changes for the start-up state, the MDIO clock and the link's
crossing check (commits 0ff2d13 to 4804a9f) changed both netlists, so the
check ran again on the netlists of commit a2bdf11, in a build whose synthesis
gave the sha256 of every clean build of that RTL (d928244e... prompt,
17c2e56a... displaced). `make netlist-equiv IMAGE=prompt`, `make
netlist-equiv IMAGE=displaced` and `make netlist-equiv-planted
IMAGE=displaced` ran side by side beside eight place-and-route runs:

    netlist-equiv: yosys exited 0 after 1021 s, peak memory 3338 MB
    netlist-equiv: 109293 of 109293 equivalence points proved, 0 unproven

    netlist-equiv: yosys exited 0 after 1126 s, peak memory 3681 MB
    netlist-equiv: 122961 of 122961 equivalence points proved, 0 unproven

    netlist-equiv: planted INIT bit 5 of accept_taken_TRELLIS_FF_Q$fold flipped
    netlist-equiv: Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$2188104: \readout.builder.accept_gold \readout.builder.accept_gate
    netlist-equiv: 122960 of 122961 equivalence points proved, 1 unproven
    netlist-equiv-planted: the flipped bit of displaced10 was caught

| Cells | prompt | displaced |
| --- | ---: | ---: |
| `TRELLIS_FF` folded, with a `LUT4` added | 337 | 339 |
| `TRELLIS_FF` with its data net moved to M | 525 | 773 |
| `TRELLIS_FF` with its data tied to its enable, not folded | 1 | 1 |
| `CCU2C` with the carry output cut | 1,222 | 1,304 |
| `TRELLIS_FF` unchanged | 52,387 | 56,032 |
| `LUT4` unchanged | 26,095 | 30,487 |
| `CCU2C` unchanged | 7,234 | 7,787 |

The whole targets took 17 and 19 minutes. The sections below are of commit
bdca1a9 and release 1.0.

## Rewritten netlist unchanged

The recipe only adds a copy of the joined netlist, and the final netlists
are byte for byte those of a build of the same RTL without the change
(`rtl/engine/otf_pattern_ram.sv` differs there only in its simulation
branch):

| Image | sha256 of `otf_top.json`, both builds |
| --- | --- |
| prompt, ten triplets | `c9c0b4fc0169bf6efc43875f9f6a96032be7ad919ab8f07a8df20dd93993a89e` |
| displaced, ten triplets | `08188b45114e92e8c3c2b562e58fa4716c851447b4d37711b83afe357e1dece0` |

## Cells compared by name

`scripts/netlist_equiv.py check` sorts the cells by what the rewrites did to
them before the proof. Every other cell of both images, the black boxes
included, is unchanged.

| Cells | prompt | displaced |
| --- | ---: | ---: |
| `TRELLIS_FF` folded, with a `LUT4` added | 335 | 337 |
| `TRELLIS_FF` with its data net moved to M | 141 | 382 |
| `TRELLIS_FF` with its data tied to its enable, not folded | 1 | 1 |
| `CCU2C` with the carry output cut | 1,222 | 1,304 |
| `TRELLIS_FF` unchanged | 52,521 | 56,174 |
| `LUT4` unchanged | 26,814 | 30,713 |
| `CCU2C` unchanged | 7,234 | 7,787 |

No flip-flop had both DI and M connected, `LSRMODE` `PRLD`, or a changed
output, clock, `CLKMUX`, `GSR` or `REGSET`.

## Proof

`make netlist-equiv IMAGE=prompt`, `make netlist-equiv IMAGE=displaced` and
`make netlist-equiv-planted IMAGE=displaced` ran side by side on the 15-core
machine beside other runs:

    netlist-equiv: yosys exited 0 after 1084 s, peak memory 3315 MB
    netlist-equiv: 109632 of 109632 equivalence points proved, 0 unproven

    netlist-equiv: yosys exited 0 after 1259 s, peak memory 3675 MB
    netlist-equiv: 122808 of 122808 equivalence points proved, 0 unproven

| Image | Points proved | Yosys | Whole target | Peak memory of the target |
| --- | ---: | ---: | ---: | ---: |
| prompt, ten triplets | 109,632 | 1,084 s | 18 min 17 s | 3.4 GB |
| displaced, ten triplets | 122,808 | 1,259 s | 21 min 14 s | 3.8 GB |

`equiv_simple` takes about 85 % of the time. `equiv_struct` merges the cells
that are alike on both sides first. Without it the displaced image had
276,783 points and took 30 min 6 s at 3.7 GB, all proved (commit c1713d2
less the merge). The first runs of commit c1713d2 ended with `equiv_induct`,
which found nothing left to prove in either image (1,111 s and 1,180 s of
Yosys), but on the planted error below it built the whole image and was
stopped at 15.9 GB, 26 min into the run. `equiv_simple` alone had left
exactly the one point of the planted error unproven, so the check now ends
there. `equiv_simple -short` proved points no faster over the first 50,000
of the prompt image and was stopped.

## Planted errors

`make netlist-equiv-selftest` (CI, about 7 s) proves the four rewrites of
`tests/cases/equiv/rewrites.v` on 150 points and fails on each of its three
planted copies:

    netlist-equiv-selftest: planted fold error caught, 149 of 150 equivalence points proved
    netlist-equiv-selftest: planted pair error caught, 148 of 150 equivalence points proved
    netlist-equiv-selftest: planted carry error caught, 146 of 149 equivalence points proved

`make netlist-equiv-planted IMAGE=displaced` flips one bit of the first fold
LUT of the displaced image and runs the full check on that copy. It fails on
the one flip-flop output that the bit reaches, in 20 min 10 s:

    netlist-equiv: planted INIT bit 5 of accept_taken_TRELLIS_FF_Q$fold flipped
    netlist-equiv: Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$2183106: \readout.builder.accept_gold \readout.builder.accept_gate
    netlist-equiv: 122807 of 122808 equivalence points proved, 1 unproven
    netlist-equiv-planted: the flipped bit of displaced10 was caught

## Not checked

The black boxes (`DP16KD`, `MULT18X18D`, `TRELLIS_DPR16X4`, clock and I/O
primitives, tristate buffers) are not modelled, and `CCU2C` follows the
Yosys reading of the block. The proof takes every flip-flop as clocked by one
clock, so the clock nets and the power-up values are compared as listed in
the verification document. The eleven-triplet images were not run.

## Main line at commit 56257a5

The lanes' instantiated LUTs (commit e75c220) and the mean RAM module
(commit 2a0f37b) changed the engine, so the check ran again on the netlists
of commit 56257a5, whose sha256 are those of release runs AS and AT
(7d0b622c... prompt, 61679518... displaced). `make netlist-equiv
IMAGE=prompt` and `make netlist-equiv IMAGE=displaced` ran side by side
beside coverage, the long runs and place and route, and `make
netlist-equiv-planted` (prompt image) after them:

    netlist-equiv: yosys exited 0 after 1022 s, peak memory 3358 MB
    netlist-equiv: 109911 of 109911 equivalence points proved, 0 unproven

    netlist-equiv: yosys exited 0 after 1032 s, peak memory 3701 MB
    netlist-equiv: 123482 of 123482 equivalence points proved, 0 unproven

    netlist-equiv: planted INIT bit 5 of accept_taken_TRELLIS_FF_Q$fold flipped
    netlist-equiv: Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$2011530: \readout.builder.accept_gold \readout.builder.accept_gate
    netlist-equiv: 109910 of 109911 equivalence points proved, 1 unproven
    netlist-equiv-planted: the flipped bit of prompt10 was caught

The rewrites' counts are those of commit 35ed6ba: 337 and 339 flip-flops
folded, 531 and 774 moved to M (the synthesis logs of release run AT).
