# Strobe input: synthesis, a small place-and-route test and the crossing check

The frame strobe is now sampled once by an `IFS1P3DX` in the pin's IOLOGIC on the datapath clock (`strobe_input`, commit 7ef7054 and the fixes after it). These runs show that synthesis keeps the register, that nextpnr packs it into the IOLOGIC, and that the new check in `scripts/crossings.py` passes where the register is packed and fails where it is not. No image with the strobe input has been placed and routed yet.

## Runs

| Run | Design | Result |
|---|---|---|
| `make lint` | both images | clean on f450359 |
| `flow/synth.tcl`, LAYERS=1 | shipping image, RTL of 9b1d352 | `u_strobe_input.u_io` is a `TRELLIS_FF` with `syn_useioff` and `ioff_dir` = input, the five copies and `link_copy_n` stay separate flops |
| `scripts/crossings.py` on the netlist | shipping image | 53 passed, 0 failed, with the three strobe rows and the strobe register |
| `flow/synth.tcl` and `scripts/crossings.py`, as in CI | both images, RTL of f1cc4b1 | 106 passed, 0 failed, the strobe register right in both |
| nextpnr-ecp5, seed 1, the project's LPF | `strobe_input`, `link_phase`, `clock_gen` and `reset_sync` alone | register packed, check passes |
| `scripts/crossings.py` on routed seed 2 of the fifteenth run | shipping image of the RTL before `strobe_input` | strobe register check fails, as it must |

The pack log of the small test:

```
Info: IOLOGIC component u_strobe_input.u_io connected to PIO Bel X126/Y89/PIOC
```

and its routed design holds `frame_strobe$tr_io$IOL` (IOLOGIC, `FF.INREGMODE` = `FF`, `GSR` = `DISABLED`) as the only load of the pin. The check's lines:

```
pin frame_strobe     *u_pll_ref.CLKOP     io     IOLOGIC                                     1         -      -  ok
```

and on the routed design of the previous RTL:

```
pin frame_strobe     *u_pll_ref.CLKOP     io     IOLOGIC                                     -         -      -  FAIL strobe register
    0 input registers on the pin's net, expected 1
    6 other loads on the pin's net (g_adc[0].u_capture.u_strobe_sync.stages_TRELLIS_FF_Q, ...)
```

The small test missed the datapath clock (113.02 MHz against 122.88) and was routed with `--timing-allow-fail`, since it only had to show the packing. Its worst path runs from the I/O register at (126,89) through `strobe_caught`'s logic to a capture copy that the placer put beside the output pins at the top edge, 8.85 ns with 7.99 ns of routing. In the full design the copies are placed in the capture bands at the left edge, so this path crosses the device in one datapath cycle and must be watched in the next release run.

## Simulation

- Unit benches (`scripts/run_unit_tb.py`) on a clean export of 1fd1df7: six pass. `tb_pass` does not build, because it still connects the old `strobe_sync` port of `dp_timeline`. With that one connection renamed in a scratch copy it passes (102 passes, 40,416 pair strobes, 0 errors).
- `make formal` passes (equivalence in 55 s, recovery in 2 s, both planted faults caught) once the reference capture's strobe edge register resets to "strobe already high" as well. Before that change the equivalence proof failed in its base case.
- The eight main top-level cases on 1fd1df7 with the testbench of that time: all fail, every word three link cycles (32.55 ns) later than the checker expects and the words differing from the model, because the strobe is now handed on one reference period later and the marks move by two samples. This is the change that the testbench had to follow.
- The eight main top-level cases, `strobe_width_768_1l` and `strobe_reset_768_1l` on a clean export of f1cc4b1, whose testbench follows the hand-over edge: all ten pass (1,004 s, two at a time). A working-tree run of the same cases before the testbench was committed had passed as well.
- With `strobe_caught` taken out of a copy of the RTL, `strobe_width_768_1l` fails (symbols of the first frame sent invalid). With the `link_tx` and `dp_timeline` strobe registers resetting to 0, `strobe_reset_768_1l` fails: a false slip in `SLIP_COUNT` and every word of the next frames 119 link cycles late.

| Case | 1fd1df7, old testbench | f1cc4b1 |
|---|---|---|
| `short_768_1l`, `short_816_1l`, `short_768_2l`, `short_816_2l` | fail, 3 link cycles late | pass |
| `dp_reset_768_1l`, `dropout_slip_768_1l`, `pattern_error_768_1l`, `drift_816_2l` | fail, 3 link cycles late | pass |
| `strobe_width_768_1l`, `strobe_reset_768_1l` | not in the repository | pass |
| `strobe_sweep_768_1l`, two runs of eight and nine steps | not in the repository | pass (594 s and 645 s) |

## Not checked

No complete image was placed and routed, so the routed bounds of the strobe rows (2.6 ns into the link, 1.9 ns from each capture copy, 6.5 ns for the reference toggle), the register's packing on every seed and the datapath path to the copies are open. `make pack` was not run on a complete image. The gate-level run and the four-state run were not run; the latter two read their primitive views from the yosys blackbox library, which lacks `IFS1P3DX`, so they need the view of `flow/ecp5_io_bb.v` first. Only the synthesis of f1cc4b1 covers the upgrade image.
