# Routing time: multipliers and block RAMs fixed near their logic

The netlists, seeds and source of release run 22 (`runs/48-release-r22`, e94516a) were placed and routed again to find why router1 took 1,038 s on one shipping seed and timed out on another, and 4,017 to 8,915 s on the upgrade seeds. The cause is the static placer's legalisation of the multipliers and block RAMs, and the fix fixes every such block near its logic before the placement that is routed. Every run here used nextpnr-ecp5 0.11.1 with the options of `flow/pnr.sh`, one thread each, at most six at once beside other work on the machine.

## Where router1 spends its time

On the shipping image the iterations cost more on the slow seeds, while their counts differ less. Shipping seed 1 routed 425,329 arcs in 1,044 s (2.45 ms each) and seed 4 482,627 in 3,492 s (7.2 ms). Seed 2 spent 9,586 s on 818,000 arcs, the last thousands in batches of up to 400 s per 1,000:

```
Info:     815000 |   287439     516074 |  552   440 |       245|     407.48    9474.53|
Info:     818000 |   288963     517550 |  550   450 |       176|      26.92    9586.40|
```

router1 prints no overuse map, but with `--debug-router` it prints the wires its search visited for every arc, and the run time follows those visits. We reran shipping seeds 1, 2 and 4 (same netlist, seed and floorplan, so the same placement and the same routing sequence) with that output cut to one line per arc (their progress rows are those of the release logs, arc for arc), and counted the visits with `scripts/router_effort.py` over the first 80,000 arcs:

| Shipping seed | Visits (M) | Multiplier inputs, rows 55-61 | Other sinks, rows 55-61 | Rest |
|---|---|---|---|---|
| 1 (1,044 s) | 62.7 | 23.5% (3,126 per arc) | 48.5% (2,807 per arc) | 28.0% |
| 4 (3,492 s) | 136.4 | 31.7% (6,897 per arc) | 53.7% (6,532 per arc) | 14.6% |
| 2 (ended) | 93.9 | 26.7% (4,403 per arc) | 33.8% (3,233 per arc) | 39.5%, of it 11.3% multiplier inputs in rows 31-37 |

About a fifth of the arcs (19 to 22%) end within three rows of the middle multiplier row (y 58), and they take 60 to 85% of the search. Every shipping seed fills all 52 multiplier sites of that row. In the upgrade (seed 4 of the release placement, arcs 150,000 to 249,000) the block RAM data inputs of row 46 in the combiner's columns (x 80 to 119) and the multiplier inputs of row 34 lead instead, at 5,600 and 6,200 visits per arc against 620 for the rest.

The arcs into the multipliers are long. On the release placement of shipping seed 2 the operand LUTs of `whiten.g_vector[1].g_product[1].kara.op_x` sit at (95, 57) beside the other two multipliers of the product at (83, 58) and (92, 58), while that multiplier itself was placed at (18, 34). Its input `a[14]` was routed 62 times in the first 18,759 arcs, at 13,400 visits each. `scripts/hard_block_wires.py` measures the distance from each multiplier and block RAM data input to its driver:

| Placement | Multiplier inputs, mean tiles | 40 tiles or more | DSP blocks with all four multipliers used |
|---|---|---|---|
| ship seed 3, release | 18.9 | 590 | 20 |
| ship seed 1, release | 23.1 | 752 | 20 |
| ship seed 4, release | 22.1 | 694 | 23 |
| ship seed 2, release | 27.9 | 1,113 | 25 |
| ship seed 1, fixed blocks | 11.3 | 80 | 21 |
| ship seed 4, fixed blocks | 12.7 | 93 | 22 |

The static placer legalises the 472 shipping (545 upgrade) multipliers, block RAMs and other single cells first, one at a time, while its logic is still 19 to 39% overlapped. A block whose row is full near its solver position takes the nearest free site in any direction. The log shows what this costs: the half-perimeter wire length nearly doubles in that step, and the seeds differ mainly there.

```
ship seed 3  Info: HPWL after legalise: 596251.437500 (delta: 261385.500000)    routed in 1,038 s
ship seed 2  Info: HPWL after legalise: 694596.562500 (delta: 375136.781250)    not routed in 9,586 s
```

The placed wire length ranks the seeds as their routing times do: shipping 517,878 (seed 3), 521,766 (1), 546,355 (4) and 616,722 (2), upgrade 732,666 (seed 2, 4,017 s), 752,282 (1, 7,383 s), 774,383 (4, 8,915 s) and 781,419 (3, 8,296 s). The slow seeds do not share one hot tile, but they share the mechanism: multiplier and block RAM inputs far from their drivers, routed into the crowded rows around the full multiplier and block RAM rows.

## Fix

`flow/pnr.sh` now places each seed twice. The first placement (`--no-route`, otherwise the flow's options) is kept only for its logic positions. Before the second placement, `flow/floorplan.py` gives every MULT18X18D and DP16KD a fixed site: for each block and each site of its type it sums how far the site lies outside the bounding box of every net of the block (nets of more than 64 loads left out), and then solves the assignment of all blocks of a type at once for the least total, inside the block's region in the upgrade. The static placer treats those blocks as placed, so nothing is legalised across the device, and the logic is placed around them. On shipping seed 2 the assignment shortened the multipliers' wires to their logic from 166,316 to 105,489 tiles before any logic moved, and the second placement ended at a wire length of 475,699 against 616,722:

```
floorplan: 110 MULT18X18D cells fixed on 156 sites, wire length to their logic 166316 tiles in the first placement, 105489 on the fixed sites
Info: HPWL after legalise: 737725.625000 (delta: 0.000000)
Info:   at iteration #28: temp = 0.000000, timing cost = 2472, wirelen = 475699
```

The first placement costs 10 to 12 minutes on the shipping image and 18 to 19 on the upgrade with six runs on the machine.

## Before and after

Iterations and routing seconds are router1's own figures. The seed figure is the whole nextpnr time of the seed, both placements after the fix, and for release run 22 the time between the writing of its `version` and `exit_status` files. Release figures are from `runs/48-release-r22` (eight runs at once), the others from six runs at once.

| Image | Seed | Release: iterations | routing (s) | seed (s) | placed wire length | Fixed blocks: iterations | routing (s) | seed (s) | placed wire length | datapath (MHz) |
|---|---|---|---|---|---|---|---|---|---|---|
| ship | 1 | 425,329 | 1,044 | 1,935 | 521,766 | 323,102 | 522 | 1,964 | 433,576 | **135.74** |
| ship | 2 | 818,000, 176 arcs left | 9,586 | ended at 10,800 | 616,722 | 364,027 | 828 | 2,153 | 475,699 | **145.71** |
| ship | 3 | 428,995 | 1,038 | 1,870 | 517,878 | 349,046 | 518 | 1,710 | 457,912 | **130.53** |
| ship | 4 | 482,627 | 3,492 | 4,326 | 546,355 | 345,629 | 546 | 1,840 | 438,921 | **143.91** |
| upgrade | 1 | 1,041,115 | 7,383 | 8,770 | 752,282 | 594,351 | 2,037 | 4,208 | 673,743 | **129.43** |
| upgrade | 2 | 787,960 | 4,017 | 5,367 | 732,666 | 534,292 | 1,295 | 3,530 | 647,406 | 119.27 |
| upgrade | 3 | 1,303,910 | 8,296 | 9,684 | 781,419 | 682,784 | 2,524 | 4,732 | 692,117 | 117.10 |
| upgrade | 4 | 1,187,953 | 8,915 | 10,264 | 774,383 | 742,426 | 3,211 | 5,227 | 696,523 | **128.95** |

The slowest seed now takes 2,153 s on the shipping image and 5,227 s on the upgrade, 20% and 36% of the old three- and four-hour limits, against 10,800 s (ended) and 10,264 s before. Every shipping seed met every clock, where release run 22 had left seed 2 unrouted. On the upgrade, seeds 1 and 4 met every clock as before. Seeds 2 and 3, which had also missed the datapath in release run 22, missed it again, but now met every capture clock, where they had missed capture 3 (seed 2) and captures 2 and 3 (seed 3). With `scripts/pnr_summary.py --seeds 4` on these eight folders:

```
ship: PASS (committed seed 1 met; seeds met: 1 2 3 4; 4 of 4 seeds reported)
upgrade: PASS (committed seed 1 met; seeds met: 1 4; 4 of 4 seeds reported)
```

Both committed seeds still meet every clock with no hold violation:

| Clock (MHz) | Target | Ship seed 1, release | Ship seed 1, fixed blocks | Upgrade seed 1, release | Upgrade seed 1, fixed blocks |
|---|---|---|---|---|---|
| datapath | 122.88 | 129.77 | 135.74 | 133.58 | 129.43 |
| capture 0 | 184.32 | 265.46 | 264.34 | 248.57 | 204.00 |
| capture 1 | 184.32 | 272.33 | 253.61 | 268.60 | 274.73 |
| capture 2 | 184.32 | 236.74 | 255.82 | 244.62 | 215.10 |
| capture 3 | 184.32 | 252.78 | 249.81 | 250.56 | 222.52 |
| link | 92.16 | 114.13 | 123.96 | 110.52 | 119.89 |
| SDRAM | 100 | 155.52 | 161.06 | 133.69 | 160.46 |
| control | 50 | 167.90 | 178.19 | 164.99 | 155.21 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

The shipping seed gained 0.34 ns of datapath slack. The upgrade seed lost 0.24 ns of it (0.41 ns left) and has less capture margin (capture 0 at 204.00 MHz). Its worst datapath path is now the datapath reset, `dp_rst` at (28, 13) driving `domain_rst[1]` to a combiner valid flop at (110, 89) over 7.04 ns of routing.

The shipping runs of seeds 1, 2 and 4 and the upgrade runs of seeds 2 and 4 took their first placement from placement-only runs of the release options (the same placement as release run 22, since nextpnr is deterministic for a netlist and seed). Shipping seed 3 and upgrade seeds 1 and 3 ran through the new `flow/pnr.sh` from start to end.

With the blocks fixed, the search on shipping seed 4 fell from 136.4 M to 53.0 M wires over the first 80,000 arcs, and the rows around the middle multiplier row from 85% to 12% of it. The largest share is now a reset net, `ctrl_rst`, whose arcs were routed 6,772 times (65.7%) in that window. A reset net also held up upgrade seed 1 at the start of its routing: 6,500 iterations and 490 s went to `domain_rst[1]` (2,298 loads, one flop at (28, 13)), whose arcs to the four LSR inputs of tile (110, 92) at the top edge kept ripping up one another's wires.

```
Info:       6000 |     5865        134 |  986    14 |    304460|     152.46     459.82|
Info:       7000 |     6192        807 |  327   673 |    303809|      34.68     494.50|
```

![placement of upgrade seed 1](placement_upgrade.png)

Upgrade seed 1 with fixed blocks, coloured by unit (`scripts/placement_png.py`).

## Limits and summary

`flow/pnr.sh` sets each image's limit to two and a half times the slowest seed above, rounded up to the hour, so that a machine twice as slow still finishes every seed: 2 hours for the shipping image (2.5 times 2,153 s is 90 minutes) and 4 hours for the upgrade (2.5 times 5,227 s is 218 minutes). The limit covers both placements. Each seed folder also gets `seconds` with the first placement's and the whole seed's time, and `first.log`.

`scripts/pnr_summary.py` now prints each seed's router iterations, seconds and milliseconds per iteration, also for a seed ended by the limit, for example `routing: 323,102 iterations in 522 s (1.62 ms per iteration)`. The iteration count depends only on the netlist, seed and flow, so a slower machine shows as more milliseconds per iteration and a harder netlist as more iterations.

## What failed or went unchecked

- The upgrade's committed seed meets with less margin than in release run 22 (datapath 0.41 against 0.65 ns of slack, capture 0 at 204.00 against 248.57 MHz). On upgrade seeds 1 and 2 the worst datapath path is the single datapath reset flop `dp_rst` driving 2,298 loads across the device (7.04 and 7.70 ns of routing), and the same kind of net took most of the early search on two seeds. Splitting that reset over kept copies per unit, as the capture reset was split in e94516a, or holding `dp_rst` and `ctrl_rst` in a region at mid-device, was not tried; it would need the eight seeds again.
- Upgrade seed 3 missed the datapath at 117.10 MHz on the output link's slot logic (`out_valid` at (28, 31) through a LUT at (65, 71) to `ram_wdata` clock enables at (14, 31), 7.97 ns of routing). Upgrade seed 2 missed on the reset path above.
- The runs had six nextpnr processes at once and other work on the machine, where release run 22 had eight, so the seconds compare only roughly. The iteration counts do not depend on the machine.
- The limits were not tried on a slower machine, and no seed has yet run against the new two-hour shipping limit.
- Only the netlists of release run 22 were run. A netlist change changes both placements, and the sites come from the first placement of the same seed, so a seed whose first placement is poor can still give poorer sites.
- The assignment routine was compared with a brute-force search on 300 random cost matrices of up to 5 by 7 and gave the least total on every one; it has no test in the test command.
