# Release 1.1: the first two attempts

Two `make -j8 release` runs with `RELEASE_SEED=1`, each on a clean clone with an empty `build/`, on the way to the release 1.1 run (`runs/55-release-1.1`). Neither is the release; this record keeps what they decided.

## 178f41f: stopped in legalisation

The RTL with the history read request registered before the EBR (datapath `READ_DELAY` 5) and the datapath reset tree (one flop behind the synchronizer and kept copies per unit, clock and reset plan, Resets), started at 20:08. Lint, the test command and packing passed. After 24 minutes of place and route, four of the eight first placements (shipping seeds 1 and 3, upgrade seeds 2 and 4) had printed `Strict legalising 51661 cells...` (67371 in the upgrade) and nothing after it for 22 to 24 minutes, while the other four had finished their first placement in 17 to 26 minutes. The run was stopped at 20:50.

Cause, from nextpnr-ecp5's legality check and the static placer's strict legaliser (read, not changed): all eight flip-flops of a logic tile must share one clock net and one LSR net, and the legaliser, when it tries a site for a cell, rips up only the cell bound on that site. A cell held to a region whose tiles all carry flip-flops of other clock or reset nets has no site it can take, and the loop that searches for one has no exit. The strobe copies and the capture reset flip-flops were held to regions of x 2 to 15 beside the ADC pins, where the capture units, capture readers and history buffers sit; the reset tree gave the readers and history buffers reset nets of their own (before, the whole datapath shared one), which leaves fewer compatible tiles there. One second placement of the run before had stalled the same way (`runs/53-pnr-band-change`, shipping seed 4).

Fix (5099e94): `flow/floorplan.py` binds those 29 flip-flops to sites in tiles at their regions' centres, one tile per clock and reset pair, in both placements (floorplan document, Fixed flip-flops). Placement-only runs of the stalled shipping seeds 1 and 3 on the same netlist then finished in the usual time, and upgrade seeds 2 and 4 got past strict legalisation into refinement before they were stopped.

## 5099e94: shipping seed 1 missed

Started at 21:03. All eight first placements and all second placements legalised.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | 120.79 | **148.99** | **137.85** | **134.16** |
| captures 0 to 3 | 184.32 | 235.90 to 280.43 | 253.94 to 275.94 | 232.45 to 277.70 | 226.35 to 272.26 |
| link | 92.16 | 150.99 | 149.68 | 142.41 | 132.38 |
| SDRAM | 100 | 156.91 | 161.26 | 161.11 | 105.02 |
| control | 50 | 172.18 | 170.88 | 178.48 | 169.81 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| routing iterations | | 337,622 | 321,157 | 324,858 | 347,777 |
| routing seconds | | 975 | 747 | 588 | 773 |
| whole seed, both placements | | 2,391 s | 2,367 s | 2,024 s | 2,392 s |

Seeds 2 to 4 met every clock; the committed seed 1 missed the datapath by 0.14 ns. Its worst path runs from the datapath crossing's address register through a read decode that synthesis had shared between the four history buffers and the allocation table's host compare, into history buffer 0's read enable flop at (29, 16):

```
Info:   clk-to-q  0.40  0.40 Source g_xing[1].u_xing.rq_addr_TRELLIS_FF_Q_7.Q
Info:    routing  2.11  2.50 Net dp_rq_addr[7] (11,23) -> (21,39)
Info:    routing  0.78  5.62 Net g_history[0].u_history.full_LUT4_C_Z_PFUMX_ALUT_Z_L6MUX21_D1_Z[3] (15,40) -> (14,47)
Info:    routing  2.46  8.28 Net g_history[0].u_history.read_enable_TRELLIS_FF_Q_DI (14,47) -> (29,16)
Info: 1.81 ns logic, 6.47 ns routing
```

Seed 2's worst path (6.71 ns) is the same shared decode into a history register word. The registered read enable of 178f41f had moved the problem from the EBR's `CEB` to the flop in front of it, because the decode itself still came from the crossing in one cycle. 53b189c gives each history buffer a kept copy of the request and decodes both its sample and register reads from that copy (datapath `READ_DELAY` 6; capture section, History buffer). Seeds 3 and 4 are limited elsewhere (timeline counter 7.25 ns, snapshot FIFO pointer compare 7.45 ns). The datapath reset copies do not appear on any worst path.

The shipping seeds routed in 588 to 975 s (release 1.0: 1,038 to 3,492 s and one seed ended by the limit), with 321k to 348k iterations.

Since the release rule needs the committed seed, and `RELEASE_SEED` was fixed at 1 before the run, this run could not give the release, and the release run of 53b189c was started at 22:10 while its upgrade seeds were still routing.

Upgrade image of 5099e94: seed 2 routed in 2,504 s (643,611 iterations), met every capture clock (236.57 to 268.17 MHz), the link (138.08 MHz) and hold, and missed the datapath at 104.30 MHz. Its worst path is the pass controller's `lead_info` enable: the start decision at (26, 51) goes to three LUTs and the flops beside them at (72 to 74, 47), in the factor and combiner half of the device, and back to `lead_info` at (26, 51), 9.59 ns with 8.47 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_datapath.u_pass.fire_next_TRELLIS_FF_DI.Q
Info:    routing  2.34  2.74 Net u_datapath.u_pass.fire_next_LUT4_Z_D[1] (25,93) -> (26,51)
Info:    routing  2.58  5.50 Net fault_freeze_LUT4_D_Z_LUT4_Z_10_D_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_CE_DI[0] (26,51) -> (73,47)
Info:    routing  2.62  9.59 Net u_datapath.u_pass.lead_info_TRELLIS_FF_Q_21_CE_LUT4_D_Z (73,47) -> (26,51)
Info: 1.12 ns logic, 8.47 ns routing
```

Seeds 1, 3 and 4 were stopped at 23:27 to free the machine for the release run, after 5,518, 5,245 and 4,843 s of routing with 521, 170 and 193 arcs left. From 22:10 the machine carried both release runs, the coverage run and the out-of-context runs, 17 to 20 processes on 15 cores, so these routing times are longer than on a quiet machine.
