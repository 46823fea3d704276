# Release run 9: shipping image meets every clock on seeds 3 and 4

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 9e03a78: the eighth run's design with the timeline restart as a register, every snapshot writer input through two registers and the source decoded in a cycle of its own, and the history threshold tested by one carry chain with two copies of the settings instead of one. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with upgrade diagnostics and testbench runs on the machine. The four seeds finished in 47 to 52 minutes. The picture is seed 3.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 120.99 | 114.88 | **137.36** | **133.10** |
| capture 0 | 184.32 | 236.80 | 217.86 | 247.89 | 230.57 |
| capture 1 | 184.32 | 206.40 | 243.84 | 254.97 | 238.04 |
| capture 2 | 184.32 | 201.01 | 205.30 | 242.78 | 199.64 |
| capture 3 | 184.32 | 210.88 | 216.87 | 226.65 | 239.58 |
| link | 92.16 | 141.64 | 136.76 | 138.75 | 130.75 |
| SDRAM | 100 | 168.35 | 163.11 | 159.16 | 154.89 |
| control | 50 | 179.50 | 183.79 | 170.10 | 190.44 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py`: seeds 3 and 4 met, seeds 1 and 2 not met (datapath); every capture clock met on all four; no hold violation. `scripts/crossings.py`: 47 crossing groups on each seed, 188 passed, 0 failed. `ecppack` packed the bitstreams of seeds 3 and 4.

Utilization: 53,419 TRELLIS_COMB (64%), 46,971 TRELLIS_FF, 1,356 LUT-RAM write ports, 126 DP16KD, 110 MULT18X18D.

Limiting paths of the datapath (`scripts/critical_paths.py --netlist`):

```
seed 1  timeline restart register (dp_timeline.sv:32) -> 108 tiles -> 3 mux levels -> counters (dp_timeline.sv:108)   1.42 ns logic, 6.84 ns routing
seed 2  the same path, 134 tiles                                                                                      1.43 ns logic, 7.27 ns routing
seed 3  timeline counters' own loop, 15 tiles at most (met, 7.28 ns)
seed 4  snapshot writer start events and settings -> 5 LUTs -> stream enables (met, 7.51 ns)
```

The snapshot writer and history paths of the seventh and eighth runs no longer appear. On seeds 1 and 2 the placer put the new restart register by the strobe input, where its seven input nets are short, and left the long route to the counters in front of three mux levels.

What it decided: the present RTL closes the shipping image on two seeds for the first time, but not on seed 1, the seed the release packs. The restart now reaches the counters through two registers with no logic between them, decided three cycles ahead (commit 64f62a7), which is the tenth run.

Not checked here: the frame strobe's pin-to-flop route is not constrained, and it ranged from 2.81 ns (seed 1) to 8.32 ns (seed 3) across the device.
