# Release run 20: both images from 0b4fb72

`make -j8 release` on a clean clone of commit 0b4fb72 with an empty `build/` and an empty HOME, started at 16:36: lint, the test command, synthesis and packing of both images, then `flow/release.sh` with seeds 1 to 4 of both images (eight nextpnr-ecp5 processes, `--placer static --threads 1`, no allow-fail option), the seed summary, the routed crossing check, the frame strobe delays, packing and the placement pictures of the committed seed. Place and route began at 16:40. `RELEASE_SEED` stayed 1. The RTL is that of the nineteenth run (c38a8c4), whose record was written while it was still routing (`runs/41-release-r19-partial`); every seed that finished in both runs gave the same figures, as nextpnr is deterministic for one netlist and seed.

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **139.28** | **134.86** | 117.76 | **129.15** |
| capture 0 | 184.32 | 273.15 | 263.16 | 270.05 | 278.78 |
| capture 1 | 184.32 | 266.45 | 281.37 | 266.74 | 275.33 |
| capture 2 | 184.32 | 275.18 | 261.03 | 231.00 | 227.89 |
| capture 3 | 184.32 | 226.30 | 222.32 | 220.85 | 234.58 |
| link | 92.16 | 143.14 | 131.63 | 105.11 | 137.55 |
| SDRAM | 100 | 163.93 | 164.18 | 159.29 | 125.39 |
| control | 50 | 170.07 | 176.46 | 184.13 | 184.88 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seeds 4, 1, 2 and 3 finished 25, 33, 35 and 41 minutes after place and route began (routing 653 to 1,538 s). Seed 3 missed on one path of the datapath register read (8.49 ns):

```
seed 3  request address register (reg_xing.sv:126) -> 4 tiles -> LUT -> 4 tiles -> LUT -> 47 tiles -> write decode LUT of the settings (28, 14)
        -> 36 tiles -> LUT -> read select register's synchronous reset (dp_regs.sv:189)                                       8.49 ns, missed
```

The read select and the setting writes shared one decode of the request address, and that decode was placed by the settings' users. The fix gives the read select its own registered copy of the address (after this commit).

## Upgrade image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 117.41 | 117.65 | 122.80 | **132.66** |
| capture 0 | 184.32 | 213.27 | 254.07 | 263.78 | 236.13 |
| capture 1 | 184.32 | 269.11 | 268.46 | 219.30 | 225.28 |
| capture 2 | 184.32 | 198.69 | 212.04 | 210.88 | 207.51 |
| capture 3 | 184.32 | 218.44 | 196.54 | 199.24 | 195.05 |
| link | 92.16 | 100.41 | 125.68 | 117.80 | 107.67 |
| SDRAM | 100 | 139.14 | 143.37 | 148.59 | 135.23 |
| control | 50 | 166.11 | 156.23 | 177.97 | 156.15 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seed 4 met every clock with no hold violation. Seeds 1 and 4 finished 86 and 108 minutes after place and route began (routing 3,641 and 4,892 s), seed 3 after 150 minutes (routing 7,616 s) and seed 2 after 162 minutes (routing 8,358 s), all within the flow's four-hour limit. The committed seed and seed 3 missed on the same path of a capture reader:

```
seed 1  write pointer register (capture_reader.sv:61) -> fill subtraction -> fill offset subtraction (2, 55) -> 33 tiles
        -> fill error comparator chain (capture_reader.sv:123) at (18, 38) -> 33 tiles -> fill_bad register (4, 57)        8.52 ns, missed
seed 3  the same path of reader 3, 33 and 29 tiles to the comparator chain at (15, 39)                                 8.14 ns, missed by 0.01 ns
```

Seed 2 missed on the shipping seed 3 path of the register read select (8.50 ns, 52 and 28 tiles between its LUTs).

The comparators of the fill window became a carry chain with a feed-out cell that nextpnr adds in packing, and that chain was placed 30 tiles from the reader, by the datapath. The fix writes the window as logic on the fill's top bits, which needs no carry chain (after this commit).

```
ship: PASS (committed seed 1 met; seeds met: 1 2 4; 4 of 4 seeds reported)
upgrade: FAIL (committed seed 1 not met; seeds met: 4; 4 of 4 seeds reported)
```

## Crossings, strobe and pictures

The routed crossing check passed on all eight seeds (424 groups passed, 0 failed), the first time every seed of both images had a routed design. The frame strobe's stages, which the pin now reaches only through its I/O register, had routed delays of 0.97 to 3.93 ns over the eight seeds (`scripts/strobe_delay.py`); the largest, 3.93 ns on shipping seed 4 in the row the script labels as the link copy to the link strobe flop, is in fact the net from the inverter LUT into the link copy's own flip-flop, because the script matches nets by the name of the flop they were derived from. That is a datapath-clock path, which nextpnr timed and met. The crossing from the link copy into `link_tx` was 0.77 to 1.36 ns over the eight seeds against its 2.6 ns bound (crossing check). Both committed seeds packed (1,519,874 and 1,825,443 bytes compressed), and `make flash` on this run's folder built and checked the factory and upgraded flash files afterwards, the upgraded one from the committed upgrade seed, which misses the datapath.

![placement of the committed upgrade seed](placement_upgrade.png)

The picture shows the committed upgrade seed, coloured by unit (`scripts/placement_png.py`).

## What it decided

The shipping image passes the release rule on this RTL. The upgrade fails it, because the committed seed misses the datapath by 0.58 ns, on a path whose cause is in the capture reader's RTL and whose fix needs no new cycle. Both fixes, with the block RAM queues of the factor engine and the combiner that cut the upgrade's LUT RAM, go into the next run.

## Verification of the same RTL

While the run routed, the coverage run took every top-level case but the four rate cases on the working tree of 0b4fb72 (`scripts/run_coverage.py --jobs 3 --timeout 3600`, 74 simulations, all passed, 4,811 s): 97.1% of 3,104 line points. Four units stay under 90%: `factor_rsqrt` (57.8%) and `factor_lane` (81.8%), which count their elaboration-time table functions, `fft_bfly` (88.2%), whose saturation branches no case reaches, and `reg_xing` (87.7%), whose error branches only its unit bench reaches. The four rate cases pass with their case files rewritten (`runs/42-rates-strobe-input`). The gate-level and four-state runs passed on this RTL with the fix of 0b4fb72 (`runs/41-release-r19-partial`).
