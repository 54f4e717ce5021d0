# Four-state run of the top level

`make fourstate` compiles the prompt image with `tb_top` in Icarus Verilog 13.0
(`iverilog -g2012`) and runs the ghost case from power-up, with no lead-in
orbits, so that the engine aligns at the first BX 0 after the design is ready.
A second top module, `fourstate_check`, watches the control outputs and the
domain resets and stops the run. It raises one level-1 accept 560 crossings
after the engine aligns, late enough for its crossing to be served, so that the
MAC sends a frame while RGMII is watched.

| Watched signal | Checked from |
| --- | --- |
| `out_tx[7:0]` | release of the output link reset |
| `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd`, `mdc`, `mdio_oe`, `phy_reset_n` | release of the readout and MAC reset |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, the bridge's `usb_data` enable | release of the bridge reset |
| `osc_rst`, `bridge_rst`, `engine_rst`, `link_rst[3:0]`, `out_rst`, `readout_rst` | 1 ps after power-up |

A watched signal fails on any X or Z from its point on, whenever it changes and
at every `osc_clk` edge. The run also fails when a domain reset never ends,
when the engine never aligns and when no RGMII frame starts, because the check
would then not have covered that part.

## What Icarus rejects

Nothing that simulation compiles. Both images, with `tb_top` and the
primitive models, compile without an error in two seconds. Icarus prints 42
notes "constant selects in always_* processes are not fully supported" for
seven files (`otf_engine.sv`, `otf_link_check.sv`, `otf_event_builder.sv`,
`otf_mac.sv`, `otf_engine_shell.sv`, `otf_playback.sv`, `otf_usb_bridge.sv`).
Each such process is then woken by any bit of the vector instead of the
selected bits, which costs run time and changes no result.

The synthesis branch of the network, which only `SYNTHESIS` selects, stops
Icarus with an internal error at the string parameter that names each
multiplier's site (`otf_network.sv:414: assert: elab_expr.cc:2927: failed
assertion def`). Verilator takes it, so `make netlist-network` runs that
branch in Verilator.

## Result on the current RTL

The run fails. No control output is ever unknown, but the readout never sends
a frame:

    fourstate: engine aligned at crossing 2039
    fourstate: accept raised in crossing 2599
    fourstate: ERROR no readout frame was sent, RGMII was not checked while sending
    fourstate: 4000 crossings, 12509 osc_clk samples, 0 unknown values, 1 failures
    fourstate: FAIL

The accept was served and its event was written into the readout FIFO at
65.13 us, so the fault lies in the FIFO's read side. In
`otf_readout_reader`, the visible write pointer is synchronized by
`visible_meta` and `visible_sync`, which have no power-up value. In the first
`osc_clk` cycles `visible_bin` is therefore unknown, and the readout reset
ends while it is. `flush_target` takes the unknown value during the reset and
keeps it, because the read-side pointers carry no reset by design. The flush
then never ends, and `read_ptr`, `queue_count` and `ready_words` become
unknown as well. On the device these registers start at zero after
configuration, so the fault is confined to four-state simulation, but it
hides the whole readout path there. The design gives the other state that no
reset touches a power-up value in an `initial` block, and these three
registers were left out.

## Fix tried in a copy

With `visible_meta`, `visible_sync` and `visible_bin` set to zero in the
reader's `initial` block (three lines, in a copy under `build/`, not in the
RTL), the same run passes:

    fourstate: first RGMII frame starts at crossing 2625
    fourstate: 2779 crossings, 8693 osc_clk samples, 0 unknown values, 0 failures
    fourstate: PASS

| Run | Unknown values | First RGMII frame | Result | Wall time |
| --- | --- | --- | --- | --- |
| current RTL | 0 | none by crossing 4,000 | FAIL | 390 s |
| reader with power-up values | 0 | crossing 2,625 | PASS | 450 s |

The milestones of both runs are the same up to the accept: the oscillator and
readout resets end at 0.014 us, the bridge reset at 0.032 us, the link and
output link resets at 14.243 us, the engine reset at 30.658 us, the design is
ready at crossing 1255 and the engine aligns at crossing 2039.

Both runs used one core of a machine at a load average of about 40. The run
stops at crossing 2,779 when it passes and at crossing 4,000 when no frame
comes. `make fourstate` is not in `CI_CHECKS`, because it fails until the RTL
carries that fix. With the fix it takes under eight minutes on one core and
can join CI beside the longer top-level runs.

## Self-test

`make fourstate-selftest` removes the power-up value and the reset of the
bridge's `usb_oe_n` register in a copy of `otf_usb_bridge.sv`, so that the pin
is unknown in the first `usb_clk` cycle after the bridge reset ends. The run
stops after 20 crossings and must fail on that pin. It did:

    fourstate: ERROR usb_oe_n unknown at 0.032 us
    fourstate: FAIL

## Not covered

- The run loads no tables, so the engine's candidates are zero and the output
  frames carry no candidate bits. The table load alone takes about 6,300
  crossings, 9 minutes in Icarus.
- Only the prompt image was run (`IMAGE=displaced` selects the other).
- Clock loss and the domain resets after start-up are not run in Icarus.
- Internal registers are not watched, except the domain resets. An unknown
  value that never reaches a watched signal in the run is not found.

## Commit 35ed6ba (the read-back and window mend)

`make fourstate fourstate-selftest` ran on commit 35ed6ba from an empty
build folder beside coverage and the long runs and passed in 167 s. No
watched signal was X or Z:

    fourstate: engine aligned at crossing 2397
    fourstate: accept raised in crossing 2957
    fourstate: first RGMII frame starts at crossing 2984
    fourstate: 3138 crossings, 9815 osc_clk samples, 0 unknown values, 0 failures
    fourstate: PASS

The self-test failed on the planted `usb_oe_n` as before
(`fourstate: ERROR usb_oe_n unknown at 0.032 us`).

## Commit 56257a5 (the lanes' LUTs and the mean RAM module)

`make fourstate fourstate-selftest` ran on commit 56257a5, whose RTL is
that of the main line, from an empty build folder beside coverage, the long
runs and place and route, and passed in 147 s. No watched signal was X or
Z, with the figures of commit 35ed6ba:

    fourstate: 3138 crossings, 9815 osc_clk samples, 0 unknown values, 0 failures
    fourstate: PASS

and the self-test caught `usb_oe_n` without its power-up value and reset.
