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
| `doc/` | specification, interface, clock and reset plan, pin plan, timing budgets, review table |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures |

## Building and testing

The test command is `make test`. It runs the model unit tests and the short scenario run (`pytest tests/model`), the unit testbenches (`scripts/run_unit_tb.py`: factor engine, pass controller, register crossings, history buffer, snapshot writer and the combiner at one and two layers), then the eight main top-level cases (`scripts/run_tb.py --main`): short frames at both bands and layer counts, an ADC dropout with a slip, a frame-clock pattern error, a datapath reset and drifting ADC clocks. The testbenches generate their stimulus and expected words from the model into `build/`. `scripts/run_tb.py` with no option runs all 54 top-level cases, and `scripts/run_coverage.py` runs them with line coverage.

| Target | What it does |
|---|---|
| `make test` | model tests, unit testbenches and the main top-level cases |
| `make lint` | Verilator lint of both images |
| `make synth`, `make pack` | `synth_ecp5` of both images, `nextpnr-ecp5 --pack-only` and the pin check |
| `make crossings-synth` | the crossing check on both synthesized netlists |
| `make pnr` | place and route of both images on seeds 1 to 4, no allow-fail option |
| `make release` | lint, tests, packing, every seed, the run summary with hold, the crossing report and the bitstreams |
| `make scenarios` | the full-length model scenarios against the floating-point twin |
| `make ooc` | out-of-context timing of every per-bin engine and the capture unit |
| `make units` | LUTs, LUT RAM, flip-flops, EBR and multipliers of every unit of both images |
| `make mutants` | the planted faults of `tests/mutants.csv` |
| `make results` | every result above from committed files |

CI (`.ci/run`) installs what it uses, lints, runs `make test`, synthesizes and packs both images, checks their crossings and checks that every planted fault is caught. Full-size place and route runs outside CI. `build/` may be a link to a scratch folder; every stage there reruns when the content of its inputs changes.

The tools are the ones installed on the project's machines: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog. Python needs numpy and pytest.

## Status

The figures below come from the RTL of commit 3ae4fee, which the present RTL equals, and the runs recorded in `runs/`, each of which names its commit. Later commits change tests, assertions, records and documents. Commit d2f35c6 moved the front end's multiplier operands out of the multipliers' input registers (eight main cases pass, 207.2 MHz out of context) and was taken back out, because it has not been placed and routed and the gate-level and four-state runs were made without it.

### Met

- **Bit-exact top level.** All 54 top-level cases were run on 3ae4fee (`scripts/run_coverage.py`, `runs/08-coverage`) and 53 pass word for word against the model, with every word time checked against `LATENCY`: short frames at both bands and layer counts, the latency floor, middle, maximum, below-floor and drop cases, 32- and 252-symbol frames, ADC clock dropouts with and without a slip, an ADC clock loss at symbol 30 of a 32-symbol frame, a 10 ppm ADC, frame-clock pattern errors, phase wander, reference loss and relock with every setting away from its default, a table swap and terminal handover, strobes that stop, each domain's reset alone in mid-traffic after an odd number of accesses, history triggers on every ADC, both snapshot sources through the SDRAM model, lane sources in both images, status counters and QSPI faults. `reset_dp_pass_768_1l` fails (known issues).
- **Recovery.** Alignment after an ADC clock loss finishes 294 to 296 µs after the clock returns, at 32- and at 252-symbol frames, and 27.3 µs after a reference loss with the PLL model's assumed lock time. Valid outputs then resume at the first frame whose pilots were captured after alignment (datapath section).
- **0.5 dB bar.** The fixed-point model is within 0.5 dB of its floating-point twin on every scenario at both bands over the full length (worst: strong interferer, 0.38 dB at 816 bins; `runs/02-scenarios`, commit 3ae4fee).
- **Out of context** (163 MHz target, 33% above 122.88): combiner 189.0 / 187.9 MHz at one layer and 181.5 / 174.2 MHz at two (seeds 1 / 2, `runs/06-engines-ooc`), factor engine 189.3 / 184.3, covariance accumulator 193.9 / 193.9, FFT 174.2, symbol store 195.0 (heap placer), capture 275.5 MHz against 245 (`runs/05-ooc`). The other units meet their targets in `runs/05-ooc`.
- **Line coverage** of the top-level cases: 96.8% of the RTL (`runs/08-coverage`).
- **Gate level and four states.** The gate-level smoke run on the synthesized shipping netlist and the four-state Icarus run after reset both pass on 3ae4fee (`scripts/run_tb.py --no-cases --gate --icarus`, 2,184 s, `runs/10-gate-fourstate`).
- **Hold.** `scripts/pnr_summary.py` reads nextpnr's post-route hold report, fails on any violation and fails when the analysis is not shown. It fails on a real run with a hold violation (`tests/cases/pnr_hold_demo`). No release seed has shown a hold violation.
- **Crossings.** Every crossing is listed in `flow/crossings.csv`. The crossing check passes on both synthesized images in CI, on the four routed shipping seeds of `runs/07-release-r1` (188 groups within their bounds) and on seed 1 of `runs/09-release-r2`.
- **CI** (`.ci/run`) passed on a clean clone of commit fdfe05c with an empty HOME in 714 s: lint of both images, the model tests, seven unit benches, the eight main top-level cases, synthesis and packing of both images, the pin check, the crossing check on both images, and all five planted faults caught.
- Every port has its pin and I/O standard, checked against the Trellis database by `scripts/check_pins.py`, and both images synthesize and pack.

### Open

- **Datapath clock on one shipping seed.** In the second release run (commit 3ae4fee, `runs/09-release-r2`) the shipping image meets every clock, hold too, on seed 1, the seed the release packs (datapath 124.02 MHz, capture 190.26 MHz worst, no hold violation, crossing report clean), and its bitstream packs. Seeds 2 and 4 miss on the datapath (102.25 and 106.79 MHz) and seed 3 was still routing when the runs were stopped, so the second seed that the release asks for is not there yet.
- **Upgrade image not routed.** Both release runs placed it (82% of the logic cells, 147 of 156 multipliers) but it did not finish routing in the time the shipping image takes, and the placer estimates its datapath at 45 to 53 MHz.
- **A crossing over its bound on seed 2.** In the second release run the reference-clock toggle into the reference PLL's domain took 7.55 ns against its 7.50 ns bound on seed 2 (seed 1 is within every bound).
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

1. **Datapath clock met on one shipping seed only.** The second release run (`runs/09-release-r2`, commit 3ae4fee) meets 122.88 MHz on seed 1 (124.02 MHz) and misses on seeds 2 and 4 (102.25 and 106.79 MHz), and seed 3 was still routing when the runs were stopped. The finished seeds are held by the front end's operand select and pre-add in front of the multiplier's 2.63 ns input-register setup, which commit d2f35c6 removed (front end 207.2 MHz out of context, eight main cases passing); it was taken back out because it has not been placed and routed, and is the first change for the next release run. This is the third structure of the combiner and its full-device fixes; the first two structures reached 100.13 MHz at best (`runs/03-release-ship`).
2. **Upgrade image not routed.** In both release runs the upgrade placed at 82% of the logic cells (69,239 TRELLIS_COMB) and 147 of 156 multipliers, with the placer estimating its datapath at 45 to 53 MHz, and did not finish routing within 70 to 75 minutes (more than 150,000 arcs left) while the shipping image routed in 36 to 60. Two seeds of the second run stayed 35 minutes in strict legalisation. The estimate names no path, so the cause is not traced. The next steps are a placement-only run (`--no-route`) for the post-placement critical path, nextpnr's `router2`, and fewer flip-flops in the two-layer combiner (32,216).
3. **Capture clocks.** All four capture clocks meet 184.32 MHz on the three finished seeds of the second release run, 1, 2 and 4 (worst 190.26 MHz, seed 1), after the capture's compares, local reset and FIFO write side were retimed (`runs/05-ooc`, `runs/07-release-r1`). They have not been seen on every seed.
4. **Units over their estimates.** The combiner (14,316 LUTs and 39 multipliers per layer against about 6,000 and 18), the factor engine (10,295 LUTs against 7,500), the pilot estimator and symbol store (35 and 52 EBR against 32) and the covariance accumulator (13 multipliers against 10). The causes are under "Resources by unit". The upgrade uses 147 of the 156 MULT18X18D.
5. **Hold is checked by nextpnr's own analysis only.** nextpnr-ecp5 0.11.1 checks hold within one clock and between clocks that it finds to share one driver through logic, so paths between PLL outputs are not hold-checked. It treats the global clock network as having no skew and gives no slack for a clock without a violation. On the test design of `tests/cases/pnr_hold_demo`, whose clock passes through six fabric LUTs, it leaves out the clock routing ahead of the LUTs and applies their delay with the opposite sign, so it reported the safe late-to-early path (−4.36 ns) and not the early-to-late one. nextpnr finds no such related clock pair in either image.
6. **PLL lock time.** The ECP5 PLL lock time could not be found in the material at hand. The PLL model locks in an assumed 20 µs; the 15 ms figure that the interface timing budgets record would not fit the 1 ms recovery after a reference loss, and the arithmetic stays there.
7. **Frame strobe window.** The strobe's pin-to-flop delays are not constrained by the flow, and the testbench's strobe timing lies in the window where a relock can move every output by one link cycle (interface timing budgets, Frame strobe).
8. **Failing test: `reset_dp_pass_768_1l`.** A datapath reset in the middle of a data pass. Since the combiner latency changed (61 to 95 cycles) the pairs reached at the reset edge are 169, 167 and 137 (output, covariance, factor), and with the model cut there the outputs after the recovery differ in two words of pairs 167 and 168 (bin 334 from the second recovered frame, bin 336 once). Moving the reset by one to four cycles moves the counts but not the mismatch. The retained-RAM assertion holds throughout, so no RAM is written after the reset edge; the cause, in the design or in the model's cut at whole pairs, is not traced.
9. **Top-level limits of the reset and diagnostic cases.** An access cannot land in the first cycle after a domain reset from the pins (the release is itself a host write), so only `tb_reg_xing` does that, and its link and SDRAM ports are stand-in register files. The 0.18 s snapshot depth is shown by the arithmetic and by `tb_snapshot_writer`; the 2^23-word ring wrap of `snapshot` and `sdram_ctrl` never runs at the top level. The reset and history cases run at 768 bins and one layer only. The data lanes are not checked during the lane-source windows.
10. **Coverage below 90% in four units.** `factor_rsqrt` (57.8%) and `factor_lane` (81.8%) count their elaboration-time table functions as unrun lines, `fft_bfly` (89.5%) misses its saturation branches, and `reg_xing` (87.7%) misses the accesses that only its unit bench reaches (`runs/08-coverage`).
11. **Runs outside CI.** The gate-level smoke run and the four-state Icarus run take 36 minutes together and run only on request (`scripts/run_tb.py --no-cases --gate --icarus`). Icarus 13 cannot parse the covariance and factor RTL, so the four-state run takes the whole design as Yosys elaborates it; the new combiner elaborates in Icarus on its own (review row CR-3).
12. **Primitive behaviour assumed.** The ODDRX2F latency, the CLKDIVF slip on ALIGNWD and the DELAYF step are modelled from their descriptions and have not been checked against silicon or data-sheet figures.
13. **Latency floor.** The floor is ⌊(3F + 1)/4⌋ + 21 link cycles with F the datapath cycles from a symbol's end to its first output strobe: 1,894 at one layer and 1,918 at two. In simulation the written count changes 2.71 ns before the link edge that takes it, so in hardware the one-layer floor may be one cycle higher.
14. **Crossing check limits.** A row of `flow/crossings.csv` matches the destination only, so a new crossing into a file that already has a row for the same clocks and kind passes. Logic in front of an asynchronous reset input is not judged (`reset_ctrl` combines the reset causes in one or two LUTs before each `reset_sync`), a `logic` row is taken on its word, a synchronizer is recognised by its file or its shape, and pin-to-domain crossings (`frame_strobe`) and PLL control inputs are not traced. The routed delays of the snapshot rows are checked only on the release routes.
15. **Link without strobes.** Without strobes the link timeline follows the spacing of the last two strobes, not `FRAME_LEN` (link section).
16. **Capture readers after a datapath reset.** The readers rejoin one frame late because they miss the first frame start; letting them start from their waiting state would save a frame of recovery.
17. **Combiner limits.** The whitened `y` saturates from `|u_i|` = 193 (45.7 dB on one antenna), above which 256-QAM corners are decided wrongly, and the SINR code is taken against the pilot energy, 1.8 to 3.0 dB above a data symbol's (combiner section, review rows CR-2 and CR-10). The combiner bench uses fixed seeds, and a whitened format one bit wider is not caught by the 48 dB limit test.
18. **History readback path.** In the first release run the history buffer's EBR output (4.26 ns clock to output) through the readback multiplexer held the datapath clock on seed 4 (113.57 MHz). Registering the EBR output changes the read latency of the history port and its unit bench; not done.
19. **Block RAM clock to output.** The FFT, factor engine, covariance accumulator and combiner are each limited out of context by an inferred DP16KD's 4.26 ns clock-to-output, since the inferred block RAMs do not use their output register.
20. **Planted-fault run time.** `scripts/mutate.py` runs the unit benches and then the eight main cases for every testbench fault; CI stays near 13 minutes because the unit benches catch the present faults first.
