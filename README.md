# cambric-irc receive combiner

The receive-combining FPGA of a four-antenna point-to-multipoint microwave base station, on an LFE5U-85F (grade 8, CABGA756). It captures four dual 12-bit ADCs over LVDS, runs two 1,024-point FFTs with two antennas interleaved in each, learns each bin's interference covariance from the residuals of decided symbols, factors it by Cholesky, combines one layer per bin (two in the upgrade image) in the whitened space and sends the combined symbols and SINRs to the decoder board over eight LVDS lanes. Snapshots of one layer or one raw antenna go to an SDR SDRAM. The shipping image (`LAYERS=1`) and the two-layer upgrade (`LAYERS=2`) come from the same source, pins and register map, and the configuration flash holds both.

All RTL is SystemVerilog in `rtl/`. The fixed-point model in `model/cambric/` is bit-exact with the RTL from ADC samples to output words, and a floating-point twin of the same structure gives the reference for the 0.5 dB bar.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable RTL, top level `cambric_top.sv`, shared types `cambric_pkg.sv` |
| `constraints/` | pin, I/O standard and clock constraints of both images |
| `model/cambric/` | fixed-point model, floating-point twin, scenarios, testbench stimulus writer |
| `tb/` | top-level testbench (Verilator), its link checker, case writers and assertions; unit benches in `tb/unit/` |
| `sim/` | simulation models of the ECP5 primitives and of the SDRAM, written here |
| `tests/model/` | model unit tests, the short scenario run and the run-summary tests (pytest) |
| `tests/flash/` | tests of the configuration flash build and check (pytest) |
| `tests/cases/` | top-level testbench cases, written by `tb/make_cases.py` and `tb/make_diag_cases.py`, small inputs of the run-summary tests, and two small place-and-route designs (`pnr_hold_demo`, `strobe_route`) |
| `tests/mutants.csv` | planted-fault table, drawn by `scripts/mutate.py` |
| `flow/` | synthesis, place-and-route, out-of-context and lint set-up, crossing list |
| `formal/` | proofs of the capture unit's alignment state machine (equivalence with its enumerated predecessor, recovery from an illegal state) and of the snapshot writer's equivalence with its predecessor |
| `scripts/` | runners and checks |
| `doc/` | specification, interface, clock and reset plan, pin plan, floorplan, timing budgets, review table |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures; `runs/README.md` lists them |

## Building and testing

The test command is `make test`. It runs the model unit tests with the short scenario run and the run-summary tests (`pytest tests/model`), the configuration flash tests (`pytest tests/flash`, which place, route and pack two small designs), the unit testbenches (`scripts/run_unit_tb.py`: factor engine, pass controller, register crossings, history buffer, snapshot writer and the combiner at one and two layers), then the eight main top-level cases (`scripts/run_tb.py --main`). The testbenches generate their stimulus and expected words from the model into `build/`. `scripts/run_tb.py` with no option runs every top-level case in `tests/cases/`.

| Target | What it does |
|---|---|
| `make test` | model, run-summary and flash tests, unit testbenches and the main top-level cases |
| `make lint` | Verilator lint of both images |
| `make synth`, `make pack` | `synth_ecp5` of both images, `nextpnr-ecp5 --pack-only` and the pin check |
| `make crossings-synth` | the crossing check on both synthesized netlists |
| `make pnr` | place and route of both images on seeds 1 to 4, no allow-fail option, with the regions of `flow/floorplan.py` and a time limit per seed (`flow/pnr.sh`) |
| `make release` | lint, tests and packing, then `flow/release.sh`: every seed, the run summary with hold and the release rule, the routed crossing check, the routed delays of the frame strobe's stages, the bitstreams and placement pictures of the committed seed (`RELEASE_SEED`, 1), each step run even when one before it failed |
| `make flash` | the factory and upgraded configuration flash files from the committed seeds, each checked by `scripts/check_flash.py` |
| `make rates` | the four 252-symbol cases and the rates measured from their logs (`scripts/measure_rates.py`) |
| `make scenarios` | the full-length model scenarios against the floating-point twin |
| `make ooc` | out-of-context timing of every per-bin engine and the capture unit |
| `make units` | LUTs, LUT RAM, flip-flops, EBR and multipliers of every unit of both images |
| `make mutants` | the planted faults of `tests/mutants.csv` |
| `make formal` | the capture unit's equivalence and recovery proofs and the snapshot writer's equivalence proof at one and two layers (SymbiYosys, k-induction), each also on a planted fault, which must fail |
| `make results` | every result above from committed files |

CI (`.ci/run`) installs what it uses, lints, runs `make test`, synthesizes and packs both images, checks their crossings, checks that every planted fault is caught and runs `make formal`. Full-size place and route runs outside CI. `build/` may be a link to a scratch folder; every stage there reruns when the content of its inputs changes.

The tools are the ones installed on the project's machines: Yosys with `read_slang`, nextpnr-ecp5, ecppack and ecpmulti, Verilator, Icarus Verilog, and SymbiYosys with Yices. Python needs numpy and pytest.

## Status

Release 1.0 is not marked: the shipping image meets the release rule, the upgrade image does not. The nineteenth release run on the present RTL (c38a8c4) met the shipping image on seeds 1, 2 and 4, and its committed upgrade seed routed with only the datapath missed at 117.41 MHz; the other upgrade seeds had not finished when it was read, and the four 252-symbol rate cases fail on this RTL (`runs/41-release-r19-partial`, known issue 27). The eighteenth run on 662e305 met the shipping image on seeds 1 and 4 and the upgrade on seed 2 only (`runs/38-release-r18`). The table below still gives the seventeenth run's figures where no later run replaces them. Each figure names the run that made it.

| Target | Figure | Run |
|---|---|---|
| Shipping image: every clock and hold met on the committed seed (1) and on one other of four | met: seeds 1, 2 and 3 met every clock with no hold violation (datapath 124.83, 137.76 and 137.85 MHz); seed 4 missed captures 2 and 3 (178.06 and 181.09 MHz) | `runs/32-release-r17`, cbd3ae0 |
| Upgrade image: the same | not met: seeds 2 and 4 routed and missed the datapath (85.40 and 90.92 MHz) and one capture clock each (173.01 and 169.84 MHz), with no hold violation; the committed seed 1 and seed 3 were ended by the flow's four-hour limit with 57,828 and 1,265 arcs unrouted. The best upgrade datapath remains 126.65 MHz on the RTL before the status register (`runs/27-release-r14`) | `runs/32-release-r17`, cbd3ae0 |
| Capture clocks, 184.32 MHz | shipping seeds 1 to 3: 213.54 to 311.82 MHz; missed on shipping seed 4 (178.06 and 181.09 MHz) and on one capture clock of each routed upgrade seed (169.84 and 173.01 MHz) | `runs/32-release-r17` |
| Routed crossings clean in both images | clean on every routed seed: 47 groups on each of the four shipping and two routed upgrade seeds, 282 passed; the upgrade's were checked for the first time; seeds 1 and 3 of the upgrade have no routed design | `runs/32-release-r17` |
| Frame strobe pin to its sampling flops | release RTL: datapath 2.97 to 6.41 ns, link 1.07 to 5.20 ns over the routed seeds of both images, not constrained. With the strobe input the pin drives only its I/O register, which the crossing check finds in both synthesized images; its stages met the datapath clock in the small routed test (worst path 3.12 to 3.27 ns on seeds 1 to 4, 3.14 ns again on seed 1 with the RTL of 9234626), and no full image has been routed (known issue 3) | `runs/32-release-r17`, `runs/36-strobe-handover`, `runs/37-strobe-link-reset` |
| Every top-level case bit-exact | on the release RTL 73 of the 74 cases pass, the miss being `link_reset_frame32_816_2l` (known issue 7); with the link reset of 0bde166 all 70 cases other than the rate cases pass; with the link reset and the strobe input together all 73 cases other than the rate cases pass, the three strobe cases among them | `runs/32-release-r17`, `runs/33-link-reset`, `runs/37-strobe-link-reset` |
| Stated rates at full length | 53,333.333 symbols/s, 768 or 816 words per symbol and layer, 1,310.72 or 1,392.64 Mb/s per layer, 368.64 Mb/s per lane, first word 26,307.509 ns after the symbol's end at `LATENCY` 2,400, constant to 1 ps; the four rate cases pass again on the release RTL | `runs/29-rates-full-length`, `runs/32-release-r17` |
| Latency at most three symbol periods from a symbol's last sample | met by the clamp: `LATENCY` is limited to 3,621 link cycles at 768 bins and 3,525 at 816, which puts the last word 11 ns inside the bound by the link section's arithmetic (assumed figures marked there); at the default 2,400 the last word leaves 2.29 and 2.35 symbol periods after the symbol's end | link section, `runs/29-rates-full-length`, `runs/31-verification-8428a00` |
| Latency constant across resets and relocks | met in every reset, reference-loss and relock case; depends on the strobe window in hardware (known issue 3) | `runs/32-release-r17` |
| Recovery within 1 ms of a clock's return | alignment 294 to 296 µs after an ADC clock returns, 27.3 µs after a reference loss with the assumed PLL lock time | top-level cases, datapath section |
| Fixed-point model within 0.5 dB of its twin | worst 0.38 dB (strong interferer, 816 bins) | `runs/02-scenarios`, 3ae4fee |
| Line coverage of the top-level cases, 90% | 97.0% of 3,043 line points on the release RTL; four units under 90% (known issue 13) | `runs/32-release-r17` |
| Gate-level smoke run and four-state run | both pass on the release RTL, 1,942 s | `runs/32-release-r17` |
| Out of context, 163 MHz for every per-bin engine | combiner 189.0 / 181.5 MHz at one / two layers, factor engine 189.3, covariance 193.9, FFT 174.2, symbol store 195.0; with the block RAM output registers combiner 188.6 at one layer, covariance 211.0, FFT 178.7, symbol store 194.8, estimator 237.7 at one layer | `runs/05-ooc`, `runs/06-engines-ooc`, `runs/39-block-ram-output-registers` |
| Configuration flash with both images and a shipping fallback | `make flash` builds and checks both files; shown on the fourteenth run's routed designs; not built from the release, whose committed upgrade seed has no configuration; the fallback itself only on a board (known issue 21) | `tests/flash`, `doc/pin_plan.rst` |
| CI from a clean checkout with an empty HOME | passed on a clean clone of e5791bc (the link reset merged) with an empty HOME in 636 s; not run since the strobe input was applied (9234626), which changes RTL, flow and tests | `.ci/run` |

`runs/README.md` lists every release attempt with what it decided.

## Resources by unit

From `make units` on commit 8180a8e: each image synthesized with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), cells added up under each unit's instances. LUTs count a CCU2C as two; LUT RAM is counted apart, in 16 × 4 blocks (TRELLIS_DPR16X4). The estimate is the requirements' parts list times the instance count. The specification's own budget is the same list, except where its arithmetic recounts a line (the combiner's multipliers, below). The totals are a little above the flat synthesis of `make synth`, which optimizes across unit boundaries.

| Unit | LUTs 1 / 2 layers | LUT RAM 1 / 2 layers | FF 1 / 2 layers | EBR 1 / 2 layers | MULT 1 / 2 layers | Estimate (LUTs, RAMs, mults), 1 / 2 layers |
|---|---|---|---|---|---|---|
| ADC lane capture, alignment, history buffer (x4) | 3,433 | 56 | 2,996 | 8 | 0 | 3,600, 8, 0 |
| Timing, frequency correction, prefix strip (x2) | 1,187 | 0 | 1,219 | 2 | 6 | 3,600, 4, 8 |
| 1,024-point FFT (x2) | 8,210 | 80 | 6,036 | 22 | 32 | 8,800, 28, 32 |
| Pilot estimator, symbol store, allocation table, pass controller | 1,768 / 2,816 | 0 | 2,059 / 2,924 | 35 / 52 | 0 | 4,700, 32, 8 |
| Covariance accumulator | 3,149 | 0 | 3,956 | 22 | 13 | 3,200, 24, 10 |
| Cholesky, regularization, factor store | 10,010 | 570 | 10,986 | 32 | 20 | 7,500, 18, 20 |
| Combiner (x1 / x2 layers) | 14,222 / 27,519 | 152 / 327 | 17,502 / 32,205 | 33 / 44 | 39 / 76 | 6,000, 8, 18 / 12,000, 16, 36 |
| Output link, SDRAM capture | 4,455 / 4,562 | 0 | 2,704 / 2,898 | 10 / 18 | 0 | 4,000, 8, 0 |
| Register bus, sync, clock and link monitors | 1,163 / 1,168 | 0 | 1,152 | 0 | 0 | 1,500, 0, 0 |
| Top-level glue | 823 | 0 | 554 / 618 | 0 | 0 | |
| Total | 48,420 / 62,877 | 858 / 1,033 | 49,164 / 64,990 | 164 / 200 | 110 / 147 | 42,900, 130, 96 / 48,900, 138, 114 |

Units well over their line, and why:

- **Combiner**, 14,222 LUTs, 33 EBR and 39 multipliers at one layer against about 6,000, 8 and 18. The multiplier count is set by the work per bin (whitening of `y` and each `h`, inner products, division) and the rule that a multiplier does at most two operations of one bin with at most two sources, which the specification recounts as 39 and 76. The LUTs are mostly the input scaling shifters of the whitening, the post-adders with their 19-bit corrections and the registers behind every product. Most operand memories and the longest delays are block RAM, which takes LUT RAM (about 6 LUT sites per DPR16X4) off the routing and accounts for the EBR above the estimate (`runs/42-ebr-queues`). The flip-flops are the pipeline of 95 or 128 cycles; at two layers the largest groups are the whitening's operand and product registers, the input register (1,380) and the residual's copies of `h` and `−h` held for three cycles (1,620).
- **Cholesky and factor store**, 10,010 LUTs and 32 EBR against 7,500 and 18: two factor lanes with a reciprocal square root table, interpolation and the normalizing shifters each (factor section), and the queues that carry values between steps, 570 DPR16X4 of LUT RAM and 14 EBR.
- **Pilot estimator and symbol store**, 35 and 52 EBR against 32: the estimate store takes 15 EBR per layer (datapath section), where the architecture review had counted 8.
- **Covariance accumulator**, 13 multipliers against 10: the outer product of a residual takes 32 real products per bin (four squared magnitudes and six complex products), and at 2.5 cycles per bin that is 12.8 multipliers.

## Known issues

Each item gives its cause and its record. Targets are the specification's, and none has been eased.

1. **Shipping closure depends on the seed.** The seventeenth run met on the committed seed and two others, but the committed seed has 0.16 ns of slack on a 125-tile route out of the combiner's whitening, and seed 4 missed captures 2 and 3 with those capture units spread over the device (`runs/32-release-r17`). The static placer gives the capture and history cells their sites last, because it legalises single cells in reverse name order; legalising them first improved the capture and datapath estimates of all four placements tried (`runs/34-legalisation-order`), and the flow now does it (`flow/legalise_order.py`), which no routed run has used yet.
2. **Upgrade image.** In the seventeenth run the two routed seeds missed the datapath (85.40 and 90.92 MHz) through single LUTs of the history buffers' level trigger placed 35 to 73 tiles from their registers, and one capture clock each (169.84 and 173.01 MHz); the committed seed did not finish routing within four hours (`runs/32-release-r17`). The front-end regions now hold only hard blocks, which helped the captures and cost the datapath against the fourteenth run (126.65 MHz, `runs/27-release-r14`); legalising the capture and history cells first is the next step (`runs/34-legalisation-order`).
3. **Frame strobe input, not yet routed in a full image.** On the release RTL a fabric flop in each of the datapath and link domains samples the strobe, with routed pin delays of 2.97 to 6.41 ns and 1.07 to 5.20 ns, so a build could put it inside a sampling edge's window (interface timing budgets, Frame strobe). The present RTL samples it once, by an `IFS1P3DX` in the IOLOGIC of its pin on the datapath clock, takes it beside the pin at the datapath edge on each reference edge and carries it to the datapath, link and four capture copies over four datapath flops, so every copy changes one reference period later, on a reference edge (`strobe_input`). The small routed test met on seeds 1 to 4 (worst datapath path 3.12 to 3.27 ns against 8.14 ns, `runs/36-strobe-handover`). No full image with it has been placed and routed, so the register's packing on every seed, the routed bounds (2.6 ns into the link, 1.9 ns from each capture copy, 6.5 ns for the reference toggle) and the legalisation of the five single-flop strobe regions are open (known issue 22). The toggle's 1.6 ns lower bound rests on an unmeasured insertion delay, and the gate-level and four-state runs have not been run with the strobe input.
4. **Block RAM clock to output.** Yosys maps no output register into the DP16KD, so an inferred read spends 4.26 ns of the 8.14 ns datapath cycle in the EBR. The symbol, estimate, factor and covariance stores, the FFT delay lines and the combiner's residual vectors now use `block_ram`, a DP16KD instance with `REGMODE` `OUTREG` (0.74 ns clock to output in nextpnr-ecp5), at unchanged latencies (`runs/39-block-ram-output-registers`), and so do the memories moved out of LUT RAM (known issue 28). The change has been simulated and timed out of context but not placed and routed on the full device. The history buffer reads (up to 8.18 ns with two LUT levels on upgrade seed 4 of the seventeenth run), the allocation table, the output slots, the snapshot FIFO and the read-only tables (reciprocal square root, twiddles, NCO, reciprocal) are still inferred.
5. **Latency maximum.** The clamp of 3,621 and 3,525 link cycles rests on assumed figures: the modelled one-cycle ODDRX2F latency, the phase check's 2.2 ns bound and at least 2 ns from the reference edge to the end of the marked ADC sample (link section, Latency floor). Every further link cycle of output latency comes off both maxima, and the 11 ns of margin cover no more.
6. **Latency floor.** The floor is a rule of the link: `link_tx` fails the slot check of a symbol whose latency is below ⌊3(F + 1)/4⌋ + 21 link cycles, whatever the written count shows, which is 1,894 with one layer and 1,919 with two at both bands (link section, Latency floor). The cycle of margin that covers the routed count path is shown by the arithmetic only, since no routed design has the rule yet. The stage latencies in `cambric_pkg` (`STORE_READ`, `OUTPUT_REGISTER`, `COUNT_STEP`) are not read by the units that make those delays, so a change of a stage must be carried to the package by hand.
7. **Link reset and the ODDRX2F start-up.** On the release RTL a link reset reaches the ODDRX2F serializers asynchronously and can cut a link cycle at the pins (`link_reset_frame32_816_2l` fails). The present RTL takes the reset on the link clock through `link_reset`, and the pin and serializer checks pass in every case, also in the three cases that cut the link clock on the strobe revision alone (`link_reset_frame32_816_2l`, `reset_ctrl_odd_768_1l`, `reset_ctrl_odd_816_2l`, `runs/37-strobe-link-reset`). The change has not been placed and routed, and its ODDRX2F start with the edge clock running and its stop with PLL_REF running on without input rest on the simulation models (clock and reset plan, Link reset).
8. **Register bus and snapshot limits.** A second access dropped in the control cycle where an access ends without error is not recorded; a dropped read can return the outstanding read's data with a good status; a snapshot trigger written within about 200 µs of an arm after an SDRAM reset is lost. The first two need a host beyond the QSPI limits or a stopped domain clock (interface document, Where requests meet).
9. **Units over their estimates.** The combiner (14,222 LUTs, 33 EBR and 39 multipliers at one layer against about 6,000, 8 and 18), the factor engine (10,010 LUTs and 32 EBR against 7,500 and 18), the pilot estimator and symbol store (35 and 52 EBR against 32) and the covariance accumulator (13 multipliers against 10), for the causes under "Resources by unit". The upgrade uses 147 of the 156 multipliers.
10. **Hold is checked by nextpnr's own analysis only.** nextpnr-ecp5 0.11.1 does not hold-check paths between PLL outputs and gives the global network no skew; on a design whose clock passes through fabric LUTs it reported the wrong path (`tests/cases/pnr_hold_demo`).
11. **PLL lock time.** The ECP5 PLL lock time could not be found in the material at hand. The PLL model locks in an assumed 20 µs; the 15 ms figure the interface timing budgets record would not fit the 1 ms recovery after a reference loss.
12. **Top-level limits of the reset and diagnostic cases.** An access cannot land in the first cycle after a domain reset from the pins, so only `tb_reg_xing` does that. The 2^23-word snapshot ring wrap never runs at the top level. The snapshot, counter, QSPI-fault and pivot-count cases run at 768 bins and one layer only, and lane sources are followed only in the `diag_lanes` cases. In `dp_reset` and `ctrl_reset` the reset cuts the factor-store writes of the pass before it, which the model treats as complete; every pass rewrites the factors, so those cases do not test that the store keeps its contents. `strobe_reset_768_1l` releases the link and datapath resets inside a 4 µs strobe and `strobe_width_768_1l` sends 10.2 ns strobes, but no case resets a capture unit inside a strobe, and the strobe cases run at 768 bins and one layer only.
13. **Coverage below 90% in four units.** `factor_rsqrt` (57.8%) and `factor_lane` (81.8%) count their elaboration-time table functions as unrun lines, `fft_bfly` (89.5%) misses its saturation branches and `reg_xing` (87.7%) misses accesses that only its unit bench reaches; the whole RTL is at 97.0% (`runs/32-release-r17`).
14. **Runs outside CI.** The gate-level smoke run, the four-state Icarus run (35 minutes together), coverage, the 252-symbol rate cases and full-size place and route run only on request.
15. **Primitive behaviour assumed.** The ODDRX2F latency, the CLKDIVF slip on ALIGNWD and the DELAYF step are modelled from their descriptions and have not been checked against silicon or data-sheet figures.
16. **Crossing check limits.** A row of `flow/crossings.csv` matches the destination only, logic in front of an asynchronous reset input is not judged, the frame strobe pin is judged only by its I/O register (packed into the pin's IOLOGIC on the datapath clock with no other load on the pin), PLL control inputs are not traced, the reference toggle's global-buffer insertion delay is not in nextpnr's figure, and the asynchronously set level that `link_reset` synchronizes comes from a flop on the same link clock, so no row lists it (crossing check).
17. **Link without strobes.** Without strobes the link timeline follows the spacing of the last two strobes, not `FRAME_LEN` (link section).
18. **Capture readers after a datapath reset.** The readers rejoin one frame late because they miss the first frame start.
19. **Combiner limits.** The whitened `y` saturates from `|u_i|` = 193 (45.7 dB on one antenna), and the SINR code is taken against the pilot energy, 1.8 to 3.0 dB above a data symbol's (combiner section, review rows CR-2 and CR-10).
20. **Capture state machine proofs.** The equivalence and recovery proofs of `make formal` cover the default parameters only (capture section).
21. **Configuration fallback.** The fallback to the shipping image can only be shown on a board: `make flash` builds both flash files and `scripts/check_flash.py` checks their layout, but no run here has loaded a damaged primary image into an ECP5. It relies on the ECP5 dual boot behaviour that the Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature" describes in its Introduction. Only that Introduction could be read here, so the jump command's position and bytes follow Project Trellis `ecpmulti --golden`, the jump page assumes a 64-Mbit part, and the balls of the dedicated configuration pins are not in the Trellis database and are unchecked (pin and bank plan, Configuration flash).
22. **Floorplan by name and connectivity.** The flow's synthesis flattens the design, so a LUT carries no instance (only `make units` keeps the hierarchy, with `read_slang --keep-hierarchy`); `flow/floorplan.py` assigns it by its placement group or the registers that feed it (floorplan document). Regions for the capture units, alone or carved out of the front-end region, made the static placer's final legalisation run without end, so the capture units are not constrained. Both images now have five single-flop regions for the strobe copies, one cell each, and `flow/legalise_order.py` gives the capture cells their sites before those copies, which must then find a slice with a free flip-flop or one on the datapath clock in their region; the strobe regions have only been placed in the small routed test, which has no capture logic and no renamed cells (floorplan document, Frame strobe regions).
23. **Time limit per seed.** `flow/pnr.sh` ends a seed after 3 hours (shipping) or 4 hours (upgrade) and reports it as not routed. The upgrade's committed seed reached that limit in the seventeenth and eighteenth runs, the second time with 26,799 arcs unrouted after 12,391 s of routing, while the seeds that finished routed in 8,135 to 10,411 s (`runs/38-release-r18`).
24. **Planted-fault run time.** `scripts/mutate.py` runs the unit benches and then the eight main cases for every testbench fault; CI stays near 15 minutes because the unit benches catch the present faults first.
25. **Far registers inside the capture and history units.** On upgrade seed 2 of the seventeenth run a capture unit's reset register was placed 110 tiles from the flip-flops whose resets it drives (`runs/32-release-r17`), which is not fixed. The level-trigger paths of two history buffers ran through one threshold register there; that is by design, since the buffers keep one copy of their settings for buffers 0 and 1 and one, stored inverted, for buffers 2 and 3 (`history_buffer`).
26. **Snapshot writer load decisions not placed and routed.** Shipping seeds 2 and 3 of the eighteenth release run (662e305) missed the datapath clock (121.83 and 106.91 MHz) on one path of 8.21 and 9.35 ns, where the writer's single queue load decision was placed between its state by the FIFO and its queue words by the inputs and fanned out to both. The queue words, the queue flags with the state and the raw packing now decide their loads from their own registers (snapshot section). `make formal` proves the writer equal to the previous one at its ports at one and two layers, but the change has not been placed and routed.
27. **Rate cases fail on the present RTL.** On c38a8c4 the four 252-symbol rate cases differ from the model from the second frame on, at both bands and layer counts, while every other top-level case passes (`runs/41-release-r19-partial`). The cause has not been found; the frame strobe input, the block RAM output registers and the split snapshot writer all came in since the rate cases last passed.
28. **LUT RAM moved to block RAM, not placed and routed.** Five queues of each factor lane, every whitening memory but row head 0, the combiner's pass record, the whitening's `v_0` delay and the pair stage's two `z` delays are now `block_ram`, read two cycles early through the output register at unchanged latencies (factor and combiner sections, specification, Block RAM reads). Flat synthesis goes from 1,356 to 822 DPR16X4 and 126 to 164 EBR in the shipping image and from 1,656 to 997 DPR16X4 and 155 to 200 EBR in the upgrade, which leaves 8 of the 208 EBR (`runs/42-ebr-queues`). No full image has been placed and routed with it, so its effect on the upgrade's routing time and datapath clock is not known. Out of context the two-layer combiner fell from 169.8 to 166.7 MHz on seed 1, its worst path now a product-term register to a multiplier input of the third whitening pipeline.
