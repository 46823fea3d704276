# Release run 3: shipping image closes on seeds 1 and 4

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4 synth-upgrade` on a clean export of commit d7a8b5a: the design of the second release run with the front end's multiplier operands taken from fabric flops (no MULT18X18D input registers) and the history read data registered at each buffer and at the datapath register port. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, four seeds side by side with upgrade diagnostics and testbench runs sharing the machine. The seeds finished in 37 to 77 minutes. The picture is shipping seed 1, drawn by `scripts/placement_png.py` (red combiner, green factor engine, yellow and blue the front ends and FFTs, orange covariance).

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **125.28** | 119.49 | 110.57 | **130.68** |
| capture 0 | 184.32 | 208.20 | 205.38 | 227.17 | 214.18 |
| capture 1 | 184.32 | 233.05 | 229.83 | 232.83 | 212.27 |
| capture 2 | 184.32 | 226.86 | 166.67 | 211.91 | 236.80 |
| capture 3 | 184.32 | 196.62 | 196.50 | 204.92 | 227.74 |
| link | 92.16 | 132.43 | 138.29 | 123.75 | 133.44 |
| SDRAM | 100 | 166.92 | 164.77 | 154.15 | 162.87 |
| control | 50 | 189.11 | 174.28 | 191.13 | 191.24 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py`: seeds 1 and 4 met (nextpnr exit 0), every clock and hold; seeds 2 and 3 not met. Utilization: 53,650 TRELLIS_COMB (64%), 46,655 TRELLIS_FF, 1,356 LUT-RAM write ports, 126 DP16KD, 110 MULT18X18D. Seed 1's configuration packs into a bitstream with `ecppack --compress` (not kept).

Crossing report (`scripts/crossings.py`): seed 4 passes all 47 groups. Seed 1 fails one: the reference toggle into `link_phase` arrives 7.64 ns after the reference edge against its 7.50 ns bound. The arrival of that toggle on the four seeds was 7.64, 3.94, 4.99 and 7.22 ns, and it follows where the placer put the toggle flop: next to the reference pin (x 120 to 122) on seeds 2 and 3, in the middle of the device (x 41 and 53) on seeds 1 and 4. The reference reaches that flop over fabric routing, and nextpnr counts that route.

Limiting paths of the datapath (`scripts/critical_paths.py`):

```
seed 1  u_datapath.out_info -> snapshot writer start and take logic -> writer word register     1.14 ns logic, 6.84 ns routing
seed 2  u_factor.out_below_floor -> 60 tiles -> PIVOT_COUNT saturating adder                       2.46 ns logic, 5.91 ns routing
seed 3  out_valid -> snapshot writer start, take and stop logic (59 tiles) -> writer register      1.14 ns logic, 7.90 ns routing
seed 4  u_factor.out_below_floor -> 43 tiles -> PIVOT_COUNT saturating adder                       2.46 ns logic, 5.19 ns routing
```

Capture 2 on seed 2 is held by the eye-scan state machine: from a registered word compare through six LUT levels of state decode to a scan register, 1.50 ns logic and 4.50 ns routing.

The front-end path that limited the second run no longer appears, and neither does the history readback.

## Upgrade image

The upgrade was synthesized in this run but not placed with the release settings; two diagnostics were run on its netlist instead.

- Placement only (`--no-route`, static placer, seed 1, netlist of commit 3ae4fee): 82% of TRELLIS_COMB and 94% of the MULT18X18D, placer estimate 49.95 MHz for the datapath. nextpnr writes no critical path for a placement-only run, so `scripts/long_nets.py` measured the placement: 1,353 nets have a sink 60 or more tiles from their driver (900 in shipping seed 4 of this run, which met timing), most of them between fabric flops and multipliers of the second FFT (215), the whitening engine (90) and the factor lanes (162). The multipliers sit in three rows (y = 10, 34 and 58) of 52 sites each; the upgrade fills 47, 48 and 52 of them, and each unit's multipliers span most of the device's width (combiner x 4 to 119, second FFT x 4 to 106).
- `router2` (static placer, seed 1, this run's netlist, allow-fail): overused wires fell from 113,122 to 46,105 in six iterations and then rose again, to 56,375 at iteration 9, about 50 minutes into routing, when the run was stopped. The same with the heap placer (placer estimate 59.49 MHz): 48,288 at iteration 5, then 48,513 and 50,423, when it was stopped. `router1` in the first two runs still had 150,000 to 200,000 arcs to route after 70 to 75 minutes.

The upgrade's routing demand exceeds what the device offers at this fill: the congestion does not resolve with either router. `upgrade_placement.png` is the placement-only run, drawn by `scripts/placement_png.py` from its placed JSON: the two-layer combiner (red) fills most of the upper half of the device, around the first two multiplier rows.

## What it decided

- The shipping image meets every clock and hold on seed 1, the seed the release packs, and on seed 4.
- The snapshot writer registers every datapath input on arrival (commit 7a765a8) and the pivot count registers the factor engine's flags before its adder (commit 1bb4be6): the two paths that limited the datapath on all four seeds.
- The reference toggle flop takes the reference through a DCCA global buffer (commit 20983ff), so its arrival no longer depends on its placement.
- The upgrade needs less routing demand: fewer multipliers and less logic in the two-layer combiner, not another seed or router.
