# Strobe hand-over across the device: four timed stages to the copies

The strobe input of `runs/35-strobe-input` loaded every copy at `ref_slot` straight from the register at the pin. The pin is AC31 at the right edge (tile x 126, y 89) and the capture copies must sit beside the ADC pins at the left edge, so that path had about 124 tiles and a LUT in one 8.14 ns datapath cycle. nextpnr-ecp5 takes no multicycle exception, and the pin cannot move because the boards are in the field.

Commit 34327fd takes the strobe into `strobe_taken` beside the pin at `ref_slot` and carries it to the copies over two chains of three free-running datapath flops, one to the four capture copies and one to the datapath and link copies. Every copy changes four datapath cycles later, which is again a reference edge, so each hop is an ordinary one-cycle path that nextpnr times, and `ref_slot` no longer reaches the far side. `flow/floorplan.py` holds each capture copy beside its ADC's pins and the capture chain's middle flop halfway (x 58 to 72, y 56 to 76), one flip-flop a region, in both images. The timelines and the capture marks follow the copies, so all of them move one reference period (32.55 ns, three link cycles, two samples) later against the strobe. The floor and the maxima are counted from the copies' edge R' and do not change. The testbench places R' two reference periods after the strobe's edge (`HANDOVER` in `tb_top`, `HANDOVER_PERIODS` in the model), and `make_diag_cases.py` aims its resets 33 ns later.

## Small routed test

`tests/cases/strobe_route/run.sh OUT SEED` synthesizes `strobe_input` with `clock_gen`, `link_clocking`, `link_phase`, one ODDRX2F on a link pin and a capture synchronizer on each ADC bit clock, on the pins of the full design, and places and routes it with `flow/floorplan.py` (`FLOORPLAN_IMAGE=ship`), no allow-fail option, one thread. `hops.py` then reads the report, prints the routed delay of each stage and fails if the worst datapath path exceeds 8.14 ns or a stage's net is missing. The same script ran on a copy with the previous `strobe_input` (copies loaded at `ref_slot`) and the floorplan without the middle region.

```
Info: IOLOGIC component u_strobe_input.u_io connected to PIO Bel X126/Y89/PIOC
worst datapath path 3.14 ns of 8.14 ns: frame_strobe$tr_io$IOL (126, 89) -> u_strobe_input.seen_LUT4_Z_C_TRELLIS_FF_Q (122, 57)
  strobe_taken to the first stages                  2.32 ns routing, 2 loads
  capture chain, near to middle                     1.87 ns routing, 1 loads
  capture chain, middle to far                      2.38 ns routing, 1 loads
  capture chain, far to the four copies             2.47 ns routing, 4 loads
  link and datapath chain, all three stages         1.20 ns routing, 3 loads
```

and on the previous structure, seed 1:

```
Info:   clk-to-q  0.50  0.50 Source frame_strobe$tr_io$IOL.INFF
Info:    routing  2.57  3.07 Net u_strobe_input.u_io_Q[0] (126,89) -> (124,52)
Info:    routing  3.68  6.93 Net u_strobe_input.u_io_Q_LUT4_D_Z (124,52) -> (39,51)
Info:    routing  2.29  9.39 Net u_strobe_input.seen (39,51) -> (7,33)
ERROR: Max frequency for clock           '$glbnet$dp_clk': 106.47 MHz (FAIL at 122.88 MHz)
```

| Seed | Previous structure, worst datapath path | With the stages, worst datapath path | Longest stage route | Capture copy to synchronizer | Link copy to link flop |
|---|---|---|---|---|---|
| 1 | 9.39 ns, fails | 3.14 ns | 2.47 ns | 0.91 to 0.94 ns | 1.36 ns |
| 2 | 9.70 ns, fails | 3.12 ns | 2.77 ns | 0.79 to 0.94 ns | 1.23 ns |
| 3 | 9.16 ns, fails | 3.12 ns | 2.84 ns | 0.94 ns | 1.24 ns |
| 4 | 9.43 ns, fails | 3.27 ns | 2.60 ns | 0.79 to 0.94 ns | 1.23 ns |

With the stages the worst datapath path is no longer on the strobe's route to the copies: it is the hop from the pin register to `strobe_caught`, which the placer put 32 rows down towards `link_phase`, or a path inside `link_phase`. The bounds are 1.9 ns into a capture synchronizer and 2.6 ns into the link. `scripts/crossings.py` on the routed design of seed 1 passes the strobe register (IOLOGIC, `FF.INREGMODE` = `FF`, CLKOP) and the four copy rows (0.91 to 0.94 ns against 1.90). The rows of the units that the test leaves out match nothing and fail there, and the test's own link flop has no row.

`hops.py` fails on the previous structure's report, on the 9.39 ns path and on the missing stage nets.

## Synthesis and crossings

`make synth-ship synth-upgrade` with `build/` a link to the scratch folder, then `scripts/crossings.py` on both netlists: 106 passed, 0 failed. Both netlists keep the three capture stages, the three link and datapath stages, the four capture copies, `ref_copy` and `link_copy_n` as separate flip-flops, and `u_strobe_input.u_io` carries `syn_useioff`. The shipping image has 47,245 flip-flops and 26,750 LUT4, the upgrade 62,943 and 34,526.

## Simulation

All on the RTL of 34327fd (a later commit changes one comment in `strobe_input.sv`), with `build/` in a scratch folder, two simulations at a time, on a machine shared with place-and-route runs.

| Run | Command | Result |
|---|---|---|
| Lint | `make lint` | clean, both images |
| Model tests | `python3 -m pytest -q tests/model` | 240 passed (41 s) |
| Unit benches | `scripts/run_unit_tb.py --jobs 1` | 7 passed |
| Capture unit proofs | `make formal` | equivalence and recovery proved, both planted faults caught |
| Main cases, before the capture chain was split from the datapath and link chain | `scripts/run_tb.py --jobs 2 --main` | 8 passed (608 s) |
| Every case but the four 252-symbol rate cases | `scripts/run_tb.py` in three groups: 10 cases of a first run that was stopped after them and checked with `--check-only`, 45 cases and 18 cases with `--jobs 1` each, and one case again after its fix | 73 cases: 70 passed, 3 failed |

The sweep passed in both runs (410 and 443 s): word times identical at steps 0 to 11 and three link cycles later at steps 12 to 15, marks two samples later there, every step against the model. `strobe_width_768_1l`, `strobe_reset_768_1l` and `strobe_stop_768_1l` passed, as did every latency case (floor 1,894 and 1,919, under the floor at 1,893 and 1,918 sent invalid, middle, maximum 3,621 and 3,525, below, change, drop, both 32-symbol maximum cases), both reference-loss cases (alignment 27.3 µs after the return), every reset case of both bands other than the three below, both `diag_lanes` cases and the eight main cases.

`reset_dp_pass_768_1l` first failed: its datapath reset, aimed 33 ns later than on the branch, landed at 169 output pairs, 672 covariance chunks and 138 factor pairs, against the 671 chunks it expected. `PASS_CUT` takes the reported 672, and the case then passed. `reset_dp_pass_816_2l` landed at the 162, 644 and 131 that it expects.

The three failures all show `link_clk pair not 1100 in 1 link cycles`, a link reset that lands in the first half of a link cycle and cuts the clock pair's last cycle (README, known issue 7):

| Case | Before (main, RTL of 8428a00) | With the stages |
|---|---|---|
| `link_reset_frame32_816_2l` | fails | fails |
| `reset_ctrl_odd_768_1l` | passes | fails: the control reset's link reset now lands inside the link cycle at 1,943.755 µs, whose clock nibble reads `1000` |
| `reset_ctrl_odd_816_2l` | passes | fails, the same |

`make_diag_cases.py` aims the control reset from the datapath timeline, which now starts 65 ns later against the strobe, and the control clock is not related to the link clock, so the reset falls at another phase of the link cycle. The cases are kept as they are.

## Checks seen failing

Each check that the revision added was run on a copy of the RTL with one fault:

| Copy of the RTL | Case | Result |
|---|---|---|
| both chains one flop shorter, copies three datapath cycles after `strobe_taken` | `short_768_1l` | fails: `strobe copies 1 1111 0 changed -8.138 ns from a reference edge` (76 times), from the copy assertion of `tb_assert` |
| `strobe_caught` not used | `strobe_width_768_1l` | fails: the first frame's symbols invalid (`symbol 0.0 ... layer 1 flags 2, expected 3`) |
| `link_tx` and `dp_timeline` strobe registers reset to "strobe low" | `strobe_reset_768_1l` | fails: `SLIP_COUNT` 1 and every word 116 link cycles late (`first word at latency 2516, LATENCY 2400`) |
| `link_tx` without the below-floor rule | `latency_under_floor_816_2l` | fails: symbols valid at 1,918 (`symbol 2.2 ... valid, expected invalid`) |

`hops.py` failed on the previous structure (above). `scripts/crossings.py` failed where it must on two bad inputs:

- the routed shipping seed 2 of the sixteenth run (RTL of 8428a00, before the strobe input): `FAIL strobe register`, 0 input registers and six fabric flops on the pin's net, and the two new strobe rows matched nothing there (47 passed, 3 failed);
- the small routed test of seed 1 checked against a copy of `flow/crossings.csv` with the capture copy bound lowered from 1.90 to 0.50 ns: `FAIL over bound` on all four copies (0.91 to 0.94 ns).

The sweep's own step comparison was not run on a faulty copy.

## Not checked

No full image with the stages has been placed and routed, so the routed bounds of the strobe rows, the register's packing on every seed and the legalisation of the five single-flop regions among the full designs' cells are open. `make pack` was not run. The gate-level smoke run, the four-state run, coverage and `make mutants` were not run; the four 252-symbol rate cases were not run.
