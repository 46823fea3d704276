# Release run 15: upgrade seeds of the present RTL

No release seed of the upgrade had finished before (`runs/23-upgrade-floorplan`). This run is `make -j4 -k pnr-upgrade-1 ... pnr-upgrade-4` on a clean export of commit efc6677 (the RTL of 2ac6ab3, with the regions of `flow/floorplan_upgrade.py`), nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, alongside the eight runs of `runs/27-release-r14` on the same machine. nextpnr writes no routed design for a seed that misses, so there is no placement picture and no crossing report for this run.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | not routed | 91.54 | 79.78 | not routed |
| capture 0 | 184.32 | | 195.39 | 191.98 | |
| capture 1 | 184.32 | | 177.27 | 155.69 | |
| capture 2 | 184.32 | | 186.60 | 167.64 | |
| capture 3 | 184.32 | | 209.21 | 203.83 | |
| link | 92.16 | | 105.62 | 124.98 | |
| SDRAM | 100 | | 98.17 | 113.70 | |
| control | 50 | | 145.39 | 167.39 | |
| hold violations | 0 | | 0 | 0 | |

Placement took about 45 minutes per seed and ended at wirelengths of 710,322 to 733,912, with datapath estimates of 56.53 to 65.27 MHz. The router then needed 8,670 and 11,878 s for seeds 2 and 3, against 6,097 s for the diagnostic route of `runs/23-upgrade-floorplan` on a quieter machine. Seeds 1 and 4 were stopped after 13,248 and 13,548 s of routing, about four and a half hours after the start, with 1,171 and 15,194 arcs left, so they have no figure. `scripts/pnr_summary.py` cannot judge this run, since nextpnr writes no timing report for a seed that misses; the figures above are its final lines of `nextpnr.log`, and the hold figure is the absence of any hold violation line after the post-route path reports, as the summary reads it.

The datapath paths of both finished seeds are the read select of the datapath registers, as in the diagnostic route. The host address leaves the register crossing, passes the table and pass-controller decode and reaches select LUTs named after `fault_freeze` and placed among the units that drive the status inputs:

```
seed 2  rq_addr (11,20) -> decode (29,28), (27,31) -> select LUT (44,71) -> (30,32) -> dp_regs local_q       1.32 ns logic, 9.60 ns routing
seed 3  rq_addr (16,17) -> decode (16,23), (16,35) -> select LUT (51,85) -> (44,51) -> dp_regs local_q       1.32 ns logic, 11.21 ns routing
seed 2  SDRAM: snapshot trigger -> register crossing read select LUT placed at (73,36) -> (37,6)           1.32 ns logic, 8.86 ns routing
seed 2  capture 1: history flop (5,18) -> scan_bad LUT (18,42) -> scan_bad flop (3,9)                       0.88 ns logic, 4.76 ns routing
```

What it decided: the present RTL's upgrade misses the datapath clock by a wide margin (79.78 and 91.54 MHz), and the cause is the one that registering the status inputs removes: the same seeds of the design with the status register (`runs/27-release-r14`) met the datapath clock on both of its finished seeds. The capture misses come from the floorplan. The front-end and FFT region spans x 0 to 50 over the full height, so it fills the tiles next to the ADC pins, and single LUTs of the capture units are placed 20 to 60 tiles from their flops. The next upgrade run therefore needs the status register together with room for the capture units beside their pins.
