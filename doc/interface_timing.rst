Interface timing budgets
========================

Every external interface of the combiner has a budget below. A figure is either taken from a named document (title and section) or marked *assumed*. An assumed figure is a board, vendor or tool value that we could not read from a primary source in this work, and each one must be replaced before release by the data sheet or board figure it stands for. Derived figures follow from the others by the arithmetic shown.

nextpnr does not time the pads against external clocks (the LPF carries no input or output delay), so none of these budgets is checked by place and route. The routed delays that a budget depends on are named with it, and they are read from the ``Max delay`` lines and the JSON report of the routed design.

ADC inputs
----------

Each ADC sends four data lanes and a frame-clock lane at 368.64 Mb/s with a 184.32 MHz bit clock centred in the data eye at the ADC pins. The bit clock enters on a PCLKT pin and reaches the IDDRX1F of its own five lanes through the primary clock network. Every lane passes a DELAYF first. After each capture reset the eye scan moves all five delays of the ADC together through their 128 taps and places them at the centre of the widest run of good taps on the frame lane (see the capture section).

We do not rely on a static setup and hold window at the pins, because the clock insertion delay of the primary network is not balanced against the data path. The scan measures where the frame-lane eye lies at the IDDRX1F, so what matters is that the scan always finds an eye and that the data lanes, which are sampled at the frame lane's tap, still have margin there.

.. list-table:: Scan reach
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Unit interval (UI)
     - 2.713 ns
     - 1 / 368.64 Mb/s
   * - DELAYF step
     - 25 ps
     - assumed (the figure the capture section uses)
   * - Scan range, 128 taps
     - 3.20 ns
     - derived
   * - Transition region W seen on the frame lane (ADC jitter and IDDRX1F aperture)
     - 12 taps, 0.30 ns
     - assumed
   * - Range needed to contain one full eye, UI + W
     - 3.01 ns
     - derived, so the step must be at least 23.5 ps
   * - Range needed to contain at least one transition, UI
     - 2.71 ns
     - derived, so the step must be at least 21.2 ps

With a full eye inside the range the tap is placed at its centre, (UI − W) / 2 = 1.21 ns from each transition. When a single transition region lies in the middle of the range, both runs are cut by the range ends and the longer one is chosen. Its centre is then (128 − W) / 4 taps from the transition, 29 taps or 0.73 ns for W = 12. That is the worst case of the scan, and the budget below uses it.

.. list-table:: Data-lane margin at the frame lane's tap
   :header-rows: 1

   * - Item
     - Worst case
     - Centred case
     - Source
   * - Distance of the tap from the frame-lane transition
     - 0.725 ns
     - 1.207 ns
     - derived above
   * - ADC output skew, data lane against frame lane
     - −0.150 ns
     - −0.150 ns
     - assumed
   * - Board length mismatch inside one ADC (±7 mm)
     - −0.050 ns
     - −0.050 ns
     - assumed
   * - Pin to IDDRX1F skew between the five lanes at equal taps
     - −0.100 ns
     - −0.100 ns
     - assumed
   * - Bit-clock duty-cycle error, ±2.5 % of 5.425 ns, on the falling-edge bit
     - −0.136 ns
     - −0.136 ns
     - assumed
   * - Drift of delays and ADC timing after the scan
     - −0.100 ns
     - −0.100 ns
     - assumed
   * - Margin
     - **0.189 ns**
     - **0.671 ns**
     -

The margin stays positive for a frame-lane transition region of up to 42 taps (1.05 ns), since (128 − 42) / 4 taps = 0.54 ns covers the 0.54 ns of skew, duty and drift. This is the open IDDRX1F figure of the architecture review, settled in the only form the design uses: the ADC's jitter plus the IDDRX1F aperture at 184.32 MHz must stay below 1.05 ns, and the step of DELAYF must be at least 23.5 ps. Both are assumed here. The data sheet's generic DDR receive figures (ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Centered) and its DELAYF step must be entered in place of the assumed values, and its maximum GDDRX1 clock must be confirmed to be at least 184.32 MHz.

The scan is run again after every frame-lane pattern error, and the design treats that as a loss of the ADC. Drift is caught this way before it corrupts a data lane only if the data lanes keep more margin than the frame lane, which the worst case above does not ensure, because the skew items take 0.54 ns from the data lanes alone. A data lane can therefore fail silently while the frame lane still reads its pattern.

Link outputs
------------

The ten link pairs in bank 3 are driven by ODDRX2F from the 184.32 MHz edge clock (ECLKSYNCB) and the 92.16 MHz link clock (CLKDIVF ÷ 2). Data, frame and clock pairs leave through identical output paths, and the clock pair sends ``1100`` in every link cycle, so its rising edge is aligned with the first bit of each nibble. The decoder board must centre its sampling point, either by delaying the clock by half a UI or by sampling at the bit centres from its own multiplied clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Unit interval
     - 2.713 ns
     - 1 / 368.64 Mb/s
   * - Data against forwarded clock at the pins, aligned transmit
     - ±0.160 ns
     - ECP5 and ECP5-5G High-Speed I/O Interface, DDR Clock to Out Constraints for Transmit Interfaces (tDIA and tDIB of GDDRX2_TX.Aligned at 400 MHz, used unchanged at 184.32 MHz)
   * - Pair-to-pair board skew
     - ±0.050 ns
     - assumed
   * - PLL jitter
     - common to clock and data
     - every pair is launched by the same edge clock
   * - Eye at the receiver, UI − 2 × 0.160 − 2 × 0.050
     - 2.293 ns
     - derived
   * - Receiver setup plus hold
     - 0.800 ns
     - assumed (decoder board)
   * - Margin, sampled at the bit centre
     - 1.493 ns, ±0.75 ns
     - derived

The ODDRX2F latency from ``D0`` to the pin is modelled as one link cycle in ``sim/ecp5``. The 24-cycle strobe-to-position-0 offset of the link timeline depends on it, so the real primitive's latency must be confirmed on a board. A different latency moves every link output by whole link cycles and does not change this budget. The link reset drains one link cycle more than this latency needs before it resets the ODDRX2F (clock and reset plan, Link reset), so a latency of two link cycles would still end the last cycle whole, and a longer one would not.

Frame strobe
------------

``frame_strobe`` (LVCMOS25, pin AC31 in bank 3) changes shortly after a rising edge of ``ref_clk``. The strobe is sampled exactly once, by the input register of its own I/O cell on the datapath clock, and every user takes it from there through flops whose timing is fixed by the PLL phases. The pin-to-register delay is then the same in every placement, and the datapath timeline, the link timeline and the four capture marks all start from one reference edge. The RTL before ``strobe_input`` sampled the pin with a fabric flop in each of the datapath and link domains, whose routed delays ranged from 1.19 to 8.32 ns over the release seeds (README).

The sampling chain is:

- ``strobe_io``, an ``IFS1P3DX`` in the IOLOGIC of ``frame_strobe``, clocked by ``dp_clk`` with its enable tied high and no reset. It samples the pin at every datapath edge. The pin's net has no other load, because nextpnr packs the register into the I/O cell only then.
- ``strobe_caught``, a fabric flop that is set when ``strobe_io`` reads high at any datapath edge and cleared at the datapath edge that lies on a reference edge.
- ``strobe_taken``, a fabric flop beside the pin that loads ``strobe_io`` or ``strobe_caught`` only at the datapath edge that lies on a reference edge, and holds otherwise. Its enable is ``ref_slot`` from the link phase check (clock-reset plan, Frame strobe sampling).
- two chains of three free-running datapath flops from ``strobe_taken``, one to the capture copies (``capture_near``, ``capture_middle``, ``capture_far``) and one to the datapath and link copies (``stage``).
- ``strobe_ref``, the copy that drives ``dp_timeline`` only.
- ``strobe_capture[a]``, four copies placed beside the pins of their own ADC. Each drives the strobe synchronizer of its own unit only.
- ``strobe_link_n``, one more copy, stored inverted. Its only load is the strobe flop of ``link_tx``.

Each copy is loaded at every datapath edge from the last flop of its chain, so it changes exactly four datapath cycles (one reference period) after ``strobe_taken``, and that is again the edge on a reference edge.

PLL_REF closes its loop through CLKOP, so the datapath clock has a fixed phase to the reference pin, and the link phase check holds the link clock on the phase whose rising edges lie half a link period after the reference edges. Within one reference period (32.552 ns) the edges are at fixed times after the reference edge R:

.. list-table::
   :header-rows: 1

   * - Clock
     - Rising edges after R
   * - datapath (122.88 MHz)
     - 0, 8.138, 16.276, 24.414 ns
   * - link (92.16 MHz, strobe phase)
     - 5.425, 16.276, 27.127 ns

``strobe_taken`` rises at the first reference edge after the datapath edge at which ``strobe_io`` first reads the strobe high. ``strobe_caught`` keeps a high reading taken at the edges 0, 8.138 and 16.276 ns after R, and ``strobe_io`` itself holds the reading of the edge at 24.414 ns, so a strobe read high at any of the four edges is taken at R + 32.552 ns and reaches the copies at R + 65.104 ns. An arrival near the first three of these edges changes nothing. Only the edge at 24.414 ns matters: a strobe that reaches the register after it is taken at R + 32.552 ns itself and passed on a reference period later. A strobe that is read high at one edge is never lost, and the copies stay high for a whole number of reference periods.

The strobe must therefore be read high at one datapath edge at least. That takes one datapath cycle plus the setup and hold of the register, the jitter on either side and the difference between the rising and falling pin delays (10.14 ns in the table below), so the strobe must stay high for at least 10.2 ns at the FPGA pins. To fall again, ``strobe_taken`` needs a strobe read low at all four edges of one reference period, which a low time of 59 ns (a reference period plus the four edges and margins) always gives. Strobes are a frame apart.

The link takes ``strobe_link_n`` at the link edge 5.425 ns after the reference edge at which it changed, and the previous link edge lies 5.425 ns before that reference edge. nextpnr does not time this path between two PLL outputs, so its bound comes from the fixed phases and is checked by ``scripts/crossings.py`` on every routed seed (clock-reset plan). The link clock may sit up to 2.2 ns off its nominal phase, the bound under which the phase check works (clock-reset plan), which leaves 5.425 − 2.2 − 0.3 (setup, assumed) − 0.3 (uncertainty, assumed) = 2.6 ns for the flop's clock-to-output and route. Hold needs no bound, since the launch comes 5.4 ns after the previous link edge.

Both timelines then start at fixed times after the reference edge R' at which the copies rise: the datapath ticks frame position 0 32 datapath cycles (260.4 ns) after R', and the link sends position 0 at the pins 24 link cycles after R' + 5.425 ns, so the link's position 0 is half a link cycle after the datapath's in every build.

Hand-over across the device
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin (AC31, tile x 126, y 89) is at the right edge and the ADC pins are at the left edge (x 2, rows 26 to 62), about 124 tiles apart. A copy loaded at ``ref_slot`` straight from the register at the pin would have that whole distance and a LUT in one datapath cycle. In the small routed test of ``tests/cases/strobe_route`` that path took 9.16 to 9.70 ns on seeds 1 to 4, against the 8.14 ns cycle. nextpnr-ecp5 takes no multicycle exception, so the path must close in one cycle or not be there.

The chains split the distance. Every flop of a chain is loaded at every edge, so each hop is an ordinary datapath path that nextpnr times in every build, and four hops take exactly one reference period, which keeps the copies on reference edges without ``ref_slot`` at the far end. The floorplan holds ``capture_middle`` halfway (x 58 to 72, y 56 to 76) and each capture copy beside its ADC's pins, so no hop of the capture chain spans the device. The strobe pin itself cannot move: the boards are in the field and the upgrade keeps every pin.

.. list-table:: Hand-over figures, small routed test (``tests/cases/strobe_route/run.sh``, seeds 1 to 4)
   :header-rows: 1

   * - Path
     - Copies loaded straight from the pin register
     - Through the chains
   * - Worst datapath path of the test design
     - 9.16 to 9.70 ns, pin register to a capture copy
     - 3.12 to 3.27 ns, pin register to ``strobe_caught`` or inside ``link_phase``
   * - Longest route of a chain hop
     - –
     - 2.84 ns (``capture_far`` to a capture copy)
   * - Capture copy to its synchronizer (bound 1.9 ns)
     - –
     - 0.79 to 0.94 ns
   * - Link copy to the link strobe flop (bound 2.6 ns)
     - –
     - 1.23 to 1.36 ns

The copies now change one reference period later than ``strobe_taken``. The datapath timeline, the link timeline and the four capture marks all follow the copies, so they move together: every output word leaves 32.55 ns (three link cycles) later against the strobe, and every capture mark falls two samples later against it. The latency from a symbol's last sample to its words, the link section's floor and the maxima stay as they were, because they are counted from R'.

.. list-table:: Strobe at the I/O register
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Pin to D of the I/O input register (LVCMOS25 input buffer, no input delay)
     - 0.8 to 1.6 ns
     - assumed
   * - Register setup and hold, each
     - 0.3 ns
     - assumed
   * - Datapath clock at the I/O register against the ``ref_clk`` edge at its pin (PLL input path, CLKOP compensation, primary clock insertion)
     - ±1.0 ns
     - assumed
   * - Clock uncertainty (jitter)
     - ±0.3 ns
     - assumed
   * - Earliest strobe delay that the edge at 24.414 ns may miss, 24.414 − 1.0 − 0.3 − 0.3 − 1.6
     - 21.21 ns
     - derived
   * - Latest strobe delay that the edge at 24.414 ns may take, 24.414 + 1.0 + 0.3 + 0.3 − 0.8
     - 25.21 ns
     - derived
   * - Shortest strobe read high at one edge at least, 8.138 + 0.3 + 0.3 + 2 × 0.3 + (1.6 − 0.8)
     - 10.14 ns
     - derived

With the strobe changing t_s after the ``ref_clk`` edge R at the FPGA pins:

.. list-table:: Strobe windows
   :header-rows: 1

   * - Strobe delay t_s
     - The copies rise at
     - Result
   * - 0 to 21.21 ns
     - R + 65.104 ns
     - the window: word times are the same after every reset and relock, in every build
   * - 21.21 to 25.21 ns
     - R + 65.104 or R + 97.656 ns
     - excluded: either reference edge, which may change from one strobe, reset or relock to the next. The strobe is never lost
   * - 25.21 to 32.55 ns
     - R + 97.656 ns
     - fixed again, everything one reference period later

.. list-table:: Strobe from the site timing unit
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Strobe output delay after the unit's reference edge, at its pins
     - 1.0 to 6.0 ns
     - assumed (site timing unit)
   * - Board skew of ``frame_strobe`` against ``ref_clk``
     - ±0.2 ns
     - assumed
   * - t_s at the FPGA pins
     - 0.8 to 6.2 ns
     - derived
   * - Strobe high time at the FPGA pins
     - at least 10.2 ns
     - required (about one reference period sent, assumed)
   * - Margin to the end of the window (21.21 ns)
     - 15.0 ns
     - derived

The window is the reference period less 4.0 ns, and it holds for delays down to −7.34 ns as well, should the site timing unit ever send the strobe ahead of its edge. Because the capture marks, the datapath and the link all follow ``strobe_ref``, a strobe in the excluded zone moves them together: frame position 0 moves by two samples and every output word by 32.552 ns (three link cycles) against the strobe, while the latency from a symbol's last sample to its words stays the same. The FFT window then lies two samples differently within the cyclic prefix, so the words differ from those of the other outcome. A move between two frames restarts both timelines away from the natural frame start and counts in ``SLIP_COUNT``. Above 25.21 ns the position of the frame against the strobe is fixed again, one reference period later.

Each capture unit takes its own copy ``strobe_capture[a]`` through its two-flop synchronizer, as it took the pin before, and marks the ADC sample in progress when the copy's edge reaches it. With the synchronizer's one-cycle uncertainty (5.4 ns) in a 16.3 ns sample, the mark is the same in every frame only if the ADC's sample boundaries stay clear of that arrival by more than one bit-clock cycle. The top-level testbench shows the mark for boundaries 2 to 10 ns after the strobe edge at the capture input, and we keep that as the requirement on the ADC clocking (assumed).

The copy changes at the datapath edge on the reference edge R', like ``strobe_ref``. Its input comes from ``capture_far`` over a datapath path that nextpnr times at 8.14 ns, and the floorplan holds the copy beside its ADC's pins, so the path p from the copy's clock edge to the D of the synchronizer's first flop (clock-to-output and route) is short in every build. p is bounded both ways, at least 0 and at most 1.9 ns, and the upper bound is checked on every routed seed. The ADC phase requirement is then the same for both images and every build:

.. list-table:: ADC phase against the strobe copies
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Datapath clock at the copy against the ``ref_clk`` edge at its pin
     - ±1.0 ns
     - assumed, as above
   * - Path p from the copy to the synchronizer, clock-to-output and route
     - 0 to 1.9 ns
     - bound, checked in the routed design (clock-reset plan)
   * - Sample boundary after the strobe edge at the synchronizer
     - 2 to 10 ns
     - shown by the top-level testbench, assumed
   * - Earliest sample boundary after R', 2 + 1.0 + 1.9
     - 4.9 ns
     - derived
   * - Latest sample boundary after R', 10 − 1.0 + 0
     - 9.0 ns
     - derived

The ADC's sample boundaries must therefore fall 4.9 to 9.0 ns after the reference edge at the FPGA pins, and each ADC's clock drift must stay inside that window. In simulation every delay is zero, so the window there is 2 to 10 ns, and the testbench's ADC phases lie 2 to 10 ns after the reference edge, 2 ns earlier than for the pin-sampled strobe of before, to keep the relation that its cases show. A boundary outside the window can move the mark by one sample between frames, which the write side absorbs as clock drift by repeating or dropping one sample.

Strobe arrival sweep
~~~~~~~~~~~~~~~~~~~~

The top-level case ``strobe_sweep_768_1l`` shows the window. It needs the following, none of which the present testbench has:

- a strobe delay that the command script sets (``strobe_delay`` in ns, in place of the fixed 2.0 ns of ``tb_top``), logged with every strobe so that the checker knows it;
- 16 steps of t_s = 1.00 + k · 2.0345 ns (k = 0 to 15, a quarter datapath cycle apart, 1.00 to 31.52 ns), so that no step falls on a datapath edge;
- before every step a reference stop of 20 µs, during which the delay changes and no strobe is sent, and at every second step ``clkdivf_skip``, so that each step starts from a relock and half of them from a slip of the phase check;
- in every step two strobes of pre-roll and the three frames of ``short_768_1l`` (8 symbols each) from the same ADC samples, with ``LATENCY`` at the one-layer floor (1,894), so that the floor's margin is crossed at every relock as well;
- a probe on each capture unit's frame mark, logged with its ADC sample index, since a mark that moves is the only other way the words could follow the strobe.

The case passes when, at every step, every symbol's first word leaves at position 1,728·(s + 1) + L of a link timeline whose position 0 reaches the pins 24 link cycles after R' + 5.43 ns, with R' = R + 65.10 ns for t_s below 24.414 ns and R + 97.66 ns above it. In simulation every delay is zero, so the excluded zone shrinks to the datapath edge at 24.414 ns, and the word times must be identical at steps 0 to 11 (1.00 to 23.38 ns) and identical at steps 12 to 15 (25.41 to 31.52 ns), the latter exactly three link cycles later. Steps 10 and 11 lie in the zone that the budget excludes for hardware (21.21 to 25.21 ns), and step 12 just above it. At steps 12 to 15 the marks must be two samples later, so that the time from each symbol's last sample to its first word is the same at all 16 steps. The words and flags must match the model at steps 0 to 11 and the model with position 0 two samples later at steps 12 to 15, every symbol after the third frame's pilots must be valid at the floor, and ``INVALID_COUNT`` must not count after the thaw. The case runs about 13 ms of simulated time, so it is split at step 8 into two runs that each start with step 0 as their reference, and neither is a main case.

SDRAM
-----

The SDRAM is a 256-Mbit ×32 SDR part at 100 MHz (10 ns), written and read from the 100 MHz domain of PLL_OSC with registered outputs and inputs at the pins. The controller (``sdram_ctrl``) forwards the clock inverted, so the SDRAM samples commands and write data in the middle of their 10 ns window, and it takes read data in I/O input registers ``READ_DELAY`` = 7 cycles after the command leaves its state machine (two pipeline stages, the output register, CAS latency 3 and the input register), which is the capture edge n + 4 used below.

We take the Alliance Memory AS4C8M32S (256 Mb, 2M words × 32 × 4 banks) at CAS latency 3 as the typical part. Its access time from the clock is 5.4 ns in the 143 MHz grade (AS4C8M32S data sheet, Features). Its output hold and input setup and hold are taken from the same vendor's 256-Mbit AS4C32M16SB (data sheet, Table 16, Electrical Characteristics and Recommended A.C. Operating Conditions), which we assume the ×32 part matches.

.. list-table:: SDRAM and board figures
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - tAC, CAS latency 3
     - 5.4 ns
     - AS4C8M32S data sheet, Features
   * - tOH
     - 2.5 ns
     - AS4C32M16SB data sheet, Table 16 (assumed equal for the ×32 part)
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     - AS4C32M16SB data sheet, Table 16 (assumed equal for the ×32 part)
   * - FPGA clock to pin of an output register, LVCMOS33 fast slew
     - 2.0 to 4.5 ns
     - assumed
   * - Skew between the forwarded clock and any other output
     - ±0.5 ns
     - assumed
   * - Board flight, each way
     - 0.5 to 1.0 ns
     - assumed, traces matched to ±0.1 ns
   * - Pin to input register
     - 0.5 to 1.5 ns
     - assumed
   * - Input register setup and hold, each
     - 0.3 ns
     - assumed
   * - PLL output jitter
     - 0.1 ns
     - assumed

Commands and write data change at the launch edge plus the output delay, and the inverted clock reaches the SDRAM half a period later through a matched path:

.. list-table:: FPGA to SDRAM
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup
     - 5.0 − 0.5 − 0.1 − 1.5
     - 2.9 ns
   * - Hold
     - 5.0 − 0.5 − 0.1 − 0.8
     - 3.6 ns

For a read issued at edge n, the data is valid at the SDRAM pins from tAC after its clock edge n + 2 to tOH after edge n + 3, a window of 10 − 5.4 + 2.5 = 7.1 ns. The round trip adds the clock output delay, two flights and the input delay, whose spread (2.5 + 1.0 + 1.0 = 4.5 ns) leaves 2.6 ns. Relative to the internal clock the window at the input registers runs from (n + 3)·T + 8.4 ns (5.0 + 4.5 + 2.0 + 5.4 + 1.5) to (n + 4)·T + 1.0 ns (5.0 + 2.0 + 1.0 + 2.5 + 0.5 − 10), so the data is captured at internal edge n + 4:

.. list-table:: SDRAM to FPGA, captured CAS latency + 1 cycles after the read command
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup
     - 10 − 8.4 − 0.3 − 0.1
     - 1.2 ns
   * - Hold
     - 1.0 − 0.3 − 0.1
     - 0.6 ns

The read margins depend on the assumed output and input delays of the pads, and they are the first thing to recheck when the controller and its routed design exist. At CAS latency 2 the part allows 10 ns only at its limit (tCK at CAS latency 2 is 10 ns in both grades of the AS4C32M16SB table), so we keep CAS latency 3.

QSPI slave
----------

The slave samples ``qspi_sck``, ``qspi_cs_n`` and ``qspi_io`` with two flops each at 50 MHz and acts on a rising edge of SCK in the cycle after the second flop shows it. IO is sampled in the same control cycle as SCK's first flop. A rising edge of SCK is therefore taken by a control edge A between 0 and 20 ns after it (a little more when that flop goes metastable), and the registered outputs (the response nibble and the bus access) change at A + 40 ns.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Arithmetic
     - Bound
   * - IO held after a rising edge of SCK (the host changes IO at the falling edge)
     - T/2 > 20 ns + aperture + SCK to IO skew (±2 ns, assumed)
     - T > 45 ns
   * - SCK high and low, each
     - longer than one control period and the aperture
     - > 21 ns
   * - Response nibble at the host before its next rising edge, with 2 ns input path, 8 ns output path and 5 ns host setup (assumed)
     - T > 60 + 2 + 8 + 5
     - T > 75 ns
   * - Read data back before the status nibble is driven: read latency L control cycles, with the status driven four SCK cycles after the read is issued and up to two cycles lost to edge quantization and metastability
     - 4T − 40 − 20 ≥ 20 L, L ≤ 15 (datapath crossing with ``READ_DELAY`` 6, below)
     - T > 90 ns
   * - Result
     -
     - T ≥ 100 ns, SCK at most 10 MHz, duty cycle 45 % to 55 %

The read latency L, from the bus access to the slave's read data, was measured at 10 to 11 control cycles for the datapath, link and SDRAM crossings in a testbench of ``control`` and three ``reg_xing`` with the domain clocks at 122.88, 92.16 and 100 MHz. Synchronizer metastability can add one domain cycle and one control cycle, so we budget 13. The datapath crossing has since taken its read data four datapath cycles later (``READ_DELAY`` 6 instead of 3, and a cycle to take the request before ``rq_valid``), which is 32.55 ns and still up to two 20 ns control cycles, and the link and SDRAM crossings one domain cycle later (10.85 and 10 ns, one control cycle). This was not measured again. With L = 15 the read bound gives T > 90 ns, so the result below is unchanged. The same testbench, sweeping the SCK period with the assumed pad delays, made 150 writes and 300 reads without an error at 78 and 100 ns and failed at 74 ns and below, which agrees with the 75 ns response bound. At 10 MHz the margins are 20 ns on the read latency (4 control cycles) and 25 ns on the response. The control section counts a whole control cycle more for a metastable SCK flop and gets T > 93 ns for the response. A flop can only go metastable when the edge falls inside its aperture, so the extra cycle is not needed, but both bounds give the same 10 MHz.

``qspi_cs_n`` must stay high for at least 100 ns between transactions, and an access that waits longer than 16 control cycles for its domain ends with an error, as the control section describes.

Reference loss and PLL lock
---------------------------

.. list-table:: PLL settings against the device limits
   :header-rows: 1

   * - PLL
     - Input
     - Phase detector
     - VCO
     - Outputs
   * - PLL_REF
     - 30.72 MHz
     - 30.72 MHz (CLKI_DIV 1)
     - 737.28 MHz
     - 122.88 MHz (CLKOP ÷ 6), 184.32 MHz (CLKOS ÷ 4)
   * - PLL_OSC
     - 25 MHz
     - 25 MHz (CLKI_DIV 1)
     - 600 MHz
     - 100 MHz (CLKOP ÷ 6), 50 MHz (CLKOS ÷ 12)
   * - Limits
     - 8 to 400 MHz
     - 10 to 400 MHz
     - 400 to 800 MHz
     - 3.125 to 400 MHz

The limits are those of the ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing, as reproduced by the open-source PLL calculators that cite that section. We could not read the lock time from the data sheet in this work. We carry 15 ms as the PLL lock time (assumed, the figure for this family to our knowledge) and 0.1 ns as the output jitter (assumed), both to be confirmed against the same section.

After the reference returns, the alignment recovery of the datapath section (Recovery after a clock loss) takes the PLL lock, the clock monitor's return time and the link phase search. It waits for no frame strobe:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - PLL_REF lock
     - t_lock
     - data sheet (15 ms assumed)
   * - Reference monitor back to present (256 control cycles), in parallel with the lock
     - 5.1 µs
     - control section
   * - Domain reset release and crossing ready
     - under 0.3 µs
     - reset_sync, link_reset, reg_xing
   * - Link phase check: 64-cycle settle, one slip and 16 good samples one per reference period
     - under 2 µs
     - link section
   * - Total
     - t_lock + about 2 µs
     -

The alignment must end within 1 ms of the reference's return, so the lock must take at most 1,000 − 2 = 998 µs. The assumed data-sheet lock time of 15 ms alone exceeds the requirement 15-fold. This is an arithmetic contradiction between the requirement and the device, and we record it as such. The design keeps the requirement's 1 ms as its target and meets it whenever PLL_REF locks within 998 µs. With the simulation model's lock after 20 µs of steady input, the top-level case ``reference_loss_816_1l`` saw the alignment complete in ``STATUS`` 27.3 µs after the return, and ``reference_loss_frame252_768_1l`` the same at 252-symbol frames. The worst case of the data sheet does not fit, and no change inside the FPGA can make it fit, since the datapath and link clocks must come from the reference.

The frame length does not enter the alignment, after a reference loss or after an ADC clock loss, whose eye scan and word lock take 287 µs in simulation (capture section). The top-level cases measured 296 µs at 32-symbol frames and 294 µs at 252-symbol frames from the clock's return. The return of valid outputs waits for frame strobes: after an ADC clock loss it comes one to two frame periods after the alignment, and after a reference loss two to three, which is up to 14.2 ms after the lock at the longest frame the register accepts (``FRAME_LEN`` 252). The 1 ms of the requirements applies to the alignment, and the datapath section gives the return of valid outputs for each frame length.

Routed delays to read
---------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Routed figure
     - Bound
   * - Frame strobe
     - ``strobe_io`` packed into the IOLOGIC of ``frame_strobe``
     - present in every routed seed (clock-reset plan, Checks)
   * - Frame strobe
     - ``strobe_link_n`` to the ``link_tx`` strobe flop
     - under 2.6 ns
   * - Frame strobe
     - ``strobe_capture[a]`` to the first flop of its capture unit's synchronizer
     - under 1.9 ns, the p of the ADC phase requirement above
   * - Frame strobe
     - every hop from ``strobe_taken`` to the copies
     - one datapath cycle, timed by nextpnr as part of the datapath clock. ``scripts/strobe_delay.py`` prints the routed delay of each stage for every seed of ``make release``, and fails a seed whose pin still drives a fabric net or that lacks a stage
   * - Link phase check
     - link clock at the ``link_phase`` sample flop against the datapath clock
     - ±2.2 ns of the nominal 2.7 ns quarter-period offset (clock-reset plan). ``scripts/crossings.py`` adds both clock paths up from every routed seed and fails the row when a part of them has no delay in the timing database, which the installed database lacks for the PLL and the clock cells, so the bound is not shown
   * - ADC inputs
     - pin to IDDRX1F skew across the five lanes of one ADC
     - ±0.1 ns
   * - SDRAM
     - output and input pad delays of the controller's registers
     - as assumed above
