Snapshot capture and SDRAM controller
====================================

The snapshot unit records one combined layer or one raw antenna into the 256-Mbit SDRAM as a ring, stops a set number of pages after a trigger and lets the host read the frozen ring over the register bus. It has three parts:

- ``snapshot_writer`` (datapath clock) selects and formats the stream, applies the trigger and decides where the capture ends. It sits by the SDRAM pins, away from the datapath, so every datapath input (timeline, samples, output stream, history trigger) passes two registers, one the placer can put near the datapath and one near the writer, and its two start events are decoded between them; the whole stream runs two cycles later with the same words and marks. The source setting is decoded into registers in one cycle of its own (``W_ARM``) after enable is seen, so no decode sits in front of the stream's selects and the start test. The words of the layer queue sit by the inputs, while the queue's valid and mark flags sit with the state by the FIFO, so each of the two, and the raw packing, decides its loads from its own registers. The writer keeps the state decoded into flags that are updated with the state (waiting for a start or running, for a layer and for a raw source), and every group gets its own copy of these flags, of the input valid and of the raw start, and the queue words also a copy of the first-pair flag. The copies are stored inverted because synthesis merges registers with the same input.
- ``snapshot_fifo`` carries the stream into the SDRAM clock, 1,024 words of 32 bits in two EBR with Gray-coded pointers.
- ``snapshot`` (SDRAM clock) holds the registers, drains the FIFO a page at a time into ``sdram_ctrl`` and fetches words for readback.

``sdram_ctrl`` runs the SDRAM itself: power-up, refresh, full-page write bursts and single-word reads. The top level adds the clock output (ODDRX1F) and the DQ tristate buffers.

Memory organization
-------------------

The SDRAM is 8M words of 32 bits: 4 banks, 4,096 rows and 512 columns. A word address ``A[22:0]`` maps to bank ``A[22:21]``, row ``A[20:9]`` and column ``A[8:0]``, so a page is one row of one bank. The ring covers all 16,384 pages, and ``A[22:9]`` is the page number. The ring only ever holds whole pages, because the writer stops on a page boundary.

Stream formats
--------------

The source is set by ``SNAP_CTRL[5:4]``. A capture starts at the first symbol start after the arm, and the trigger takes effect at the first symbol start after the trigger event. The first word of that symbol is the trigger word.

**Layer stream (source 0 or 1).** Every pass gives one header word and then the output word of every used bin in pass order ``k``, so a symbol is 769 words at 768 bins and 817 at 816. The output words are unchanged from the datapath (``out_word_t``), so the edge bins of the two pilot passes after a change to 816 bins are recorded as the zero words that the link sends. A symbol starts at a pass record with ``first`` set. Source 1 selects layer 2. In the one-layer image it captures layer 1 and the header says layer 1.

A capture that runs across a band change records every pass in its own band. The band bit of each header is the ``band`` of that pass record and the header is followed by exactly N words of that band, so the records of the frame before the change are 769 words with band 0 and those from symbol 0 of the changed frame on are 817 words with band 1 (for 768 to 816 bins). The last two passes of the frame before run after the frame start that changed the band and still give 769 words. A reader walks the ring by the band bit of each header. The trigger, the page count and the stop rule count words and are not affected by the band. The raw stream carries no band and is 864 words per symbol in either band.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Content
   * - [31:24]
     - ``frame`` of the pass
   * - [23:16]
     - ``symbol`` in frame
   * - [15:8]
     - ``0x5A``
   * - [7]
     - ``out_valid`` of the pass
   * - [6]
     - ``pilot``
   * - [5]
     - ``band`` (1 for 816 bins)
   * - [4]
     - layer, 0 for layer 1 and 1 for layer 2
   * - [3:0]
     - zero

**Raw stream (source 2 or 3).** The ADC samples (``adc_sample_t``, I in [23:12], Q in [11:0]) of antenna ``SNAP_CTRL[7:6]`` are taken on every ``tl.tick`` and packed as a bit stream, sample n of the capture in stream bits 24n + 23 to 24n. Word w holds stream bits 32w + 31 to 32w, so four samples fill three words:

.. list-table::
   :header-rows: 1

   * - Word
     - [31:24]
     - [23:16]
     - [15:8]
     - [7:0]
   * - 0
     - s1[7:0]
     - s0[23:16]
     - s0[15:8]
     - s0[7:0]
   * - 1
     - s2[15:8]
     - s2[7:0]
     - s1[23:16]
     - s1[15:8]
   * - 2
     - s3[23:16]
     - s3[15:8]
     - s3[7:0]
     - s2[23:16]

A symbol start is timeline sample 0 (``tl.sample == 0`` with ``tl.running``), and a symbol is 864 words, so every symbol starts on a group boundary. The raw stream carries no header.

Capture sequence
----------------

1. The host writes ``SNAP_CTRL`` with the settings and ARM set. Once the controller has finished its power-up sequence and the writer is idle, the FIFO is emptied, the page count is cleared and the writer is enabled. A capture waits in this state while the SDRAM is still being initialized.
2. The writer starts at the next symbol start and writes every word of the stream into the FIFO. Whenever the FIFO holds 512 words or more, one page is written to page ``count mod 16,384``.
3. A host trigger (``SNAP_CTRL[1]``) or, with ``SNAP_CTRL[8]`` set, a pulse of the history buffers' trigger output (threshold or antenna loss) marks the trigger as pending. It is taken at the next symbol start and the word count at that point is kept as the trigger address. Later trigger events are ignored.
4. The writer stops after the first word that completes a page, once at least max(1, 512 × ``POST``) words counted from the trigger word have been written. The last pages are drained and the capture is done.

With ``n`` words written in all, the ring holds the last min(n, 8,388,608) of them, word ``i`` of the stream at address ``i mod 2^23``. ``SNAP_END`` gives ``n mod 2^23``. When the ring has wrapped, ``SNAP_END`` is also the address of the oldest word.

STOP (``SNAP_CTRL[2]``) ends a capture at once. A page burst in progress finishes, the words still in the FIFO are dropped, and the capture is done with the aborted bit set. A datapath reset during a capture ends it in the same way. ARM while a capture is busy is ignored, as is a trigger when no capture is busy.

Registers
---------

The registers are in the SDRAM domain at 0x3000 to 0x3005. Settings keep their values through an SDRAM-domain reset. 0x3004 and 0x3005 are not in ``cambric_pkg`` and are defined here.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
   * - 0x3000
     - ``SNAP_CTRL``
     - ``[0]`` ARM, ``[1]`` TRIGGER, ``[2]`` STOP (actions, read as 0), ``[5:4]`` source (0 layer 1, 1 layer 2, 2 and 3 raw antenna), ``[7:6]`` antenna, ``[8]`` history-buffer trigger enable, ``[29:16]`` ``POST``, pages after the trigger. Power-up values 0, except ``POST`` = 8,192.
     - read/write
   * - 0x3001
     - ``SNAP_STATUS``
     - ``[0]`` busy, ``[1]`` done, ``[2]`` triggered, ``[3]`` ring wrapped, ``[4]`` aborted, ``[5]`` overflow (FIFO full, words lost), ``[6]`` read error, ``[7]`` SDRAM initialized, ``[8]`` the trigger came from the history buffers
     - read, a write clears ``[6]``
   * - 0x3002
     - ``SNAP_ADDR``
     - ``[22:0]`` word address of the next ``SNAP_DATA`` read
     - read/write
   * - 0x3003
     - ``SNAP_DATA``
     - ``[31:0]`` the word at ``SNAP_ADDR``. ``SNAP_ADDR`` then steps by one, modulo 2^23.
     - read
   * - 0x3004
     - ``SNAP_END``
     - ``[22:0]`` end address, a multiple of 512
     - read
   * - 0x3005
     - ``SNAP_TRIGGER``
     - ``[22:0]`` address of the trigger word, valid when done and triggered
     - read

``[2]``, ``[5]`` and ``[8]`` of ``SNAP_STATUS`` come from the datapath side and are cleared at the next capture start and by a datapath reset. The others are cleared by ARM. Busy and done are both zero before the first arm.

**Readback.** While done, the unit keeps the word at ``SNAP_ADDR`` fetched ahead. A ``SNAP_DATA`` read returns that word and starts the fetch of the next address, and a ``SNAP_ADDR`` write starts a new fetch and drops any fetch in flight. A fetch takes at most 24 SDRAM cycles (16 measured in the testbench), including a refresh in the way. A ``SNAP_DATA`` read while a capture is busy, before any capture, or before the fetch has finished returns zero, leaves ``SNAP_ADDR`` unchanged and sets the read error bit. A register access over QSPI takes over 1 µs, so paced host reads never see the error. Readback never disturbs a capture, because reads are only made while done.

Depth and bandwidth
-------------------

The SDRAM holds 2^28 bits, and the peak rate is 32 bits × 100 MHz = 3.2 Gb/s.

.. list-table::
   :header-rows: 1

   * - Source
     - Words per symbol
     - Stream rate
     - Depth
     - Share of peak
   * - Layer, 768 bins
     - 769
     - 1,312.4 Mb/s
     - 0.205 s
     - 41.0 %
   * - Layer, 816 bins
     - 817
     - 1,394.3 Mb/s
     - 0.193 s
     - 43.6 %
   * - Raw antenna, packed
     - 864
     - 1,474.56 Mb/s
     - 0.182 s
     - 46.1 %

Without the header the layer rates are 1,310.72 and 1,392.64 Mb/s (0.2048 and 0.1928 s). Raw samples stored one per 32-bit word would need 1,966.08 Mb/s and give only 0.137 s, which is why they are packed.

A page costs ACTIVE, tRCD (2 cycles), 512 data cycles, burst terminate and PRECHARGE, and then tRP (2 cycles) before the next command, so 517 cycles for 512 words (99.0 %). An AUTO REFRESH costs tRFC (7 cycles). The controller refreshes before a page whenever the page would end later than 7.8 µs after the last refresh, so with a backlog there is at most one refresh per page, 524 cycles per page, and the sustained write capacity is 97.7 M words/s (3.13 Gb/s). The raw stream needs 46.08 M words/s, 90,000 pages/s, which keeps the SDRAM busy for 90,000 × 517 cycles plus at most 128,205 refreshes of 7 cycles, 47.4 % of all cycles.

The FIFO must cover one page that is ready but not yet started plus the words that arrive while a page is written. A page is requested at 512 words, can wait up to 9 cycles for a refresh and takes 517 cycles, during which at most 0.461 × 526 = 243 raw words arrive (a layer pass gives 2 words per 5 datapath cycles, 0.49 words per SDRAM cycle, for 260 words). The peak fill is about 780 of the 1,020 words before the full flag, so a capture never overflows in normal operation.

SDRAM controller
----------------

The controller is written for a 256-Mbit x32 SDR SDRAM of the -7 grade. The figures are taken from the Micron x32 SDR SDRAM family data sheet (128Mb: x32, Table 12, Electrical Characteristics and Recommended AC Operating Conditions, -7 column) and are assumed to hold for the 256-Mbit part of the same family. They must be checked against the part that is fitted.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Cycles at 100 MHz
   * - tRCD, tRP
     - 20 ns
     - 2
   * - tRAS (min)
     - 42 ns
     - 5
   * - tRC, tRFC
     - 70 ns
     - 7
   * - tWR
     - one clock + 7 ns
     - 2
   * - tMRD
     - 2 clocks
     - 2
   * - tAC (CL 3), tOH
     - 5.5 ns, 2.5 ns
     -
   * - tCMS, tDS / tCMH, tDH
     - 2.0 ns / 1.0 ns
     -

The cycle counts are parameters of ``sdram_ctrl`` given in picoseconds and rounded up. The mode register is ``0x037``: full-page bursts, sequential, CAS latency 3, programmed write bursts.

**Why CAS latency 3.** The -7 grade allows CAS latency 2 only down to tCK = 10 ns with tAC = 8 ns. The SDRAM clock comes from the 25 MHz oscillator through PLL_OSC, so any positive oscillator error takes it past 100 MHz and out of the CL 2 range. CL 2 would also leave a 4.5 ns read window instead of 7 ns. CL 3 only adds two cycles to a readback fetch.

**Power-up.** After the reset, the controller waits 200 µs (CKE low for the first 100 µs, then NOP with CKE high), then issues PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER, and waits tMRD. DQM is held high until the sequence ends.

**Page write.** ACTIVE, WRITE to column 0 tRCD later, 512 words on consecutive cycles, BURST TERMINATE on the cycle after the last word and PRECHARGE one cycle later (tWR = 2). The terminate must come on exactly that cycle because a full-page burst wraps to column 0. The controller pops the FIFO on each of the 512 cycles. The FIFO data arrives 2 cycles later and meets the command, which is delayed by the same 2 cycles.

**Word read.** ACTIVE, READ tRCD later, BURST TERMINATE on the next cycle so that one word leaves the SDRAM, PRECHARGE at tRAS after ACTIVE. The next ACTIVE follows tRP later, which also meets tRC.

**Refresh.** An operation starts only if the refresh after it can still come within 780 cycles (7.8 µs) of the previous refresh, otherwise a refresh is issued first. When idle, the controller refreshes 764 cycles after the previous refresh. The gap between two AUTO REFRESH commands is therefore never more than 7.8 µs, stricter than 8,192 per 64 ms (7.81 µs on average).

Pins and read capture
---------------------

All command, address and DQ pins are driven from flops placed in the I/O cells (``syn_useioff``), and the DQ inputs are registered in the I/O cells too. The DQ output enable and DQM are single flops in the fabric, because a flop that drives several pins cannot be placed in an I/O cell. The enable rises one cycle before WRITE and falls after the burst terminate, so its timing never limits the data window. DQM is only changed at the end of power-up.

The clock leaves through an ODDRX1F with D0 = 0 and D1 = 1, so ``sdram_clk`` rises at the falling edge of the SDRAM clock. The clock and the command pins go through the same kind of I/O register in the same banks, so their clock-to-pin delays cancel apart from the skew between pins. The SDRAM samples a command half a cycle (5 ns) after it leaves the FPGA:

- setup 5 ns − skew ≥ tCMS = 2.0 ns, which allows 3 ns of skew,
- hold 5 ns − skew ≥ tCMH = 1.0 ns.

For reads, let r be the round trip: the clock-to-pin delay of ``sdram_clk`` plus the board flight both ways plus the input buffer delay. A READ that leaves the pin register at edge n is sampled by the SDRAM at n + 5 ns + r_clock, and its word is valid at the DQ input register from n + 25 ns + tAC + r to n + 35 ns + tOH + r. The input register takes it at edge n + 40 ns, four cycles after the command left, so

- setup margin = 40 − (25 + 5.5 + r) = 9.5 ns − r,
- hold margin = (35 + 2.5 + r) − 40 = r − 2.5 ns.

With up to 0.5 ns of setup and hold for the input register (assumed, to be confirmed from the ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics), the board and I/O delays must keep r between 3.0 and 9.0 ns. The expected value is about 6 ns (4.5 ns clock-to-pin and 1.5 ns back, assumed), which leaves 3 ns on both sides. In ``sdram_ctrl`` the word is in the input register ``CAS_LATENCY + 4`` cycles after the state machine issues READ (2 pipeline stages, the pin register, CAS latency and the return half cycle), and ``read_valid`` follows one cycle later.

Ports
-----

.. list-table:: ``snapshot`` (parameters ``LAYERS``, ``PAGE_BITS`` = 14)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``dp_clk``, ``dp_rst``, ``tl``, ``sample[3:0]``
     - in
     - datapath clock, reset, timeline and ADC samples on ``tl.tick``
   * - ``out_valid``, ``out_info``, ``out_word``
     - in
     - pair records from ``datapath``
   * - ``level_trigger``
     - in
     - OR of the history buffers' ``trigger_out``, datapath clock
   * - ``clk``, ``rst``
     - in
     - SDRAM clock and reset
   * - ``rq_valid``, ``rq_write``, ``rq_addr``, ``rq_wdata``, ``rq_rdata``
     - in/out
     - register port from ``reg_xing``, read data one cycle after ``rq_valid`` and held
   * - ``init_done``, ``page_*``, ``pop``, ``pop_data``, ``read_*``
     - in/out
     - to ``sdram_ctrl``

.. list-table:: ``sdram_ctrl`` (timing parameters in ps, ``CAS_LATENCY`` = 3, ``INIT_US`` = 200)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 100 MHz SDRAM clock and reset
   * - ``init_done``
     - out
     - power-up sequence finished
   * - ``page_request``, ``page_address[13:0]``
     - in
     - a page of 512 words is ready, and its page number
   * - ``page_accept``, ``page_busy``
     - out
     - address taken (one cycle), page write in progress
   * - ``pop``, ``pop_data[31:0]``
     - out, in
     - 512 pops in a row per page, data 2 cycles after each pop
   * - ``read_request``, ``read_address[22:0]``
     - in
     - one word is wanted
   * - ``read_accept``, ``read_valid``, ``read_data[31:0]``
     - out
     - address taken (one cycle), word returned (one cycle), 10 cycles after ``read_accept``
   * - ``sdram_cke`` to ``sdram_dqm``, ``dq_out``, ``dq_oe``, ``dq_in``
     - out, in
     - pins, DQ split for the tristate at the top level

Clock crossings
---------------

The writer runs on the datapath clock and the rest of the unit on the SDRAM clock. Every signal between the two leaves a flop in its own domain and reaches the first flop of the other domain with no logic in between, so a synchronizer never samples a decode glitch and a multi-bit value is only taken while it stands still. ``flow/crossings.csv`` lists each group with its bound, and ``scripts/crossings.py`` checks the structure on the synthesized netlist and the bounds on a routed one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Method
     - Bound
   * - FIFO write and read pointers
     - both
     - Gray code, two flops per bit. The pointers are never reset. ARM empties the FIFO by loading the read pointer from the write pointer while the writer is idle, and the writer is enabled 8 cycles later.
     - one source period
   * - ``enable``
     - SDRAM to datapath
     - level, two flops
     - none
   * - host trigger
     - SDRAM to datapath
     - toggle, two flops. The last-seen flop follows the synchronizer through resets.
     - none
   * - source, antenna, trigger enable, ``POST`` (19 bits)
     - SDRAM to datapath
     - held copies, registered by the writer in the cycle after it first sees ``enable``
     - 16.3 ns
   * - active, finished, triggered, cause, overflow, trigger valid
     - datapath to SDRAM
     - levels from flops, two flops each. Finished is raised 8 datapath cycles after the last write.
     - none
   * - trigger address (23 bits)
     - datapath to SDRAM
     - held, registered in the cycle after triggered is first seen
     - 20 ns

**Settings.** ``SNAP_CTRL`` can be written at any time, so the writer never reads the register itself. The SDRAM side keeps copies that follow the settings while ``enable`` is low and stand still while it is high, so they change at latest on the edge that raises ``enable``. The writer sees ``enable`` through two flops and registers the copies in the following cycle, which leaves the copies two datapath periods (16.3 ns) to arrive. The source is decoded, and the stop counts are derived from ``POST``, only after that register. A ``SNAP_CTRL`` write during a capture changes the readback but not the running capture.

**Trigger address.** The writer sets triggered and the trigger address on the same edge and holds the address until the next trigger, which can only come in a later capture. The SDRAM side registers the address in the cycle after it first sees triggered, which leaves two SDRAM periods (20 ns), and ``SNAP_TRIGGER`` reads this copy. A datapath reset clears the address and trigger valid in the writer, and ``SNAP_TRIGGER`` reads zero while trigger valid is low, so it reads as it did when the read data came straight from the writer.

**Status levels.** Active and finished come from flops one datapath cycle behind the writer state rather than from a decode of it. This moves the start of a capture's run state and its end by at most one SDRAM cycle, which the host, polling over QSPI at intervals above 1 µs, does not see.

Memories and resources
----------------------

The FIFO uses 2 DP16KD (1,024 × 32, registered read address and output, 2-cycle read latency). Synthesis with ``read_slang`` and ``synth_ecp5 -nowidelut``, and out-of-context placement and routing with a ``--pre-pack`` script that sets the SDRAM clock to 133 MHz and the datapath clock to 163 MHz. For ``sdram_ctrl`` the ``syn_useioff`` attributes are removed (``setattr -unset syn_useioff w:*``) because I/O registers cannot be placed without pins.

.. code-block:: sh

   yosys -p "read_slang rtl/sdram_ctrl.sv --top sdram_ctrl; setattr -unset syn_useioff w:*; \
             synth_ecp5 -top sdram_ctrl -nowidelut -json sdram_ctrl.json"
   yosys -p "read_slang rtl/cambric_pkg.sv rtl/sync_bit.sv rtl/snapshot_fifo.sv rtl/snapshot_writer.sv \
             rtl/snapshot.sv -G LAYERS=2 --top snapshot; synth_ecp5 -top snapshot -nowidelut -json snapshot.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json snapshot.json --out-of-context \
     --pre-pack clocks.py --placer static --threads 1 --seed 1

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - TRELLIS_FF
     - DP16KD
     - Fmax, seeds 1 and 2
   * - ``sdram_ctrl``
     - 157
     - 259
     - 0
     - 163.3 and 161.1 MHz (target 133 MHz)
   * - ``snapshot``, two layers
     - 865
     - 585
     - 2
     - datapath 192.2 and 205.8 MHz (target 163 MHz), SDRAM 191.4 and 186.4 MHz

In a packing run of the SDRAM part alone with the pins of ``constraints/cambric.lpf``, all 83 I/O flops (CKE, 4 command, 2 bank, 12 address, 32 DQ out and 32 DQ in) were placed in I/O cells.

Verification
------------

The unit testbench drives both parts with a timeline, raw samples and 816-bin passes of two layers, through board delays, into ``sim/sdram_model.sv``. The model keeps the memory and checks, with the figures above, setup and hold of commands and write data at its pins, tRCD, tRP, tRAS (minimum and maximum), tRC, tRRD, tRFC, tWR, tMRD, the refresh gap, the power-up order, commands to open or closed banks, wrapped full-page bursts and DQ contention. It drives read data only between tAC and tOH and unknown values outside that window, so a wrong capture cycle or phase reads unknown data.

- Layer 2 capture with a host trigger and ``POST`` = 3, wrapping a 16-page ring (``PAGE_BITS`` = 4), and raw antenna 2 with a history-buffer trigger and ``POST`` = 2. The FIFO stream is compared with the source word for word, the stop point, end and trigger addresses are checked, and the whole ring is read back through ``SNAP_DATA`` and compared word for word.
- Read error outcomes (read during a capture, read right after an address write), STOP before a trigger, and a datapath reset during a capture.
- Round trips r of 3.5, 6.0 and 8.5 ns.

**Writer equivalence.** The writer is proved equal, cycle for cycle at every port, to the writer of commit 4cb1899, which made one load decision for the whole queue and is kept as ``snapshot_writer_ref`` in ``formal/``. ``make formal`` runs the proof with SymbiYosys by k-induction over 12 cycles (``formal/snapshot_writer_equiv.sby``) at one and at two layers. Both writers get the same unconstrained inputs, including the settings, ``fifo_full`` and the reset, which is only forced in the first cycle, so resets during a capture are covered. The common registers, the inverted copies and the state flags are proved as invariants, the input registers from the third cycle on because they have no reset. The same target then runs the proof on a copy whose queue words also load a pair that is not a symbol's first while the writer waits, and passes only if that proof fails, which it does in the base case at step 5 for both layer counts.

Not covered: an SDRAM-domain reset during a capture or a readback, FIFO overflow, full-size ring wrap (the 2^23-word ring is only exercised at 16 pages), 768 bins, and the whole top level.

After the crossing rework (registered status levels, held settings, registered trigger address) we ran:

- the top-level cases ``short_768_1l`` and ``sdram_reset_768_1l`` on the RTL of commit 7f387df with the rework, which both pass,
- ``scripts/crossings.py`` on the synthesized netlists of both images (``flow/synth.tcl``) of commits 7f387df and dc4244d with the rework, which finds 47 groups of crossings in each, all listed and none with logic in front of its first flop. On the shipping netlist without the rework the same check fails on four groups (``POST`` through the stop-count arithmetic, ``u_active``, ``u_finished`` and the read data register) and on the trigger address row, which matches nothing there.

The unit testbench above was not run again, and the routed delays of the new rows are left to the next release run.
