Clock and reset plan
====================

The combiner runs in nine clock domains. Two PLLs make four of the clocks: PLL_REF locks to the 30.72 MHz reference from the site timing unit and drives the datapath and the link, and PLL_OSC runs from the 25 MHz local oscillator and drives control and the SDRAM. The four ADCs bring their own bit clocks, and the reference pin also clocks one flop directly so that the reference can be watched without its PLL. Every domain has its own reset, released on the second edge of the domain's clock (``reset_sync``). Every reset except the link's is also asserted asynchronously. The link takes its reset on its own clock, so that its pins stop and start on whole link cycles (see Link reset below). Every path between domains goes through one of the crossings listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and settings
     - Consumers
   * - ``ref_clk``
     - 30.72 MHz
     - pin AD32 (LRC_GPLL0T_IN), bank 3, LVCMOS25
     - PLL_REF input, the ``ref_toggle`` flop in ``clock_gen``
   * - ``cap0`` to ``cap3``
     - 184.32 MHz
     - ``adc_dco[a]`` on PCLKT7_0 (P6), PCLKT7_1 (N6), PCLKT6_0 (R7), PCLKT6_1 (P5), primary clock network
     - ``adc_capture`` of that ADC: IDDRX1F, DELAYF control, alignment, FIFO write side, activity divider
   * - ``dp``
     - 122.88 MHz
     - PLL_REF CLKOP: CLKI_DIV 1, CLKFB_DIV 4, CLKOP_DIV 6, CLKOP_CPHASE 5, FEEDBK_PATH CLKOP, VCO 737.28 MHz
     - capture readers, history buffers, ``datapath``, write side of the output slots, ``link_phase``, register crossing 1
   * - ``link_edge``
     - 184.32 MHz
     - PLL_REF CLKOS: CLKOS_DIV 4, CLKOS_CPHASE 3, through ECLKSYNCB in bank 3 (STOP tied low)
     - ECLK of the ten ODDRX2F, CLKDIVF input
   * - ``link``
     - 92.16 MHz
     - CLKDIVF ÷ 2 of ``link_edge`` (RST tied low, ALIGNWD from ``link_phase``)
     - ``link_tx``, ``link_reset``, read side of the output slots, SCLK of the ODDRX2F, register crossing 2
   * - ``osc_clk``
     - 25 MHz
     - pin B29 (URC_GPLL1T_IN), bank 1, LVCMOS33
     - PLL_OSC input only
   * - ``sdram``
     - 100 MHz
     - PLL_OSC CLKOP: CLKI_DIV 1, CLKFB_DIV 4, CLKOP_DIV 6, CLKOP_CPHASE 5, FEEDBK_PATH CLKOP, VCO 600 MHz
     - SDRAM controller and snapshot readback (``sdram_ctrl``, ``snapshot``), the ODDRX1F that forwards ``sdram_clk``, register crossing 3
   * - ``ctrl``
     - 50 MHz
     - PLL_OSC CLKOS: CLKOS_DIV 12, CLKOS_CPHASE 11
     - ``control``: QSPI slave, register bus, clock monitors, control side of the three crossings

The LPF gives each of these a FREQUENCY constraint (ports for the pin clocks, nets for the PLL and divider outputs). nextpnr places PLL_REF at EHXPLL_LR, where it reaches the right-side edge clocks, and PLL_OSC at EHXPLL_UR. The PLL settings are checked against the device limits in the interface timing budgets.

Phase relations
---------------

PLL_REF closes its loop through CLKOP, so the datapath clock has a fixed phase to the reference pin, four datapath cycles to a reference period. CLKOS comes from the same VCO with zero phase. The link clock is divided from the edge clock by CLKDIVF, which can start on either edge of it, so after every lock the link clock is at one of two phases 5.43 ns apart. Four datapath cycles equal three link cycles, and a shift of 1.5 link cycles equals two datapath cycles, so the two phases look the same from the datapath clock unless the sampling point is fixed against the reference.

``link_phase`` therefore counts datapath cycles modulo 4 from the synchronized ``ref_toggle`` and samples the link clock with one datapath flop only in cycle 3, whose edge lies 8.14 ns after a reference edge. On the wanted phase, whose rising edges lie 5.43 ns after the reference edges, the link clock is high there and both of its edges are 2.7 ns away. Four low samples in a row pulse ALIGNWD for four datapath cycles, which slips CLKDIVF by one edge-clock cycle, and sixteen high samples in a row (one per reference period) set ``phase_ok``. The same count marks the datapath cycle that ends on a reference edge (count 1, ``ref_slot``), which the frame strobe input uses below. The check is reset only by the loss of PLL_REF lock, and ``phase_ok`` low holds the link domain in reset. ``output_link`` exports both the divided clock and ``phase_ok`` at its boundary, so the link reset and register crossing use the clock that the serializers use.

The capture clocks follow their ADCs and drift against the reference, and the oscillator clocks (``sdram``, ``ctrl``) are unrelated to both. Every path between those groups is a crossing.

Clock crossings
---------------

Each row is one crossing as built. The bound is what must hold in the routed design for the method to work. A bound on a "path" is the longest delay from the launching flop or RAM to the first flop in the receiving domain; nextpnr prints these as ``Max delay <from> -> <to>`` per clock pair, and the trial column gives them for two placements (seeds 1 and 2) of the top level with the datapath replaced by a stand-in, which are not release runs.

.. list-table::
   :header-rows: 1

   * - From → to
     - Signals
     - Method
     - Bound in the routed design
     - Trial, seeds 1 and 2
   * - cap → dp (×4)
     - capture FIFO words (26 bits, 32 deep, LUT RAM)
     - written on the bit clock, read asynchronously at the reader's address. The reader starts 4 to 28 words behind the writer and drops the antenna when the fill moves more than 3 words
     - a word is read at least one sample (16.3 ns) after it was written, so the RAM write to reader register path must stay under 8.1 ns. nextpnr does not report this path as a crossing
     - not reported
   * - cap → dp (×4)
     - write pointer (5 bits)
     - Gray code from a register, two flops per bit. One step per sample, except 31 → 1 at a mark that absorbs drift, which the reader tolerates by requiring a fill error on two ticks running
     - every bit under one bit-clock period (5.4 ns)
     - 1.10 to 1.33 ns
   * - cap → dp (×4)
     - ``running``, pattern-error and alignment counts (8 bits each)
     - level and Gray-coded counts from registers, two flops per bit, at most one change per sample
     - every bit under 5.4 ns
     - (in the row above)
   * - cap → ctrl (×4)
     - activity (bit clock ÷ 32)
     - toggle, two flops, counted by the clock monitor
     - under 20 ns
     - 0.77 to 1.20 ns
   * - ref → ctrl, ref → dp
     - ``ref_toggle`` (``ref_clk`` ÷ 2)
     - toggle from a flop on the reference pin clock, taken through a global buffer (DCCA) so that its clock arrival does not depend on where the flop is placed; two flops in the monitor and in ``link_phase``
     - the toggle must change 1.6 to 6.5 ns after the reference edge at the PLL input, so that the datapath edge at 8.14 ns takes it first and the edge at 0 ns never does (``link_phase`` counts its cycles from it). With the datapath clock ±1.0 ns off the reference, ±0.3 ns of jitter and 0.3 ns of setup and of hold, that is 0 + 1.6 to 8.14 − 1.6 ns for the reference clock insertion plus clock-to-output plus path
     - path 0.94 ns in both, insertion not reported
   * - pin → dp
     - ``frame_strobe``
     - one I/O input register (``strobe_io``) in the pin's IOLOGIC, as a synchronous input
     - the strobe window of the interface timing budget. The register must be packed into the IOLOGIC
     - not placed
   * - dp → link
     - ``strobe_link_n``
     - one link flop. The copy changes only at the datapath edge on a reference edge, and the link edges lie 5.43 ns after and before it
     - path under 2.6 ns (5.43 ns less the 2.2 ns link clock offset of the link → dp row, setup and uncertainty)
     - no full image placed; 1.23 to 1.36 ns in the small routed test (``runs/36-strobe-handover``)
   * - dp → cap (×4)
     - ``strobe_capture[a]``, the copy of ``strobe_ref`` for capture unit a
     - two flops, marks the sample in progress. The copy changes only at the datapath edge on a reference edge and is held beside the ADC's pins
     - path under 1.9 ns, the p of the budget's ADC phase requirement
     - no full image placed; 0.79 to 0.94 ns in the small routed test
   * - link → dp
     - the link clock itself
     - sampled as data by one flop in the one datapath cycle where both link edges are 2.7 ns away
     - link clock at the flop within ±2.2 ns of that position, so at least 0.5 ns from each edge. nextpnr times neither a clock used as data nor a clock's insertion, so the crossing check adds up both paths from PLL_REF in ``routed.json`` with the Project Trellis timing database: CLKOS through ECLKSYNCB and CLKDIVF to the flop's D, and CLKOP through its DCCA to the flop's clock pin. The database has no figure for these cells, the PLL or any pip outside the general fabric routing, so the row fails on every seed and prints only the timed fabric part
     - not reported
   * - dp → link edge
     - ALIGNWD
     - four-cycle pulse (32.6 ns, six edge-clock cycles) straight into CLKDIVF, which samples it itself
     - path under one datapath period (8.1 ns). The primitive's own requirement on ALIGNWD is not confirmed
     - 1.90 and 1.79 ns
   * - dp → link
     - output slot RAM (4,096 × 32 bits per layer, DP16KD)
     - dual-clock EBR. A word is read only after the slot's written count, which the datapath publishes at least 12 cycles after the write, shows its pair
     - none in the fabric
     - –
   * - dp → link
     - slot tags (21 bits) and written counts (9 bits, Gray) of four slots, band of the last pass
     - registers that a datapath reset does not clear, two flops per bit. The count is cleared, the tag changes 8 cycles later and the count steps from 12 cycles, one step per cycle
     - every bit under one datapath period (8.1 ns), so that tag and count arrive in the order written and the count is seen one Gray step at a time
     - 1.87 and 2.01 ns
   * - dp → link, dp → ctrl
     - ``phase_ok``
     - asynchronous assertion of the link's ``reset_sync``, whose output reaches ``link_reset`` through two more link flops, and two flops into ``STATUS``
     - none
     - (in the row above)
   * - ctrl → dp, link, sdram
     - register request: toggle, held direction, address and data
     - ``reg_xing``. The held fields are written with the toggle and never reset, and the domain sees the toggle through two flops and registers the fields a cycle later
     - held fields under two domain periods (16.3 ns at 122.88 MHz), toggle under one domain period
     - 2.84 and 2.49 ns (dp), 2.75 and 2.69 ns (link), 2.09 and 1.76 ns (sdram)
   * - dp, link, sdram → ctrl
     - acknowledge toggle, epoch toggle, ready level, held read data
     - two flops each for the toggles and the level. The read data is registered with the acknowledge and stays until the next access. Control takes it through one LUT whose other inputs are its own selects
     - read data under one control period (20 ns)
     - 1.72 and 1.70 ns (dp), 1.80 and 1.56 ns (link), 0.99 and 0.94 ns (sdram)
   * - ctrl → dp
     - ``fault_freeze`` (reference or any ADC lost)
     - level, two flops
     - none
     - (in the ctrl → dp row)
   * - ctrl → every domain
     - reset requests (``cap_reset_req``, ``dp_reset_req``, ``link_reset_req``, ``sdram_reset_req``, control's own reset)
     - asynchronous assertion into each domain's ``reset_sync``, synchronous release
     - none
     - 1.76 to 3.71 ns
   * - PLL → ctrl, dp, link
     - ``ref_locked``, ``osc_locked``
     - asynchronous reset assertion, and two flops into ``STATUS`` and the reset requests
     - none
     - –
   * - dp → sdram
     - snapshot stream (``snapshot_fifo``, 1,024 × 32 bits in EBR)
     - Gray-coded pointers that are never reset, two flops per bit each way. The SDRAM side flushes the FIFO before every capture
     - every pointer bit under one period of its source clock (8.1 ns, 10 ns)
     - not placed
   * - dp → sdram, sdram → dp
     - snapshot writer status (active, finished, triggered, cause, overflow, trigger valid) and its enable and trigger toggle
     - levels from flops and a toggle that is never reset, two flops each. Active and finished are registered one cycle behind the writer state
     - none
     - not placed
   * - sdram → dp
     - snapshot settings (source, antenna, trigger enable, ``POST``, 19 bits)
     - copies that follow the settings while the writer is disabled and stand still from the edge that raises its enable. The writer registers them in the cycle after it sees enable through two flops
     - every bit under two datapath periods (16.3 ns)
     - not placed
   * - dp → sdram
     - snapshot trigger address (23 bits)
     - held by the writer from the edge that sets triggered until the next trigger, registered in the cycle after triggered is seen through two flops
     - every bit under two SDRAM periods (20 ns)
     - not placed

The snapshot rows and the strobe rows were added after the trial placements, so they have no trial figure. The trial placements put the strobe pin 4.97 and 5.02 ns from the datapath flop and 3.07 and 3.41 ns from the link flop of the RTL of that time. Both trial placements put every reported path between two clocks under 3.8 ns, inside each bound. The datapath clock reached 133.8 and 139.5 MHz there against 122.88 MHz, with the stand-in in place of the datapath. The rows marked "not reported" have no figure from nextpnr and must be checked by other means before release (the clock insertion delays of the routed design, or a board measurement).

Resets
------

``reset_ctrl`` makes every domain reset from one ``reset_sync`` per domain. A domain stays in reset while any of its causes is present and leaves it on the second clock edge after the last cause goes away. The link adds the sequence of ``link_reset`` behind its ``reset_sync``, described below. Control's reset is added to every other domain's, because their requests from control are not valid before control runs.

The datapath reset reaches several thousand flip-flops, and one net from the synchronizer to all of them limited the datapath clock in routed runs. The synchronizer's output therefore sets one flop (``dp_rst_first``), and kept copies of that flop (``reset_copy``) reset each unit: the register crossing, each capture reader, each history buffer, the output link's datapath side, the snapshot writer's datapath side and, inside the datapath, the registers, timeline, each front end, each FFT, the pass controller, the symbol store, the estimator, the allocation table, the combiner, the covariance accumulator, the factor engine and the pass chain's own registers. Every copy is set asynchronously through ``dp_rst_first`` and released on the same edge, two datapath cycles after the synchronizer, so the whole domain still leaves reset in one cycle. ``dp_rst`` is the copy of the register crossing.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset asserted by
   * - ctrl
     - PLL_OSC not locked
   * - cap a
     - ctrl reset, ``DOMAIN_RESET[a]``, ADC clock ``a`` lost and held until the clock has been back for 256 control cycles (5.12 µs)
   * - dp
     - ctrl reset, PLL_REF not locked, ``DOMAIN_RESET[4]``, reference lost, PLL_REF lock not yet seen by control
   * - link
     - ctrl reset, PLL_REF not locked, ``DOMAIN_RESET[5]``, reference lost, PLL_REF lock not yet seen by control, ``phase_ok`` low
   * - sdram
     - ctrl reset, ``DOMAIN_RESET[6]``

Host settings, the active allocation-table bank, the swap request and every RAM survive every domain reset. They have power-up values instead of a reset and are changed only by register writes. The asynchronous reset reaches its flops over routes of different delay, so a write into anything that survives it is decided only from registers that it never clears, and the write itself is blocked by a flop that samples the domain reset (``freeze`` or ``guard``), which is high from the first edge after the reset reaches it. A reset can therefore stop a write, or let it finish whole, but never write a partly cleared address or word. This covers:

- the request registers on the domain side of every register crossing (``rq_valid``, ``rq_write``, ``rq_addr``, ``rq_wdata``) and the register bus's local and crossing requests, which have no reset;
- the host settings of the datapath, history buffers, link, snapshot and control, whose writes the sampled reset blocks;
- the address, data and enable registers of the retained RAMs (covariance, factor, estimate, allocation table, output slots), with the block at the RAM's write enable. In the covariance accumulator only the valid bits of the pipeline are reset, and the factor engine's output strobe has no reset;
- the history buffers' capture state, whose tick (the timeline's output register) and trigger hits have no reset, and the output slots' tags, counts and the turn in which passes take the slots, whose write stream the sampled reset clears.

The EBR output registers of ``block_ram`` are never reset either. A reset in the cycle of a read lets the read finish and the output register load, and the valid bits that the reset clears keep that word from being used.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Domain
     - What the reset does
     - Its ports while in reset
   * - ctrl
     - clears the QSPI slave, the register bus, the monitors, ``FAULT``, ``DOMAIN_RESET`` and ``ERROR_COUNT``, and holds every other domain in reset. ``SCRATCH`` and the crossings' request toggles and held fields are kept, and after the reset control reports a crossing ready only once its acknowledge matches the request
     - ``qspi_io`` released, ``host_irq_n`` high, ``status_led_n`` follows the synchronized PLL_REF lock because the loss flags read zero
   * - cap a
     - clears the alignment (all delays back to tap 0, new eye scan and word lock), the FIFO write pointer and ``running``, and the pattern-error and alignment counts. The FIFO contents stay but are not read, and the activity divider keeps running for the monitor. The strobe edge register starts as "strobe already high", so a strobe in progress at the release marks nothing
     - ``wr_gray`` zero and ``running`` low, so the reader drops the antenna, delivers zeros and waits for ``running`` and a frame start
   * - dp
     - stops the timeline (it restarts at the next rise of ``strobe_ref`` after the release, and a strobe in progress at the release does not restart it), discards waiting and running passes, restarts the four capture readers, sets the frozen state with estimate bank 0, and clears ``PIVOT_COUNT``, ``SLIP_COUNT`` and the reader slip counts. Settings, table bank, swap request, retained RAMs, the history captures and the output slot tags are kept, and the link keeps running, sending the symbols whose passes did not run as invalid. The strobe input is not reset, so ``strobe_link_n`` does not change
     - no ``rq_valid`` and crossing not ready, ``out_valid`` low, capture readers deliver zeros
   * - link
     - ends the link cycle in progress at the pins, then clears the link timeline (restarted by the next rise of the strobe after the release, and not by a strobe in progress at it), the release timers, the sequencer, ``INVALID_COUNT`` and ``LINK_STATUS``, and resets the ten ODDRX2F once zeros have reached the pins. Settings are kept, and until its timeline runs again the remembered slot epochs are reloaded from the slots, so that nothing written before it is sent as new
     - all ten link pairs low (data, clock and frame), which the decoder board reads as no link, no ``rq_valid`` and crossing not ready
   * - sdram
     - resets the SDRAM controller, which repeats its power-up sequence, the SDRAM side of the snapshot unit and the forwarding ODDRX1F. Snapshot settings keep their values
     - ``sdram_clk`` low, CKE low, COMMAND INHIBIT on the command pins (``sdram_cs_n`` high), DQM high, DQ released, crossing not ready

Link reset
~~~~~~~~~~

The ten link pairs must never show part of a link cycle, because the decoder board takes the ``link_clk`` pair as its clock. The causes of a link reset (control reset, PLL_REF unlocked, ``DOMAIN_RESET[5]``, reference lost, lock not yet seen, ``phase_ok`` low) come from other clocks, so they are not applied to the link logic or the serializers directly. They set the link's ``reset_sync`` asynchronously, and ``link_reset`` takes its output through two more link-clock flops and runs this sequence. Edges are rising edges of the link clock, counted from the one that first sees the hold level through the two flops.

.. list-table::
   :header-rows: 1

   * - Edge
     - Entering a link reset
   * - 0
     - ``link_rst`` and ``link_mute`` rise (from flops on the link clock)
   * - 1
     - the serializer nibbles are cleared, synchronously (``link_mute``)
   * - 2 to 3
     - the last whole link cycle leaves the pins, from the nibbles loaded at edge 0
   * - 3
     - all ten pairs low
   * - 4
     - ODDRX2F ``RST`` rises, one link cycle after the zeros reached the pins

.. list-table::
   :header-rows: 1

   * - Edge
     - Leaving a link reset
   * - 0
     - ODDRX2F ``RST`` falls, the nibbles are still zero
   * - 4
     - ``link_rst`` and ``link_mute`` fall
   * - 7
     - the first link cycle (``1100`` on ``link_clk``) leaves the pins

Edge 0 is the third edge after the cause appears, or the fourth when the first flop resolves late, so the pins are low at most seven link cycles (76 ns) after the cause, and always after a whole link cycle. A cause that comes back while the serializers are being started puts them back into reset at once, which is safe because the nibbles are still zero. The drain runs to its end even if the cause goes away during it. The link domain's reset as the rest of the design sees it (``domain_rst`` of the register crossing, the testbench's domain reset) is ``link_rst``.

The ODDRX2F reset is kept for the gearing's start-up. The serializer must start on the link clock phase that the phase check has settled, and every slip of CLKDIVF happens while the link is held in reset (``phase_ok`` low), so ``RST`` is released only after the last slip and on the link clock. The start-up sequence for the X2 gearing that open ECP5 DDR interfaces follow, after the Lattice technical note "ECP5 and ECP5-5G High-Speed I/O Interface", releases the DDR and divider resets while ECLKSYNCB has stopped the edge clock. The section of the note that gives it could not be read here. We release ``RST`` from a link-clock flop with the edge clock running and CLKDIVF never reset, which assumes that the primitive starts its gearing on the next rising SCLK edge after ``RST`` falls, as the simulation model does. That has not been checked on a device.

The sequence needs the link clock. The PLL_REF model keeps its outputs running without an input, at a slightly lower and uneven rate, and we assume that the device does the same, so a reference loss still stops the pins after a whole link cycle. Should the link clock itself stop, the pins keep the level of the bit in progress until it runs again.

A crossing whose domain is in reset is not ready. Control holds a new access to it for up to 17 control cycles (340 ns) and then ends it with an error, and an access caught by the reset ends with an error at once (ready low or the epoch changed). When the reset ends the domain loads its last-seen request and its acknowledge from the synchronized request four cycles after the epoch flips, and reports ready four cycles later, so an access made in the first cycle after the reset waits for ready and then completes normally.

Frame strobe sampling
---------------------

The strobe is synchronous to ``ref_clk``. It is sampled once, in the I/O cell of its pin, and every domain takes it from that register (``strobe_input``):

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock
     - Loads
     - Reset
     - Feeds
   * - ``strobe_io`` (``IFS1P3DX`` in the IOLOGIC of ``frame_strobe``)
     - dp
     - the pin, at every edge
     - none (CD tied low, GSR disabled), 0 at power-up
     - ``strobe_caught`` and ``strobe_taken``
   * - ``strobe_caught``
     - dp
     - set when ``strobe_io`` is high, cleared at the edge on a reference edge (``ref_slot``)
     - PLL_REF lock only (the reset of ``link_phase``), to 0
     - ``strobe_taken``
   * - ``strobe_taken``, beside the pin
     - dp
     - ``strobe_io`` or ``strobe_caught`` at the edge on a reference edge (``ref_slot``)
     - none, 0 at power-up
     - both chains
   * - ``capture_near``, ``capture_middle``, ``capture_far``; ``stage[2:0]``
     - dp
     - the flop before, at every edge
     - none, 0 at power-up
     - the capture copies; ``strobe_ref`` and ``strobe_link_n``
   * - ``strobe_ref``
     - dp
     - ``stage[2]``, at every edge
     - none, 0 at power-up
     - ``dp_timeline``
   * - ``strobe_capture[a]`` (×4)
     - dp
     - ``capture_far``, at every edge, one placed beside the pins of each ADC
     - none, 0 at power-up
     - the strobe synchronizer of ``adc_capture`` a
   * - ``strobe_link_n``
     - dp
     - the inverse of ``stage[2]``, at every edge
     - none, 1 at power-up
     - the strobe flop of ``link_tx`` only
   * - strobe flop of ``link_tx`` and the flop behind it
     - link
     - ``strobe_link_n``, at every edge
     - link reset, to "strobe already high"
     - the link timeline
   * - strobe registers of ``dp_timeline``
     - dp
     - ``strobe_ref``, at every edge
     - datapath reset, to "strobe already high"
     - the datapath timeline
   * - strobe edge register of ``adc_capture``
     - cap
     - the synchronized copy, at every edge
     - capture reset, to "strobe already high"
     - the frame mark

- Every copy changes four datapath cycles, one reference period, after ``strobe_taken``, so it too changes only at a reference edge R'. The chains split the route from the pin at the right edge to the capture units at the left edge into four timed hops (interface timing budgets, Frame strobe).
- ``dp_timeline`` restarts on the rising edge of ``strobe_ref``. Frame position 0 is 32 datapath cycles (``CAPTURE_DELAY``, 16 samples) after R'.
- The link takes ``strobe_link_n`` at R' + 5.43 ns, and position 0 reaches the pins 24 link cycles (260.4 ns) later, half a link cycle after the datapath's position 0.
- Each capture domain takes its copy through its two flops and marks the ADC sample in progress when it arrives, which becomes timeline position 0 because the reader runs ``CAPTURE_DELAY`` samples behind. The synchronizers are unchanged, and only their source moves from the pin to a copy. They cannot stay on the pin, because nextpnr packs ``strobe_io`` into the I/O cell only when the pin's net has no other load.

``strobe_caught`` keeps a high reading of ``strobe_io`` from the first three datapath edges of a reference period until ``strobe_taken`` loads, so a strobe read high at any of the four edges is passed on, and a strobe of one datapath cycle plus margins is enough (interface timing budgets, Frame strobe).

``ref_slot`` comes from ``link_phase``, whose cycle count runs from the synchronized ``ref_toggle`` and is reset only by the loss of PLL_REF lock. It is a register, high in count 1, the cycle that ends on the datapath edge at a reference edge, two cycles ahead of the cycle whose edge samples the link clock. It stays low in the reset and until the count has been set by two changes of the toggle, because the first change after the reset can be the reset value of the edge detector rather than a reference edge. It therefore depends on the same ``ref_toggle`` bound (1.6 to 6.5 ns after the reference edge) as the phase check, and on nothing else.

We chose the datapath clock for the I/O register because the datapath knows the reference phase and the link does not, and we chose the edge on the reference edge as the single hand-over point because the link edges lie 5.43 ns on either side of it, the largest margin both ways between the two PLL outputs. Taking the strobe at that edge and passing it to every copy over the same number of datapath cycles makes the datapath and link timelines and the capture marks start a fixed time apart for every strobe arrival, so the latency floor of the link section is one figure per layer count. The interface timing budgets give the window of strobe arrival and what happens outside it.

Resets
~~~~~~

No domain reset reaches ``strobe_io``, ``strobe_taken``, the chains or the copies. ``strobe_taken`` changes only at ``ref_slot``, which is low while PLL_REF is unlocked, and the chains and copies follow it four datapath edges later, so they hold their values through every reset and never change asynchronously. A change of ``strobe_taken`` that is still in a chain when the reference is lost lands four datapath edges later whatever the clock does meanwhile, which can be away from a reference edge. The strobe is not sent without its reference, so this needs a reference loss within four datapath cycles of a change of ``strobe_taken``. A datapath reset alone (``DOMAIN_RESET[4]``) therefore leaves ``strobe_link_n`` as it was, and the running link sees no false strobe. ``strobe_caught`` is cleared by the loss of PLL_REF lock, so that a strobe read before the loss is not handed on after the relock. A strobe read after the relock but before ``ref_slot`` runs (up to about 120 ns) is handed on at the first reference edge of ``ref_slot``, up to three reference periods late. Every domain that is out of reset then follows the same late copy, which moves them together as a strobe in the excluded zone does.

Every strobe edge detector resets to the state "strobe already high", so only a rise seen after its reset starts a timeline or marks a sample. A strobe that is high when a reset ends is ignored until it has fallen and risen again, and the timeline waits for the next strobe, as it does after any reset.

The written count of the output slots crosses from the datapath to the link with no change. Its routed delay (under 8.1 ns, the slot tag row) may put its capture on either of two link edges, and the link section's floor has a cycle of margin and a rule below it, so both outcomes give the same result.

Checks
------

``scripts/crossings.py`` checks every crossing against ``flow/crossings.csv``. On a synthesized netlist (``make crossings-synth``) it checks the structure: every crossing listed, and no logic in front of the first flop of a synchronizer. On the routed runs of ``make release`` it also reads the routed delay of every crossing path and checks it against its bound. The trial figures above come from::

    yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v <rtl without datapath.sv> <datapath stand-in> --top cambric_top; \
              synth_ecp5 -top cambric_top -json top.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json top.json --lpf constraints/cambric.lpf \
        --placer static --threads 1 --seed 1 --report report.json --detailed-timing-report

The same script checks the strobe's I/O register. The RTL instantiates ``IFS1P3DX`` (in ``strobe_input``) rather than marking a plain flop, so the attribute comes from the yosys cell library and not from the frontend's handling of attributes on variables. ``read_slang`` needs a blackbox port view of it (``flow/ecp5_io_bb.v``), since the ECP5 blackbox library of yosys does not declare it, and with one, yosys 0.69 maps it to a ``TRELLIS_FF`` that carries ``syn_useioff`` and ``ioff_dir`` = input. nextpnr-ecp5 0.11.1 packs such a flop into the IOLOGIC of the pin that drives its D when that net has no other load, and stops with "Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC" when it cannot, so ``make pack`` fails in CI if the register is not packed. The pack log shows it as ``IOLOGIC component u_strobe_input.u_io connected to PIO Bel ...``.

``scripts/crossings.py`` then requires, on a synthesized netlist, one flop with ``syn_useioff`` as the only load of the ``frame_strobe`` net, clocked by PLL_REF CLKOP. On every routed seed it requires, from ``routed.json``, the IOLOGIC of the ``frame_strobe`` PIO (``frame_strobe$tr_io$IOL``) as the only load of the pin's net, with ``FF.INREGMODE`` = ``FF``, its input flop in use and its clock from PLL_REF CLKOP, and no fabric flop left with ``syn_useioff``.

.. list-table:: Strobe register check, runs so far
   :header-rows: 1

   * - Design
     - Result
   * - Both images synthesized with ``flow/synth.tcl`` (netlists, RTL with the stages of 34327fd)
     - passes in both, and every crossing row including the three strobe rows passes (106 passed, 0 failed)
   * - Both images synthesized with ``flow/synth.tcl`` and renamed by ``flow/legalise_order.py`` (netlists, RTL with the stages and the link reset, 9234626)
     - passes in both, 53 passed and 0 failed in each image (``runs/37-strobe-link-reset``)
   * - ``strobe_input``, ``link_phase`` and ``clock_gen`` alone, placed and routed with the project's LPF
     - passes: ``frame_strobe$tr_io$IOL`` at X126/Y89, ``FF.INREGMODE`` = ``FF``, clocked by CLKOP
   * - ``tests/cases/strobe_route`` (the same with the link clocking, one ODDRX2F and the capture synchronizers), seed 1
     - passes; capture copies to their synchronizers 0.91 to 0.94 ns against 1.9 ns. The rows of the units that the test leaves out match nothing there and fail, as they must
   * - Shipping image of the previous RTL, routed (seed 2 of the fifteenth release run)
     - fails: no input register on the pin's net and six fabric flops on it (the datapath, link and four capture synchronizer flops)

No complete image with the strobe input has been placed and routed yet, so the routed bounds of the three strobe rows (2.6 ns into the link, 1.9 ns into each capture synchronizer, 6.5 ns for the toggle) are first checked in the next place-and-route run. The small routed test of ``tests/cases/strobe_route`` places the strobe input with its clocks and loads alone on the pins of the full design, with the copies held beside the ADC pins by ``flow/floorplan.py``. With the copies loaded straight from the pin register the datapath missed on all four seeds (9.16 to 9.70 ns from the pin register to a capture copy), and with the chains it met on all four, with a worst datapath path of 3.12 to 3.27 ns (interface timing budgets, Hand-over across the device). The full images with the chains have not been placed and routed.
