# Run records

Each folder records one run that decided something: its commit, the command, report excerpts, a placement picture where the run produced a routed design, and what it decided. The table is the history of the release attempts and of the verification runs, oldest first. The project README gives the present status and takes its figures from the latest records.

## Place and route

| Run | Commit | Images | Result | What followed |
|---|---|---|---|---|
| `01-trial-ship` | early top level | shipping, seed 1, allow-fail | placed and routed, timing failing | the first view of the whole device |
| `03-release-ship` | 7db2e91 | shipping, seeds 1 to 4 | datapath 86.7 to 100.1 MHz, held by the combiner | combiner rebuilt twice |
| `04-release-upgrade` | 7db2e91 | upgrade | placement did not legalise at 97% of the logic cells | third combiner structure |
| `05-ooc`, `06-engines-ooc` | 7db2e91, later | every unit alone | figures per unit against 163 MHz | per-bin engines reworked until above 163 MHz |
| `07-release-r1` | 9ef06d5 | both | shipping missed, upgrade did not route | fixes of the limiting paths |
| `09-release-r2` | 3ae4fee | both | shipping met on seed 1, upgrade did not route | front-end operands and history read data registered |
| `11-release-r3` | d7a8b5a | shipping | met on seeds 1 and 4 | snapshot writer and pivot count paths |
| `12-release-r4` | 1bb4be6 | shipping | none met, four new paths | reference toggle on a global buffer |
| `13-release-r5` | 20983ff | shipping | seed 1 met | capture decode and start events |
| `14-release-r6` | 9403823 | shipping | none met | history writes and pass start flags registered |
| `17-release-r7` | 2db5348 | shipping | none met | timeline counters and FFT scale registers |
| `18-release-r8` | f236e8e | shipping | three seeds finished, none met | timeline restart as a register, snapshot writer inputs |
| `19-release-r9` | 9e03a78 | shipping | met on seeds 3 and 4 | timeline restart decided three cycles ahead |
| `20-release-r10` | 64f62a7 | shipping | met on seeds 2 and 3, seed 1 did not route | one-hot capture state machine |
| `21-release-r11` | 7516986 | shipping | met on seeds 1, 2 and 3 | link phase flag registered |
| `23-upgrade-floorplan` | f3b878b (RTL of 2ac6ab3) | upgrade | regions gave the first complete route, 113.30 MHz | datapath register read select |
| `25-release-r12` | f3b878b (RTL of 2ac6ab3) | shipping | met on seeds 1, 2 and 4 | the RTL of the releases until 8428a00 |
| `26-release-r13` | 289a59a | both, regions on both | shipping captures missed on two seeds | regions kept for the upgrade only |
| `27-release-r14` | efc6677 with the status register of 289a59a | both | shipping met on seeds 2 and 3 only; upgrade datapath met on its two finished seeds, captures 0 and 1 missed | status register held back; capture bands needed |
| `28-release-r15-upgrade` | efc6677 | upgrade | datapath 79.78 and 91.54 MHz on two finished seeds | status register in both images with capture bands (8428a00) |
| `30-release-r16` | 8428a00 RTL, floorplans up to 08f3d07 | both | capture bands and carved regions stalled the static placer's legalisation; shipping without regions met on seeds 2 and 3, missed on 4, committed seed 1 ended by the time limit; no upgrade seed placed | rectangular upgrade regions again; the capture columns need another way |
| `32-release-r17` | cbd3ae0 (RTL of 9e0ae3f) | both, `make release` from a clean clone | shipping met on seeds 1, 2 and 3, release rule passed; upgrade missed on both routed seeds (datapath 85.40 and 90.92 MHz), committed seed ended by the four-hour limit | capture and history cells to be legalised first (`34-legalisation-order`) |
| `38-release-r18` | 662e305, `make release` from a clean clone | both | shipping met on seeds 1 and 4, release rule passed; upgrade met every clock on seed 2, committed seed 1 and seed 4 ended by the four-hour limit; four-state run failed on the link pin check | upgrade routing demand before any further sweep; snapshot writer load decisions split |
| `41-release-r19-partial` | c38a8c4, `make release` from a clean clone, read while routing | both | shipping met on seeds 1, 2 and 4, release rule passed; committed upgrade seed routed, datapath 117.41 MHz, other clocks met; upgrade seeds 2 to 4 unfinished when read; rate cases fail | rate-case cause, upgrade datapath path |
| `43-release-r20` | 0b4fb72, `make release` from a clean clone | both | shipping met on seeds 1, 2 and 4, release rule passed; upgrade met every clock on seed 4 only, committed seed 117.41 MHz on a capture reader's comparator chain, seed 2 on the register read select; crossings clean on all eight seeds | read select and capture reader window fixed (cf3d8e5) |
| `45-read-select-capture-ebr` | cf3d8e5, `make pnr` from an empty `build/` | both | shipping met every clock on all four seeds; upgrade seed 3 met, seeds 2 and 4 missed the datapath on the allocation table's terminal address, committed seed unfinished after 9,918 s of routing; block RAM queues did not shorten the upgrade's routing | terminal table address registered; upgrade routing congestion |
| `46-release-r21` | c104f4f, `make release` from a clean clone | both | shipping met every clock on all four seeds, release rule passed; allocation table path gone; upgrade seeds 3 and 4 met the datapath but missed a capture clock on capture units spread over half the device, seeds 1 and 2 missed the datapath on FFT butterflies; crossings clean on all eight seeds; every case, gate-level and four-state runs pass | capture regions in the upgrade floorplan (e055347); FFT butterfly placement open |
| `47-capture-regions` | e055347 floorplan on the netlist of c104f4f | upgrade | placement-only trials of four region shapes: narrow capture regions stalled the legaliser on seeds 1 and 2, regions of x 0-40 and 20 rows beyond the pins legalised on all four seeds with every capture cell within x 2-40; their place and route routed more slowly than without and was ended unrouted by a machine stop | capture regions taken out of the upgrade floorplan again in 7e215fd, the capture reset split in the RTL instead |
| `48-release-r22` | e94516a, `make release` from a clean clone | both | release rule passed for both images: shipping met on seeds 1, 3 and 4 (seed 2 ended by the three-hour limit, 176 arcs left), the upgrade on its committed seed 1 (datapath 133.58 MHz) and on seed 4 (127.53 MHz); seeds 2 and 3 missed capture clocks on far-placed reset flip-flops and the datapath on a pass controller path and a history read; crossings clean on seven routed seeds, flash built and checked | release 1.0 marked on e94516a; capture reset flip-flops to be held beside their pins |
| `49-capture-reset-regions` | floorplan of the commit that adds this record, netlists of db3ec8a | both | placement only, seeds 1 and 2: the six reset flip-flops of every capture unit held beside its pins legalised on all four placements, with all 24 in their regions; capture estimates up on 13 of 16 clocks; one strobe copy left its region on three placements | reset regions kept in the floorplan; routed run still to be made |
| `50-release-r22-second-machine` | db3ec8a (RTL of e94516a), `make release` from a clean checkout on a second machine | both | same figures on every finished seed, routing about 1.9 times slower; the four-hour limit ended upgrade seeds 3 and 4, so the upgrade met on its committed seed only and the release rule failed there | the release 1.0 verdict depends on the machine; routing time made part of closure |
| `51-band-change-scenario` | fadd230 (model) | model | the band change 768 to 816 bins in a scenario with interferers in the common and the edge bins: the common bins keep 27.1 to 27.5 dB through the change where a fresh start at 816 bins needs six frames, the edge bins converge within one frame, every figure within 0.01 dB of the twin | grid-pair store addressing kept |
| `52-routing-time` | e94516a netlists, flow after it | both, seeds 1 to 4 | router1's search went to arcs into the full multiplier and block RAM rows, fed from blocks the static placer had legalised across the device; with every multiplier and block RAM fixed near its logic from a first placement the slowest seed took 2,153 s (shipping) and 5,227 s (upgrade) against 10,800 s (ended) and 10,264 s, every shipping seed met, the upgrade on seeds 1 and 4 | two placements per seed, limits of 2 h and 4 h; the datapath reset's single flop now limits upgrade seeds 1 and 2 |
| `53-pnr-band-change` | c97e78d (band change and timing fixes, two placements per seed) | both | shipping seeds 1 and 2 met (140.08, 132.77 MHz), seed 3 missed on the history read enable, seed 4 stalled in legalisation; upgrade seed 2 missed (113.90 MHz) on a history read enable, seeds 1, 3 and 4 unfinished | history read request to be registered before the EBR |
| `54-release-1.1-first-attempts` | 178f41f, 5099e94, `make release` from clean clones | both | 178f41f: four of eight first placements stalled in strict legalisation (held flip-flops with no tile of their clock and reset), stopped; 5099e94 with those flip-flops on fixed sites: every placement legalised, shipping seeds 2 to 4 met (134.16 to 148.99 MHz) and the committed seed 1 missed (120.79 MHz) on a history read decode shared by synthesis; upgrade figures in the record | each history buffer decodes from its own kept copy of the request; release run of 53b189c |
| `55-release-1.1` | 53b189c, `make release` from a clean clone | both | shipping met on seeds 1, 3 and 4 (146.39 to 146.71 MHz), seed 2 ended by the two-hour limit; upgrade missed the datapath on all four seeds (88.50 to 116.33 MHz, committed seed 100.48 MHz) on history buffer, register crossing and capture synchronizer cells pulled across the device; crossing check failed on upgrade seeds 1 and 3 (strobe copies on their fixed sites) | upgrade control units to be held by their logic |
| `56-ship-seed2-routing-tail` | 53b189c netlist, shipping seed 2 repeated with the router's debug output | shipping | the tail that ended seed 2 is the constant-0 net's arcs into the multipliers' RST0 and CLK1, routed last from one LUT at (10, 17) into the full rows 34 and 58 (99.7% of the search after iteration 401,000); the same netlist with a local zero LUT on each RST0 routed in 422 s | multiplier resets from local zero LUTs, unused controls open (fabca38) |
| `57-release-1.1-f5ef68d` | f5ef68d, `make release` from a clean clone | both | shipping met on all four seeds (139.84 to 149.30 MHz, routing 498 to 716 s); upgrade missed the datapath on all four (95.99 to 119.39 MHz) and captures 1 and 2 on seed 4, each on a single register that the legaliser put 63 to 129 tiles from its logic; crossing check clean (424 groups) | crossing, history trigger and strobe synchronizer fixes kept; upgrade legalisation displacement open |
| `58-release-1.1-fabca38` | fabca38, `make release` from a clean clone | both | every seed of both images routed within half its limit (slowest whole seed 2,363 s shipping, 7,039 s upgrade, no routing tail); shipping met on seeds 1 and 3 (125.52, 132.43 MHz), seeds 2 and 4 missed (111.00, 111.59 MHz) on the pass controller's start slot; upgrade missed on all four (105.11 to 121.11 MHz) on single registers displaced by legalisation; crossing check clean | local multiplier resets kept; legaliser's control sets to be cut |
| `59-upgrade-sync-reset-trial` | fabca38 RTL, upgrade synthesized with synchronous sets and resets as logic, placement only | upgrade | LSR nets 433 to 68; strict legalisation's added wirelength about 208,000 to 215,000 down to 116,955 to 124,896 on first placements; seed 1: far flip-flops 1,204 to 654, placer estimate 76.30 to 94.98 MHz, for 2,462 more LUT4; not routed | mapping adopted in the flow for both images (38185f0) |
| `60-verification-release-1.1` | f5ef68d, a0ca24f and ca87c5c (release RTL) | both | coverage, every top-level case, rates, gate-level and four-state runs, units and out-of-context timing of the release RTL | figures of the README's status |
| `61-release-1.1-bd1b4f0` | bd1b4f0, `make release` from a clean clone | both | shipping met on all four seeds (140.88 to 147.34 MHz); upgrade datapath met on all four (127.08 to 145.37 MHz), capture 1 missed on the committed seed 1 (157.11 MHz) on the capture unit's state check through a carry chain; every seed routed within a third of its limit; crossings clean | flip-flop mapping kept; capture state check registered without a subtract (ca87c5c) |
| `62-release-1.1-ca87c5c` | ca87c5c, `make release` from a clean clone | both | shipping met on all four seeds (139.90 to 148.92 MHz); upgrade met on seeds 2 to 4 (126.77 to 147.25 MHz) and missed the datapath on the committed seed 1 by 0.11 ns (121.20 MHz) on the crossing's request decode; every capture clock met; every seed within half its limit; crossings clean | release rule not met for the upgrade; crossing request to be copied beside the register port's decode |
| `63-release-repairs-stopped` | RTL of 6cfd657 without the FFT's cut-window change, `make release` from a clean clone, stopped | both | shipping seeds 2 to 4 met, the committed seed 1 missed at 117.98 MHz on the pass controller; stopped while the upgrade routed, when the late-strobe case showed the FFT's tag of a cut window as a second cause of the symbol-store fault | FFT mended, release run again on 6cfd657 |
| `64-release-1.1-6cfd657` | 6cfd657 (clone of 274c15c), `make release` from a clean clone | both | shipping met on all four seeds (135.23 to 145.03 MHz); upgrade met on the committed seed 1 and seed 3 (133.48, 146.03 MHz), seeds 2 and 4 missed on the pass controller's `bad` path; seed summary passes both images; routed crossing check fails the link clock sample row with no figure on every seed; upgrade seeds 2 and 4 over half the routing limit; flash built | release rule of the seed summary met, release run failed on the crossing check |
| `66-release-1.1-d554802` | d554802, `make release` from a clean clone | both | shipping met on all four seeds (140.06 to 152.49 MHz); upgrade met on seeds 1, 2 and 4 (127.67 to 136.31 MHz), seed 3 missed the datapath by 0.08 ns on the pass controller's `symbol_done` to `fire_select` path; every seed within half its routing limit; seed summary passes both images; routed crossing check fails the link clock sample row with no figure on every seed; flash built | release 1.1 aim met in both images, release run failed on the crossing check |
| `68-release-1.1-ac4e2dd` | ac4e2dd, `make release` from a clean clone | both | shipping met on all four seeds (132.61 to 145.54 MHz); upgrade met on seeds 1 and 2 (137.36, 138.20 MHz), seed 3 missed the datapath by 0.21 ns in the snapshot writer's queue load, seed 4 capture 1 by 0.12 ns on a history bit placed 40 columns away; every seed within half its routing limit; seed summary passes both images; routed crossing check fails the link clock sample row with no figure on every seed; flash built | release 1.1 aim missed in the upgrade image, the snapshot writer's load given its own inputs for the next layout |
| `70-release-1.1-7576405` | 7576405, `make release` from a clean clone | both | shipping met on all four seeds (136.05 to 146.74 MHz); upgrade met on seeds 1 and 2 (139.65, 133.30 MHz), seed 3 missed the datapath by 0.33 ns on the pass controller's start path, seed 4 the datapath by 1.31 ns on the front end's gap count and capture 1 by 0.04 ns on the capture history bit placed far away; every seed within half its routing limit; seed summary passes both images; routed crossing check fails the link clock sample row with no figure; flash built | release 1.1 aim missed again in the upgrade image; the gap count, the history bit and the start path are the fixes for a next layout |
| `39-block-ram-output-registers` | 3cb5d6f and later | changed units alone, synthesized netlists of both images | the symbol, estimate and factor store reads had reached their registers after up to 7.34 ns in the seventeenth run; with the EBR output registers no changed unit is limited by a block RAM read out of context, and no latency moved | not placed and routed on the full device |
| `44-ebr-queues` | 0b4fb72, 937d779 to 2bf4b19 | changed units alone, synthesized netlists of both images | the factor queues and combiner memories that give back the most LUT RAM per EBR moved to block RAM at unchanged latencies: upgrade 1,656 to 997 DPR16X4 and 155 to 200 EBR, shipping 1,356 to 822 and 126 to 164; every unit above 163 MHz out of context; every non-rate case passes | not placed and routed on the full device |

## Verification

| Run | Commit | What |
|---|---|---|
| `02-scenarios` | 30c9cc8, 3ae4fee | model scenarios against the floating-point twin, both bands |
| `08-coverage`, `15-coverage-r5`, `24-coverage-2ac6ab3` | 3ae4fee, 20983ff, 2ac6ab3 | line coverage of the top-level cases |
| `10-gate-fourstate`, `16-gate-fourstate-f236e8e`, `22-gate-fourstate-2ac6ab3` | 3ae4fee, f236e8e, 2ac6ab3 | gate-level smoke run and four-state run |
| `29-rates-full-length` | ead566f (RTL of 8428a00) | the stated rates from 252-symbol frames at both bands and layer counts |
| `31-verification-8428a00` | 8428a00 and later, same RTL | every top-level case, the upgrade-band twins, coverage, gate-level and four-state runs, the test command |
| `33-link-reset` | 2aec981, 0bde166 | the link reset taken on the link clock: the two new pin and serializer checks before and after, the reset, latency and main cases, unit benches, crossing structure |
| `34-legalisation-order` | cbd3ae0 netlists | placement-only runs with the capture and history cells legalised first: better capture and datapath estimates on all four placements |
| `35-strobe-input` | 7ef7054 to f1cc4b1 | the frame strobe's I/O register: synthesis, a small place-and-route test, the crossing check, the strobe cases |
| `36-strobe-handover` | 34327fd | the strobe's stages from the pin to the copies: a small routed test on four seeds against the previous structure, synthesis and crossings of both images, the top-level cases, checks seen failing |
| `37-strobe-link-reset` | 9234626 | the strobe input combined with the link reset: every case but the rate cases, unit benches, synthesis and crossing structure of both images, the small routed test, the strobe regions' cells, every new check on a bad input |
| `40-fourstate-precision` | 662e305 and the fix after it | the four-state run failing on the PLL model's delays rounded to 1 ps, the models at 1 fs, gate-level and four-state runs, unit benches, the top-level cases |
| `42-rates-strobe-input` | ba6fd7e | the rate cases' stale ADC phases found by bisection, case writer and rate measurement fixed, all four rate cases and rates pass |
| `65-verification-6cfd657` | f1adaa9 and 6cfd657 | the new tests of the repairs seen failing before and passing after, every top-level case, rates, gate-level and four-state runs, proofs, units and out-of-context timing |
| `67-verification-d554802` | 5309c2c and d554802 | the new tests of the second repairs seen failing before and passing after, every top-level case, rates, gate-level and four-state runs, unit benches, units and out-of-context timing |
| `69-verification-ac4e2dd` | 804bc79, ac4e2dd and 7576405 | the new tests of the third repairs seen failing before and passing after, every top-level case, rates, gate-level and four-state runs, unit benches, units and out-of-context timing; the snapshot writer's proof and cases on 7576405 |
