# Release run 6: none met, three more control paths

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 9403823: the fifth run's design with the snapshot writer's start events decoded in its input registers. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, seeds side by side with the fifth, seventh and eighth runs and the testbench runs. The seeds finished in 41 to 82 minutes. The picture is seed 2.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 107.62 | 120.25 | 113.33 | 103.56 |
| capture 0 | 184.32 | 197.01 | 217.44 | 226.81 | 221.58 |
| capture 1 | 184.32 | 217.96 | 232.99 | 237.14 | 233.75 |
| capture 2 | 184.32 | 210.48 | 218.39 | 234.03 | 248.39 |
| capture 3 | 184.32 | 190.84 | 220.51 | 202.31 | 209.91 |
| link | 92.16 | 152.16 | 120.42 | 130.24 | 144.76 |
| SDRAM | 100 | 157.75 | 137.80 | 160.28 | 170.18 |
| control | 50 | 184.13 | 199.92 | 185.87 | 182.78 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py`: no seed met (datapath); every capture clock met on every seed; no hold violation. The snapshot writer no longer appears.

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seeds 1, 2  datapath crossing rq_addr -> register port decode -> history arm -> capture registers of the four buffers   1.76 ns logic, 6.55 to 7.53 ns routing
seed 3      pass controller: slot count compare -> start slot and start decisions, eight LUT levels                 2.19 ns logic, 6.63 ns routing
seed 4      timeline counter loop stretched over 100 tiles (the path of seed 1 of the fourth run)                     1.30 ns logic, 8.36 ns routing
```

What it decided: history writes are decoded from registered copies of the request (commit e49e5fd) and the pass controller's start flags are registered a cycle ahead, with a testbench assertion that they equal the compare (commit f236e8e). The timeline path was already changed in commit 34fd877.
