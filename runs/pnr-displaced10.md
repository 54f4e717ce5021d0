# Full place and route of the displaced image

These runs place and route the displaced image: six prompt and four
displaced triplets, the network on 98 MULT18X18D placed by hand in the DSP
rows at Y = 34 and Y = 58, and the whole shell, on the LFE5U-85F, speed grade
8, CABGA756, with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5
0.11.1, `--placer static --detailed-timing-report --timing-allow-fail`.

    make synth IMAGE=displaced
    make pnr-seeds IMAGE=displaced SEEDS="1 2 3 4" PNR_EXTRA=--timing-allow-fail

## Commit fbac604: first run, seeds 1 to 4

Yosys gives 37,614 LUT4 and 8,592 CCU2C (54,798 LUTs, 120 % of the 45,800
budgeted), 52,711 flip-flops, 148 DP16KD and 98 MULT18X18D. The four seeds ran
beside the four of the prompt image, CI and two long simulations.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `engine_clk` | 120.00 | 106.96 FAIL | 103.65 FAIL | - | - |
| left word clock | 140.02 | 128.70 FAIL | 142.35 | - | - |
| right word clock | 140.02 | 151.03 | 144.15 | - | - |
| output word clock | 140.02 | 132.77 FAIL | 189.29 | - | - |
| `osc_clk` | 125.00 | 131.30 | 130.74 | - | - |
| `usb_clk` | 60.00 | 99.93 | 113.03 | - | - |
| Router time (s) | | 4,209 | 3,987 | stopped at 5,670 | stopped at 5,368 |

Seeds 3 and 4 were stopped by the flow's two-hour time-out while routing,
with 90,633 and 65,201 wires still overused. Seed 1 uses 66,269 TRELLIS_COMB (79 %), 52,690 flip-flops (63 %), 744
TRELLIS_RAMW, 148 DP16KD and 98 MULT18X18D (63 %). Its placement is
`pnr-displaced10-fbac604-seed1.png`.

On seed 1 the network is not among the late endpoints except one
weight-select register (0.06 ns); on seed 2, which meets every clock but
`engine_clk`, the weight-write selects of the first and second layer are the
latest (`select_w1` 1.31 ns, `select_w2` 0.45 ns), decoded from the engine's
table address across the die to the 98 multipliers' weight registers. The late `engine_clk` endpoints are the
same families as in the prompt image: the playback settings decoded from the
engine shell's held address (1.02 ns), the reference-hit selector's lane code
(0.88 ns), the lane status pick (0.75 ns) and the playback RAM output (0.40
ns). The left word clock misses on the eye scan's choice of the eye centre
(0.63 ns) and on one lane's slip path, and the output word clock on the
phase detection behind the reference synchronizer (0.39 ns).

Every crossing of seed 2 is within its bound, with the phase reference at
its sampling flip-flop 1.63 to 1.69 ns after its launching edge. Every
crossing of seed 1 is within its bound except the phase reference
(`scripts/pnr_crossings.py` fails): it reaches its sampling flip-flop 3.61 to
3.68 ns after its launching edge, so detection is exact only if the output
word clock lags `engine_clk` by 1.30 to 4.57 ns, which nextpnr does not
model. nextpnr does not time this crossing, so the placement decides its
length; a placement constraint for the launching flip-flop next to the
output link, or launching the reference from there, is needed. The three PLL
references arrive together over the primary clock network, as in the prompt
image. The script now treats the network's multipliers as registers on their
CLK0, since it had no timing class for them and failed on the first try.

The fixes listed for the prompt image after this run apply to the shell of
both images; none has been placed and routed yet. The shell placement is not
locked, so the two images are placed independently.
