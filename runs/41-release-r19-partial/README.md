# Release run 19 (partial): strobe input, block RAM output registers and split snapshot writer placed and routed

`make -j8 release` on a clean clone of commit c38a8c4 with an empty `build/`, started at 11:55, seeds 1 to 4 of both images, `RELEASE_SEED` 1. This record was written while the run was still routing upgrade seeds 2 to 4, so the crossing check, the strobe delays, packing and pictures of this run were not read. Figures are from `scripts/pnr_summary.py --committed-seed 1 --seeds 4 build/pnr` on the run's folder at 15:15.

| Clock (MHz) | Target | Ship 1 | Ship 2 | Ship 3 | Ship 4 | Upgrade 1 |
|---|---|---|---|---|---|---|
| datapath | 122.88 | **139.28** | **134.86** | 117.76 | **129.15** | 117.41 |
| capture 0 | 184.32 | 273.15 | 263.16 | 270.05 | 278.78 | 213.27 |
| capture 1 | 184.32 | 266.45 | 281.37 | 266.74 | 275.33 | 269.11 |
| capture 2 | 184.32 | 275.18 | 261.03 | 231.00 | 227.89 | 198.69 |
| capture 3 | 184.32 | 226.30 | 222.32 | 220.85 | 234.58 | 218.44 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

```
ship: PASS (committed seed 1 met; seeds met: 1 2 4; 4 of 4 seeds reported)
upgrade: FAIL (committed seed 1 not met; seeds met: none; 1 of 4 seeds reported)
```

The shipping image meets the release rule on three seeds with the frame strobe in its I/O register, the block RAM output registers and the split snapshot writer; its capture clocks met on all four seeds. The committed upgrade seed finished routing this time and missed only the datapath (117.41 MHz, every other clock and hold met); its limiting path was not read. Upgrade seeds 2 to 4 were still routing with 71 to 19,974 arcs of overuse left after about 8,200 to 8,800 s.

## Verification of c38a8c4

- All 70 top-level cases other than the rate cases passed (`scripts/run_tb.py --jobs 3 --timeout 3600`, 10,226 s with the place and route on the machine). The four 252-symbol rate cases FAILED from the second frame on, in every layer at both bands (for example `rates_frame252_768_1l`: symbol 2.2, 276 words differ, first bin 3 `efe2889e` expected `efe2879e`). The cause was not found.
- The gate-level smoke run and the four-state run failed on c38a8c4 because the netlists gave the DP16KD model parameters it does not declare and Icarus aborted on its typed string parameters. After the fix that follows this commit's RTL (the netlists drop DP16KD parameters that hold their library default, and the model's mode parameters are untyped) both passed, `icarus_xcheck` with 64 µs simulated in 174 s; the unit benches and the eight main cases passed again with the changed model.
- CI passed on a clean clone of c38a8c4 with an empty HOME in 1,301 s, with the place and route and the case run on the machine.
- Coverage was not run.
