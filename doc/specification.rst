Receive combiner specification
==============================

The combiner takes four antennas of complex baseband on the left side of the LFE5U-85F, turns each OFDM symbol into 768 used bins (816 after the band change), combines the antennas per bin with weights that follow the interference, and sends one combined symbol and one SINR per bin and layer to the decoder board on the right side. The shipping image has one layer and the upgrade has two. Both come from the same source, selected by the top-level parameter ``LAYERS``, and share pins, clocks and the register map.

The receiver is a whitened MMSE combiner. Each bin's interference-plus-noise covariance is learned from the residuals of decided symbols, loaded and factored by Cholesky, and the factor whitens both the received vector and each layer's channel. This document gives the design as built, unit by unit. Unit arithmetic is given in the sections included at the end, and the fixed-point model in ``model/`` implements the same operations bit for bit.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Count
   * - ADC capture, word alignment, capture FIFO write side
     - ``adc_capture``
     - ``cap`` (184.32 MHz bit clock of that ADC)
     - 4
   * - Capture FIFO read side, history buffer
     - ``capture_reader``, ``history_buffer``
     - ``dp`` (122.88 MHz)
     - 4
   * - Datapath timeline
     - ``dp_timeline``
     - ``dp``
     - 1
   * - Timing, NCO and prefix strip
     - ``front_end``
     - ``dp``
     - 2
   * - 1,024-point FFT, two antennas interleaved
     - ``fft1024``
     - ``dp``
     - 2
   * - Symbol store, pilot estimator, estimate store, allocation table, pass controller
     - ``symbol_store``, ``pilot_estimator``, ``alloc_table``, ``pass_ctrl``
     - ``dp``
     - 1
   * - Covariance accumulator and store
     - ``cov_accum``
     - ``dp``
     - 1
   * - Factor engine and factor store
     - ``factor_engine``
     - ``dp``
     - 1
   * - Whitening, layer units, pair stage, slicer, residual
     - ``combiner``
     - ``dp``
     - 1
   * - Output slots (write side in ``dp``, read side in ``link``)
     - ``output_slots``
     - ``dp``, ``link``
     - 1 per layer
   * - Link timeline, lane sources, serializers
     - ``link_tx``
     - ``link`` (92.16 MHz), ``link_edge`` (184.32 MHz)
     - 1
   * - QSPI slave, register bus, monitors
     - ``qspi_slave``, ``reg_bus``, ``clock_monitor``
     - ``ctrl`` (50 MHz)
     - 1
   * - SDRAM controller, snapshot capture
     - ``sdram_ctrl``, ``snapshot``
     - ``sdram`` (100 MHz)
     - 1

Number formats
--------------

All values are two's complement unless marked unsigned. A complex value is stored with its real part in the upper half of the word. ``sN.F`` means a signed N-bit field with F fractional bits, ``uN.F`` an unsigned one.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - ADC sample
     - I s12 in [23:12], Q s12 in [11:0]
     - two's complement from the ADC
   * - Time-domain sample into the FFT
     - s16 + s16, integer
     - ADC value shifted left by 3, then rotated by the NCO
   * - Bin sample ``y``
     - s16 + s16, integer ("y units")
     - FFT output after the stage scaling of ``FFT_SCALE``
   * - Channel estimate ``h``
     - s16 + s16 in y units, per antenna and layer
     - a unit-amplitude pilot received as ``h``
   * - Data symbol
     - ``x = d · 2^-q`` with ``d`` odd integer levels
     - q = 1, 2, 3, 4 for QPSK, 16-, 64-, 256-QAM
   * - Residual ``e``
     - s16 + s16 in y units, rounded and saturated
     - per antenna
   * - Covariance word
     - 396 bits: 4 diagonal u24 and 6 lower off-diagonal s25 + s25
     - scale given in the covariance section
   * - Factor word
     - 4 inverse pivots u18.10, 6 lower off-diagonal s17.16 + s17.16, shift s6
     - 282 bits, stored in 288
   * - Combined symbol
     - s12.10 + s12.10
     - saturated
   * - SINR code
     - u8, 0.25 dB per step, code 0 is −10 dB or below
     - code = clamp(round(4 · SINR_dB) + 40, 0, 255)
   * - Output word
     - [31:20] I, [19:8] Q, [7:0] SINR code
     - one per used bin and layer

Off-diagonal terms of the covariance and the factor are ordered (1,0), (2,0), (2,1), (3,0), (3,1), (3,2), with element (i, j) = E[e_i · conj(e_j)] for the covariance. Packed words put the diagonal or inverse pivots in the low bits, antenna 0 first, then the off-diagonal terms in that order, then the shift.

The factor word represents the loaded covariance in y units as ``R + δI = 2^(2t) · L · L^H``, where ``t`` is the signed shift field, ``L`` is lower triangular with diagonal ``L_ii = 2^10 / p_i`` for the inverse pivot field ``p_i`` and off-diagonal ``L_ij = o_ij / 2^16``. Because the matrix is normalized before factorization so that its largest diagonal term lies in [1/4, 1), every ``|L_ij|`` is below 1.

Used bins
---------

Pass index ``k`` runs from 0 to N−1 over the used bins, N = 768 or 816 (register ``BAND``), from the lowest frequency to the highest, skipping DC. FFT bin ``f(k) = 1024 − N/2 + k`` for ``k < N/2`` and ``f(k) = k − N/2 + 1`` otherwise. Bins are processed in pairs (k = 2p, 2p+1).

The band can change in operation, so every store that keeps a bin's state from one symbol to the next is addressed by the grid pair ``q``, the pair index on the 816-bin grid, and not by p:

- q = p + 12 at 768 bins and q = p at 816 bins, from 0 to 407;
- pass index k at 768 bins is bin k + 24 of the 816 grid, which is the same FFT bin, and 24 bins are 12 whole pairs, so both bins of pair q are the same two FFT bins in either band;
- grid pairs 12 to 395 are used in both bands, and the 48 edge bins of grid pairs 0 to 11 and 396 to 407 only at 816 bins.

The covariance store, factor store and estimate store are addressed by q, and so is the row of the symbol store. The allocation table and the output slots are addressed by k, because the host writes a bin map for the band it is meant for and the link sends bins in pass order. The pass controller computes q once per pair and carries it in the pass record (datapath section, Pass schedule), and a unit that needs p takes it as q − 12 at 768 bins. Bins common to both bands keep their covariance and factor across a band change (datapath section, Band change).

Timeline
--------

Each domain that needs it runs its own timeline: sample, symbol and frame counters restarted by every frame strobe. A symbol is 1,152 samples (18.75 µs), 2,304 datapath cycles or 1,728 link cycles. A sample is taken on every second datapath cycle. The frame length ``FRAME_LEN`` is a multiple of 4 symbols from 8 to 252 (default 32, 600 µs), and symbols 0 and 1 of a frame are pilots.

The frame strobe is sampled once, by the input register in its pin's I/O cell on the datapath clock, taken at the next reference edge and passed on one reference period later to a copy for each domain (``strobe_ref`` for the datapath), so every copy changes at the same reference edge (clock and reset plan, Frame strobe sampling). The capture side marks the ADC sample in progress when its copy arrives, and every 1,152nd sample after it, in the FIFO word. The datapath timeline starts a frame ``CAPTURE_DELAY`` samples (16) after ``strobe_ref`` rises, and reads the FIFO by timeline position, so the marked ADC sample is at timeline position 0 and ADC sample ``n`` after it is at position ``n``. The symbol markers are checked at every symbol boundary, and a mismatch counts as a loss of that ADC.

Symbol m of a frame occupies timeline positions m·1152 to m·1152 + 1151. Its FFT window is positions m·1152 + 128 − a to m·1152 + 1151 − a, where a is the timing advance of that front end (0 to 127 samples).

Pass and bin pipeline
---------------------

The per-bin engines make one pass over each symbol, a bin pair every 5 datapath cycles (2.5 cycles per bin), starting ``PASS_OFFSET`` cycles after the symbol's end on the timeline. The offset is the same at 768 and 816 bins. A pass over 816 bins takes 2,040 cycles and over 768 bins 1,920, of the 2,304 in a symbol period. The engines never stall.

Every unit on the pass takes a pair record with a one-cycle ``valid`` strobe that repeats exactly every 5 cycles during a pass, and returns its result as a pair record a fixed number of cycles later. The ``pass_info_t`` record of ``cambric_pkg`` travels with every pair. In the pass of symbol m, bin k:

1. reads y[k] from the symbol store and L[k] from the factor store, which holds the factor of R_{m−2};
2. whitens y, whitens each layer's channel, combines and slices, and forms the residual e_m[k];
3. reads R_{m−1}[k], writes R_m[k] = R_{m−1}[k] + 2^−μ (e e^H − R_{m−1}[k]) on a data pass, or R_{m−1}[k] unchanged on a pilot pass or while frozen;
4. factors R_{m−1}[k] + δI into L[k] for symbol m+1.

The residual of data symbol n is therefore in R_n, which is factored during pass n+1 and applied to symbol n+2. Every bin reads its factor before the same bin's new factor is written, so one factor store copy is enough.

Block RAM reads
---------------

Yosys leaves every inferred DP16KD without its output register, so an inferred read spends 4.26 ns of the 8.14 ns datapath cycle in the EBR before its route starts. The memories whose read data crosses to another unit, or went through a plain copy register that the placer pulled away from the EBR, are instead built by ``block_ram``. It instantiates DP16KD in 512 x 36 (pseudo dual-port), 1,024 x 18 or 2,048 x 9 mode by depth, writes on port A, reads on port B and sets ``REGMODE_A`` and ``REGMODE_B`` to ``OUTREG``. Read data appears two cycles after the read address, and nextpnr-ecp5 times the EBR output at 0.74 ns clock to output instead of 4.26 ns.

.. list-table::
   :header-rows: 1

   * - Memory
     - Mode
     - EBR
     - Register that the output register replaces
   * - symbol store, each antenna and column
     - 1,024 x 18
     - 2
     - ``rd_y``
   * - estimate store, each layer
     - 1,024 x 18
     - 15
     - the second read register (``rd_h``, ``y0``)
   * - factor store
     - 512 x 36
     - 16
     - the second read address register
   * - covariance store
     - 2,048 x 9
     - 22
     - ``read_q``
   * - FFT delay lines, stages 0 to 5
     - 1,024 x 18 (stage 0), 512 x 36
     - 2, then 1 each
     - the read data register
   * - combiner residual vectors
     - 512 x 36
     - 8 (one layer), 11 (two layers)
     - the first register behind the read
   * - history buffers, each antenna
     - 1,024 x 18
     - 2
     - none, the register read takes one cycle more
   * - allocation table bin map (``block_ram_dual``)
     - 2,048 x 9
     - 1 (one layer), 2 (two layers)
     - ``map_q`` on the pass port, ``map_host_qq`` on the host port

Every latency of the pass is therefore unchanged. The history buffers' samples are read only by the host, and the read latency of the datapath registers went from 3 to 4 cycles with them (datapath section, Registers). The output registers have no reset, and the write ports are the same as before, so a reset in the cycle of a read is harmless (clock and reset plan, Resets).

LUT RAM is the largest routing demand that can move in the upgrade image, because each TRELLIS_DPR16X4 takes about six LUT sites with its address and data fan-out. The memories that give back the most LUT RAM per DP16KD were therefore moved from LUT RAM to ``block_ram`` as long as the upgrade keeps at least 8 of the 208 EBR free. A LUT-RAM read is asynchronous, so each of them issues its read two cycles before the word is needed and keeps its latency through the output register.

.. list-table::
   :header-rows: 1

   * - Memory
     - EBR, one / two layers
     - Read
   * - factor lane queues ``queue_b2``, ``queue_p0``, ``queue_p1``, ``queue_r0``, ``queue_r2``
     - 14 (7 per lane)
     - fetched in the cycle before the pop (factor section)
   * - whitening row heads 1 to 3, pivots and product terms
     - 22
     - two stages ahead, bins written one after the other (combiner section, Operand memories)
   * - whitening ``v_0`` delay, all pipelines in one memory
     - 1 / 2
     - a ring read two cycles ahead of its output
   * - pass record of the combiner
     - 1
     - two stages ahead, in place of the register behind the read
   * - pair stage delays of the ``z`` terms and of ``z``
     - 0 / 6
     - rings read two cycles ahead of their output

No memory needed the output register left out to keep its latency. Row head 0 of the whitening stays in LUT RAM, because it is read in the cycle after its write.

``block_ram`` has no collision bypass, and a DP16KD read of the address that the other port writes in the same cycle returns undefined data. Every user keeps its reads off its writes. The symbol store, the residual vectors and every memory moved from LUT RAM read only when the word is used, because an idle read from a held address met a write in the first two. The FFT delay lines and the estimate store still read in every cycle, and no top-level case has shown a collision in them. In simulation ``block_ram`` stops with an error when a read and a write hit the same address in the same cycle. The check is left out of synthesis (``ifndef SYNTHESIS``).

The bin map of the allocation table is read by the pass and read and written by the host, so it is built by ``block_ram_dual``, which runs the DP16KD as a true dual-port RAM (port A reads and writes, port B reads) with both output registers. The read-only tables (reciprocal square root, twiddles, NCO, reciprocal), the allocation table's terminal table, the output slots and the snapshot FIFO are still inferred. The terminal table is read in the cycle after its address register, and an output register there would add a cycle to ``rd_mod``.

Model
-----

The fixed-point model is the Python package ``model/cambric``. Complex fixed-point arrays are ``numpy.int64`` arrays whose last axis has length 2 (real, imaginary). Arrays over the bins of one symbol are in pass order ``k``, and the stores that keep state between symbols are arrays over the 816 bins of the grid (bin 2q + b). Each unit has its own module with functions that work on whole symbols and are vectorized over bins.

.. list-table::
   :header-rows: 1

   * - Module
     - Functions
   * - ``frontend``
     - ``FrontEnd(cfg)`` with ``symbol(adc[2, 1152, 2], symbol_index) -> td[2, 1024, 2]``
   * - ``fft``
     - ``fft1024(td[..., 1024, 2], scale) -> bins[..., 1024, 2]`` in natural order
   * - ``pilot``
     - ``pilot_sequence(n) -> c[n]`` (0..3, pilot ``j^c``), ``estimate(y0, y1, seq, layers) -> h[layers, n, 4, 2]``
   * - ``covariance``
     - ``update(R, e, mu, enable) -> R`` on covariance words as ``int64[n, 16]``
   * - ``factor``
     - ``factor(R, delta, floor) -> (F, below_floor)`` with F as ``int64[n, 17]`` (4 inverse pivots, 6 complex terms, shift)
   * - ``combiner``
     - ``combine(y, F, h, modulation, layers) -> (words[layers, n], e[n, 4, 2])``
   * - ``link``
     - ``prbs_lane(seed, lane, nbits)``, link framing
   * - ``top``
     - ``Receiver(cfg).run(adc) -> per-symbol output words and flags``
