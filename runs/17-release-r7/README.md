# Release run 7: no seed met

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 2db5348: the sixth run's design with the timeline's counters on their own registers and each FFT's own FFT_SCALE register. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, with the sixth and eighth runs and the testbench runs on the machine. The seeds finished in 74 to 92 minutes. The picture is seed 1.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 119.93 | 117.25 | 105.85 | 114.88 |
| capture 0 | 184.32 | 218.72 | 205.51 | 220.90 | 198.73 |
| capture 1 | 184.32 | 211.06 | 202.14 | 219.83 | 207.56 |
| capture 2 | 184.32 | 192.57 | 212.77 | 209.42 | 238.83 |
| capture 3 | 184.32 | 189.50 | 220.85 | 202.55 | 235.96 |
| link | 92.16 | 135.54 | 107.77 | 140.94 | 134.43 |
| SDRAM | 100 | 165.45 | 164.64 | 162.63 | 163.59 |
| control | 50 | 166.39 | 150.78 | 191.46 | 174.83 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py`: no seed met (datapath); every capture clock met on every seed; no hold violation.

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seed 1  timeline start delay (strobe edge counter near the strobe input) -> restart -> 75 tiles -> counters' next value   1.42 ns logic, 6.92 ns routing
seed 2  capture reader of ADC 2: sample register -> FIFO fill compare (carry chain) -> 35 + 27 tiles -> antenna_ok logic     2.29 ns logic, 6.24 ns routing
seed 3  the timeline restart path of seed 1 (66 + 56 tiles)                                                              1.42 ns logic, 8.03 ns routing
seed 4  the capture reader path of seed 2                                                                                2.29 ns logic, 6.42 ns routing
```

What it decided: the timeline's counter loop and the FFT scale path are gone, and the next paths are the timeline's own restart input, which still comes combinationally from the strobe's start-delay counter, and the capture reader's fill compare. Neither is changed yet.
