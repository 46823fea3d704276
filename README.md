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
| `tests/cases/` | top-level testbench cases, written by `tb/make_cases.py`, `tb/make_diag_cases.py` and `tb/make_band_cases.py`, small inputs of the run-summary tests, and two small place-and-route designs (`pnr_hold_demo`, `strobe_route`) |
| `tests/mutants.csv` | planted-fault table, drawn by `scripts/mutate.py` |
| `flow/` | synthesis, place-and-route, out-of-context and lint set-up, crossing list |
| `formal/` | proofs of the capture unit's alignment state machine (equivalence with its enumerated predecessor, recovery from an illegal state) and of the snapshot writer's equivalence with its predecessor |
| `scripts/` | runners and checks |
| `doc/` | specification, interface, clock and reset plan, pin plan, floorplan, timing budgets, review table |
| `runs/` | records of the runs that decided something, with report excerpts and placement pictures; `runs/README.md` lists them |

## Building and testing

The test command is `make test`. It runs the model unit tests with the short scenario run and the run-summary tests (`pytest tests/model`), the configuration flash tests (`pytest tests/flash`, which place, route and pack two small designs), the unit testbenches (`scripts/run_unit_tb.py`: factor engine, pass controller, register crossings, history buffer, snapshot writer, FFT and the combiner at one and two layers, then the reset-skew runs of `scripts/run_reset_skew.py` on gate netlists), then the eight main top-level cases (`scripts/run_tb.py --main`). The testbenches generate their stimulus and expected words from the model into `build/`. `scripts/run_tb.py` with no option runs every top-level case in `tests/cases/`.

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
| `make scenarios` | the full-length model scenarios against the floating-point twin, and the band change scenario (`model/cambric/band_scenario.py`) |
| `make ooc` | out-of-context timing of every per-bin engine and the capture unit |
| `make units` | LUTs, LUT RAM, flip-flops, EBR and multipliers of every unit of both images |
| `make mutants` | the planted faults of `tests/mutants.csv` |
| `make formal` | the capture unit's equivalence and recovery proofs and the snapshot writer's equivalence proof at one and two layers (SymbiYosys, k-induction), each also on a planted fault, which must fail |
| `make results` | every result above from committed files |

CI (`.ci/run`) installs what it uses, lints, runs `make test`, synthesizes and packs both images, checks their crossings, checks that every planted fault is caught and runs `make formal`. Full-size place and route runs outside CI. `build/` may be a link to a scratch folder; every stage there reruns when the content of its inputs changes.

The tools are the ones installed on the project's machines: Yosys with `read_slang`, nextpnr-ecp5, ecppack and ecpmulti, Verilator, Icarus Verilog, and SymbiYosys with Yices. Python needs numpy and pytest.

## Status

**The RTL of ac4e2dd, with the third repairs, and of 7576405, which adds one copy register to the snapshot writer, were each laid out in a release run (`runs/68-release-1.1-ac4e2dd`, `runs/70-release-1.1-7576405`). Neither meets the release 1.1 aim: both met every clock and hold on all four shipping seeds and on upgrade seeds 1 and 2 only, every seed routed within half the flow's limit (known issue 1). Both pass the seed summary's release rule, and `make release` exits 2 on the routed crossing check alone, which cannot bound the link clock sampled by the link phase check (known issue 35).** `make release` on a clean clone of 7576405 with an empty `build/` and `RELEASE_SEED` 1: the shipping image met every clock and hold on all four seeds; the upgrade met on its committed seed 1 and on seed 2, and missed the datapath on seed 3 by 0.33 ns on the pass controller's start path (known issue 27) and on seed 4 by 1.31 ns on the front end's gap count (known issue 40), where it also missed capture 1 by 0.04 ns on a frame lane history bit placed 50 columns from its capture unit (known issue 42). In the run of ac4e2dd upgrade seed 3 missed by 0.21 ns on the snapshot writer's queue load, which 7576405 gives inputs of its own, and seed 4 missed capture 1 on the same history bit. `make flash` built and checked both flash files from the committed seeds of 7576405. Release 1.0 (e94516a) remains the last release that passed every step of `make release`, and only on the machine of its run (second table). The figures of the first table come from 7576405 unless a row names another commit; the RTL of HEAD is that of 7576405, and later commits change documents, run records and comments only.

| Target | Figure on 7576405 | Run |
|---|---|---|
| Shipping image: every clock and hold met on the committed seed (1) and on one other of four, all four reported | **met** on all four seeds: datapath 146.74, 137.72, 136.05 and 136.13 MHz, captures 251.51 to 321.96 MHz, no hold violation; on ac4e2dd also all four (132.61 to 145.54 MHz) | `runs/70-release-1.1-7576405`, `runs/68-release-1.1-ac4e2dd` |
| Upgrade image: the same | **met**: the committed seed 1 (datapath 139.65 MHz, 0.98 ns of slack) and seed 2 (133.30 MHz) met every clock; seed 3 missed the datapath at 118.13 MHz (known issue 27), seed 4 the datapath at 105.84 MHz (known issue 40) and capture 1 at 183.05 MHz (known issue 42); no hold violation; on ac4e2dd seeds 1 and 2 met (137.36, 138.20 MHz), seed 3 missed the datapath at 119.72 MHz and seed 4 capture 1 at 180.51 MHz | `runs/70-release-1.1-7576405`, `runs/68-release-1.1-ac4e2dd` |
| Release 1.1 aim: both images meet every clock and hold on at least three of four seeds, each seed routed within half the flow's limit | **not met**: shipping four seeds, upgrade two, in both runs (known issue 1); shipping seeds 1,598 to 2,113 s of 7,200 s, upgrade seeds 4,047 to 5,421 s of 14,400 s on 7576405 (1,808 to 2,803 s and 4,585 to 4,900 s on ac4e2dd) | `runs/70-release-1.1-7576405`, `runs/68-release-1.1-ac4e2dd` |
| Both images from one `make release` on a clean checkout | **not met**: lint, the test command and packing passed; the seed summary passes both images; the routed crossing check failed the link clock sample row on every seed with no figure (416 groups passed, 8 failed); the frame strobe delays passed; both bitstreams and both placement pictures were made; `make release` exited 2 on the crossing check alone, on 7576405 as on ac4e2dd | `runs/70-release-1.1-7576405` |
| Routed crossings bounded in both images | **not met**: the link clock sample row of `link_phase` fails on every routed seed with no figure, since the installed timing database has no delay for the PLL and the clock cells (known issue 35); every other group passed (416 passed, 8 failed over the eight seeds) | `runs/70-release-1.1-7576405` |
| Every top-level case bit-exact, the band change cases among them | all 138 cases other than the rate cases pass on the RTL of ac4e2dd, the twelve new restart cases among them, each seen failing on 804bc79; the four rate cases pass under the commands of `make rates`; the eight snapshot cases pass again on 7576405 | `runs/69-verification-ac4e2dd` |
| Capture unit and snapshot writer proofs | equivalence and recovery proved by k-induction, each proof failing on its planted fault (`make formal`); the writer's equivalence proved again on 7576405 at one and two layers, failing on its planted fault | `runs/69-verification-ac4e2dd`, CI |
| Gate-level smoke run and four-state run | both pass on ac4e2dd (763 s) | `runs/69-verification-ac4e2dd` |
| Unit benches, the reset-skew bench and the test command | all pass on ac4e2dd, `tb_snapshot_writer` again on 7576405 (the release run's `make test`; CI) | `runs/69-verification-ac4e2dd`, `.ci/run` |
| Stated rates at full length, both bands and both layer counts | 53,333.333 symbols/s, 768 or 816 words per symbol and layer, 1,310.72 or 1,392.64 Mb/s per layer, 368.64 Mb/s per lane, first word 26,372.613 ns after the symbol's end at `LATENCY` 2,400 with 0.0 ps spread, last word 43.018 µs (768 bins) and 44.059 µs (816 bins) after it: every figure ok | `make rates`, `runs/69-verification-ac4e2dd` |
| Line coverage of the top-level cases, 90% | 97.2% of 3,232 line points on f5ef68d; `factor_rsqrt` 57.8%, `factor_lane` 81.8% and `reg_xing` 88.0% under 90% (known issue 12); not run again on ca87c5c, 6cfd657, d554802, ac4e2dd or 7576405 | `runs/60-verification-release-1.1` |
| Out of context, 163 MHz for every per-bin engine | met by every unit on seed 1: front end 192.3, FFT 172.1, symbol store 207.9, estimator 244.6 / 226.9, allocation table 171.4 / 179.3, pass controller 229.4, covariance 213.9, factor engine 180.9, factor store 370.2, combiner 176.9 / 169.5 MHz (one / two layers), register port 185.2, history buffer 227.3 MHz; capture unit 306.7 MHz against 245 MHz; output link 209.5 / 191.5 MHz (datapath clock) and 151.0 / 150.4 MHz (link clock) | `make ooc` on ac4e2dd, `runs/69-verification-ac4e2dd` |
| Band change specified, reviewed and modelled | datapath, covariance, factor, link, snapshot and interface sections; the review's seven faults fixed before the RTL (review table, rows BC-1 to BC-7); model band change tests pass; common bins 27.08 dB right after a change against 27.39 dB before, where a fresh start at 816 bins gives 17.36 dB and needs six frames | `tests/model/test_band_change.py`, `runs/51-band-change-scenario` |
| Resources | one layer 50,953 LUTs, 858 LUT RAM blocks, 52,943 FF, 163 EBR, 110 multipliers; two layers 65,811, 1,033, 68,739, 198, 147 (table below) | `make units` on ac4e2dd |
| Configuration flash with both images and a shipping fallback | `make flash` built the factory and upgraded files from the committed seeds of 7576405, and `scripts/check_flash.py` passed both; the fallback itself only on a board (known issue 20) | `runs/70-release-1.1-7576405` |
| CI from a clean checkout with an empty HOME | passed on a clean clone of 5ccf05a (the RTL, flow and tests of this status; the commit after it fills in this row only) in 668 s, the proofs failing on their planted faults; three rows of the planted-fault table live, four gone with their lines (runs/69-verification-ac4e2dd) | `.ci/run` |

The release run of d554802 (`runs/66-release-1.1-d554802`), before the third repairs, met the release 1.1 aim: all four shipping seeds and upgrade seeds 1, 2 and 4, missing seed 3 by 0.08 ns on the pass controller's start path. The release run of 6cfd657 (`runs/64-release-1.1-6cfd657`), before these repairs, met on all four shipping seeds and on upgrade seeds 1 and 3 only, missing seeds 2 and 4 on the pass controller's `bad` path, and two upgrade seeds took more than half the routing limit. The release run of ca87c5c (`runs/62-release-1.1-ca87c5c`), before the repairs, met every clock on all four shipping seeds and on upgrade seeds 2, 3 and 4, and missed the datapath on the committed upgrade seed by 0.11 ns.

**Release 1.0 is commit e94516a.** `make release` on a clean clone of e94516a with an empty `build/` passed every step in 189 minutes (`runs/48-release-r22`), and `make flash` passed on its committed seeds. That verdict held on the machine of that run only. The same `make release` from a clean checkout of db3ec8a (the same RTL, flow and constraints) on a second machine of the same kind gave the same figures on every seed that finished, but routed about 1.9 times slower over the same iteration counts, so the flow's four-hour limit ended upgrade seeds 3 and 4. The upgrade then met on its committed seed only, the seed summary failed it, and `make release` exited 1 (`runs/50-release-r22-second-machine`). The release 1.0 verdict therefore depends on the wall-clock limit and the build machine's speed. Figures in this table are from the runs named beside them.

| Target | Figure | Run |
|---|---|---|
| Shipping image: every clock and hold met on the committed seed (1) and on one other of four, all four reported | met on seeds 1, 3 and 4 (datapath 129.77, 142.19 and 129.42 MHz, captures 216.87 to 298.51 MHz, no hold violation); seed 2 ended by the flow's three-hour limit with 176 arcs left and reported as not routed | `runs/48-release-r22`, e94516a |
| Upgrade image: the same | met on the committed seed 1 (datapath 133.58 MHz, captures 244.62 to 268.60 MHz) and on seed 4 (127.53 MHz, captures 206.74 to 247.52 MHz), no hold violation; seed 2 missed capture 3 (173.43 MHz) and the datapath (117.52 MHz), seed 3 captures 2 and 3 (166.61, 183.18 MHz) and the datapath (121.36 MHz) | `runs/48-release-r22`, e94516a; on a second machine seeds 3 and 4 were ended by the four-hour limit, so only the committed seed met (`runs/50-release-r22-second-machine`) |
| Both images from one `make release` on a clean checkout | passed, every step, 189 minutes, on the machine of run 22; failed on a second machine (upgrade: committed seed only, seeds 3 and 4 ended by the limit) | `runs/48-release-r22`, `runs/50-release-r22-second-machine`, e94516a and db3ec8a |
| Capture clocks, 184.32 MHz | met on every met seed above; the two upgrade seeds that missed did so on single capture reset flip-flops placed far from their unit (known issue 2) | `runs/48-release-r22` |
| Routed crossings clean in both images | clean on the seven routed seeds (371 groups passed, none failed); into the link 0.76 to 1.26 ns against 2.6 ns | `runs/48-release-r22` |
| Frame strobe pin to its sampling register | the pin drives only its I/O register (`IFS1P3DX`, checked by the crossing check on every routed seed); the routed stages behind it 0.71 to 4.43 ns over the seven routed seeds, all timed by nextpnr in the datapath clock | `runs/48-release-r22` |
| Every top-level case bit-exact | all 77 cases pass on e94516a, the four 252-symbol rate cases among them (78 simulations, 4,585 s) | `runs/48-release-r22` |
| Stated rates at full length | 53,333.333 symbols/s, 768 or 816 words per symbol and layer, 1,310.72 or 1,392.64 Mb/s per layer, 368.64 Mb/s per lane, first word 26,372.613 ns after the symbol's end at `LATENCY` 2,400, 0.0 ps spread | `runs/48-release-r22`, measured from the rate cases of e94516a |
| Latency at most three symbol periods from a symbol's last sample | met by the clamp of 3,621 link cycles at 768 bins and 3,525 at 816 (link section, assumed figures marked); at the default latency the last word leaves 43.0 and 44.1 µs after the symbol's end, 12.2 µs inside the bound | link section, `runs/48-release-r22` |
| Latency constant across resets and relocks | met in every reset, reference-loss, relock and strobe-sweep case | `runs/48-release-r22` |
| Recovery within 1 ms of a clock's return | alignment 294 µs after an ADC clock returns, 27.3 µs after a reference loss with the assumed PLL lock time | top-level cases, datapath section |
| Fixed-point model within 0.5 dB of its twin | worst 0.38 dB (strong interferer, 816 bins) | `runs/02-scenarios`, 3ae4fee |
| Line coverage of the top-level cases, 90% | 97.1% of 3,152 line points on e94516a (78 simulations of every case, all passed, 7,724 s); three units under 90% (known issue 12) | `runs/48-release-r22` |
| Gate-level smoke run and four-state run | both pass on e94516a (756 s) | `runs/48-release-r22` |
| Out of context, 163 MHz for every per-bin engine | FFT 194.1 MHz and capture unit 325.5 MHz on the RTL of this release; combiner 192.7 / 166.7 MHz at one / two layers, factor engine above 163 MHz, covariance 211.0, symbol store 194.8 MHz on earlier RTL of those units | `runs/48-release-r22`, `runs/44-ebr-queues`, `runs/39-block-ram-output-registers` |
| Configuration flash with both images and a shipping fallback | `make flash` built and checked the factory and upgraded files from the committed seeds of e94516a; the fallback itself only on a board (known issue 20) | `runs/48-release-r22` |
| CI from a clean checkout with an empty HOME | passed on a clean clone of e94516a in 590 s, with place and route on the machine | `.ci/run` |

`runs/README.md` lists every release attempt and verification run with what it decided.

## Resources by unit

From `make units` on commit ac4e2dd: each image synthesized with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) and with the flow's flip-flop mapping, which turns synchronous sets and resets into logic (floorplan document, Control sets), cells added up under each unit's instances. LUTs count a CCU2C as two; LUT RAM is counted apart, in 16 × 4 blocks (TRELLIS_DPR16X4). The estimate is the requirements' parts list times the instance count. The specification's own budget is the same list, except where its arithmetic recounts a line (the combiner's multipliers, below). The totals are a little above the flat synthesis of `make synth`, which optimizes across unit boundaries. The flip-flop mapping added 1,853 LUTs at one layer and 2,336 at two against fabca38 (46,979 and 61,260; `make units` on a0ca24f, the same RTL with the mapping), most of them in the FFT (1,283). The repairs of d554802 added 1,553 LUTs at one layer and 1,456 at two against 6cfd657 (49,024 and 63,951): 1,458 in the two FFTs, whose flush slots carry a second position pipeline and a read, write and output owner per stage (FFT section, Cut windows), 62 in the front ends, whose stop mark is a new flag pipeline, 19 in the pass controller's group, +10 / −71 in the output link, whose slot search is new and whose slot write address no longer comes from the record, and +4 / −12 in the combiner, which did not change.

| Unit | LUTs 1 / 2 layers | LUT RAM 1 / 2 layers | FF 1 / 2 layers | EBR 1 / 2 layers | MULT 1 / 2 layers | Estimate (LUTs, RAMs, mults), 1 / 2 layers |
|---|---|---|---|---|---|---|
| ADC lane capture, alignment, history buffer (x4) | 3,469 | 56 | 3,160 | 8 | 0 | 3,600, 8, 0 |
| Timing, frequency correction, prefix strip (x2) | 1,243 | 0 | 1,131 | 2 | 6 | 3,600, 4, 8 |
| 1,024-point FFT (x2) | 9,433 | 80 | 9,152 | 22 | 32 | 8,800, 28, 32 |
| Pilot estimator, symbol store, allocation table, pass controller | 1,737 / 3,050 | 0 | 2,072 / 2,907 | 34 / 50 | 0 | 4,700, 32, 8 |
| Covariance accumulator | 3,151 | 0 | 4,231 | 22 | 13 | 3,200, 24, 10 |
| Cholesky, regularization, factor store | 10,422 | 570 | 10,986 | 32 | 20 | 7,500, 18, 20 |
| Combiner (x1 / x2 layers) | 14,468 / 27,929 | 152 / 327 | 17,502 / 32,205 | 33 / 44 | 39 / 76 | 6,000, 8, 18 / 12,000, 16, 36 |
| Output link, SDRAM capture | 5,011 / 5,107 | 0 | 2,836 / 3,030 | 10 / 18 | 0 | 4,000, 8, 0 |
| Register bus, sync, clock and link monitors | 1,181 / 1,097 | 0 | 1,115 | 0 | 0 | 1,500, 0, 0 |
| Top-level glue | 842 / 906 | 0 | 758 / 822 | 0 | 0 | |
| Total | 50,953 / 65,811 | 858 / 1,033 | 52,943 / 68,739 | 163 / 198 | 110 / 147 | 42,900, 130, 96 / 48,900, 138, 114 |

Units well over their line, and why:

- **Combiner**, 14,464 LUTs, 33 EBR and 39 multipliers at one layer against about 6,000, 8 and 18. The multiplier count is set by the work per bin (whitening of `y` and each `h`, inner products, division) and the rule that a multiplier does at most two operations of one bin with at most two sources, which the specification recounts as 39 and 76. The LUTs are mostly the input scaling shifters of the whitening, the post-adders with their 19-bit corrections and the registers behind every product. Most operand memories and the longest delays are block RAM, which takes LUT RAM (about 6 LUT sites per DPR16X4) off the routing and accounts for the EBR above the estimate (`runs/44-ebr-queues`). The flip-flops are the pipeline of 95 or 128 cycles; at two layers the largest groups are the whitening's operand and product registers, the input register (1,380) and the residual's copies of `h` and `−h` held for three cycles (1,620).
- **Cholesky and factor store**, 10,422 LUTs and 32 EBR against 7,500 and 18: two factor lanes with a reciprocal square root table, interpolation and the normalizing shifters each (factor section), and the queues that carry values between steps, 570 DPR16X4 of LUT RAM and 14 EBR.
- **Pilot estimator and symbol store**, 34 and 50 EBR against 32: the estimate store takes 15 EBR per layer (datapath section), where the architecture review had counted 8.
- **FFT**, 9,433 LUTs against 8,800 for the two: the flip-flop mapping's logic (1,283 LUTs against fabca38) and the flush slots of d554802 (1,458), which carry a second position pipeline and three owner selects per stage. The stage compares are written as magnitude compares and map partly to carry chains; written as bit tests they would cost less, which was not tried.
- **Output link and SDRAM capture**, 5,011 LUTs against 4,000 at one layer: the link's slot binding of ac4e2dd (a tag compare per slot for the link cycle without change, a symbol compare per timer and slot and a window compare per timer) took the unit from 4,639 LUTs on d554802.
- **Covariance accumulator**, 13 multipliers against 10: the outer product of a residual takes 32 real products per bin (four squared magnitudes and six complex products), and at 2.5 cycles per bin that is 12.8 multipliers.

## Known issues

Each item gives its cause and its record. Targets are the specification's, and none has been eased.

1. **Upgrade closure, release 1.1 aim missed.** In the release runs of ac4e2dd and 7576405 the upgrade met every clock on seeds 1 and 2 only, so the aim of three met seeds per image is missed, where d554802 had met it on seeds 1, 2 and 4 (`runs/66-release-1.1-d554802`). The misses: on ac4e2dd, seed 3 by 0.21 ns on the snapshot writer's queue load, which took one input from the far end of the writer, and seed 4 capture 1 by 0.12 ns (`runs/68-release-1.1-ac4e2dd`); on 7576405, which gives that load inputs of its own, seed 3 by 0.33 ns on the pass controller's start path (known issue 27), and seed 4 by 1.31 ns on the front end's gap count (known issue 40) and capture 1 by 0.04 ns (`runs/70-release-1.1-7576405`). Both capture misses are a frame lane history bit of capture unit 1 placed 40 to 50 columns away (known issue 42). The shipping image met on all four seeds in both runs with 0.60 to 1.32 ns of slack. Two layouts of these repairs were run, one more than the repairs asked for, and no further one; not tried: the fixes named under known issues 27, 40 and 42.
2. **Place-and-route time.** Each seed is placed twice and its multipliers and block RAMs are fixed from the first placement (floorplan document, Hard block sites). Three causes of slow routing were found and fixed: hard blocks legalised across the device (`runs/52-routing-time`), the constant-0 net's arcs into the multipliers' RST0 and CLK1 routed last into full rows (`runs/56-ship-seed2-routing-tail`, fabca38), and single registers pulled far from their logic by strict legalisation with 433 LSR nets (`runs/59-upgrade-sync-reset-trial`, 38185f0). In the release run of 7576405 the whole shipping seeds took 1,598 to 2,113 s of their 7,200 s limit and the upgrade seeds 4,047 to 5,421 s of 14,400 s, and in that of ac4e2dd 1,808 to 2,803 s and 4,585 to 4,900 s, all within half the limit (`runs/70-release-1.1-7576405`, `runs/68-release-1.1-ac4e2dd`). In the run of d554802 upgrade seed 4 came within 322 s of half the limit, its router averaging 5.24 ms per iteration against 2.92 to 3.60 ms on the others, with verification runs beside it (`runs/66-release-1.1-d554802`). In the run of 6cfd657 upgrade seeds 2 and 4 took 8,735 and 8,512 s with the machine more heavily loaded (`runs/64-release-1.1-6cfd657`). The limits (`flow/pnr.sh`) are kept and were not tried on a slower machine. The seed summary gives each seed's router iterations beside its seconds.
3. **History read path.** The history buffer's read decode limited shipping seeds of `runs/53-pnr-band-change` and the committed shipping seed of the 5099e94 attempt (120.79 MHz, `runs/54-release-1.1-first-attempts`). Since 53b189c each buffer decodes its reads from its own kept copy of the request, and since f5ef68d it keeps `triggered && remaining == 0` in a flop of its own, so that its write enable and next state come from flops. No history buffer path was among the worst paths of the release runs of f5ef68d and fabca38 (`runs/57-release-1.1-f5ef68d`, `runs/58-release-1.1-fabca38`).
4. **Inferred block RAM reads.** The history buffer and the bin map now read through the EBR output register. The terminal table, the output slots, the snapshot FIFO and the read-only tables (the FFT twiddle table among them, the FFT's worst path out of context) still spend the DP16KD's 4.26 ns clock to output in a cycle (`runs/39-block-ram-output-registers`, datapath and FFT sections).
5. **Frame strobe timing rests on assumed figures.** The toggle's 1.6 ns lower bound rests on an unmeasured global-buffer insertion delay, and the 2 to 10 ns ADC phase window is a testbench figure assumed for the board (interface timing budgets, Frame strobe). `scripts/strobe_delay.py` labels the net into the link copy's flip-flop as the link copy's output, because it matches nets by the flop name they were derived from (`runs/43-release-r20`).
6. **Latency maximum.** The clamp of 3,621 and 3,525 link cycles rests on the modelled one-cycle ODDRX2F latency, the phase check's 2.2 ns bound and at least 2 ns from the reference edge to the end of the marked ADC sample (link section, Latency floor).
7. **Latency floor by arithmetic.** The slot check's floor of 1,894 link cycles with one layer and 1,919 with two keeps one cycle of margin over the routed count path by the arithmetic only, and the stage latencies in `cambric_pkg` must be carried by hand when a unit's delay changes (link section, Latency floor).
8. **Register bus and snapshot limits.** A second access dropped in the control cycle where an access ends without error is not recorded, a dropped read can return the outstanding read's data with a good status, and a snapshot trigger within about 200 µs of an arm after an SDRAM reset is lost (interface document, Where requests meet).
9. **Units over their estimates.** The combiner, the factor engine, the FFT, the pilot estimator with the symbol store, the output link and the covariance accumulator exceed their lines of the parts list, for the causes under "Resources by unit"; the upgrade uses 147 of the 156 multipliers and 198 of the 208 EBR.
10. **Hold is checked by nextpnr's own analysis only.** nextpnr-ecp5 does not hold-check paths between PLL outputs and gives the global network no skew (`tests/cases/pnr_hold_demo`).
11. **PLL lock time.** The ECP5 PLL lock time was not found in the material at hand; the model locks in an assumed 20 µs, and a 15 ms lock would not fit the 1 ms recovery after a reference loss (interface timing budgets).
12. **Coverage below 90% in three units.** `factor_rsqrt` (57.8%) and `factor_lane` (81.8%) count their elaboration-time table functions as unrun lines, and `reg_xing` (88.0%) misses error branches that only its unit bench reaches (coverage run of f5ef68d, 97.2% of 3,232 line points over all RTL, `runs/60-verification-release-1.1`).
13. **Top-level case limits.** The cases that land an access in the first control cycle after a domain reset ends (`first_access_*`) hold the domain's reset request by a testbench force and release it in the cycle before the access, because over QSPI the host's next access reaches control about 0.75 µs after the write that ends a `DOMAIN_RESET`. The testbench counts the edges from the request to the end of each reset, which for the datapath are the synchronizer's three and the reset tree's two. They run on the RTL only, and the capture units are reached through the datapath registers, as they have no port. No case runs the 2^23-word snapshot ring wrap, resets a capture unit inside a strobe, or ends a control reset in the middle of a QSPI transaction, and the datapath and control reset cases cut factor-store writes that every pass rewrites anyway (testbench document).
14. **Runs outside CI.** The gate-level smoke run, the four-state run, coverage, the rate cases and full-size place and route run only on request (`make results`).
15. **Primitive behaviour assumed.** The ODDRX2F latency, the CLKDIVF slip on ALIGNWD and the DELAYF step are modelled from their descriptions, not from silicon or data-sheet figures.
16. **Crossing check limits.** A row of `flow/crossings.csv` matches the destination only, logic in front of an asynchronous reset input is not judged, PLL control inputs are not traced and the reference toggle's insertion delay is not in nextpnr's figure (crossing check).
17. **Link without strobes.** Without strobes the link timeline follows the spacing of the last two strobes, rounded to whole symbols, not `FRAME_LEN` (link section). A strobe restart therefore teaches the link the short spacing until the next strobe: in `strobe_restart_odd_*` and `strobe_early_whole_*` the link starts frames of three or two symbols by itself, and symbols 3 to 7 or 2 to 7 of the frame after the restart fail the slot check and are sent invalid, as the link section and the model give.
18. **Capture readers after a datapath reset.** The readers rejoin one frame late because they miss the first frame start (datapath section).
19. **Combiner limits.** The whitened `y` saturates from `|u_i|` = 193 (45.7 dB on one antenna), and the SINR code is taken against the pilot energy, 1.8 to 3.0 dB above a data symbol's (combiner section, review rows CR-2 and CR-10).
20. **Configuration fallback not shown.** The fallback to the shipping image can only be shown on a board. It relies on the ECP5 dual boot behaviour of the Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature", Introduction, the jump command follows Project Trellis `ecpmulti --golden`, and the configuration pins' balls are not in the Trellis database (pin and bank plan, Configuration flash).
21. **Floorplan by name and connectivity.** The flattened netlist carries no instance, so `flow/floorplan.py` assigns a LUT by its placement group or the registers that feed it. The five strobe flip-flops, the six reset flip-flops of each capture unit and both stages of each strobe synchronizer are bound to sites in fixed tiles at their regions' centres (floorplan document, Fixed flip-flops), whatever the seed, because held to their regions they stalled the static placer's strict legalisation (`runs/54-release-1.1-first-attempts`); the tiles are not chosen from the placement of the capture logic around them. With the synchronizers fixed, the routed crossing check passed all 424 groups on every seed of both images in the release runs of f5ef68d and fabca38, the strobe copy to synchronizer route at 0.967 ns against 1.90 ns. A fixed flip-flop must not share a slice with another cell, and the packer pairs one flip-flop per constant with the constant's LUT, which on 38185f0 was a capture reset copy; the script now fixes the constant's LUT in that flip-flop's slice (floorplan document, Fixed flip-flops). Cells that nextpnr adds in packing, such as carry feed-out cells, keep no prefix of `flow/legalise_order.py` (`runs/43-release-r20`).
22. **Capture state machine proofs at default parameters.** The equivalence and recovery proofs cover the default parameters only (capture section).
23. **Planted-fault run time.** `scripts/mutate.py` runs the unit benches and then the main cases for every testbench fault, so CI time grows with each fault that only a case catches.
24. **Capture reset flip-flops.** The six reset flip-flops of each capture unit sit in two fixed tiles beside their ADC's pins (x 7 to 9 in the middle rows of the pin range). Every capture clock met on every seed of both images in the release runs of ca87c5c (220.99 to 299.13 MHz, `runs/62-release-1.1-ca87c5c`), of 6cfd657 (210.75 to 307.31 MHz, `runs/64-release-1.1-6cfd657`) and of d554802 (201.13 to 307.41 MHz, `runs/66-release-1.1-d554802`). In the runs of ac4e2dd and 7576405 capture 1 missed on upgrade seed 4 of each, on a history flip-flop rather than a reset one (known issue 42), and every other capture clock met. Before ca87c5c, capture 1 of the upgrade was limited on every seed by the alignment check's subtract on a carry chain placed apart from the unit's LUTs, and missed on seed 1 of bd1b4f0 (157.11 MHz, `runs/61-release-1.1-bd1b4f0`); on f5ef68d capture 2's `take_sample` register was placed 129 tiles from its unit on upgrade seed 4 (`runs/57-release-1.1-f5ef68d`).
25. **Unused block RAM bank option.** `combiner_bank_ram` keeps an early-address option that no instance uses since the whitening memories moved to block RAM.
26. **Out-of-context figures vary with the seed.** On fabca38 the two-layer combiner reached 155.2 MHz on seed 1 and 163.7 MHz on seed 2 out of context, and the factor engine 164.0 and 179.7 MHz; with the flow's flip-flop mapping (a0ca24f, same RTL) seed 1 gave 169.5 and 190.0 MHz. The figures move by up to 15 MHz between seeds and small netlist changes, so a unit near 163 MHz on one seed is not shown to hold a third of its clock in hand; only seed 1 is run by `make ooc`.
27. **Pass controller decode.** The slot about to start is copied a cycle ahead with its pilot flag, so the start decisions and `lead_info` come from that copy, the symbol start and `bad` are registered together before the clean and ok flags, and since ac4e2dd the symbol end is registered before it selects a slot, which loads a cycle later with a count one shorter (datapath section, Pass schedule); `pass_ctrl` reached 229.4 MHz out of context on ac4e2dd. The `bad` path had missed shipping seeds 2 and 4 of fabca38 and upgrade seeds 2 and 4 of 6cfd657 (`runs/58-release-1.1-fabca38`, `runs/64-release-1.1-6cfd657`), and the start path, from the timeline's `symbol_end` through `slot_load` to `fire_select` and the start record, the committed shipping seed of the stopped run at 8.48 ns and upgrade seed 3 of d554802 at 8.22 ns (`runs/63-release-repairs-stopped`, `runs/66-release-1.1-d554802`). Neither path was the worst of any seed in the release run of ac4e2dd (`runs/68-release-1.1-ac4e2dd`), but in that of 7576405 the start path without the symbol end, from a slot's count register through `fire_next` and `fire_select` to the fault freeze state's enable, missed upgrade seed 3 at 8.47 ns, 6.98 ns of it routing (`runs/70-release-1.1-7576405`). Not tried: a registered fire select for the freeze state's enable.
28. **FFT unit limits.** With the registered stage 5 twiddle sums the FFT's last word of a window leaves 47 cycles after the last input word of the next window, one cycle inside the limit of 48, so one more register in the FFT would use the last cycle (FFT section); the flush slots of a cut window keep that schedule. Out of context the FFT fell from 195.7 MHz on 6cfd657 to 171.8 MHz on d554802 (172.1 MHz on ac4e2dd, `runs/69-verification-ac4e2dd`), its worst path from the input sample count through the compare of position 2,046 to the window tag registers (`runs/67-verification-d554802`). The FFT unit bench does not cover the second unit's inverted scale register, a scale change with windows in the pipeline, a stop without `in_stop`, or the netlist.
29. **Datapath reset tree.** The synchronized datapath reset sets one flop, and kept copies of it reset each unit, all released on one edge two cycles after the synchronizer (clock and reset plan, Resets). The largest datapath reset net has 389 loads (the factor engine's copy) against 2,298 before. Every flip-flop of an ECP5 logic slice shares one LSR net, so each reset copy and each synchronous set or reset is a control set that the legaliser must fit; since 38185f0 synthesis turns the synchronous ones into logic and 68 LSR nets remain (floorplan document, Control sets).
30. **Band change coverage.** The band change runs in fourteen top-level cases at one and two layers (`band_*`). No case builds the sequence that the slot band hold guards against, a symbol that fails the slot check while the next pass at the other band writes 3,525 to 3,621 link cycles after its end; it is covered by a testbench assertion and by the link section's arithmetic only. No case changes `LATENCY` at the frame start of a band change. The edge words are zero without the `edge_zero` rule after power-up, so only `band_latency_2l` (816 to 768 to 816 bins) shows the rule. The model describes strobe restarts by whole symbols (`frame_lens`) and a strobe taken one reference period late (`strobe_restart`), but neither together with a band change, and it cannot describe a `TABLE_SWAP` written after `BAND` in a later frame, so those special cases of the datapath section are specified but not run. `band_frame_start_*` lands its write by a testbench force on the datapath crossing and runs on the RTL only.
31. **Planted-fault table.** The two `pass_ctrl` rows and the factor engine's reset row of `tests/mutants.csv` no longer match their lines and are reported as gone. Two rows were drawn with seed 2612 to keep the minimum of three live rows: the timeline's tick is caught, and the factor engine's loop bound `p <= 4` survives and is listed as equivalent, since the extra iteration writes outside the array.
32. **History read of index 0.** A sample read of index 0 from a buffer that is not frozen when the request is decoded is dropped and returns the previous word, to avoid a read-write collision in the block RAM; the host reads frozen buffers (capture section). History reads take 5 datapath cycles, the datapath crossing takes its request a cycle before `rq_valid` and samples the read data 6 cycles after it, which raises the register bus read latency to an estimated 15 control cycles, within the 10 MHz SCK bound by arithmetic and not measured (interface timing budgets).
33. **Band of a symbol below the latency floor.** Below the floor a symbol is released before its own band reaches the link, so it takes the band of the latest pass seen there (link section); `latency_below_816_2l` had failed because the link checker took the symbol's own band, and the model (`link.release_band`) and the checker now follow the RTL. One link cycle under `link.band_floor` the routed delay decides which pass is seen, and the model raises an error there rather than predict it; no case runs at those latencies.
34. **Factor store out of context.** With the static placer the factor store (16 block RAMs, one LUT) did not finish placement within its 20-minute limit on 53b189c: the analytic placer's block RAM overlap stayed at 75% over 46,360 iterations. `flow/ooc_units.csv` now places it with the heap placer, as the symbol store already was, and it reached 370.2 MHz on ca87c5c.
35. **Link clock sample not bounded.** The routed crossing check must bound the link clock at `link_phase`'s sample flip-flop within 2.2 ns of its nominal position (clock and reset plan, crossing table). nextpnr-ecp5 times neither clock insertion nor a clock used as data, and the installed Project Trellis database has no delay for the PLL, ECLKSYNCB, CLKDIVF, DCCA or any global or edge-clock pip, so the check forms no figure and fails that row on every seed; it prints the fabric part it can time, the link clock's route from CLKDIVF into the flip-flop, which was 0.620 to 2.668 ns over the eight seeds of the release run of 7576405 (`runs/70-release-1.1-7576405`), 1.144 to 3.157 ns in that of ac4e2dd, 0.547 to 2.728 ns in that of d554802 and 0.523 to 4.213 ns in that of 6cfd657 (`runs/64-release-1.1-6cfd657`), a spread close to the whole window, so the bound may not hold on every seed. `make release` therefore fails this step on every run. In the same routed design nextpnr feeds PLL_REF's feedback input from its datapath clock output through general routing rather than the global tree, so the PLL aligns that copy with the reference and not the clock that the flip-flops receive, which bears on the ±1.0 ns assumed between the datapath clock and the reference (interface timing budgets).
36. **Cut and missing FFT windows.** A window that a restart cuts short sends nothing, and the window before it leaves whole and on time through the FFT's flush slots, which run only when the cut window followed a whole one and need `in_stop` from the front end. A restart in the gap after a whole window delays the next window, and the front end marks the tick at which that window would have started, so the FFT flushes it as a window cut before its first word (FFT section, Cut windows). A cut by k samples that is not a multiple of 32 also moves the capture marks and drops the antennas, which freezes the passes until the readers rejoin. The top-level cases cut by multiples of 32 (`strobe_cut32_*`, `strobe_one_cut*`) or restart in the prefix (`strobe_prefix_*`, `strobe_late128_768_1l`); none cuts a window by another k while the antennas stay up, cuts the window right after a cut, or restarts in the prefix with a new `TIMING_ADV`. The FFT unit bench covers missing windows after gaps of 1 to 486 cycles and two missing windows one whole window apart.
37. **Reset skew bench scope.** `scripts/run_reset_skew.py` models a skewed asynchronous reset on the host-written state: the datapath settings, bin map and terminal table, the history settings, the link and snapshot settings and `SCRATCH`. The retained RAMs that the passes write (estimate, covariance, factor store, output slots) and the history capture state were changed by the same rule (clock and reset plan, Resets) but are not in that bench.
38. **SDRAM refresh after an SDRAM-domain reset.** In the ten cases that reset the SDRAM domain, directly or through a control reset (`ctrl_reset_*`, `reset_ctrl_odd_*`, `reset_sdram_odd_*`, `first_access_ctrl_*`, `first_access_sdram_*`), the SDRAM model reports one gap across the reset (9.4 to 30.2 µs) and then a refresh interval of 7,819.8 ns against its 7,812.5 ns until it stops reporting after 20 reports, on the RTL of f1adaa9 (`ctrl_reset_768_1l`) as on 6cfd657; the cases were not inspected for these reports on d554802. The top-level cases do not fail on SDRAM model reports, so all of them pass. Whether the controller stops refreshing after the reset or the model misses its new initialization has not been looked into.
39. **Small routed strobe test.** `tests/cases/strobe_route/run.sh` stops in `flow/floorplan.py` ("no cell is assigned to region reset1"), since the floorplan gained the capture reset regions that its design does not have; the hand-over figures of the interface timing budgets come from earlier runs of it.
40. **Front-end gap count.** The mark of a window that a restart delays compares `gap_count` with 128 plus the advance of the last whole window less the advance in force, through a carry chain behind the `advance` register. It was the worst datapath path of shipping seed 4 and upgrade seeds 1 and 2 in the release run of ac4e2dd (7.28 ns on upgrade seed 1), all of which met (`runs/68-release-1.1-ac4e2dd`), and of upgrade seeds 1 and 4 in that of 7576405, where seed 4 missed by 1.31 ns with the `advance` register placed 41 columns from the carry chain (`runs/70-release-1.1-7576405`), and the front end fell from 202.8 to 192.3 MHz out of context. Not tried: forming the gap's end in a register when the advance is taken.
41. **Model limits at short frames.** The model applies a frame start before the pass of the symbol two before it. After a restart more than about 48 samples into a symbol that pass starts first, which matters only for a band change or a table swap at that frame start, and no case combines them. The model refuses a table swap that names a frame of one symbol, whose due flag it does not model.
42. **Capture history bit placed far away.** On upgrade seed 4 of both the run of ac4e2dd and that of 7576405, one flip-flop of the frame lane history of capture unit 1, fed by its IOLOGIC on the left edge and read only by the scan logic beside it, was placed 40 to 50 columns away, at (41, 55) and (50, 54), and capture 1 missed by 0.12 and 0.04 ns (`runs/68-release-1.1-ac4e2dd`, `runs/70-release-1.1-7576405`). The floorplan holds only the capture units' reset, synchronizer and strobe flip-flops (floorplan document), and the cause in the placer was not found. Not tried: holding the history flip-flops in the capture regions.

