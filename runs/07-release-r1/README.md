# Release run 1: both images with the third combiner structure

`make -j8 -k pnr` on a clean export of commit 9ef06d5 (the merge of the third combiner structure, with the FFT, factor, covariance, capture and snapshot work before it): `synth_ecp5` of both images, then `flow/pnr.sh` on seeds 1 to 4 of each image side by side (nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option). The shipping seeds finished in 36 to 54 minutes. The upgrade seeds were stopped after 70 minutes, still routing with 150,000 to 200,000 arcs left, so they have only the placer's estimates. The picture is shipping seed 3, drawn by `scripts/placement_png.py` (red combiner, green factor engine, yellow and blue the two front ends and FFTs, orange covariance).

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 105.36 | 116.70 | 120.76 | 113.57 |
| capture 0 | 184.32 | 222.22 | 205.17 | 177.94 | 180.38 |
| capture 1 | 184.32 | 224.97 | 222.07 | 228.10 | 230.31 |
| capture 2 | 184.32 | 178.22 | 205.09 | 178.16 | 208.42 |
| capture 3 | 184.32 | 164.66 | 173.04 | 172.68 | 193.46 |
| link | 92.16 | 133.10 | 117.95 | 123.95 | 139.74 |
| SDRAM | 100 | 140.88 | 165.34 | 164.45 | 157.11 |
| control | 50 | 172.00 | 175.13 | 175.07 | 165.70 |

Hold: no violation on any seed (`scripts/pnr_summary.py`). Utilization of the shipping image: 53,575 TRELLIS_COMB (64%), 45,642 TRELLIS_FF, 1,356 LUT-RAM write ports, 126 DP16KD, 110 MULT18X18D. The upgrade placed at 69,385 TRELLIS_COMB (82%), 147 MULT18X18D (94%) and 155 DP16KD, with placer estimates of 45 to 53 MHz for the datapath. The crossing report on the four routed shipping seeds (`scripts/crossings.py`) passed all 188 crossing groups within their bounds.

The datapath is held by a different path on every seed, each outside the combiner's out-of-context runs:

```
seed 1  u_datapath.u_factor.out_info -> guard logic -> u_factor_store.read_en_2 -> store CEB   1.58 ns logic, 7.91 ns routing
seed 2  u_front_end.mul_a -> MULT18X18D (no registers) -> k2                                   3.46 ns logic, 5.11 ns routing
seed 3  u_combiner.whiten ... kara.op_x.mult P -> doubling adder -> k                           2.25 ns logic, 6.03 ns routing
seed 4  g_history[1].u_history.memory DOB (4.26 ns) -> history read OR -> u_regs.hist_q        4.80 ns logic, 4.00 ns routing
```

The capture clocks were held by the local reset of the capture unit on seed 1 (`reset` placed at (53,14), 5.39 ns of routing to the tap register at (3,75)) and by alignment and write-side enables elsewhere.

What it decided:

- The factor store's read enable now leaves a flop (the collision gate it carried can never fire; an assertion checks it), the front end's NCO products use the MULT18X18D input and output registers, and the combiner registers every product before its post-adder (`runs/06-engines-ooc`). These went into the second release run.
- The capture write side gets its own copy of the local reset and its enable is registered (commit a1f97e8 and the one after it). The history readback path of seed 4 is not changed yet; it is listed in the README.
- The upgrade image does not route in the time the shipping image takes, and its placer estimate is far below the target. Its route needs the second run's figures before anything else is changed.
