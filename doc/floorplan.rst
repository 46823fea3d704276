Floorplan
=========

Device
------

nextpnr-ecp5 gives the LFE5U-85F a grid of 127 by 96 tiles. The hard blocks sit in full-width rows:

.. list-table::
   :header-rows: 1

   * - Block
     - Rows (y)
     - Per row
     - Columns (x)
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - pairs from 4 and 5 to 118 and 119
   * - DP16KD
     - 22, 46, 70, 82
     - 52
     - 4 to 120

Every multiplier row spans the width of the device, so a unit with many multipliers either takes a share of every row or spreads along one. Of the 52 multiplier sites of a row, 22 lie at x 50 or less and 30 at x 52 or more. The rows were read from nextpnr's own device database with a pre-placement script, not from a data sheet.

The pins fix the ends of the data flow (pin and bank plan): the ADC lanes enter on the left edge (banks 6 and 7), the link, the reference and the frame strobe use the right edge (bank 3), and the SDRAM, oscillator and QSPI pins are on the top edge (banks 0 and 1). The samples therefore travel from left to right through the front ends and FFTs, the symbol store, the covariance accumulator and factor engine, and the combiner, to the link.

Shipping image
--------------

Without region constraints the placer arranges the shipping image's units along the data flow by itself in the seeds that met every clock. Seeds 3 and 4 of the ninth release run, each unit's middle 80% of cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - x
     - y
     - Multipliers
   * - capture, four ADCs
     - 2 to 21
     - 4 to 54
     - 0
   * - front ends and FFTs
     - 4 to 53
     - 21 to 90
     - 38
   * - covariance accumulator
     - 41 to 99
     - 6 to 71
     - 13
   * - factor engine
     - 18 to 84
     - 41 to 85
     - 20
   * - pilot estimator
     - 69 to 106
     - 15 to 48
     - 0
   * - combiner, one layer
     - 68 to 120
     - 9 to 80
     - 39
   * - output link
     - 41 to 85
     - 7 to 62
     - 0
   * - snapshot writer
     - 15 to 56
     - 3 to 26
     - 0

Control signals between units cross up to 190 tiles, which is 5 to 8 ns of routing, most of a 8.14 ns cycle. Every release run until the ninth was limited by such a route with logic in the same cycle. The rule that came out of them:

- A signal that leaves one unit for another far away goes from a register to a register, with no logic on the long route. Where the placer pulled a decision register towards its inputs and left the long route in front of the logic that reads it, a second register with nothing in front is added, so that the placer can split the route (timeline restart, snapshot writer inputs, link phase flag).
- A value held identically in several units is not one register. Synthesis merges registers with the same input, so the copies are made different (stored inverted in some units) to keep one per region (FFT scale, timeline counters, history settings).

Upgrade regions
---------------

The upgrade fills 82% of the logic cells and 147 of the 156 multipliers. Without constraints the placer spreads the two-layer combiner over the upper half of the device and every unit's multipliers over most of the width, and neither router converges. ``flow/floorplan_upgrade.py`` therefore puts four units into regions before placement, following the order of the data flow and the multiplier budget of each side:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - x
     - Multipliers in the region / needed
   * - front ends and FFTs
     - ``u_datapath.g_unit[*]``
     - 0 to 50
     - 66 / 38
   * - covariance accumulator
     - ``u_datapath.u_cov``
     - 0 to 60
     - 78 / 13
   * - factor engine
     - ``u_datapath.u_factor``
     - 28 to 72
     - 54 / 20
   * - combiner
     - ``u_datapath.u_combiner``
     - 52 to 126
     - 90 / 76

Each region spans the full height, so that it holds a share of all three multiplier rows. The other units are not constrained. ``flow/pnr.sh`` passes the script to nextpnr with ``--pre-place`` for every image that has one, and it stops with an error when a region matches no cell. The regions cut the upgrade's placed wirelength by 13% and gave its first complete route.

The region of the front ends and FFTs also covers the tiles next to the ADC pins, and the capture units are not constrained, so in the release runs of the upgrade single alignment LUTs of the capture units were placed 20 to 60 tiles from their flops, and one to four capture clocks missed on every finished seed (``runs/27-release-r14``, ``runs/28-release-r15-upgrade``). The upgrade's floorplan must leave the capture units room beside their pins.

The same regions were tried on the shipping image, because on seed 3 of the twelfth release run a combiner multiplier was placed 133 tiles from its operand registers. They shortened its placed wirelength by about 15%, but the left region then holds the captures, history buffers, front ends, FFTs and covariance accumulator together, and the capture clocks missed on two of four seeds (173.46 and 173.76 MHz, `runs/26-release-r13`). The shipping image therefore has no regions, and a floorplan for it would need the captures kept apart from the FFTs.
