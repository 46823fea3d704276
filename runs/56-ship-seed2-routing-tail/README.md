# Shipping seed 2: the routing tail

Shipping seed 2 was ended by the flow's limit in release 1.0 (176 arcs left) and in the release 1.1 run of 53b189c (54 arcs left, `runs/55-release-1.1`). We repeated both placements of that seed on the synthesized netlist of the 53b189c run with the options of `flow/pnr.sh` and the floorplan script of 53b189c. The run matched the release run exactly (checksums after packing and placement 0x59e9b4c9 and 0x3a5bcfdf, and every progress row to iteration 402,000). The second run added `--debug-router`, filtered to one line per routed arc and the raw router lines from 3,000 arcs left, and was stopped at iteration 402,335.

## Cause

The release run's last rows show the time per 1,000 iterations rising from about 3 s to 1,451 s while the arcs left fall:

```
Info:     396000 |    83271     301619 |  162   720 |      1399|       9.04     852.55|
Info:     398000 |    83843     302912 |  347   596 |       361|     155.02    1076.24|
Info:     402000 |    85316     305403 |  399   577 |       101|     837.91    2206.49|
Info:     404000 |    86244     306465 |  489   511 |        54|    1451.43    4768.29|
```

From iteration 401,000 the router searched 208.5 M wires over 1,804 arcs, and 99.7% of the visits went to the constant-0 net `$PACKER_GND_NET`, 115,554 visits per arc against 300 to 900 for an ordinary arc:

```
by arc (routed, visits, source -> sink):
      41    33.17 M  $PACKER_GND_NET [764]  X10/Y17/F4_SLICE -> X105/Y58/JRST0_MULT18
      43    32.98 M  $PACKER_GND_NET [692]  X10/Y17/F4_SLICE -> X106/Y58/JRST0_MULT18
      56    21.10 M  $PACKER_GND_NET [1291]  X10/Y17/F4_SLICE -> X114/Y58/JRST0_MULT18
```

The multiplier wrappers tied CLK1 to CLK3, CE0 to CE3 and RST0 to RST3 to constants. After packing, RST0, CLK1, SOURCEA and SOURCEB of each of the 110 multipliers hung on the constant-0 net, driven by one LUT that this seed placed at (10, 17). A net without timing is routed last, so these arcs came when multiplier row 58 held 51 of its 52 blocks and the combiner's and FFT's multipliers at x 80 to 120 had taken the wires around them. The arcs fought over the DSP tiles' JLSR0 and JCLK1 wires and the short wires within three rows of y 34 and 58. Of the 1,584 wires that the constant's arcs ripped up from iteration 394,000, 1,168 were its own, and every ripped wire requeued the arcs routed through it, so the arcs left jumped back up (775, 361, 631, 514, 378, 101). The fixed flip-flops, the block RAM pins, I/O, carry chains and the clock nets took no part in the tail.

## Fix and trial

CLK1 to CLK3, CE1 to CE3 and RST1 to RST3 are left open, since no multiplier register selects them, and RST0 is driven by a kept LUT4 with INIT 0 in each wrapper (fabca38, floorplan document, Multiplier control pins). RST0 stays driven, because nextpnr does not tie off an open DSP reset in the bitstream. The same change applied to the synthesized netlist of 53b189c (110 LUTs added) routed seed 2:

| Shipping seed 2, 53b189c netlist | Router iterations | Routing | Last 1,000 iterations | Datapath |
|---|---|---|---|---|
| as released | 404,000, 54 arcs left | ended by the limit | 1,451 s | not routed |
| each RST0 tied locally | 346,601 | 422 s | 1.86 s | 146.82 MHz, every other clock met |

`--router router2` on the release placement diverged (2,156 overused wires at its iteration 17, 12,731 at iteration 38) and was stopped.

## Not checked

The trial was one seed on an edited netlist, whose placement differs from the release run's. Hold was read from the router's report only, and no simulation ran on the edited netlist. Release 1.0's stall and the other shipping seeds were not traced; seed 1's 546 s batch near its end at 53b189c may be the same effect. The RTL change goes through the release run of fabca38 on all eight seeds.
