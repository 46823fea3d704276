# Release 1.1: both images from 53b189c

`make -j8 release RELEASE_SEED=1` on a clean clone of commit 53b189c with an empty `build/`, started at 22:10: lint, the test command, synthesis and packing of both images, then `flow/release.sh` with seeds 1 to 4 of both images (eight nextpnr-ecp5 processes, `--placer static --threads 1`, no allow-fail option, two placements per seed), the seed summary, the routed crossing check, the frame strobe delays, packing and the placement pictures of the committed seed. `RELEASE_SEED` was fixed at 1 before the run. Until 23:27 the machine also carried the upgrade seeds of the run of 5099e94 (`runs/54-release-1.1-first-attempts`), and throughout the coverage run (six simulations), the gate-level and four-state runs and from 23:20 the out-of-context runs (three at a time): 16 to 20 processes on 15 cores, so the seconds below are longer than on a quiet machine and are given with the router's iterations.

The RTL differs from release 1.0 (e94516a) by the band change in operation and these timing changes: the capture reset flops in reset regions and then fixed sites, the pass controller's start slot copied a cycle ahead, the history buffer and bin map read through the EBR output register, the covariance multiplier operand registers, the FFT stage 5 twiddle register, the datapath reset tree, and each history buffer decoding its reads from its own kept copy of the request (datapath `READ_DELAY` 6). The flow differs by two placements per seed with the multipliers and block RAMs fixed from the first (`runs/52-routing-time`) and the strobe and capture reset flip-flops on fixed sites (floorplan document, Fixed flip-flops).

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **146.39** | not routed | **145.75** | **146.71** |
| capture 0 | 184.32 | 271.67 | | 283.05 | 279.10 |
| capture 1 | 184.32 | 255.23 | | 261.57 | 239.92 |
| capture 2 | 184.32 | 274.80 | | 253.42 | 271.44 |
| capture 3 | 184.32 | 262.95 | | 240.15 | 243.66 |
| link | 92.16 | 153.21 | | 146.22 | 144.99 |
| SDRAM | 100 | 160.64 | | 158.58 | 154.73 |
| control | 50 | 181.32 | | 188.57 | 154.82 |
| hold violations | 0 | 0 | | 0 | 0 |
| routing iterations | | 362,251 | 404,000 when ended | 399,519 | 333,006 |
| routing seconds | | 1,483 | ended | 841 | 632 |
| whole seed, both placements | | 3,427 s | 7,200 s (limit) | 2,634 s | 2,424 s |

Release 1.0 for comparison (`runs/48-release-r22`, e94516a): datapath 129.77, not routed, 142.19 and 129.42 MHz; routing 1,044 s (425,329 iterations), ended at 9,586 s, 1,038 s and 3,492 s.

The committed seed's datapath has 1.30 ns of slack against 0.41 ns in release 1.0. The worst datapath paths of seeds 3 and 4 now run from a capture reader's sample register to a history buffer's level trigger (6.86 and 6.82 ns); the history read decode is gone from the worst paths.

Seed 2 was ended by the flow's two-hour limit with 54 arcs left after 4,768 s of routing, the last 1,000 router iterations having taken 1,451 s; the seed summary reports it as not routed. Seed 2 was also the seed that release 1.0's limit ended (176 arcs left), so the same few congested arcs may hold it on both netlists; its router log has not been analysed. The seed summary printed `ship: PASS (committed seed 1 met; seeds met: 1 3 4)`.

![placement of shipping seed 1](placement_ship.png)

Shipping seed 1 coloured by unit (`scripts/placement_png.py`).

## Upgrade image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 100.48 | 111.46 | 116.33 | 88.50 |
| capture 0 | 184.32 | 237.47 | 263.99 | 136.78 | 280.03 |
| capture 1 | 184.32 | 273.75 | 242.72 | 260.08 | 215.66 |
| capture 2 | 184.32 | 246.12 | 233.21 | 248.57 | 260.08 |
| capture 3 | 184.32 | 258.40 | 233.59 | 205.72 | 268.74 |
| link | 92.16 | 141.56 | 132.47 | 128.80 | 125.64 |
| SDRAM | 100 | 145.22 | 114.93 | 156.20 | 153.80 |
| control | 50 | 126.47 | 136.18 | 138.48 | 114.39 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routing iterations | | 1,083,787 | 863,371 | 812,887 | 771,801 |
| routing seconds | | 6,471 | 4,315 | 3,557 | 4,256 |
| whole seed, both placements | | 10,068 s | 7,363 s | 6,631 s | 7,286 s |

Release 1.0 for comparison: datapath 133.58, 117.52, 121.36 and 127.53 MHz, captures 166.61 to 278.01 MHz, routing up to 10,264 s on the first machine and ended by the limit on the second.

Every seed missed the datapath, and seed 3 also capture 0; the seed summary printed `upgrade: FAIL (committed seed 1 not met; seeds met: none; 4 of 4 seeds reported)`. Every worst path is a small control unit pulled apart across the device, not a per-bin engine:

- seed 2, 8.97 ns: history buffer 3's trigger state (`remaining` at (42, 44)) through its logic by its EBR at (6, 20) and back, 7.43 ns of routing;
- seed 3, 8.60 ns: history buffer 1's `triggered` at (73, 28) to its logic at (8, 15), 6.98 ns of routing; capture 0, 7.31 ns: the capture unit's strobe synchronizer flop placed at (78, 41), 73 tiles from its unit at (5, 81);
- seed 1, 9.95 ns, and seed 4, 11.30 ns: the datapath register crossing's request state (`pending` at (50, 77) and (51, 84)) to logic at (46, 45) or (50, 27), then (18, 24) or (16, 18), and back to `rq_wdata`'s enable at (49, 86) or (50, 87), 9.20 and 10.54 ns of routing.

The history buffers, the register crossing and the capture synchronizers have no region in the upgrade, whose unit regions hold the front ends, covariance, factor engine and combiner. Their few cells follow the analytic placer's pull between their block RAMs at the device's left edge, the register port and the other buffers (the four buffers share the trigger OR), and at 77% of the logic cells the legaliser puts them wherever a site is free. The previous upgrade runs missed on the same kind of path (`runs/53-pnr-band-change`: history read enable; `runs/54-release-1.1-first-attempts`: the pass controller's `lead_info` enable at 73 tiles). None of these paths involves the changes of this release.

The upgrade seeds took 3,557 to 6,471 s of routing and 6,631 to 10,068 s in all, within the four-hour limit but the committed seed beyond half of it, on a machine carrying 16 to 20 processes on 15 cores; the iterations (771,801 to 1,083,787) are above the 309k to 742k of `runs/52-routing-time`.

## Checks of the routed seeds

`flow/release.sh` ran every step after place and route. The seed summary failed (shipping passed, upgrade failed). The routed crossing check passed 368 groups and failed 3: the strobe copy to its capture synchronizer, whose bound is 1.90 ns, took 2.26 ns (capture 1) and 3.46 ns (capture 3) on upgrade seed 1 and 4.38 ns (capture 3) on upgrade seed 3. The copies sit on fixed sites at their regions' centres (floorplan document, Fixed flip-flops), and those seeds placed the capture units' synchronizers away from them; every shipping seed passed. The frame strobe delays passed (capture copies to their synchronizers 1.13 to 4.38 ns), and both committed seeds were packed and drawn. `make release` exited with status 2. `make flash` was not run, since the upgrade's committed seed missed.

![placement of upgrade seed 1](placement_upgrade.png)

Upgrade seed 1 coloured by unit (`scripts/placement_png.py`).

## What it decided

The history read decode and the datapath reset fanout are gone from the worst paths, and the shipping image now meets with 1.3 ns of slack on its committed seed. The upgrade misses on every seed, on control units that have no region and whose cells the placer spreads across the device: the history buffers' trigger state, the register crossing's request state and the capture synchronizers (which also fail the strobe copy bound beside the fixed copies). These need holding by their logic, for example with sites taken from the first placement as for the hard blocks, before the next release run. Release 1.0 stays the last release that met the rule.
