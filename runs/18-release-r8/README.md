# Release run 8: the present RTL, two finished seeds, neither met

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit f236e8e, the present RTL: the seventh run's design with history writes decoded from registered copies of the request and the pass controller's start flags registered a cycle ahead. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the seventh run and the testbench runs on the machine. Seeds 2 and 4 finished after 50 and 54 minutes; seeds 1 and 3 were still routing when the runs were stopped, so they have no figure. The picture is seed 4.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | – | 109.30 | – | 121.91 |
| capture 0 | 184.32 | – | 208.20 | – | 242.01 |
| capture 1 | 184.32 | – | 250.63 | – | 239.92 |
| capture 2 | 184.32 | – | 209.91 | – | 219.01 |
| capture 3 | 184.32 | – | 206.83 | – | 189.11 |
| link | 92.16 | – | 116.89 | – | 132.35 |
| SDRAM | 100 | – | 163.05 | – | 165.43 |
| control | 50 | – | 194.86 | – | 175.19 |
| hold violations | 0 | – | 0 | – | 0 |

Utilization: 53,420 TRELLIS_COMB (64%), 46,816 TRELLIS_FF, 1,356 LUT-RAM write ports, 126 DP16KD, 110 MULT18X18D.

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seed 2  timeline start delay near the strobe input -> restart -> 103 tiles -> counters' next value               1.42 ns logic, 7.73 ns routing
seed 4  snapshot writer enable and state -> out_valid decode -> 45 + 57 tiles -> overflow and stop registers       1.13 ns logic, 7.08 ns routing
```

What it decided: the history arm and pass start paths of the sixth run no longer appear. The shipping image of the present RTL has not met 122.88 MHz on a finished seed; the next changes are a start-delay flag registered a cycle ahead of the timeline restart (as the pass start flags are), the snapshot writer's overflow and stop decisions from registered state, and the capture reader's fill compare. None is made yet.
