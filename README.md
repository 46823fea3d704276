# cambric-irc receive combiner

The receive-combining FPGA of a four-antenna point-to-multipoint microwave base station, on an LFE5U-85F (grade 8, CABGA756). It captures four dual 12-bit ADCs over LVDS, runs two 1,024-point FFTs with two antennas interleaved in each, learns each bin's interference covariance from the residuals of decided symbols, factors it by Cholesky, combines one layer per bin (two in the upgrade image) in the whitened space and sends the combined symbols and SINRs to the decoder board over eight LVDS lanes. Snapshots of one layer or one raw antenna go to an SDR SDRAM. The shipping image (`LAYERS=1`) and the two-layer upgrade (`LAYERS=2`) come from the same source, pins and register map.

All RTL is SystemVerilog in `rtl/`. The fixed-point model in `model/cambric/` is bit-exact with the RTL from ADC samples to output words, and a floating-point twin of the same structure gives the reference for the 0.5 dB bar.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable RTL, top level `cambric_top.sv`, shared types `cambric_pkg.sv` |
| `constraints/` | pin, I/O standard and clock constraints of both images |
| `model/cambric/` | fixed-point model, floating-point twin, scenarios, testbench stimulus writer |
| `tb/` | top-level testbench (Verilator), its link checker, case writers and assertions; unit benches in `tb/unit/` |
| `sim/` | simulation models of the ECP5 primitives and of the SDRAM, written here |
| `tests/model/` | model unit tests and the short scenario run (pytest) |
| `tests/cases/` | top-level testbench cases, written by `tb/make_cases.py` and `tb/make_diag_cases.py`, and small inputs of the run-summary tests |
| `tests/mutants.csv` | planted-fault table, drawn by `scripts/mutate.py` |
| `flow/` | synthesis, place-and-route, out-of-context and lint set-up, crossing list |
| `scripts/` | runners and checks |
| `doc/` | specification, interface, clock and reset plan, pin plan, floorplan, timing budgets, review table |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Building and testing

The test command is `make test`. It runs the model unit tests and the short scenario run (`pytest tests/model`), the unit testbenches (`scripts/run_unit_tb.py`: factor engine, pass controller, register crossings, history buffer, snapshot writer and the combiner at one and two layers), then the eight main top-level cases (`scripts/run_tb.py --main`): short frames at both bands and layer counts, an ADC dropout with a slip, a frame-clock pattern error, a datapath reset and drifting ADC clocks. The testbenches generate their stimulus and expected words from the model into `build/`. `scripts/run_tb.py` with no option runs all 54 top-level cases, and `scripts/run_coverage.py` runs them with line coverage.

| Target | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the main top-level cases |
| `make lint` | Verilator lint of both images |
| `make synth`, `make pack` | `synth_ecp5` of both images, `nextpnr-ecp5 --pack-only` and the pin check |
| `make crossings-synth` | the crossing check on both synthesized netlists |
| `make pnr` | place and route of both images on seeds 1 to 4, no allow-fail option, the upgrade with the regions of `flow/floorplan_upgrade.py` |
| `make release` | lint, tests, packing, every seed, the run summary with hold and the release rule, the crossing report and the bitstreams of the committed seed (`RELEASE_SEED`) |
| `make scenarios` | the full-length model scenarios against the floating-point twin |
| `make ooc` | out-of-context timing of every per-bin engine and the capture unit |
| `make units` | LUTs, LUT RAM, flip-flops, EBR and multipliers of every unit of both images |
| `make mutants` | the planted faults of `tests/mutants.csv` |
| `make results` | every result above from committed files |

CI (`.ci/run`) installs what it uses, lints, runs `make test`, synthesizes and packs both images, checks their crossings and checks that every planted fault is caught. Full-size place and route runs outside CI. `build/` may be a link to a scratch folder; every stage there reruns when the content of its inputs changes.

The tools are the ones installed on the project's machines: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog. Python needs numpy and pytest.

## Status

The figures below come from the runs recorded in `runs/`, each of which names its commit. The present RTL is that of commit f236e8e; later commits change records and documents only.

### Met

- **Bit-exact top level.** All 54 top-level cases pass word for word against the model on f236e8e (`scripts/run_tb.py`, 2,070 s), with every word time checked against `LATENCY`: short frames at both bands and layer counts, the latency floor, middle, maximum, below-floor and drop cases, 32- and 252-symbol frames, ADC clock dropouts with and without a slip, an ADC clock loss at symbol 30 of a 32-symbol frame, a 10 ppm ADC, frame-clock pattern errors, phase wander, reference loss and relock with every setting away from its default, a table swap and terminal handover, strobes that stop, each domain's reset alone in mid-traffic after an odd number of accesses, a datapath reset in the middle of a pass with the retained stores checked afterwards, history triggers on every ADC, both snapshot sources through the SDRAM model, lane sources in both images, status counters and QSPI faults.
- **Recovery.** Alignment after an ADC clock loss finishes 294 to 296 µs after the clock returns, at 32- and at 252-symbol frames, and 27.3 µs after a reference loss with the PLL model's assumed lock time. Valid outputs then resume at the first frame whose pilots were captured after alignment (datapath section).
- **0.5 dB bar.** The fixed-point model is within 0.5 dB of its floating-point twin on every scenario at both bands over the full length (worst: strong interferer, 0.38 dB at 816 bins; `runs/02-scenarios`, commit 3ae4fee; the model's signal path has not changed since).
- **Out of context** (163 MHz target, 33% above 122.88): combiner 189.0 / 187.9 MHz at one layer and 181.5 / 174.2 MHz at two (seeds 1 / 2, `runs/06-engines-ooc`), factor engine 189.3 / 184.3, covariance accumulator 193.9 / 193.9, FFT 174.2, symbol store 195.0 (heap placer), capture 275.5 MHz against 245 (`runs/05-ooc`). The front end with its multiplier operands from fabric flops reached 207.2 MHz (commit d2f35c6, whose front end the present one equals). The other units meet their targets in `runs/05-ooc`.
- **Line coverage** of the top-level cases: 96.8% of the RTL on commit 20983ff (`runs/15-coverage-r5`), not measured again on the later commits.
- **Gate level and four states.** The gate-level smoke run on the synthesized shipping netlist and the four-state Icarus run after reset both pass on f236e8e (`runs/16-gate-fourstate-f236e8e`).
- **Hold.** `scripts/pnr_summary.py` reads nextpnr's post-route hold report, fails on any violation and fails when the analysis is not shown. It fails on a real run with a hold violation (`tests/cases/pnr_hold_demo`). No release seed has shown a hold violation.
- **Crossings.** Every crossing is listed in `flow/crossings.csv`. The crossing check passes on both synthesized images in CI, on seed 4 of `runs/11-release-r3` and on seed 1 of `runs/13-release-r5` (47 groups each). On seed 1 of `runs/11-release-r3` the reference toggle was 0.14 ns over its 7.5 ns bound, the case that the DCCA buffer of commit 20983ff removed.
- **Shipping image, two seeds of one commit.** On commit d7a8b5a the shipping image meets every clock with no hold violation on seed 1, the seed the release packs (datapath 125.28 MHz, captures at least 196.62 MHz), and on seed 4 (130.68 MHz, captures at least 212.27 MHz, crossing report clean), and seed 1's bitstream packs (`runs/11-release-r3`). On commit 20983ff it meets every clock on seed 1 (129.35 MHz) with the crossing report clean and the bitstream packing (`runs/13-release-r5`). These are not the present RTL (see below).
- **CI** (`.ci/run`) passed on a clean clone of commit 5fe7864, whose RTL is the present RTL, with an empty HOME in 546 s: lint of both images, the model tests, seven unit benches, the eight main top-level cases, synthesis and packing of both images, the pin check, the crossing check on both images, and all five planted faults caught.
- Every port has its pin and I/O standard, checked against the Trellis database by `scripts/check_pins.py`, and both images synthesize and pack.

### Open

- **Shipping image of the present RTL.** The eighth release run (commit f236e8e, `runs/18-release-r8`) finished seeds 1, 2 and 4 at 116.70, 109.30 and 121.91 MHz; seed 3 stopped making routing progress and was stopped. Seed 1 of d7a8b5a's crossing report has the reference toggle 0.14 ns over its bound, which the DCCA buffer of 20983ff removed (known issue 1).
- **Upgrade image not routed.** It places at 82% of the logic cells and 94% of the multipliers, and neither router finishes: the congestion does not resolve (known issue 2).
- **Capture clocks not met on every seed** (known issue 3).
- The items below are open as well.

## Resources by unit

From `make units` on commit 3ae4fee: each image synthesized with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), cells added up under each unit's instances. LUTs count a CCU2C as two; LUT RAM is counted apart, in 16 × 4 blocks (TRELLIS_DPR16X4). The estimate is the requirements' parts list times the instance count. The specification's own budget is the same list, except where its arithmetic recounts a line (the combiner's multipliers, below). The totals are a little above the flat synthesis of `make synth`, which optimizes across unit boundaries.

| Unit | LUTs 1 / 2 layers | LUT RAM | FF 1 / 2 layers | EBR 1 / 2 layers | MULT 1 / 2 layers | Estimate (LUTs, RAMs, mults), 1 / 2 layers |
|---|---|---|---|---|---|---|
| ADC lane capture, alignment, history buffer (x4) | 3,626 | 56 | 2,580 | 8 | 0 | 3,600, 8, 0 |
| Timing, frequency correction, prefix strip (x2) | 1,050 | 0 | 1,111 | 2 | 6 | 3,600, 4, 8 |
| 1,024-point FFT (x2) | 8,196 | 80 | 6,448 | 22 | 32 | 8,800, 28, 32 |
| Pilot estimator, symbol store, allocation table, pass controller | 1,842 / 2,888 | 0 | 2,568 / 3,689 | 35 / 52 | 0 | 4,700, 32, 8 |
| Covariance accumulator | 3,152 / 3,175 | 0 | 4,154 | 22 | 13 | 3,200, 24, 10 |
| Cholesky, regularization, factor store | 10,295 | 750 | 10,996 | 18 | 20 | 7,500, 18, 20 |
| Combiner (x1 / x2 layers) | 14,316 / 27,771 | 506 / 806 | 17,259 / 32,216 | 9 / 13 | 39 / 76 | 6,000, 8, 18 / 12,000, 16, 36 |
| Output link, SDRAM capture | 4,461 / 4,626 | 0 | 2,305 / 2,370 | 10 / 18 | 0 | 4,000, 8, 0 |
| Register bus, sync, clock and link monitors | 1,126 / 1,131 | 0 | 1,142 | 0 | 0 | 1,500, 0, 0 |
| Top-level glue | 701 | 0 | 509 / 573 | 0 | 0 | |
| Total | 48,765 / 63,459 | 1,392 / 1,692 | 49,072 / 65,279 | 126 / 155 | 110 / 147 | 42,900, 130, 96 / 48,900, 138, 114 |

Units well over their line, and why:

- **Combiner**, 14,316 LUTs and 39 multipliers per layer against about 6,000 and 18. The multiplier count is set by the work per bin (whitening of `y` and each `h`, inner products, division) and the rule that a multiplier does at most two operations of one bin with at most two sources, which the specification recounts as 39 and 76. The LUTs are mostly the banked LUT-RAM operand memories (about 6 LUT sites per DPR16X4), the post-adders with their 19-bit corrections and the registers behind every product. The flip-flops are the pipeline of 95 or 128 cycles.
- **Cholesky and factor store**, 10,295 LUTs against 7,500: two factor lanes with a reciprocal square root table, interpolation and the normalizing shifters each (factor section), and 750 LUT-RAM queues that carry values between steps.
- **Pilot estimator and symbol store**, 35 and 52 EBR against 32: the estimate store takes 15 EBR per layer (datapath section), where the architecture review had counted 8.
- **Covariance accumulator**, 13 multipliers against 10: the outer product of a residual takes 32 real products per bin (four squared magnitudes and six complex products), and at 2.5 cycles per bin that is 12.8 multipliers.

## Known issues

Each item gives its reason. Targets are the specification's; none has been eased.

1. **Datapath clock of the present RTL.** The shipping image has met every clock and hold on two seeds of commit d7a8b5a (seeds 1 and 4, 125.28 and 130.68 MHz, `runs/11-release-r3`) and on seed 1 of commit 20983ff (129.35 MHz, `runs/13-release-r5`), but not on a finished seed of the present RTL (commit f236e8e: 116.70, 109.30 and 121.91 MHz on seeds 1, 2 and 4, seed 3 unfinished, `runs/18-release-r8`). The per-bin engines are not the limit. Seed by seed, the eight release runs have been held by control paths between units that the placer puts far apart, with 6 to 8 ns of routing and one to eight LUT levels: the front end's operand select, the history readback, the snapshot writer's start and stop logic, the pivot count, the timeline's counter loop, one FFT_SCALE register feeding both FFTs, the history arm, the pass start decisions, the timeline restart and the capture reader's fill compare. Each was changed in turn (`runs/07-release-r1` to `runs/18-release-r8`), and each run found the next; synthesis also merges equal registers of different units into one, which two of these paths showed. Not yet changed: the timeline restart from the strobe start-delay counter, the snapshot writer's overflow and stop decisions, and the capture reader's fill compare. This is the third structure of the combiner with its full-device fixes; the first two structures reached 100.13 MHz at best (`runs/03-release-ship`).
2. **Upgrade image not routed.** It places at 82% of the logic cells (69,239 TRELLIS_COMB) and 94% of the multipliers (147 of 156) with a placer estimate of 50 to 59 MHz, and no run has finished routing it. The cause is routing demand: with `router1` 150,000 to 200,000 arcs were left after 70 to 75 minutes (`runs/07-release-r1`, `runs/09-release-r2`); with `router2` the overused wires fell from 113,122 to about 46,000 in six iterations and then rose again, after both the static and the heap placer (`runs/11-release-r3`); on commit 20983ff the static placer stayed 112 minutes in strict legalisation before the run was stopped (`runs/13-release-r5`). A placement-only run has no critical path, so `scripts/long_nets.py` measured the placement instead: 1,353 nets span 60 tiles or more (900 in a shipping placement that met timing), mostly between fabric flops and multipliers of an FFT, the whitening engine and the factor lanes, because the device's 156 multipliers sit in three rows and every unit's multipliers spread over most of the width. Seeds and routers do not resolve this; the image needs less routing demand, first fewer multipliers and less logic in the two-layer combiner (76 multipliers, 27,771 LUTs and 32,216 flip-flops against an estimate of 36, about 12,000 and no flip-flop figure).
3. **Capture clocks not met on every seed.** All four capture clocks met 184.32 MHz on 21 of the 23 finished shipping seeds of the third to eighth release runs; capture 2 on seed 2 of the third run (166.67 MHz) and capture 3 on seed 2 of the fifth (181.98 MHz) missed. Both are held by the eye-scan state machine of `adc_capture`: from a state or word-compare register through six LUT levels of state decode to a scan register, with 4.0 to 4.5 ns of routing between LUTs a few tiles apart (`runs/11-release-r3`, `runs/13-release-r5`). The state machine is already one-hot; a shallower decode (registered per-state flags) is the next step and is not done.
4. **Units over their estimates.** The combiner (14,316 LUTs and 39 multipliers per layer against about 6,000 and 18), the factor engine (10,295 LUTs against 7,500), the pilot estimator and symbol store (35 and 52 EBR against 32) and the covariance accumulator (13 multipliers against 10). The causes are under "Resources by unit". The upgrade uses 147 of the 156 MULT18X18D.
5. **Hold is checked by nextpnr's own analysis only.** nextpnr-ecp5 0.11.1 checks hold within one clock and between clocks that it finds to share one driver through logic, so paths between PLL outputs are not hold-checked. It treats the global clock network as having no skew and gives no slack for a clock without a violation. On the test design of `tests/cases/pnr_hold_demo`, whose clock passes through six fabric LUTs, it leaves out the clock routing ahead of the LUTs and applies their delay with the opposite sign, so it reported the safe late-to-early path (−4.36 ns) and not the early-to-late one. nextpnr finds no such related clock pair in either image.
6. **PLL lock time.** The ECP5 PLL lock time could not be found in the material at hand. The PLL model locks in an assumed 20 µs; the 15 ms figure that the interface timing budgets record would not fit the 1 ms recovery after a reference loss, and the arithmetic stays there.
7. **Frame strobe window.** The strobe's pin-to-flop delays are not constrained by the flow, and the testbench's strobe timing lies in the window where a relock can move every output by one link cycle (interface timing budgets, Frame strobe).
8. **Top-level limits of the reset and diagnostic cases.** An access cannot land in the first cycle after a domain reset from the pins (the release is itself a host write), so only `tb_reg_xing` does that, and its link and SDRAM ports are stand-in register files. The 0.18 s snapshot depth is shown by the arithmetic and by `tb_snapshot_writer`; the 2^23-word ring wrap of `snapshot` and `sdram_ctrl` never runs at the top level. The reset and history cases run at 768 bins and one layer only. The data lanes are not checked during the lane-source windows.
9. **Coverage below 90% in four units.** `factor_rsqrt` (57.8%) and `factor_lane` (81.8%) count their elaboration-time table functions as unrun lines, `fft_bfly` (89.5%) misses its saturation branches, and `reg_xing` (87.7%) misses the accesses that only its unit bench reaches (`runs/15-coverage-r5`, the same four as in `runs/08-coverage`).
10. **Runs outside CI.** The gate-level smoke run and the four-state Icarus run take 23 to 36 minutes together and run only on request (`scripts/run_tb.py --no-cases --gate --icarus`). Icarus 13 cannot parse the covariance and factor RTL, so the four-state run takes the whole design as Yosys elaborates it; the new combiner elaborates in Icarus on its own (review row CR-3).
11. **Primitive behaviour assumed.** The ODDRX2F latency, the CLKDIVF slip on ALIGNWD and the DELAYF step are modelled from their descriptions and have not been checked against silicon or data-sheet figures.
12. **Latency floor.** The floor is ⌊(3F + 1)/4⌋ + 21 link cycles with F the datapath cycles from a symbol's end to its first output strobe: 1,894 at one layer and 1,918 at two. In simulation the written count changes 2.71 ns before the link edge that takes it, so in hardware the one-layer floor may be one cycle higher.
13. **Crossing check limits.** A row of `flow/crossings.csv` matches the destination only, so a new crossing into a file that already has a row for the same clocks and kind passes. Logic in front of an asynchronous reset input is not judged (`reset_ctrl` combines the reset causes in one or two LUTs before each `reset_sync`), a `logic` row is taken on its word, a synchronizer is recognised by its file or its shape, and pin-to-domain crossings (`frame_strobe`) and PLL control inputs are not traced. The reference toggle's clock comes through a DCCA global buffer, and nextpnr gives the global network no insertion delay, so its reported arrival (0.94 ns on seed 1 of `runs/13-release-r5`) leaves the insertion out; the 7.5 ns bound leaves room for it, but the insertion itself is not measured. The routed delays of the snapshot rows are checked only on the release routes.
14. **Link without strobes.** Without strobes the link timeline follows the spacing of the last two strobes, not `FRAME_LEN` (link section).
15. **Capture readers after a datapath reset.** The readers rejoin one frame late because they miss the first frame start; letting them start from their waiting state would save a frame of recovery.
16. **Combiner limits.** The whitened `y` saturates from `|u_i|` = 193 (45.7 dB on one antenna), above which 256-QAM corners are decided wrongly, and the SINR code is taken against the pilot energy, 1.8 to 3.0 dB above a data symbol's (combiner section, review rows CR-2 and CR-10). The combiner bench uses fixed seeds, and a whitened format one bit wider is not caught by the 48 dB limit test.
17. **Block RAM clock to output.** The FFT, factor engine, covariance accumulator and combiner are each limited out of context by an inferred DP16KD's 4.26 ns clock-to-output, since the inferred block RAMs do not use their output register.
18. **Planted-fault run time.** `scripts/mutate.py` runs the unit benches and then the eight main cases for every testbench fault; CI stays near 13 minutes because the unit benches catch the present faults first.
