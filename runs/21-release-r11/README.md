# Release run 11: seeds 1, 2 and 3 meet every clock

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 7516986: the tenth run's design with the one-hot alignment state machine in `adc_capture`. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the tenth and twelfth runs, upgrade diagnostics and the full testbench run on the machine. Seeds 3, 2 and 1 finished after 37, 41 and 48 minutes of place and route. Seed 4 stayed near 29,000 unrouted arcs for its last 25 minutes and was stopped after 72 minutes, so it is reported as not routed. The picture is seed 1.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **127.49** | **132.64** | **136.48** | not routed |
| capture 0 | 184.32 | 271.00 | 250.31 | 266.81 | – |
| capture 1 | 184.32 | 307.50 | 312.99 | 308.17 | – |
| capture 2 | 184.32 | 220.65 | 231.11 | 245.40 | – |
| capture 3 | 184.32 | 185.60 | 210.17 | 296.12 | – |
| link | 92.16 | 118.46 | 137.97 | 121.88 | – |
| SDRAM | 100 | 162.58 | 154.89 | 155.42 | – |
| control | 50 | 164.23 | 186.15 | 177.21 | – |
| hold violations | 0 | 0 | 0 | 0 | – |

`scripts/pnr_summary.py --committed-seed 1 --seeds 4`: seeds 1, 2 and 3 met, seed 4 not met (no report), `ship: PASS`. `scripts/crossings.py`: 47 groups on each routed seed, 141 passed, 0 failed. `ecppack` packed seeds 1, 2 and 3.

Worst datapath paths, all met (`scripts/critical_paths.py --netlist`):

```
seed 1  history buffer EBR output -> 44 tiles -> read mux -> its output register (history_buffer.sv:216)   7.84 ns
seed 2  datapath reset synchronizer -> 157 tiles -> reset of the timeline's strobe register                  7.54 ns
seed 3  whitening input sign run (combiner_whiten.sv:108) -> 4 LUTs over 71 tiles                             7.33 ns
```

The capture clocks gained 20 to 90 MHz over the tenth run with the shallower state machine. Capture 3 of seed 1 (185.60 MHz) is the closest to its target: `locked` into the enable of the alignment count (`adc_capture.sv:570`) through one LUT and 82 tiles, because the count register, whose Gray value the datapath reads through synchronizers, was placed towards its readers.

What it decided: the shipping image meets every clock and hold on the committed seed and on two of the other three, with the crossing report clean and the bitstreams packing, on commit 7516986. The frame strobe's pin-to-flop route ranged from 1.19 to 5.38 ns.
