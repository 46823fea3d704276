# Frame strobe input with the link reset

Commit 9234626 applies the frame strobe revision of `runs/35-strobe-input` and `runs/36-strobe-handover` (the strobe in the pin's `IFS1P3DX`, its hand-over over four datapath stages and the floor rule) onto the RTL that takes the link reset on the link clock (`runs/33-link-reset`). The two changes meet in `output_link` and `link_tx`, which now have both the `link_mute` and `serializer_rst` ports of the link reset and the `strobe_link_n` input of the strobe revision, in `cambric_top`, and in `tb/tb_assert.svh`, which keeps the serializer input check and the strobe copy check side by side. The strobe registers of `link_tx` still reset to "strobe already high", now from `link_rst` as `link_reset` drives it. No model or testbench change was needed beyond the merge.

On the strobe revision alone three cases failed because a link reset cut the link clock: `link_reset_frame32_816_2l`, and `reset_ctrl_odd_768_1l` and `reset_ctrl_odd_816_2l`, whose control resets the later timelines move into the first half of a link cycle. With `link_reset` all three pass.

## Runs

All on the RTL of 9234626 (later commits change a script, its tests and documents), in a scratch build folder, at most two simulations or synthesis runs at a time, on a machine shared with place-and-route runs.

| Run | Command | Result |
|---|---|---|
| Lint | `make lint` | clean, both images |
| Model and flash tests | `python3 -m pytest -q tests/model tests/flash` | 263 passed (73 s); 268 passed (64 s) with `tests/model/test_strobe_delay.py` of 3b24ff7 |
| Unit benches | `scripts/run_unit_tb.py --jobs 2` | 7 passed (99 s) |
| Synthesis | `yosys -c flow/synth.tcl` with `LAYERS` 1 and 2, then `flow/legalise_order.py`, as in `make synth` | both images: 47,254 and 62,952 flip-flops, 26,465 and 34,632 LUT4; 3,943 and 3,779 capture cells, 1,640 and 2,158 history cells renamed |
| Crossing structure | `scripts/crossings.py` on each netlist | 53 passed, 0 failed in each image, the strobe register and the three strobe rows among them |
| Small routed test | `tests/cases/strobe_route/run.sh OUT 1` | register packed (`IOLOGIC component u_strobe_input.u_io connected to PIO Bel X126/Y89/PIOC`), every clock met, worst datapath path 3.14 ns, `hops.py` passes |
| Top-level cases | `scripts/run_tb.py --jobs 2` on the 73 cases other than the four rate cases, in three groups | 73 of 73 passed: 4 cases first (517 s), then 15 of a run that was stopped to make room for the fault runs and two more whose simulations ran on to their end, all checked with `--check-only`, then the other 52 (4,368 s) |

Among them are all four link-reset cases and both `reset_ctrl_odd` cases, with the pin and serializer checks in every case, `strobe_reset_768_1l` (the link and datapath resets released inside a 4 µs strobe), `strobe_width_768_1l`, `strobe_stop_768_1l`, and `strobe_sweep_768_1l` in its two simulations of eight and nine steps (530 and 563 s). The latency cases passed at the floors of 1,894 and 1,919, were sent invalid at 1,893 and 1,918, and passed at the maxima of 3,621 and 3,525. Both reference-loss cases stopped the link 0.08 µs after the loss and had the alignment back 27.3 µs after the return, as in `runs/33-link-reset`, and the ADC-loss cases had it back 294.0 µs after the clock's return.

```
PASS link_reset_frame32_816_2l (49 symbols, latency [3525], grid 0.00, 228 s)
PASS reset_ctrl_odd_768_1l (PRBS 9 frames, 44 symbols, latency [2400], grid 0.00, antenna back for frame 5, 540 us after the fault, 151 s)
PASS reset_ctrl_odd_816_2l (44 symbols, latency [2400], grid 0.00, antenna back for frame 5, 540 us after the fault, 116 s)
PASS strobe_reset_768_1l (PRBS 10 frames, 54 symbols, latency [2400], grid 0.00, antenna back for frame 6, 752 us after the fault, 169 s)
```

| Case | Strobe revision alone (34327fd) | With the link reset (9234626) |
|---|---|---|
| `link_reset_frame32_816_2l` | fails, `link_clk pair not 1100 in 1 link cycles` | passes |
| `reset_ctrl_odd_768_1l` | fails, the same | passes |
| `reset_ctrl_odd_816_2l` | fails, the same | passes |
| the other 70 cases | pass | pass |

## Strobe regions in the synthesized images

Each of the five regions of `flow/floorplan.py` takes exactly one cell by name in both images, read from the synthesized netlists with the floorplan's patterns: `u_strobe_input.g_capture[a].copy_TRELLIS_FF_Q` in `strobe0` to `strobe3` and `u_strobe_input.capture_middle_TRELLIS_FF_Q` in `strobe_middle`. Each is fed by another flip-flop, and each capture copy drives only `~g_adc[a].u_capture.u_strobe_sync.stages_TRELLIS_FF_Q`, so no LUT joins a region by group or by fan-in. The small routed test's log, which runs the script itself, shows the same:

```
floorplan: region strobe0: 1 TRELLIS_FF of 1232 sites (0%)
floorplan: region strobe2: 1 TRELLIS_FF of 1120 sites (0%)
floorplan: region strobe_middle: 1 TRELLIS_FF of 2280 sites (0%)
floorplan: 1 cells in region strobe1
```

The full images were not placed, so the script's own count for them and the legalisation of these regions were not seen. The capture synchronizer flops now carry the `~` prefix of `flow/legalise_order.py` and are legalised before the copies.

## The strobe delay step

`tests/cases/strobe_route` also showed that the release step `scripts/strobe_delay.py` could no longer run: with the register packed the pin drives no fabric net, and the script stopped with `0 nets named frame_strobe$TRELLIS_IO_IN, expected one`. Commit 3b24ff7 makes it print the routed delay of each stage from `strobe_taken` to the copies and fail a seed whose pin drives a fabric net or that lacks a stage. On seed 1 of the small test:

```
    2.315 ns  strobe_taken to the first stages (2 loads)
    2.472 ns  capture chain, far to the four copies (4 loads)
    0.939 ns  capture copies to their synchronizers (4 loads)
    1.285 ns  link copy to the link strobe flop (1 loads)
```

## Checks seen failing

Every check that either change added was run on a bad input:

| Bad input | Check | Result |
|---|---|---|
| copy of the RTL with the ODDRX2F `RST` driven by the link's `reset_sync` output, bypassing `link_reset` | `link_reset_768_1l` | fails: `ODDRX2F of the link_clk pair: RST 1, D 1100 changed 5.596 ns after the rising SCLK edge` and the same on the next four pairs that the check prints, then `link_data[4] pair changed 2.063 bits into a link cycle` on three data pairs, so both the serializer and the pin checks |
| both strobe chains one flop shorter | `short_768_1l` | fails: `strobe copies 1 1111 0 changed -8.138 ns from a reference edge` (76 times), the copy check |
| `strobe_caught` not used | `strobe_width_768_1l` | fails: `symbol 0.0 ... layer 1 flags 2, expected 3` and 31 more symbols |
| `link_tx` and `dp_timeline` strobe registers reset to "strobe low" | `strobe_reset_768_1l` | fails: `SLIP_COUNT` reads 1, and the symbols of frame 3 leave with `first word at latency 2523, LATENCY 2400` |
| `link_tx` without the below-floor rule | `latency_under_floor_816_2l` | fails: `symbol 2.2 ... valid, expected invalid` and 22 more symbols |
| shipping netlist with `syn_useioff` taken off `u_strobe_input.u_io` | `scripts/crossings.py` | `FAIL strobe register`, `0 input registers on the pin's net, expected 1`, 52 passed, 1 failed |
| small test report without the `capture_middle` net; the same with 6 ns added to the worst path | `hops.py` | `no routed net from u_strobe_input.capture_middle_`; `worst datapath path 9.14 ns exceeds the 8.14 ns cycle` |
| small test report of the routed design | `scripts/crossings.py` on the routed folder | strobe register in the IOLOGIC passes and the copies pass at 0.91 to 0.94 ns against 1.90; the link flop of the test has no row and the rows of the units that the test leaves out fail, 9 passed, 28 failed, as in `runs/36-strobe-handover` |
| `scripts/strobe_delay.py` with its fabric-load and missing-stage branches each switched off | `tests/model/test_strobe_delay.py` | one test fails each time |

The tests of `flow/legalise_order.py` and `scripts/pnr_summary.py` in `tests/model` include the inputs that must fail, and passed. The sweep's step comparison in `tb/linkcheck.py` was not run on a faulty copy.

## Not run

No full image was placed and routed, so the strobe register's packing, the routed strobe bounds, the legalisation of the strobe regions next to the renamed capture cells and the link reset's timing in a routed design are all open. `make pack` on the full images, the gate-level smoke run, the four-state run, coverage, `make mutants`, `make formal` and the four 252-symbol rate cases were not run. Only seed 1 of the small routed test was run.
