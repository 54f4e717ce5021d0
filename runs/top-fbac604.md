# Top-level scenarios of commit fbac604

Every scenario below ran in the CI set (`make test -j14` in a copy of the
tree of commit fbac604, 27 minutes with eight place-and-route runs and two
long simulations on the same machine). Each one checks every output frame
against the model and prints a PASS line; the readout runs also compare
every UDP frame byte for byte with `otf.readout`.

| Scenario | Target | Frames checked | Latency on the pins | Other figures |
| --- | --- | --- | --- | --- |
| short case, prompt image | `top-short` | 352 | 574.053 ns | |
| two-muon ghost case | `top-ghost` | 3,737 | 574.053 ns | two candidates where pairwise ghost busting keeps one |
| three candidates | `top-three` | 175 | 574.053 ns | |
| link reset in mid-traffic | `top-linkreset` | 7,249 | 574.053 ns | 124 frames with the reset link's layers empty |
| output link resets on both parities | `top-outreset` | 203 | 574.053 ns | |
| readout at the trigger-rule limit | `top-readout` | 20,972 | 574.053 ns | 334 of 334 events equal, no drop, FIFO at most 59 words |
| readout beyond the rules | `top-overload` | 5,153 | 574.053 ns | 70 of 70 events equal, 346 of 416 accepts dropped and flagged in 54 events |
| short case, displaced image | `top-displaced` | 359 | 574.053 ns | pT and impact parameter of every candidate from the network |
| saturating network inputs | `top-displaced` | 3,732 | 574.053 ns | every clamp of the network reached |
| link reset, displaced image | `top-displaced` | 7,248 | 574.053 ns | |
| output reset, displaced image | `top-displaced` | 333 | 574.053 ns | |
| clock loss, short and long, a PLL that fails to relock once | `top-clockloss` | 4,409 | 499.053 ns before and after every restart | 438 accepts driven, 43 events and 2 gap records; first gap record: last good BX 986, 9,371 cycles, first good BX 3561, 313 accepts not served |
| one link held down through recovery | `top-linkdown` | 16,719 | 499.053 ns | the link is masked, then rejoins at BX 0 |
| each domain reset alone | `top-domains` | 32,761 | 499.053 ns | engine, four links, output link, readout and MAC |
| playback with the accept generator | `top-playback` | 18,305 | 574.053 ns | every link masked, stubs from the playback memory |

The recovery cases write L = 20 (latency 499.053 ns), the others L = 23, so
the latency is compared within each run and, by `top-displaced`, between the
prompt and displaced images at L = 23, where it is equal to the picosecond.
