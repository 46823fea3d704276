# Release run 10: seeds 2 and 3 meet every clock, seed 1 does not route

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 64f62a7: the ninth run's design with the timeline restart decided three cycles ahead and sent to the counters through two registers with no logic between them. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the eleventh run, upgrade diagnostics and testbench runs on the machine. Seeds 2, 3 and 4 finished after 35 to 48 minutes. Seed 1 stayed at 167,000 unrouted arcs for the last 35 minutes of routing and was stopped, so it has no figure. The picture is seed 2.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | – | **132.56** | **130.62** | 121.24 |
| capture 0 | 184.32 | – | 190.15 | 220.46 | 250.56 |
| capture 1 | 184.32 | – | 259.20 | 254.07 | 257.07 |
| capture 2 | 184.32 | – | 223.76 | 204.04 | 216.73 |
| capture 3 | 184.32 | – | 200.64 | 188.01 | 236.41 |
| link | 92.16 | – | 138.03 | 124.12 | 130.80 |
| SDRAM | 100 | – | 155.76 | 165.86 | 164.34 |
| control | 50 | – | 176.52 | 183.15 | 169.41 |
| hold violations | 0 | – | 0 | 0 | 0 |

`scripts/pnr_summary.py`: seeds 2 and 3 met, seed 4 not met (datapath), no hold violation. `scripts/crossings.py`: 47 groups on each finished seed, 141 passed, 0 failed. `ecppack` packed seeds 2 and 3.

Limiting paths of the datapath (`scripts/critical_paths.py --netlist`):

```
seed 4  link phase check: reference sync -> 5 LUTs -> 116 tiles -> phase_ok enable (link_phase.sv:48)            1.30 ns logic, 6.95 ns routing
seed 2  register port address -> 6 LUT levels through the history register read select (met, 7.54 ns)            1.33 ns logic, 6.21 ns routing
seed 3  pilot estimate EBR output -> 75 tiles -> its first register (met, 7.66 ns)                                4.26 ns clock to output, 3.39 ns routing
```

The timeline restart no longer appears on any seed. On seed 4 the placer put the `phase_ok` register by its readers in control and the reset logic, and left the route in front of its enable. `phase_ok` now leaves `link_phase` through a register of its own (next commit).

What it decided: with the restart fixed, two seeds of four close; seed 1 does not route on this netlist. The frame strobe's pin-to-flop route ranged from 4.57 to 5.36 ns.
