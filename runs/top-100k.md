# Top-level run of 100,000 crossings

The run drives the generated 100,000-crossing case through the top-level
testbench in Verilator and checks every output frame against the reference
model. It is started with `make top-100k`, which generates the case with
`scripts/make_cases.py --crossings 100000 --full-tables --out build/cases/100k`
when it is missing.

## Case

| Item | Value |
| --- | --- |
| Lines in the case | 241,989 |
| Lead-in written by the model | 141,947 crossings |
| Data crossings | 100,000, every one filled |
| Host bytes | 106,100 |
| Model time to write and verify the case | 114 s, plus 33 s of verification |

## First attempt: table load slower than the lead-in

The first run had 40 orbits (142,560 crossings) of empty crossings ahead of the
case. It failed because the table load had not finished when the case ended:

    top: design ready at crossing 1389, DOMAIN_STATUS 00003f00
    top: host.hex played and answered by crossing 384602
    top: ERROR no crossing with BX 16 follows the table load
    top: 384642 crossings simulated

The bridge moved 106,100 bytes in 383,213 crossings, which is 0.28 bytes per
crossing with the default 20 % stalls. The model budgets 0.75 bytes per crossing
and no start-up time, so its lead-in covers only a third of the load. The short
case loads at 0.39 bytes per crossing, so the rate also depends on the mix of
commands. The wall time of this attempt was not taken, and it was roughly a
quarter of an hour.

The fix for the run was to raise `TOP_100K_LEAD` to 70 orbits (249,480
crossings). The lead-in budget itself belongs to the case writer and the
bridge, and it is still open.

## Second attempt: pass

    top: host.hex played and answered by crossing 384602, checks start at crossing 387879
    top: first checked frame BX 16, latency 449.053 ns (17.962 crossings)
    top: 103697 frames checked from BX 16, 18008 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: 491596 crossings simulated
    top: latency min 449.053 ns (17.962 crossings), max 449.053 ns (17.962 crossings)
    top: PASS short build/cases/100k
    top-100k: 491596 crossings in 1435 s, 343 crossings per second, a million crossings would take 0.8 h

| Figure | Value |
| --- | --- |
| Frames checked | 103,697 (the 100,000 data crossings, one orbit of lead-in and the tail) |
| Mismatches | 0 |
| Frames with two or more candidates | 18,008 |
| Latency | 449.053 ns (17.962 crossings) in every frame |
| Simulated crossings | 491,596 |
| Wall time | 1435 s |
| Speed | 343 crossings per second, 8.6 us of simulated time per second |

## What it implies for a million crossings

At 343 crossings per second, a million data crossings take 49 minutes. The
table load adds a fixed 385,000 crossings at the present bridge rate, or 19
minutes, so a million-crossing run takes about 67 minutes of wall time in one
thread. The memory use was 44 MB for this case, and it grows with the case
(about 130 bytes per line for the lane words, expected words and per-crossing records).

## Not checked

The run used the short scenario only. It had no resets, and the case injects no
CRC errors, so the counter check compared zero with zero. The readout and the
level-1 accept are not part of the testbench.

## Rerun on the committed design

The runs above used the working tree before the engine was committed. The run
was repeated with `make top-100k` on the RTL of commit 7a1886c, with three
place-and-route runs and a million-crossing run on the same machine:

    top: first checked frame BX 16, latency 449.053 ns (17.962 crossings)
    top: 100133 frames checked from BX 16, 18008 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: latency min 449.053 ns (17.962 crossings), max 449.053 ns (17.962 crossings)
    top: PASS short build/cases/100k
    top-100k: 491596 crossings in 1896 s, 259 crossings per second, a million crossings would take 1.1 h

| Figure | Working tree | Commit 7a1886c |
| --- | --- | --- |
| Frames checked | 103,697 | 100,133 |
| Mismatches | 0 | 0 |
| Latency | 449.053 ns | 449.053 ns |
| Wall time | 1435 s | 1896 s, machine shared with other runs |

The counts differ by 3,564, one orbit. Checking starts at the first BX 16
after the table load has been answered, and in the second run that point fell
one orbit later. Why the load finished later was not looked into.

## Rerun after the triplet cut

The run was repeated with `make top-100k` on the RTL of commit 4571efe (triplet
depth 10, engine depth 30, link reset per lane), with three place-and-route
runs on the same machine:

    top: host.hex played and answered by crossing 380703, checks start at crossing 380751
    top: first checked frame BX 16, latency 449.053 ns (17.962 crossings)
    top: 110814 frames checked from BX 16, 18008 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: latency min 449.053 ns (17.962 crossings), max 449.053 ns (17.962 crossings)
    top: PASS short build/cases/100k
    top-100k: 491586 crossings in 1319 s, 373 crossings per second, a million crossings would take 0.7 h

| Figure | Commit 4571efe |
| --- | --- |
| Frames checked | 110,814 |
| Mismatches | 0 |
| Latency | 449.053 ns in every frame |
| Wall time | 1319 s |

The table load was answered 3,899 crossings earlier than on commit 7a1886c, so
checking started earlier and covered more of the lead-in. A triplet now
acknowledges a table access two cycles sooner, which is the likely reason; it
was not measured separately.

## Rerun on the pipelined shell

The run was repeated with `make top-100k` on the RTL of commit b8bd4ea (link
check in four cycles, bus request registered in the engine shell, sorter depth
6, orbit marker found at word load), with four place-and-route runs and CI on
the same machine:

    top: host.hex played and answered by crossing 384246, checks start at crossing 384315
    top: first checked frame BX 16, latency 449.053 ns (17.962 crossings)
    top: 107250 frames checked from BX 16, 18008 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: latency min 449.053 ns (17.962 crossings), max 449.053 ns (17.962 crossings)
    top: PASS short build/cases/100k
    top-100k: 491586 crossings in 1172 s, 419 crossings per second, a million crossings would take 0.7 h

| Figure | Commit 4571efe | Commit b8bd4ea |
| --- | --- | --- |
| Frames checked | 110,814 | 107,250 |
| Mismatches | 0 | 0 |
| Latency | 449.053 ns | 449.053 ns |
| Wall time | 1319 s | 1172 s |

The table load was answered 3,543 crossings later than on commit 4571efe,
which fits the extra cycle that every engine register access now takes; it
was not measured apart.

## Commit f0b918f: with the readout at the trigger-rule limit

`make top-100k-readout` generates a new 100,000-crossing case at L = 23
(`build/cases/100k-prompt10`, 242,122 lines with the lead-in) and runs it
with accepts at crossings 0, 3, 120 and 123 of every 240, checking every
output frame and every readout frame against the model. The RTL was that of
commit f0b918f. The run shared the machine with six place-and-route jobs.

    top: host.hex played and answered by crossing 411619, checks start at crossing 412955
    top: 79630 frames checked from BX 16, 14177 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: readout 1312 accepts driven, 1312 frames of 223040 bytes received, 0 RGMII errors
    top: latency min 574.053 ns (22.962 crossings), max 574.053 ns (22.962 crossings)
    check-readout: oldest crossing tested 504 crossings behind the newest
    check-readout: 1312 of 1312 frames equal, 1312 with stubs or candidates, 0 drops flagged in 0 events
    top: PASS short /var/cache/otf-build/long/cases/100k-prompt10

The table load took longer than the 70 orbits of lead-in, since the USB FIFO
pins in I/O registers made the bridge about 22 % slower, so the first 20,370
data crossings went by before the checks started: 79,630 of the 100,000 data
crossings were checked, not all. No candidate and no readout frame differed.
The first attempt of this run ended without its PASS line, because its case
had no tail after the last crossing and the counters read at the end were
still outstanding; the second added a tail of 1,500 crossings
(`flow/long.mk`).

## Displaced image, commit f0b918f: with displaced and prompt muons

The same target with `IMAGE=displaced` generated its case (every muon with
d0 uniform between -100 and 100 cm, 369,533 lines with the lead-in) and ran
it on the RTL of commit f0b918f. Its host stream is 201,658 bytes, the
displaced tables and the network weights, which the bridge loads at about
0.27 bytes per crossing, so a first attempt with 70 orbits ahead was stopped
at crossing 540,000 before any check; the second ran 150 orbits ahead
(`make top-100k-readout IMAGE=displaced TOP_100K_RULE_LEAD=150`, 2,069 s of
simulation).

    top: host.hex played and answered by crossing 790321, checks start at crossing 793410
    top: 111678 frames checked from BX 16, 16588 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: readout 1846 accepts driven, 1846 frames of 313820 bytes received, 0 RGMII errors
    top: latency min 574.053 ns (22.962 crossings), max 574.053 ns (22.962 crossings)
    check-readout: 1846 of 1846 frames equal, 1846 with stubs or candidates, 0 drops flagged in 0 events
    top: PASS short /var/cache/otf-build/long/cases/100k-displaced10

Every one of the 100,000 data crossings was checked, with the network's pT
and impact parameter in every candidate, and every readout frame equalled
the model at the trigger-rule limit. The latency is the prompt image's to the
picosecond.

## Commit 6f0eca4: every data crossing checked

The long cases now name their data crossings (`data_first` and
`data_crossings` in `case.txt`), and the readout runs use `+require_data`, so
the testbench fails unless every data crossing has its frame checked. It
also measures the spacing of the data crossings at the input pins and of
their frames at the output link. The readout checker's `--rates` checks the
trigger rules, the average accept rate, the coverage of the data by accepts
and `EVENTS_DROPPED`. The lead-in is now 80 orbits for the prompt image and
160 for the displaced image (`TOP_LONG_LEAD`), because the case writer
budgets 0.6 host bytes per crossing and the bridge reaches about 0.27. The
cases were written again (`build/cases/long-prompt10-100000`, 277,489 lines,
and `build/cases/long-displaced10-100000`, 436,752 lines).

Both runs used the RTL of commit 6f0eca4 with the testbench, case writer and
checker changes above in the working tree, under `nice -n 10`, with eight
place-and-route jobs and other simulations on the same machine:

    make top-100k-readout IMAGE=prompt
    make top-100k-readout IMAGE=displaced

Prompt image:

    top: host.hex played and answered by crossing 414410, checks start at crossing 416246
    top: 100000 data crossings from crossing 462578 (BX 16), 48168 crossings after the table load
    top: data crossings 462578 to 562577, 100000 of 100000 checked, checks from crossing 416246
    top: data crossings one every 25.000 ns at the input, output frames one every 25.000 ns, over 2.500 ms
    top: 147284 frames checked from BX 16, 18008 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: readout 2440 accepts driven, 2440 frames of 414800 bytes received, 0 RGMII errors
    top: latency min 574.053 ns (22.962 crossings), max 574.053 ns (22.962 crossings)
    top: PASS short build/cases/long-prompt10-100000
    check-readout: 2440 accepts in 146400 crossings, 666.7 kHz on average (rule limit 666.7 kHz, rated 100 kHz), at most 1 in 3, 2 in 25, 2 in 100, 4 in 240
    check-readout: 2440 of 2440 accepts gave an event equal to the model, EVENTS_DROPPED 0
    check-readout: PASS rule, 2440 frames
    top-100k-readout: passed in 1033 s, 100000 data crossings, 80 orbits ahead, log build/top/long-prompt10-100000.log

Displaced image:

    top: host.hex played and answered by crossing 795458, checks start at crossing 796477
    top: 100000 data crossings from crossing 906961 (BX 16), 111503 crossings after the table load
    top: data crossings 906961 to 1006960, 100000 of 100000 checked, checks from crossing 796477
    top: data crossings one every 25.000 ns at the input, output frames one every 25.000 ns, over 2.500 ms
    top: 211521 frames checked from BX 16, 16588 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: readout 3510 accepts driven, 3510 frames of 596700 bytes received, 0 RGMII errors
    top: latency min 574.053 ns (22.962 crossings), max 574.053 ns (22.962 crossings)
    top: PASS short build/cases/long-displaced10-100000
    check-readout: 3510 accepts in 210720 crossings, 666.3 kHz on average (rule limit 666.7 kHz, rated 100 kHz), at most 1 in 3, 2 in 25, 2 in 100, 4 in 240
    check-readout: 3510 of 3510 accepts gave an event equal to the model, EVENTS_DROPPED 0
    check-readout: PASS rule, 3510 frames
    top-100k-readout: passed in 1865 s, 100000 data crossings, 160 orbits ahead, log build/top/long-displaced10-100000.log

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 100,000 of 100,000 | 100,000 of 100,000 |
| Frames checked in all | 147,284 | 211,521 |
| Mismatches | 0 | 0 |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Spacing of data crossings, input and output | 25.000 ns, 25.000 ns | 25.000 ns, 25.000 ns |
| Accepts, average rate | 2,440, 666.7 kHz | 3,510, 666.3 kHz |
| Readout frames equal to the model | 2,440 of 2,440 | 3,510 of 3,510 |
| `EVENTS_DROPPED` | 0 | 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 crossings | 59 words, 505 crossings |
| Table load answered, first data crossing | 414,410, 462,578 | 795,458, 906,961 |
| Crossings simulated | 563,556 | 1,008,023 |
| Wall time | 1,033 s | 1,865 s |

The rule-limit pattern averages 666.7 kHz, far above the rated 100 kHz,
because the rules allow four accepts in every 240 crossings without end. The
busiest window of 100 crossings held two accepts, so the 3-in-100 rule was
never reached. The displaced average is 666.3 kHz because its last period of
240 crossings was cut off after two accepts. The lead-in left 48,168 crossings
(prompt) and 111,503 crossings (displaced) between the end of the table load
and the first data crossing, or 12 % and 14 % of the load time. The output
receiver lost word lock 8 times in each run at start-up, before any checked
frame.

`make top-long-selftest` showed the data check failing when the data were
marked from an orbit earlier than the table load allows (3,764 of 3,764 data
crossings unchecked) and when `case.txt` has no data keys. `make
top-long-rates-selftest`, on the accept log of the prompt run above, showed
`--rates` failing on every second accept left out (333.3 kHz), on an accept
added one crossing after another (2 in 3), on the accepts of the first or of
the last data crossings left out, and on a log with `EVENTS_DROPPED` 1.

The runs had no resets and no injected CRC errors. They are to be repeated on
the final RTL.

## Commit a3c45da: the release RTL

The same two runs on the RTL of the release run, each from a clean clone of
commit a3c45da with `make top-100k-readout IMAGE=prompt` and
`IMAGE=displaced`, beside place and route and the other long runs.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 100,000 of 100,000, from crossing 462,578 | 100,000 of 100,000, from crossing 906,961 |
| Checks start at crossing | 434,066 | 832,117 |
| Frames checked in all, mismatches | 129,538, 0 | 175,881, 0 |
| Crossing spacing, input and output | 25.000 ns, 25.000 ns | 25.000 ns, 25.000 ns |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Accepts, average rate, busiest windows | 2,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 2,916, 666.7 kHz, the same |
| Readout frames equal to the model | 2,144 of 2,144 | 2,916 of 2,916 |
| `EVENTS_DROPPED` | 0 | 0 |
| Wall time | 1,213 s | 2,051 s |

The checks of the prompt run start 28,512 crossings before its first data
crossing, and those of the displaced run 74,844 crossings before, so the
lead-ins of 80 and 160 orbits outlast the table load.

## Commit f1718cf: the release RTL

The same two runs on the RTL of release runs K and L (the flip-flop fold,
the phase reference formed a cycle ahead and the eye scan's run span),
each from a clone of commit f1718cf with `make top-100k-readout IMAGE=prompt`
and `IMAGE=displaced`, beside place and route and the other long runs.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 100,000 of 100,000, from crossing 462,578 | 100,000 of 100,000, from crossing 906,961 |
| Checks start at crossing | 434,066 | 832,117 |
| Frames checked in all, mismatches | 129,538, 0 | 175,881, 0 |
| Crossing spacing, input and output | 25.000 ns, 25.000 ns | 25.000 ns, 25.000 ns |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Accepts, average rate, busiest windows | 2,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 2,916, 666.7 kHz, the same |
| Readout frames equal to the model | 2,144 of 2,144 | 2,916 of 2,916 |
| `EVENTS_DROPPED`, oldest crossing tested | 0, 505 crossings | 0, 505 crossings |
| Wall time | 1,132 s | 1,943 s |

Every figure but the wall time equals that of commit a3c45da.

## Commit da35882: the RTL of release 1.0

The same two runs on the RTL of commit da35882 (the committed shell lock,
with the pattern RAM's simulation model in the block's NORMAL write mode),
from one clean clone of that commit with `make top-100k-readout
IMAGE=prompt` and `IMAGE=displaced`, beside the million-crossing runs and
place and route.

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 100,000 of 100,000, from crossing 462,578 | 100,000 of 100,000, from crossing 906,961 |
| Checks start at crossing | 434,066 | 832,117 |
| Frames checked in all, mismatches | 129,538, 0 | 175,881, 0 |
| Crossing spacing, input and output | 25.000 ns, 25.000 ns | 25.000 ns, 25.000 ns |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Accepts, average rate, busiest windows | 2,144, 666.7 kHz, at most 1 in 3, 2 in 25, 2 in 100, 4 in 240 | 2,916, 666.7 kHz, the same |
| Readout frames equal to the model | 2,144 of 2,144 | 2,916 of 2,916 |
| `EVENTS_DROPPED`, oldest crossing tested | 0, 505 crossings | 0, 505 crossings |
| Wall time | 1,271 s | 2,184 s |

Every figure but the wall time equals that of commit f1718cf.

## Commit 68c5a5b: accepts in the densest burst of the trigger rules

The rule-limit pattern above never puts three accepts in 100 crossings. These
two runs put each accept at the earliest crossing that the rules allow after
the ones before, which gives crossings 0, 3, 25 and 100 of every 240, the
worst burst of the specification's "Sizing under the trigger rules". The
case, lead-in and tail are those of `make top-100k-readout`, and the readout
checker runs with `--mode burst --rates`. Both targets were started together
with `nice -n 10 make -j2` in one clone, beside place and route and the other
long runs (load 12 to 13):

    make top-100k-burst IMAGE=prompt
    make top-100k-burst IMAGE=displaced

The simulators were built from commit 279bde4, and the checker ran from
commit 68c5a5b. The RTL is that of commit da35882 in both, and the testbench
is the same. The cases were written again in this build folder, 277,489 and
436,752 lines as above.

Prompt image:

    top: host.hex played and answered by crossing 433439, checks start at crossing 434066
    top: data crossings 462578 to 562577, 100000 of 100000 checked, checks from crossing 434066
    top: data crossings one every 25.000 ns at the input, output frames one every 25.000 ns, over 2.500 ms
    top: 129538 frames checked from BX 16, 18008 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: readout 2144 accepts driven, 2144 frames of 364480 bytes received, 0 RGMII errors
    top: PASS short build/cases/long-prompt10-100000
    check-readout: FIFO level 0 words at the end, 82 at most
    check-readout: oldest crossing tested 505 crossings behind the newest
    check-readout: burst of 2144 accepts at crossings 0, 3, 25, 100 of every 240, 2140 in 535 whole periods, 666.7 kHz on average (rule limit 666.7 kHz), at most 1 in 3, 2 in 25, 3 in 100, 4 in 240
    check-readout: 2144 of 2144 accepts shipped as events equal to the model, 0 without an event, EVENTS_DROPPED 0
    check-readout: PASS burst, 2144 frames
    top-100k-burst: passed in 1214 s, 100000 data crossings, 80 orbits ahead, log build/top/long-burst-prompt10-100000.log

Displaced image:

    top: host.hex played and answered by crossing 831974, checks start at crossing 832117
    top: data crossings 906961 to 1006960, 100000 of 100000 checked, checks from crossing 832117
    top: 175881 frames checked from BX 16, 16588 with two or more candidates, 0 with the reset link empty, 0 crossings in reset gaps
    top: readout 2916 accepts driven, 2916 frames of 495720 bytes received, 0 RGMII errors
    check-readout: burst of 2916 accepts at crossings 0, 3, 25, 100 of every 240, 2912 in 728 whole periods, 666.7 kHz on average (rule limit 666.7 kHz), at most 1 in 3, 2 in 25, 3 in 100, 4 in 240
    check-readout: 2916 of 2916 accepts shipped as events equal to the model, 0 without an event, EVENTS_DROPPED 0
    check-readout: PASS burst, 2916 frames
    top-100k-burst: passed in 2162 s, 100000 data crossings, 160 orbits ahead, log build/top/long-burst-displaced10-100000.log

| Figure | Prompt | Displaced |
| --- | --- | --- |
| Data crossings checked | 100,000 of 100,000, from crossing 462,578 | 100,000 of 100,000, from crossing 906,961 |
| Frames checked in all, mismatches | 129,538, 0 | 175,881, 0 |
| Crossing spacing, input and output | 25.000 ns, 25.000 ns | 25.000 ns, 25.000 ns |
| Latency | 574.053 ns in every frame | 574.053 ns in every frame |
| Accepts, average rate | 2,144, 666.7 kHz | 2,916, 666.7 kHz |
| Busiest windows | 1 in 3, 2 in 25, 3 in 100, 4 in 240 | the same |
| Readout frames equal to the model | 2,144 of 2,144 | 2,916 of 2,916 |
| `EVENTS_DROPPED`, accepts without an event | 0, 0 | 0, 0 |
| FIFO peak (rule pattern of commit f1718cf) | 82 words (59) | 82 words (59) |
| Oldest crossing tested, bound 509 - D | 505 crossings, 505 | 505 crossings, 505 |
| Crossings simulated | 563,630 | 1,008,023 |
| Wall time of the run, with simulator build and case | 1,214 s, 1,396 s | 2,162 s, 2,361 s |

Every accept was shipped as its event, and none was dropped. The burst
raises the FIFO peak from 59 to 82 words, because the third accept's event
is written while the first is still on the wire, and stays below the three
events (90 words) that the specification allows. The oldest crossing tested
is the same as at the rule pattern, at the bound, since in both patterns it is
the second accept of a pair 3 crossings apart. Both patterns place four
accepts in every 240 crossings from the same first accept, so the accept,
frame and checked-frame counts equal those of commit f1718cf.

`make top-long-burst-selftest IMAGE=prompt` and `IMAGE=displaced` then took
the accept logs of these runs and failed the burst check, with `--rates`, on
each planted list: the third accept of one period moved a crossing earlier
(3 in 25, and with it 5 in 240), the third accept of every period moved from
crossing 25 to 120 (at most 2 in 100), one event left out with
`EVENTS_DROPPED` 0 (neither shipped nor counted), and one accept dropped,
counted and flagged, which fails as a drop under the rules and not as an
unshipped accept. The model's frames for the logged accepts passed.

Not run: the burst over a million crossings, and the burst with resets or a
clock loss. The burst always starts at the first accept, so its phase against
the orbit is that of the run.

## Commit 4804a9f, start-up state, MDIO clock and link check

`make top-100k-readout` and `make top-100k-burst` ran for both images on
commit 4804a9f from one clean clone, beside the million-crossing runs,
coverage and place and route. All four passed, and every figure but the wall
time equals that of commit da35882.

| Figure | Prompt, rule | Displaced, rule | Prompt, burst | Displaced, burst |
| --- | --- | --- | --- | --- |
| Data crossings checked | 100,000 of 100,000 | 100,000 of 100,000 | 100,000 of 100,000 | 100,000 of 100,000 |
| Frames checked, mismatches | 129,538, 0 | 175,881, 0 | 129,538, 0 | 175,881, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns | 574.053 ns | 574.053 ns |
| Accepts, busiest windows | 2,144, 2 in 100 | 2,916, 2 in 100 | 2,144, 3 in 100 | 2,916, 3 in 100 |
| Readout frames equal, `EVENTS_DROPPED` | 2,144 of 2,144, 0 | 2,916 of 2,916, 0 | 2,144 of 2,144, 0 | 2,916 of 2,916, 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 | 59 words, 505 | 82 words, 505 | 82 words, 505 |
| Wall time of the run | 1,386 s | 2,492 s | 1,638 s | 2,684 s |

## Commit 35ed6ba, the read-back and window mend

`make top-100k-readout` and `make top-100k-burst` ran for both images on
commit 35ed6ba from one clean clone, beside the million-crossing runs,
coverage and place and route. All four passed, and every figure but the wall
time equals that of commit 4804a9f.

| Figure | Prompt, rule | Displaced, rule | Prompt, burst | Displaced, burst |
| --- | --- | --- | --- | --- |
| Data crossings checked | 100,000 of 100,000 | 100,000 of 100,000 | 100,000 of 100,000 | 100,000 of 100,000 |
| Frames checked, mismatches | 129,538, 0 | 175,881, 0 | 129,538, 0 | 175,881, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns | 574.053 ns | 574.053 ns |
| Accepts, busiest windows | 2,144, 2 in 100 | 2,916, 2 in 100 | 2,144, 3 in 100 | 2,916, 3 in 100 |
| Readout frames equal, `EVENTS_DROPPED` | 2,144 of 2,144, 0 | 2,916 of 2,916, 0 | 2,144 of 2,144, 0 | 2,916 of 2,916, 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 | 59 words, 505 | 82 words, 505 | 82 words, 505 |
| Wall time of the run | 1,218 s | 2,163 s | 1,204 s | 2,119 s |

## Commit 2a0f37b: the lanes' LUTs and the mean RAM module

`make top-100k-readout` and `make top-100k-burst` ran for both images on
commit 2a0f37b, whose RTL is that of the main line (commit 56257a5 and
after), from one clean clone, beside the million-crossing runs, coverage
and place and route. All four passed, and every figure but the wall time
equals that of commit 35ed6ba.

| Figure | Prompt, rule | Displaced, rule | Prompt, burst | Displaced, burst |
| --- | --- | --- | --- | --- |
| Data crossings checked | 100,000 of 100,000 | 100,000 of 100,000 | 100,000 of 100,000 | 100,000 of 100,000 |
| Frames checked, mismatches | 129,538, 0 | 175,881, 0 | 129,538, 0 | 175,881, 0 |
| Latency | 574.053 ns in every frame | 574.053 ns | 574.053 ns | 574.053 ns |
| Accepts, busiest windows | 2,144, 2 in 100 | 2,916, 2 in 100 | 2,144, 3 in 100 | 2,916, 3 in 100 |
| Readout frames equal, `EVENTS_DROPPED` | 2,144 of 2,144, 0 | 2,916 of 2,916, 0 | 2,144 of 2,144, 0 | 2,916 of 2,916, 0 |
| FIFO peak, oldest crossing tested | 59 words, 505 | 59 words, 505 | 82 words, 505 | 82 words, 505 |
| Wall time of the run | 1,297 s | 2,319 s | 1,285 s | 2,309 s |

The first start of the four runs failed to build their testbench: the
compiler found an invalid precompiled header in one and was killed in
another, while the runs built the same testbench in one build folder at
once. They were started again after the testbenches had been built on
their own; those are the runs above.
