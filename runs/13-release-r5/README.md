# Release run 5: seed 1 met with the reference on a global buffer

`make -j4 -k pnr-ship-1 pnr-ship-2 pnr-ship-3 pnr-ship-4` on a clean export of commit 20983ff: the fourth run's design with the reference toggle flop clocked through a DCCA global buffer. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option, seeds side by side with the fourth and sixth runs. The seeds finished in 41 to 51 minutes. The picture is seed 1.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **129.35** | 110.73 | 111.35 | 104.83 |
| capture 0 | 184.32 | 228.73 | 215.52 | 186.01 | 232.88 |
| capture 1 | 184.32 | 242.13 | 197.04 | 218.91 | 219.20 |
| capture 2 | 184.32 | 217.11 | 217.53 | 210.70 | 196.46 |
| capture 3 | 184.32 | 196.16 | 181.98 | 236.13 | 212.72 |
| link | 92.16 | 131.70 | 138.48 | 134.19 | 133.42 |
| SDRAM | 100 | 163.43 | 152.56 | 166.03 | 160.75 |
| control | 50 | 188.54 | 191.24 | 186.64 | 193.57 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py`: seed 1 met (nextpnr exit 0), every clock and hold; seeds 2 to 4 not met. Seed 1's crossing report passes all 47 groups (`scripts/crossings.py`); the reference toggle now reaches `link_phase` 0.94 ns after the reference edge in nextpnr's analysis, which gives the global network no insertion delay. Seed 1's configuration packs into a bitstream with `ecppack --compress` (not kept). Utilization: 53,275 TRELLIS_COMB (64%), 46,756 TRELLIS_FF, 110 MULT18X18D, 126 DP16KD.

Seeds 2 to 4 are held by the snapshot writer's raw start path of the fourth run (8.98 to 9.54 ns, 7.4 to 7.9 ns of it routing), which this commit did not yet change; it is changed in commit 9403823. Capture 3 on seed 2 (181.98 MHz) is held by the eye-scan state machine: from a state register through six LUT levels to a scan register, 1.48 ns logic and 4.02 ns routing.

What it decided: the DCCA buffer removes the placement dependence of the reference toggle (seed 1 of the third run was 0.14 ns over its bound). The capture state machine's six LUT levels miss 184.32 MHz on some placements (third run seed 2, this run seed 2) and need a shallower decode.

The upgrade image of this commit was synthesized and placed once more with the release settings and `router1` (static placer, seed 1, allow-fail, as a diagnostic): the placer reached strict legalisation of 68,165 cells 12 minutes after it started and was still in it 112 minutes later, when the run was stopped. Two seeds of the second run had stayed 35 minutes in the same step.
