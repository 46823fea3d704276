# Release run 4: four new limiting paths, none met

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 1bb4be6: the third run's design with the snapshot writer's datapath inputs registered and the pivot count's flags registered. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, seeds side by side with the fifth run and the testbench runs. The seeds finished in 39 to 66 minutes. The picture is seed 2.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 121.57 | 122.55 | 110.75 | 117.92 |
| capture 0 | 184.32 | 215.61 | 212.40 | 205.00 | 226.24 |
| capture 1 | 184.32 | 214.32 | 221.98 | 217.82 | 231.37 |
| capture 2 | 184.32 | 214.87 | 203.54 | 211.77 | 221.68 |
| capture 3 | 184.32 | 217.11 | 185.32 | 186.71 | 204.12 |
| link | 92.16 | 138.75 | 130.63 | 108.17 | 138.91 |
| SDRAM | 100 | 160.95 | 157.83 | 158.45 | 157.95 |
| control | 50 | 173.58 | 174.64 | 179.12 | 175.90 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py`: no seed met (datapath), every capture clock met on every seed, no hold violation. Utilization as in the third run (53,299 TRELLIS_COMB).

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seed 1  timeline counter register -> 3 LUTs at (4,88) -> 51 tiles -> LUT -> 62 tiles -> timeline counter register   1.12 ns logic, 7.11 ns routing
seed 2  FFT_SCALE settings bit (one register for both FFTs) -> 108 tiles -> second FFT's last butterfly adder        1.71 ns logic, 6.45 ns routing
seed 3  snapshot writer's registered timeline -> raw start compare (3 LUTs) -> start, take -> enables (48 + 47 tiles)  1.66 ns logic, 7.37 ns routing
seed 4  the same path as seed 3                                                                                       1.66 ns logic, 6.83 ns routing
```

What it decided:

- The paths of the third run are gone, but each seed shows a new one, all between units placed far apart or inside a unit stretched by its fanout.
- The snapshot writer decodes its start events in its input registers (commit 9403823).
- The timeline's counters run on an internal copy of their registers, apart from the output register that feeds the device (commit 34fd877).
- Each FFT takes FFT_SCALE into its own register (commit 2db5348). Synthesis merges registers with the same input across units, so the second FFT stores its copy inverted; the timeline's internal copy is kept apart the same way, since a keep attribute did not stop the merge.
