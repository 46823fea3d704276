# Release run of 7576405

`make -j8 release RELEASE_SEED=1` on a clean clone of 7576405 with an empty `build/`, started at 23:45 and ended at 01:27. Against ac4e2dd (`runs/68-release-1.1-ac4e2dd`) only the snapshot writer changed: its queue words take their own copy of the first-pair flag, after upgrade seed 3 of that run missed on the queue's load decision. The machine also carried top-level cases (ten, then three at a time, until 00:18) and the writer's proofs and unit bench (`runs/69-verification-ac4e2dd`).

| Clock (MHz) | Target | Ship 1 | Ship 2 | Ship 3 | Ship 4 | Upgrade 1 | Upgrade 2 | Upgrade 3 | Upgrade 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | **146.74** | **137.72** | **136.05** | **136.13** | **139.65** | **133.30** | 118.13 | 105.84 |
| capture 0 | 184.32 | 297.09 | 271.37 | 280.03 | 251.51 | 267.95 | 256.81 | 277.47 | 260.76 |
| capture 1 | 184.32 | 321.96 | 291.46 | 301.30 | 282.97 | 219.88 | 244.92 | 230.63 | 183.05 |
| capture 2 | 184.32 | 272.93 | 252.78 | 256.94 | 308.26 | 279.88 | 261.44 | 264.41 | 270.78 |
| capture 3 | 184.32 | 252.84 | 256.54 | 281.14 | 269.40 | 231.21 | 278.94 | 238.55 | 285.06 |
| link | 92.16 | 134.77 | 127.47 | 133.28 | 135.26 | 122.82 | 133.07 | 114.76 | 110.35 |
| SDRAM | 100 | 157.48 | 154.66 | 154.87 | 161.21 | 151.93 | 152.32 | 154.34 | 152.79 |
| control | 50 | 184.57 | 185.56 | 176.68 | 180.77 | 132.77 | 140.75 | 143.74 | 153.14 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| routing iterations | | 366,510 | 335,180 | 378,241 | 340,958 | 749,024 | 616,775 | 709,520 | 830,833 |
| routing seconds | | 514 | 389 | 600 | 396 | 2,870 | 1,444 | 1,991 | 2,607 |
| whole seed, seconds | | 1,777 | 1,598 | 2,113 | 1,817 | 5,421 | 4,124 | 4,047 | 5,257 |

Bold: every clock of the seed met. The seed summary printed `ship: PASS (committed seed 1 met; seeds met: 1 2 3 4; 4 of 4 seeds reported)` and `upgrade: PASS (committed seed 1 met; seeds met: 1 2; 4 of 4 seeds reported)`. The release run then failed one step, the routed crossing check, and `make release` exited 2.

## Timing

The shipping image met every clock on all four seeds, the datapath with 0.79 to 1.32 ns of slack. The upgrade met every clock on seeds 1 and 2 (datapath 139.65 and 133.30 MHz) and missed on seeds 3 and 4, as in the run of ac4e2dd, so the release 1.1 aim is missed again in the upgrade image. The snapshot writer's load decision was the worst path of no seed.

Upgrade seed 3 missed the datapath by 0.33 ns (8.47 ns) on the pass controller's start path, from a slot's count register through `fire_next` and `fire_select` to the enable of the fault freeze state, 6.98 ns of it routing. The symbol end no longer lies on it.

Upgrade seed 4 missed the datapath by 1.31 ns (9.45 ns) on the front end's gap count: the `advance` register of front end 0 was placed at (45, 30), 2.94 ns of route from the carry chain of `gap_end` at (4, 41), and 7.16 ns of the path is routing. It missed capture 1 by 0.04 ns (183.05 MHz) on the same cause as seed 4 of ac4e2dd: a bit of the frame lane history of capture unit 1, between its IOLOGIC on the left edge and the scan logic at (2, 7), was placed at (50, 54).

```
Info:   clk-to-q  0.40  0.40 Source ~g_adc[1].u_capture.history_TRELLIS_FF_Q_4.Q
Info:    routing  4.21  4.60 Net g_adc[1].u_capture.frame_bits[1] (50,54) -> (2,7)
Info: 0.75 ns logic, 4.71 ns routing
```

The other seeds' worst datapath paths: the register port's read address (shipping 1 and 4), the timeline's next value (shipping 2), the FFT's flush flag (shipping 3), the front end's gap count (upgrade 1) and the datapath's output valid into the snapshot writer (upgrade 2).

## Routing time

The shipping seeds took 1,598 to 2,113 s of their 7,200 s limit and the upgrade seeds 4,047 to 5,421 s of 14,400 s, every seed within half its limit.

## Checks of the routed seeds

- Routed crossings: 416 groups passed and 8 failed, the link clock sample row of `link_phase` on every seed with no figure (README, known issue 35). The timed fabric part of the link clock into the sample flip-flop was 0.620 to 2.668 ns over the eight seeds, and of the datapath clock 0.022 to 0.031 ns.
- Frame strobe delays: pass on all eight seeds.
- Bitstreams and placement pictures of the committed seeds: made; `make flash` on the committed seeds built `cambric_factory.bin` and `cambric_upgraded.bin`, and `scripts/check_flash.py` passed both.

![placement of upgrade seed 1](placement_upgrade.png)

![placement of shipping seed 1](placement_ship.png)

Both committed seeds coloured by unit (`scripts/placement_png.py`).

## What it decided

The writer's copy took its path off the worst list, but the upgrade again met on seeds 1 and 2 only. Two of the three causes recur across both runs: the front end's new gap count behind a far `advance` register (worst path of three seeds in the two runs, and the miss of upgrade seed 4 here) and a frame lane history bit of capture unit 1 placed 40 to 50 columns from its source and loads (upgrade seed 4 of both runs). The pass controller's start path still limits some seeds without the symbol end. These are the fixes for the next layout; the release 1.1 aim is not met in the upgrade image by either run, and no further layout was run.
