# Top-level run of a million crossings

The million-crossing comparison drives the model's generated case of
1,000,000 full-rate crossings (every crossing filled, full tables loaded over
the USB FIFO model) through the top-level testbench in Verilator and checks
every output frame against the model. It ran with `make million` on the RTL of
commit 7a1886c, which is unchanged up to the commit of this record, with
three place-and-route runs on the same machine.

    top: host.hex played and answered by crossing 388013, checks start at crossing 391571
    top: first checked frame BX 16, latency 449.053 ns (17.962 crossings)
    top: 1000124 frames checked from BX 16, 179350 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: usb 106524 bytes sent, 4580 received, receiver lost word lock 8 times and BX lock 2 times
    top: 1391716 crossings simulated
    top: latency min 449.053 ns (17.962 crossings), max 449.053 ns (17.962 crossings)
    top: PASS short build/cases/million
    top-million: passed in 5231 s

| Figure | Value |
| --- | --- |
| Frames checked | 1,000,124 |
| Mismatches | 0 |
| Frames with two or more candidates | 179,350 |
| Latency | 449.053 ns (17.962 crossings) in every frame |
| Crossings simulated | 1,391,716, of which 391,571 before the first check |
| Wall time | 5231 s, 7.1 µs of simulated time per second |

The lead-in is long because the tables load at about 0.28 host bytes per
crossing (known issue 6 of the README), and the testbench adds 70 orbits ahead
of the case for that reason.

## Not checked

The output receiver of the testbench lost word lock 8 times and BX lock
twice. The run reported no error, and the testbench fails on a missing frame,
so no checked frame was lost, but when the losses happened was not looked
into. The run had no resets and no
injected CRC errors, and the readout is not part of the testbench. Three
candidates in one crossing are rare in this data (known issue 7 of the README).

## Rerun after the triplet cut

The comparison was repeated with `make million` on the RTL of commit 4571efe
(triplet depth 10, engine depth 30, link reset per lane), with place-and-route
runs and other simulations sharing the machine:

    top: host.hex played and answered by crossing 380703, checks start at crossing 380879
    top: first checked frame BX 16, latency 449.053 ns (17.962 crossings)
    top: 1010812 frames checked from BX 16, 179350 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: usb 106524 bytes sent, 4580 received, receiver lost word lock 8 times and BX lock 2 times
    top: 1391712 crossings simulated
    top: latency min 449.053 ns (17.962 crossings), max 449.053 ns (17.962 crossings)
    top: PASS short build/cases/million
    top-million: passed in 3965 s

| Figure | Commit 7a1886c | Commit 4571efe |
| --- | --- | --- |
| Frames checked | 1,000,124 | 1,010,812 |
| Mismatches | 0 | 0 |
| Latency | 449.053 ns | 449.053 ns |
| Wall time | 5231 s | 3965 s |

The table load was answered earlier, as in the 100,000-crossing rerun, so
checking began sooner and covered more frames. The RTL has changed again since
(the later commits of the place-and-route record); those commits were checked
with the CI scenarios only.

## With the readout, both images

The release comparison runs a million data crossings of each image with
accepts at the trigger-rule limit, and checks every output frame and every
readout frame against the model. It is made from a clean checkout of the
release commit with

    make top-million-readout IMAGE=prompt
    make top-million-readout IMAGE=displaced

which write their cases into `build/cases/long-prompt10-1000000` and
`build/cases/long-displaced10-1000000` when they are missing and run them
with 80 and 160 orbits ahead. A run fails unless every data crossing was
checked at one frame per 25 ns, the accepts kept the trigger rules at their
long-term limit over all the data crossings, and every accept gave its event
with `EVENTS_DROPPED` at 0. The figures below are taken from the lines of
`build/top/long-<image>10-1000000.log` and its `-check.log` named in the
first column.

| Figure (log line) | Prompt | Displaced |
| --- | --- | --- |
| Commit | a3c45da | a3c45da |
| Data crossings checked (`top: data crossings ... checked`) | 1,000,000 of 1,000,000 (crossings 462,578 to 1,462,577) | 1,000,000 of 1,000,000 (crossings 906,961 to 1,906,960) |
| Frames checked in all, mismatches (`top: ... frames checked from BX 16`) | 1,029,546, 0 | 1,075,865, 0 |
| Latency (`top: latency min ... max`) | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output (`top: data crossings one every`) | 25.000 ns, 25.000 ns over 25.000 ms | 25.000 ns, 25.000 ns over 25.000 ms |
| Accepts, average rate, busiest windows (`check-readout: ... accepts in`) | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model (`check-readout: ... frames equal`) | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` (`check-readout: ... accepts gave an event`) | 0 | 0 |
| FIFO peak, oldest crossing tested (`check-readout: FIFO level`, `oldest crossing`) | 59 words, 505 crossings | 59 words, 505 crossings |
| Table load answered, first data crossing (`top: host.hex played`, `top: ... data crossings from`) | 433,439, 462,578 | 831,974, 906,961 |
| Crossings simulated (`top: ... crossings simulated`) | 1,463,638 | 1,908,008 |
| Wall time (`top-million-readout: passed in`) | 3,379 s | 4,393 s |

Both runs were made from clean clones of commit a3c45da, the commit of the
release run, beside place and route. Both passed: every data crossing was
checked, every frame and every readout frame equal to the model, and no
event dropped.

## Commit f1718cf

The same two runs on the RTL of commit f1718cf (the flip-flop fold, the
phase reference formed a cycle ahead and the eye scan's run span), from
clones of that commit, beside place and route and the other long runs. Both
passed, and every figure but the wall time equals that of commit a3c45da.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 1,000,000 of 1,000,000 (crossings 462,578 to 1,462,577) | 1,000,000 of 1,000,000 (crossings 906,961 to 1,906,960) |
| Frames checked in all, mismatches | 1,029,546, 0 | 1,075,865, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output | 25.000 ns, 25.000 ns over 25.000 ms | 25.000 ns, 25.000 ns over 25.000 ms |
| Accepts, average rate, busiest windows | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Crossings simulated | 1,463,638 | 1,908,008 |
| Wall time | 3,479 s | 4,478 s |

## Commit 64eacf6

The same two runs on the RTL of commit 64eacf6 (the network in DSP rows 10
and 34, the even layers' entry drop, the registered engine shell decode and
the reader's flush), from one clone of that commit with the displaced run in
a build folder of its own (`BUILD=build/d`), beside place and route (load 10
to 24). Both passed, and every figure but the wall time equals that of
commit f1718cf. The RTL of the later commits (the engine reset's final-stage
copies) was not run here; it was checked by the CI scenarios.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 1,000,000 of 1,000,000 (crossings 462,578 to 1,462,577) | 1,000,000 of 1,000,000 (crossings 906,961 to 1,906,960) |
| Frames checked in all, mismatches | 1,029,546, 0 | 1,075,865, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output | 25.000 ns, 25.000 ns over 25.000 ms | 25.000 ns, 25.000 ns over 25.000 ms |
| Accepts, average rate, busiest windows | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Crossings simulated | 1,463,638 | 1,908,008 |
| Wall time | 5,598 s | 7,069 s |

## Commit da35882, the RTL of release 1.0

The same two runs on the RTL of commit da35882, which is that of the
committed shell lock with the pattern RAM's simulation model in the block's
NORMAL write mode. They were made from one clean clone of that commit, with
the two 100,000-crossing runs beside them and place and route on the same
machine. Both passed, and every figure but the wall time equals that of
commit 64eacf6.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 1,000,000 of 1,000,000 (crossings 462,578 to 1,462,577) | 1,000,000 of 1,000,000 (crossings 906,961 to 1,906,960) |
| Frames checked in all, mismatches | 1,029,546, 0 | 1,075,865, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output | 25.000 ns, 25.000 ns over 25.000 ms | 25.000 ns, 25.000 ns over 25.000 ms |
| Accepts, average rate, busiest windows | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Crossings simulated | 1,463,638 | 1,908,008 |
| Wall time | 3,788 s | 4,887 s |

The rule-limit pattern never puts three accepts in 100 crossings; the
densest burst of the trigger rules ran over 100,000 crossings
(`runs/top-100k.md`).

## Commit 4804a9f, start-up state, MDIO clock and link check

The same two runs on commit 4804a9f, from one clean clone, beside the
100,000-crossing runs, coverage, the netlist smoke test and place and route
on the same machine. Both passed, and every figure but the wall time equals
that of commit da35882.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 1,000,000 of 1,000,000 (crossings 462,578 to 1,462,577) | 1,000,000 of 1,000,000 (crossings 906,961 to 1,906,960) |
| Frames checked in all, mismatches | 1,029,546, 0 | 1,075,865, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output | 25.000 ns, 25.000 ns over 25.000 ms | 25.000 ns, 25.000 ns over 25.000 ms |
| Accepts, average rate, busiest windows | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Wall time | 4,600 s | 5,692 s |

## Commit 35ed6ba, the read-back and window mend

The same two runs on commit 35ed6ba, from one clean clone, beside the
100,000-crossing runs, coverage, the netlist smoke test and place and route
on the same machine. Both passed, and every figure but the wall time equals
that of commit 4804a9f.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 1,000,000 of 1,000,000 (crossings 462,578 to 1,462,577) | 1,000,000 of 1,000,000 (crossings 906,961 to 1,906,960) |
| Frames checked in all, mismatches | 1,029,546, 0 | 1,075,865, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output | 25.000 ns, 25.000 ns over 25.000 ms | 25.000 ns, 25.000 ns over 25.000 ms |
| Accepts, average rate, busiest windows | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Wall time | 3,417 s | 4,433 s |

## Commit 2a0f37b, the lanes' LUTs and the mean RAM module

The same two runs on commit 2a0f37b, whose RTL is that of the main line
(commit 56257a5 and after), from one clean clone, beside the
100,000-crossing runs, coverage and place and route. Both passed, and every
figure but the wall time equals that of commit 35ed6ba.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 1,000,000 of 1,000,000 | 1,000,000 of 1,000,000 |
| Frames checked in all, mismatches | 1,029,546, 0 | 1,075,865, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Accepts, average rate, busiest windows | 17,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 17,916, 666.7 kHz, the same |
| Readout frames equal to the model | 17,144 of 17,144 | 17,916 of 17,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Wall time (`top-million-readout: passed in`) | 3,822 s | 4,721 s |
