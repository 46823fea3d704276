# Release run 22: both images from e94516a

`make -j8 release` on a clean clone of commit e94516a with an empty `build/`, started at 04:08: lint, the test command, synthesis and packing of both images, then `flow/release.sh` with seeds 1 to 4 of both images (eight nextpnr-ecp5 processes, `--placer static --threads 1`, no allow-fail option), the seed summary, the routed crossing check, the frame strobe delays, packing and the placement pictures of the committed seed. `RELEASE_SEED` stayed 1. The run ended at 07:17 (189 minutes) with exit status 0 and `release: all steps passed`. The machine also ran the top-level cases, the gate-level and four-state runs, `make units`, CI and coverage on the same RTL during it, and for about 55 minutes a placement trial of four seeds (below).

The RTL differs from that of the previous release run (`runs/46-release-r21`, c104f4f) in three places:

- the FFT butterflies register their sum and difference before they saturate, so a butterfly takes three cycles and the FFT 48 (7e215fd), and the block RAM delay lines are read only for slots that hold a word (e94516a). Out of context `fft1024` reached 194.1 MHz against 178.7 MHz before (`scripts/run_ooc.py`, seed 1);
- the capture unit retimes its reset in one flip-flop that sets five kept copies (state machine, scan record, counters, write control, write data), and registers its lock event before the alignment count. Out of context `adc_capture` reached 325.5 MHz;
- the upgrade floorplan has no capture regions again (`runs/47-capture-regions`).

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **129.77** | not routed | **142.19** | **129.42** |
| capture 0 | 184.32 | 265.46 | | 268.10 | 291.97 |
| capture 1 | 184.32 | 272.33 | | 298.51 | 286.94 |
| capture 2 | 184.32 | 236.74 | | 230.04 | 216.87 |
| capture 3 | 184.32 | 252.78 | | 257.33 | 256.81 |
| link | 92.16 | 114.13 | | 128.92 | 111.64 |
| SDRAM | 100 | 155.52 | | 160.77 | 158.88 |
| control | 50 | 167.90 | | 177.49 | 180.15 |
| hold violations | 0 | 0 | | 0 | 0 |

Seeds 1, 3 and 4 met every clock with no hold violation; they routed in 1,044, 1,038 and 3,492 s. Seed 2 was still routing when the flow's three-hour limit ended it, after 9,586 s of routing with 176 arcs left, and the seed summary reports it as not routed. The worst datapath paths run from a covariance register to a multiplier input (seeds 1 and 4) and from a history buffer EBR read without its output register (seed 3), as in the previous run.

## Upgrade image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **133.58** | 117.52 | 121.36 | **127.53** |
| capture 0 | 184.32 | 248.57 | 260.28 | 224.01 | 241.43 |
| capture 1 | 184.32 | 268.60 | 278.01 | 224.16 | 247.52 |
| capture 2 | 184.32 | 244.62 | 202.31 | 166.61 | 244.20 |
| capture 3 | 184.32 | 250.56 | 173.43 | 183.18 | 206.74 |
| link | 92.16 | 110.52 | 105.44 | 118.71 | 112.46 |
| SDRAM | 100 | 133.69 | 140.85 | 160.36 | 137.40 |
| control | 50 | 164.99 | 168.80 | 166.47 | 146.95 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

The committed seed 1 and seed 4 met every clock with no hold violation, the first upgrade build to meet on its committed seed. Routing took 7,383, 4,017, 8,296 and 8,915 s. No FFT butterfly path is the limiting path of any seed. The worst datapath path of seed 1 (7.49 ns) runs from a stage 5 twiddle register of FFT 1 at (30, 9) to the carry chain behind it at (32, 69), and that of seed 4 (7.84 ns) from the factor engine's maximum register `top_3` to its overflow mask `over_mask_4`. The misses, from nextpnr's critical path reports:

```
seed 2  capture 3  reset_first (76, 17) -> 5.08 ns -> reset_write LSR (7, 59)                                  5.77 ns
seed 2  datapath   pass_ctrl slot register (14, 7) -> 3.69 ns -> start_slot LUT (16, 55) -> 4 LUTs -> lead_info  8.51 ns
seed 3  capture 2  reset_count (89, 14) -> 5.32 ns -> align_event LSR (14, 56)                                 6.00 ns
seed 3  capture 3  reset_first (100, 23) -> 4.78 ns -> reset_scan LSR (14, 45)                                 5.46 ns
seed 3  datapath   history 3 EBR DOB (4.26 ns) (69, 46) -> 2.87 ns -> read mux (29, 30) -> rq_rdata             8.24 ns
```

Every capture miss is a reset flip-flop placed far from the capture unit. The five copies and the first flop have few connections, and the placer left many of them at the bottom of the device or towards its middle: on seed 3 the first flops of the four units sit at x 70 to 100, and `reset_count` of capture 2 at (89, 14), while their pins are on the left edge at y 23 to 67. The met seeds have the same pattern with shorter distances (seed 4: `reset_first` of capture 0 at (73, 9)). The split reset therefore removed the 188-load route of the previous run but not the dependence on where single reset flops land. The datapath misses are a pass controller register 48 rows from its decode, and the history buffer read without an output register of known issue 4.

```
ship: PASS (committed seed 1 met; seeds met: 1 3 4; 4 of 4 seeds reported)
upgrade: PASS (committed seed 1 met; seeds met: 1 4; 4 of 4 seeds reported)
```

## Crossings, strobe, flash and picture

The routed crossing check (`scripts/crossings.py`) passed 371 groups with none failed on the seven routed seeds; shipping seed 2 has no routed design and the check says so. The link strobe crossing into `link_tx` was 0.76 to 1.26 ns against its 2.6 ns bound. The frame strobe's stages (`scripts/strobe_delay.py`) were 0.71 to 4.43 ns over the seven routed seeds, all timed by nextpnr in the datapath clock. Both committed seeds were packed with `ecppack --compress`. `make flash` on the run's folder, run by hand after it, built the factory flash (shipping image at 0x000100 and as the golden image at 0x400100) and the upgraded flash (upgrade image, 1,898,628 bytes, at 0x000100 and the shipping image as golden), and `scripts/check_flash.py` passed both.

![placement of upgrade seed 1](placement_upgrade.png)

Upgrade seed 1 coloured by unit (`scripts/placement_png.py`).

## Verification of e94516a

On a second clean clone of the same commit, alongside the place and route:

- every top-level case passed (`scripts/run_tb.py --jobs 4 --timeout 3600`, 78 simulations of 77 cases, the four rate cases among them, 4,585 s);
- the gate-level smoke run and the four-state run passed (`scripts/run_tb.py --no-cases --gate --icarus`, 756 s);
- the unit benches, the FFT bench `tb_fft` among them, and the eight main cases passed inside `make release`;
- the rates measured from the four rate cases' logs (`scripts/measure_rates.py`) are those of `runs/42-rates-strobe-input`: 53,333.333 symbols/s, 768 or 816 words per symbol and layer, 1,310.72 or 1,392.64 Mb/s per layer, 368.64 Mb/s per lane, the first word 26,372.613 ns after the symbol's end with 0.0 ps spread, the last 43.018 and 44.059 µs after it;
- `make units` gave the resource table of the README;
- CI (`.ci/run`) passed on a third clean clone with an empty HOME in 590 s.
- line coverage (`scripts/run_coverage.py --jobs 3`): 97.1% of 3,152 line points, all 78 simulations passed (7,724 s); under 90% are `factor_rsqrt` (57.8%), `factor_lane` (81.8%) and `reg_xing` (87.7%), while `fft_bfly` rose from 88.2% to 90.7%.

```
rates_frame252_768_1l  symbol rate, /s                        53333.333                53333.333        +0.0000 ppm        ok
rates_frame252_816_2l  bit rate per layer, Mb/s               1392.6400                1392.6400        +0.0000 ppm        ok
rates_frame252_816_2l  first word after symbol end, ns        26372.613 to 26372.613   26372.613        0.0 ps spread      ok
4 cases, 0 failures
```

## Placement trial

When upgrade seeds 2 and 3 had shown the far reset flip-flops, seeds 1 to 4 of the same netlist were started in a separate folder with one more region per capture unit, holding only `reset_first` beside its ADC's pins (x 2 to 15, the rows of the strobe copy's region). All four legalised. Their first capture estimates were higher on 12 of 16 clocks than those of the release run (worst 130.07 against 112.01 MHz), which says little, since the release run's estimates were 112.01 MHz for a clock that routed at 166.61 MHz and 144.01 MHz for one that routed at 224.16 MHz. The trial was stopped unrouted after 32 minutes of routing once the release had met, to leave the machine to it. It covered only the first flop, while on release seed 3 a copy (`reset_count` of capture 2, at (89, 14)) was as far out.

## What it decided

Both images meet the release rule from one commit: shipping on seeds 1, 3 and 4, the upgrade on its committed seed 1 and on seed 4. The three-cycle butterflies removed the FFT paths from every upgrade seed. The upgrade's remaining weakness is the placement of single capture reset flip-flops, which missed capture clocks on seeds 2 and 3 by up to 0.58 ns; the next change would hold all six reset flip-flops of each capture unit beside its pins, as the strobe copies are held. Release 1.0 is e94516a.
