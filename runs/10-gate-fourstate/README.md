# Gate-level smoke run and four-state run on the present design

`python3 scripts/run_tb.py --build build/gate --jobs 2 --no-cases --gate --icarus` on a clean export of commit 3ae4fee, whose RTL the present design equals. 2,184 s with the release place and route sharing the machine.

```
PASS gate_smoke (PRBS 6 frames, 25 symbols, latency [2400], grid 0.00, 480 s)
PASS icarus_xcheck (64 us simulated in 151 s)
2 passed, 0 failed in 2184 s
```

- The gate-level smoke run synthesizes the shipping image with `synth_ecp5`, simulates the netlist with the cell models of `tb/gate/` in Verilator, and checks one short case (768 bins, one layer, 8-symbol frames) word for word against the model, with the link checker on every word time.
- The four-state run takes the whole design as Yosys elaborates it (Icarus 13 cannot parse the covariance and factor RTL) and fails on any unknown value on a control output from the `xcheck` command after reset.

Neither run is in CI, because together they take about 36 minutes.
