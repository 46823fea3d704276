# LUT RAM into block RAM

The commits named here are those of the change's own branch: cf65ee2 and 2bf4b19 are in the project history, and 8180a8e, which only removed the then unused early-address option of `combiner_bank_ram`, was not merged, so that the runs of `runs/45-read-select-capture-ebr` stay on the merged RTL.

The upgrade image took more than two hours a seed to route and missed the datapath clock. Its largest movable routing demand is LUT RAM: 1,656 TRELLIS_DPR16X4 in the flat synthesis, each about six LUT sites with its address and data fan-out, most of them in the factor lanes' queues and the combiner's operand memories and long delays. The upgrade had 53 of the 208 EBR free. We moved the memories that give back the most LUT RAM per DP16KD into `block_ram`, in both images, until the upgrade had 8 EBR left, and kept every latency.

## Choice

DPR16X4 are counted per memory in the flat `synth_ecp5` netlist of the upgrade on 0b4fb72, EBR as the 512 x 36 columns that the same memory takes in `block_ram`. Memories that share a write time were packed into one memory where that saved columns (`v_0` of the three whitening pipelines, `z` of both layers in the pair stage).

| Memory | DPR16X4 | EBR | DPR16X4 per EBR | Taken |
|---|---|---|---|---|
| whitening product terms (3) | 162 | 9 | 18.0 | yes |
| whitening row heads 1 to 3 | 162 | 9 | 18.0 | yes (12.7 at one layer) |
| combiner pass record | 18 | 1 | 18.0 | yes |
| factor `queue_r0` (2 lanes) | 104 | 6 | 17.3 | yes |
| whitening `v_0` delay, all pipelines | 30 | 2 | 15.0 | yes (20 for 1 EBR at one layer) |
| pair stage `z` of both layers | 40 | 3 | 13.3 | yes |
| whitening pivots (4) | 40 | 4 | 10.0 | yes |
| factor `queue_p0`, `queue_p1` (2 lanes) | 40 | 4 | 10.0 | yes |
| pair stage SINR delay (37 bits) | 20 | 2 | 10.0 | no, see below |
| factor `queue_b2`, `queue_r2` (2 lanes) | 36 | 4 | 9.0 | yes |
| pair stage `z` terms | 27 | 3 | 9.0 | yes |
| factor `queue_b0`, `queue_b1` (2 lanes) | 234 | 26 | 9.0 | no, no EBR left |
| factor normalization queue | 52 | 6 | 8.7 | no |
| factor `queue_r1`, `queue_a0` to `queue_a2` (2 lanes) | 226 | 28 | 8.0 to 8.5 | no |
| whitening row sum delays, inner product delays | 240 | 32 or more | 7.5 or less | no |
| factor pass record queue | 6 | 1 | 6.0 | no, the full design uses only its pair |
| whitening row head 0 | 54 | 3 | | no, read in the cycle after its write |

The taken rows add up to 45 EBR and 659 DPR16X4. The SINR delay of the pair stage has a better ratio than the last three rows, but its 37th bit needs a second column, and taking it in place of the `z` terms would give back 7 DPR16X4 fewer within the same 200 EBR.

## Change

- `factor_queue` is a fixed-occupancy queue in `block_ram`. It is fetched in the cycle before its pop, so the word reaches the EBR output register in the cycle after the pop and stays there until the next fetch, as the asynchronous LUT-RAM read of `factor_delay` did. The depth rule (two entries more than the wait in pair slots) keeps every fetch off the push to its address.
- The whitening memories other than row head 0 are written bin 0 in cycle 4 and bin 1 in cycle 5 at `{pair, bin}`, each from a register behind its own copy of the bin select, and read two stages ahead of the word. The pass record is read two stages ahead straight into the EBR output register.
- `combiner_delay` takes `BLOCK` for a ring in block RAM read two cycles ahead of its output.
- Every new read, and the residual-vector read, is enabled for a valid token only. An idle token carries the address of the next pair, whose write its read would meet.
- `block_ram` stops the simulation with an error when a read and a write hit the same address in the same cycle. When the check came in, `tb_combiner_1l` stopped at the first pass start on the residual vectors, and `short_768_1l` and `short_816_2l` on the symbol store, whose held read address met an FFT write at address 0. The symbol store now reads only in the cycle after `rd_valid`.

Every DP16KD added reads through `OUTREG`, and no memory needed it left out.

## Synthesized netlists

`make synth`, `stat` of the flat netlists. Before is 0b4fb72, after is the RTL of cf65ee2, and `make synth` on 8180a8e gave the same counts.

| Image | DP16KD | TRELLIS_DPR16X4 | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| shipping, before | 126 | 1,356 | 26,642 | 7,780 | 45,861 |
| shipping, after | 164 | 822 | 26,318 | 7,774 | 46,408 |
| upgrade, before | 155 | 1,656 | 34,521 | 10,417 | 61,178 |
| upgrade, after | 200 | 997 | 33,985 | 10,399 | 61,599 |

`scripts/ebr_modes.py` with the extended CI list passes on both new netlists and fails on those of 0b4fb72, where 17 (shipping) and 19 (upgrade) of the named memories have no DP16KD. The crossing check of both synthesized images (`scripts/crossings.py`) passes on 8180a8e with 106 checks.

## Units

`make units`, before on 0b4fb72, after on 2bf4b19 (the RTL of cf65ee2) and again on 8180a8e, with the same figures. Only the changed units are listed; every other unit is unchanged but for one flip-flop of the symbol store.

| Unit, layers | LUTs | DPR16X4 | FF | EBR |
|---|---|---|---|---|
| factor engine and store, both images | 10,302 → 10,010 | 750 → 570 | 10,986 → 10,986 | 18 → 32 |
| combiner, 1 | 14,296 → 14,222 | 506 → 152 | 17,003 → 17,502 | 9 → 33 |
| combiner, 2 | 27,715 → 27,519 | 806 → 327 | 31,832 → 32,205 | 13 → 44 |
| total, 1 | 48,786 → 48,420 | 1,392 → 858 | 48,664 → 49,164 | 126 → 164 |
| total, 2 | 63,364 → 62,877 | 1,692 → 1,033 | 64,616 → 64,990 | 155 → 200 |

The flip-flops added in the combiner are the write registers of the block RAMs, partly offset by the address copies and read registers that went with the LUT RAM.

## Out of context

`scripts/run_ooc.py --jobs 1`, static placer, 163 MHz target. Before from an export of 0b4fb72, after from one of the RTL of cf65ee2.

| Unit | Seed | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | Fmax before | Fmax after |
|---|---|---|---|---|---|---|---|---|
| `factor_engine` | 1 | 5,991 → 5,698 | 1,640 → 1,658 | 10,523 → 10,523 | 726 → 546 | 2 → 16 | 189.3 MHz | 189.1 MHz |
| `combiner_1l` | 1 | 8,427 → 8,350 | 2,435 → 2,429 | 15,975 → 16,518 | 506 → 152 | 9 → 33 | 188.6 MHz | 192.7 MHz |
| `combiner_2l` | 1 | 15,717 → 15,466 | 4,933 → 4,795 | 30,152 → 30,569 | 806 → 327 | 13 → 44 | 169.8 MHz | 166.7 MHz |

Every unit meets 163 MHz on seed 1. The worst paths:

```
factor_engine before  5.28 ns  rsqrt.entry_5 DP16KD DOB10 -> rsqrt.entry_6 register (4.26 in the EBR, NOREG table)
factor_engine after   5.29 ns  the same read
combiner_1l before    5.30 ns  whiten.g_head[0].g_vec[0].part_1 -> run_2 (sign run, 4.01 routing)
combiner_1l after     5.19 ns  g_one.coder.above[0] carry chain (2.39 logic, 2.80 routing)
combiner_2l before    5.89 ns  whiten.g_head[2] address copy -> LUT RAM -> bank select -> part_1 (4.94 routing)
combiner_2l after     6.00 ns  whiten.term_sum register -> g_vector[2].g_product[2].kara.op_y.mult.dsp.B13 (5.38 routing)
```

The two-layer combiner lost 3.1 MHz on seed 1. Its head-memory reads are gone from the top of the list, and the product-term registers behind the new block RAMs now reach the multipliers of all three pipelines from one place. The routed run on seed 1 took 25.6 minutes against 11.5 before, while a release run shared the machine.

Seed 2 was run for the two-layer combiner alone, with `--seed 2`:

| Unit | Seed | Before | After |
|---|---|---|---|
| `combiner_2l` | 2 | no figure: the router still had 32 to 76 arcs left when the unit's 120-minute limit ended the run | 162.6 MHz, missed by 16 ps, placed and routed in 10.7 minutes |

```
combiner_2l after, seed 2   6.15 ns  pair_stage.sinr_coder.above[0] register -> carry chain -> above[0] (2.39 logic, 3.76 routing)
```

The miss on seed 2 is in the SINR coder's threshold compare of the pair stage, logic that this change did not touch, with 3.76 ns of routing. It stays a miss: no change was made for it and seed 2 was not run again.

## Simulation

| Run | Commit | Command | Result |
|---|---|---|---|
| Lint | 2bf4b19, 8180a8e | `make lint` | passed, both images |
| Model tests | 2bf4b19 | `python3 -m pytest -q tests/model` | 254 passed |
| Unit benches | 2bf4b19 | `scripts/run_unit_tb.py --jobs 1` | 7 of 7 passed (`tb_factor` 1,601 outputs checked, `tb_combiner_1l` 2,099 and `tb_combiner_2l` 2,671 records checked at LATENCY 95 and 128) |
| Top-level cases | 2bf4b19 | `scripts/run_tb.py --jobs 3` on the 73 cases other than `rates_frame252_*` | 74 of 74 results passed (`strobe_sweep_768_1l` runs in two parts), 4,422 s |
| Main cases | 8180a8e | `scripts/run_tb.py --jobs 3 --main` | 8 of 8 passed, 466 s |
| Check commit alone | 937d779 | lint, `scripts/run_unit_tb.py`, `short_768_1l`, `short_816_2l` | passed |
| Forced collision | 5cf5e0b with `queue_p1` cut to 16 entries, not committed | `scripts/run_unit_tb.py tb_factor --rtl <copy>` | stopped by the check at 6,995 ns, `tb_factor.dut.g_lane[0].lane.queue_p1.ram`, address 0 |

With the check turned into a message, the same copy reported 2,894 collisions, and the data check of `tb_factor` first failed at cycle 2,790 (record 386). The simulation model returns the old word on a collision, so the check finds the fault some 2,000 cycles before the data does. No case, bench or model test changed, and the model was not touched.

## Not run

Place and route of either image, so the effect on routing time and on the datapath clock is not measured. Also not run: the routed crossing check, packing of the full images, the gate-level smoke run, the four-state Icarus run, coverage, the configuration flash tests, `make mutants`, `make formal`, CI as a whole, and the four 252-symbol rate cases, whose case files still had the old ADC phases on the base RTL (`runs/42-rates-strobe-input`).
