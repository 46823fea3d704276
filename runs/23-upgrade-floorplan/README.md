# Upgrade image with a floorplan: first complete route, 113.30 MHz

The upgrade image had never finished routing (`runs/04-release-upgrade`, `runs/07-release-r1`, `runs/09-release-r2`, `runs/11-release-r3`, `runs/13-release-r5`). This run tried region constraints (`flow/floorplan_upgrade.py`, described in the floorplan document), first as diagnostics on the netlist of commit 9e03a78 and then as release seeds of commit f3b878b (the RTL of commit 2ac6ab3). nextpnr-ecp5 0.11.1, `--placer static --threads 1`, seed 1 for the diagnostics, which also used `--timing-allow-fail`.

## Congestion before the floorplan

A `router2` run without regions wrote its congestion maps (`--router2-heatmap`). After the first iteration, 110,102 wires were overused, spread over the whole device: the congestion map's count per 8 by 8 tile block lay between 455 and 2,598 inside the fabric, with no block free of it and no single hot spot. The overuse is global, so it comes from the total wire demand of the placement, and a placement with shorter nets is the remedy that does not change the design.

## Diagnostics on 9e03a78

| Run | Wirelength after placement | Datapath estimate | Routing |
|---|---|---|---|
| no regions, `router2` | 817,798 | 55.77 MHz | overuse 110,102, 73,849 after two iterations, stopped |
| regions, `router2` | 710,291 | 75.29 MHz | overuse fell to 18,345 at iteration 10, then rose to 27,006 at iteration 16, stopped |
| regions, `router1` | 710,291 | 75.29 MHz | complete after 6,097 s (312 arcs were left after 95 minutes); datapath 113.30 MHz |
| regions, heap placer, `router2` | – | – | heap placer: "Unable to find legal placement for all cells" |

The regions cut the placed wirelength by 13% and raised the placer's estimate from 55.77 to 75.29 MHz. `router2` then reached a quarter of its former minimum overuse but diverged again as before. `router1` finished: the first complete route of the upgrade image, after 102 minutes of routing.

| Clock (MHz) | Target | Regions, `router1`, seed 1, 9e03a78 |
|---|---|---|
| datapath | 122.88 | 113.30 |
| capture 0 / 1 / 2 / 3 | 184.32 | 187.93 / 215.29 / 185.84 / 171.76 |
| link | 92.16 | 120.47 |
| SDRAM | 100 | 138.06 |
| control | 50 | 185.94 |
| hold violations | 0 | 0 |

Limiting paths (`scripts/critical_paths.py --netlist`):

```
datapath   register port address (reg_xing.sv:126) -> 2 LUTs -> 63 tiles -> read select -> 49 tiles -> dp_regs read register (dp_regs.sv:174)   1.25 ns logic, 7.57 ns routing
capture 3  word compare -> alignment state decode over 29 tiles (the enumerated state machine that 7516986 replaced)                       5.82 ns
```

The datapath path is the read select of the datapath registers, whose status inputs come from units all over the device, so the select's LUTs were placed 63 and 49 tiles apart. Registering those inputs before the select was tried in commit 289a59a and taken back with the shipping floorplan of the same commit (`runs/26-release-r13`); it has not been placed and routed in the upgrade. The capture path is in the state machine that the one-hot version of 7516986 replaced. The capture clocks' estimates were 127 to 155 MHz against 184.32, because the left region holds the captures, the front ends, the FFTs and the covariance accumulator.

## Release seeds of f3b878b

`make -j4 -k pnr-upgrade-1 pnr-upgrade-2 pnr-upgrade-3 pnr-upgrade-4`, no allow-fail option, with the shipping runs, the full testbench and the coverage run on the machine. Seeds 3 and 4 placed in about 45 minutes with wirelengths of 731,898 and 733,912 and datapath estimates of 56.53 and 62.48 MHz; seeds 1 and 2 were still in the annealing stage of placement after 48 minutes. All four were stopped to give the machine to the shipping runs, seeds 3 and 4 with 194,199 and 207,453 of about 330,000 arcs left after 15 and 13 minutes of routing. None has a figure.

## What it decided

The floorplan makes the upgrade routable: its first complete route reaches 113.30 MHz on the datapath, limited by a control path of the register read select and not by a per-bin engine. That run is a diagnostic on an older netlist (9e03a78, with `--timing-allow-fail`); the release seeds of f3b878b were stopped before they finished, so no release-grade figure exists for the upgrade. The remaining global congestion (the run needed 102 minutes of routing, against 17 to 50 for the shipping seeds of the ninth to twelfth runs on a loaded machine) calls for less logic and fewer flip-flops in the two-layer combiner (27,628 LUTs and 32,216 flip-flops against an estimate of about 12,000 LUTs) and the factor engine, for example by forming the residual's four shift-and-add steps as one tree instead of a pipeline that carries both signs of every `h` for three cycles.

Not checked: a second region layout (the covariance accumulator in the middle), tried with `router1` and stopped during placement.
