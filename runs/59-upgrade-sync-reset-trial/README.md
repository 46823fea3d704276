# Upgrade placement with synchronous resets as logic

A placement-only trial on the upgrade netlist of fabca38, after the release run of fabca38 (`runs/58-release-1.1-fabca38`) had missed the datapath on every upgrade seed, each time on one register that strict legalisation had put 63 to 129 tiles from its logic.

## Cause examined

An ECP5 logic slice holds one clock, one clock enable and one LSR net for its two flip-flops, and nextpnr's strict legaliser rips up only the cell on the site that it tries. The RTL resets its registers asynchronously from kept reset copies, and `synth_ecp5` also turns every conditional load of a constant (a counter's clear, a flag's set) into a synchronous set or reset on the flip-flop's LSR pin, so each such condition is a control set of its own. The fabca38 upgrade netlist had 433 distinct LSR nets, 237 of them with 8 loads or fewer. A cell whose LSR net is rare near its solver position finds no compatible slice there and is moved until one is found.

## What was run

The upgrade netlist of fabca38 was synthesized again with the flip-flop mapping step of `synth_ecp5` split in three:

```
synth_ecp5 -top cambric_top -run :map_ffs
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r
synth_ecp5 -top cambric_top -run map_ffs:
```

This is the `map_ffs` legalisation without the `$_SDFF_` and `$_SDFFE_` cells, so a synchronous set or reset becomes logic in front of D and only the asynchronous resets reach LSR. The netlist gained 2,462 LUT4 and 251 CCU2C and kept 68 LSR nets, 21 of them with 8 loads or fewer. It was placed with the options of `flow/pnr.sh` (first placement, hard block sites, second placement), without routing. The RTL is unchanged, and the netlist was not simulated in this trial.

## Figures

| Upgrade, fabca38 RTL | LSR nets on flip-flops | legalisation HPWL delta, first placement | second placement | placer's datapath estimate, seed 1 | flip-flops 40 tiles or more from their driver, seed 1 |
|---|---|---|---|---|---|
| synchronous resets on LSR (release run of fabca38) | 433 (237 of 8 loads or fewer) | about 208,000 to 215,000, seeds 1 to 4 | 202,578 (seed 1) | 76.30 MHz | 1,204 |
| synchronous resets as logic | 68 (21) | 123,886, 124,896 and 116,955 on seeds 2 to 4 | 119,457 (seed 1) | 94.98 MHz | 654 |

The second placements of seeds 2 to 4 had not finished when the machine that ran them was stopped, and their figures are lost; no seed of the trial was routed.

## What it decided

Cutting the LSR nets halves the strict legaliser's added wirelength and the number of far-placed flip-flops, and raises the placer's estimate by about a quarter, for about 4% more LUT4. The mapping went into `flow/synth.tcl` and `flow/ooc.tcl` for both images (38185f0), with the same step in the gate-level netlist, the unit resource count and the out-of-context stand-in synthesis, and the release run of 38185f0 routes it.
