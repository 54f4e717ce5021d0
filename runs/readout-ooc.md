# Out-of-context timing of the readout

`otf_readout` was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed out of context on the LFE5U-85F (`--85k --package CABGA756 --speed
8`) at a third over both of its clocks, `engine_clk` at 160 MHz and `osc_clk`
at 166 MHz. The runs were made on the working tree on top of commit 8fba118
with yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1. `make readout-ooc`
repeats the seed 1 run into `build/readout/ooc/` and fails unless nextpnr
finished normally and the last figure of both clocks reads PASS. Seeds 2 and 3
were run with `READOUT_SEED` to see the spread.

| Seed | `engine_clk` | `osc_clk` |
| --- | --- | --- |
| 1 | 162.84 MHz | 168.69 MHz |
| 2 | 165.81 MHz | 180.57 MHz |
| 3 | 177.40 MHz | 174.28 MHz |

```
Info: Max frequency for clock    'osc_clk': 168.69 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'engine_clk': 162.84 MHz (PASS at 160.00 MHz)
Info: Max delay posedge engine_clk -> posedge osc_clk   : 1.10 ns
Info: Max delay posedge osc_clk    -> posedge engine_clk: 1.13 ns
```

| Cells | Count |
| --- | --- |
| LUT4 (synthesis) | 1,450 |
| CCU2C (synthesis) | 351 |
| TRELLIS_COMB (placed) | 2,440 |
| TRELLIS_FF | 2,557 |
| TRELLIS_RAMW (distributed RAM of the accept queue) | 15 |
| DP16KD | 16 |

The 16 block RAMs are the 14 of the latency buffer and the 2 of the FIFO. Of the
flip-flops, 384 form the stub shift register and 202 the synchronizers.

## Closing the clocks

The first run reached 98.3 MHz on `engine_clk` and 116.3 MHz on `osc_clk`. The
builder read the head of its accept queue, subtracted its crossing from the
newest one taken, compared the age, and let the drop decision run into the
32-bit drop counter in the same cycle. On the read side, `frame_read` ran
through the pop into two carry chains in series, read pointer plus one and
then the words behind the write pointer.

The start of an event now takes two cycles. The age is registered in the first
and tested in the second, which is why the limit counts from the test cycle
(see the specification's sizing), and drops reach the counter a cycle late. The
read side forms both pointer sums ahead, and the pop only selects one. The
paths that followed were each a compare or carry chain in front of a wide
select, and each was moved a cycle earlier: the 24-bit Gray conversion of the
event number now takes four bits per stage over six cycles, the kind of each
payload word is decoded from the step count by value a cycle ahead, the window
crossings are read in payload order so that the frame offset is a counter,
and the FIFO room, the whole-frame test and the flush test are registered.
The last wide select, twelve stub words across eleven block RAMs, became a
shift register loaded once per event, since that select was still the worst
path on two of the three seeds.

| Run (seed 1) | Worst path | `engine_clk` | `osc_clk` |
| --- | --- | --- | --- |
| first | queue head age to the drop counter, `frame_read` to the pointer sums | 98.3 MHz | 116.3 MHz |
| decision in two cycles, pointer sums ahead | step decode to the FIFO address, flush test | 139.7 MHz | 136.3 MHz |
| Gray conversion in stages, word kind ahead, room registered | serve test to the queue write enable | 143.2 MHz | 175.9 MHz |
| serve test registered | (seed 3: run test to the run length, 147.5 MHz) | 164.6 MHz | 173.0 MHz |
| stub shift register, run test a cycle earlier | FIFO room to the drop flag | 168.7 MHz | 187.4 MHz |
| final, gap record ahead of the run's events | visible write pointer to its Gray register, 2.11 ns logic and 4.03 ns routing, and the flush test on `osc_clk` | 162.8 MHz | 168.7 MHz |

## Not checked here

The bound on the close of the count of accepts not served,
-2.67 ns <= d_close - d_l1a <= 1.33 ns, needs the routed path from the
level-1 accept pin to its `osc_clk` synchronizer, which exists only in the
full design. Here every `engine_clk` to `osc_clk` path, the close among them,
is at most 1.10 ns. The FIFO words pass from `engine_clk` to `osc_clk` through
the block RAM, which nextpnr times on each port's own clock, so their bound
rests on the pointer order and not on a routed figure. The behaviour of the
DP16KD in 512 x 36 with the output register, and with read and output enables
that hold the data, was taken from the primitive's documented ports and was
simulated only with the project's own model of the block.
