# Place and route of the band change RTL with the new flow

`make -k -j10 pnr` from commit c97e78d, started at 17:17: the RTL with the band change, the pass controller's start copy, the history buffer and bin map read through the EBR output registers, the covariance operand registers and the FFT twiddle register, and the flow with the capture reset regions and the hard block sites taken from a first placement (`runs/52-routing-time`). The RTL is that of the merged main. The machine ran the top-level cases, CI and the other seeds at the same time, so the seconds below are longer than on a quiet machine. The run was not a release run, and it ended with the session.

The first attempt of all four upgrade seeds stopped in the floorplan script: the packer had put the constant driver of a reset copy's data input (`$PACKER_GND`) in the slice of `reset_write` of capture 2, and the link check found the pair split between a reset region and no region. c97e78d sends such a constant cell to the flop's region and counts only flip-flops in the reset regions, and the upgrade seeds were started again at 17:35.

## Shipping image

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| datapath | 122.88 | **140.08** | **132.77** | 117.47 | not placed |
| captures 0 to 3 | 184.32 | 241.66 to 301.84 | 251.76 to 293.17 | 258.80 to 277.85 | |
| link | 92.16 | 139.18 | 152.39 | 141.42 | |
| hold violations | 0 | 0 | 0 | 0 | |
| routing iterations | | 320,779 | 312,602 | 309,082 | |
| routing seconds | | 700 | 1,258 | 674 | |
| whole seed, both placements | | 2,194 s | 2,859 s | 1,987 s | |

Release run 22 on e94516a, for comparison: datapath 129.77, not routed, 142.19 and 129.42 MHz, routing 1,044 s, ended at 9,586 s, 1,038 s and 3,492 s.

Seeds 1 and 2 met every clock with no hold violation, with the committed seed's datapath 10 MHz above release 1.0. Routing took 674 to 1,258 s, against up to 9,586 s on e94516a. Seed 3 missed the datapath on a path that the history buffer change made: the datapath crossing's address register (51, 16) through the history address compare's carry chain and the read select into the history EBR's `CEB` at (13, 22), 8.51 ns with 6.33 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source g_xing[1].u_xing.rq_addr_TRELLIS_FF_Q_4.Q
Info:    routing  2.76  3.16 Net dp_rq_addr[4] (51,16) -> (21,37)
Info:    routing  0.95  8.26 Net g_history[3].u_history.read_enable (20,33) -> (13,22)
Info:      setup  0.26  8.51 Source ~g_history[3].u_history.u_memory.g_column[0].ebr.CEB
```

The worst datapath paths of seeds 1 and 2 start at a history buffer's trigger flop and at the same crossing address register (7.14 and 7.54 ns), so the history read request decode now limits the shipping image. The read enable has to be registered from the request before it reaches the block RAM.

Seed 4 was still in the static placer's strict legalisation of 51,150 cells after 33 minutes of its second placement, and it was stopped to free the machine. The same stall had been seen with narrow capture regions (`runs/47-capture-regions`). Whether the reset regions or the fixed hard block sites cause it was not found.

![placement of shipping seed 1](placement_ship.png)

Shipping seed 1 coloured by unit (`scripts/placement_png.py`).

## Upgrade image

Seed 2 finished after the record's first version: it routed in 2,310 s (seed 5,184 s with both placements, against 5,367 s for seed 2 on the netlist of e94516a in `runs/52-routing-time`), met every capture clock (194.44 to 274.50 MHz) with no hold violation, and missed the datapath at 113.90 MHz. Its worst path is again a history buffer read enable, from the trigger's `remaining` count to the EBR's `CEB`, 8.78 ns with 6.91 ns of routing. Seeds 1, 3 and 4 were routing when the session ended, with 51,406, 63,825 and 51,712 arcs left after 2,296, 2,516 and 2,170 s of routing, so the upgrade's committed seed has no figure from this RTL.

## What it decided

The hard block sites keep the shipping image's routing well inside its limit on the new RTL, and the committed shipping seed meets with more margin than release 1.0. The history buffer's read enable path, which limits three shipping seeds and the routed upgrade seed, has to be registered before the next release run, and the stall of shipping seed 4 has to be understood. Crossings, strobe delays and packing were not run on these seeds.
