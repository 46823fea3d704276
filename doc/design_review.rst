Design review
=============

The plan in "Receive combiner architecture" was reviewed against the requirements before design work, and the findings are kept in "Architecture review". The table below restates each finding with the fix now in the design and the test or run that covers it. A second table holds four cases found later by reading the plan, each of which held for it, two found by top-level cases and one found in the routed reports.

Tests are named as they appear in the repository. The top-level cases are the JSON files in ``tests/cases/``, run by ``scripts/run_tb.py <name>``. The 70 cases other than the four 252-symbol rate cases were run on the RTL of commit 8428a00 under coverage and 69 passed. ``link_reset_frame32_816_2l`` failed because a link reset could cut the link clock's last cycle (row SR-6), and with the link reset of commit 0bde166 all 70 pass in plain runs, without coverage (``runs/33-link-reset``). With the frame strobe input and its three new cases added to that RTL, all 73 of the 73 cases other than the rate cases pass (``runs/37-strobe-link-reset``). ``reset_dp_pass_768_1l``, which had failed on two words after the datapath reset, passes since the testbench counts the writes that land after the reset edge and the model cuts the covariance store at chunk granularity (row SR-4). A row whose test does not exist says "not yet tested".

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - Capture at 92.16 MHz needs an IDDRX2F with its own edge clock and CLKDIVF per ADC, four in all, and the left side has only two CLKDIVF.
     - IDDRX1F on each ADC's own 184.32 MHz bit clock, with a capture domain only one or two LUTs deep. Lanes, bit clocks and pins are unchanged.
     - ``scripts/check_pins.py`` in ``make pack`` (bit clocks on PCLKT pins). The input budget is in the interface timing budgets, with its assumed figures marked. A placement of the complete top level (``make pnr``) has not run yet.
   * - DR-2
     - serious
     - The FFT's natural-order output completes 816 bins about 33 µs after the symbol end. A latency near 6 µs sends every symbol invalid or resends a three-symbol-old slot as valid, and a bound on the first word lets the last word end 3.94 periods late.
     - The symbol store is the reorder buffer. The link releases a slot once bin 0 is written, checked by a symbol tag and a Gray-coded written count, and the three-period bound applies to the last word: ``LATENCY`` at most 3,525 link cycles at 816 bins (3,621 at 768), counted from the last sample at the ADC pins, floor about 1,900.
     - ``latency_floor_768_1l``, ``latency_middle_768_1l``, ``latency_max_768_1l``, ``latency_below_768_1l`` and the same four ``_816_2l`` cases.
   * - DR-3
     - serious
     - The pass runs a symbol behind the timeline, so a pilot-0 residual is formed before its frame's estimate exists, and a swap driven by the timeline slices symbols 30 and 31 with the next frame's table. A bin handed from one terminal to another at 25 dB loses about 19 dB for most of a frame.
     - Every pass carries its frame position, estimate bank and table bank. Pilot passes make no covariance update, and the table swaps at the first data pass of the frame that the request names.
     - ``test_short_scenario_run`` in ``tests/model/test_scenarios.py`` runs the ``handover`` scenario against the floating-point twin with the 0.5 dB bar. ``handover_768_1l`` and ``handover_816_1l`` run it bit-exact at the top level, with the new table loaded over QSPI into the inactive bank and a ``TABLE_SWAP`` naming frame 10.
   * - DR-4
     - moderate
     - A pass offset tuned for 816 bins reads bins 640 to 855 of a 768-bin symbol about 108 cycles before the FFT writes them, from the bank that still holds symbol m − 2.
     - Every pass starts after its symbol is complete in the store, at one offset (``PASS_OFFSET`` = 2,400 datapath cycles) for both bands.
     - ``short_768_1l``, ``short_816_1l``, ``short_768_2l``, ``short_816_2l``.
   * - DR-5
     - serious
     - The layer unit's multipliers cover u, β and z but not the division or h·d, three-multiply products of 18-bit terms need 19-bit sums, the factor word has no room for the shift and one table cannot serve four lookups per bin. Recounted, the upgrade needs 135 to 143 multipliers.
     - Factor terms of 17 + 17 bits, h·d by shift and add, a reciprocal square root table per factor lane, and a recounted budget of 93 and 126 multipliers and 105 and 125 EBR.
     - ``make synth`` synthesizes both images in CI, and ``make units`` gives every unit's multipliers and EBR beside its estimate (README, Resources by unit). The third combiner structure counts 39 and 76 multipliers (review rows CR-1 and CR-11), so the images use 110 and 147 of 156. No check fails on a count over its line. The covariance unit (13 multipliers against 11) and the estimate store (15 EBR per layer against 8) are over their lines.
   * - DR-6
     - serious
     - A 500 ns bit-clock dropout removes about 31 samples, underflows the capture FIFO and moves that antenna's FFT window by 8 samples without tripping the clock monitor. A 10 ppm offset does the same after 13 ms, and a return on another word phase is never seen.
     - A FIFO fill that leaves its start value by more than 3 words on two ticks running, or any frame-clock pattern error, counts as a loss of that ADC and runs the realignment.
     - ``dropout_768_1l`` (500 ns dropout), ``dropout_slip_768_1l`` (return two bits into a word), ``pattern_error_768_1l``, ``drift_816_2l`` (phase wander), ``adc_offset_768_1l`` (ADC 0 10 ppm fast until its frame mark moves by one sample, every word matching the model with that move and no loss of the antenna).
   * - DR-7
     - serious
     - ADC 2 drops at symbol 30 and returns 300 µs later. The next frame's pilots were zeros, h₂ is zero, and the restored covariance writes put 59 % of the terminal's own power into R₂₂ while outputs are marked valid.
     - Covariance writes stay frozen and outputs invalid until both pilots of one frame have been captured cleanly after the restart.
     - ``dropout_768_1l`` checks the rule with a loss at symbol 5 of 8-symbol frames. ``adc_loss_frame32_768_1l`` stops ADC 2 in symbol 30 of a 32-symbol frame for 300 µs: flag within one symbol, alignment 296 µs after the return, outputs valid again from the second frame after it. ``adc_loss_frame252_768_1l`` shows the same alignment (294 µs) at 252-symbol frames.
   * - DR-8
     - serious
     - A datapath reset clears the toggle receiver's last-seen bit while the request is 1, so the next write is reported done but never executed, or the last one is repeated. A capture reset moves the Gray write pointer from 22 to 0 in one step, and the reader can see 31.
     - Receivers load last-seen from the synchronized request when their reset ends. Control tracks each domain's ready state, holds accesses until it is ready and ends an access caught by a reset with an error. The datapath runs the FIFO restart from the settled write pointer.
     - ``cap_reset_768_1l``, ``dp_reset_768_1l``, ``link_reset_768_1l``, ``sdram_reset_768_1l`` and ``ctrl_reset_768_1l`` reset one domain alone in mid-traffic, read during the reset (error bit expected) and access the domain right after the release. The ``first_access_*`` cases (datapath, link, SDRAM, each capture unit and control, at 768 bins with one layer and 816 bins with two) land a read of a known value and a write, each in the first control cycle after a reset of that domain ends, and require both to complete normally with the traffic around them bit-exact. A release by a host write is followed by the host's next access only one QSPI transaction later, so the testbench holds the domain's reset request past the clearing write, lets it go so that the reset ends in the control cycle before the access, and asserts that it did. The testbench also asserts in every case that no request reaches a domain during its reset and that the first one after the release lands at least 10 domain cycles after it (20 to 23 in the ``first_access_*`` cases), and the unit bench ``tb_reg_xing`` (register bus, crossings and the datapath register port) presents an access in the first control cycle after each domain's release at random reset phases, which completes normally 19 to 23 domain cycles later. ``reset_dp_pass_768_1l`` resets the datapath in the middle of a pass, and ``reset_ctrl_odd_768_1l`` starts a QSPI read in the first control cycle after a control reset.
   * - DR-9
     - serious
     - Slots indexed by symbol mod 3 are reused after two symbols at a frame wrap and lose symbols 30 and 31 at long latencies. With a free-running index, a link reset alone sends symbol n − 1 as symbol n, marked valid.
     - Four slots, taken in turn by the passes, and four release timers, taken in turn by the symbol ends on the link, so each is reused only four symbols later, also across a strobe restart. The link binds a new slot tag to the waiting symbol whose end lies the pass's fixed delay before the tag's arrival and whose number the tag carries, so neither a restart that repeats a symbol number nor a reset of either domain alone can send one symbol as another. Both timelines are restarted by every strobe.
     - ``latency_max_768_1l`` and ``latency_max_816_2l`` at 8-symbol frames, ``latency_max_frame32_768_1l`` and ``latency_max_frame32_816_2l`` at 32-symbol frames, ``link_reset_frame32_768_1l``, a link reset alone at the maximum latency in a 32-symbol frame (see SR-5), ``strobe_whole5_768_1l``, ``strobe_whole5_816_2l`` and ``strobe_whole5_late_768_1l``, restarts after five whole symbols, ``strobe_one_768_1l``, ``strobe_one_816_2l`` and ``strobe_one_turns_768_1l``, restarts after one, and ``strobe_one_cut192_768_1l``, ``strobe_one_cut416_816_2l``, ``strobe_two_max_768_1l`` and ``strobe_two_max_816_2l``, restarts that repeat a symbol number while the symbol before still waits for its release.
   * - DR-10
     - moderate
     - Lowering the latency by more than 96 link cycles while traffic runs releases a symbol before the previous one ends (52 bins cut for a 200-cycle drop).
     - A write to ``LATENCY`` takes effect at the next frame start of the link timeline, and the symbol that straddles the change is sent invalid. A release that falls inside the previous symbol is skipped and counted.
     - ``latency_change_768_1l`` (a rise of 400 and a drop of 100 link cycles) and ``latency_drop_768_1l`` (a drop of 300, which must skip the straddling symbol, count it and set ``LINK_STATUS[1]``).
   * - DR-11
     - moderate
     - CLKDIVF starts on either edge of the edge clock, so after a relock the link timeline and every output word can move by 5.43 ns, or by a whole link cycle when the strobe lands in the input flop's window.
     - After every relock the link clock is sampled against the datapath clock and slipped with ALIGNWD to one phase, against which the strobe input is timed.
     - Every case runs with the CLKDIVF model starting on one edge, alternating between cases (``clkdivf_start`` 0 in ``short_768_1l``, 1 in ``short_816_1l``), and checks word times against the strobe. ``reference_loss_816_1l`` relocks within one run: CLKDIVF is made to drop one edge-clock cycle while the reference is away, the phase check slips it back after the relock, and the word times after it equal those before. The strobe window is in the interface timing budgets and is not met by the testbench's strobe timing with the trial routing.

The review left three figures open. The interface timing budgets settle them: the PLL lock time does not fit the 1 ms recovery (an arithmetic contradiction, recorded with what the design keeps), the IDDRX1F input window becomes a bound of 1.05 ns on the transition region that the eye scan can tolerate, and the QSPI clock is at most 10 MHz.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - serious
     - The two CLKDIVF phases look the same from the datapath clock, because four datapath cycles equal three link cycles and a 1.5-cycle link shift equals a 2-cycle datapath shift. A phase detector with no fixed starting point can accept the wrong phase.
     - ``link_phase`` counts datapath cycles modulo 4 from the reference toggle and samples the link clock only in cycle 3, 8.14 ns after a reference edge, where the wanted phase is high and both link edges are 2.7 ns away.
     - The cases of DR-11, which start the CLKDIVF model on either edge and check word times against the strobe, and ``reference_loss_816_1l`` and ``reference_loss_frame252_768_1l``, which relock within one run after CLKDIVF was put on the other phase.
   * - SR-2
     - serious
     - A reference loss holds the datapath and link in reset, which would clear the host's settings (latency, frame length, NCO, FFT scaling, loading) and the active table bank.
     - Settings and the active table bank (with a pending swap) have power-up values and no reset. Only register writes change them.
     - ``reference_loss_816_1l`` sets every setting away from its power-up value, swaps the table bank and leaves a swap pending, stops the reference in mid-traffic and reads all of them back after the relock.
   * - SR-3
     - serious
     - Resetting one side of a register crossing after an odd number of accesses gives a false access or a hang.
     - The request toggle and the held fields are not cleared by the control reset, and control reports a crossing ready only when the acknowledge matches the request. A receiver loads its last-seen value and its acknowledge from the request when its own reset ends.
     - ``reset_dp_pass_768_1l``, ``reset_link_odd_768_1l`` and ``reset_sdram_odd_768_1l`` leave the request toggle of the domain's crossing at 1 (an odd number of accesses, checked in the testbench) and reset that side alone, and ``reset_ctrl_odd_768_1l`` does the same on all three crossings before a control reset. Each then reads settings back and writes and reads a register. ``tb_reg_xing`` repeats both sides with odd and even counts at random reset phases and lengths, resets during an access and 3,000 random accesses, and checks that every access that ended without an error took effect exactly once and in order.
   * - SR-4
     - serious
     - The asynchronous datapath reset can corrupt a retained covariance word in the middle of a write.
     - The address, data and enable registers of the retained RAMs have no reset, and their writes are blocked by a ``freeze`` taken from a flop that samples the reset.
     - An assertion of the testbench (``tb/tb_assert.svh``) runs in every case: during a datapath reset a retained RAM (covariance, factor, estimate, bin map, terminal table) may only finish the write that was on its port at the reset edge, with the same address and data, and writes nothing else. ``reset_dp_pass_768_1l`` asserts the reset in the middle of the pass of a data symbol, while the covariance store is being written, asserts how far each store got (pairs published to the link, covariance chunks of half a bin each, factor pairs, including the write that finishes after the reset edge), and compares every output after the recovery, which depends on the covariance and factor words, with the model cut at the same points. The reset lands after the first chunk of pair 167, so one bin is left half updated, as the model reproduces.
   * - SR-5
     - serious
     - A link reset alone early in a 32-symbol frame at the maximum latency (``link_reset_frame32_768_1l``). The link reloads its remembered slot epochs when the reset ends, but its timeline waits for the next strobe, and meanwhile the datapath writes slots 0 to 2 four times each. The 2-bit epoch comes round to the value reloaded, so symbols 0 to 2 of the next frame fail the slot check and go out invalid.
     - The link reloads the remembered epochs in every cycle until its timeline runs, so only slots written after its first strobe count as new.
     - ``link_reset_frame32_768_1l``, which failed on those three symbols before the fix.
   * - SR-6
     - serious
     - A link reset alone at an arbitrary point of a link cycle (``link_reset_frame32_816_2l``). The reset reached the ODDRX2F ``RST`` and the serializer nibbles asynchronously, so the pins stopped in the middle of a link cycle and ``link_clk`` showed a one-bit pulse, which the decoder board would take as a clock edge. The 768-bin link-reset cases passed only because their resets fell in the second half of a cycle, where ``link_clk`` is already low and only the data lanes were cut.
     - ``link_reset`` takes the reset on the link clock, clears the nibbles synchronously, resets the ODDRX2F only once the zeros have reached the pins and releases it four link cycles before the link logic (clock and reset plan, Link reset).
     - Two testbench checks that every case runs: every change of ``RST`` or ``D0`` to ``D3`` of an ODDRX2F must fall in the time step of a rising ``SCLK`` edge (``tb/tb_assert.svh``), and every change of any of the ten link pins must fall on a bit boundary of the link cycle that ``link_clk`` started (``tb/tb_top.sv``). Both failed on ``link_reset_768_1l`` and ``link_reset_frame32_816_2l`` before the fix and pass after it. With the strobe input, whose later timelines move the control resets of ``reset_ctrl_odd_768_1l`` and ``reset_ctrl_odd_816_2l`` into the first half of a link cycle, those two cases also pass, and the checks failed again on a copy of the RTL whose serializer reset bypasses ``link_reset`` (``runs/37-strobe-link-reset``).
   * - SR-7
     - moderate
     - An inferred DP16KD read has no output register, so its 4.26 ns clock to output shares the 8.14 ns datapath cycle with the route behind it. On shipping seed 1 of the seventeenth run the reads of the symbol store, the estimate store and the factor store reached their registers after 7.34, 7.30 and 7.27 ns, the last of them at the combiner's input register. A datapath reset can also fall in the cycle of such a read.
     - ``block_ram`` instantiates DP16KD with ``REGMODE`` ``OUTREG`` in place of the copy register behind each of these reads, and of those of the covariance store, the FFT delay lines and the combiner's residual vectors, at unchanged latencies (specification, Block RAM reads). The output registers are never reset, and the readers' valid bits, which the reset clears, keep a word read across a reset from being used.
     - ``scripts/ebr_modes.py`` on both synthesized netlists, the out-of-context runs of the changed units, the unit benches and 63 of the 70 top-level cases other than the rate cases, the ``dp_reset`` and ``reset_dp_pass`` cases among them (``runs/39-block-ram-output-registers``). Not yet placed and routed on the full device.

Combiner structure review
-------------------------

The third combiner structure (combiner section: lockstep whitening pipelines, operands in LUT RAM, two operations per multiplier and bin) was reviewed against the requirements and the revised section before its RTL was written. The review worked rates, latencies, memory depths, the lag rule, both layer counts and both bands through it. Rates, the lag rule, the memory depth against the latency, the bounds of ``β``, ``z`` and ``ρ``, the SINR thresholds at 2^18 and the other units' 71 multipliers held. The faults it showed and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - high
     - 13 multipliers per pipeline needed one multiplier shared by a row-1 and a row-3 stage, which hold different bins. Strobes at 0, 5, 10, 15, 20 and 26 (allowed) ask for it twice in one cycle.
     - ``o_30 · v_0`` waits for row 2, so the stages after rows 0, 1 and 2 each have two complex products on three multipliers, and both operations of a multiplier belong to one bin in one stage.
     - ``tb_combiner_1l`` and ``tb_combiner_2l`` with strobe spacings of 5, 6, 7, 11 and 26 cycles and long gaps; the multiplier counts of the out-of-context runs (39 and 76).
   * - CR-2
     - high
     - The whitened ``y`` is ``u`` times the symbol, up to 1.326 at 256-QAM corners, so it saturates from ``|u_i|`` = 193 (45.7 dB on one antenna). A 48 dB bin decides 11 for 15 and feeds a residual of 724 into the covariance.
     - No change. The limit is stated in the combiner section, well above the scenarios' SINR (mean below 39 dB).
     - ``test_whitened_y_saturation_limit_48db`` (shows the compression) and ``test_whitened_y_below_limit_44db``.
   * - CR-3
     - high
     - Icarus 13 does not elaborate named assignment patterns in function returns or member selects of packed struct arrays, so the four-state run could not take the combiner's RTL.
     - The combiner avoids both constructs.
     - A 30-pair four-state Icarus 13 run of the combiner alone at each layer count matched the model; it was run outside the repository, so no committed test repeats it. The four-state run of the whole top level takes the RTL as Yosys elaborates it, because the covariance and factor RTL still do not parse in Icarus.
   * - CR-4
     - medium
     - At two layers the SINR was clamped to 2^36 − 1 before the divider, so a 55.96 dB bin (``β`` = 1.504 · 2^36, ``ρ`` = 0) gave the symbol 0.282 and decision 5 for 3.
     - The SINR is clamped to 2^37 − 1, and the code is unaffected because its last threshold is below 2^36.
     - ``test_two_layer_56db_decision_matches_float``.
   * - CR-5
     - medium
     - Operand memories of 64 entries cost about 10 LUT sites per stored bit, about 9,600 LUTs at one layer.
     - Memories banked by bin and as deep as their reader needs (16 pairs for the whitening fields, 32 or EBR for the residual's).
     - The out-of-context runs of the combiner (resources in the combiner section).
   * - CR-6
     - medium
     - One DP16KD of SINR thresholds gives 5 lookups per pair, against 16 (one layer) or 32 (two) for an 8-step search.
     - A pipelined search, one step per stage, each with its own table slice in logic.
     - ``tb_combiner_1l`` and ``tb_combiner_2l``, which send SINRs of ``τ_k`` and ``τ_k − 1`` back to back on both bins and every layer, so every code is seen.
   * - CR-7
     - medium
     - Yosys maps the 8 × 9 bit interpolation product of the reciprocal to a MULT18X18D, one more per divider than counted.
     - Shift and add in logic.
     - The multiplier counts of the out-of-context runs (39 and 76).
   * - CR-8
     - medium
     - ``r`` reaches 2^17 for ``D`` a power of two, which wraps to −2^17 on a signed 18-bit port and flips the symbol's sign.
     - The ``r`` and ``p'`` products use an unsigned port.
     - ``test_power_of_two_divisor_one_layer``, ``test_power_of_two_divisor_two_layers`` and the ``r`` = 2^17 records of ``tb_combiner_1l`` and ``tb_combiner_2l``.
   * - CR-9
     - medium
     - Both bins of a pair were written into one single-port memory in one cycle.
     - The memories are banked by bin.
     - ``tb_combiner_1l`` and ``tb_combiner_2l``.
   * - CR-10
     - medium
     - The SINR and the ``+1`` of the two-layer solution assume unit symbol energy, but data points have a mean energy of 0.5 (QPSK) to 0.664 (256-QAM) against the pilot, so the code reads 3.0 dB to 1.8 dB above the SINR of a data symbol.
     - No change. The combiner section states that the SINR is taken against the pilot, and the floating-point twin uses the same definition.
     - Definition only, not a test.
   * - CR-11
     - low
     - The unit table summed to 77 multipliers at two layers, not 76, and gave one divider where two are needed.
     - Pair stage 7, one divider per layer.
     - The multiplier counts of the out-of-context runs.
   * - CR-12
     - low
     - The input scaling was given as a left shift with no range, while ``t`` up to 31 would need a right shift.
     - The factor engine gives ``t`` from 3 to 16, so the shift is 9 to 22 and never saturates.
     - ``test_input_scaling_never_saturates``.
   * - CR-13
     - low
     - The residual text, read literally, gave ``32y + 16 − λh``.
     - Reworded to the Horner form that the RTL uses.
     - The residual checks of ``tb_combiner_1l`` and ``tb_combiner_2l`` and of every top-level case.
   * - CR-14
     - low
     - The zero gate on invalid words was specified both in the combiner and one register after it.
     - Both stay: the combiner gates, and the datapath's register adds its fixed cycle, which is part of the stage latencies.
     - Top-level cases with invalid symbols (``dp_reset_768_1l``, ``latency_under_floor_768_1l``).
   * - CR-15
     - low
     - "A third above 122.88 MHz" is 163.84 MHz, but the runs use 163 MHz.
     - The target is stated as 163 MHz, 33% above.
     - Text only.

Frame strobe review
-------------------

The frame strobe input (one ``IFS1P3DX`` in the pin's I/O cell on the datapath clock, handed on to every domain at the datapath edge on each reference edge) was reviewed against the requirements and its specification before its RTL was written. The review recomputed the latency floor, the maxima, the window edges and the 2.6 ns hand-over bound, and all of them held. A one-flop place-and-route test packed an ``IFS1P3DX`` on AC31, clocked by a PLL output, into the IOLOGIC. The faults it showed and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - ST-1
     - major
     - ``strobe_ref`` looked at ``strobe_io`` only at R + 24.41 ns, so the strobe had to stay high until 26.0 ns after its edge, a width the budget did not source. A pulse of one ``ref_clk`` high phase (16.28 ns) at t_s = 2 ns is low there in every frame, so ``strobe_ref`` never rises and nothing is sent after power-up, although the present RTL's fabric flops take it.
     - ``strobe_caught``, set by ``strobe_io`` at any of the four datapath edges of a reference period, is handed on with it at ``ref_slot`` and cleared there. The hand-over boundary stays at 24.414 ns, and a strobe of 10.2 ns is enough (interface timing budgets, Frame strobe).
     - ``strobe_width_768_1l`` (10.2 ns strobes at several delays) passes on f1cc4b1 and fails with ``strobe_caught`` taken out of a copy of the RTL. ``strobe_sweep_768_1l`` (16 strobe delays from 1.00 to 31.52 ns, each after a relock) passes on f1cc4b1.
   * - ST-2
     - major
     - A reset that ends while the strobe is high starts a timeline from it. A link released by ``phase_ok`` after a relock sees ``strobe_ref``, risen at R', at R' + 27.13 ns and runs 21.7 ns late for the whole frame, so at ``LATENCY`` 3,621 the last word leaves 56,261 ns after the last sample. A datapath reset released while ``strobe_ref`` is high starts the timeline 1 to 3 cycles off a reference edge and counts a false slip.
     - Every strobe edge detector (``link_tx``, ``dp_timeline``, the capture's edge register) resets to "strobe already high", so only a rise seen after the release starts a timeline or marks a sample. Stated in the reset tables of the clock and reset plan.
     - ``strobe_reset_768_1l`` (a 4 µs strobe in progress at the link and datapath reset releases) passes on f1cc4b1. With the old reset values it fails: a false slip in ``SLIP_COUNT`` and every word of the next frames 119 link cycles late. A capture reset inside a strobe is covered by the argument only.
   * - ST-3
     - major
     - The reset of ``strobe_io``, ``strobe_ref`` and ``strobe_link_n`` was not specified. With the datapath reset and value 0, a ``DOMAIN_RESET[4]`` write drives ``strobe_link_n`` low asynchronously, and the running link restarts its timeline at an arbitrary time. The asynchronous change also breaks the premise of the 2.6 ns single-flop crossing.
     - No domain reset reaches the I/O register or the copies. They change only at ``ref_slot``, which the PLL-lock reset of ``link_phase`` holds low, and ``strobe_caught`` is cleared by the loss of lock only (clock and reset plan, Frame strobe sampling).
     - By argument and by the RTL, whose copies have no reset input. ``dp_reset_768_1l`` and ``strobe_reset_768_1l`` reset the datapath alone while the link runs, where a false link strobe would move every later word, and both pass on f1cc4b1.
   * - ST-4
     - major
     - The ADC phase requirement moved with every build: sample boundaries 2 + r to 10 + r ns after the reference edge, with r (``strobe_ref`` to the capture unit) anywhere under 5.4 ns. For r from 0.5 to 4.5 ns the windows overlap only over 6.5 to 10.5 ns, and the testbench's ADC 0 and 3 fall outside an r = 4.5 ns build. The window also left out the ±1.0 ns clock offset and the copy's clock-to-output.
     - One copy of ``strobe_ref`` per capture unit, loaded at ``ref_slot`` over a datapath path from ``strobe_io`` and placed in that unit's floorplan band. Its path to the synchronizer is bounded at 0 to 1.9 ns, which gives ADC sample boundaries 4.9 to 9.0 ns after the reference edge for both images.
     - The upper bound by the crossing check on every routed seed, a routed-design check that first runs in the next place-and-route run. The marks by the capture probe of ``strobe_sweep_768_1l``, which passes on f1cc4b1 with every delay zero. The 2 to 10 ns that the window starts from is a testbench figure, assumed for the board.
   * - ST-5
     - minor
     - In the excluded zone a strobe exactly one period wide could be lost: its rise reaches the register just after the edge at 24.41 ns and its fall just before the edge at 56.97 ns, so ``strobe_ref`` never rises.
     - ``strobe_caught`` (ST-1) keeps any high reading, so the strobe is taken at one of the two reference edges and never lost.
     - By argument. In simulation every delay is zero and the excluded zone shrinks to one edge, so the race cannot be reproduced. ``strobe_width_768_1l`` covers the sticky flop itself and passes.
   * - ST-6
     - minor
     - The ``ref_toggle`` bound of 0 to 7.5 ns contradicted the change's own figures. A toggle at 7.0 ns is taken at 8.14 or 16.28 ns from one relock to the next, so ``ref_slot`` moves by a cycle and the link takes the strobe 10.85 ns late, with the last word at 56,250.2 ns at the maximum latency. A toggle at 0.5 ns is taken a cycle early.
     - The toggle must change 1.6 to 6.5 ns after the reference edge at the PLL input, including the clock insertion delay. ``ref_slot`` also waits for two toggle changes after its reset, so it never runs on a count set by the reset value.
     - The crossing check's 6.5 ns bound on the toggle path, on every routed seed. nextpnr reports no insertion delay for the global network, so the insertion and the 1.6 ns lower bound are covered by argument only (README, known issues).

The review did not check the input buffer delay, the PLL's static phase error, whether the 2.2 ns link clock bound holds at the ``link_tx`` clock pins, the ODDRX2F output delay against the margin of the latency maximum, the PLL output divider phase after a relock, zero-delay races in simulation between capture clock edges and the strobe copies, or the 1 ms recovery at 252-symbol frames. The input buffer delay and the PLL's phase error enter the interface timing budgets as assumed figures (0.8 to 1.6 ns and ±1.0 ns).

Frame strobe hand-over
----------------------

The strobe input above loaded every copy at ``ref_slot`` straight from the register at the pin. The change below moves the copies one reference period later and adds flops between the pin and the copies. It has not had a review of its own by engineers outside the work. The rows record the failing case that led to it and one that it leaves, in the form of the table above.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - ST-7
     - major
     - The path from ``strobe_io`` at AC31 (right edge, x 126) through the ``strobe_caught`` LUT to the capture copies beside the ADC pins (left edge) had one datapath cycle. In a small routed test of the strobe input alone it took 8.85 ns with the copies unplaced, and 9.16 to 9.70 ns on seeds 1 to 4 with the copies held beside the ADC pins, against 8.14 ns. nextpnr-ecp5 takes no multicycle exception, and the pin is fixed by the boards in the field.
     - ``strobe_taken`` takes the strobe at ``ref_slot`` beside the pin, and two chains of three free-running datapath flops carry it to the copies, so every copy changes four datapath cycles later, again on a reference edge, and no copy needs ``ref_slot``. The middle flop of the capture chain and each capture copy have single-flop regions. The timelines and the capture marks move together by one reference period, so the floor, the maxima and the windows are unchanged (interface timing budgets, Hand-over across the device).
     - ``tests/cases/strobe_route/run.sh`` on seeds 1 to 4 meets the datapath clock with a worst path of 3.12 to 3.27 ns, and ``hops.py`` fails on the routed test of the previous structure (``runs/36-strobe-handover``). In the top-level cases 70 of 73 passed on 34327fd, including the sweep, width and reset cases of the strobe; the three misses were link resets that cut the link clock, which ``link_reset`` settles, and with it all 73 pass (``runs/37-strobe-link-reset``). The copy assertion fails when both chains are one flop shorter.
   * - ST-8
     - minor
     - A change of ``strobe_taken`` that is still in a chain when the reference is lost reaches the copies four datapath edges later, and while PLL_REF is unlocked those edges need not lie on the reference grid. A copy can then change away from a reference edge.
     - None. The strobe is not sent without its reference, so this needs a reference loss within four datapath cycles after a strobe edge or fall was taken, and the outputs are invalid until the relock in any case. The copies of the previous structure changed at ``ref_slot``, whose count also runs free while the reference is lost.
     - By argument. In the cases that stop the reference the stop comes at least 37 µs after a strobe edge, and the copy assertion of ``tb_assert`` would report such a change.
   * - ST-9
     - minor
     - With the strobe in the pin's IOLOGIC the pin drives no fabric net, so ``scripts/strobe_delay.py``, a step of ``make release``, finds no ``frame_strobe$TRELLIS_IO_IN`` net and stops, so that step would fail on every routed seed. Shown on the report of the small routed test (``0 nets named frame_strobe$TRELLIS_IO_IN, expected one``).
     - The script now prints the routed delay of every stage from ``strobe_taken`` to the copies, and fails a seed whose pin still drives a fabric net or that lacks a stage.
     - ``tests/model/test_strobe_delay.py``, with a pin that drives fabric flops and a missing stage among its inputs. The script on the small routed test's report of seed 1 (``runs/37-strobe-link-reset``).

FFT butterfly pipeline
----------------------

The butterflies took a third register in 7e215fd, so that the sum and difference are registered before saturation. The change has not had a review of its own by engineers outside the work. The row below was found by the FFT unit bench, which was written from the FFT section and the model alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - FT-1
     - minor
     - A block RAM delay line was read in every cycle at the position of its slot two cycles ahead. An idle slot carries the position of the last or next word rather than a word of its own, so with five or more idle cycles inside a window a line was read at the address being written in that cycle, which the EBR answers with undefined data. The data of an idle slot is never used, and the front end sends no idle cycle inside a window, so no top-level output changed.
     - The delay-line read is enabled by the valid bit of the slot two cycles ahead (e94516a).
     - ``tb_fft`` (idle cycles of 5 to 20% inside windows), which stopped on the block RAM model's collision check on 7e215fd and passes on e94516a.

Band change
-----------

The change of band in operation (datapath section, Band change) was reviewed before its RTL. The rows below are its findings with the fix in the specification and design, and the band change case that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - BC-1
     - serious
     - A symbol failing the slot check took the band of the datapath's latest pass at its release. The next pass writes its first pair about 3,600 link cycles after the symbol's end, so at a ``LATENCY`` between 3,525 and 3,621 a 768-bin symbol could widen to 816 bins after its timer had passed 3,525 and leave with its last word beyond 5,157 link cycles.
     - The band register of each slot is held from the release, or from 3,000 link cycles after the symbol's end if that is earlier, and sizes the symbol, its header and its clamp.
     - ``band_latency_1l``, ``band_latency_2l`` and ``band_ref_loss_1l``, ``band_ref_loss_2l`` at ``LATENCY`` 3,600 check the clamp and N of every symbol by its own band. No case builds a symbol that fails the slot check while the next pass, at the other band, writes inside that window.
   * - BC-2
     - serious
     - A ``TABLE_SWAP`` write replaced a request that was already due, so a band taken at the named frame start could run with the old bin map until the new frame number came round, 256 frames on.
     - A ``TABLE_SWAP`` write is ignored while the request is due, and ``TABLE_SWAP[9]`` shows the due state.
     - ``tb_pass`` (writes while the request is due, in the cycle of its swap and over a request not yet due); ``band_up_*``, ``band_down_*`` and ``band_dp_reset_*`` read ``TABLE_SWAP[9:8]`` before, during and after the due state.
   * - BC-3
     - moderate
     - The host procedure read the frame count before loading the tables. The load takes about 1.6 ms, longer than a frame of 8 or 32 symbols, so the frame named from that count could start before ``TABLE_SWAP`` was written, and the request waited 256 frames.
     - The tables are written first, then the frame count is read and ``TABLE_SWAP`` and ``BAND`` are written straight after.
     - Every band change case: the frame count is read after the 1.3 ms table load and must be at least two frames short of the named frame (``frame_margin``).
   * - BC-4
     - minor
     - ``DP_STATUS[7]`` was defined both as a ``BAND`` write not yet taken and as the register differing from the band in use, which disagree after a reset or a write back to the band in use.
     - It is the compare of the two kept registers, ``BAND`` against the band in use.
     - ``band_up_*``, ``band_down_*`` (set after the writes, clear from the named frame) and ``band_frame_start_*`` (set through the named frame when ``BAND`` waits).
   * - BC-5
     - minor
     - A ``LATENCY`` change at the same frame start as a band change had no defined straddle rule, since the clamped values differ by the band alone.
     - The straddle rule compares the ``LATENCY`` values taken at the frame starts, and the skip rule is judged on the actual releases with the clamped values.
     - ``band_latency_1l``, ``band_latency_2l``: the checker compares register values, so the last symbol of the frame before each change must come out valid at 3,600 with no straddle. No case changes ``LATENCY`` at the frame of a band change.
   * - BC-6
     - minor
     - ``LINK_STATUS[27:16]`` had no defined value after a link reset, before the first symbol told the band.
     - It is clamped to the 768-bin maximum until the first symbol after the reset is released.
     - ``band_ref_loss_1l``, ``band_ref_loss_2l``: 3,600 read after the restart of a link at 816 bins, then 3,525.
   * - BC-7
     - minor
     - A sentence of the factor section contradicted the band change on which factor words a pass at the new band reads.
     - The sentence was corrected.
     - By reading. No test.
