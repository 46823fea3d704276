# Release run of the repairs, stopped before the upgrade finished

`make -j8 release RELEASE_SEED=1` on a clean clone of a commit that held the RTL of 6cfd657 except the FFT's cut-window change (`fft1024.sv`), with an empty `build/`, started at 08:44. It was stopped at 10:28, with the four shipping seeds routed and the upgrade seeds still routing, when the strobe-timing case of the symbol-store fault (`strobe_restart_late_*`) still failed on the block RAM collision check with the new store bank. The cause was in the FFT: a window cut short by the restart never reached input position 2046, where a window's tag is taken, so the words that followed it left with the previous window's tag and were written into the bank that the previous symbol's pass was reading. 6cfd657 drops those words (FFT section), and the release was run again on it (`runs/64-release-1.1-6cfd657`).

| Clock (MHz) | Target | Ship 1 | Ship 2 | Ship 3 | Ship 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 117.98 | **156.03** | **143.49** | **135.69** |
| link | 92.16 | 144.11 | 140.43 | 111.38 | 140.92 |
| SDRAM | 100 | 157.11 | 158.88 | 157.28 | 163.27 |
| control | 50 | 176.68 | 155.55 | 155.45 | 171.94 |
| whole seed, seconds | | 2,417 | 2,374 | 2,500 | 2,289 |

Bold: every clock of the seed met, the four capture clocks included (217.82 to 306.37 MHz). No hold violation.

The committed shipping seed missed the datapath at 8.48 ns. The path runs from the timeline's tick register at (12, 56) through `symbol_done` and `slot_load` of the pass controller at (19, 54), 62 tiles to `fire_select` at (81, 48) and 60 tiles back to `start_slot` at (21, 54); 7.24 ns of it is routing.

```
Info:   clk-to-q  0.40  0.40 Source ~g_history[0].u_history.tick_TRELLIS_FF_Q.Q
Info:    routing  2.81  4.87 Net ..._B[1] (19,54) -> (81,48)
Info:    routing  3.01  8.18 Net ..._C[2] (81,48) -> (21,54)
Info: 1.24 ns logic, 7.24 ns routing
```

The timeline's output register lost its asynchronous reset in these repairs, and synthesis now names the tick flip-flop after a history buffer's port (`g_history[0].u_history.tick`), so `flow/legalise_order.py` renames it with the history buffers' cells and the static placer legalises it first. Whether that moved the pass controller's cells apart was not checked.

## What it decided

The FFT's tag for a cut window was the second cause of the symbol-store fault, and it was mended before the layout that the README reports. The shipping image's figures here are from an RTL that differs from the release only in `fft1024.sv`.
