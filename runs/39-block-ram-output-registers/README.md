# Block RAM output registers

Yosys maps every inferred memory to DP16KD with `REGMODE_A` and `REGMODE_B` at `NOREG`, even where a plain register follows the read, so the EBR's 4.26 ns clock to output sits in the same 8.14 ns datapath cycle as the route behind it. In the routed designs of the seventeenth run (`runs/32-release-r17`, RTL of cbd3ae0) the reads of the symbol store, the estimate store and the factor store reached their registers after 7.34, 7.30 and 7.27 ns on shipping seed 1. In each case the route from the EBR to the register behind it took about 3 ns, because the placer had pulled that register towards the read data's consumers.

## Reads in the routed designs

The arrival is the latest that nextpnr reports at the register behind a read (clock to output, routing and any logic), the highest over shipping seeds 1 to 4 and upgrade seeds 2 and 4, from `scripts/ebr_paths.py routed.json report.json` on each seed. The figures were taken with a first version of the script, which followed the same nets and read the same report field. The datapath period is 8.14 ns, the link 10.85 ns and SDRAM 10 ns.

| Memory (RTL) | EBR, 1 / 2 layers | Register behind the read | Latest arrival | Output register |
|---|---|---|---|---|
| symbol store (`symbol_store.sv`) | 16 | `rd_y`, which goes to the combiner and pilot estimator | 7.34 ns (ship 1) | taken, replaces `rd_y` |
| estimate store (`pilot_estimator.sv`) | 15 / 30 | `ram_qq`, which is `rd_h` at the combiner and `y0` | 7.30 ns (ship 1) | taken, replaces `ram_qq` |
| factor store (`factor_store.sv`) | 16 | the combiner's input register (`combiner.sv`, `start_f`) | 7.27 ns (ship 1) | taken, the second address register goes |
| combiner residual vectors (`combiner.sv`, `late_ram`) | 8 / 11 | `late_out` | 6.89 ns (ship 4) | taken, replaces `late_out` |
| FFT delay lines (`fft_bfly.sv`) | 7 per FFT | `read_q` | 7.83 ns (upgrade 4) | taken, replaces `read_q` |
| covariance store (`cov_accum.sv`) | 22 | `read_q` | 5.73 ns (upgrade 2) | taken, replaces `read_q` |
| history buffers (`history_buffer.sv`) | 2 each | `rq_rdata`, after two LUT levels | 8.18 ns (upgrade 4) | not taken: the register read returns data two cycles after the request, so the select behind the read would move onto the route to `dp_regs` or the read would take a third cycle |
| allocation table (`alloc_table.sv`) | 4 / 6 | after one LUT level | 7.21 ns (ship 4) | not taken: both ports read (pass and host), which `block_ram` does not offer |
| reciprocal square root, twiddle, NCO and reciprocal tables | 1 or 2 each | a copy register | 6.30 ns (upgrade 4) | not taken: read-only, and `block_ram` has no initial contents |
| output slots (`output_slots.sv`, link clock) | 8 / 16 | after two LUT levels (`link_tx.sv`) | 8.69 ns (ship 4) of 10.85 | not taken, 2.2 ns of slack |
| snapshot FIFO (`snapshot_fifo.sv`, SDRAM clock) | 2 | a copy register | 6.33 ns (ship 4) of 10 | not taken, 3.7 ns of slack |

## Change

`rtl/block_ram.sv` instantiates DP16KD columns in 512 x 36 (pseudo dual-port), 1,024 x 18 or 2,048 x 9 mode by depth, writes on port A, reads on port B and sets both `REGMODE` parameters to `OUTREG`. Read data appears two cycles after the read address. Each memory marked taken above now uses it in place of the register behind the read, so every latency stays as it was and neither the model nor the latency floor moves. The factor store had no copy register, because its read register drove `rd_f` directly. It now registers the pair address once instead of twice, which keeps its three cycles.

The output registers are never reset, like the copy registers they replace. A datapath reset in the cycle of a read lets the read finish and the register load, and the valid bits that the reset clears keep the word from being used. The write ports are unchanged, so the retained RAMs behave at a reset as before (review row SR-4).

A small routed test (one 512 x 36 `block_ram` between registers, nextpnr-ecp5 0.11.1 out of context, seed 1) gave the clock to output that nextpnr uses for an `OUTREG` DP16KD, against an inferred RAM with a copy register:

```
posedge clk -> posedge clk: 1.60 ns, logic 0.74, routing 0.86
    0.74  clk-to-q (6, 22)  m.g_column[0].ebr.DOA13
posedge clk -> posedge clk: 5.12 ns, logic 4.26, routing 0.86
    4.26  clk-to-q (4, 22)  mem.0.0.DOB17
```

The pseudo dual-port mode puts the low half of the word on `DOA`, which nextpnr times with `REGMODE_A`, so both parameters are set. The placed test wrote `EBR1.MODE PDPW16KD`, `REGMODE_A OUTREG` and `REGMODE_B OUTREG` into its configuration and `ecppack` packed it.

Yosys's `cells_bb.v` has no DP16KD, which is declared as a blackbox in `cells_sim.v`. `tb/gate/primitive_stubs.py` now takes blackboxes from both, and `flow/synth.tcl`, `flow/ooc.tcl` and `scripts/unit_resources.py` read its output in place of `cells_bb.v`. The DP16KD model moved from `tb/gate/ecp5_cells.sv` to `sim/ecp5/dp16kd.sv`, so the RTL testbench, the unit benches, the gate-level run and the four-state run all use one model. `flow/ecp5_stubs.sv` has a port-only DP16KD for lint.

## Synthesized netlists

`scripts/ebr_modes.py` lists the DP16KD cells of a netlist by memory and mode and fails when a named memory has a cell without `OUTREG` on both ports. Before is the `synth_ecp5` netlist of the RTL of main (662e305, whose `rtl/` equals that of 716d33e), after is the RTL of 3cb5d6f with the flow of f3b26d1, both from `yosys -c flow/synth.tcl`.

| Image | DP16KD before | DP16KD after | `OUTREG` after | TRELLIS_FF before / after | LUT4 before / after |
|---|---|---|---|---|---|
| shipping | 126 | 126 | 91 | 47,229 / 45,833 | 26,460 / 26,655 |
| upgrade | 155 | 155 | 109 | 62,927 / 61,147 | 34,375 / 34,402 |

The count of block RAMs is unchanged, and the flip-flops that the output registers replace are gone. The shipping image also has 195 LUT4, 108 PFUMX and 57 L6MUX21 more, which was not traced. The check was run as

```
python3 scripts/ebr_modes.py cambric.json --outreg u_store. u_pilot. u_factor_store. u_cov. u_bfly. late_ram
```

and passed on both new netlists. On a netlist with an inferred RAM (the small test's `NOREG` design) it fails with `mem.0.0: REGMODE_A/B NOREG/NOREG`, and it fails when a name matches no cell. CI now runs the same command on both images after synthesis. That CI step has not been run here.

## Out of context

`scripts/run_ooc.py --jobs 1 <units>`, seed 1, before from main's checkout (662e305) and after from this branch.

| Unit | Before | Worst path before | After | Worst path after |
|---|---|---|---|---|
| `fft1024` | 179.6 MHz | delay-line EBR read into `read_q` (5.57 ns, 4.26 in the EBR) | 178.7 MHz | position count and valid select of stage 9 (5.60 ns) |
| `symbol_store` (heap placer) | 195.0 MHz | EBR read into `rd_y` (5.13 ns, 4.26 in the EBR) | 194.8 MHz | write address adder (5.13 ns) |
| `pilot_estimator_1l` | 195.1 MHz | EBR read into `ram_qq` (5.12 ns, 4.26 in the EBR) | 237.7 MHz | sum and rotation into `half_q` (4.21 ns) |
| `cov_accum` | 193.9 MHz | EBR read into `read_q` (5.16 ns, 4.26 in the EBR) | 211.0 MHz | update adder chain (4.74 ns) |
| `combiner_1l` | 189.0 MHz | residual-vector EBR read into `late_out` (5.29 ns, 4.26 in the EBR) | 188.6 MHz | sign run of the input scaling in the row 0 head of the whitening (5.30 ns, 4.01 of it routing) |
| `factor_store` | no figure | static placer stalled at 68.8% RAM overlap | no figure | static placer stalled at 75.0% RAM overlap |

None of the changed units is now limited by a block RAM read. In `fft1024`, `symbol_store` and `combiner_1l` the next path is as slow as the read was, so their figures do not move. The flip-flop counts fall by 216 (FFT), 256 (symbol store), 256 (estimator), 198 (covariance), 10 (factor store) and 256 (combiner). Out of context the cross-unit routes that motivated the change do not exist, because the read data leaves through a port. The factor store's placement showed the same overlap over several thousand iterations on both RTL versions, and both runs were stopped by hand after about three minutes of placement, before the unit's 20-minute limit. The heap placer was not tried on it. `pilot_estimator_2l` and `combiner_2l` were not run.

## Simulation

| Run | Commit | Command | Result |
|---|---|---|---|
| Lint | 3cb5d6f | `make lint` | passed, both images |
| Unit benches | 3cb5d6f | `scripts/run_unit_tb.py --jobs 2` | 7 of 7 passed (`tb_factor` checks 1,619 factor-store reads) |
| Model and flash tests | bbac506 | `python3 -m pytest -q tests/model tests/flash` | 238 and 19 passed |
| Main cases | 3cb5d6f | `scripts/run_tb.py --main --jobs 2` | 8 of 8 passed, 744 s |
| Other cases, first list | 3cb5d6f | `scripts/run_tb.py --jobs 1` on 32 cases | 32 of 32 passed, 7,980 s |
| Other cases, second list | 3cb5d6f | `scripts/run_tb.py --jobs 1` on 15 cases | 15 of 15 passed, 3,484 s |
| Other cases, third list | 3cb5d6f with the DP16KD model of 38089d1 | `scripts/run_tb.py --jobs 1`, `reset_dp_pass_768_1l` alone and then 7 cases | 8 of 8 passed, 314 s and 1,641 s |

That is 63 of the 70 cases other than the four rate cases, all passed, with every reset, latency, floor, reference-loss and link-reset case among them. Both `reset_dp_pass` cases reset the datapath in the middle of a pass and compare every later output with the model cut at the same points, and both latency-floor cases pass at 1,894 and 1,918 link cycles and fail the slot check one cycle below, so the floor is where it was. The model was not changed. The third list ran with the DP16KD model without its timescale line (38089d1), which has no delays, so the change cannot alter a result. The factor store's collision assertion in `tb/tb_assert.svh` now watches the single address register.

Seven cases were not run because the time ran out: `adc_loss_frame32_768_1l`, `diag_hist_host_816_2l`, `diag_hist_level_a1_816_2l`, `diag_hist_level_a3_816_2l`, `diag_loss_816_2l`, `diag_snap_raw_768_1l` and `handover_816_1l`.

## Not run

Place and route of either image, the routed crossing check, packing of the full images, the gate-level smoke run, the four-state Icarus run, coverage, the four 252-symbol rate cases, `make units` and `make mutants`. The history buffer, allocation table and read-only table reads are unchanged, so their inferred 4.26 ns reads remain, the history read being the worst of them (8.18 ns on upgrade seed 4).
