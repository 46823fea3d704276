# Release run 13: region constraints on the shipping image, taken back

`make -j8 -k pnr-ship-1 ... pnr-ship-4 pnr-upgrade-1 ... pnr-upgrade-4` on a clean export of commit 289a59a: the twelfth run's design with the datapath status inputs registered before the register read select (the limiting path of the upgrade's first complete route, `runs/23-upgrade-floorplan`), and the upgrade's region constraints applied to the shipping image as well, because seed 3 of the twelfth run lost the datapath clock to a combiner multiplier placed 133 tiles from its operands. nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail option. The four shipping seeds finished after 50 to 60 minutes. Upgrade seeds 3 and 4 were stopped during placement to give the machine to the rest; seeds 1 and 2 had not finished when this record was written. The picture is shipping seed 1.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 131.98 | **131.35** | 132.52 | 112.64 |
| capture 0 | 184.32 | 283.53 | 256.34 | 227.07 | 263.50 |
| capture 1 | 184.32 | 233.48 | 313.58 | 289.35 | 278.24 |
| capture 2 | 184.32 | 173.76 | 191.20 | 168.55 | 210.84 |
| capture 3 | 184.32 | 199.60 | 190.69 | 173.46 | 219.78 |
| link | 92.16 | 147.58 | 148.88 | 122.35 | 140.53 |
| SDRAM | 100 | 158.45 | 162.31 | 159.69 | 162.50 |
| control | 50 | 176.96 | 179.21 | 159.82 | 176.77 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/pnr_summary.py --committed-seed 1 --seeds 4`: only seed 2 met, `ship: FAIL (committed seed 1 not met, seeds met: 2, 4 of 4 seeds reported)`.

The regions shortened the shipping placement (wirelength 463,860 to 487,313 in annealing, against 534,606 to 580,390 in the twelfth run), and the datapath met on three seeds. But the left region holds the captures, history buffers, front ends, FFTs and covariance accumulator together, and the capture logic was pushed out of it:

```
seed 1  capture 2: delay_move register (adc_capture.sv:299) placed at (73, 93) -> 116 tiles -> its DELAYF at the pin   5.76 ns
seed 3  capture 3: locked -> 86 + 14 tiles -> alignment count enable (adc_capture.sv:570)                           5.77 ns
seed 4  datapath: timeline counters' next-value logic spread over 24, 39 and 25 tiles along the top edge              8.88 ns
```

What it decided: the regions are kept for the upgrade only, and commit 289a59a is taken back as a whole, the status register of `dp_regs` with it, since that change has only been placed and routed together with the shipping regions. The present RTL stays that of 2ac6ab3 (`runs/25-release-r12`). A shipping floorplan would need the captures kept apart from the FFTs.
