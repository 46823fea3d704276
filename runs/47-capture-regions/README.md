# Upgrade capture regions

Every capture-clock miss of the twenty-first release run (`runs/46-release-r21`) came from capture units spread over half the device: on upgrade seed 4 the cells of capture 3 lay between y 5 and 93 while its pins are at y 57 to 67, and its reset register's route to 188 synchronous-reset inputs took 4.95 ns of a 5.43 ns period. The upgrade floorplan gave the capture units no region, because capture regions had stalled the static placer's legalisation when the front ends' logic was held in the same part of the device (floorplan document). The front-end region now holds only hard blocks, and the capture cells are legalised first (`runs/34-legalisation-order`), so regions were tried again.

## Placement only

`nextpnr-ecp5 --no-route` with the flow's other options, on the upgrade netlist that the twenty-first release run synthesized from c104f4f, with four shapes of one region per capture unit (cells `~g_adc[N].u_capture.*`). The figures without regions are the placer's own, from the same run's logs before routing. Placer estimates are not routed figures: without regions seed 3's capture 2 estimate was 119.47 MHz and its routed figure 180.41 MHz.

| Regions | Seed | Legalised | Placed wirelength | Capture 0 / 1 / 2 / 3 estimate (MHz) | Datapath estimate (MHz) |
|---|---|---|---|---|---|
| none (release run 21) | 1 | yes | 755,863 | 201.61 / 194.33 / 124.77 / 125.74 | 82.26 |
| none | 2 | yes | 809,437 | 217.96 / 211.01 / 142.73 / 146.63 | 82.77 |
| none | 3 | yes | 763,932 | 196.27 / 228.57 / 119.47 / 158.13 | 89.57 |
| none | 4 | yes | 780,750 | 231.86 / 246.00 / 143.66 / 123.12 | 93.83 |
| A: x 0-26, 11 rows beyond the pins | 1, 2 | no, still legalising after 35 minutes, stopped | | | |
| A | 3 | yes | 793,419 | 242.31 / 259.34 / 195.35 / 261.99 | 85.93 |
| A | 4 | yes | 793,734 | 259.40 / 229.46 / 178.83 / 231.86 | 91.28 |
| B: x 0-40, 20 rows beyond the pins | 1 | yes, within 7 minutes | 762,629 | 168.01 / 222.67 / 222.87 / 188.50 | 91.28 |
| B | 2 | yes | 811,061 | 240.73 / 261.99 / 185.39 / 193.46 | 93.94 |
| C: x 0-26, full height | 1 | yes, within 7 minutes | 758,201 | 176.52 / 236.46 / 226.30 / 175.32 | 85.30 |
| D: B, and the FFT logic held in the front-end region (x 0-50) | 1 | yes | 774,985 | 169.78 / 185.39 / 169.78 / 171.09 | 92.17 |
| D | 2 | yes | 780,214 | 235.24 / 227.17 / 206.06 / 185.25 | 92.53 |

With B, every cell of a capture unit stayed within x 2 to 40 and 48 to 50 rows (seed 1: capture 3 at y 37 to 87, capture 1 at y 3 to 52); with C, capture 3 still spanned y 2 to 93. B kept the placed wirelength within 0.9% of the placement without regions and gave the best datapath estimates, so the upgrade floorplan takes B (e055347). The shipping image keeps no capture region: every shipping seed of the last two runs met every capture clock. D was tried after the choice, because the datapath misses of the release run were FFT butterflies placed 63 to 85 tiles apart: with the capture cells legalised first, holding the FFT logic beside the pins again legalised on both seeds, but it lengthened seed 1's placed wirelength by 1.6%, shortened seed 2's by 3.8% and lowered three capture estimates, so it is not in the flow; only a routed run can decide it.

## Place and route

`flow/pnr.sh upgrade N` for seeds 1 to 4 on a clean clone of e055347 with the same netlist copied into its `build/synth/upgrade` (the RTL of e055347 is that of c104f4f), started at 01:37 beside other work on the machine. Seeds 3 and 4 had been started with regions A at 01:28 and were stopped when B was chosen.

All four seeds legalised with regions B and went on to routing at about 01:53. Routing progress against the release run without regions, at about 4,800 s of routing:

| Seed | Arcs left, regions B (e055347) | Arcs left, no capture regions (release run 21, at about 4,700 s) |
|---|---|---|
| 1 | 39,600 | 11,064 |
| 2 | 53,612 | 34,208 |
| 3 | 33,554 | 45 (at 5,191 s) |
| 4 | 40,617 | 23,439 |

The release run's seeds finished routing after 5,813 to 8,215 s. With regions B every seed was behind, by 17,000 to 33,500 arcs, so the capture regions lengthen the upgrade's routing; the placed wirelength at iteration 20 of the detailed placer was 0.3 to 3.3% longer than the final figure without regions (seed 3: 789,515 against 763,932). At 03:23, after 5,311 to 5,425 s of routing, the four seeds still had 33,552, 47,502, 31,952 and 32,665 arcs to route, and seed 3 had gained only 1,600 arcs in the last 570 s. The record was closed then, before any seed finished; the flow's four-hour limit would have ended them at about 05:40. The machine stopped at about 03:25, which ended all four processes; the last lines of their logs (5,437 to 5,449 s of routing) show 33,414, 47,546, 30,948 and 32,632 arcs left. No seed of this place and route was routed, so its timing is not known.

## What it decided

The upgrade floorplan holds each capture unit in region B, which legalised on all four seeds and keeps every capture cell within x 2 to 40. Whether it meets the capture clocks after routing, and what it costs the datapath, is not known from this record. Because its routing lagged this far, 7e215fd took the regions out of the upgrade floorplan again and addressed the two capture paths in the RTL instead (five reset copies, a registered lock event); the twenty-second release run is the first with that change. Narrower regions (A) stall the legaliser on half the seeds, and a full-height column (C) leaves capture units spread over the height.
