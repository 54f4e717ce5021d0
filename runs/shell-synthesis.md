# Shell synthesized as its own netlist

Both images used to be synthesized whole by `synth_ecp5`, so ABC named the
shell's cells after the nets around them in each image, and the two shells
matched only in part. On the synthesized netlists of commit 6f0eca4:

    Shell cells: 30155 in the first netlist, 30256 in the second.
    Matching name and type: 23394 (77.6 % of the first, 77.3 % of the second), of which 23394 share their BEL.
    shell-lock: FAIL 13623 shell cells differ in name or type between the two netlists

`make synth` now runs `flow/synth.tcl` in three stages. The shell stage maps
`otf_top` once for every image, with `otf_engine` read for its ports and kept
as a black box (`read_slang --blackboxed-module`). The frontend hands the box
every parameter and local name of the engine, which the hierarchy check
rejects, so the stage strips them from the cell. The engine stage maps
`otf_engine` of the image as its own top. The join reads both JSON files,
flattens the engine into `engine_shell.engine` and runs `check -assert`, with
no `opt` or `abc`, so every shell cell keeps its name. The shell goes to
`build/synth/shell/`, the engine to `build/synth/<image>/engine/`, the joined
netlist to `build/synth/<image>/otf_top.json` as before.

## What the shell took from the image

The engine shell took the engine depth as a parameter, for the range check of
D and L, and the bridge took `TRIPLETS` and `IMAGE` for the `BUILD` register.
The engine now drives them as constant outputs (`depth`, `triplet_count`,
`displaced`). The shell keeps `TRIPLETS` and `IMAGE` only to pass them to the
engine instance. The division of the depth by three is built in the shell
and registered (16 LUTs and 24 carry cells when mapped alone). The bridge
reads the two constants without synchronizers.

Every engine input is driven by a shell flip-flop (the clock by its DCCA),
and every engine output by an engine flip-flop or a constant, in both images.
Besides the three constants, 15 of the 96 result word bits and 14 of the 32
table read bits are constant in the prompt image. The shell keeps the
registers and LUTs that they feed, which the flat synthesis removed, but no
timed path crosses the join.

## Cells before and after

LUTs count a CCU2C as two. Before is commit 6f0eca4 synthesized whole.

| Image | LUT4 | CCU2C | LUTs | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| prompt, ten triplets, before | 26,765 | 8,430 | 43,625 | 52,387 | 680 | 148 | 0 |
| prompt, ten triplets, after | 26,813 | 8,455 | 43,723 | 52,779 | 683 | 148 | 0 |
| displaced, ten triplets, before | 30,386 | 8,849 | 48,084 | 55,834 | 743 | 148 | 98 |
| displaced, ten triplets, after | 30,447 | 8,874 | 48,195 | 56,129 | 743 | 148 | 98 |
| prompt, eleven triplets, after | 28,451 | 9,120 | 46,691 | 56,000 | 731 | 160 | 0 |
| displaced, eleven triplets, after | 31,635 | 9,539 | 50,713 | 59,304 | 791 | 160 | 98 |
| shell alone | 12,683 | 1,535 | 15,753 | 15,839 | 203 | 28 | 0 |

Split by the lock's unit assignment, the shell grows by 97 LUT4 and 25 CCU2C
in both images, the division and the logic of the constants. Most of the
added flip-flops are the engine's input register (`input_stubs`, `input_bx`,
396 bits), which the whole-design synthesis had merged with the readout's
tap of the same crossing (`readout.builder.tap_stubs`, `tap_bx`), so that an
engine register drove shell loads. In the prompt image the shell also keeps
the registers of the constant result bits.

## Comparison

`make shell-same` compares the two joined netlists with
`scripts/shell_lock.py compare --exact`, and then a copy with one shell cell
renamed, which must fail:

    Shell cells: 30396 in the first netlist, 30396 in the second.
    Matching name and type: 30396 (100.0 % of the first, 100.0 % of the second), of which 30396 share their BEL.
    Shell nets: 12662 in the first netlist, 12662 in the second, 12662 matching by name.
    Matching cells with the same parameters and connections: 30372 of 30396.
    shell-lock: FAIL 2 shell cells differ in name or type between the two netlists
    shell-same: 2 passed, 0 failed

The eleven-triplet images compare the same way with each other and with
the ten-triplet images (30,396 cells and 12,662 nets). The 24 cells whose
connections differ take one of the engine's constant bits
in one image and a net in the other. Two runs of the shell stage on sources
that differ by a comment gave the same cells, parameters and net names.

After packing (`nextpnr-ecp5 --pack-only --write`) the shell holds 34,225
cells in each image. The 33,179 that keep their synthesized names all match
by name and type, and 38,378 shell nets match by name. The other 1,046 are
named by the packer: 522 carry feed-in cells in two halves each and the two
constant drivers.

## Lock trial, placement only

Both images were placed on seed 1 with the floorplan, `--placer static`,
`--no-route` and `--timing-allow-fail`, the prompt image freely (one thread,
about 14 minutes) and the displaced image with a lock written from it (two
threads). The lock covers every shell cell but the packer's, and the check
passes on the image that it was written from:

    shell-lock: 33179 shell cells written to build/place/lock.txt, 1046 cells named by the packer left out
    Locked shell cells at their BEL: 33179 of 33179.
    Carry feed-in cells of the packer in place along their chain: 1044 of 1044.

In the displaced image the loader left three clusters free, and the check
fails on four cells:

    shell-lock: cluster of 2 cells left free: readout.builder.close_bx_TRELLIS_FF_Q is locked away from the LUT that drives it
    shell-lock: cluster of 2 cells left free: readout.builder.number_line_TRELLIS_FF_Q_1 is locked away from the LUT that drives it
    Locked shell cells at their BEL: 33175 of 33179.
    shell-lock: FAIL 4 locked shell cells are not at their locked BEL

The netlists of the two flip-flops are the same in both images, but the
packer fed each one through M (`SD` 0) in the prompt image and through DI
from its LUT (`SD` 1) in the displaced image. The pair then forms a cluster
that the lock splits, so it is placed freely. The third free cluster is a
flip-flop fed by the packer's ground driver, which stayed at its BEL in this
run. A lock must therefore either fix the packer's choice for such pairs or
be loaded with the pair's BELs taken from the image being built.

| Clock after placement (MHz) | Prompt, free | Displaced, with the lock |
| --- | ---: | ---: |
| `engine_clk` | 84.98 | 73.71 |
| left word clock | 108.71 | 108.71 |
| `osc_clk` | 106.95 | 106.95 |
| output word clock | 152.72 | 152.72 |
| `usb_clk` | 102.41 | 102.41 |

The clocks of the shell alone estimate the same in both, as a held shell
should. No displaced image was placed freely for comparison.

## Flip-flop pairs chosen in the netlist

nextpnr's packer (`pack_ffs`) walks its cell table and pairs each flip-flop
with the LUT on its DI. When a LUT output feeds the DI of several flip-flops,
the first one walked gets the pair and the rest are fed on M. The table's
order is the netlist's order shuffled by every cell that the earlier packing
steps remove, engine cells included, so it differs between images. The two
pairs of the trial above each share a LUT: `expected_bx_TRELLIS_FF_Q_11` and
`close_bx_TRELLIS_FF_Q` read the same LUT, and so do `entry_valid_TRELLIS_FF_Q`
and `number_line_TRELLIS_FF_Q_1` (on `accept_seen`). Each image gave the pair
to a different one of the two. The shell has 115 such LUT outputs, none of
them made by `tie_constant_d.py`, whose 10 shell flip-flops are each the only
reader of their enable's LUT on DI. Flip-flops with constant data race the
same way for the packer's constant drivers. With only the shared LUTs fixed,
the eleven-triplet displaced image paired `osc_reset.meta` with
`$PACKER_VCC` where the prompt image paired `peripheral_reset.meta`, and a
cluster holding a packer cell cannot be locked.

The join now runs `scripts/pair_flops.py` after the copy check. It keeps DI
on the flip-flop whose name sorts first and moves every other reader of the
LUT, and every flip-flop with constant data, to M, which the packer leaves
as it is. No pair may span the engine boundary, and none did. `--check` fails
on any such flip-flop left, and `make pair-flops-selftest` sees it fail on
`tests/cases/pair/shared.json`.

    pair-flops: 146 flip-flops moved to M, from 115 shared LUT outputs, 0 across the engine boundary and 31 with constant data
    pair-flops: 525 flip-flops moved to M, from 259 shared LUT outputs, 0 across the engine boundary and 19 with constant data
    pair-flops: 529 flip-flops moved to M, from 263 shared LUT outputs, 0 across the engine boundary and 16 with constant data

These are prompt10, displaced10 and displaced11 of commit e229175. Each was
packed with `--pack-only --write`, and every shell cell was compared by name
and type, and each flip-flop by `SD`, its data port and the cell that drives
it (an engine cell or a packer constant counted as one source).

| Packed shell against prompt10 | Before | After |
| --- | ---: | ---: |
| displaced10, flip-flops fed otherwise (commit of the trial above) | 4 | 0 |
| displaced11, flip-flops fed otherwise (shared LUTs fixed, constants not) | 2 | 0 |
| Shell cells compared | 33,179 | 33,149 |
| Shell flip-flops paired with a LUT | 8,000 of 15,817 | 8,007 of 15,818 in every image |

On this commit without the script, prompt10 and displaced10 happened to pack
alike (8,009 pairs each), so a matching pair of images does not show that the
order cannot differ.

The placement trial was repeated on seed 1 with `--placer static`,
`--no-route`, `--timing-allow-fail`, the floorplan and the crossing sites:
prompt10 placed freely, a lock written from it, then displaced10 and
displaced11 placed with the lock.

    shell-lock: 33149 shell cells written to build/lock2/lock.txt, 1046 cells named by the packer left out
    shell-lock: 34193 cells given their BEL, 33149 locked cells present, 0 absent, 0 found twice, 0 clusters left free as incomplete, 0 as illegal here, 6.4 s
    Locked shell cells at their BEL: 33149 of 33149.
    Carry feed-in cells of the packer in place along their chain: 1044 of 1044.

| Placement trial | Prompt10, free | Displaced10, locked |
| --- | ---: | ---: |
| Clusters left free by the loader | | 0 |
| Locked shell cells at their BEL | 33,149 of 33,149 | 33,149 of 33,149 |
| Feed-in cells in place | 1,044 of 1,044 | 1,044 of 1,044 |
| Crossing flip-flops at their sites | 7 | 7 |
| `engine_clk` after placement (MHz) | 95.15 | 71.43 |
| `osc_clk` after placement (MHz) | 102.87 | 102.87 |

The eleven-triplet displaced image took the same lock with no cluster left
free (34,193 cells given their BEL), but it did not finish placing. After
the static placer's spreading it sat in the strict legaliser on 45,215 cells
for about 30 minutes on one thread, and it was stopped 37 minutes after it
started, so its check was not run. No eleven-triplet image has been placed
with the floorplan on this commit, with or without the lock, so it is not
known whether the lock or the floorplan's regions make it slow.

Neither finished run logged the post-placement validity error. The shell's
own clocks estimate the same in both. The engine of the locked displaced image
estimates 24 MHz below the free prompt image (11 MHz in the earlier trial).
No displaced image was placed freely on this commit, so the part of that gap
that the lock costs is not known.

## Netlist smoke test

`make netlist-prompt` had stopped in Verilator since the backplane and
reset scenarios began to probe signals inside `otf_top` (`engine_clk`,
`engine_slot`, `bus_cdc.s_rst`, `readout.builder.count_closed` and others),
which the netlist does not have. `tb/netlist/otf_top.sv` now gives them idle
stand-ins, as it does for the clock-loss scenarios, and stops the run if the
backplane scenario sets the engine PLL's insertion. On the joined prompt netlist,
built with two jobs (`NETLIST_JOBS=2`):

    top: latency min 574.053 ns (22.962 crossings), max 574.053 ns (22.962 crossings)
    top: PASS short tests/cases/short
    netlist: prompt10 passed in 707 s, build included

The displaced image's short case passes the same way (`make
netlist-displaced`, 841 s, latency 574.053 ns).

## Not done

- No routed run was made with the joined netlist, so hold, the crossing
  bounds and the lock check after routing were not run on it.
- The flip-flops that the packer adds to a carry chain or a distributed
  RAM are checked against the slice's control set in the same walk, so two
  of them in one slice could also pair differently between images. None did
  in the three images packed here, but the script does not fix that order.
- No image was routed with the lock, so hold, the crossing bounds and the
  lock check after routing were not run with it.
- The locked eleven-triplet displaced image did not finish placing.
