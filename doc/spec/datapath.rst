Datapath core
=============

The datapath core runs the timeline of the datapath domain, feeds the two front ends and FFTs, keeps the FFT output in the symbol store, and drives one pass of the per-bin engines over every symbol. Around the pass it holds the pilot channel estimates, the allocation table, the frame events (estimate bank, table bank, freeze) and the registers of the datapath domain. Everything here runs on the 122.88 MHz datapath clock.

We number cycles so that a registered output is "in cycle n" after clock edge n, and an input "in cycle n" is sampled at edge n + 1.

Timeline
--------

``dp_timeline`` drives ``timeline_t tl``, which every datapath unit sees.

- A rising edge of ``strobe_ref`` (high in cycle S, low in cycle S − 1) restarts the timeline. The tick of frame position 0 (``tl.frame_start``) is in cycle S + 32, which is ``CAPTURE_DELAY`` = 16 samples later. A second strobe edge before that replaces the first.
- ``strobe_ref`` is the frame strobe from the pin's I/O register, taken at the datapath edge on a reference edge and passed on four datapath cycles later, so it too changes only at a reference edge (clock-reset plan, Frame strobe sampling). The strobe registers reset to "strobe already high", so after a reset only a rise of ``strobe_ref`` seen after the release restarts the timeline, and a strobe in progress at the release is ignored. Cycle S therefore always begins on a reference edge, and so does the tick of sample 0 of every symbol, since a symbol is 2,304 cycles. That tick is the symbol end from which the link section counts F, and its latency floor relies on this.
- After a frame start, ``tl.tick`` is high on every second cycle. Each tick advances ``tl.sample`` (0 to 1151) and then ``tl.symbol``. ``tl.symbol_end`` marks the tick of sample 1151.
- Without strobes the timeline runs on, and a new frame starts on the tick after sample 1151 of the last symbol. The frame length is taken from ``FRAME_LEN`` at every frame start, with its two low bits ignored and values below 8 read as 8.
- ``tl.frame`` is 0 for the first frame after a reset and counts frame starts modulo 256. A strobe restart that cuts symbol 0 of a frame short, and is not itself the natural frame start, moves that frame and keeps its number, so a strobe that is a few cycles late does not count a frame twice. A restart in place of the tick after sample 1,151 of symbol 0 comes after a whole symbol 0, whose pass runs, and starts the next frame.
- ``tl.running`` is set by the first frame start after a reset. Before it there are no ticks.
- A restart that does not coincide with the natural frame start is counted in ``SLIP_COUNT``.
- The strobe passes three registers in ``dp_timeline`` before its edge is taken, and the start delay is three cycles shorter to match. The restart is decided three cycles ahead from the start-delay count and reaches the counters through two registers with no logic between them, so both long routes (from ``strobe_ref`` in the strobe input and to the counters) are register to register. A strobe edge in any of those three cycles cancels the restart, as it reloads the count. The cycle of ``tl.frame_start`` is unchanged.
- The counters run on registers of their own, and ``tl`` is a second register loaded with the same next value, so the output's fanout over the whole device does not stretch the counters' loop. Synthesis merges registers that share their input, so the counters' copy is stored inverted.

Pass schedule
-------------

When ``tl.symbol_end`` is ticked in cycle E, the pass of that symbol starts with its first pair strobe in cycle E + ``PASS_OFFSET`` = E + 2400. The pass sends one pair strobe every 5 cycles for pairs p = 0 to N/2 − 1, which are grid pairs q = 12 to 395 at 768 bins (band 0) and q = 0 to 407 at 816 bins (band 1) (specification, Used bins). The band of a pass is the band in use at the start of that symbol's frame (Frame events), and the pass keeps it even when it starts after the next frame has taken another band. Symbol ends are at least 2,303 cycles apart and a pass lasts at most 2,040 cycles, so passes never overlap, and at most two passes wait at any time. A datapath reset discards waiting and running passes. Each waiting pass has a down-counter, and its start flag is a register set when the counter reaches 1, so that the counter's compare is not in front of the start decisions; the testbench asserts that the flag equals the compare in every cycle.

The controller registers the symbol end before it selects a slot for the waiting pass, so that the timeline register on the far side of the device drives a single flop, and loads the slot in cycle E + 1 with a count one shorter, so the start cycle stays E + 2400. Ticks are two cycles apart, so the timeline fields still hold their values of cycle E in that cycle, and the due flag is taken as it was in cycle E.

In the cycle before a pass starts, the controller copies the waiting pass that will start (its symbol, frame, band, clean flag and symbol-start count, with the updates of that cycle) and its pilot flag into a register of its own, and the start decisions and the new record are taken from that copy. A slot never loads in the cycle before it starts, so the copy equals the slot in the start cycle, which the top-level testbench asserts at every start. The copy keeps the slot select and the pilot compare out of the start cycle, where they had been four LUT levels behind a slot register placed 48 rows from the record on upgrade seed 2 of the twenty-second release run (8.51 ns).

``pass_ctrl`` also sends a lead strobe 5 cycles before every pair strobe, with the same record. Only the allocation table uses it.

The pass record ``pass_info_t`` is set at the start of each pass and changes only in ``grid_pair``, ``first`` and ``last``:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``symbol``, ``frame``
     - the timeline's values at the symbol end
   * - ``pilot``
     - symbol 0 or 1
   * - ``pilot_index``
     - 1 for symbol 1, else 0
   * - ``store_bank``
     - ``tl.store_bank`` at the symbol end, the symbol-store bank that the FFTs wrote (Symbol store)
   * - ``est_bank``
     - estimate bank used for combining (below)
   * - ``table_bank``
     - allocation-table bank used for slicing (below)
   * - ``cov_write``
     - data pass and not frozen
   * - ``out_valid``
     - not frozen
   * - ``band``
     - band in use at the start of the symbol's frame
   * - ``grid_pair``
     - q of the pair, 9 bits, from 12 (768 bins) or 0 (816 bins) up to 395 or 407
   * - ``edge_zero``
     - the pass sends zero words for the edge bins (Band change, below)

The record carries no pass pair index. The allocation table and the output slots, which are addressed by k, take p = q − 12 at 768 bins and p = q at 816 bins (``pass_pair`` in ``cambric_pkg``). Every store that keeps state between symbols takes ``grid_pair`` as it is, so q is computed in one place. The record stays at 36 bits, the width of one DP16KD column of the combiner's pass record memory, because the 9-bit ``grid_pair`` replaces the 10-bit pair index and ``edge_zero`` takes the bit that frees.

Frame events
------------

The events follow the pass sequence, not the timeline. At the start of each pass, in this order:

1. On a data pass (symbol 2 or later), the estimate bank flips if a pilot-1 pass has run since the last flip, and the table bank flips if a swap request is pending and either names this pass's frame or is due for this pass (Band in use, below). The request is then cleared.
2. The freeze state is updated from the pass's clean flag (below). A pass that is not clean freezes the state and drops any progress towards a thaw. A clean pilot-0 pass records its frame. A clean pilot-1 pass of the same frame as the recorded pilot-0 pass arms the thaw. A clean data pass thaws an armed state. Any other pass leaves the state, and a data pass always disarms it.
3. The record takes the updated banks and state, and ``edge_zero`` (below).
4. The band of the last pass takes the band of this pass. On a pilot-1 pass, the band of the estimate bank that the pass writes (``!est_bank``) takes it as well.

A datapath reset sets the frozen state, estimate bank 0 and no pending flip. The table bank, the swap request with its due flag, and the band in use are host state and are kept through a reset. The band of the last pass and the bands of the two estimate banks describe retained RAM contents and are kept too. They are 768 bins from power-up, so the two pilot passes after power-up at 816 bins set ``edge_zero``, which changes nothing because they are frozen. The state is frozen from power-up, so the first outputs are valid from the first data pass after both pilots of one frame have been captured cleanly.

A symbol is clean when no cycle between the tick of its sample 0 and the cycle before the tick of sample 0 two symbol starts later has ``fault_freeze`` set or an ``antenna_ok`` bit clear. Symbol starts after a strobe restart count like any other. On an undisturbed timeline the window of the symbol that starts in cycle T is T to T + 4,607. The controller registers the symbol start and the fault flags together and applies both one cycle later, because the timeline register and the capture readers lie far apart and the path from the sample compare through the fault flags into the waiting passes' clean flags missed the clock on upgrade seeds 2 and 4 of the release run of 6cfd657 (8.67 and 8.63 ns). The window in the flags' own cycles is unchanged. It covers the symbol's own samples, the mark check at the next symbol boundary and one symbol period for a loss flag to arrive from the control domain, and it closes before the pass starts (E + 2395 at the earliest lead strobe).

A frozen pass still runs. The symbol store, estimator and factor store are written as usual. Only the covariance update stops, and the outputs carry all-zero words with ``out_valid`` clear. The ``frozen`` output is the freeze state as of the last pass start.

Band in use
~~~~~~~~~~~

The band in use is a register of the pass controller, 768 bins from power-up. At a frame start (``tl.frame_start``) it takes ``BAND``:

- at every frame start while no table swap request is pending;
- while a request is pending, only at the start of the frame that the request names.

The values in the cycle of ``tl.frame_start`` decide, so a ``BAND`` or ``TABLE_SWAP`` write that reaches ``dp_regs`` in that cycle counts from the next frame start. A frame start that a strobe restart moves within symbol 0 (Timeline) applies the rule again with the same frame number. The first frame start after a datapath reset applies the same rule, with the request's frame now counted from 0 again.

At the start of the frame that a pending request names, the request also becomes due, and it stays due until it is taken. A ``TABLE_SWAP`` write is ignored while the request is due, because a band taken at that frame start must never run with the old bin map, and ``TABLE_SWAP[9]`` shows the due state. Each waiting pass records whether the request was due at its symbol end. A data pass flips the table bank for a due request, whatever its frame number, when the request is still due at its start and was already due at its symbol end. The passes of the last two symbols of the frame before, which start after the frame start but whose symbols ended before it, therefore never take it. In normal operation the data pass that takes a due request is symbol 2 of the named frame, which the frame number alone would also select. The due flag matters only when a datapath reset, or a strobe restart before symbol 2, comes between that frame start and its first data pass. The band in use has then already changed, and without the flag the frame number alone would keep the old table bank until the number came round again, 256 frames on.

A pass at 816 bins sets ``edge_zero`` when the last pass ran at 768 bins, or when the estimate bank that it combines with (``est_bank`` after step 1) was last written by a pilot-1 pass at 768 bins. Its combiner then reads, for the edge bins, a factor or an estimate that no pass at 816 bins has written since the band changed. In a change from 768 to 816 bins these are the two pilot passes of the changed frame (Band change, below). Frozen passes may set it too, and send zero words anyway. The band of the last pass and the bands of the estimate banks power up as 768 bins, which can set it only on passes that are frozen.

The pass controller keeps the due flag of each waiting pass, combined with the request's own, and its ``edge_zero`` in registers, so that neither adds logic in front of the start decision. ``edge_zero`` is registered a cycle ahead from state that changes only at a pass start. The testbench asserts both against the rule.

Recovery after a clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We split the recovery after a lost ADC clock or reference into two parts, because only the first can be bounded without regard to the frame length.

- Alignment recovery brings back, without the host, everything that does not wait for a frame strobe. After an ADC clock returns, it ends when that ADC's capture has found its eye and word phase, which steps the alignment count of ``HIST_STATUS`` (287 µs in simulation, capture section). After the reference returns, it ends when PLL_REF is locked, the link clock phase is found and the datapath and link domains are out of reset with their crossings ready (``STATUS`` bit 4 clear, bits 5, 6, 8 and 9 set). That takes the PLL lock time and a few microseconds. Alignment recovery must end within 1 ms of the clock's return at every ``FRAME_LEN`` from 8 to 252.
- Valid outputs resume at the first frame whose two pilots were captured after the realignment. After an ADC clock loss the capture writes again from the first frame strobe after its alignment, and the reader rejoins at that frame start with position 0 delivered as zero, so the pilot 0 of that frame is not clean and outputs are valid from the next frame. After a reference loss both timelines restart at the first strobe after the domains leave reset. The readers see the timeline running only from that frame start, so they rejoin at the next one, and outputs are valid from the frame after that.

Until then the freeze rules above keep the covariances unchanged and every output invalid (or not sent at all while the link is in reset). The return of valid outputs grows with the frame length and has no bound of its own. With F the frame period, the latest times after the clock's return are:

.. list-table::
   :header-rows: 1

   * - ``FRAME_LEN``
     - F
     - Alignment, ADC clock
     - Valid outputs, ADC clock (287 µs + 2F)
     - Valid outputs, reference (lock + 7 µs + 3F)
   * - 8
     - 150 µs
     - 287 µs
     - 587 µs
     - lock + 457 µs
   * - 32
     - 600 µs
     - 287 µs
     - 1,487 µs
     - lock + 1,807 µs
   * - 252
     - 4,725 µs
     - 287 µs
     - 9,737 µs
     - lock + 14,182 µs

Band change
-----------

The operator widens or narrows the band on a working base station, and the terminals already served must keep their interference suppression. The band, the table bank and the estimate bank therefore change together, at one frame start, and every bin that both bands use keeps its covariance and factor, because the stores are addressed by the grid pair (specification, Used bins).

The host prepares the change as follows:

1. It writes the bin map and terminal table of the new band into the bank not in use.
2. It then reads the frame count c and writes ``TABLE_SWAP`` naming frame n = c + 2, and straight after it ``BAND``. Both writes must reach the datapath before frame n starts. ``DP_STATUS[7]`` is then set.

The datapath then does the following, shown for 768 to 816 bins with frame length L. Estimate bank A holds the estimates of frame n − 1 and B is the other bank.

.. list-table::
   :header-rows: 1

   * - Pass
     - Band
     - Estimates combined
     - Table bank
     - Factor read, written by the pass of
     - Edge bins
   * - frame n − 1, every symbol
     - 768
     - A, the pilots B (frame n − 2)
     - old
     - the symbol before, at 768 bins
     - not in the band
   * - frame n, symbol 0 (pilot 0)
     - 816
     - A, taken at 768 bins
     - old
     - frame n − 1, symbol L − 1, at 768 bins
     - zero words
   * - frame n, symbol 1 (pilot 1)
     - 816
     - A, taken at 768 bins
     - old
     - frame n, symbol 0
     - zero words
   * - frame n, symbol 2
     - 816
     - B, flipped here, taken at 816 bins
     - new, flipped here
     - frame n, symbol 1
     - as computed
   * - frame n, symbols 3 to L − 1, and later frames
     - 816
     - B, then as usual
     - new
     - the symbol before
     - as computed

- At the start of frame n the band in use takes ``BAND``, the request becomes due, ``DP_STATUS[6]`` shows 816 bins and ``DP_STATUS[7]`` clears.
- The passes of symbols L − 2 and L − 1 of frame n − 1 start after that frame start (their frame events are taken 88 and 2,392 cycles after the tick of the frame start on an undisturbed timeline) and still run at 768 bins, because each pass keeps the band of its own frame. They write their covariances and factors at grid pairs 12 to 395, where the passes of frame n read them.
- The pilot passes of frame n run at 816 bins and write y0 and the estimates into bank B for all 408 grid pairs, so every estimate that frame n's data passes use was taken at 816 bins. They combine with bank A and slice with the old table bank, as every pilot pass combines with the estimates of the frame before.
- The pass of symbol 2 flips the estimate bank by the usual rule and the table bank by the request, which is then cleared (``TABLE_ACTIVE[1]`` and ``DP_STATUS[5]`` clear).
- Both pilot passes have ``edge_zero`` set. Pilot 0 reads factors and estimates that a 768-bin pass left, and pilot 1 still reads the estimates of bank A. Their words for grid pairs 0 to 11 and 396 to 407 (pass index k = 0 to 23 and 792 to 815, FFT bins 616 to 639 and 385 to 408) are sent as all-zero words, symbol 0 and SINR code 0, which the decoder takes as an unusable bin. The words of every other bin are as computed. From symbol 2 on every bin is as computed.
- The edge bins start from what their stores hold, since no store is cleared. That is zero after power-up, or what the last period at 816 bins left. The pass of symbol 0 factors those covariance words, symbol 2 and every later data pass update them, and the stale part fades as the covariance section gives (Stale words). An edge bin's words in the first data symbols are computed from that factor, so they converge as every bin does after power-up. The valid bit of a symbol is set by the freeze rules alone, and a band change neither sets nor clears it.
- The link sends frame n symbol 0 as the first symbol of 816 bins, with its own latency clamp (link section, Band change). The snapshot records follow the band of each pass (snapshot section, Stream formats).

A change from 816 to 768 bins runs the same way. No pass sets ``edge_zero``, because every bin of the 768-bin band was written at 816 bins. The edge grid pairs are no longer read or written and keep their contents for a later change back.

Special cases
~~~~~~~~~~~~~

- ``BAND`` written with no swap request pending is taken at the next frame start. The estimate bank follows as above, but the table bank stays, so the bin map of the old band is read by pass index k of the new one and every allocation moves by 24 bins. A band change should always come with a table swap, unless no bin is allocated.
- ``TABLE_SWAP`` written after ``BAND``: if a frame start falls between the two writes, the band changes there without the table.
- ``BAND`` written after frame n has started, or in the cycle of its frame start, while the request for frame n is pending: the write waits, the table bank flips at symbol 2 of frame n at 768 bins, and with no request pending any more the band changes at the start of frame n + 1. The data passes of frame n then slice with the new bin map at the old band. ``DP_STATUS[7]`` stays set through frame n and shows it.
- A datapath reset before the start of frame n keeps the band in use and the pending request. Frames count from 0 again after the reset, so band and table change together at the frame of the new count that the request names. The host can write ``TABLE_SWAP`` again to name an earlier one.
- A datapath reset after the start of frame n and before the pass of its symbol 2 starts keeps the band of 816 bins and the due request. The table bank flips at the first data pass after the reset, and the estimates of that pass are those of the first frame after the reset, taken at 816 bins. Outputs are frozen until the pilots of one frame have been captured cleanly, so no valid word is combined with a mixture of bands.
- A datapath reset after the pass of symbol 2 has started finds the change complete.
- A reference loss holds the datapath and link in reset and has the same outcome in the datapath. The link restarts at the next frame strobe (link section, Band change).
- A strobe restart within symbol 0 of frame n moves the frame, which takes the band again. A restart later in frame n, before its symbol 2 has ended, starts a frame n + 1 at 816 bins, in which the due request flips the table at symbol 2. If frame n had no pilot-1 pass, bank A still holds 768-bin estimates, so both pilot passes of frame n + 1 set ``edge_zero`` again.
- The model follows this sequence frame by frame (receiver model, Band change).

Symbol store
------------

``symbol_store`` holds two banks of 1,024 bins for the four antennas. FFT ``u`` writes antennas 2u and 2u + 1 through its own port, one word per cycle, with a register stage before the RAM. The bank is ``tl.store_bank``, which the front end takes with every sample and the FFT carries as its symbol tag. The timeline flips it whenever it leaves sample 1,151, by a tick or by a restart, and never when a restart cuts a symbol short. Whole symbols therefore alternate banks across a strobe restart. A symbol that a restart cuts short shares its bank with the next one. The FFT sends no word of a cut window and sends the window before it whole and on time (FFT section, Cut windows), so the last whole symbol's pass reads all of its own words and no write of a later symbol reaches its bank. The pass reads both bins of a pair at once.

Each antenna has two RAM columns of 1,024 words of 32 bits. Column c holds the bins whose pass index k has k mod 2 = c, and both bins of a pair sit at the same row, so neither band needs a reorder after the read:

- a bin f ≥ 512 goes to column ``f[0]`` at row f >> 1;
- a bin f < 512 goes to column ``!f[0]`` at row (f + 1) >> 1;
- grid pair q reads row 308 + q for q < 204, and q − 203 otherwise, in bank ``store_bank``. That is row 512 − N/4 + p for p < N/4 and p − N/4 + 1 otherwise in either band, so the read needs no band.

Every FFT bin is written. Bins outside the band land on rows the pass never reads. ``rd_y`` is valid 3 cycles after the pair strobe and is the output register of the EBR.

Pilot estimator
---------------

The pilot estimator takes the symbol-store output of the pass. On a pilot-0 pass it writes y0 to the estimate bank that the pass is not combining with (``!est_bank``). On a pilot-1 pass it reads y0 back from that bank and writes the estimates there, which replace y0.

The pilot of pass index k is ``j^c[k]``. The sequence is generated from the bits b[0] = ... = b[14] = 1 and b[i] = b[i − 14] xor b[i − 15] for i ≥ 15 (the recurrence of x^15 + x + 1), with c[k] = 2·b[2k] + b[2k + 1]. It restarts at k = 0 for every pilot symbol, so both pilots carry the same sequence. The first values are 3, 3, 3, 3, 3, 3, 3, 2, 0, 0.

For each bin, antenna and real or imaginary part, with y0 and y1 the two pilot values:

- s1 = y0 + y1 and s2 = y0 − y1, exact (17 bits);
- r = s · j^−c, exact (c = 1 maps (re, im) to (im, −re), c = 2 to (−re, −im), c = 3 to (−im, re));
- h = (r + 1) >> 1 (round half up), saturated to [−32768, 32767].

Layer 1 takes s1 and layer 2 takes s2. The only value out of range is h = 32768, from r = 65535 or 65536, and it saturates to 32767. The RTL forms (t >> 1) plus a carry, with t the source term inverted where the rotation negates it, which is the same value. ``pilot.estimate`` in the model is the reference.

The estimate store has, per layer, one RAM of 1,024 words of 256 bits (both bins of a pair, four antennas) addressed by {bank, q}, so the estimates of a bin keep their address across a band change. The pilot sequence stays on the pass index k of the band in use, as the terminals send it. Its read port serves the combiner in the cycle after the strobe and the y0 read in the cycle after that, and the EBR output register holds both words for the pass. Its write port is fed through registers that are never reset, gated by the synchronous ``freeze`` input. The combiner's ``rd_h`` is valid in the third cycle after the pair strobe, for that cycle only. A pilot pair's write is presented to the RAM in the seventh cycle after its strobe. The combiner reads bank ``est_bank`` while the estimator writes the other, so reads and writes never meet.

Allocation table
----------------

``alloc_table`` holds two banks of the bin map (pass index k to a terminal per layer, 8 bits each) and the terminal table (terminal to modulation, 2 bits). Host accesses reach the bank the pass is not using, ``!table_bank``, for both writes and reads. The host should wait for ``TABLE_ACTIVE[1]`` to clear before writing after a swap request. Both tables power up to zero, so every bin starts unallocated.

The pass read starts at the lead strobe. In cycles 0 and 1 after it the bin map is read for bins 2p and 2p + 1 (p from ``grid_pair`` by ``pass_pair``). The read of bin 2p takes p from registers, 0 at the first pair of a pass and the previous p plus 1 after it, so that the subtraction is not in front of the RAM address. In cycles 2 to 5 the terminal of bin 2p layer 1, bin 2p layer 2, bin 2p + 1 layer 1 and bin 2p + 1 layer 2 is selected into a register that addresses the terminal table, which is read in the cycle after (only the layer-1 reads are used with one layer). The address register gives the select and the route to the table's block RAM a cycle of their own, and the table reads straight into its output register, so the codes are taken in the same cycles as with a select in front of the RAM and two output registers. The modulation code is 0 for terminal 0 and the table's modulation plus 1 otherwise (1 QPSK to 4 256-QAM). ``rd_mod`` is valid 8 cycles after the lead strobe, 3 cycles after the pair strobe.

Registers
---------

Addresses are the low 12 bits of the datapath domain's register space. Settings have power-up values and are not changed by a datapath reset. Counters and status are cleared by it. Reads return their data 4 cycles after the request, and unused addresses read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``FRAME_LEN``
     - RW, 32
     - [7:0] symbols per frame, taken at the next frame start
   * - 0x001
     - ``BAND``
     - RW, 0
     - [0] 816 bins when set, taken at a frame start by the rule of Band in use
   * - 0x002
     - ``TIMING_ADV``
     - RW, 0
     - [6:0] front end 0, [14:8] front end 1, samples
   * - 0x003, 0x004
     - ``NCO_FREQ0``, ``NCO_FREQ1``
     - RW, 0
     - phase step per sample, 2^32 per turn
   * - 0x005
     - ``FFT_SCALE``
     - RW, 0x07F
     - [9:0] stage scaling of both FFTs
   * - 0x006
     - ``COV_MU``
     - RW, 4
     - [3:0] averaging weight 2^−mu
   * - 0x007
     - ``LOADING``
     - RW, 0x000400
     - [23:0] diagonal loading, covariance units
   * - 0x008
     - ``PIVOT_FLOOR``
     - RW, 0x00100
     - [17:0] pivot floor
   * - 0x009
     - ``PIVOT_COUNT``
     - R, write clears
     - bins whose factorization used the floor, saturating at 2^32 − 1
   * - 0x00A
     - ``TABLE_SWAP``
     - RW
     - write: [7:0] frame number, sets the request, ignored while a request is due. Read: [7:0] frame, [8] request pending, [9] request due
   * - 0x00B
     - ``TABLE_ACTIVE``
     - R
     - [0] table bank in use, [1] request pending
   * - 0x00C to 0x00E
     - history control
     - forwarded
     - to the history buffers
   * - 0x00F
     - ``DP_STATUS``
     - R
     - [0] running, [1] frozen, [2] ``fault_freeze``, [3] estimate bank, [4] table bank, [5] swap pending, [6] band in use, [7] ``BAND`` differs from the band in use (both kept through a reset), [11:8] ``antenna_ok``, [23:16] frame count
   * - 0x010
     - ``SLIP_COUNT``
     - R, write clears
     - [15:0] strobe restarts away from the natural frame start, saturating
   * - 0x400 to 0x7FF
     - bin map
     - RW
     - address 0x400 + k: [7:0] terminal of layer 1, [15:8] of layer 2 (reads zero with one layer)
   * - 0x800 to 0x8FF
     - terminal table
     - RW
     - address 0x800 + t: [1:0] modulation, 0 QPSK to 3 256-QAM
   * - 0xC00 to 0xFFF
     - history samples
     - forwarded
     - to the history buffers

History requests are forwarded combinationally on ``hist_rq_*``, and ``hist_rq_rdata`` is taken 5 cycles later. The status inputs (``DP_STATUS``, ``TABLE_SWAP``, ``TABLE_ACTIVE``) are registered in ``dp_regs`` before the read select, so a read shows them one cycle late and the select has only local inputs. The select decodes its own registered copy of the address, apart from the decode of the setting writes, so its logic stays by ``dp_regs``. The history buffers answer from a register 5 cycles after the request, because each registers its own copy of the request and its read enable before its EBR and reads its samples through the EBR output register (specification, Block RAM reads; capture section). The local registers and the allocation table answer from a register 2 cycles after the request and are registered three times more to meet them. The selection is registered again, so read data leaves ``dp_regs`` 6 cycles after ``rq_valid`` and its crossing samples it with ``READ_DELAY`` = 6. ``FFT_SCALE``, ``LOADING`` and ``PIVOT_FLOOR`` defaults are placeholders until the FFT and factor sections fix them.

Datapath top
------------

``datapath`` wires the units in the order of the specification's pass chain. The symbol store, factor store, estimate store and allocation table all return 3 cycles after the pair strobe, so the pass record is delayed by 3 cycles to meet them at the combiner. The combiner's residual goes to ``cov_accum``, its output to ``factor_engine``, and the factor engine writes the factor store at the ``grid_pair`` of its own output record. The words of a pass with ``out_valid`` clear are replaced by zero, one register after the combiner, and so are the words of both bins of a pair with q < 12 or q ≥ 396 in a pass with ``edge_zero`` set. ``out_valid``, ``out_info`` and ``out_word`` therefore lag the combiner by one cycle. The edge test of a pair is registered from the record of the pair before, and the first pair of a pass with ``edge_zero`` set is always an edge pair (q = 0), so the test is not in front of the word register, which loads only with the combiner's ``out_valid``. The residual is not changed by either rule. ``PIVOT_COUNT`` adds the two ``out_below_floor`` bits of every factor-engine output.

Retained RAMs are protected from the reset by two registers that sample ``rst`` and are never reset themselves. The estimate store, allocation table and factor store take the sampled reset as ``freeze``. ``cov_accum`` takes the sampled reset or the frozen state, so its writes also stop while frozen, besides its own ``cov_write`` gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``strobe_ref``
     - in
     - frame strobe from the pin's I/O register, changed only at the datapath edge on a reference edge, one reference period after it was taken
   * - ``tl``
     - out
     - timeline
   * - ``sample[3:0]``, ``antenna_ok[3:0]``
     - in
     - capture readers, aligned with ``tl.tick``
   * - ``fault_freeze``
     - in
     - reference or ADC lost, synchronized
   * - ``rq_*``
     - in, out
     - register port, read data 4 cycles after ``rq_valid``
   * - ``hist_rq_*``
     - out, in
     - forwarded register port, read data 5 cycles after ``hist_rq_valid``
   * - ``out_valid``, ``out_info``, ``out_word``
     - out
     - output stream, one strobe per pair
   * - ``frozen``
     - out
     - freeze state of the last pass start

Model
-----

``model/cambric/pilot.py`` gives ``pilot_sequence(n)``, ``estimate(y0, y1, seq, layers)`` on int64 arrays of shape ``[n, 4, 2]`` (returning ``[layers, n, 4, 2]``) and ``estimate_float`` on complex arrays. ``model/cambric/passes.py`` gives ``PassController``, whose ``step(frame, symbol, band, ok)`` returns the pass record of the next pass and applies the frame events above, with ``request_swap(frame)`` and ``reset()``. Its ``frame_start(frame, band_register)`` applies the rule of Band in use and the due flag and returns the band of the frame, which the caller passes to ``step`` for every pass of that frame. The band in use, the due flag, the band of the last pass and the bands of the estimate banks are kept by ``reset()``. The record gives the first grid pair of the pass (12 or 0) and ``edge_zero``. It also gives ``symbol_ok`` (clean flags of an undisturbed timeline from bad-cycle spans), ``pass_start_cycle``, ``used_bin`` and ``grid_bin(k, band)``, which is k + 24 at 768 bins and k at 816. We compared the RTL with both modules bit for bit in unit testbenches, which are not part of the repository. The first runs the timeline and pass controller over 13 frame starts, with a changed frame length and band, a strobe restart in mid-frame, a strobe one cycle late, faults on the edges of the clean windows, two table swaps and a reset in mid-pass. The second runs the symbol store, estimator and allocation table over eight passes at both bands, with one and two layers and saturating inputs. Neither covers the datapath top, which waits for the front end, FFT and combiner.

Resources and timing
--------------------

Out of context, each module synthesized alone with ``yosys -p "read_slang [-G LAYERS=L] --top X rtl/cambric_pkg.sv rtl/X.sv; synth_ecp5 -top X -json X.json"`` and placed with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json X.json --out-of-context --freq 163 --placer static --threads 1``:

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
     - Fmax (MHz)
   * - ``dp_timeline``
     - 74
     - 22
     - 47
     - 0
     - 0
     - 215.4
   * - ``pass_ctrl``
     - 232
     - 20
     - 173
     - 0
     - 0
     - 166.6
   * - ``symbol_store``
     - 44
     - 22
     - 356
     - 16
     - 0
     - 194.1 (heap placer)
   * - ``pilot_estimator``, one layer
     - 751
     - 272
     - 1,909
     - 15
     - 0
     - 184.9
   * - ``pilot_estimator``, two layers
     - 1,232
     - 544
     - 2,965
     - 30
     - 0
     - 188.4
   * - ``alloc_table``, one layer
     - 135
     - 0
     - 130
     - 4
     - 0
     - 183.4
   * - ``alloc_table``, two layers
     - 186
     - 0
     - 195
     - 6
     - 0
     - 189.9
   * - ``dp_regs``
     - 588
     - 45
     - 291
     - 0
     - 0
     - 251.9

With ``--placer static`` the symbol store did not finish placement on seeds 1 and 2 (the analytic placer kept iterating for more than ten minutes on a design that is almost all EBR and registers), so its figure is from the same command with ``--placer heap``. The datapath top was synthesized only with stand-ins for the front end, FFT and combiner, so no figure is given for it here.

``scripts/run_ooc.py pass_ctrl`` (seed 1) gave 229.2 MHz with 177 LUT4 and 175 flops on db3ec8a, and 220.7 MHz with 191 LUT4 and 196 flops with the copy of the starting slot (RTL of the commit that adds it, on top of db3ec8a). The worst path now ends on the copy, through the slot's count compare and the slot select, which is the cycle before the start. Out of context the unit is small and placed compactly, so the figure does not show the distance that the change is for, which only the full device can show.

``scripts/run_ooc.py dp_regs`` (seed 1) gave 192.9 MHz with 645 LUT4 and 297 flops on db3ec8a, and 187.3 MHz with 431 LUT4 and 363 flops with the fourth read cycle (RTL of the commit that adds it). Both worst paths run from the registered read address through the local read select into ``local_q``, which the change does not touch.

The symbol and estimate stores are read through the EBR output register (specification, Block RAM reads), and no collision logic is built for them because the pass never reads an address that is being written. The allocation table's bin map reads through the EBR output register on both ports (``block_ram_dual``), with the same latencies as the two read registers it replaces, and its pass port reads only in the two cycles of a pair's bins. The terminal table is still inferred, so its reads go straight from the EBR into a register. ``scripts/run_ooc.py`` (seed 1) gave 179.9 and 177.8 MHz with 4 and 6 DP16KD at one and two layers on db3ec8a, and 173.5 and 171.3 MHz with 3 and 4 DP16KD with the bin map in ``block_ram_dual`` (RTL of the commit that adds it). The worst path of all four runs is a terminal table read into its register, which the change does not touch, and the inferred bin map had taken one EBR more per 9 bits for its second read port.

The estimate store takes 15 EBR per layer against the architecture's 8, because it keeps two banks of full-precision estimates. With the symbol store (16) and the allocation table (3 or 4), the unit needs 34 EBR in the shipping image and 50 in the upgrade, against 24 and 32 in the budget. No multipliers are used, against a budget of 4.
