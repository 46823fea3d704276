# Release run 12: seeds 1, 2 and 4 meet every clock on 2ac6ab3

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit f3b878b, whose RTL is that of commit 2ac6ab3: the eleventh run's design with the link phase flag leaving `link_phase` through a register of its own. The shipping image had no region constraints in this run. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the eleventh run, upgrade runs, the full testbench and coverage runs on the machine. The seeds finished after 50 to 70 minutes of place and route. The picture is seed 1. The upgrade seeds of the same export are in `runs/23-upgrade-floorplan`.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **139.06** | **134.63** | 119.98 | **142.84** |
| capture 0 | 184.32 | 270.20 | 258.53 | 281.14 | 304.97 |
| capture 1 | 184.32 | 315.26 | 290.53 | 294.64 | 314.27 |
| capture 2 | 184.32 | 256.94 | 242.19 | 271.37 | 281.77 |
| capture 3 | 184.32 | 256.74 | 308.93 | 217.20 | 259.67 |
| link | 92.16 | 129.62 | 137.23 | 143.10 | 125.66 |
| SDRAM | 100 | 158.83 | 161.94 | 162.95 | 163.03 |
| control | 50 | 192.53 | 189.11 | 200.60 | 176.27 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py --committed-seed 1 --seeds 4`: seeds 1, 2 and 4 met, seed 3 not met (datapath), `ship: PASS`. `scripts/crossings.py`: 47 groups on each of the four seeds, 188 passed, 0 failed. `ecppack` packed seeds 1, 2 and 4. Every capture clock met on every seed, the lowest at 217.20 MHz.

Worst datapath paths (`scripts/critical_paths.py --netlist`):

```
seed 3  whitening factor term register (combiner_whiten.sv:149) -> 1 LUT -> 133 tiles -> a combiner multiplier at (9, 10)   8.33 ns, missed
seed 1  factor store EBR output -> 55 tiles -> the combiner's input register (met, 7.19 ns)
seed 2  covariance chunk count -> 2 LUTs -> 94 tiles -> a covariance multiplier's B input (met, 7.43 ns)
seed 4  factor store EBR output -> 25 tiles -> the combiner's input register (met, 7.00 ns)
```

On seed 3 the placer put one of the combiner's multipliers on the far side of the device from its operand registers, the case that region constraints exclude. The region constraints of `flow/floorplan.py` now apply to the shipping image too (commit 289a59a), which is the thirteenth run.

What it decided: on commit 2ac6ab3 the shipping image meets every clock and hold on the committed seed and on two of the other three, with all four reported, the crossing report clean and the bitstreams packing. The frame strobe's pin-to-flop route ranged from 3.66 to 5.14 ns.
