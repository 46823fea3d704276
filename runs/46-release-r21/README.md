# Release run 21: both images from c104f4f

`make -j8 release` on a clean clone of commit c104f4f with an empty `build/`, started at 22:32: lint, the test command, synthesis and packing of both images, then `flow/release.sh` with seeds 1 to 4 of both images (eight nextpnr-ecp5 processes, `--placer static --threads 1`, no allow-fail option), the seed summary, the routed crossing check, the frame strobe delays, packing and the placement pictures of the committed seed. `RELEASE_SEED` stayed 1. The run ended at 01:15 (162 minutes) with exit status 2, from the seed summary. The machine also ran the top-level cases, the gate-level and four-state runs and coverage on the same RTL during it (three simulations at once).

The RTL differs from that of the previous place and route (`runs/45-read-select-capture-ebr`, cf3d8e5) only in the allocation table: the terminal table's address is registered before its block RAM, the table reads straight into `term_q`, and the table holds each terminal's code (modulation plus 1) with the terminal-0 flags of the map words registered, so a code is one LUT level behind the RAM. Out of context the allocation table reached 179.9 and 177.8 MHz at one and two layers (`scripts/run_ooc.py`, seed 1).

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **138.08** | **140.21** | **147.25** | **135.87** |
| capture 0 | 184.32 | 261.92 | 275.48 | 255.62 | 265.46 |
| capture 1 | 184.32 | 262.26 | 279.88 | 275.25 | 271.67 |
| capture 2 | 184.32 | 244.68 | 231.21 | 201.05 | 250.00 |
| capture 3 | 184.32 | 209.91 | 264.97 | 204.46 | 212.45 |
| link | 92.16 | 119.37 | 144.84 | 142.55 | 150.38 |
| SDRAM | 100 | 156.74 | 161.50 | 136.69 | 164.88 |
| control | 50 | 191.79 | 183.55 | 179.37 | 169.49 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every seed met every clock with no hold violation. Routing took 646, 795, 4,051 and 1,965 s; the seeds finished at 22:57, 23:00, 23:53 and 23:20.

## Upgrade image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 116.36 | 113.28 | **131.89** | **124.86** |
| capture 0 | 184.32 | 238.38 | 248.45 | 201.09 | 253.49 |
| capture 1 | 184.32 | 240.67 | 254.00 | 249.94 | 269.61 |
| capture 2 | 184.32 | 178.38 | 207.77 | 180.41 | 217.72 |
| capture 3 | 184.32 | 183.82 | 210.93 | 225.58 | 177.56 |
| link | 92.16 | 101.19 | 113.65 | 101.34 | 101.90 |
| SDRAM | 100 | 147.12 | 132.84 | 130.12 | 126.53 |
| control | 50 | 173.61 | 170.13 | 177.21 | 164.53 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Routing took 8,215, 7,409, 6,743 and 5,813 s, and the seeds finished at 01:14, 00:59, 00:45 and 00:31, all inside the four-hour limit. No seed met every clock. The allocation table path of the previous run is gone from every seed, and seeds 3 and 4 met the datapath, but each missed one capture clock. The limiting paths, from nextpnr's critical path reports:

```
seed 1  datapath   FFT 0 stage 4 butterfly y register (39, 20) -> 4.28 ns, 34 + 51 tiles -> saturation carry chain (5, 71)
                   -> overflow LUTs -> synchronous reset of the out_data registers (fft_bfly.sv:111 to :143)         8.59 ns
seed 2  datapath   FFT 0 stage 0 butterfly x register (47, 37) -> 3.43 ns -> saturation carry chain (8, 61) -> LUTs
                   -> 1.55 ns -> synchronous reset of out_data (20, 77) (fft_bfly.sv:110 to :140)                     8.83 ns
seed 1  capture 2  locked_seen register (38, 81) -> LUT (3, 83) -> 3.12 ns -> alignment counter enable (4, 26)       5.61 ns
seed 1  capture 3  locked_seen register (45, 72) -> LUT (2, 50) -> alignment counter enable (3, 25)                    5.44 ns
seed 3  capture 2  capture reset register (8, 20) -> 4.86 ns -> synchronous reset of a length register (45, 91)       5.54 ns
seed 4  capture 3  capture reset register (5, 31) -> 4.95 ns -> synchronous reset of a word register (43, 93)        5.63 ns
```

The capture misses have one cause: the upgrade's placement spreads each capture unit over half the device. On seed 4 the cells of capture 3 lie between x 2 and 49 and y 5 and 93 (its pins are at y 57 to 67), and its reset register, whose route reaches 188 synchronous-reset inputs, sits at y 31; on seed 3 capture 2 spans y 13 to 93. The capture units have had no region since their regions stalled the placer's legalisation (floorplan document). The FFT misses are a butterfly whose input register and adder were placed 63 to 85 tiles apart, the pattern of seed 3 of the previous run.

```
ship: PASS (committed seed 1 met; seeds met: 1 2 3 4; 4 of 4 seeds reported)
upgrade: FAIL (committed seed 1 not met; seeds met: none; 4 of 4 seeds reported)
```

## Crossings, strobe and pictures

The routed crossing check (`scripts/crossings.py`) passed 424 groups with none failed on all eight seeds; the link strobe crossing into `link_tx` was 0.91 to 1.36 ns against its 2.6 ns bound. The frame strobe's stages (`scripts/strobe_delay.py`) were 0.78 to 4.38 ns over the eight seeds, all timed by nextpnr in the datapath clock. Both committed seeds were packed with `ecppack --compress` (the upgrade's misses its clocks), and their placement pictures drawn. `make flash` on the run's folder, run by hand after it, built the factory and upgraded flash files from the committed seeds and `scripts/check_flash.py` passed both.

![placement of upgrade seed 1](placement_upgrade.png)

Upgrade seed 1 coloured by unit (`scripts/placement_png.py`).

## Verification of c104f4f

On a second clean clone of the same commit, alongside the place and route:

- every top-level case passed (`scripts/run_tb.py --jobs 3 --timeout 3600`, 78 simulations of 77 cases, the four rate cases among them, 5,611 s);
- the gate-level smoke run and the four-state run passed (`scripts/run_tb.py --no-cases --gate --icarus`, 675 s);
- the unit benches and the eight main cases passed inside `make release`.
- line coverage (`scripts/run_coverage.py --jobs 3`, at aec80d7, whose RTL is that of c104f4f and whose handover cases carry the corrected read-backs): 97.1% of 3,132 line points, all 78 simulations passed; under 90% are `factor_rsqrt` (57.8%), `factor_lane` (81.8%), `fft_bfly` (88.2%, its saturation branches) and `reg_xing` (87.7%), as on 0b4fb72; `alloc_table` 100%.

The handover cases of that run carried read-backs of the terminal table whose mask and expected value were swapped, so they compared too few bits; with the order fixed (aec80d7) both handover cases passed on this RTL, and `handover_768_1l` failed on a copy whose host read path leaves out the code-to-modulation subtract, with seven terminal reads wrong.

## What it decided

The allocation table fix held: the path is absent from all four upgrade seeds, and two of them met the datapath. The upgrade now misses on the placement of its capture units and of FFT butterflies. The next change gives each upgrade capture unit a region beside its own pins (after this run; the floorplan's placement-only trials are in the next record).
