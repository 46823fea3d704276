# Verification of the release 1.1 RTL

The release RTL is that of ca87c5c (`runs/62-release-1.1-ca87c5c`). It differs from f5ef68d in the synthesis branch (`ifdef SYNTHESIS`) of the three multiplier wrappers (fabca38) and in the capture unit's state check, where ca87c5c registers "two or more state groups" beside the group register instead of testing the group register through a subtract; the capture unit's equivalence and recovery proofs pass on it, and the recovery proof asserts from the second cycle on that the new register agrees with the old expression (capture section). Commits 38185f0 to bd1b4f0 changed synthesis, floorplan and scripts only. Every run below that depends on the RTL or on synthesis was repeated on ca87c5c, except coverage, whose figures come from f5ef68d.

## On f5ef68d (RTL simulation)

The logs of these runs were on a machine that has since been replaced; the figures are those that the runs printed.

- Coverage (`scripts/run_coverage.py`): 119 simulations of every case of `tests/cases`, 8,603 s, 117 passed. `band_frame_start_1l` and `band_frame_start_2l` failed: their testbench let go of the held write 4 datapath periods before the frame start, too late for the crossing's added cycle. With the testbench change of c9e867f (let go 4.5 periods before) both pass. Line coverage 97.2% of 3,232 line points; under 90%: `factor_rsqrt` 57.8%, `factor_lane` 81.8%, `reg_xing` 88.0%.
- Rates measured from the four rate cases of the coverage run (`scripts/measure_rates.py`): every figure ok.
- Gate-level smoke run and four-state run: pass on f5ef68d (1,009 s) and on fabca38 (1,045 s).
- Unit benches `tb_reg_xing` and `tb_history`: pass.

## On a0ca24f (RTL of f5ef68d, flow's flip-flop mapping)

- Gate-level smoke run and four-state run (`scripts/run_tb.py --gate --icarus --no-cases`), the gate-level netlist now synthesized with the flow's flip-flop mapping: both pass in 929 s (`gate_smoke`: PRBS 6 frames, 25 symbols, latency 2,400, 315 s; `icarus_xcheck`: 64 µs in 137 s).
- `make rates`: the four 252-symbol cases pass (1,201 s), and every measured figure is ok: 53,333.333 symbols/s, 768 or 816 words per symbol and layer, 1,310.72 or 1,392.64 Mb/s per layer, 368.64 Mb/s per lane, first word 26,372.613 ns after the symbol's end with 0.0 ps spread, last word 43.018 µs (768 bins) and 44.059 µs (816 bins) after it, against 56.25 µs.
- `make units`, and `make ooc` on seed 1, where every unit met its target (table below).

```
unit                   LUT4  CCU2C     FF DP16KD MULT LUTRAM  placer   min  clock          MHz  target  met
front_end               226    121    569      1    3      0  static   0.4  clk          203.9  163.00  yes
fft1024                2258    788   3718     11   16     40  static   1.3  clk          190.0  163.00  yes
symbol_store             35     18    101     16    0      0  heap     0.1  clk          207.9  163.00  yes
pilot_estimator_1l      760    272   1653     15    0      0  static   0.6  clk          239.8  163.00  yes
pilot_estimator_2l     1496    544   2453     30    0      0  static   1.0  clk          225.5  163.00  yes
alloc_table_1l           96      9    103      3    0      0  static   0.2  clk          177.8  163.00  yes
alloc_table_2l          129      9    138      4    0      0  static   0.2  clk          168.9  163.00  yes
pass_ctrl               226     23    206      0    0      0  static   0.3  clk          234.3  163.00  yes
dp_regs                 617     30    498      0    0      0  static   0.3  clk          199.9  163.00  yes
history_buffer          217     46    250      2    0      0  static   0.2  clk          217.5  163.00  yes
cov_accum              1827    658   4242     22   13      0  static   1.0  clk          200.3  163.00  yes
factor_engine          5909   1779  10523     16   20    546  static   3.8  clk          190.0  163.00  yes
factor_store              1      0     10     16    0      0  heap     0.0  clk          370.2  163.00  yes
combiner_1l            8768   2507  16518     33   39    152  static   4.4  clk          176.9  163.00  yes
combiner_2l           16189   4901  30569     44   76    327  static  11.9  clk          169.5  163.00  yes
adc_capture             308     59    422      0    0     14  static   0.3  clk          295.8  245.00  yes
output_link_1l         1328    169   1451      8    0      0  static   0.5  dp_clk       203.4  163.00  yes
                                                                            link_clk     149.7  122.88  yes
output_link_2l         1365    170   1515     16    0      0  static   0.5  dp_clk       209.4  163.00  yes
                                                                            link_clk     152.8  122.88  yes
18 passed, 0 failed
```

On fabca38, before the mapping, the two-layer combiner had reached 155.2 MHz on seed 1 and the factor engine 164.0 MHz; seed 2 gave 163.7 and 179.7 MHz.

## On ca87c5c (release RTL)

- Capture unit proofs (`scripts/run_formal.py --job equiv`, `--job recover`): both proved by k-induction (15 s and 1 s). With one pair of groups left out of the new register (`i < 4` in its loop) the recovery proof failed in the base case at step 4 on the new assertion, while the equivalence proof still passed, since no reachable state has two groups set.
- The eight main cases (`scripts/run_tb.py --main`): all pass (179 s).
- Gate-level smoke run and four-state run: both pass in 786 s.
- `make rates`: the four cases pass (1,152 s) with the figures above, all 44 measured lines ok.
- `make units`: the resource table of the README (48,914 LUTs at one layer, 63,710 at two).
- `make ooc`, seed 1: every unit meets its target; the figures are those of a0ca24f above, to the tenth of a MHz, except the capture unit at 306.7 MHz.
- Every top-level case but the four rate cases (`scripts/run_tb.py` with the 113 case names, four simulations at a time, beside the release run): 115 simulations, all passed, in 6,511 s; the band change cases, the first-access cases and `band_frame_start_1l` and `_2l` among them.

## What it decided

The release RTL passes every case, the rate measurement, the capture proofs and the gate-level and four-state runs, and every unit meets its out-of-context target with the flow's mapping on seed 1. Coverage was not run again on ca87c5c; its figures are those of f5ef68d.
