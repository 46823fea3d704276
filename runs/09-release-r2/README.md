# Release run 2: shipping image closes on seed 1

`make -j8 -k pnr` on a clean export of commit 3ae4fee: the design of the first release run with the fixes it called for (factor store read enable from a flop, NCO products on registered multipliers, capture write side retimed with its own reset copy) and the combiner's registered products (`runs/06-engines-ooc`). nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, eight seeds side by side with the coverage, gate-level and CI runs sharing the machine. Shipping seed 4 finished after 110 minutes; seed 3 was still routing (about 70,000 arcs left) when the runs were stopped, so it has no figure. The picture is shipping seed 1 (red combiner, green factor engine, yellow and blue the front ends and FFTs, orange covariance).

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 (not finished) | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **124.02** | 102.25 | – | 106.79 |
| capture 0 | 184.32 | 218.87 | 236.46 | – | 216.03 |
| capture 1 | 184.32 | 237.19 | 208.81 | – | 234.30 |
| capture 2 | 184.32 | 190.26 | 228.21 | – | 223.76 |
| capture 3 | 184.32 | 207.08 | 227.43 | – | 202.51 |
| link | 92.16 | 129.20 | 142.55 | – | 127.28 |
| SDRAM | 100 | 158.93 | 166.11 | – | 157.88 |
| control | 50 | 188.04 | 195.12 | – | 179.60 |
| hold violations | 0 | 0 | 0 | – | 0 |

`scripts/pnr_summary.py`: seed 1 met (nextpnr exit 0), every clock and hold. Utilization of the shipping image: 53,492 TRELLIS_COMB (64%), 46,452 TRELLIS_FF, 1,356 LUT-RAM write ports, 126 DP16KD, 110 MULT18X18D. Seed 1's configuration packs into a bitstream with `ecppack --compress` (not kept). The crossing report on seeds 1 and 2 (`scripts/crossings.py`): every group of seed 1 within its bound; on seed 2 the reference-clock toggle into the reference PLL's domain took 7.55 ns against its 7.50 ns bound.

All four capture clocks met on the three finished seeds, so the capture retiming of the first run held, and no seed has a hold violation. The datapath path of every finished seed is the front end's, and it was made by the first run's fix:

```
seed 2  u_front_end.tick_d[4] -> operand select -> pre-add (CCU2C) -> u_k1.dsp.B15 (input register setup 2.63 ns)   3.89 ns logic, 5.89 ns routing
seed 1  the same path, 3.89 ns logic, 4.17 ns routing, 8.06 ns against 8.14
seed 4  the same path into u_k2.dsp.B16, 3.21 ns logic, 6.15 ns routing
```

Putting the NCO products on the multiplier's input registers moved the operand select and the sample pre-add in front of a 2.63 ns register setup. Commit d2f35c6 fed both operands from fabric flops straight into the multiplier and kept only its output register; the front end then reached 207.2 MHz out of context (178.2 before), and the eight main cases passed. It has not been placed and routed in the full device, so it was taken back out of the design until the next release run.

The upgrade image placed again at 82% of the logic cells (69,239 TRELLIS_COMB) and 147 of 156 multipliers, with the placer's datapath estimate at 49.6 to 53.0 MHz. Seeds 3 and 4 stayed in strict legalisation for 35 minutes and were stopped; seeds 1 and 2 still had more than 200,000 arcs to route after 75 minutes of routing when the runs were stopped. The estimate names no path, so the cause is not traced; the next run should place it with `--no-route` to get the post-placement critical path before anything else is changed.
