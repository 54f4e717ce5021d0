# Line coverage of the CI testbenches

`make coverage` builds every CI testbench with Verilator 5.046 and
`--coverage-line`, runs it as CI does, merges the 33 data files with
`verilator_coverage` and reports each file under `rtl/`. The RTL of commit
f1718cf was measured on commit d8a047e, whose RTL and testbenches are those
of f1718cf, in one `make -j3 coverage` from an empty build folder. Every run
passed.

| Runs | Data files |
| --- | --- |
| unit testbenches of prep, triplet, sorter and network, and the table write testbench (`tb/unit/tb_table_write.sv`) | 5 |
| link receiver and transmitter | 2 |
| USB bridge, bus crossing, engine shell, engine shell with the link check | 4 |
| engine reset at every edge of a table write (`tb/shell/tb_engine_reset_write.sv`) and playback (`tb/shell/tb_playback.sv`) | 2 |
| clock sequencer and monitor | 1 |
| MAC registers, MDIO and PHY reset | 1 |
| `top-short`, `top-ghost`, `top-three`, `top-linkreset`, `top-outreset`, `top-readout`, `top-overload`, `top-clockloss`, `top-linkdown`, `top-domains`, `top-playback`, and the bus scenario of the prompt image | 12 |
| the five cases of `top-displaced` (`displaced_wrap` included) and the bus scenario of the displaced image | 6 |

The table write, engine reset and playback testbenches and the two bus
scenarios are new in the set. The eight runs of `top-backplane` are left out.
They run the readout case of `top-readout` with other clock-tree insertions and
capture delays, which move timing in the testbench and not the lines that the
RTL reaches. The four-state run is in Icarus and gives no line data.

Counted are the files under `rtl/`. The primitive models in `sim/ecp5/`, the
testbenches and their stand-ins under `tb/` are left out. Only the lines that
Verilator instruments count: statements inside processes, functions and tasks.
Continuous assignments and instance lines have no line point, and the six files
that hold nothing else (`otf_link_rx.sv`, `otf_link_tx.sv`, `otf_pkg.sv`,
`otf_mac_rgmii.sv`, `otf_readout.sv`, `otf_clocks.sv`) have none. Verilator
gives the package functions no points either. The branches under
`` `ifdef SYNTHESIS`` are not compiled for simulation and are not counted. A
line is reached when any instance reaches it in any run.

## Result

The goal is 90 % of the lines. The RTL of commit f1718cf reaches 97.0 %:

| File | Lines | Reached | Line coverage | Branches taken |
| --- | ---: | ---: | ---: | ---: |
| `rtl/engine/otf_engine.sv` | 183 | 176 | 96.2 % | 757 of 863 |
| `rtl/engine/otf_network.sv` | 166 | 139 | 83.7 % | 400 of 466 |
| `rtl/engine/otf_pattern_ram.sv` | 7 | 7 | 100.0 % | 36 of 36 |
| `rtl/engine/otf_prep.sv` | 11 | 11 | 100.0 % | 51 of 64 |
| `rtl/engine/otf_refsel.sv` | 43 | 43 | 100.0 % | 159 of 162 |
| `rtl/engine/otf_sorter.sv` | 100 | 100 | 100.0 % | 476 of 484 |
| `rtl/engine/otf_triplet.sv` | 122 | 122 | 100.0 % | 2043 of 2067 |
| `rtl/link/otf_eye_scan.sv` | 227 | 222 | 97.8 % | 512 of 548 |
| `rtl/link/otf_link_check.sv` | 57 | 57 | 100.0 % | 257 of 264 |
| `rtl/link/otf_link_crc.sv` | 12 | 0 | 0.0 % | 0 of 70 |
| `rtl/link/otf_link_lane.sv` | 95 | 93 | 97.9 % | 239 of 250 |
| `rtl/link/otf_link_rx_core.sv` | 25 | 25 | 100.0 % | 58 of 58 |
| `rtl/link/otf_link_tx_core.sv` | 119 | 119 | 100.0 % | 308 of 312 |
| `rtl/otf_copy.sv` | 1 | 1 | 100.0 % | 20 of 20 |
| `rtl/readout/otf_event_builder.sv` | 389 | 364 | 93.6 % | 156 of 165 |
| `rtl/readout/otf_mac.sv` | 189 | 187 | 98.9 % | 319 of 436 |
| `rtl/readout/otf_mdio.sv` | 41 | 41 | 100.0 % | 65 of 96 |
| `rtl/readout/otf_readout_fifo_ram.sv` | 9 | 9 | 100.0 % | 8 of 8 |
| `rtl/readout/otf_readout_ram.sv` | 8 | 8 | 100.0 % | 8 of 8 |
| `rtl/readout/otf_readout_reader.sv` | 128 | 127 | 99.2 % | 55 of 55 |
| `rtl/shell/otf_bus_cdc.sv` | 105 | 105 | 100.0 % | 425 of 464 |
| `rtl/shell/otf_engine_shell.sv` | 215 | 215 | 100.0 % | 979 of 1052 |
| `rtl/shell/otf_monitor.sv` | 172 | 171 | 99.4 % | 403 of 422 |
| `rtl/shell/otf_playback.sv` | 129 | 129 | 100.0 % | 245 of 296 |
| `rtl/shell/otf_reset_sync.sv` | 10 | 10 | 100.0 % | 19 of 22 |
| `rtl/shell/otf_top.sv` | 36 | 36 | 100.0 % | 25 of 26 |
| `rtl/shell/otf_usb_bridge.sv` | 178 | 178 | 100.0 % | 412 of 420 |
| All RTL | 2777 | 2695 | 97.0 % | 8435 of 9134 |

The table is the output of `scripts/coverage_report.py`. The branch column is
for information only and has no goal.

| Runs | Lines reached | Line coverage | `otf_engine.sv` | `otf_event_builder.sv` | `otf_playback.sv` |
| --- | ---: | ---: | ---: | ---: | ---: |
| CI testbenches of commit 2942cee with `tb_mac_registers` | 2498 of 2606 | 95.9 % | 91.2 % | 90.9 % | 91.9 % |
| CI testbenches of commit 3badb57 | 2658 of 2740 | 97.0 % | 96.2 % | 93.1 % | 100.0 % |
| CI testbenches of commit a3c45da | 2693 of 2775 | 97.0 % | 96.2 % | 93.6 % | 100.0 % |
| CI testbenches of commit f1718cf | 2695 of 2777 | 97.0 % | 96.2 % | 93.6 % | 100.0 % |

The configuration clears, the answer to an unused table address and the
playback settings, which the earlier record listed as needing a case, are now
reached. The RTL also grew by 134 lines between the two commits.

Between commits a3c45da and f1718cf the RTL gained two line points, and the
runs reach both. The eye scan forms `run_span` in `SCAN_WAIT` (line 334), and
`SCAN_RUN` takes the run's length and comparison from it on lines that it
already had. The engine shell's phase reference process has one line more,
because `phase_ref` now only registers `phase_ref_early` (line 264). Its other
lines map one for one onto the old ones, and all of them are reached,
including the end of the early pulse (line 262). Neither file has a new missed
line. The same 82 lines are missed, so the total moves from 2693 of 2775 to
2695 of 2777, up by 0.002 points, and still reads 97.0 %. The two files gained
six branch points in all, and six more branches were taken.

The missed lines of `otf_eye_scan.sv` moved down by three, below the new
declaration of `run_span`. The record of commit a3c45da gave the
`otf_engine.sv` lines as they stood at commit 3badb57 (344-345 and 461-465).
They are given below as they stand in the measured RTL.

## Lines that no test reaches

Verilator does not count a `return` that is taken inside a branch of a
function. A five-line function that returns 7 from an `if` for two of five
calls reports that line as never reached, and its final `return` as reached
five times. The lines marked "counted as missed" below are of that kind, and
the runs do reach them: the events, the lane locks and the scans that they
build are checked against the model.

`rtl/engine/otf_engine.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 350-351 | `default` of the table state machine | unreachable, all eight encodings are named states |
| 467-471 | `tree_size` | constant function, evaluated at elaboration only |

`rtl/engine/otf_network.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 358-374, 376-383, 386-387 | `multiplier_site` | called only by the synthesis branch, which places the multipliers |

`rtl/link/otf_eye_scan.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 56 | `return 2'd0` in `sync_ones` | counted as missed |
| 269-270, 272 | end of a search with no clean run at any slip | a lane without a signal for every slip of a search, in the link receiver testbench |
| 276 | `default` of the scan state machine | unreachable, no named state leads to an unnamed encoding |

`rtl/link/otf_link_crc.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 14-24, 26 | `crc_masks` | constant function, evaluated at elaboration only |

`rtl/link/otf_link_lane.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 42 | `return 2'd0` in `sync_ones` | counted as missed |
| 190 | error window closing after 256 words | a single sync-bit error on a locked lane, in the link receiver testbench |

`rtl/readout/otf_event_builder.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 368 | `close_bx` of a run that starts before BX 3065 | a write of D in mid-run, which starts a new run mid-orbit |
| 698-701 | `window_step` | counted as missed |
| 721-738 | `kind_after` | counted as missed |
| 852 | gap flag kept when the engine reset cuts the first event after a gap record | an engine reset within the 15 cycles of that event |
| 879 | drop flag kept when the engine reset cuts the first event after a drop | an engine reset within the 15 cycles of that event |

`rtl/readout/otf_mac.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 238-239 | padding after an empty payload | unreachable, the event builder never commits a frame of length 0 |

`rtl/readout/otf_readout_reader.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 317 | read of register 0x03 (`counting`, `not_served`) | a host read of that register, which no case makes |

`rtl/shell/otf_monitor.sv`

| Lines | Code | Reason, or the case that would reach it |
| --- | --- | --- |
| 233 | `default` of the monitor state machine | unreachable, no named state leads to an unnamed encoding |

Of the 82 lines missed, 24 are counted as missed by Verilator, 44 lie in
constant functions or in the network's placement function, 4 are `default`
branches of state machines and 2 are unreachable by construction. The other 8
need a case that CI does not yet run.

## Self-test

`make coverage-selftest` runs the report on the merged data twice: with every
line count cleared, and with the records of `otf_sorter.sv` left out. Both
must fail, and on the merged data of commit f1718cf both did:

    coverage: FAIL 0 of 2777 RTL lines (0.0 %) is below the goal of 90 %
    coverage: FAIL rtl/engine/otf_sorter.sv has code but no coverage data

## Failure on the way

The first `make coverage` on commit 3badb57 stopped at `displaced_wrap`, the
first of the displaced cases:

    top: ERROR no crossing with BX 3552 follows the table load at crossing 12582 (crossing 12631, 315882170)
    top: FAIL short tests/cases/displaced_wrap, 2 errors

The case holds 5,399 crossings from BX 1772, so BX 3552 occurs in it twice,
and behind the two lead orbits the second is crossing 12,472. The displaced
table load was answered only at crossing 12,582, so no checked crossing was
left. CI's `top-displaced` runs the same case behind the same two orbits, so
it fails there too (not run here). `top-displaced-wrap` now runs behind three
lead orbits, so checks start at crossing 16,036, and the case passed.

## Time

The machine ran other jobs. The first run was limited to two cores
(`COV_JOBS=2`). Its fifteen small testbenches took 3.5 minutes, the two
prompt builds of `tb_top` 15 minutes, the twelve prompt runs two at a time 10
minutes, the displaced build 8 minutes and the six displaced runs in turn 7
minutes. The merge and report take seconds.

After the fix, `make coverage COV_JOBS=3` ran in one piece and passed in 17
minutes with the same figures. It rebuilt the small testbenches and reused
the three `tb_top` builds, whose sources had not changed. A run from a clean
build folder was not made.

On commit f1718cf, `make -j3 coverage` ran from an empty build folder in one
piece and passed in 22 minutes (1,318 s), with three cores while eight place
and route jobs ran beside it. The fifteen small testbenches took 3 minutes,
the two prompt builds of `tb_top` 4 minutes, the twelve prompt runs three at
a time 8 minutes, the displaced build 2 minutes and the six displaced runs 5
minutes. The merge, the report and the self-test take seconds.

## Commit 55d813c

`make coverage COV_JOBS=3` ran on commit 55d813c (the network's token
copies) from an empty build folder on a new machine, beside four
place-and-route runs and the netlist smoke test, and passed in 1,745 s. All
RTL: 2,724 of 2,806 lines (97.1 %), 8,577 of 9,277 branches. The network
file reaches 157 of 184 lines; its unreached lines are again only those of
`multiplier_site`, which the synthesis branch alone calls, and the other
files' unreached lines are those listed above. No line of the token copies'
check, a process compiled for simulation only, is listed as unreached.
Commit 9a36f65 changed the network again and was not measured.

## Commit 7e25c44 (the RTL of the committed lock)

`make coverage` ran on commit 7e25c44, whose RTL is that of release run AH
and of the committed lock (the playback and network changes of commits
3508ffa to 1c6d523), from an empty build folder beside `make netlist` and
then CI, and passed in about 31 minutes. All RTL: 2,750 of 2,832 lines
(97.1 %), 8,752 of 9,457 branches. The playback file reaches all 136 of its
lines, the sorter all 102 (its serial copies included), and the network 174
of 201: its unreached lines are again those of `multiplier_site`, which the
synthesis branch alone calls. The other files' unreached lines are those
listed above.

## Commit da35882 (the RTL of release 1.0)

`make coverage` ran on commit da35882, whose RTL is that of the committed
lock with the pattern RAM's simulation model in the block's NORMAL write
mode, from an empty build folder beside the long runs and place and route,
and passed in about 31 minutes. All RTL: 2,750 of 2,832 lines (97.1 %),
8,752 of 9,457 branches, the same lines as on commit 7e25c44. The set of
testbenches is that of the table above; the burst scenario and the triplet
lockstep testbench that later commits add to CI are not in it.

## Commit 4804a9f (start-up state, MDIO clock and link check)

`make coverage` ran on commit 4804a9f, which adds configuration values to
the start-up state, lowers MDC one edge later after the last bit and widens
the lane tag to `bx[11:4]`, from an empty build folder beside the long runs
and place and route, and passed in 37 minutes. All RTL: 2,797 of 2,879
lines (97.2 %), 8,884 of 9,588 branches. The new `initial` statements add
47 lines, and 82 lines stay unreached, as many as on commit 7e25c44 (network
191 of 218, event builder 366 of 391, engine 182 of 189). The set of
testbenches is that of the table above: the random-start
and moved-marker scenarios, the burst scenario and the triplet lockstep
testbench run in CI but not under coverage.

## Commit 35ed6ba (the read-back and window mend)

`make -j3 coverage` ran on commit 35ed6ba, which gives each triplet layer a
copy of its mean read address and lets the network read back by OR, from an
empty build folder beside the long runs, the netlist smoke test and place
and route, and passed in 1,360 s. All RTL: 2,801 of 2,883 lines (97.2 %),
8,904 of 9,608 branches. 82 lines stay unreached, the same lines as on
commit 4804a9f: the engine reaches 191 of 198 lines (its new copies and
their check included) and misses only its `default:` and `tree_size`, the
network reaches 187 of 214 (the read copies are gone) and misses only
`multiplier_site`, which the synthesis branch alone calls, and the triplet
reaches all 127. The set of testbenches is that of commit 4804a9f.

## Commit 56257a5 (the lanes' LUTs and the mean RAM module)

`make -j3 coverage` ran on commit 56257a5, whose RTL is that of the main
line, from an empty build folder beside the long runs, the proof of the
netlist rewrites and place and route, and passed in 1,375 s; `make
coverage-selftest` then caught both planted faults. All RTL: 2,799 of 2,881
lines (97.2 %), 8,795 of 9,498 branches. 82 lines stay unreached, the same
lines as on commit 35ed6ba. The triplet reaches all 122 of its lines (the
instantiated LUTs are in its synthesis branch, which the report leaves
out), the new mean RAM module all 3 of its simulation branch, the engine
191 of 198 and the network 187 of 214. The set of testbenches is that of
commit 4804a9f.

A first start with `make -j3 coverage coverage-selftest` stopped at once,
because the self-test ran beside the coverage run and found no merged data;
the two were then run one after the other.
