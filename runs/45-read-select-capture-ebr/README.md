# Read select, capture reader window and block RAM queues placed and routed

The twentieth release run (`runs/43-release-r20`) missed on two paths whose causes were in the RTL: the register read select shared its address decode with the setting writes, which was placed by the settings' users (shipping seed 3, upgrade seed 2), and a capture reader's fill window became a comparator carry chain placed 30 tiles from the reader (upgrade seeds 1 and 3). The read select now decodes its own registered copy of the address at the same read latency, and the window is written as logic on the fill's top bits, equal to the comparators for all 32 values. With them came the move of the factor engine's queues and most of the combiner's operand memories and long delays from LUT RAM to block RAM (`runs/44-ebr-queues`).

We ran `make -j8 -k pnr` on commit cf3d8e5 in a fresh worktree with an empty `build/`, seeds 1 to 4 of both images, with the flow's limits and no allow-fail option. Place and route began at 18:42. This is not `make release`: the summary, crossing check and picture below were run by hand on the folder, and the record was closed while the committed upgrade seed was still routing.

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **134.93** | **148.65** | **130.51** | **133.23** |
| capture 0 | 184.32 | 265.96 | 268.53 | 256.28 | 231.27 |
| capture 1 | 184.32 | 261.92 | 296.12 | 290.70 | 294.72 |
| capture 2 | 184.32 | 228.62 | 208.59 | 213.36 | 232.02 |
| capture 3 | 184.32 | 254.07 | 206.36 | 215.89 | 236.18 |
| link | 92.16 | 140.45 | 138.24 | 140.23 | 133.16 |
| SDRAM | 100 | 164.23 | 163.67 | 160.54 | 154.58 |
| control | 50 | 192.20 | 169.09 | 184.47 | 170.59 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every seed met every clock with no hold violation, for the first time in the project. Routing took 673 to 2,249 s. The worst datapath paths are now a reset fan-out of 152 tiles (seed 1, 7.41 ns), a history buffer EBR read without its output register (seed 3, 7.66 ns) and a combiner coder register (seed 4, 7.51 ns). Flat synthesis: 49,721 LUT4 and 822 DPR16X4 with 164 EBR, against 53,500, 1,356 and 126 on 0b4fb72.

## Upgrade image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | routing | 111.38 | **124.61** | 119.96 |
| capture 0 to 3 | 184.32 |  | 177.49 to 264.48 | 222.57 to 261.57 | 194.25 to 268.82 |
| link | 92.16 |  | 105.41 | 104.31 | 113.83 |
| SDRAM | 100 |  | 124.35 | 133.73 | 145.07 |
| control | 50 |  | 153.78 | 161.00 | 154.54 |
| hold violations | 0 |  | 0 | 0 | 0 |

Seed 3 met every clock with no hold violation after 4,468 s of routing (at 20:20). Seeds 4 and 2 finished at 20:37 and 20:49 after 5,615 and 6,337 s and missed the datapath at 119.96 and 111.38 MHz on one new path of the allocation table: from the bin map's read register `map_q` through the terminal select to the terminal table's read address, then 54 and 65 tiles to the table's block RAMs and back to the register of their read select (`alloc_table.sv:81` to `:110`, 8.34 and 8.98 ns). Seed 2 also missed capture 2 at 177.49 MHz (5.63 ns): a capture flip-flop placed at (38, 66), 38 tiles from the LUT it feeds and 91 tiles from the alignment counter enable, the pattern of upgrade seed 3 in the eighteenth run. The terminal table's address is a mux of `map_q` and two held map words with no register before the inferred RAM, so one cycle holds the mux, the route to the EBR column and the bank select. The committed seed 1 was still routing at 21:50, when this record was closed, with 2,204 overused wires left after 9,918 s of routing; the session ended before it finished, so its result is not known.

Seed 3 met with 0.12 ns of slack; its worst path runs from an FFT butterfly output register 57 tiles to the saturation carry chain of the next stage at the device's left edge (`fft_bfly.sv:90` to `:111`, 8.02 ns). Flat synthesis: 64,620 LUT4 and 997 DPR16X4 with 200 of 208 EBR, against 69,353, 1,656 and 155.

The block RAM move did not shorten the upgrade's routing. At about 3,600 s of routing the twentieth run had two seeds routed and the others at 451 to 22,656 overused wires; this run had none routed and 18,040 to 48,980 left, and its seeds had also routed fewer arcs by then. Both runs shared the machine with other work, this one with more, so the seconds compare only roughly, but the arc counts do not favour the change. The EBR columns are now nearly full, and their routing was not examined.

![placement of upgrade seed 3](placement_upgrade_seed3.png)

The picture shows upgrade seed 3 coloured by unit (`scripts/placement_png.py`).

## Crossings

The routed crossing check (`scripts/crossings.py`) on the six seeds routed by 20:40 (shipping 1 to 4, upgrade 3 and 4) passed 318 groups with none failed; the link strobe crossing into `link_tx` was 0.77 to 1.32 ns against its 2.6 ns bound. The frame strobe stage delays were not run, as the script reads every seed of the folder.

## Verification of cf3d8e5

On a clean clone of the same commit, with the place and route on the machine:

- every top-level case, the four rate cases included, passed (`scripts/run_tb.py --jobs 3 --timeout 3600`, 78 simulations of 77 cases, 5,632 s);
- the unit benches passed (`scripts/run_unit_tb.py`, 7 of 7);
- the gate-level smoke run and the four-state run passed (`scripts/run_tb.py --no-cases --gate --icarus`, 969 s).

Coverage, `make ooc` and `make units` were not run on this commit; the block RAM change's own figures are in `runs/44-ebr-queues`.
