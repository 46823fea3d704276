# Release run 8: the present RTL, three finished seeds, none met

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit f236e8e, the present RTL: the seventh run's design with history writes decoded from registered copies of the request and the pass controller's start flags registered a cycle ahead. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the seventh run and the testbench runs on the machine. Seeds 2, 4 and 1 finished after 50, 54 and 88 minutes; seed 3 made no routing progress for 40 minutes (92,000 arcs left) and was stopped, so it has no figure. The picture is seed 4.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 116.70 | 109.30 | – | 121.91 |
| capture 0 | 184.32 | 243.13 | 208.20 | – | 242.01 |
| capture 1 | 184.32 | 225.78 | 250.63 | – | 239.92 |
| capture 2 | 184.32 | 225.53 | 209.91 | – | 219.01 |
| capture 3 | 184.32 | 234.80 | 206.83 | – | 189.11 |
| link | 92.16 | 127.98 | 116.89 | – | 132.35 |
| SDRAM | 100 | 162.76 | 163.05 | – | 165.43 |
| control | 50 | 177.81 | 194.86 | – | 175.19 |
| hold violations | 0 | 0 | 0 | – | 0 |

`scripts/pnr_summary.py`: no finished seed met (datapath); every capture clock met on the three; no hold violation.

Utilization: 53,420 TRELLIS_COMB (64%), 46,816 TRELLIS_FF, 1,356 LUT-RAM write ports, 126 DP16KD, 110 MULT18X18D.

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seed 2  timeline start delay near the strobe input -> restart -> 103 tiles -> counters' next value               1.42 ns logic, 7.73 ns routing
seed 4  snapshot writer enable and state -> out_valid decode -> 45 + 57 tiles -> overflow and stop registers       1.13 ns logic, 7.08 ns routing
seed 1  the snapshot writer path of seed 4 (58 + 54 tiles)                                                       1.24 ns logic, 7.33 ns routing
```

What it decided: the history arm and pass start paths of the sixth run no longer appear. The shipping image of the present RTL has not met 122.88 MHz on a finished seed; the next changes are a start-delay flag registered a cycle ahead of the timeline restart (as the pass start flags are), the snapshot writer's overflow and stop decisions from registered state, and the capture reader's fill compare. None is made yet.
