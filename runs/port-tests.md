# Tests of the configuration state, the MDIO clock and the link crossing check

These tests were written against the documents and run first on the RTL of
commit 6f2c7df, on which each of them must fail, and then on the main line
at commit e888fad, which carries the changes to the start-up state, the MDIO
clock and the link check.

## MDC phases

`make mac-registers` measures every low and high phase of MDC in the MDIO
write frame and the MDIO read frame, in `osc_clk` cycles, from the first
drive of MDIO at bit 0 to the fall of MDC after bit 63. Every phase must be
25 cycles, as the specification's "MDIO and PHY reset" gives, and every bit
must meet the 160 ns phases and the 400 ns period of IEEE 802.3 clause 22.

On commit 6f2c7df the last high phase of both frames is one cycle short:

    tb_mac_registers: ERROR MDC high for 24 cycles in bit 63 of the write frame, 25 expected at 27016000 ps
    tb_mac_registers: ERROR MDC bit 63 of the write frame is 200 ns low and 192 ns high, under clause 22's 160 ns phases or 400 ns period at 27016000 ps
    tb_mac_registers: MDC of the write frame: 64 bits, high for 24 to 25 cycles
    tb_mac_registers: ERROR MDC high for 24 cycles in bit 63 of the read frame, 25 expected at 52880000 ps
    tb_mac_registers: FAIL, 4 errors

A copy of `otf_mdio.sv` outside the tree that lowers MDC one edge after the
close of bit 63 passed the testbench, with 25 cycles in every phase, so the
measurement itself holds no error of a cycle.

## Random start

`make top-randstart` starts every flip-flop and memory word without a
stated start value at random, on seeds 1 to 4 of each image, and reads the
state that configuration gives once the engine has aligned with the host
silent and `l1a` low (verification guide, "Random start"). On commit 6f2c7df
every one of the eight runs fails, for several causes on each seed:

| Run | Reads that differ | Table writes before the first command | Readout frames | Design assertions after the release |
| --- | --- | --- | --- | --- |
| prompt, seed 1 | 67 of 385 | 64 | 0 | 0 |
| prompt, seed 2 | 83 of 385 | 65 | 123 | 0 |
| prompt, seed 3 | 67 of 385 | 62 | 0 | 0 |
| prompt, seed 4 | 66 of 385 | 56 | 0 | 0 |
| displaced, seed 1 | 105 of 492 | 64 | 0 | 0 |
| displaced, seed 2 | 100 of 492 | 65 | 174 | 72,816 |
| displaced, seed 3 | 90 of 492 | 62 | 0 | 63,532 |
| displaced, seed 4 | 92 of 492 | 56 | 0 | 70,240 |

Some of the lines:

    top: ERROR tb_top.dut.engine_shell.engine.g_triplet[0].u_triplet.g_layer[0].u_ram.table_watch wrote 077d9 at 1f8 before the host sent a command (8375000)
    top: ERROR RESET_COUNT 2 (00000a) reads 00000001 after power-up, configuration gives 00000000
    top: ERROR ACCEPT_COUNT (000300) reads 00000001 after power-up, configuration gives 00000000
    top: ERROR PLAY_CONTROL (000420) reads 00000003 after power-up, configuration gives 00000000
    top: ERROR PRIORITY 1 (000201) reads 0000001a after power-up, configuration gives 00000011
    top: ERROR PT_CODE 0 (000240) reads 000000fa after power-up, configuration gives 00000000
    [73750000] %Error: otf_network.sv:310: Assertion failed in tb_top.dut.engine_shell.engine.g_displaced.u_network.unnamedblk9: otf_network: request copy 0 differs from the request
    top-randstart: 62772 design assertions before 73750000 ps, 72816 after

The same builds started from zeros (`+verilator+rand+reset+0`) read every
value as expected except `RESET_COUNT` 0 to 5, which count the reset held
from configuration, and seed 1's case passed its frame checks (254 frames
in the prompt image). So every other difference above comes from the start
state.

Each run of the reads takes about 13,000 crossings in the prompt image and
16,500 in the displaced one. The reads stop at one mean per triplet and
layer and one word per pattern RAM, because a read of every mean would add
about 17,000 crossings a seed. The write watchers cover the rest of the
tables.

## Backplane marker moved

`make top-marker` moves the backplane orbit marker with the links locked
and requires every link to fail every crossing from the realignment on
(verification guide, "Backplane marker moved"). On commit 6f2c7df both runs
fail. A move of 1024 crossings early leaves bits 7:0 of the crossing number
equal on most of the orbit, and a move of 492 late does the same where the
numberings differ by 3072 across the wrap, so the short case's muons pass the
link check and leave under the wrong crossing number:

    top: backplane marker moved by -1024 crossings, from now on at link BX 2540, first at crossing 14373
    top: ERROR output frame for BX 1040 after the marker moved carries candidates 2b21cb00 00000000 00000000
    top: ERROR LINK_STATUS 0000000f at the end, with every link a crossing number off the engine's
    top: ERROR link 0 counted 1701 tag errors in 4505 to 4618 crossings off the engine's numbering
    top: marker shift -1024: 1558 frames after the move, 1375 after crossing 18137, 165 with candidates, 0 broken

    top: backplane marker moved by 492 crossings, from now on at link BX 492, first at crossing 12325
    top: ERROR output frame for BX 3088 after the marker moved carries candidates 2b21cb00 00000000 00000000
    top: ERROR link 0 counted 5801 tag errors in 6561 to 6651 crossings off the engine's numbering
    top: ERROR link 2 counted 2 CRC errors in crossings that fail their tags
    top: marker shift 492: 3579 frames after the move, 3396 after crossing 16089, 165 with candidates, 0 broken

A first version moved the marker 1024 crossings late. The case's muons at
link BX 16 to 215 then fell where the numberings differ by 2540, which the
old check already caught, so no candidate came out and only `LINK_STATUS`
and the tag counts failed. It also expected frames right after the move,
but the output receiver finds its orbit only at the second moved marker,
and only 8 frames arrived in 3,075 crossings. The runs now move the marker
so that the case's crossings pass the old check, and count frames from an
orbit after the move.

## Runs on commit e888fad

Every test passes on the main line at commit e888fad with the tests on
top. CPU times are Verilator's own figures for each run, beside the other
runs of the same make.

| Target | Commit 6f2c7df | Commit e888fad | CPU |
| --- | --- | --- | --- |
| `make mac-registers` | FAIL, bit 63 high for 24 cycles in both frames | PASS, every phase 25 cycles | under 1 s |
| `make top-randstart-prompt`, seeds 1 to 4 | FAIL on every seed | PASS, 385 reads and 0 mismatches each | 45, 25, 32 and 29 s |
| `make top-randstart-displaced`, seeds 1 to 4 | FAIL on every seed | PASS, 492 reads and 0 mismatches each | 85 (lead of 8 orbits), 34, 33 and 37 s |
| `make top-marker-early1024` | FAIL, 165 frames with candidates | PASS | 42 s |
| `make top-marker-late492` | FAIL, 165 frames with candidates | PASS | 44 s |

    tb_mac_registers: MDC of the write frame: 64 bits, high for 25 to 25 cycles
    tb_mac_registers: MDC of the read frame: 64 bits, high for 25 to 25 cycles
    tb_mac_registers: PASS

    top: random start: 492 reads, 0 mismatches, 0 table writes before the first command, 0 readout frames
    top-randstart: 0 design assertions before 73750000 ps, 0 after
    top-randstart: displaced-1 passed in 85 s

    top: after the move ENGINE_STATUS 012f0101, LINK_STATUS 00000000
    top: link 0 TAG_ERRORS went from 3915 to 8469, CRC_ERRORS from 0 to 0, in 4505 to 4618 crossings
    top: marker shift -1024: 1558 frames after the move, 1375 after crossing 18137, 0 with candidates, 0 broken

Seeds 5 to 10 of both images and marker moves of 256 crossings late and
2048 early passed as well. The two random-start builds take about 4.5
minutes of CPU each, and the displaced runs of `make top-randstart` about
3.2 minutes together, the prompt runs about 2.2.

Not checked: the reads cover one mean of each triplet and layer and one
word of each pattern RAM, and the write watchers stand in for the rest. The
monitor registers, `LINK_STATUS`, `CRC_ERRORS` and `TAG_ERRORS` depend on the
start-up timing and are not compared after the random start. A read of them
on five random seeds and from zeros gave the same monitor and builder status
on every seed, and counts that differed only with the time of the read.
