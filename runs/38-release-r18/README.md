# Release run 18: capture and history cells legalised first

`make -j8 release` on a clean clone of commit 662e305 with an empty `build/`, started at 03:45 and run unattended: lint, the test command, synthesis and packing of both images, then `flow/release.sh`, which placed and routed both images on seeds 1 to 4 (eight nextpnr-ecp5 0.11.1 processes, `--placer static --threads 1`, no allow-fail option) and then ran the seed summary, the routed crossing check, the frame strobe delays, packing and the placement pictures of the committed seed. Place and route began at 03:54. Against the seventeenth run the RTL adds the link reset taken on the link clock (`runs/33-link-reset`), and the flow adds `flow/legalise_order.py`, which gives the 5,545 (shipping) and 5,896 (upgrade) capture and history cells names that the static placer legalises first (`runs/34-legalisation-order`). `RELEASE_SEED` stayed 1.

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **139.49** | 121.83 | 106.91 | **142.45** |
| capture 0 | 184.32 | 250.13 | 274.88 | 266.31 | 280.35 |
| capture 1 | 184.32 | 297.18 | 301.39 | 278.24 | 286.04 |
| capture 2 | 184.32 | 238.72 | 243.72 | 266.95 | 185.53 |
| capture 3 | 184.32 | 219.54 | 250.63 | 240.38 | 203.33 |
| link | 92.16 | 132.64 | 122.22 | 130.24 | 123.27 |
| SDRAM | 100 | 163.05 | 169.41 | 162.76 | 169.46 |
| control | 50 | 168.35 | 154.70 | 162.18 | 183.25 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seeds 3, 4, 1 and 2 finished 46, 57, 80 and 121 minutes after place and route began. Every capture clock met on every seed, for the first time since the capture units got their alignment state machine; in the seventeenth run seed 4 had missed captures 2 and 3. The committed seed met with 0.97 ns of slack, against 0.16 ns in the seventeenth run.

Worst datapath paths (`scripts/critical_paths.py --netlist`):

```
seed 1  front-end multiplier operand register (front_end.sv:102) -> 93 tiles -> MULT18X18D input at (114, 58)                     7.17 ns, met
seed 4  factor store EBR output (4.26 ns) -> 42 tiles -> combiner input register (combiner.sv:40)                                  7.02 ns, met
seed 2  snapshot writer layer_event (snapshot_writer.sv:74) -> 2 LUTs -> 69 tiles -> LUT at (85, 27) -> 60 tiles -> queue register  8.21 ns, missed
seed 3  snapshot writer raw_event, the same LUTs, 81 and 77 tiles                                                                  9.35 ns, missed
```

Both misses are one path of the snapshot writer. Its state machine sits by the SDRAM pins and its second input registers and queue words were placed by the datapath, so the queue's load decision (`take && !raw_mode && out_valid`) went from the state registers to a LUT beside `out_valid` and back. The capture units of seed 4 still spread (units 2 and 3 a mean 35 and 23 tiles from their median site, against 8 to 15 tiles on the other seeds, measured on the routed designs), yet met.

## Upgrade image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | not routed | **125.41** | 133.73 | not routed |
| capture 0 | 184.32 | | 218.10 | 236.57 | |
| capture 1 | 184.32 | | 236.69 | 236.41 | |
| capture 2 | 184.32 | | 197.32 | 181.88 | |
| capture 3 | 184.32 | | 190.59 | 176.30 | |
| link | 92.16 | | 112.06 | 110.07 | |
| SDRAM | 100 | | 160.00 | 160.08 | |
| control | 50 | | 178.51 | 147.65 | |
| hold violations | 0 | | 0 | 0 | |

Seed 2 met every clock with no hold violation, the first upgrade seed to do so since the capture units got their alignment state machine. The four seeds placed in 14 to 22 minutes of simulated annealing after their analytic placement and then routed: seed 2 finished after 8,135 s of routing (at 06:38) and seed 3 after 10,411 s (at 07:24); the flow's four-hour limit ended the committed seed 1 after 12,391 s of routing with 26,799 arcs unrouted and seed 4 after 12,402 s with 55,068, at 07:54. The whole `make release` took 15,057 s and exited with an error.

Worst paths (`scripts/critical_paths.py --netlist`):

```
seed 2  datapath: FFT butterfly output register (fft_bfly.sv:99) -> 42 tiles -> carry chain (fft_bfly.sv:120) -> 2 LUTs -> reset of the output register   7.97 ns, met
seed 3  datapath: snapshot writer, the shipping seeds' path with 32, 18 and 31 tiles between its LUTs                                             7.48 ns, met
seed 3  capture 3: locked flop at (40, 88) -> 79 tiles -> LUT at (13, 36) -> 18 tiles -> alignment counter enable (adc_capture.sv:612)            5.67 ns, missed
seed 3  capture 2: the same structure, flop at (41, 77), 65 and 26 tiles                                                                       5.50 ns, missed
```

The history buffers' level trigger, which limited both routed seeds of the seventeenth run at 85.40 and 90.92 MHz, is off the list: its LUTs are now legalised with their registers. The capture misses of seed 3 come from single capture flip-flops that the analytic placement put in the middle of the device, which legalising first does not move.

The summary, crossing check, strobe delays and packing ran after place and route:

```
ship: PASS (committed seed 1 met; seeds met: 1 4; 4 of 4 seeds reported)
upgrade: FAIL (committed seed 1 not met; seeds met: 2; 4 of 4 seeds reported)
282 passed, 2 failed        (crossings: 47 groups on each of the six routed seeds; upgrade seeds 1 and 4 have no routed design)
release: FAIL, 6 step(s) failed: place and route, seed summary, routed crossings, frame strobe delays, pack upgrade seed 1, placement picture upgrade seed 1
```

The routed crossings are clean on every routed seed of both images. Frame strobe pin to its sampling flops on the six routed seeds: datapath 1.81 to 6.00 ns, link 1.33 to 4.26 ns, capture synchronizers 4.65 to 8.78 ns. The shipping bitstream of seed 1 was packed. `flow/release.sh` counted the place-and-route step as failed because seeds missed, although the release rule allows that, and failed the crossing and strobe steps on the two seeds that the flow had ended; both are corrected after this run (4cb1899), so that the seed summary alone applies the rule and an ended seed is listed as not routed.

## Verification of the release RTL

On a clean clone of 662e305 with this run on the machine: all 74 top-level cases passed (`scripts/run_tb.py --jobs 3 --timeout 3600`, 4,984 s), among them `link_reset_frame32_816_2l`, which failed on the seventeenth run's RTL. The coverage run passed all 70 cases other than the rate cases and gave 97.1% of 3,063 line points (`scripts/run_coverage.py --jobs 3`, 4,418 s), with the same four units under 90% as before (known issue 13). The gate-level smoke run passed; the four-state Icarus run failed (`scripts/run_tb.py --no-cases --gate --icarus --jobs 2`, 1,575 s):

```
FAIL icarus_xcheck: testbench: link_clk pair changed 2.002 bits into a link cycle at 21907552 ps, a partial link cycle;
     link_clk pair changed 2.000 bits into a link cycle at 21918400 ps; link_data[4], [5], [6] alike
```

The link pin check came with the link reset change and had not run under Icarus before. Both failures fall in the first two link cycles after start-up and are a few picoseconds off a bit boundary (the first `link_clk` high phase lasts 5,432 ps against 5,425.3 ps for two bits), not whole bits; an Icarus run of that case with the start phase of the divider fixed at 0 (`+clkdivf_start=0`) is the only run that starts the link in that phase, since Verilator draws it at random once. Its cause was not found in this run; it is taken up in the four-state precision record (`runs/40-fourstate-precision`).

## What it decided

The shipping image meets the release rule on this commit with margin on the committed seed, and its capture clocks met on all four seeds. The upgrade met every clock on one seed for the first time on the present RTL, and its datapath is no longer limited by the history buffers, but its committed seed again did not finish routing within four hours, so the image fails the rule and `make flash` has nothing to pack. Routing time is now the upgrade's first problem: the issue of its routing demand (the combiner's and factor engine's LUT-RAM blocks, known issue 9) comes before any further sweep. Placement-only experiments followed (below), and the snapshot writer's load decision was split so that each register decides from registers beside it (proven equal to the previous writer). The pictures are shipping seed 1 and upgrade seed 2 (`scripts/placement_png.py`).

## Placement-only experiments after the run

These ran on scratch copies outside the repository and ended with the machine before all their results were read; nothing in the flow changed from them.

- Frame strobe in its I/O register (the RTL of `runs/37-strobe-link-reset`), placement only, seed 1: both images legalised with the five single-flip-flop strobe regions; the shipping placer estimates were 185 to 230 MHz on the captures and 91.64 MHz on the datapath.
- A capture region of columns 0 to 20 over the full height for every capture and history cell, on this run's netlists: shipping seed 4 legalised with 441k of estimated wire against 532k without it, capture estimates 230 to 283 MHz (129 to 274 without) but a datapath estimate of 83.62 MHz (104.73 without); upgrade seed 3 legalised (68,487 cells), its estimates were not read.
- `--router router2` on this run's upgrade netlist, seeds 1 and 3 with a four-hour limit: not read.
