# Out-of-context timing of every unit

`make ooc` (`scripts/run_ooc.py`) on the RTL of commit 7db2e91: each unit synthesized alone with `flow/ooc.tcl` and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq F --placer static --threads 1`, seed 1, four units at a time. The run was stopped by its 90-minute limit while the symbol store was still in the static placer, so the runner printed no table; the figures below are the final `Max frequency` lines of each unit's own log. Per-bin engines are timed against 163 MHz, a third above 122.88 MHz, the capture unit against 245 MHz and the link side of the output link against 122.88 MHz. The capture unit and the output link use the fabric stand-ins of `flow/ooc_stand_ins.sv` for their I/O primitives.

| Unit | LUT4 | CCU2C | FF | DP16KD | MULT | MHz | Target | Met |
|---|---|---|---|---|---|---|---|---|
| front_end | 224 | 121 | 660 | 1 | 3 | 178.16 | 163 | yes |
| fft1024 | 8,031 | 970 | 3,444 | 7 | 16 | 172.59 | 163 | yes |
| pass_ctrl | 232 | 20 | 173 | 0 | 0 | 166.61 | 163 | yes |
| pilot_estimator, 1 layer | 751 | 272 | 1,909 | 15 | 0 | 184.91 | 163 | yes |
| pilot_estimator, 2 layers | 1,232 | 544 | 2,965 | 30 | 0 | 188.43 | 163 | yes |
| alloc_table, 1 layer | 135 | 0 | 130 | 4 | 0 | 183.39 | 163 | yes |
| alloc_table, 2 layers | 186 | 0 | 195 | 6 | 0 | 189.90 | 163 | yes |
| cov_accum | 1,675 | 819 | 4,107 | 22 | 13 | 140.10 | 163 | no |
| factor_engine | 5,699 | 1,806 | 15,451 | 2 | 20 | 162.60 | 163 | no |
| factor_store | 18 | 0 | 20 | 16 | 0 | 272.85 | 163 | yes |
| combiner, 1 layer | 13,443 | 3,317 | 19,163 | 1 | 37 | 112.64 | 163 | no |
| combiner, 2 layers | 24,553 | 5,946 | 33,417 | 2 | 73 | 73.65 | 163 | no |
| adc_capture | 307 | 49 | 331 | 0 | 0 | 264.34 | 245 | yes |
| output_link, 1 layer | 1,201 | 149 | 1,426 | 8 | 0 | 204.46 / 153.54 | 163 / 122.88 | yes |
| output_link, 2 layers | 1,268 | 149 | 1,490 | 16 | 0 | 208.03 / 154.99 | 163 / 122.88 | yes |
| symbol_store | | | | | | not finished | 163 | no |

What it decided:

- The combiner is the unit that holds the datapath clock, at both layer counts, and the covariance accumulator and factor engine also need work before the full device can meet 122.88 MHz: the factor engine misses by 0.4 MHz and the covariance accumulator by 23 MHz on this seed, against 176.9 and 173.9 MHz in the runs recorded in their sections.
- The symbol store does not converge in the static placer out of context (it did with the heap placer, 194.1 MHz, recorded in the datapath section); `make ooc` should give it the heap placer or a time limit of its own.

## Per-unit placer and limit, symbol store, capture pipelining (2026-12-20)

RTL: commit 5fd282d. The symbol store, the capture unit and everything they use are unchanged between 7f387df and 9860382 apart from `adc_capture` itself.

We changed `scripts/run_ooc.py` so that `make ooc` can no longer hang on one unit:

- `flow/ooc_units.csv` now gives each unit its nextpnr placer and a time limit in minutes. The symbol store gets the heap placer, and every other unit keeps the static placer.
- The limits are 20 minutes per unit, 30 for the FFT, the factor engine and the symbol store, and 40 and 120 for the combiner at one and two layers, which took 14 and 72 minutes in the run above.
- Each tool runs in its own process group. A unit that passes its limit has the group killed and is reported as failed with the reason, and the other units go on.
- `--seed N` is passed to nextpnr (default 1), `--out DIR` names the build folder, and `--jobs` now defaults to 4 instead of every core.
- The table gives LUT4, CCU2C, FF, DP16KD, MULT18X18D and LUT RAM (TRELLIS_DPR16X4) per unit, with the placer, the minutes taken and Fmax against the target. The exit status is 1 if any unit misses its target, has no figure or cannot run.

Units run with the new runner, seed 1, one unit at a time:

| Unit | LUT4 | CCU2C | FF | DP16KD | MULT | LUT RAM | Placer | Minutes | MHz | Target | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|
| symbol_store | 44 | 22 | 356 | 16 | 0 | 0 | heap | 0.1 | 195.0 | 163 | yes |
| adc_capture of 7f387df | 307 | 49 | 331 | 0 | 0 | 14 | static | 0.6 | 259.8 | 245 | yes |
| adc_capture, flags only | 310 | 53 | 352 | 0 | 0 | 14 | static | 0.6 | 272.8 | 245 | yes |
| adc_capture, flags and reset chain | 309 | 53 | 352 | 0 | 0 | 14 | static | 0.6 | 275.5 | 245 | yes |

The symbol store now finishes in under a minute where the static placer had not converged in 90 minutes. The first capture row is the unchanged RTL under the same runner and seed, 4.5 MHz below the 264.34 MHz of the run above.

The runner was checked on a list that it must fail (seed 2, two jobs): the symbol store on the static placer with a 1-minute limit, the capture unit against 400 MHz, and `alloc_table_1l` as listed. It printed

```
symbol_store             44     22    356     16    0      0  static   1.0  -                -       -  NO
                     error: place and route ran past the unit's limit of 1 min
adc_capture             310     53    352      0    0     14  static   0.6  clk          278.1  400.00  NO
alloc_table_1l          135      0    130      4    0      0  static   0.5  clk          187.8  163.00  yes
1 passed, 2 failed
```

and exited with status 1 after 63 s, and no nextpnr process was left running. The whole `make ooc` list was not run again.

### Capture clocks in the full device

The release route of the shipping image (design of 7db2e91) met all four capture clocks only on seed 3. Its critical paths on seeds 1 and 4 ran through up to seven logic levels of the alignment state machine, with 3.1 to 4.3 ns of routing. On seed 2, the worst seed, both failing clocks were held by the reset net alone:

```
Info:   clk-to-q  0.40  0.40 Source rst_TRELLIS_FF_Q.Q
Info:    routing  5.61  6.00 Net cap_rst[2] (46,5) -> (3,88)
Info:      setup  0.29  6.29 Source ..._TRELLIS_FF_Q_1.LSR
```

We made two changes to `adc_capture` (capture section of the specification, Resources and timing):

- every compare that the state machine or a counter enable uses is a flop set one cycle ahead from the counter's next value, so it equals the plain compare in every cycle;
- the domain reset is retimed through two local flops, each set asynchronously by the one before it, so that every reset net has two ends.

The behaviour is unchanged apart from a reset release two bit-clock cycles (10.9 ns) later. A lockstep testbench run outside the repository drove the new and the old `adc_capture` from one ADC model (deterministic IDDRX1F, old reset released two cycles late) through lock, a frame-lane error, a 500 ns dropout with a 2-bit slip, a 103 ns dropout, a capture reset and strobes one sample early, one late and five late. Outputs, state, timer, tap and delay controls matched on every cycle for 8 seeds with `SCAN_SAMPLES` = 8 and 3 with 128, and every flag equalled its compare. A copy with the seek flag compared against `target` instead of `target - 1` failed on the first seek. The top-level cases `short_768_1l`, `dropout_768_1l`, `pattern_error_768_1l`, `drift_816_2l` and `cap_reset_768_1l` pass on 9860382 with this unit, and the antenna returns 504 and 506 µs after the fault as before (`dropout_slip_768_1l` also passed, on 7f387df with the first version of the unit).

A first version set both local reset flops from `rst`. Its post-placement estimates were no better than those of the release run, and since `rst` still had to reach the second flop next to the capture logic we stopped its seeds 1, 2 and 4 before routing finished and changed the chain.

The shipping image of 9860382 with this unit was then placed and routed with the options of `flow/pnr.sh` (static placer, `--threads 1`, no allow-fail option) on seeds 1, 2 and 4, three at a time. Only seed 4 finished (54 minutes). Seeds 1 and 2 had not finished routing after 78 minutes and were stopped, so they have no figure.

| Clock (MHz) | Target | Release s1 | Release s2 | Release s3 | Release s4 | New s4 |
|---|---|---|---|---|---|---|
| capture 0 | 184.32 | 171.35 | 215.47 | 236.02 | 212.49 | 211.28 |
| capture 1 | 184.32 | 176.46 | 238.15 | 207.47 | 202.39 | 195.81 |
| capture 2 | 184.32 | 200.76 | 158.96 | 185.22 | 179.50 | 186.29 |
| capture 3 | 184.32 | 209.38 | 159.13 | 187.51 | 191.75 | 168.95 |
| datapath | 122.88 | 100.13 | 88.63 | 86.73 | 87.03 | 92.82 |

Other units changed between 7db2e91 and 9860382 (the FFT among them), so the datapath row is no comparison. It is listed to show that the route is of the full image.

The capture target is still missed. On seed 4 the reset is no longer on a worst path, and capture 3 is held by the word enable of the FIFO write side:

```
Info:   clk-to-q  0.40  0.40 Source g_adc[3].u_capture.found_slip_TRELLIS_FF_DI.Q
Info:    routing  0.77  1.16 Net ... (40,53) -> (39,50)
Info:    routing  2.64  4.63 Net g_adc[3].u_capture.running_TRELLIS_FF_Q_CE_LUT4_Z_D[2] (39,50) -> (10,20)
Info:    routing  1.11  5.92 Net ... (10,20) -> (13,24)
Info:                          Sink g_adc[3].u_capture.word_sample_TRELLIS_FF_Q_10.CE
Info: 0.94 ns logic, 4.98 ns routing
```

The state machine flops and the word registers of this ADC were placed about 30 columns and 30 rows apart, and the enable (`locked`, the word phase and `frame_ok` from `slip`) drives the clock enables of the word registers across that distance. The next step is to register that enable, with the lane words and the strobe delayed to match, so that the whole write side runs one cycle later and its enable leaves a flop. That moves the FIFO writes and `running` one bit-clock cycle later and needs its own full-device run.

Not run or not finished: seeds 1 and 2 (stopped while routing), seed 3, the upgrade image, and the whole `make ooc` list.
