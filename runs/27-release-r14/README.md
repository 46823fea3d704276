# Release run 14: status register alone, taken back

The upgrade's first complete route (`runs/23-upgrade-floorplan`) was limited by the read select of the datapath registers. Run 13 tried registering the select's status inputs together with shipping regions, so the status register had not been placed and routed on its own. This run takes commit efc6677 with `rtl/dp_regs.sv` and the datapath section's register paragraph as in commit 289a59a (26 flip-flops more, no regions on the shipping image), `make -j8 -k pnr-ship-1 ... pnr-ship-4 pnr-upgrade-1 ... pnr-upgrade-4` on a clean export, nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option. Twelve place-and-route processes shared the machine (this run and the upgrade seeds of `runs/28-release-r15-upgrade`). All 54 top-level cases passed on this design (3,738 s). The picture is shipping seed 2.

## Shipping seeds

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 118.37 | **141.62** | **131.44** | 117.97 |
| capture 0 | 184.32 | 227.84 | 264.20 | 306.37 | 247.10 |
| capture 1 | 184.32 | 314.66 | 316.56 | 333.00 | 298.33 |
| capture 2 | 184.32 | 171.50 | 282.41 | 262.81 | 242.01 |
| capture 3 | 184.32 | 228.62 | 215.38 | 201.21 | 270.64 |
| link | 92.16 | 127.19 | 115.00 | 148.17 | 121.37 |
| SDRAM | 100 | 159.82 | 161.13 | 157.08 | 160.26 |
| control | 50 | 170.50 | 169.49 | 169.12 | 191.28 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py --committed-seed 1 --seeds 4`: `ship: FAIL (committed seed 1 not met, seeds met: 2, 3 of 4 seeds reported)`. The crossing report is clean on seeds 2 and 3 (94 rows checked). Seeds 1 and 4 wrote no routed design, so nothing further was checked on them. Placed wirelength was 543,434 to 573,678, and routing took 61 to 77 minutes on the loaded machine.

The misses are again control routes that the placer stretched across the device, not the per-bin engines:

```
seed 1  datapath: snapshot writer state -> take -> queue load LUT placed at (78,26), next to the combiner -> (23,20)   1.24 ns logic, 7.21 ns routing
seed 1  capture 2: mark_pending -> LUT 22 rows away -> word count carry chain (adc_capture.sv write side)                 1.13 ns logic, 4.70 ns routing
seed 4  datapath: SINR code step 1 (combiner_sinr.sv:37): above flop at (113,79) -> threshold select LUT at (55,72) -> compare chain at (99,72)
```

What it decided: with the committed seed missing, the status register is not taken into the shipping image, and the present RTL stays that of 2ac6ab3 (`runs/25-release-r12`, seeds 1, 2 and 4 met), although the upgrade below gains from it. A change of 26 flip-flops moved the met seeds from 1, 2 and 4 to 2 and 3, which shows how much the shipping closure depends on the seed (README, known issue 1). The capture clocks, met on 14 routed seeds of the ninth to twelfth runs, missed on seed 1 here. The upgrade seeds of this design are below.

## Upgrade seeds

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | not routed | 129.43 | not routed | 126.65 |
| capture 0 | 184.32 | | 139.30 | | 167.39 |
| capture 1 | 184.32 | | 141.54 | | 156.84 |
| capture 2 | 184.32 | | 163.03 | | 191.90 |
| capture 3 | 184.32 | | 161.16 | | 205.25 |
| link | 92.16 | | 119.57 | | 109.73 |
| SDRAM | 100 | | 152.98 | | 157.80 |
| control | 50 | | 164.50 | | 165.95 |
| hold violations | 0 | | 0 | | 0 |

The figures are the final lines of `nextpnr.log`, because nextpnr writes no timing report for a seed that misses. Placement ended at wirelengths of 709,350 to 748,871, with datapath estimates of 83.54 to 106.76 MHz against 56.53 to 65.27 MHz for the present RTL (`runs/28-release-r15-upgrade`). Seeds 2 and 4 finished routing after 11,629 and 11,087 s. Seeds 1 and 3 were stopped after 13,000 and 13,433 s of routing with 257 and 36,568 arcs left.

With the status register the datapath clock of the upgrade met for the first time, on both finished seeds, and so did the link, SDRAM and control clocks. Its worst datapath path on seed 2 is a pilot-store read address (`read_valid` at (32,27) -> 59 tiles -> (91,71) -> EBR address at (62,82), 6.98 ns of routing). Every capture clock missed on seed 2 and two of them on seed 4, through the same shape of path on each:

```
seed 4  capture 0: history flop (9,7) -> scan_bad LUT (38,40) -> scan_bad flop (9,7)     0.77 ns logic, 6.41 ns routing
seed 4  capture 1: history flop (50,51) -> scan_bad LUT (3,11) -> scan_bad flop (10,7)   0.88 ns logic, 5.49 ns routing
```

The capture units are not constrained and the front-end and FFT region covers the tiles beside the ADC pins, so their logic is scattered. This is the best figure of the upgrade so far (README, known issue 2); it is on a design that is not the present RTL, because the shipping image missed its committed seed with the status register.
