ADC capture, capture FIFO and history buffer
============================================

Each ADC has its own capture domain, clocked by its 184.32 MHz bit clock from a PCLK pin on the primary clock network. ``adc_capture`` delays the four data lanes and the frame-clock lane with DELAYF, takes two bits per lane and cycle with IDDRX1F, finds the eye and the word phase from the frame-clock lane, and writes one 24-bit sample every three cycles into a 32-word LUT-RAM FIFO. ``capture_reader`` reads that FIFO in the datapath domain by timeline position and checks the marks. ``history_buffer`` keeps the last 1,024 delivered samples of its antenna for the host.

Lane format
-----------

A sample is 6 bits per lane, MSB first: lane 0 carries I[11:6], lane 1 I[5:0], lane 2 Q[11:6] and lane 3 Q[5:0]. The frame-clock lane is high for the first three bits of each sample, so it reads ``111000`` over one sample. IDDRX1F output ``Q0`` is the bit taken on the rising edge and is the earlier of the pair.

Eye scan and word alignment
---------------------------

All five DELAYF of an ADC move together, and the scan looks only at the frame-clock lane, because the data lanes carry no known pattern.

* After a capture reset, LOADN returns every delay to tap 0.
* At each of the 128 taps we wait 16 cycles, then check the frame lane for ``SCAN_SAMPLES`` samples (3 cycles each). The check needs no word phase: the lane must repeat every 6 bits, invert every 3 bits, and never change on two bits in a row. Any violation marks the tap bad.
* The widest run of good taps is kept, and the delay is loaded at its centre, tap ``start + (length − 1) / 2``. A scan with no good tap starts again.
* The word phase is the first cycle at which the frame lane reads ``111000`` at bit offset 0 or 1 of the history. It is confirmed when ``LOCK_SAMPLES`` (64) further samples all read ``111000``. Four failed confirmations start a new scan.
* Once locked, any sample whose frame lane does not read ``111000`` is counted as a pattern error, the lock is dropped and the scan runs again.

The range of 128 taps of about 25 ps (3.2 ns) is more than one bit (2.713 ns), so the scan always sees at least one transition region. Because a run can be cut by the end of the range, the chosen tap is not always the true eye centre. The worst case is a single transition region of width W taps in the middle of the range, which leaves the sampling point (128 − W) / 4 taps from the transition. That is 0.7 ns for W = 12.

``SCAN_SAMPLES`` is 128 in hardware. A scan then takes 128 × 409 cycles, 284 µs, and the alignment is complete 287 µs after the bit clock returns (measured in simulation). Testbenches may shorten the scan, for example to 8 samples (37 µs).

Capture FIFO
------------

The FIFO holds 32 words of 26 bits, ``{frame_mark, symbol_mark, adc_sample_t}``, in 14 TRELLIS_DPR16X4. The write side samples its own copy of ``strobe_ref`` (``strobe_capture[a]``), the frame strobe as the datapath passes it on at a reference edge, through a two-flop synchronizer and marks the first sample completed after each rising edge it sees. The copy is held beside the ADC's pins by the floorplan, so its route to the synchronizer is short in every build. The edge register behind the synchronizer resets to "strobe already high", so after a capture reset only a rise seen after the release marks a sample. At the ADC pins this is the sample in progress when ``strobe_ref`` reaches the unit, for the ADC phases that the interface timing budgets give. The synchronizer cannot take the pin itself, because the strobe's I/O register is packed into the I/O cell only when the pin drives nothing else. That sample gets ``frame_mark`` and ``symbol_mark``, is written at address 0, and sample n after it is written at address n mod 32. Every 1,152nd sample after a frame mark also gets ``symbol_mark``. Because 1,152 is a multiple of 32, a frame that is an exact number of symbols leaves the write pointer at 0 when the next mark comes.

* The FIFO starts (``running``) at the first frame mark after the lock. Nothing is written before it.
* A mark that finds the write pointer one word away from 0 is clock drift between the ADC and the reference, and is absorbed. When the pointer is at 31 (one sample short), the sample before the mark is written again at address 31, so the reader repeats a sample instead of reading one from 32 samples back. When the pointer is at 1, one sample is dropped.
* A mark that finds the pointer further away clears ``running`` until the next mark, and the reader rejoins at the frame start of that mark.
* The write pointer leaves the domain in Gray code, from a register. ``running``, the pattern-error count and the alignment count leave it from registers too, the counts in Gray code. Each changes at most once per sample, which is slower than the reader clock.

The read side reads the address ``(timeline position) mod 32``. The datapath timeline starts a frame ``CAPTURE_DELAY`` = 16 samples after ``strobe_ref`` rises, and the write side marks the frame about 1 to 2 samples after the strobe, so the reader normally runs 12 to 14 words behind the writer. The write-side enables are registered (see Resources and timing), so every FIFO write, the write pointer and ``running`` come one bit-clock cycle (5.43 ns, a third of a sample) after the word is complete. The marked sample is the same as without this register, because the strobe edge is delayed by the same cycle. The extra cycle takes a third of a word from the reader's distance to the writer, and the 12 to 14 words above have not been measured again with it.

Capture reader
--------------

On the tick of position p, the reader sets the address of p + 1. The word is loaded in the following cycle and delivered, as ``sample``, on the tick of p + 1. The marks of that word are checked on that tick, and the result acts one cycle later. The reader checks on every tick:

* the word read is the one for the current position (``tl.sample`` mod 32), which catches a timeline jump;
* ``symbol_mark`` is set exactly when ``tl.sample`` is 0;
* ``frame_mark`` is set only on ``tl.frame_start`` (a missing frame mark is allowed, so a lost strobe alone never drops an antenna);
* the fill (synchronized write pointer minus read address, mod 32) stays within ±3 of its value at the start, on two ticks running;
* the write side is ``running``.

Any failure drops ``antenna_ok``, pulses ``fault`` and counts a slip. The reader then waits for the synchronized ``running``, and restarts on the next ``tl.frame_start`` whose word carries both marks, with a fill between 4 and 28. The first sample delivered after a restart is position 1 of that frame, and position 0 is delivered as zero. Until ``antenna_ok`` the samples are zero. The sample on which an error is found is itself already delivered, and zeros follow from the next tick. The datapath section (Recovery after a clock loss) gives the frame from which the outputs are valid again after a restart.

A 500 ns bit-clock dropout stops the write pointer, and the fill check drops the antenna 100 to 130 ns after the clock stops (simulation). A return on another word phase gives a pattern error on the write side, a new scan, and a restart.

Ports
-----

.. list-table:: ``adc_capture`` (parameters ``SCAN_SAMPLES`` = 128, ``LOCK_SAMPLES`` = 64)
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``rst``
     - in
     - cap
     - bit clock of this ADC and the capture reset
   * - ``lane[3:0]``, ``frame_lane``
     - in
     - pad
     - LVDS data lanes and frame-clock lane, straight from the top-level ports
   * - ``strobe``
     - in
     - dp
     - the unit's copy of ``strobe_ref``, synchronized inside
   * - ``rd_addr[4:0]``
     - in
     - dp
     - FIFO read address
   * - ``rd_data[25:0]``
     - out
     - dp
     - asynchronous LUT-RAM read of ``rd_addr``
   * - ``wr_gray[4:0]``
     - out
     - cap
     - write pointer (next address), Gray code
   * - ``running``
     - out
     - cap
     - locked and marking frames
   * - ``error_gray[7:0]``, ``align_gray[7:0]``
     - out
     - cap
     - pattern errors and completed alignments, Gray-coded counts modulo 256
   * - ``activity``
     - out
     - cap
     - ``clk`` / 32 square wave for the clock monitor, never reset

.. list-table:: ``capture_reader``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``, ``tl``
     - in
     - datapath clock, reset and timeline
   * - ``rd_addr``, ``rd_data``
     - out, in
     - FIFO read port
   * - ``wr_gray``, ``wr_running``, ``wr_error_gray``, ``wr_align_gray``
     - in
     - write-side status, synchronized inside by two flops
   * - ``sample``
     - out
     - ``adc_sample_t`` for the current position, valid on ``tl.tick``, zero until ``antenna_ok``
   * - ``antenna_ok``
     - out
     - antenna running and marks consistent
   * - ``fault``
     - out
     - one-cycle pulse when a running antenna is dropped
   * - ``pattern_errors``, ``alignments``, ``slips``
     - out
     - counts modulo 256, the first two from the write side

``history_buffer`` takes ``tick``, ``sample``, ``antenna_ok`` and the three counts of its antenna, the forwarded register port of the datapath (``rq_valid``, ``rq_write``, ``rq_addr``, ``rq_wdata``, ``rq_rdata``), and a trigger pair. ``trigger_out`` is this antenna's own threshold or loss trigger, and the top level returns the OR of all four as ``trigger_in``, so the four buffers always freeze together.

History buffer
--------------

Each buffer writes the delivered sample on every tick into 1,024 words of two DP16KD until it is frozen. After a trigger, ``POST`` more samples are written and the buffer holds until the host arms it again. A trigger is taken once per arming, and only a write of HIST_CTRL with ARM set re-arms a buffer.

A capture is most often wanted from a fault that the host then clears with a datapath reset, so the capture state (write position, post-trigger count, TRIGGERED, FROZEN, FULL and CAUSE) has power-up values and no reset, like the register settings. A datapath reset stops ``tick``, the triggers and the register port while it lasts, so the state holds:

* a frozen buffer keeps its samples, its read indices and its status through the reset, and reads back unchanged afterwards;
* a buffer that has triggered but not yet frozen finishes its post-trigger count with the samples delivered after the reset;
* an armed buffer that has not triggered goes on writing once the timeline runs again, and the reset itself is no trigger.

The next state of a frozen buffer does not depend on ``tick`` or the triggers, so the asynchronous assertion of the reset cannot disturb it.

Triggers:

* host: a write of HIST_CTRL with bit 1 set;
* threshold: the magnitude of I or Q of a delivered sample above HIST_THRESH, when enabled;
* antenna loss: ``antenna_ok`` falling, when enabled;
* any other antenna's threshold or loss trigger.

With the threshold trigger and ``POST`` = P, the triggering sample is at index 1023 − P. Writes act one cycle after ``rq_valid``, decoded from registered copies of the request, and reads return data five cycles after ``rq_valid``. Each buffer takes its own registered copy of the request (kept, so that synthesis does not merge the four copies), decodes reads from it into a registered read enable, and forms the read address from local flops. A decode of the request from the datapath crossing into the EBR's read enable in one cycle limited the datapath clock in routed runs, first straight into the read enable and then, shared by synthesis with the register port's own decode, into the read enable flop. The samples are then read through the EBR output register and registered once more, since the datapath's register port lies far from the ADC banks. A sample read of index 0 from a buffer that is not frozen when the request is decoded could meet a write on one address and is dropped, so it returns the previous read word. A buffer freezes or is armed only between requests, so the frozen state is the same one cycle later, at the read. The host reads frozen buffers, so a dropped read never carries a wanted sample. The threshold test ``|x| > T`` is made as ``x > T`` or ``x < −T`` on the signed sample, with ``−T`` stored when the threshold is written, which is the same test and puts one carry chain in the path instead of two. Every buffer holds the same settings, and synthesis merges registers with the same input, so buffers 2 and 3 store theirs inverted: one copy serves buffers 0 and 1 and one serves 2 and 3, instead of one copy for all four at both ends of the device. Only the buffer of the selected antenna answers, and the others return zero, so the top level ORs the four read buses.

.. list-table:: Registers (datapath domain, word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning
     - Power-up
   * - 0x100C
     - HIST_CTRL
     - [0] ARM (write 1, reads 0), [1] TRIGGER (write 1, reads 0), [2] THRESH_EN, [3] LOSS_EN, [5:4] ANTENNA, [25:16] POST
     - arm and trigger all four buffers, select the antenna for reads
     - THRESH_EN 0, LOSS_EN 1, ANTENNA 0, POST 512
   * - 0x100D
     - HIST_THRESH
     - [11:0]
     - threshold on the magnitudes of I and Q, unsigned
     - 2047
   * - 0x100E
     - HIST_STATUS
     - [0] FROZEN, [1] TRIGGERED, [2] FULL, [3] ANTENNA_OK, [6:4] CAUSE, [15:8] SLIPS, [23:16] PATTERN_ERRORS, [31:24] ALIGNMENTS
     - read only, selected antenna
     - 0
   * - 0x1C00 + i
     - history sample i
     - [23:12] I, [11:0] Q
     - i = 0 is the oldest sample and 1023 the newest, valid while FROZEN and FULL
     - none

CAUSE is 0 none, 1 host, 2 threshold on this antenna, 3 loss of this antenna, 4 another antenna. FULL is set once 1,024 samples have been written since the last arming. The three counts wrap modulo 256. PATTERN_ERRORS and ALIGNMENTS are cleared by a capture reset, and SLIPS by a datapath reset. FROZEN, TRIGGERED, FULL and CAUSE are cleared only by ARM.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - cap0 to cap3
     - 184.32 MHz
     - ``adc_dco[a]`` on PCLKT7_0, PCLKT7_1, PCLKT6_0, PCLKT6_1
   * - dp
     - 122.88 MHz
     - PLL_REF CLKOP, 30.72 MHz × 4 (VCO 737.28 MHz ÷ 6), CLKOP feedback
   * - link edge
     - 184.32 MHz
     - PLL_REF CLKOS (VCO ÷ 4), to ECLKSYNCB in bank 3
   * - sdram
     - 100 MHz
     - PLL_OSC CLKOP, 25 MHz × 4 (VCO 600 MHz ÷ 6)
   * - ctrl
     - 50 MHz
     - PLL_OSC CLKOS (VCO ÷ 12)

nextpnr places PLL_REF at EHXPLL_LR, next to its input pin on bank 3, where it reaches the right-side edge clocks, and PLL_OSC at EHXPLL_UR. ``ref_toggle`` is a flop on ``ref_clk`` itself, so the reference monitor never watches the PLL. The flop takes ``ref_clk`` through a DCCA global buffer. With the reference on fabric routing, the toggle reached the first flop of ``link_phase`` 3.9 to 7.6 ns after the reference edge in nextpnr's analysis, most of it the reference's own route to wherever the placer had put the toggle flop (third release run), against the 7.5 ns that ``link_phase`` allows (clock and reset plan, crossings). nextpnr gives the global network no insertion delay, so with the buffer the reported figure leaves out the insertion, as the crossing list says.

Every domain reset comes from ``reset_sync`` (asserted asynchronously, released on the third edge of the domain clock) in ``reset_ctrl``. The link's passes through ``link_reset`` as well, which asserts it on the link clock (clock and reset plan, Link reset):

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset asserted by
   * - ctrl
     - PLL_OSC not locked
   * - cap a
     - ctrl reset, control's ``cap_reset_req[a]`` (ADC clock lost, then held until it returns)
   * - dp
     - ctrl reset, PLL_REF not locked, control's ``dp_reset_req`` (reference lost, host request)
   * - link
     - ctrl reset, PLL_REF not locked, ``link_reset_req``, output_link's ``phase_ok`` low
   * - sdram
     - ctrl reset, ``sdram_reset_req``

A capture reset clears the alignment and the FIFO pointer but not the FIFO contents, and the reader never uses the FIFO until the write side runs again. Inside ``adc_capture`` the domain reset passes through two more flops of its own (``reset_first``, then ``reset``) before it reaches the rest of the unit. ``rst`` sets the first and the first sets the second, both asynchronously, so assertion needs no clock edge, and release comes two bit-clock cycles (10.9 ns) after ``rst`` falls. Because each of these nets has only two ends, the placer can spread the chain over the distance from ``reset_ctrl`` to the capture logic. In the release route of the shipping image the last ``reset_sync`` flop was placed next to the control logic and its net to the capture flops took 5.6 ns of routing. The activity divider and the reference toggle have power-up values and no reset, because the monitors must see those clocks while their domains are held.

Simulation models
-----------------

Behavioural models of the input-side primitives are in ``sim/ecp5/``. Parameters named ``SIM_*`` exist only in the models.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - EHXPLLL
     - Measures the period of every CLKI_DIV-th input edge and runs CLKFB_DIV × (feedback divider) VCO ticks per phase-detector period, the first on the input edge, so the outputs stay phase-locked. ``CPHASE`` = DIV − 1 is zero phase, fine phase is ignored. LOCK rises after ``SIM_LOCK_NS`` (20 µs) of input within 0.5 % of one period, and falls when an edge is late or off frequency. Without input the VCO runs on 1/(2N) slower.
   * - DELAYF
     - Transport delay of ``tap × SIM_STEP_NS`` (25 ps), 128 taps from ``DEL_VALUE``. LOADN low reloads, the falling edge of MOVE steps by one, DIRECTION 0 longer and 1 shorter. CFLAG at either end.
   * - IDDRX1F
     - Q0 the bit taken on the rising edge, Q1 the bit taken on the next falling edge, both registered on the next rising edge. A data edge within ``SIM_SETUP_NS`` before or ``SIM_HOLD_NS`` after a clock edge (120 ps each) returns a random bit.
   * - ODDRX1F
     - D0 in the high half of SCLK, D1 in the low half.
   * - IFS1P3DX
     - Q takes D on the rising edge of SCLK while SP is high, CD clears it at once, and it starts at 0. It has no setup and hold window, and a strobe that changes on the same instant as a datapath edge can be taken by that edge or the next, so testbench strobes keep away from datapath edges.

Edge times in testbenches should come from absolute times, and a strobe or other input synchronous to ``ref_clk`` should change a few ns after the clock edge, as from a real output register, because the PLL model puts its output edges at the same instant as the input edge.

Verification
------------

The capture testbench (ADC serializer model, ``adc_capture``, ``capture_reader``, ``dp_timeline`` and the PLL model, 8-symbol frames) starts each run with a random board skew between the bit clock and the data, checks every delivered sample (Q follows I, I steps by one), checks that the ADC sample at position 1 of every frame keeps its offset, and runs a 504 ns dropout of 31 whole samples and a 103 ns dropout that returns 2 bits into a word. We ran 16 seeds with ``SCAN_SAMPLES`` = 8, 3 seeds with 128, and 12 runs with the ADC clock ±10 and ±50 ppm off the reference. All passed, with no data error, and every frequency-offset run showed only single repeated or dropped samples at frame edges. The same testbench fails when lanes 0 and 1 are swapped in a copy of ``adc_capture``.

The history unit bench (``tb/unit/tb_history.sv``, four buffers with a sample that names its own tick) checks a host trigger with POST = 100, the order and content of all 1,024 readback indices of every antenna, a threshold trigger on each antenna with POST = 0, 100, 512 and 1,023 and the spike at index 1,023 − POST, the cause seen from the other antennas, a frozen capture read back unchanged after three datapath resets of random length and phase with the timeline running after each, a trigger whose post-trigger samples straddle a reset, an armed buffer that a reset and an antenna loss during it leave untriggered, and ARM clearing the status. The same bench fails its frozen-capture checks on a buffer whose capture state is cleared by the reset. It then arms buffers that a host trigger froze, 85 times from the cases of ``tb/unit/unit_cases.py``, at each phase of the request against ``tick`` and with POST from 0 to 63. The threshold is crossed on every antenna or on one, so that the others trigger through ``trigger_in``, and an antenna is lost from the cycle before the request to the third cycle after it. With the arm's enable clear, no trigger may come before the host's own, which must then be taken. With it set, the first sample written since the arm that exceeds HIST_THRESH must be at index 1023 − POST, and a loss before or in the cycle of the arm must not trigger.

At the top level, ``diag_hist_host_768_1l`` and ``diag_hist_level_a0_768_1l`` to ``diag_hist_level_a3_768_1l`` read the buffers over QSPI and compare them with the samples the testbench drove, and ``diag_loss_768_1l`` checks the loss trigger.

Resources and timing
--------------------

Everything in ``adc_capture`` runs on the 184.32 MHz bit clock, so the alignment logic has 5.43 ns per cycle. In the full device its flops spread from the pins at the left edge towards the rest of the design, far from the control logic that drives its reset. The alignment state machine is therefore built so that each of its registers depends on flops through at most a few LUTs, with no state decode:

* the state is one-hot, with one flop for each move phase of a step, and the seek split into the reload, the four phases of a tap step and the arrival at the target;
* each wait has a timer that runs only in its own states and is preset in all others, so that its top bit rises in exactly the last cycle of the wait and is itself the flag (the check and find waits share one timer, and no wait follows another of the same timer);
* the last-tap and seek-target compares are registered in two steps, and the try and lock-word compares in one, because each of those counters holds at least that long before its flag is read;
* the seek target is also kept as ``target - 1`` and ``target == 0``, both registered in move phase 5 of each step, which is otherwise idle, and the run-length compare is the borrow of a subtraction, so it stays on the carry chain;
* the domain reset is retimed by one local flop, which sets five kept copies: one each for the state machine (with its timers, tap and DELAYF controls), the scan record and word phase, the counters, the write control and the write data, so that no copy drives more than about a hundred resets and each can be placed among its own loads;
* the lock gain is registered before it enables the alignment count, so the count changes one cycle later than the lock.

In the twenty-first release run (``runs/46-release-r21``) one copy drove 188 resets and another 140, and on two upgrade seeds the route from the first to its farthest load took 4.86 and 4.95 ns of the 5.43 ns cycle; on a third, the lock flag's delayed copy reached the count enables through a LUT 57 rows away.

The behaviour at the ports is cycle for cycle that of the enumerated state machine of commit d69d88a, which is kept as ``adc_capture_ref`` in ``formal/``. ``make formal`` proves this with SymbiYosys by k-induction (``formal/adc_capture_equiv.sby``, ten solver steps of half a bit clock each, of which six are enough for the induction). Both units start from the same reset and get the same pads, and the registers that have neither reset nor initial value (the FIFO, the repeat history and the lane words) start equal. Every output, the FIFO read data at a free address and the DELAYF controls are compared in every step. The equality of the common registers (the added reset copies with the reference's own, and the registered lock gain, which the reference counts the same way), the mapping of the one-hot flags onto the old state and move phase, and the old timer against the three new ones are proved as invariants. The same target then runs the proof on a copy whose load state is left after its first cycle, and passes only if that proof fails, which it does in the base case at step 7. The kept proof covers the default parameters of the top level. A run before the proof was kept also covered ``SCAN_SAMPLES`` of 8 and 1 (the last with ``LOCK_SAMPLES`` of 1).

A state with no flag or with several flags, as after an upset, cannot be reached from reset, but the machine leaves it on its own. The flags are summarised in groups of four on registers (any flag, two or more flags), with a register beside them that holds whether two or more groups have a flag, taken from the same next values so that no subtract or carry chain stands in front of the verdict; a second register holds the verdict, and a set verdict loads the reset state in the next cycle, so the load state follows two cycles after the illegal state was first seen. Only the registered verdict enters the transitions, as one more input of each flag. ``formal/adc_capture_recover.sby`` proves by k-induction (two seconds), from any start state of every register, that the state is legal from the fourth bit clock cycle on, that a set verdict is followed by the load state alone, and that the two-or-more-groups register agrees with the group register from the second cycle on (a copy that leaves one pair of groups out of it fails at step 4). The same target runs it on a copy without the recovery, which must fail and does in the base case at step 8. The equivalence proof includes the recovery registers and proves that the verdict stays clear in every reachable state.

In a synthesis of the shipping image (``synth_ecp5`` as in the flow) no alignment register of the four capture units is more than three LUT levels (PFUMX and L6MUX21 counted) from a flop, against up to six in d69d88a.

The FIFO write side also takes its enables straight from flops. The word enable (``locked``, the word phase and ``frame_ok``) is registered together with ``locked``, the strobe edge and the lane words, so the whole write side, from the word registers to the FIFO write port, ``wr_gray`` and ``running``, runs exactly one cycle later and is otherwise unchanged. The word enable, the write enable and ``slip`` each have one flop per group of registers they drive (the sample registers, the marks and counts, the write port, the repeat history and the lane word select). These flops carry ``keep`` because synthesis would merge the copies otherwise.

Out of context on seed 1, d69d88a reaches 278.6 MHz, limited by four LUT levels from the tap counter to a timer enable. With the one-hot state machine the unit reaches 328.2 MHz (274 LUT4, 57 CCU2C, 404 flops), and the worst path is the symbol counter of the write side, a carry chain and one LUT. In the full device the four capture clocks met on every seed of the eleventh and twelfth release runs, which have it, and missed on one seed of the fourteenth (capture 2 at 171.50 MHz, a write-side LUT placed 22 rows from its flops).

Out of context, grade 8, ``--placer static --threads 1``. For ``adc_capture`` the DELAYF and IDDRX1F are replaced by fabric stand-ins in the synthesis run, because nextpnr does not pack them without top-level I/O, so the pad-to-IOLOGIC path is not in this figure.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DPR16X4
     - DP16KD
     - Target
     - Fmax
   * - ``adc_capture``
     - 313
     - 53
     - 380
     - 14
     - 0
     - 245 MHz
     - 258.7 MHz
   * - ``capture_reader``
     - 74
     - 15
     - 125
     - 0
     - 0
     - 163 MHz
     - 191.5 MHz
   * - ``history_buffer``
     - 330
     - 39
     - 148
     - 0
     - 2
     - 163 MHz
     - 215.6 MHz

The commands were, with ``$F`` the module's files::

    yosys -p "read_slang rtl/cambric_pkg.sv rtl/sync_bit.sv $F --top X; synth_ecp5 -top X -json build/X.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/X.json --out-of-context \
        --freq 245 --placer static --threads 1

with ``--freq 163`` for the reader and the history buffer. The ``adc_capture`` row comes from ``python3 scripts/run_ooc.py adc_capture`` on seed 1, for the RTL of the working tree on top of 05e12a1 with the registered write side. The same run on 05e12a1 itself gave 275.5 MHz, with 309 LUT4 and 352 flops. The extra flops are the 24 lane-word registers and the kept copies. Seeds 2 and 3 gave 263.2 and 255.0 MHz on 05e12a1, and 293.4 and 252.7 MHz with the registered write side, so the difference at seed 1 is placement spread. At seed 1 the worst path of both runs is in the alignment logic and ends on the enables of the timer and tap registers, which the change does not touch. The out-of-context figure therefore does not measure the write-side fix, which only the full device can show.

In the full shipping image of 9860382 with this unit, seed 4 gave 211.28, 195.81, 186.29 and 168.95 MHz for capture 0 to 3 against 184.32 MHz, so the target was not met. Capture 3 was held by the enable of the word registers on the FIFO write side (``locked``, the word phase and ``frame_ok``), which fanned out over a placement about 30 columns wide. That enable is now registered as described above. The full image has not been placed and routed with it, so there is no full-device figure for the registered write side yet. The run is in the out-of-context run record.

The history buffer's read went from the EBR data output, 4.26 ns after the clock, through the read multiplexer into ``rq_rdata``, which was the worst datapath path of shipping seed 3 and upgrade seed 3 of the twenty-second release run (8.24 ns with the EBR placed 40 tiles from the multiplexer). The sample memory is now a ``block_ram``, read through the EBR output register, and the register words wait a cycle to meet it, so a read takes one cycle more. With ``python3 scripts/run_ooc.py history_buffer`` (163 MHz, static placer, seed 1) the buffer reached 170.4 MHz with the EBR output on its worst path on db3ec8a (224 LUT4, 217 flops), and 234.6 MHz with the output register (182 LUT4, 190 flops, RTL of the commit that adds it), where the worst path ends on the read enable. The table above is the earlier figure.
