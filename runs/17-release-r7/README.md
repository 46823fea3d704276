# Release run 7: two finished seeds, neither met

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 2db5348: the sixth run's design with the timeline's counters on their own registers and each FFT's own FFT_SCALE register. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the sixth and eighth runs and the testbench runs on the machine. Seeds 1 and 2 finished after 83 and 74 minutes; seeds 3 and 4 were still routing when the runs were stopped, so they have no figure. The picture is seed 1.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 119.93 | 117.25 | – | – |
| capture 0 | 184.32 | 218.72 | 205.51 | – | – |
| capture 1 | 184.32 | 211.06 | 202.14 | – | – |
| capture 2 | 184.32 | 192.57 | 212.77 | – | – |
| capture 3 | 184.32 | 189.50 | 220.85 | – | – |
| link | 92.16 | 135.54 | 107.77 | – | – |
| SDRAM | 100 | 165.45 | 164.64 | – | – |
| control | 50 | 166.39 | 150.78 | – | – |
| hold violations | 0 | 0 | 0 | – | – |

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seed 1  timeline start delay (strobe edge counter near the strobe input) -> restart -> 75 tiles -> counters' next value   1.42 ns logic, 6.92 ns routing
seed 2  capture reader of ADC 2: sample register -> FIFO fill compare (carry chain) -> 35 + 27 tiles -> antenna_ok logic     2.29 ns logic, 6.24 ns routing
```

What it decided: the timeline's counter loop and the FFT scale path are gone, and the next paths are the timeline's own restart input, which still comes combinationally from the strobe's start-delay counter, and the capture reader's fill compare. Neither is changed yet.
