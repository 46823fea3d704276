Output link
===========

The link sends every used bin of every symbol to the decoder board as one 32-bit output word per layer. It runs on its own timeline in the link domain (92.16 MHz), restarted by every frame strobe, and releases each symbol a programmable number of link cycles after the symbol's end. The words cross from the datapath through the output slots, a dual-clock RAM that holds the last four symbols of each layer.

Ports
-----

``output_link`` has a datapath side, the link clocks, the link register port and the pins. ``LAYERS`` (1 or 2) sets the number of layers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``dp_clk``, ``dp_rst``
     - in
     - dp
     - datapath clock and reset
   * - ``ref_locked``
     - in
     - async
     - PLL_REF lock, the only reset of the phase check
   * - ``ref_toggle``
     - in
     - async
     - a flop on ``ref_clk`` that toggles every reference cycle
   * - ``out_valid``, ``out_info``, ``out_word[1:0][LAYERS-1:0]``
     - in
     - dp
     - the datapath's output stream, one bin pair per strobe, ``out_word[b]`` for bin 2p + b
   * - ``phase_ok``
     - out
     - dp
     - the link clock is on the strobe phase
   * - ``ref_slot``
     - out
     - dp
     - high in the datapath cycle that ends on a reference edge, the enable of the strobe copies
   * - ``edge_clk``
     - in
     - 184.32 MHz
     - PLL_REF output into ECLKSYNCB
   * - ``link_clk``
     - out
     - 92.16 MHz
     - CLKDIVF output, the link domain clock
   * - ``link_rst``
     - in
     - link
     - link domain reset, which the top level must assert while ``phase_ok`` is low, from a flop on the link clock
   * - ``link_mute``
     - in
     - link
     - a copy of ``link_rst`` for synchronous use, which clears the serializer nibbles
   * - ``serializer_rst``
     - in
     - link
     - ODDRX2F ``RST``, asserted only while the pins have been low for a link cycle and released before ``link_rst``
   * - ``strobe_link_n``
     - in
     - dp
     - inverted copy of the frame strobe, changed only at the datapath edge on a reference edge and never reset, sampled here by one link flop
   * - ``rq_valid``, ``rq_write``, ``rq_addr[11:0]``, ``rq_wdata[31:0]``, ``rq_rdata[31:0]``
     - in, out
     - link
     - register port of the link domain (0x2000 to 0x2FFF), read data two cycles after ``rq_valid``
   * - ``tx_data[7:0]``, ``tx_clk``, ``tx_frame``
     - out
     - pins
     - ODDRX2F outputs for ``link_data``, ``link_clk`` and ``link_frame``

Pins and signalling
-------------------

The link uses ten LVDS pairs in bank 3. Every pair is driven by an ODDRX2F clocked by the 184.32 MHz edge clock (ECLKSYNCB) and the 92.16 MHz link clock (CLKDIVF ÷ 2), so each pair carries 4 bits per link cycle at 368.64 Mb/s. The first bit of a link cycle is the ODDRX2F input ``D0``, and the nibbles below are written first bit on the left.

.. list-table::
   :header-rows: 1

   * - Pair
     - Content
   * - ``link_data[3:0]``
     - layer 1 lanes 0 to 3
   * - ``link_data[7:4]``
     - layer 2 lanes 4 to 7 (seeded PRBS by default in the shipping image)
   * - ``link_clk``
     - 1100 in every link cycle, a 92.16 MHz clock whose rising edge starts each nibble
   * - ``link_frame``
     - word framing and symbol header, described below

The forwarded clock is edge-aligned with the data, so the receiver must delay it or sample the data at the nibble's centre. We refer to the nibble that starts at a rising edge of ``link_clk`` as one link cycle at the pins.

Word slots and lane striping
----------------------------

Two link cycles form a word slot of 8 bits per lane. In a word slot that carries bin ``k`` of a symbol, the four lanes of a layer carry that layer's output word ``w`` (``[31:20]`` I, ``[19:8]`` Q, ``[7:0]`` SINR code) most significant bit first:

.. list-table::
   :header-rows: 1

   * - Lane of the layer
     - First link cycle
     - Second link cycle
   * - 0 (lanes 0, 4)
     - ``w[31:28]``
     - ``w[27:24]``
   * - 1 (lanes 1, 5)
     - ``w[23:20]``
     - ``w[19:16]``
   * - 2 (lanes 2, 6)
     - ``w[15:12]``
     - ``w[11:8]``
   * - 3 (lanes 3, 7)
     - ``w[7:4]``
     - ``w[3:0]``

A symbol is sent as N consecutive word slots carrying bins 0 to N−1 in pass order (N = 768 or 816), followed by at least one idle word slot. Data lanes send zeros in idle word slots.

Frame lane coding
-----------------

The frame lane sends one byte per word slot:

- ``0000 0000`` in an idle word slot;
- ``1111 hhhh`` in the word slot of bin ``k``, where ``hhhh`` is nibble ``k`` of the 32-bit symbol header for ``k`` < 8 (``H[31:28]`` first) and ``0000`` for ``k`` ≥ 8.

A receiver finds the start of a symbol as the first ``1111`` nibble after an idle word slot, and then counts N word slots. The header is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``H[31:24]``
     - frame count, modulo 256 (see below)
   * - ``H[23:16]``
     - symbol in frame
   * - ``H[15]``
     - layer 1 valid
   * - ``H[14]``
     - layer 1 pilot
   * - ``H[13]``
     - layer 2 valid (0 in the shipping image)
   * - ``H[12]``
     - layer 2 pilot (0 in the shipping image)
   * - ``H[11]``
     - band, N = 816 when set, 768 when clear
   * - ``H[10:8]``
     - zero
   * - ``H[7:0]``
     - ``H[31:24] ^ H[23:16] ^ H[15:8]``

A layer's words are all zero whenever its valid bit is clear. When the slot check at release passes (see below), the frame count, the pilot bit and the band are the datapath's, taken from its pass record, even if the symbol is sent invalid for another reason. When the check fails, the frame count is the link timeline's own, the pilot bit is clear and the band is that of the datapath's latest pass 3,000 link cycles after the symbol's end, or at its release if that is earlier (768 bins until the first pass after power-up). The two frame counts are equal unless one domain was reset alone. The band of the header is the band of the symbol, which sets its number of word slots and its latency clamp (Band change, below).

Link timeline and release
-------------------------

The link samples ``strobe_link_n`` with one flop on the rising edge of the link clock. That copy changes only at the datapath edge on a reference edge R', one reference period after the strobe was taken, and the link takes it 5.43 ns later (clock-reset plan, Frame strobe sampling). The timeline restarts on every strobe edge it sees, and its frame position 0 reaches the pins 24 link cycles after the link clock edge that first samples the strobe. That is 260.4 ns, the same time as the datapath's ``CAPTURE_DELAY`` of 16 samples (32 datapath cycles) from R', so the link's position 0 is always half a link cycle after the datapath's. Symbol ``s`` of a frame occupies positions 1728·s to 1728·s + 1727, and its end is position 1728·(s + 1).

Without strobes the timeline runs on and starts a frame after as many symbols as lay between the last two strobes, because ``FRAME_LEN`` is a datapath setting. That spacing is counted across the link's own frame starts and rounded to whole symbols, so a strobe a few cycles early or late does not change it. A natural frame start within the 17 link cycles before the frame start of a sampled strobe is skipped. Until two strobes have been seen after a link reset it counts symbols on without a frame start. A strobe that cuts symbol 0 of a frame started that way short moves the frame and keeps its number, as in the datapath. A restart in place of position 0 of symbol 1 follows a whole symbol 0, which is released, and starts the next frame. A new ``FRAME_LEN`` written while the strobes are absent reaches the datapath timeline but not the link's, which follows the strobes again from the second one.

The first link cycle of bin 0 of symbol ``s`` leaves the pins at position 1728·(s + 1) + L, where L is the active latency in link cycles, and bin ``k`` follows 2·k link cycles later. Positions beyond the end of the frame count on into the next frame. The latency is the value of ``LATENCY`` taken at the last frame start, clamped to at least 4 and at most 3,525 for a symbol at 816 bins or 3,621 for a symbol at 768 bins (Latency floor, below). Each symbol uses the latency active at its end, and is clamped by its own band (Band change, below).

A write to ``LATENCY`` takes effect at the next frame start of the link timeline. When the active value changes there, the last symbol of the frame that just ended is sent marked invalid. A release that falls while the previous symbol, including its trailing idle word slot, is still being sent is skipped. That symbol is not sent at all, and ``INVALID_COUNT`` counts it. This can only happen when the clamped latency of a symbol is more than 1,728 − 2N − 2 link cycles below that of the symbol before, with N the band of the symbol before (94 at 816 bins, 190 at 768 bins), or when a frame strobe arrives early. A band change alone never does it.

A layer's symbol is sent valid only when all of these hold at its release:

- a slot's tag reached the link at the time that the symbol's own pass gives, carrying that symbol number and unchanged since, and the first bin pair of the symbol has been written there (the slot check, Output slots below);
- the datapath's pass record for the symbol had ``out_valid`` set;
- the active latency is at least the floor (1,894 link cycles with one layer, 1,919 with two);
- the symbol does not straddle a latency change.

Otherwise the layer is sent with all-zero words and its valid bit clear. A latency below the floor is treated as a failed slot check, with the link's own frame count and the pilot bit clear in the header, whatever the slot holds. ``INVALID_COUNT`` counts symbols that fail the slot check, lie below the floor, straddle a latency change or are skipped, but not those that the datapath marked invalid. A latency below the floor therefore gives invalid symbols and never stale data. A word whose bin pair has not been written when it is read is sent as zero, and in a layer sent valid it sets ``LINK_STATUS[3]``. That only happens when the datapath stops in mid-pass, and it keeps old data out of a symbol that was released valid.

Latency floor
~~~~~~~~~~~~~

The slot check reads the written count of pair 0 through two synchronizer flops and one more register, 7 link cycles before the first nibble leaves the pins, so the count must be captured by the first synchronizer flop 9 link cycles before that nibble. The datapath changes the count 15 datapath cycles after its first output strobe of the pass (the pair's two words, then the 12-cycle hold). F is the number of datapath cycles from a symbol's end on the datapath timeline to that strobe, which ``first_output_cycles`` in ``model/cambric/passes.py`` gives as ``PASS_OFFSET`` − 2 + 3 (store read) + the combiner latency (95 or 128) + 1 (output register): 2,497 with one layer and 2,530 with two.

Both timelines start from the same reference edge R' (Link timeline and release, above). R' is the edge at which the strobe copies change, one reference period after the strobe was taken at the pin, and the capture marks follow the same copies. The stages that carry the strobe across the device therefore delay the datapath, the link and the marks alike, and F, the floor and the maxima below do not depend on them. The datapath's symbol end is 32 + 2,304·(s + 1) datapath cycles after R', and the link's position 1,728·(s + 1) reaches the pins 24 + 1,728·(s + 1) link cycles after R' + T_L/2. With 32 T_D = 24 T_L and 2,304 T_D = 1,728 T_L, the datapath's symbol end comes T_L/2 before the link's symbol end at the pins, and the count changes (F + 15)·T_D − T_L/2 after the latter. The first nibble leaves L link cycles after the link's symbol end, so the count must be captured by the link edge L − 9 cycles after it. With T_D = 3T_L/4 and no routing delay the lowest latency that passes is

  L0 = ⌊(3F + 43)/4⌋ + 10 link cycles.

The count crosses on the slot tag path, whose routed delay may be up to 8.1 ns (clock-reset plan). Its change can therefore be captured by the first link edge after it or by the next one, depending on the build, and a floor at L0 would pass in one build and fail in another. We take one link cycle of margin and make it a rule of the link:

  floor = L0 + 1 = ⌊3(F + 1)/4⌋ + 21 link cycles.

At the floor the count passes when it reaches the synchronizer up to g + T_L after its datapath edge, where g is the time from that edge to the next link edge, so at least 2.71 + 10.85 = 13.56 ns for any F. The longest arrival is 10.9 ns (8.1 ns of path, 2.2 ns of link clock offset, the phase check's bound, 0.6 ns of setup and uncertainty, assumed), so both capture edges pass at the floor. One cycle below the floor the rule marks the symbol invalid, whichever edge took the count. The floor is therefore the same after every reset and relock and in every build, and the count path needs no bound beyond its present one. The floor does not depend on the band, because the check needs only pair 0, and the link reads later pairs every 4 link cycles (5.33 datapath cycles) while the datapath writes them every 5 datapath cycles, so the margin grows along the symbol.

.. list-table::
   :header-rows: 1

   * - Band, layers
     - F
     - Count changes after a reference edge
     - Time to the next link edge
     - L0
     - Floor
     - Latest arrival that passes at the floor
   * - 768, 1
     - 2,497
     - 0 ns
     - 5.43 ns
     - 1,893
     - 1,894
     - 16.28 ns
   * - 816, 1
     - 2,497
     - 0 ns
     - 5.43 ns
     - 1,893
     - 1,894
     - 16.28 ns
   * - 768, 2
     - 2,530
     - 8.14 ns
     - 8.14 ns
     - 1,918
     - 1,919
     - 18.99 ns
   * - 816, 2
     - 2,530
     - 8.14 ns
     - 8.14 ns
     - 1,918
     - 1,919
     - 18.99 ns

``link_tx`` takes the floor as a constant per ``LAYERS`` computed from the same stage latencies, and the model's ``latency_floor(layers)`` gives the same figure for the testbench. A change of any stage latency moves F and therefore the floor.

The maximum is set by the requirement that a symbol's words leave within three symbol periods (5,184 link cycles, 56.25 µs) of its last sample. We measure from the end of the last sample at the ADC pins to the end of the last word at the link pins. The symbol's end on the link timeline reaches the pins later than that sample by 24 link cycles (260.42 ns), the link's half cycle after R' with the phase check's bound on its offset (5.43 + 2.2 ns), and one sample (16.28 ns) less the time β from R' to the end of the marked sample. β is at least 2 ns (interface timing budgets, Frame strobe). The excess is 282.32 ns, 26.02 link cycles, so L + 2N may be at most 5,184 − 26.02, that is 5,157 link cycles:

.. list-table::
   :header-rows: 1

   * - Band
     - Floor, 1 / 2 layers
     - Maximum
     - End of bin N − 1 after the link symbol end
     - Last sample to last word, worst case
   * - 768
     - 1,894 / 1,919
     - 3,621
     - 3,621 + 1,536 = 5,157 link cycles
     - 56,239 ns
   * - 816
     - 1,894 / 1,919
     - 3,525
     - 3,525 + 1,632 = 5,157 link cycles
     - 56,239 ns

Both leave 11 ns within the 56,250 ns of the requirement at either layer count, since the layer count moves only the floor. The earlier maxima of 3,648 and 3,552 put the last word exactly three symbol periods after the link timeline's symbol end, which is 282 ns beyond the requirement when measured from the sample. The ODDRX2F latency enters the 24 link cycles as the modelled one cycle (assumed), and every further link cycle of it must come off both maxima.

Band change
~~~~~~~~~~~

Each symbol is sent in its own band, the band of its pass, which its slot tag carries. A symbol that fails the slot check takes the band of the datapath's latest pass instead. The band sets the symbol's header bit ``H[11]``, its N word slots and its latency clamp, so every symbol at 768 bins is released min(L, 3,621) and every symbol at 816 bins min(L, 3,525) link cycles after its end, with L the active ``LATENCY``, at least 4. The last word of every symbol therefore leaves at most 5,157 link cycles after the link symbol end, within three symbol periods of its last sample, in either band and at the change.

The first symbol of a new band is symbol 0 of the frame at whose start the datapath took the band (datapath section, Band change). It is sent as N word slots with bins 0 to N − 1 of the new band and ``H[11]`` of the new band, the words of its edge bins all zero after a change to 816 bins, followed by idle link cycles until the next release. The last symbol of the old band is the last symbol of the frame before.

The release of symbol s + 1 comes 1,728 + L_(s+1) − L_s link cycles after that of symbol s, where L_s is the clamped latency of symbol s, and symbol s takes 2N_s link cycles of word slots and 2 of its idle word slot. With no change of ``LATENCY`` at the frame start and no early strobe, the idle link cycles between the last word slot of symbol s and the first of symbol s + 1 are:

.. list-table::
   :header-rows: 1

   * - Band of s, s + 1
     - L ≤ 3,525
     - 3,525 < L < 3,621
     - L ≥ 3,621
   * - 768, 768
     - 192
     - 192
     - 192
   * - 768, 816
     - 192
     - 192 − (L − 3,525)
     - 96
   * - 816, 816
     - 96
     - 96
     - 96
   * - 816, 768
     - 96
     - 96 + (L − 3,525)
     - 192

The fewest are 96, well above the 2 of the idle word slot, so at every L from 4 to 4,095 no release falls inside the symbol before and no symbol is skipped. The straddle rule compares the ``LATENCY`` values taken at frame starts and not the clamped ones, so no symbol is marked invalid or counted by a band change. When ``LATENCY`` changes at the same frame start, the straddle rule still compares the register values, and the skip rule is judged on the actual releases, which use the clamped values. An odd number of idle link cycles moves the word slots of the later symbols by one link cycle, as a latency change does, and a receiver still finds each symbol by its first ``1111`` nibble after an idle word slot.

Each release timer compares its count with the maximum of a band register of that timer. The register is loaded in every link cycle with the band of the slot that holds the timer's symbol (Output slots, below) when there is one, and with the band of the datapath's latest pass otherwise. It stops loading at the release or 3,000 link cycles after the symbol's end, whichever comes first, and the sequencer takes the symbol's N from the same register. A symbol's tag reaches the link about 1,900 link cycles after its end (F + 8 datapath cycles and the synchronizer), well before either maximum, and the next symbol's tag goes to another slot, so a symbol that passes the slot check is always clamped by its own band. A symbol that fails the check keeps the band that the latest pass had 3,000 link cycles after its end. The next symbol's pass writes its first pair about 3,600 link cycles after that end, within the window of 3,525 to 3,621, so without the hold a symbol that failed the check could change from 768 to 816 bins after its timer had passed 3,525 and be released at once with 816 word slots, ending beyond 5,157 link cycles. The earlier clamp took the band of the latest pass for every symbol. That band changes when the next symbol's pass writes its first pair, 1,728 link cycles after this symbol's pass did, so it could release the last 768-bin symbol a few link cycles early when L was close to 3,621.

``LINK_STATUS[4]`` shows the band of the last symbol released and ``LINK_STATUS[27:16]`` the active latency clamped to the maximum of that band. Both are loaded when the sequencer starts the first symbol of the new band, a few link cycles before its first word slot reaches the pins. A link reset, and so a reference loss, clears ``LINK_STATUS[4]`` until the first symbol after it is released, and from the first frame start after the reset until then ``LINK_STATUS[27:16]`` is clamped to the 768-bin maximum (it reads zero before that frame start), and the symbols after the restart are clamped by their own bands as above.

Output slots
------------

Each layer has a dual-clock RAM of 4,096 words of 32 bits (8 DP16KD), addressed by ``{slot[1:0], bin[9:0]}``, so the upgrade uses 16. The datapath writes the two words of a pair in consecutive cycles. The link reads one word every two link cycles, with a registered address and a registered output (2 link cycles).

Every slot has a tag and a written count, both held in datapath flops that a datapath reset does not clear, and both brought to the link through two-flop synchronizers:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - epoch
     - 2
     - incremented each time the slot gets a new tag
   * - frame, symbol
     - 8 + 8
     - from ``out_info``
   * - valid, pilot, band
     - 3
     - ``out_info.out_valid``, ``pilot`` and ``band``
   * - written count
     - 9, Gray-coded
     - bin pairs written

The order of updates keeps every value that the link can sample consistent. On the first pair of a pass (``out_info.first``) the slot's count is set to zero while the old tag is still in place. Eight datapath cycles later the new tag and epoch are written, and from twelve cycles after the first pair the count steps by one per cycle until it reaches the number of pairs written, so the link never sees the new tag with the old count, and it sees every later count change as a single Gray step. A slot is new for the link when its epoch differs from the epoch it saw at the slot's last release. The link loads these remembered epochs from the slots in every cycle from its reset until its timeline runs, so that nothing written before its first strobe is taken as new. Loading them only when the reset ends is not enough, because a slot can be written four times before a late strobe and its 2-bit epoch then comes round.

Passes take the four slots in turn, and the turn is kept through a datapath reset. Symbol ends on the link take the four release timers in turn. A slot or a timer is therefore reused only four symbols later, also across a strobe restart, which sets the symbol number back to 0. A slot chosen by the symbol number in frame would be taken again one symbol later by the first symbol after a restart that follows a whole number of symbols n with n mod 4 = 1, while the symbol before it still waited for its release. A slot's tag is bound to a symbol when it reaches the link, by the time of its arrival. A pass writes its tag F + 9 datapath cycles after its symbol's end on the datapath, six datapath cycles before the count step (Latency floor, above), and in simulation the link takes it when the count of the symbol's release timer is 8 link cycles below the floor, one cycle later where routing delays the capture. A new tag is bound to the release timer whose count lies within 64 link cycles of the floor, when the timer's symbol number equals the tag's. Symbol ends are at least 1,728 link cycles apart, so at most one timer lies in that window, and a restart that repeats a symbol number within one latency cannot lead a release to the slot of another symbol. A tag that binds no timer, such as one written before the link's first strobe or while the two timelines' symbol numbers have parted, is never sent. The release takes the bound slot and checks that its epoch has not changed since. The tag bits cross one by one, so a tag is taken only after a link cycle in which none of its bits changed, and a tag is never bound with a mixture of old and new bits. A tag is bound two link cycles after its last bit reaches the second synchronizer flop, at least three link cycles before a release at the floor decides. The symbol numbers of the two timelines are equal unless the strobes are absent or one domain was reset alone, so after a datapath or link reset the slot check finds the symbols again from the next strobe.

Lane sources
------------

Each lane has its own source, selected by ``LANE_SOURCE[2i+1:2i]`` for lane ``i``:

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0
     - data (layer 1 on lanes 0 to 3, layer 2 on lanes 4 to 7, zeros on lanes 4 to 7 of the shipping image)
   * - 1
     - constant, ``LANE_CONSTANT[4i+3:4i]`` in every link cycle, bit ``4i+3`` first
   * - 2
     - seeded PRBS
   * - 3
     - zeros

The frame and clock pairs never change with the lane sources. The power-up value of ``LANE_SOURCE`` is ``0x0000AA00`` in the shipping image (lanes 4 to 7 PRBS) and ``0x00000000`` in the upgrade.

The PRBS is PRBS-31, x^31 + x^28 + 1, run as a Fibonacci register. With the 31-bit state ``r``, each step outputs ``b = r[30] ^ r[27]`` and shifts ``r = {r[29:0], b}``. Lane ``i`` is seeded with ``r = PRBS_SEED[30:0] ^ K_i``, where ``K_i`` is the low 31 bits of ``0x2545F491 · (i + 1)``, and with ``0x7FFFFFFF`` instead if that is zero. The register is reseeded so that the first output bit after seeding is the first bit of frame position 0 at the pins, at every frame start of the link timeline, and it steps four times per link cycle. A new ``PRBS_SEED`` is used from the next reseeding. Before the first frame strobe after a link reset the PRBS lanes run from the same seeding, started at reset release. The first link cycle after a link reset carries zeros on the PRBS lanes, and the seeded sequence starts with the second. ``prbs_lane(seed, lane, nbits)`` in ``model/cambric/link.py`` gives the bits.

Link clock phase
----------------

CLKDIVF can start on either edge of the edge clock, so the link clock has two phases 5.43 ns apart. The strobe input is timed for the phase whose rising edges fall 5.43 ns after the rising edges of the reference (half a link period), which centres the strobe's sampling edge between two ``ref_clk`` edges. The two phases cannot be told apart by sampling the link clock at arbitrary datapath edges, so ``link_phase`` counts datapath cycles modulo 4 from ``ref_toggle`` and samples the link clock only in the cycle whose edge lies 8.14 ns after a reference edge. There the wanted phase reads high, and both link edges are 2.7 ns away.

- ``ref_toggle`` passes a two-flop synchronizer, and its change restarts the cycle count. This assumes that ``ref_toggle`` changes 1.6 to 6.5 ns after the reference edge at the PLL input, including the clock insertion delay and the clock-to-out of the toggle flop (clock-reset plan, crossings).
- 16 high samples in a row (one per reference period) set ``phase_ok``.
- 4 low samples in a row pulse ``ALIGNWD`` for 4 datapath cycles, which slips CLKDIVF by one edge clock cycle, and the check then waits 64 datapath cycles before it samples again.
- Any low sample clears ``phase_ok`` again.
- ``ref_slot`` is a register, high in count 1, the cycle that ends on the datapath edge at a reference edge, two cycles ahead of the sample cycle. The strobe input loads its copies only at that edge. It stays low in the reset and until the count has been set by two changes of the toggle, since the first change after the reset can come from the reset value of the toggle's edge detector.
- ``phase_ok`` leaves through a register of its own, one cycle after the decision, because its readers (control and the reset logic) are placed far from the link pins.

The check is reset only by the loss of PLL_REF lock, so a datapath reset does not disturb the link.

Resets
------

A link reset alone stops the link after the link cycle in progress at the pins. The data, clock and frame pairs then go low and stay low, which the decoder board reads as no link, and the serializers are reset once the pins are low. The reset reaches the link on its own clock through ``link_reset``, so the serializer inputs change only at rising edges of the link clock, and the pins stop and start on whole link cycles (clock and reset plan, Link reset). The link timeline restarts at the next frame strobe that rises after the reset, and from then on symbols are sent as usual. The strobe flop and the flop behind it reset to "strobe already high", so a strobe that is high when the reset ends does not start the timeline. Symbols whose release timer was running at the reset are not sent, and a symbol cut in mid-transmission cannot be decoded. The settings registers keep their values.

A datapath reset alone leaves the link running. Symbols whose passes do not run are sent invalid, because no new slot carries their symbol number, and a symbol whose pass is cut is sent with zeros after the last written pair.

Registers
---------

Link registers are at 0x2000 to 0x2005. Settings keep their values through a link reset, and counters and status bits are cleared by it. Other addresses of the domain read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Power-up
     - Access
   * - 0x2000
     - ``LATENCY``
     - ``[11:0]`` link cycles from a symbol's end to its first word at the pins
     - 2,400
     - read/write
   * - 0x2001
     - ``LANE_SOURCE``
     - ``[15:0]`` two bits per lane
     - see above
     - read/write
   * - 0x2002
     - ``LANE_CONSTANT``
     - ``[31:0]`` four bits per lane
     - 0
     - read/write
   * - 0x2003
     - ``PRBS_SEED``
     - ``[30:0]`` PRBS seed
     - 1
     - read/write
   * - 0x2004
     - ``INVALID_COUNT``
     - ``[31:0]`` symbols failing the slot check, below the floor, straddling a latency change or skipped, saturating
     - 0
     - read, any write clears
   * - 0x2005
     - ``LINK_STATUS``
     - ``[0]`` timeline running, ``[1]`` release skipped, ``[2]`` slot check failed or latency below the floor, ``[3]`` underrun, ``[4]`` band of the last symbol released, ``[27:16]`` active latency clamped to the maximum of that band
     - 0
     - read, writing 1 clears bits 1 to 3

Model
-----

``model/cambric/link.py`` describes the pins bit for bit.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``prbs_lane(seed, lane, nbits)``
     - the first ``nbits`` of a lane's PRBS after seeding, in transmit order
   * - ``make_header(frame, symbol, valid, pilot, bins)``, ``parse_header(header)``
     - the 32-bit symbol header and its fields, with the check byte tested
   * - ``encode_symbol(words, header)``
     - nibbles per link cycle for the eight data lanes and the frame lane, trailing idle word slot included
   * - ``decode_stream(lanes, frame, layers)``
     - every symbol found in a stream of nibbles, with its first link cycle, header, words and a framing flag
   * - ``latency_active(register, bins)``
     - the clamped latency of a symbol of ``bins`` bins
   * - ``latency_floor(layers)``
     - the lowest latency that gives valid symbols, from the stage latencies of ``passes.first_output_cycles``
   * - ``release_schedule(ends, latencies, bins)``
     - release cycles with the skip rule applied, with ``latencies`` clamped per symbol and ``bins`` one value per symbol
   * - ``timeline_starts(strobes, stop, spacing)``
     - frame starts of the link timeline from strobes at whole symbols, with the frames it starts by itself between them (Link timeline and release)
   * - ``timeline_numbers(starts, stop)``
     - frame count and symbol number of every symbol on that timeline

Simulation models
-----------------

``sim/ecp5`` holds behavioural models of the three primitives, for simulation only.

- ``ODDRX2F`` captures ``D0`` to ``D3`` on the rising edge of ``SCLK`` and sends them, ``D0`` first, on the four edge clock edges that start with the next rising edge of ``SCLK``. ``RST`` clears the output at once, which the design only does while the output is already low. We have not confirmed the real primitive's latency, and the 24-cycle strobe offset assumes this one link cycle.
- ``CLKDIVF`` divides by 2. Its ``START`` parameter (or the plusarg ``+clkdivf_start=N``, or a random choice when neither is given) selects whether the output starts on the first or the second edge clock edge, and a rising ``ALIGNWD``, sampled by two edge clock flops, holds the output for one extra edge clock cycle.
- ``ECLKSYNCB`` passes the clock and stops it low while ``STOP`` is high.

Resources and timing
--------------------

Synthesis with ``read_slang`` and ``synth_ecp5 -nowidelut``. ``output_link`` includes the 10 ODDRX2F, the CLKDIVF and the ECLKSYNCB. The yosys cell library must be read first (``read_verilog -lib +/ecp5/cells_bb.v``) so that ``read_slang`` knows the primitives.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - ``output_link``, one layer
     - 1,195
     - 1,391
     - 8
     - 0
   * - ``output_link``, two layers
     - 1,266
     - 1,455
     - 16
     - 0

The ODDRX2F outputs must drive top-level pins, so nextpnr cannot place ``output_link`` out of context. We time the same logic without the primitives (``output_slots``, ``link_tx`` and ``link_phase`` in a wrapper with the link clock as an input), with 163 MHz on the datapath clock and 122.88 MHz on the link clock:

.. code-block:: sh

   yosys -p "read_slang -G LAYERS=1 <sources> build/unit_f/syn/link_ooc.sv --top link_ooc; \
             synth_ecp5 -top link_ooc -nowidelut -json link_ooc_l1.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json link_ooc_l1.json --out-of-context \
     --pre-pack clocks_link.py --placer static --threads 1 --seed 1

``clocks_link.py`` holds ``ctx.addClock("dp_clk", 163)`` and ``ctx.addClock("link_clk", 122.88)``.

.. list-table::
   :header-rows: 1

   * - Run
     - Link clock Fmax
     - Datapath clock Fmax
   * - one layer, seed 1
     - 163.3 MHz
     - 180.0 MHz
   * - one layer, seed 2
     - 164.5 MHz
     - 211.6 MHz
   * - two layers, seed 1
     - 150.8 MHz
     - 204.9 MHz
   * - two layers, seed 2
     - 159.4 MHz
     - 194.3 MHz

The first version missed the link target at 93 MHz. Its path ran from the synchronized band through the latency clamp, the timer compare, the slot selection and the tag compare into the sequencer. We split it into a registered timer expiry, a registered slot selection and the check, and moved the release timers 2 cycles earlier to keep the pin timing.
