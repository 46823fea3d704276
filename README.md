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

The test command is `make test`. It runs the model unit tests with the short scenario run and the run-summary tests (`pytest tests/model`), the configuration flash tests (`pytest tests/flash`, which place, route and pack two small designs), the unit testbenches (`scripts/run_unit_tb.py`: factor engine, pass controller, register crossings, history buffer, snapshot writer, FFT and the combiner at one and two layers), then the eight main top-level cases (`scripts/run_tb.py --main`). The testbenches generate their stimulus and expected words from the model into `build/`. `scripts/run_tb.py` with no option runs every top-level case in `tests/cases/`.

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

Main holds, since release 1.0, the band change in operation (768 to 816 bins and back in mid-traffic, with per-bin state addressed by FFT bin), timing fixes of the pass controller, history buffer, bin map, covariance accumulator and FFT, the capture reset regions and hard block sites taken from a first placement. Release 1.1 has not been run. The second table gives what was run on the RTL of main (commit a67db40 and later, the same RTL as main's last commit).

**Release 1.0 is commit e94516a.** `make release` on a clean clone of e94516a with an empty `build/` passed every step in 189 minutes (`runs/48-release-r22`), and `make flash` passed on its committed seeds. That verdict held on the machine of that run only. The same `make release` from a clean checkout of db3ec8a (the same RTL, flow and constraints) on a second machine of the same kind gave the same figures on every seed that finished, but routed about 1.9 times slower over the same iteration counts, so the flow's four-hour limit ended upgrade seeds 3 and 4. The upgrade then met on its committed seed only, the seed summary failed it, and `make release` exited 1 (`runs/50-release-r22-second-machine`). The release 1.0 verdict therefore depends on the wall-clock limit and the build machine's speed (known issue 2). Figures in the first table are from the runs named beside them.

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

On the RTL of main:

| Target | Figure | Run |
|---|---|---|
| Band change specified, reviewed and modelled | datapath, covariance, factor, link, snapshot and interface sections; the review's seven faults fixed before the RTL (review table, rows BC-1 to BC-7); the model takes the band per frame, and its band change tests pass | `tests/model/test_band_change.py` |
| Band change cost to the common bins | none measurable: 27.08 dB in the first data symbols after the change against 27.39 dB before, where a fresh start at 816 bins gives 17.36 dB and needs six frames; the edge bins reach 31.5 dB within the changed frame; every figure within 0.01 dB of the twin | `runs/51-band-change-scenario` |
| Band change cases, one and two layers | all 14 `band_*` cases pass (768 to 816 and back with the table swap, `LATENCY` 3,600 both ways, a write in the frame-start cycle, datapath reset and reference loss in the changed frame, a layer snapshot across the change); coverage limits in known issue 30 | band cases on 49d389b |
| Known issue 13 gaps | accesses in the first control cycle after every domain reset, and the 816-bin two-layer twins of the snapshot, counter, QSPI-fault, pivot-count and strobe cases: 39 cases with the main cases passed on the merge before the band change RTL, and the band cases on the final RTL | `first_access_*`, `*_816_2l` |
| Every top-level case on the final RTL | 90 of the 117 cases finished within the session and were checked: 89 passed and `latency_below_816_2l` failed (known issue 33); the other 27, among them the four rate cases, the strobe, sweep and odd-cycle reset cases, and the gate-level and four-state runs, had not finished. The eight main cases passed in CI on the same RTL | `scripts/run_tb.py --gate --icarus` on a67db40, checked with `--check-only` |
| Routing time | on the netlists of e94516a, slowest seed 2,153 s (shipping) and 5,227 s (upgrade) with the hard block sites, against a seed ended by the limit and 10,264 s; limits 2 h and 4 h | `runs/52-routing-time` |
| Shipping image on the RTL of main | datapath 140.08 and 132.77 MHz on seeds 1 and 2, every clock and hold met; seed 3 missed the datapath (117.47 MHz) on the history read enable; seed 4 stopped in legalisation; routing 674 to 1,258 s | `runs/53-pnr-band-change` |
| Upgrade image on the RTL of main | seed 2 routed in 2,310 s, met every capture clock and hold, missed the datapath at 113.90 MHz on a history read enable; seeds 1, 3 and 4 were still routing when the session ended (51,406 to 63,825 arcs left) | `runs/53-pnr-band-change` |
| Out of context | `pass_ctrl` 194.3 MHz, `output_link` 155.9 / 148.7 MHz at one / two layers (link clock), history buffer 234.6 MHz, covariance 209.8 MHz, FFT 197.0 MHz, allocation table 173.5 / 171.3 MHz, each on its own branch's RTL before the merge; not repeated on the merged RTL, and the other per-bin engines not rerun | unit sections |
| Resources, coverage, rates, flash | not run on this RTL; the resource table below is from e94516a | |
| CI from a clean checkout with an empty HOME | passed on a clean clone of a67db40 (758 s) | `.ci/run` |

`runs/README.md` lists every release attempt and verification run with what it decided.

## Resources by unit

From `make units` on commit e94516a (the RTL of the twenty-second release run): each image synthesized with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), cells added up under each unit's instances. LUTs count a CCU2C as two; LUT RAM is counted apart, in 16 × 4 blocks (TRELLIS_DPR16X4). The estimate is the requirements' parts list times the instance count. The specification's own budget is the same list, except where its arithmetic recounts a line (the combiner's multipliers, below). The totals are a little above the flat synthesis of `make synth`, which optimizes across unit boundaries.

| Unit | LUTs 1 / 2 layers | LUT RAM 1 / 2 layers | FF 1 / 2 layers | EBR 1 / 2 layers | MULT 1 / 2 layers | Estimate (LUTs, RAMs, mults), 1 / 2 layers |
|---|---|---|---|---|---|---|
| ADC lane capture, alignment, history buffer (x4) | 3,425 | 56 | 3,016 | 8 | 0 | 3,600, 8, 0 |
| Timing, frequency correction, prefix strip (x2) | 1,187 | 0 | 1,219 | 2 | 6 | 3,600, 4, 8 |
| 1,024-point FFT (x2) | 6,622 | 80 | 7,670 | 22 | 32 | 8,800, 28, 32 |
| Pilot estimator, symbol store, allocation table, pass controller | 1,744 / 2,814 | 0 | 2,069 / 2,936 | 35 / 52 | 0 | 4,700, 32, 8 |
| Covariance accumulator | 3,152 | 0 | 3,956 | 22 | 13 | 3,200, 24, 10 |
| Cholesky, regularization, factor store | 10,016 | 570 | 10,986 | 32 | 20 | 7,500, 18, 20 |
| Combiner (x1 / x2 layers) | 14,087 / 27,267 | 152 / 327 | 17,502 / 32,205 | 33 / 44 | 39 / 76 | 6,000, 8, 18 / 12,000, 16, 36 |
| Output link, SDRAM capture | 4,422 / 4,540 | 0 | 2,704 / 2,898 | 10 / 18 | 0 | 4,000, 8, 0 |
| Register bus, sync, clock and link monitors | 1,149 / 1,169 | 0 | 1,152 | 0 | 0 | 1,500, 0, 0 |
| Top-level glue | 768 | 0 | 532 / 596 | 0 | 0 | |
| Total | 46,572 / 60,960 | 858 / 1,033 | 50,806 / 66,634 | 164 / 200 | 110 / 147 | 42,900, 130, 96 / 48,900, 138, 114 |

Units well over their line, and why:

- **Combiner**, 14,087 LUTs, 33 EBR and 39 multipliers at one layer against about 6,000, 8 and 18. The multiplier count is set by the work per bin (whitening of `y` and each `h`, inner products, division) and the rule that a multiplier does at most two operations of one bin with at most two sources, which the specification recounts as 39 and 76. The LUTs are mostly the input scaling shifters of the whitening, the post-adders with their 19-bit corrections and the registers behind every product. Most operand memories and the longest delays are block RAM, which takes LUT RAM (about 6 LUT sites per DPR16X4) off the routing and accounts for the EBR above the estimate (`runs/44-ebr-queues`). The flip-flops are the pipeline of 95 or 128 cycles; at two layers the largest groups are the whitening's operand and product registers, the input register (1,380) and the residual's copies of `h` and `−h` held for three cycles (1,620).
- **Cholesky and factor store**, 10,016 LUTs and 32 EBR against 7,500 and 18: two factor lanes with a reciprocal square root table, interpolation and the normalizing shifters each (factor section), and the queues that carry values between steps, 570 DPR16X4 of LUT RAM and 14 EBR.
- **Pilot estimator and symbol store**, 35 and 52 EBR against 32: the estimate store takes 15 EBR per layer (datapath section), where the architecture review had counted 8.
- **Covariance accumulator**, 13 multipliers against 10: the outer product of a residual takes 32 real products per bin (four squared magnitudes and six complex products), and at 2.5 cycles per bin that is 12.8 multipliers.

## Known issues

Each item gives its cause and its record. Targets are the specification's, and none has been eased.

1. **Upgrade closure margin.** On e94516a the upgrade met every clock on its committed seed and on seed 4, with 0.65 and 0.30 ns of datapath slack (`runs/48-release-r22`). With the hard block sites on the same netlist it met on seeds 1 and 4 again (129.43 and 128.95 MHz) and missed the datapath on seeds 2 and 3 (119.27 and 117.10 MHz), on the datapath reset fanout (known issue 29) and an output-link slot path (`runs/52-routing-time`). On the RTL of main only seed 2 was routed, and it missed the datapath at 113.90 MHz on a history read enable (`runs/53-pnr-band-change`).
2. **Place-and-route time.** Router1 had spent most of its search on arcs into multipliers and block RAMs that the static placer had put far from their logic when their row was full near the solver position. `flow/pnr.sh` now places every seed twice and fixes the hard blocks by a minimum-cost assignment from the first placement (floorplan document, Hard block sites). On the netlists of e94516a the slowest seed then routed in 2,153 s (shipping, against a seed ended by the three-hour limit) and 5,227 s (upgrade, against 10,264 s), which sets the limits to 2 h and 4 h, two and a half times the slowest seed (`runs/52-routing-time`). Those times were taken with six runs on one machine, and the limits have not been tried on a slower machine. A release on e94516a had failed the release rule on a second machine that routed 1.9 times slower (`runs/50-release-r22-second-machine`). The seed summary gives each seed's router iterations beside its seconds, so a slower machine is told apart from a harder netlist. The assignment routine was compared with a brute-force search on 300 random matrices outside the test command and has no test in it.
3. **History read path in the shipping image.** On the RTL of main the shipping image met on seeds 1 and 2 (140.08 and 132.77 MHz) and missed on seed 3 (117.47 MHz) on the path from the datapath crossing's address register through the history address compare to the history EBR's read enable, 8.51 ns. The worst paths of seeds 1 and 2 are history paths as well, so the history read request must be decoded into a register before the block RAM (`runs/53-pnr-band-change`). Shipping seed 4 did not finish its second placement's strict legalisation within 33 minutes and was stopped; the cause was not found.
4. **Inferred block RAM reads.** The history buffer and the bin map now read through the EBR output register. The terminal table, the output slots, the snapshot FIFO and the read-only tables (the FFT twiddle table among them, the FFT's worst path out of context) still spend the DP16KD's 4.26 ns clock to output in a cycle (`runs/39-block-ram-output-registers`, datapath and FFT sections).
5. **Frame strobe timing rests on assumed figures.** The toggle's 1.6 ns lower bound rests on an unmeasured global-buffer insertion delay, and the 2 to 10 ns ADC phase window is a testbench figure assumed for the board (interface timing budgets, Frame strobe). `scripts/strobe_delay.py` labels the net into the link copy's flip-flop as the link copy's output, because it matches nets by the flop name they were derived from (`runs/43-release-r20`).
6. **Latency maximum.** The clamp of 3,621 and 3,525 link cycles rests on the modelled one-cycle ODDRX2F latency, the phase check's 2.2 ns bound and at least 2 ns from the reference edge to the end of the marked ADC sample (link section, Latency floor).
7. **Latency floor by arithmetic.** The slot check's floor of 1,894 link cycles with one layer and 1,919 with two keeps one cycle of margin over the routed count path by the arithmetic only, and the stage latencies in `cambric_pkg` must be carried by hand when a unit's delay changes (link section, Latency floor).
8. **Register bus and snapshot limits.** A second access dropped in the control cycle where an access ends without error is not recorded, a dropped read can return the outstanding read's data with a good status, and a snapshot trigger within about 200 µs of an arm after an SDRAM reset is lost (interface document, Where requests meet).
9. **Units over their estimates.** The combiner, the factor engine, the pilot estimator with the symbol store and the covariance accumulator exceed their lines of the parts list, for the causes under "Resources by unit"; the upgrade uses 147 of the 156 multipliers and 200 of the 208 EBR.
10. **Hold is checked by nextpnr's own analysis only.** nextpnr-ecp5 does not hold-check paths between PLL outputs and gives the global network no skew (`tests/cases/pnr_hold_demo`).
11. **PLL lock time.** The ECP5 PLL lock time was not found in the material at hand; the model locks in an assumed 20 µs, and a 15 ms lock would not fit the 1 ms recovery after a reference loss (interface timing budgets).
12. **Coverage below 90% in three units.** `factor_rsqrt` (57.8%) and `factor_lane` (81.8%) count their elaboration-time table functions as unrun lines, and `reg_xing` (87.7%) misses error branches that only its unit bench reaches; `fft_bfly` is at 90.7% (coverage on e94516a, `runs/48-release-r22`).
13. **Top-level case limits.** The cases that land an access in the first control cycle after a domain reset ends (`first_access_*`) hold the domain's reset request by a testbench force and release it in the cycle before the access, because over QSPI the host's next access reaches control about 0.75 µs after the write that ends a `DOMAIN_RESET`. They run on the RTL only, and the capture units are reached through the datapath registers, as they have no port. No case runs the 2^23-word snapshot ring wrap, resets a capture unit inside a strobe, or ends a control reset in the middle of a QSPI transaction, and the datapath and control reset cases cut factor-store writes that every pass rewrites anyway (testbench document).
14. **Runs outside CI.** The gate-level smoke run, the four-state run, coverage, the rate cases and full-size place and route run only on request (`make results`).
15. **Primitive behaviour assumed.** The ODDRX2F latency, the CLKDIVF slip on ALIGNWD and the DELAYF step are modelled from their descriptions, not from silicon or data-sheet figures.
16. **Crossing check limits.** A row of `flow/crossings.csv` matches the destination only, logic in front of an asynchronous reset input is not judged, PLL control inputs are not traced and the reference toggle's insertion delay is not in nextpnr's figure (crossing check).
17. **Link without strobes.** Without strobes the link timeline follows the spacing of the last two strobes, not `FRAME_LEN` (link section).
18. **Capture readers after a datapath reset.** The readers rejoin one frame late because they miss the first frame start (datapath section).
19. **Combiner limits.** The whitened `y` saturates from `|u_i|` = 193 (45.7 dB on one antenna), and the SINR code is taken against the pilot energy, 1.8 to 3.0 dB above a data symbol's (combiner section, review rows CR-2 and CR-10).
20. **Configuration fallback not shown.** The fallback to the shipping image can only be shown on a board. It relies on the ECP5 dual boot behaviour of the Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature", Introduction, the jump command follows Project Trellis `ecpmulti --golden`, and the configuration pins' balls are not in the Trellis database (pin and bank plan, Configuration flash).
21. **Floorplan by name and connectivity.** The flattened netlist carries no instance, so `flow/floorplan.py` assigns a LUT by its placement group or the registers that feed it. Both images hold the six reset flip-flops of each capture unit in a region beside its pins, and a constant cell that the packer puts in a reset copy's slice goes with it. The static placer's final refinement can still move a held cell out of its region, which moved a strobe copy by one to three rows in three of four placement-only runs (`runs/49-capture-reset-regions`). Cells that nextpnr adds in packing, such as carry feed-out cells, keep no prefix of `flow/legalise_order.py` (`runs/43-release-r20`).
22. **Capture state machine proofs at default parameters.** The equivalence and recovery proofs cover the default parameters only (capture section).
23. **Planted-fault run time.** `scripts/mutate.py` runs the unit benches and then the main cases for every testbench fault, so CI time grows with each fault that only a case catches.
24. **Capture reset flip-flops.** The six reset flip-flops of each capture unit are held beside their ADC's pins (floorplan document, Capture reset regions). Placement-only runs put all 24 in their regions on seeds 1 and 2 of both images (`runs/49-capture-reset-regions`); routed figures with these regions are in `runs/53-pnr-band-change` only as far as that run went.
25. **Unused block RAM bank option.** `combiner_bank_ram` keeps an early-address option that no instance uses since the whitening memories moved to block RAM.
26. **Two-layer combiner out of context.** With its memories in block RAM the two-layer combiner reached 166.7 MHz on seed 1 and 162.6 MHz on seed 2, 16 ps short of the 163 MHz target, on the pair stage's SINR coder compare; the worst path of seed 1 runs from a product-term register behind its block RAM to a multiplier input of the third whitening pipeline (`runs/44-ebr-queues`).
27. **Pass controller decode.** The slot about to start is now copied a cycle ahead with its pilot flag, so the start decisions and `lead_info` come from that copy (datapath section); `pass_ctrl` reached 194.3 MHz out of context with the band change, and the path of upgrade seed 2 of release run 22 has not been routed again.
28. **FFT unit limits.** With the registered stage 5 twiddle sums the FFT's last word of a window leaves 47 cycles after the last input word of the next window, one cycle inside the limit of 48, so one more register in the FFT would use the last cycle (FFT section). The FFT unit bench does not cover the second unit's inverted scale register, a scale change with windows in the pipeline, or the netlist.
29. **Datapath reset fanout.** After the hard block fix the worst datapath path of upgrade seeds 1 and 2 on the netlist of e94516a was the single synchronized datapath reset flip-flop driving 2,298 loads across the device (7.04 and 7.70 ns of routing), and the reset nets took much of the early router search (`runs/52-routing-time`). Splitting it into kept copies per unit, as the capture reset was split, has not been done.
30. **Band change coverage.** The band change runs in fourteen top-level cases at one and two layers (`band_*`). No case builds the sequence that the slot band hold guards against, a symbol that fails the slot check while the next pass at the other band writes 3,525 to 3,621 link cycles after its end; it is covered by a testbench assertion and by the link section's arithmetic only. No case changes `LATENCY` at the frame start of a band change. The edge words are zero without the `edge_zero` rule after power-up, so only `band_latency_2l` (816 to 768 to 816 bins) shows the rule. The model has no strobe-restart event and cannot describe a `TABLE_SWAP` written after `BAND` in a later frame, so those special cases of the datapath section are specified but not run. `band_frame_start_*` lands its write by a testbench force on the datapath crossing and runs on the RTL only.
31. **Planted-fault table.** The two `pass_ctrl` rows of `tests/mutants.csv` no longer match their lines after the pass controller changes and are reported as gone, leaving three live rows, the minimum that the run accepts.
32. **History read in a write cycle.** With the history buffer read through the EBR output register, a read of index 0 in a cycle in which an unfrozen buffer writes returns the previous word, to avoid a read-write collision in the block RAM (capture section).
33. **Band of a symbol sent below the floor.** In `latency_below_816_2l` (816 bins, two layers, `LATENCY` 1,200, every symbol invalid) the RTL sent symbol 2.0 with the band bit clear and 768 word slots, where the link section gives the band of the datapath's latest pass, 816 bins. Every other symbol of the case and all other finished cases passed. The case passed on release 1.0, so the per-slot band register and its hold are the likely cause; it has not been traced.
