# Out-of-context runs of the per-bin engines after the rework

Each unit was synthesized alone with `flow/ooc.tcl` and placed and routed with `scripts/run_ooc.py` (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 163 --placer static --threads 1`). The target is 163 MHz for every per-bin engine. "Before" is the design of 7db2e91 as recorded in `runs/05-ooc`, rerun under the same runner where the table says so.

## FFT

The FFT's butterflies spent 625 to 860 LUT4 each on output multiplexers behind the rounding and saturation, and stages 4 to 9 kept their delay lines in LUT RAM with a collision bypass. We moved the delay lines of stages 4 and 5 (64 and 32 words) into DP16KD, stored the exact difference in the LUT-RAM lines of stages 6 to 9 and rounded it on the way out, put the upper-half multiplexers in front of the adders, and let each twiddle table hold the twiddle of every sample position (FFT section). Bit-exact with the model and with the old RTL cycle for cycle, latency unchanged. Commit 68c4fb5, seed 1.

| | LUT4 | CCU2C | LUTs (LUT4 + 2 CCU2C) | FF | DP16KD | MULT | MHz |
|---|---|---|---|---|---|---|---|
| before (rerun, same as `runs/05-ooc`) | 8,031 | 970 | 9,971 | 3,444 | 7 | 16 | 172.59 |
| after | 1,712 | 788 | 3,288 | 3,100 | 11 | 16 | 174.2 |

The worst path is now the delay line's DP16KD output into its read register (4.26 ns clock to output and 1.48 ns of routing).

## Factor engine and covariance accumulator

Commit a7f3c8f, seeds 1 and 2 run side by side (the "before" seed 2 figures were made from the netlists of `runs/05-ooc` with `--seed 2`).

| Unit | RTL | LUT4 | CCU2C | FF | DP16KD | MULT | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| factor_engine | 7db2e91 | 5,699 | 1,806 | 15,451 | 2 | 20 | 162.6 | 140.0 |
| factor_engine | a7f3c8f | 5,991 | 1,640 | 10,523 | 2 | 20 | 189.3 | 184.3 |
| cov_accum | 7db2e91 | 1,675 | 819 | 4,107 | 22 | 13 | 140.1 | 143.5 |
| cov_accum | a7f3c8f | 1,831 | 667 | 4,154 | 22 | 13 | 193.9 | 193.9 |

Causes and fixes:

- Factor engine, 6.15 ns before: yosys had merged the identical strobe flops of the two lanes, so one flop drove the Schur-step operand select of both. Each lane and step now has its own kept phase and select registers. The interpolation product of the reciprocal square root moved onto a MULT18X18D with its own registers (5.82 ns before). LUT-RAM queues are read without a second register and Schur terms are built as their products arrive, which removed 4,928 flip-flops.
- Covariance accumulator, 7.14 ns before: the read-write address compare drove the read enable of all 22 block RAMs. It is now made a cycle earlier and registered. The saturation compares moved behind a register, and the store is marked free of read-write collisions, which removed a bypass of 396 flops.
- Both units are now limited by a block RAM's 4.26 ns clock-to-output into its read register.

## Combiner, third structure

The combiner was rebuilt as lockstep whitening pipelines with per-bin operands in banked LUT RAM and at most two operations per multiplier and bin (combiner section). The first complete version (commit 38ccb44) met 163 MHz at one layer and missed it at two; the runs of commit 4f99651 registered every product before its post-adder, read the whitening memories a stage early and split the pair-stage shift sums. Seeds 1 and 2, run side by side.

| Image | RTL | LUT4 | CCU2C | FF | DP16KD | MULT | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| one layer, second structure | 7db2e91 | 13,443 | 3,317 | 19,163 | 1 | 37 | 112.64 | |
| two layers, second structure | 7db2e91 | 24,553 | 5,946 | 33,417 | 2 | 73 | 73.65 | |
| one layer | 9ef06d5 | 8,424 | 2,522 | 15,285 | 9 | 39 | 168.7 | 173.3 |
| two layers | 9ef06d5 | 15,680 | 4,810 | 28,341 | 13 | 76 | 147.0 | 142.0 |
| one layer | 4f99651 | | | 16,231 | 9 | 39 | 189.0 | 187.9 |
| two layers | 4f99651 | 15,686 | 4,933 | 30,536 | 13 | 76 | 181.5 | 174.2 |

The worst paths of 9ef06d5 were a whitening multiplier's output through 3.37 ns of routing into its doubling adder (two layers, seed 2), a shared read address into a wide LUT RAM (one layer, seed 2) and two carry chains in series in the pair stage's shift (two layers, seed 1). At 4f99651 the one-layer limit is a DP16KD's 4.26 ns clock-to-output into its register, and the two-layer slack is 0.6 ns (seed 1, row 3 memory read through the bank select) and 0.4 ns (seed 2, an operand select 3.5 ns from a row-3 inner-product multiplier).
