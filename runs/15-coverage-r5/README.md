# Line coverage of the top-level testbench on the fifth release run's design

`python3 scripts/run_coverage.py --build <scratch> --jobs 5` on commit 20983ff (the RTL of `runs/13-release-r5`): every top-level case of `tests/cases` built with Verilator `--coverage-line` and the SDRAM model, run, and merged with `verilator_coverage`. All 54 cases passed, `reset_dp_pass_768_1l` among them. 2,903 of 3,000 RTL line points are covered, 96.8% against the release target of 90%. 1,655 s, with place-and-route runs sharing the machine.

Later commits change the snapshot writer's start decode, the timeline's counter copy, the FFT scale register, the history write decode and the pass controller's start flags; they add a few lines and this table was not measured again on them.

| Unit | Lines | Covered | % |
|---|---|---|---|
| adc_capture.sv | 304 | 295 | 97.0 |
| alloc_table.sv | 53 | 53 | 100.0 |
| cambric_pkg.sv | 0 | 0 | no line points |
| cambric_top.sv | 4 | 4 | 100.0 |
| capture_reader.sv | 68 | 67 | 98.5 |
| clock_gen.sv | 2 | 2 | 100.0 |
| clock_monitor.sv | 16 | 16 | 100.0 |
| combiner.sv | 132 | 127 | 96.2 |
| combiner_bank_ram.sv | 2 | 2 | 100.0 |
| combiner_delay.sv | 11 | 11 | 100.0 |
| combiner_divide.sv | 46 | 46 | 100.0 |
| combiner_inner.sv | 45 | 45 | 100.0 |
| combiner_kara.sv | 7 | 7 | 100.0 |
| combiner_mult.sv | 6 | 6 | 100.0 |
| combiner_op.sv | 10 | 10 | 100.0 |
| combiner_pair.sv | 91 | 82 | 90.1 |
| combiner_pkg.sv | 0 | 0 | no line points |
| combiner_ram.sv | 5 | 5 | 100.0 |
| combiner_recip.sv | 52 | 48 | 92.3 |
| combiner_sinr.sv | 16 | 16 | 100.0 |
| combiner_sinr_rom.sv | 0 | 0 | no line points |
| combiner_whiten.sv | 65 | 65 | 100.0 |
| control.sv | 34 | 32 | 94.1 |
| cov_accum.sv | 111 | 109 | 98.2 |
| datapath.sv | 14 | 14 | 100.0 |
| dp_regs.sv | 65 | 64 | 98.5 |
| dp_timeline.sv | 46 | 46 | 100.0 |
| factor_delay.sv | 9 | 9 | 100.0 |
| factor_engine.sv | 61 | 61 | 100.0 |
| factor_lane.sv | 22 | 18 | 81.8 |
| factor_lstep.sv | 37 | 37 | 100.0 |
| factor_mult.sv | 14 | 14 | 100.0 |
| factor_rsqrt.sv | 64 | 37 | 57.8 |
| factor_sstep.sv | 57 | 56 | 98.2 |
| factor_store.sv | 9 | 9 | 100.0 |
| fft1024.sv | 44 | 42 | 95.5 |
| fft_bfly.sv | 38 | 34 | 89.5 |
| fft_tables_pkg.sv | 0 | 0 | no line points |
| fft_twiddle.sv | 19 | 19 | 100.0 |
| front_end.sv | 78 | 77 | 98.7 |
| history_buffer.sv | 68 | 67 | 98.5 |
| link_clocking.sv | 0 | 0 | no line points |
| link_phase.sv | 31 | 31 | 100.0 |
| link_serializer.sv | 0 | 0 | no line points |
| link_tx.sv | 242 | 241 | 99.6 |
| output_link.sv | 0 | 0 | no line points |
| output_slots.sv | 63 | 63 | 100.0 |
| pass_ctrl.sv | 120 | 120 | 100.0 |
| pilot_estimator.sv | 71 | 71 | 100.0 |
| prbs.sv | 19 | 19 | 100.0 |
| qspi_slave.sv | 74 | 74 | 100.0 |
| reg_bus.sv | 72 | 71 | 98.6 |
| reg_xing.sv | 73 | 64 | 87.7 |
| reset_ctrl.sv | 0 | 0 | no line points |
| reset_sync.sv | 3 | 3 | 100.0 |
| sdram_ctrl.sv | 185 | 182 | 98.4 |
| snapshot.sv | 122 | 114 | 93.4 |
| snapshot_fifo.sv | 32 | 32 | 100.0 |
| snapshot_writer.sv | 142 | 140 | 98.6 |
| symbol_store.sv | 24 | 24 | 100.0 |
| sync_bit.sv | 2 | 2 | 100.0 |
| all RTL | 3000 | 2903 | 96.8 |

Under 90 %:
- factor_lane.sv (81.8 %): lines 41-44
- factor_rsqrt.sv (57.8 %): lines 16-27, 29, 31, 35-43, 56-59
- fft_bfly.sv (89.5 %): lines 149, 152, 169, 172
- reg_xing.sv (87.7 %): lines 83, 85-87, 90-94

The four units under 90% are the same as in `runs/08-coverage` and for the same reasons: `factor_rsqrt` and `factor_lane` count their elaboration-time table functions as unrun lines, `fft_bfly` misses its saturation branches, and `reg_xing` misses the accesses that only its unit bench reaches.
