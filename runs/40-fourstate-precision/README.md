# Four-state run and the models' time precision

The four-state Icarus run failed on commit 662e305, the first run since the link pin timing check came in with `link_reset` (`runs/33-link-reset`). `scripts/run_tb.py --no-cases --gate --icarus --jobs 2` gave:

```
FAIL at 21907552 ps: link_clk pair changed 2.002 bits into a link cycle at 21907552 ps, a partial link cycle
FAIL at 21918400 ps: link_clk pair changed 2.000 bits into a link cycle at 21918400 ps, a partial link cycle
FAIL at 21918400 ps: link_data[4] pair changed 2.000 bits into a link cycle at 21918400 ps, a partial link cycle
FAIL at 63900000 ps: 20091 more pin changes off the link bit boundaries
```

The testbench prints only the first five pin errors, so the last line shows that the link was off its bit grid for the whole run, not only after start-up. The link cycles of the run's log were 10,848 or 10,856 ps long instead of 10,850.67 ps, two short ones and a long one in every reference period, while Verilator gives 10,850 and 10,851 ps on the same models.

## Cause

The models in `sim/ecp5/` were compiled with ``timescale 1ns / 1ps``. Icarus rounds every delay to the precision of its module, so the PLL model's VCO tick of 32,552.08 ps / 24 = 1,356.34 ps became 1,356 ps. The last of the 24 ticks of a reference period came 7.7 ps early, and the next reference edge ended a tick of 1,364 ps. The first `link_clk` high phase was 5,432 ps (three short ticks and the long one) against two bits of 5,425.3 ps. Verilator scales the same delays to the global 1 fs precision, as its link cycles of 10,850 and 10,851 ps show, so the Verilator cases never saw the error. The RTL does not come into it. The link cycles are whole and only picoseconds off, far below any cut bit.

The runs below separate the causes, with the same elaborated RTL and the same command script:

| Run | Models | Start phase of CLKDIVF | Link cycles (ps) | Pin errors |
|---|---|---|---|---|
| Icarus | 1 ps precision | 0 | 10,848, 10,856, 10,857 | 20,096 |
| Icarus | 1 ps precision | 1 | 10,848, 10,856, 10,857 | 20,451 |
| Icarus | 1 fs precision | 0 | 10,850, 10,851 | 0 |
| Verilator, `short_768_1l` | 1 ps precision | 0 | 10,850, 10,851 | 0 |

The start phase changes nothing, and the finer precision alone removes every error.

## Fix

Every model in `sim/ecp5/` now has ``timescale 1ns / 1fs``, the testbench's precision, and the tolerance of the check stays at 1 ps. No RTL changed. With a copy of the ODDRX2F model that sends bit 1 late from 40 µs on, the fixed four-state run failed as it should, with a 2 ps delay (`link_data[4] pair changed 1.001 bits into a link cycle`, 3,683 pin errors) and with a quarter bit of 678 ps (`changed 1.250 bits`, 3,683 pin errors).

## Runs on the fix

Commit 8f013b4 changes the models. The runs below are on that RTL and those models, with other simulations and place and route sharing the machine.

| Run | Command | Result |
|---|---|---|
| Gate-level and four-state runs | `scripts/run_tb.py --no-cases --gate --icarus --jobs 2` | `gate_smoke` and `icarus_xcheck` passed (64 µs simulated in 137 s), 1,883 s |
| Lint | `make lint` | passed, both images |
| Unit benches | `scripts/run_unit_tb.py --jobs 1` | 7 of 7 passed |
| Main cases | `scripts/run_tb.py --main --jobs 2` | 8 of 8 passed, 626 s |
| Link-reset and reference-loss cases | `scripts/run_tb.py --jobs 2` on `link_reset_*`, `reset_link_odd_*` and `reference_loss_816_1l` | 7 of 7 passed, 655 s |
| Other top-level cases | `scripts/run_tb.py --jobs 2`, then `--check-only` on the finished ones | 17 of 17 passed |

`short_768_1l` wrote a `tb.log` identical to the one with the 1 ps models, so the change does not move anything in Verilator.

Not run: 38 of the 70 top-level cases other than the four 252-symbol rate cases (the run at two jobs was stopped after 17 of them for time), the rate cases, coverage and place and route. `sim/sdram_model.sv` keeps its 1 ps precision, because it is not part of the four-state run.
