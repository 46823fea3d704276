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
- A value held identically in several units is not one register. Synthesis merges registers with the same input, so the copies are made different (stored inverted in some units) to keep one per region (FFT scale, timeline counters, history settings, snapshot writer's valid and state flags).

Regions
-------

``flow/floorplan.py`` puts units into regions before placement. ``flow/pnr.sh`` passes it to nextpnr with ``--pre-place`` for both images and names the image in ``FLOORPLAN_IMAGE``. Both images have the five single-flop regions of the frame strobe and the four capture reset regions below, the upgrade also its unit regions, and the script reports the placement groups of both.

Frame strobe regions
~~~~~~~~~~~~~~~~~~~~

The frame strobe is taken beside its pin at the right edge (x 126, y 89) and carried to a copy beside each ADC's pins by a chain of datapath flops (clock-reset plan, Frame strobe sampling). Five regions hold one flip-flop each:

.. list-table::
   :header-rows: 1

   * - Region
     - Flip-flop
     - Tiles (x, y)
   * - ``strobe0`` to ``strobe3``
     - ``u_strobe_input.g_capture[a].copy``
     - x 2 to 15, rows 35 to 45 (ADC 0), 23 to 33 (ADC 1), 47 to 56 (ADC 2), 57 to 67 (ADC 3)
   * - ``strobe_middle``
     - ``u_strobe_input.capture_middle``
     - x 58 to 72, y 56 to 76

The copy's route to its capture unit's synchronizer crosses from the datapath clock to a capture clock, so nextpnr does not time it, and without a region the placer may leave the copy near the pin. The middle stage keeps the two hops on either side of it under half the device. A region of a single flip-flop leaves the capture logic free, unlike the capture bands below, and in the small routed test of ``tests/cases/strobe_route`` every seed placed at once. In both synthesized images each of the five regions takes exactly one cell by name, a ``TRELLIS_FF`` fed by another flip-flop, and each capture copy drives only the first flop of its unit's strobe synchronizer, so no LUT joins them by group or by fan-in. Whether they legalise as quickly in the full images has not been run.

``flow/legalise_order.py`` renames the capture and history cells (``g_adc[*]``, ``g_history[*]``) so that the final legalisation gives them sites first, and leaves the strobe cells (``u_strobe_input.*``) to be placed after them. A capture copy runs on the datapath clock, so it needs a slice in its region whose other flip-flop is free or on the datapath clock. Where the capture cells have already taken every slice of the region with their own clocks, the random search has no site for the copy, which is the same failure as the capture bands below. The two steps have not been run together on a full image.

Capture reset regions
~~~~~~~~~~~~~~~~~~~~~

Each capture unit retimes its reset in ``reset_first`` and five kept copies, one per register group (capture section). These six flip-flops have few connections, and without a region the upgrade's placer left single ones 40 to 100 tiles from their unit, which missed capture clocks on upgrade seeds 2 and 3 of the twenty-second release run (``runs/48-release-r22``). The shipping seeds of that run had them far out as well, the first flops of seed 3 at x 17 to 57 and y 5 to 16, below every ADC's pins.

Four regions, ``reset0`` to ``reset3``, hold the six flip-flops of each unit by name (``~g_adc[a].u_capture.reset_first`` and ``reset``, ``reset_scan``, ``reset_count``, ``reset_write``, ``reset_data``) in the tiles of the unit's strobe copy region, x 2 to 15 beside its ADC's pins, in both images. They take these flip-flops only. A LUT never follows them by fan-in, and the script stops when a region does not hold exactly six cells. The copies share their clock and reset input, so they can pair up in slices, and the first flop needs one slice more. The rest of the capture unit stays free, unlike the broad capture regions that did not legalise or routed slowly (``runs/47-capture-regions``).

Placement-only runs with the options of ``flow/pnr.sh`` legalised on seeds 1 and 2 of both images of db3ec8a, in 7 minutes (shipping) and 16 to 21 minutes (upgrade), and every one of the 24 reset flip-flops was placed in its region (``runs/49-capture-reset-regions``). The placed wirelength changed by −0.7% to +4.2% against the release run's placements of the same netlist. Routed figures have not been taken with these regions.

The static placer's final refinement can move a held cell out of its region. When it moves a free cell onto the site of a held one, it swaps the two and checks the region of the moved cell only. In those four placements a strobe copy ended one to three rows outside its region three times, while no reset flip-flop moved out.

Fixed flip-flops
~~~~~~~~~~~~~~~~

The five strobe flip-flops, the 24 capture reset flip-flops and the eight strobe synchronizer flip-flops are no longer constrained to their regions. ``flow/floorplan.py`` binds each of them to a site before both placements of a seed, in the logic tile nearest its region's centre that no other fixed group has taken: one tile for each strobe copy (datapath clock, no reset), one for each unit's ``reset_first`` (its capture clock and the capture reset) and one for the unit's five copies (its capture clock and ``reset_first`` as reset). nextpnr accepts only one clock net and one LSR net for all eight flip-flops of a logic tile, and the static placer's strict legalisation rips up only the cell on the site that it tries, not the other flip-flops of that tile. A cell held to a region whose tiles all carry flip-flops of other clock or reset nets therefore has no legal site, and the search for it does not end. On the netlist with the datapath reset tree (clock and reset plan, Resets), which gives the datapath units near the ADC pins reset nets of their own, four of the eight first placements of a release attempt stayed in strict legalisation for more than 20 minutes and were stopped, and one second placement of the run before had stalled the same way (``runs/54-release-1.1-first-attempts``). A bound cell is not legalised, so this cannot happen to it. The tiles are fixed by the regions above, at x 7 to 9 in the middle rows of each ADC's pin range and at (65, 66) for the middle strobe stage, whatever the seed. The script stops if a fixed flip-flop shares a slice group with another cell. The copies take constant data, which nextpnr's packer puts on the M input of every such flip-flop but one per constant: that one keeps the constant's LUT on DI and must share its slice. In the shipping image of 38185f0 it was capture 3's ``reset_data``, and every shipping placement stopped there. The script therefore fixes the constant's LUT in the same slice as such a flip-flop (``$PACKER_GND`` beside capture 3's ``reset_data`` in the shipping image of 38185f0), so that the pair stays together as the packer made it. Moving the flip-flop's constant to M instead, after packing, left the packer's pairing in place and stopped every shipping placement in the annealer with a site bound twice.

Both stages of each capture unit's strobe synchronizer (``u_strobe_sync.stages`` and the second stage, named ``strobe_sync`` after its output) are fixed as well, in a tile of their own next to the unit's strobe copy (their capture clock, no reset), and the script stops unless each region ``sync0`` to ``sync3`` holds exactly these two flip-flops. Left to the placer, the first stage ended 2.26 to 4.38 ns of route from its copy on upgrade seeds 1 and 3 of the release 1.1 run of 53b189c, above the crossing bound of 1.90 ns (``runs/55-release-1.1``). The second stage then pulls the capture unit's strobe edge logic towards the unit's pins.

Hard block sites
~~~~~~~~~~~~~~~~

Every seed is placed twice. ``flow/pnr.sh`` first places the netlist without routing and with ``--timing-allow-fail``, and only the logic positions of that placement are used. ``flow/floorplan.py`` (with ``FLOORPLAN_FIRST_PLACEMENT``) then fixes every multiplier and block RAM at a site before the second placement, which is the one that is routed and signed off. The sites of each block type are chosen together by a minimum-cost assignment, where the cost of a site is its distance from the bounding box of each net's other pins in the first placement. Nets of more than 64 loads (clocks, resets, constants) are left out, and a block with a region stays inside it.

The static placer fixes the hard blocks first, one at a time, while the logic is still overlapping, and a block whose row is full near its solver position goes to the nearest free site in any direction. On the netlists of the twenty-second release run this had put single multipliers across the device from their operands (a combiner multiplier at (18, 34) with its operands near (90, 57) on shipping seed 2), and router1 spent 60 to 85% of its search on the arcs into the rows beside the full multiplier row. With the assigned sites the mean distance from a multiplier input to its driver fell from 23.1 to 11.3 tiles on shipping seed 1, and the slowest seed routed in 2,153 s (shipping) and 5,227 s (upgrade) instead of more than 9,586 and 8,915 s (``runs/52-routing-time``).

Multiplier control pins
~~~~~~~~~~~~~~~~~~~~~~~

Every multiplier clocks, enables and resets its registers from CLK0, CE0 and RST0. CLK1 to CLK3, CE1 to CE3 and RST1 to RST3 are left open, and RST0 is driven by a kept LUT4 with INIT 0 of its own (``u_reset_tie``) rather than by the constant. RST0 stays driven because nextpnr ties off no open clock, enable or reset pin of a DSP in the bitstream.

With the pins tied to constants, the packer drove RST0, CLK1, SOURCEA and SOURCEB of every multiplier from the one constant-0 net (1,656 sinks from a single LUT). router1 routes a net without timing last, so the arcs into the multiplier rows came at the very end, when rows 34 and 58 were full at x 80 to 120, and each search flooded the net's whole tree across the device. On shipping seed 2 of 53b189c, whose constant LUT was placed at (10, 17), these arcs took 99.7% of the router's search from iteration 401,000, the DSP tiles' JLSR0 and JCLK1 wires were fought over, and the last 1,000 iterations took 1,451 s before the flow's limit ended the seed with 54 arcs left. The same netlist with each RST0 tied locally routed that seed in 422 s (346,601 iterations, datapath 146.82 MHz). SOURCEA, SOURCEB, SIGNEDA, SIGNEDB and CE0 stay on the shared constants, which routed without trouble there.

Control sets
~~~~~~~~~~~~

An ECP5 logic slice holds one clock, one clock enable and one LSR net for both of its flip-flops, and the static placer's strict legalisation rips up only the cell on the site that it tries. The RTL resets its registers asynchronously from kept reset copies (clock and reset plan, Resets), and ``synth_ecp5``'s flip-flop mapping also turns every conditional load of a constant, such as a counter's clear or a flag's set, into a synchronous set or reset on LSR. Each such condition is an LSR net of its own: 433 in the upgrade of fabca38, 237 of them with 8 loads or fewer. A flip-flop whose LSR net is rare near its solver position finds no compatible slice there and is moved until one is found. In the release run of fabca38 strict legalisation added 202,578 to 234,037 to the upgrade's placed wirelength, 1,204 flip-flops of seed 1 ended 40 tiles or more from the cell that drives them, and every upgrade seed missed the datapath on one such register (``runs/58-release-1.1-fabca38``).

``flow/synth.tcl`` and ``flow/ooc.tcl`` therefore run ``synth_ecp5`` up to its ``map_ffs`` step, legalise the flip-flops with ``dfflegalize`` to the cells that step allows except ``$_SDFF_`` and ``$_SDFFE_``, and run the rest of ``synth_ecp5``. A synchronous set or reset becomes logic in front of D, and only the asynchronous resets reach LSR: 68 LSR nets in both images of 38185f0, 21 of them with 8 loads or fewer. The RTL and its behaviour are unchanged. The gate-level netlist, the unit resource count and the out-of-context stand-in synthesis use the same step. On the upgrade netlist of fabca38 the mapping added 2,462 LUT4 and 251 CCU2C, and placement-only runs gave 116,955 to 124,896 of added wirelength on four first placements and 654 far flip-flops on seed 1, whose placer estimate rose from 76.30 to 94.98 MHz (``runs/59-upgrade-sync-reset-trial``).

Upgrade regions
~~~~~~~~~~~~~~~

The upgrade fills 77% of the logic cells (64,580 of 83,640 in the twenty-second release run) and 147 of the 156 multipliers. Without constraints the placer spreads the two-layer combiner over the upper half of the device and every unit's multipliers over most of the width, and neither router converges. Four rectangular regions therefore follow the order of the data flow and the multiplier budget of each side:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - x
     - Multipliers in the region / needed
   * - front ends and FFTs
     - multipliers and block RAM of ``u_datapath.g_unit[*]``
     - 0 to 50
     - 66 / 38
   * - covariance accumulator
     - multipliers and block RAM of ``u_datapath.u_cov``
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

Each region spans the full height, so that it holds a share of all three multiplier rows. The regions cut the upgrade's placed wirelength by 13% and gave its first complete route (``runs/23-upgrade-floorplan``). The regions overlap, and together they hold all 156 multiplier sites for their 147 multipliers, which the script checks.

The front-end and covariance regions hold only their units' multipliers and block RAMs, and their logic is free. Until the sixteenth run they held the logic as well, and so covered the columns beside the ADC pins with FFT logic. In those release runs of the upgrade single alignment LUTs of the capture units were placed 20 to 60 tiles from their flops, and one to four capture clocks missed on every finished seed (``runs/27-release-r14``, ``runs/28-release-r15-upgrade``). Four ways of keeping those columns for the capture units were tried, and none of them placed:

- bands that held each capture unit and its history buffer beside its own pins, in both images;
- the front-end and covariance regions from x 16, which left the four regions 138 multiplier sites for 147 multipliers;
- those two regions with their logic sites from x 16 and their multiplier and block RAM sites from x 0;
- a region for the capture units and history buffers inside the front-end region, at x 0 to 15 over the full height or at x 0 to 20 and y 10 to 85 (placement-only runs of seeds 1 and 2 on the sixteenth run's netlist, stopped after 20 minutes of final legalisation).

The static placer's analytic phase does not see regions, and its final legaliser places each constrained cell by a random search around the cell's analytic position, which may rip up the one cell at a chosen site but not the other cells of its slice. The two flip-flops of a slice share their clock, and the capture units run on their own clocks, so a capture flip-flop needs a slice whose other flip-flop is free or on the same clock. Once the front-end logic has filled the slices beside the pins such slices are rare there, which is the likely reason why the search did not end. With the bands and with the logic sites left out of the left regions, the final strict legalisation did not finish within 20 minutes on any upgrade seed (the bands let one shipping seed through in under five). With the same netlist, seed 1, the rectangular regions legalised within four minutes. The regions of hard blocks only legalised in about four minutes on seeds 1 and 2 of the same netlist and are those of the seventeenth run. In that run one capture clock missed on each finished upgrade seed, at 169.84 and 173.01 MHz against 139.30 to 167.39 MHz before, but the datapath fell to 85.40 and 90.92 MHz: single LUTs of the history buffers' level trigger were placed 35 to 73 tiles from their registers (``runs/32-release-r17``). The capture and history cells are among the last that the static placer legalises, because it takes single cells in reverse name order, and legalising them first improved the estimates of every placement tried (``runs/34-legalisation-order``).

The upgrade's capture units had regions of their own in e055347: each capture unit (``~g_adc[a].u_capture.*``, not its history buffer) was held at x 0 to 40 and within 20 rows of its ADC's pins. With the front-end logic free and the capture cells legalised first (Legalisation order, below), these regions legalised on all four seeds of the twenty-first release run's netlist, while regions of x 0 to 26 and 11 rows beyond the pins legalised on seeds 3 and 4 but not on seeds 1 and 2 within 35 minutes. The place and route with the wider regions routed far more slowly than the same netlist without them (17,000 to 33,500 arcs behind at the same routing time, 31,952 to 47,502 arcs left after 90 minutes of routing) and had not finished when it was stopped (``runs/47-capture-regions``), so 7e215fd removed the regions again. Without them three of that run's four upgrade seeds missed a capture clock, because each capture unit spread over up to 90 rows and its reset register's route to 188 loads crossed the device (``runs/46-release-r21``). The capture unit now spreads its reset over five kept flip-flops, one per register group, and registers its lock event, so that no single route has to cross the unit within one cycle (capture section, Resources and timing). The twenty-second release run (e94516a) placed with the five frame strobe regions in both images and the four unit regions in the upgrade, before the capture reset regions, and met every clock on shipping seeds 1, 3 and 4 and upgrade seeds 1 and 4. On upgrade seeds 2 and 3 single capture reset flip-flops were placed 40 to 100 tiles from their unit, and capture 3 missed on seed 2 and captures 2 and 3 on seed 3 (``runs/48-release-r22``).

The same four regions were tried on the shipping image, because on seed 3 of the twelfth release run a combiner multiplier was placed 133 tiles from its operand registers. They shortened its placed wirelength by about 15%, but the left region then holds the captures, history buffers, front ends, FFTs and covariance accumulator together, and the capture clocks missed on two of four seeds (173.46 and 173.76 MHz, ``runs/26-release-r13``). The shipping image has no unit regions, only the five frame strobe regions and the four capture reset regions.

Legalisation order
~~~~~~~~~~~~~~~~~~

The static placer ends with a strict legalisation that takes single cells from a queue ordered by the size of their placement group and then by their name's index in nextpnr's string table, largest first. The JSON frontend reads the cells in sorted name order, so the cells whose names sort last get their sites first. Left alone, the capture units (``g_adc[*]``) and history buffers (``g_history[*]``) come after every datapath unit (``u_*``), and by the time they are legalised the slices beside the ADC pins are taken.

``flow/legalise_order.py`` therefore prefixes those cells' names with ``~``, which sorts after every letter, right after synthesis and in both images. Only the names change, and the prefixed names still end in the original ones. In placement-only runs of the seventeenth run's netlists this improved the worst capture estimate and the datapath estimate of every placement tried (``runs/34-legalisation-order``). The eighteenth release run is the first with the step in the flow.

Assignment
~~~~~~~~~~

Flip-flops, distributed RAM, block RAM and multipliers carry the name of the register or memory they implement, which lies in their own unit, and are assigned by that name. A LUT is named after the net it drives, which can be a port of another unit or a net of the level above.

- Cells that are placed together form a group: a LUT and the flip-flop on its DI input, the LUTs of a wide-function mux, a carry chain, and a distributed RAM with its write port. A group takes the region of most of its flip-flops, or else of most of its cells that have a region by name. Carry chains also hold feed-through cells that nextpnr adds and that belong to no unit.
- A logic LUT outside every group takes the region of the registers that feed it, up to three LUT levels back, by majority, and keeps the region of its name on a tie.
- The script stops with an error if a group link still joins two regions, or a region and none, because such a group has at best a rare legal placement.

The script prints into the nextpnr log the groups, how many LUTs changed region, the fill of every region by cell type, and stops with an error when a region holds no cell or has fewer block RAM or multiplier sites than its cells need.
