# Netlist smoke test

`make netlist` synthesizes each image with `flow/synth.tcl`, as `make synth`
does, around `tb/netlist/otf_top_fast.sv`. That wrapper only gives `otf_top`
the monitor timers that `tb_top` gives the RTL (`STEADY` 1024, `LOCK_HOLD`
512, `PLL_TIMEOUT` 8192, `PLL_RESET` 64, `LINK_WAIT` 2048,
`PHY_RESET_CYCLES` 1000). With the default timers the design stays in
start-up for about 3 ms of simulated time, 120,000 crossings, which the
netlist cannot run in useful time. `scripts/tie_constant_d.py` then rewrites
the synthesized netlist as `make synth` does, `yosys write_verilog` writes
the mapped netlist, and `tb_top` runs the image's short case on it in
Verilator. The record below is of commit 3badb57.

| Image | LUT4 | TRELLIS_FF | CCU2C | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
| --- | ---: | ---: | ---: | ---: | ---: | ---: |
| prompt, ten triplets | 26,721 | 52,807 | 8,403 | 680 | 148 | 0 |
| displaced, ten triplets | 30,331 | 56,254 | 8,817 | 743 | 148 | 98 |

Both netlists were synthesized with the testbench timers only. The netlist of
`make synth` itself was not synthesized for this record.

## Constant-data rewrite

A flip-flop that sets on its clock enable and clears on a synchronous reset
leaves synthesis with its data input tied to 1. The script feeds that input
from the clock enable instead, which changes nothing while the enable is low
and gives 1 while it is high. The simulation of the netlist is therefore also
a check of the rewrite. In both images it moved 20 flip-flops, as in the
prompt image's log:

    tie-constant-d: dut.mac.phy_reset_n_TRELLIS_FF_Q has data 1 and no plain clock enable, left as it is
    tie-constant-d: dut.monitor.bx_lost_TRELLIS_FF_Q has data 1 and no plain clock enable, left as it is
    tie-constant-d: dut.readout.reader.close_armed_TRELLIS_FF_Q has data 1 and no plain clock enable, left as it is
    tie-constant-d: 20 of 52807 flip-flops take their data from their clock enable

| Flip-flops | Set in the short case |
| --- | --- |
| `aligned` and `phase_known` of the engine shell | yes, because no frame is checked before the engine aligns on the crossing phase |
| `started` and `run_open` of the monitor | yes, because the engine is released only after the crossing clock has run steadily |
| `run_valid` of the event builder | yes, once the engine runs aligned |
| `table_pending` of each of the ten triplets | by a table request that reaches the triplet outside slot 2, which the load is expected to give but which was not probed |
| the three `pll_pulse` bits of the monitor | no, they are set only when a PLL misses its lock time-out |
| `count_closed` and `record_done` of the event builder | no, they belong to the gap record after a clock loss |

Every rewritten flip-flop is of `SRMODE` `LSR_OVER_CE`, so the reset still
wins over the enable.

## Cell models

The mapped netlist holds `LUT4`, `TRELLIS_FF`, `CCU2C`, `TRELLIS_DPR16X4`,
`DP16KD`, `MULT18X18D` (displaced image), nine tristate buffers and the clock
and I/O primitives. The run takes the models from where Yosys installs them:
`simcells.v` for the tristate buffers, and `ecp5/common_sim.vh` and
`ecp5/ccu2c_sim.vh` for the fabric cells, read with `NO_INCLUDES`, because the
flip-flop and I/O cells of `cells_ff.vh` and `cells_io.vh` do not occur. The
clock and I/O primitives use the models in `sim/ecp5/`, as the RTL runs do.

The Yosys `ecp5/cells_sim.v` declares `DP16KD` with its ports and parameters
but no behaviour, and Yosys installs no `MULT18X18D` model. Both are modelled
in `tb/netlist/` for the settings that the netlist uses, and stop the run on
any other. The netlist uses 122 blocks at 18 bits (pattern RAMs and readout
FIFO) and 26 at 36 bits (readout RAMs and the 12 inferred playback blocks,
which ask for an asynchronous reset and tie it off).

Two checks hold the models to the RTL's own simulation models:

| Target | Run | Result |
| --- | --- | --- |
| `make netlist-models` | the three RAM wrappers on 20,000 cycles of random traffic, once with their RTL models and once through `DP16KD` | 47,027 samples. Port B of the pattern RAM, the readout RAM and the readout FIFO block agree in every cycle after the first two, where the RTL models start unknown. Port A of the pattern RAM differs in 4,577 cycles, each after a write. Run on commit 3badb57. |
| `make netlist-network` | the network's unit testbench with `SYNTHESIS` defined, so the 98 `MULT18X18D` instances replace the inferred multiply | `PASS tb_network: 2379 crossings, 6540 register accesses, depth 10`. Run on commit 3badb57. |

The port A difference is real: the RTL model of the pattern RAM returns the
old word on a port A write, while the block is instantiated with
`WRITEMODE_A` NORMAL, which holds the last read. The block is correct for
the engine only if it never uses port A's data from a write cycle. The
netlist run checks that on the short case.

`make netlist-models-selftest` changes one word of the block log and the
comparison must fail, which it did on commit 3badb57 (`readout RAM at
9995000 ps reads 7ff87a3ff, the RTL model dff87a3ff`).

## Testbench stand-ins

The first `make netlist` on commit 3badb57 stopped in the Verilator build of
the prompt netlist, with 36 errors such as:

    %Error: tb/top/tb_backplane.svh:81:24: Can't find definition of 'engine_clk' in dotted variable/method: 'dut.engine_clk'
    %Error: tb/top/tb_backplane.svh:103:19: Can't find definition of 'engine_slot' in dotted variable/method: 'dut.engine_slot'

The backplane scenario and the newer checks of the clock-loss scenarios probe
signals inside `otf_top` (`engine_clk`, `engine_slot`, `engine_bx`, `bx_ref`,
the capture registers, the domain resets, the two bus crossings' `s_rst` and
`s_req`, the event builder's `count_closed`, and the PLL models' `insertion`,
`open_loop` and `lock_delay`). `tb/netlist/otf_top.sv` now declares each of
them as a stand-in that stays idle, as it did for the older probes. A scenario
that drives the engine clock, a capture register or a PLL setting stops the
run with `netlist: ... need the RTL`. The short case drives none of them.

## Result

After the stand-ins were added, `make netlist` ran in one piece and passed:

    netlist: prompt10 passed in 791 s, build included
    netlist: displaced10 passed in 868 s, build included
    netlist: both images match the model

The netlists of both images pass their short case, with every frame equal to
the model and the latency of the RTL. The prompt image's run:

    top: design ready at crossing 1242, DOMAIN_STATUS 00003f00
    top: host.hex played and answered by crossing 9052, checks start at crossing 11849
    top: first checked frame BX 16, latency 574.053 ns (22.962 crossings)
    top: 355 frames checked from BX 16, 48 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: latency min 574.053 ns (22.962 crossings), max 574.053 ns (22.962 crossings)
    top: PASS short tests/cases/short

| Image | Case | Frames checked | Latency | Build | Simulation |
| --- | --- | ---: | --- | --- | --- |
| prompt | `short` | 355, 48 with two or more candidates | 574.053 ns | 12.2 min | 56 s for 12,229 crossings |
| displaced | `displaced_short` | 346, 56 with two or more candidates | 574.053 ns | 13.0 min | 85 s for 14,023 crossings |

Each run checks the same frames as `top-short` and the short case of
`top-displaced` on the RTL of the same commit (355 and 346, with the same
counts of frames with two or more candidates), so the table load, the network
with its 98 multipliers, the two injected CRC errors and the CRC counters
behave alike, and the engine uses no port A data from a write cycle of its
pattern RAMs in these cases. Synthesis, the rewrite and `write_verilog` took
5 minutes per image. Verilator turned the netlists into 257 MB (prompt) and
282 MB (displaced) of C++, and the builds ran at `-O1` on two cores
(`NETLIST_JOBS=2`) on a lightly loaded machine.

`make netlist-selftest` runs the prompt netlist simulator on a copy of the
short case with one expected word changed, and the run must fail. It did:

    top: ERROR BX 21 candidates 2b335b00 00000000 00000000, expected 2b335b01 00000000 00000000 (crossing 11879, 297088393)
    top: FAIL short build/netlist/selftest/corrupt, 1 errors

`make netlist` is not in CI. Synthesis and the build of the netlist simulator
take about 20 minutes per image on two cores, which does not fit the twenty
minutes that CI aims at.

## Planted-fault rows 9 and 10

Both rows lie in the network's synthesis branch, which no RTL run compiles.
Neither can be caught by the netlist smoke test.

Row 9 flips `h < 4` to `h >= 4` in `multiplier_site`, which only names the
`BEL` of each multiplier. The logic of the network is unchanged, so no
simulation can see it. With the row applied, `tb_network` on the synthesis
branch with the `MULT18X18D` model still passes (`PASS tb_network: 2378
crossings, 6623 register accesses, depth 10`). The sites move from columns 4
to 119 to columns -104 to 191, and a negative column names no site, so
placement should refuse them. A place and route of the displaced image, or a check of
every `BEL` attribute of the netlist against the Trellis database, would catch
the row. Neither was run.

Row 10 turns `.B13(b[13])` into `.B14(b[13])`, which does not build, because
the port `B14` is then connected twice:

    otf_network.sv:435:71: error: duplicate connection for port 'B14'

By the table's rule a row that does not build may leave it. A draw that connected `B13` to
`b[14]` instead would be equivalent, because `b` is an 8-bit weight
sign-extended to 18 bits, so bits 7 to 17 are all copies of its sign. The
synthesis branch is now reachable in simulation through `make
netlist-network`, which a new row in this code can name as its check.

## Not run

- The netlist of `make synth` itself, with the default timers, was not
  simulated. It differs from the one run only in the timer constants.
- Only the short case of each image ran on the netlist. The reset, readout
  and bus scenarios did not, and the clock-loss and backplane scenarios
  cannot, because they probe signals inside `otf_top`. The rewritten
  `pll_pulse`, `count_closed` and `record_done` flip-flops are therefore not
  exercised on the netlist.
- The eleven-triplet images were not run.
- The run has no timing. It checks the mapped logic, not the routed delays.

## Commit a3c45da: the release RTL

`make netlist-prompt` and `make netlist-displaced` were run again on the RTL
of the release run, from a clone at commit d5c9a47 or later, whose RTL and
synthesis are those of a3c45da and whose netlist wrapper has its stand-ins
once, with the shell synthesized on its own and joined to each engine and the
constant-data rewrite applied.

    netlist: prompt10 passed in 991 s, build included
    netlist: displaced10 passed in 1107 s, build included

Each short case checked the same 355 and 346 frames as before, every frame
equal to the model at 574.053 ns. The first try on commit c75ef94 did not
build, because a merge had doubled the wrapper's stand-ins.

## Commit f1718cf: the early phase reference and the fold of single control sets

Commit f1718cf forms the output phase reference a cycle ahead in the shell
(`phase_ref_early`) and has the eye scan form `run_span` in `SCAN_WAIT`.
Since commit f5e52ba the join of `make netlist`, like that of `make synth`,
runs `scripts/fold_lone_controls.py` after the constant-data rewrite. The
script moves the synchronous reset and enable of every flip-flop that has
them to itself into a LUT in front of its data input. The simulated netlist
therefore also checks the fold. `make -j3 NETLIST_JOBS=3 netlist-prompt` and
then `make -j3 NETLIST_JOBS=3 netlist-displaced` were run one after the other
on commit d8a047e, whose RTL is that of f1718cf, starting from an empty
build folder.
Both passed:

    netlist: prompt10 passed in 321 s, build included
    netlist: displaced10 passed in 765 s, build included

| Image | Case | Frames checked | Latency | Folded flip-flops | Result |
| --- | --- | ---: | --- | ---: | --- |
| prompt | `short` | 355, 48 with two or more candidates | 574.053 ns (22.962 crossings) | 334 | pass |
| displaced | `displaced_short` | 346, 56 with two or more candidates | 574.053 ns (22.962 crossings) | 336 | pass |

The frame counts and the latency are those of commit a3c45da, and the two
injected CRC errors were counted on link 2 in both runs. The joins logged,
prompt first:

    tie-constant-d: 20 of 53240 flip-flops take their data from their clock enable
    fold-lone-controls: 334 flip-flops with a synchronous control set of their own folded into a LUT each, 24 asynchronous ones left alone
    tie-constant-d: 20 of 56591 flip-flops take their data from their clock enable
    fold-lone-controls: 336 flip-flops with a synchronous control set of their own folded into a LUT each, 24 asynchronous ones left alone

The folded flip-flops belong to the same registers in both images, and the
displaced image adds `charge_held` and `pending` of the network. Which bits
of a multi-bit engine register (`key_q`, the convergence tree) have a control
set to themselves differs between the two syntheses. The new
`phase_ref_early` of the engine shell is folded too, and the output link
aligned on the phase reference that it forms, with the latency unchanged.

| Unit | Folded in the prompt image | Examples |
| --- | ---: | --- |
| input links (eye scan and lanes) | 180 | `word_lock` and `window_active` of each of the 32 lanes, `lock_pulse`, `best_valid`, `position_ones` |
| triplets, convergence tree, sorter | 90 | `key_q` bits of each triplet's sums, `table_pending` of each triplet, `shares_q` |
| engine table port | 2 | `tbl_ack`, `tbl_err` |
| engine shell | 10 | `phase_ref_early`, `aligned`, `phase_known`, `tbl_req` |
| readout, MAC, monitor, bridge, playback, bus crossings, output link, accept capture | 52 | `run_valid`, `count_closed`, `record_done`, `pll_pulse`, `phy_reset_n` |

The join of `make netlist` runs the fold without its `--check`, so
`fold_lone_controls.py --check` was also run on both joined netlists. It
found none left:

    fold-lone-controls: 53240 flip-flops in 1294 control sets, 0 with a synchronous control set of their own, 24 asynchronous ones left alone
    fold-lone-controls: 56591 flip-flops in 1411 control sets, 0 with a synchronous control set of their own, 24 asynchronous ones left alone

The fold adds one `LUT4` for every folded flip-flop to the 27,365 and 30,472
that `check_synth.py` reports for the joined netlists. The counts below are
those of the netlist that was simulated. The change from commit 3badb57 also
holds the other synthesis changes since then, such as the shell synthesized
on its own.

| Image | Commit | LUT4 | TRELLIS_FF | CCU2C | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |
| prompt | 3badb57 | 26,721 | 52,807 | 8,403 | 680 | 148 | 0 |
| prompt | f1718cf | 27,699 | 53,240 | 8,423 | 683 | 148 | 0 |
| displaced | 3badb57 | 30,331 | 56,254 | 8,817 | 743 | 148 | 98 |
| displaced | f1718cf | 30,808 | 56,591 | 8,842 | 743 | 148 | 98 |

`make netlist-selftest` on the new prompt netlist failed on the corrupted
word, as it must:

    top: ERROR BX 21 candidates 2b335b00 00000000 00000000, expected 2b335b01 00000000 00000000 (crossing 11879, 297088393)

### Time

Three cores were used while eight place and route jobs ran on the machine.
`NETLIST_JOBS` sets only Verilator's own jobs. The C++ compile of the netlist
simulator takes its parallelism from the make jobserver, so `make netlist`
without `-j` compiles the generated files one at a time. The first prompt run
was started that way and stopped during the compile, then started again with
`make -j3`. That run reused the synthesized netlist and the generated C++,
so its 321 s cover only the compile and the simulation.

| Image | Synthesis, join, rewrites, `write_verilog` | Verilator | C++ compile at `-O1`, three jobs | Simulation | In all |
| --- | --- | --- | --- | --- | --- |
| prompt | 3.9 min | 5.0 min | 4.3 min | 67 s for 12,229 crossings | about 14 min |
| displaced | 4.1 min | 5.8 min | 5.4 min | 93 s for 14,023 crossings | 16.9 min (1,013 s) |

The prompt figures are taken from the two runs together. On commit a3c45da the
runs took 991 s and 1,107 s in all.

### Not run

The fold of a flip-flop that the short case never changes is not exercised
here, as with the constant-data rewrite. This holds for the monitor's
`pll_pulse` and the event builder's `count_closed` and `record_done`. The
netlist of `make synth` with its default timers was not simulated. Neither
were the eleven-triplet images, nor the reset, readout, bus, clock-loss and
backplane scenarios.

## Commit 55d813c: the network's token copies

`make netlist` ran on commit 55d813c from an empty build folder on a new
machine, beside four place-and-route runs. Both images matched the model:

| Image | Flip-flops | Folded single control sets | Frames checked | Latency | In all |
| --- | --- | --- | --- | --- | --- |
| prompt | 53,368 | 334 | 355 of 12,229 crossings | 574.053 ns in every frame | 1,079 s |
| displaced | 56,758 | 336 | 346 of 14,023 crossings | 574.053 ns in every frame | 1,175 s |

The constant-data rewrite fed 20 flip-flops of each image from their clock
enable and left the same three shell flip-flops as before. Commit 9a36f65
changed the network again (a request copy per neuron and a row stage in the
read-back). `make netlist-displaced` on that commit, beside ten
place-and-route runs, passed in 1,532 s: 346 frames of 14,023 crossings
equal to the model, 574.053 ns in every frame. Its prompt netlist is that
of commit 55d813c, since the prompt image has no network.

`make netlist` ran on commit 7e25c44 (the RTL of release run AH and of the
committed lock) from an empty build folder, beside `make coverage` and then
CI. Both images matched the model:

| Image | Flip-flops | Folded single control sets | Frames checked | Latency | In all |
| --- | --- | --- | --- | --- | --- |
| prompt | 52,941 | 335 | 355 of 12,229 crossings | 574.053 ns in every frame | 1,201 s |
| displaced | 56,837 | 337 | 346 of 14,023 crossings | 574.053 ns in every frame | 1,265 s |

The constant-data rewrite fed 20 flip-flops of each image from their clock
enable.

`make netlist` ran on commit da35882 (the RTL of release 1.0) from an empty
build folder, after `make coverage` and beside the long runs and place and
route. Both images matched the model:

| Image | Flip-flops | Folded single control sets | Frames checked | Latency | In all |
| --- | --- | --- | --- | --- | --- |
| prompt | 52,941 | 335 | 355 of 12,229 crossings | 574.053 ns in every frame | 1,108 s |
| displaced | 56,837 | 337 | 346 of 14,023 crossings | 574.053 ns in every frame | 1,413 s |

The DP16KD cell model gives port A's NORMAL write mode, in which a write
leaves the array latch holding its last read, as the pattern RAMs are set in
the bitstream and now also in the RTL's own model.

`make netlist` ran on commit 4804a9f, which holds the start-up, MDIO and
link-check changes, from an empty build folder beside place and route and
the long runs. Both images matched the model:

| Image | Flip-flops | Folded single control sets | Frames checked | Latency | In all |
| --- | --- | --- | --- | --- | --- |
| prompt | 53,193 | 337 | 355 | 574.053 ns in every frame | 1,163 s |
| displaced | 57,088 | 339 | 346 | 574.053 ns in every frame | 1,365 s |

The flip-flop counts rose by 252 and 251 against commit da35882, and two
more single control sets were folded in each image. The
constant-data rewrite fed 20 flip-flops of each image from their clock
enable, as before.

## Commit 35ed6ba: the read-back and window mend, the shell from the engine's header

`make netlist` ran on commit 35ed6ba from an empty build folder, beside
coverage, the long runs and place and route. Its shell is now synthesized
from the engine's header (`scripts/engine_ports.py`) like that of `make
synth`. Both images passed:

    netlist: prompt10 passed in 1042 s, build included
    netlist: displaced10 passed in 1098 s, build included

| Image | Case | Frames checked | Latency | Folded flip-flops | Result |
| --- | --- | ---: | --- | ---: | --- |
| prompt | `short` | 355, 48 with two or more candidates | 574.053 ns (22.962 crossings) | 337 | pass |
| displaced | `displaced_short` | 346, 56 with two or more candidates | 574.053 ns (22.962 crossings) | 339 | pass |

## Commit 56257a5: the lanes' instantiated LUTs and the mean RAM module

`make netlist` ran on commit 56257a5, whose RTL and netlists are those of
the main line, from an empty build folder, beside place and route. The
netlist's triplets now hold the instantiated `LUT4` cells of each lane and
the instantiated `TRELLIS_DPR16X4` cells of each mean RAM, which the run
takes from the Yosys cell models. Both images passed:

    netlist: prompt10 passed in 1030 s, build included
    netlist: displaced10 passed in 1142 s, build included

| Image | Case | Frames checked | Latency | Folded flip-flops | Result |
| --- | --- | ---: | --- | ---: | --- |
| prompt | `short` | 355, 48 with two or more candidates | 574.053 ns (22.962 crossings) | 337 | pass |
| displaced | `displaced_short` | 346, 56 with two or more candidates | 574.053 ns (22.962 crossings) | 339 | pass |
