# Capture reset regions, placement only

On upgrade seeds 2 and 3 of the twenty-second release run the capture clocks missed on single reset flip-flops of the capture units, placed 40 to 100 tiles from their unit (`runs/48-release-r22`). `flow/floorplan.py` now holds the six reset flip-flops of each capture unit (`reset_first` and its five kept copies) in regions `reset0` to `reset3`, in the tiles of the unit's strobe copy region (x 2 to 15 beside its ADC's pins), in both images. Only these 24 flip-flops are held.

## Runs

`make synth` of db3ec8a (the RTL of e94516a), then `nextpnr-ecp5 --no-route --write placed.json` with the other options of `flow/pnr.sh` (`--placer static --threads 1`, the floorplan by `--pre-place`), seeds 1 and 2 of both images, two at a time beside other work. The reset regions' cells from the floorplan log of shipping seed 1:

```
floorplan: region reset0: 6 TRELLIS_FF of 1232 sites (0%)
floorplan: region reset2: 6 TRELLIS_FF of 1120 sites (1%)
floorplan: 6 cells in region reset0
```

Every placement legalised, and all 24 reset flip-flops of each placement lie in their regions (cell sites read from `placed.json`). The release run's figures are those of its own logs before routing, for the same netlist without the reset regions. Placer estimates are not routed figures.

| Image, seed | Placement | Reset flops in region | Capture 0 / 1 / 2 / 3 estimate (MHz) | Datapath estimate (MHz) | Placed wirelength |
|---|---|---|---|---|---|
| shipping 1, release run 22 | | 0 of 24 | 204.16 / 196.70 / 182.92 / 185.39 | 89.68 | 521,766 |
| shipping 1, reset regions | about 7 min | 24 of 24 | 203.62 / 319.80 / 269.25 / 215.05 | 92.70 | 530,450 |
| shipping 2, release run 22 | | | 230.41 / 297.53 / 229.83 / 214.00 | 106.15 | 616,722 |
| shipping 2, reset regions | about 7 min | 24 of 24 | 312.99 / 273.37 / 244.44 / 203.21 | 98.43 | 612,454 |
| upgrade 1, release run 22 | | 0 of 24 | 164.12 / 206.23 / 168.01 / 162.31 | 95.96 | 752,282 |
| upgrade 1, reset regions | about 16 min | 24 of 24 | 208.03 / 246.00 / 180.47 / 182.85 | 89.61 | 760,980 |
| upgrade 2, release run 22 | | 5 of 24 | 214.55 / 217.96 / 141.48 / 116.88 | 79.85 | 732,666 |
| upgrade 2, reset regions | about 21 min | 24 of 24 | 230.47 / 277.24 / 168.01 / 162.31 | 91.64 | 763,294 |

The release run's reset flops are counted from its routed netlists; shipping seed 2 of that run was not routed. Its first flops lay at x 17 to 100 on shipping and upgrade seed 3, far from the pins on the left edge.

A copy of the floorplan that left `reset_data` out of the name pattern stopped before placement, as it should:

```
RuntimeError: floorplan: region reset1 holds 5 cells, expected the 6 reset flip-flops of its capture unit
```

## Strobe copies outside their regions

In three of the four placements one frame strobe copy ended outside its single-flop region: copy 0 at (8, 48) on shipping seed 1 (region rows 35 to 45), copy 3 at (13, 56) on upgrade seed 1 (rows 57 to 67) and copy 1 at (5, 36) on upgrade seed 2 (rows 23 to 33). The static placer ends with nextpnr's annealing refinement, which picks a site inside the region for the cell it moves, but when that site holds another cell it swaps the two and checks only the moved cell's region. The displaced copy lands on the moving cell's old site, a few rows away. The reset flops can leave their regions the same way, and none did here. The release run's routed placements had every strobe copy inside.

## What it decided

The reset regions legalise on both seeds of both images, in times like the release run's, and hold every reset flip-flop beside its pins. They are kept in the floorplan. The capture estimates rose on 13 of 16 clocks and the datapath estimate fell on two of four placements. Whether the regions meet the capture clocks after routing, and what they cost the datapath and the routing time, needs a routed run, which was not made. The strobe copies leaving their regions are not fixed.
