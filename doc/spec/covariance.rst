Covariance accumulator
======================

``cov_accum`` keeps the interference-plus-noise covariance of every used bin and updates it from the residual of each data pass. It takes a pair of residual vectors every five cycles, reads the stored words of both bins, returns them unchanged as R_{m−1} to the factor engine, and writes back R_m = R_{m−1} + 2^−μ (e e^H − R_{m−1}) when the pass allows it.

We update the store one bin-half per cycle. A bin word is split into two chunks of 198 bits (two diagonal terms and three off-diagonal pairs), so a pair is four chunks, read in four consecutive cycles and written four cycles later. Each chunk needs 13 products, which 13 multipliers deliver in the chunk's own cycle, so products go straight from the multipliers into the update adders without a gather stage.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - datapath clock and reset (reset clears only the control pipeline)
   * - ``freeze``
     - in
     - 1
     - blocks store writes, sampled on each write edge
   * - ``mu``
     - in
     - 4
     - averaging weight 2^−μ, sampled with ``in_valid``, 0 to 15
   * - ``in_valid``
     - in
     - 1
     - pair strobe, at most one every five cycles
   * - ``in_info``
     - in
     - ``pass_info_t``
     - ``grid_pair`` and ``cov_write`` are used, the record is carried
   * - ``in_e``
     - in
     - 2 x ``antvec_t``
     - residuals of bins 2p (index 0) and 2p+1
   * - ``out_valid``, ``out_info``
     - out
     - 1, ``pass_info_t``
     - nine cycles after ``in_valid``
   * - ``out_r``
     - out
     - 2 x ``cov_word_t``
     - R_{m−1} of both bins as read from the store

Scale
-----

One LSB of a covariance term is 2^6 y units squared. A diagonal term of 2^24 − 1 therefore holds a mean power of 2^30, the power of a residual that uses the whole s16 range, and an interferer of 2^14 rms per component (2^29 per antenna) sits at 2^23 with a factor of two to spare. Off-diagonal terms use the same scale, and their extra bit carries the sign, because |R_ij| never exceeds the larger of R_ii and R_jj.

Noise at 2^6 rms per component is a diagonal term of 128. The averaging step is rounded once, from the exact outer product, so the only precision loss is the dead zone of ±2^(μ−1) LSB around the running value. We measured the mean diagonal term with the model over 4,000 bins of Gaussian residuals after convergence:

.. list-table::
   :header-rows: 1

   * - rms per component
     - μ = 2
     - μ = 4
     - μ = 6
     - μ = 8
   * - 2^5
     - 0.00 dB
     - 0.00 dB
     - +0.60 dB
     - −0.76 dB
   * - 2^6
     - 0.00 dB
     - +0.01 dB
     - −0.03 dB
     - +0.59 dB
   * - 2^7
     - 0.00 dB
     - 0.00 dB
     - 0.00 dB
     - −0.04 dB
   * - 2^8
     - 0.00 dB
     - 0.00 dB
     - 0.00 dB
     - 0.00 dB

The error stays below 0.05 dB when the residual is at least 2^(μ/2 + 3) rms per component. Below that the diagonal loading, which is normally set at the noise level, dominates the loaded matrix.

Arithmetic
----------

For residuals e_i = a_i + j b_i (s16 + s16), the outer product is exact:

- Q_ii = a_i² + b_i² (at most 2^31)
- Q_ij = e_i conj(e_j) = (a_i a_j + b_i b_j) + j (b_i a_j − a_i b_j)

The hardware forms Q_ij from three products, k1 = a_j (a_i + b_i), k2 = a_i (a_j + b_j) and k3 = b_i (a_j − b_j), with Re = k1 − k3 and Im = k1 − k2, which is the same value.

Each stored term R (diagonal u24 or real or imaginary part s25) is updated as

  R' = R + floor((Q − 64 R + 2^(μ+5)) / 2^(μ+6))

which is the 2^−μ step rounded half up. R' is then saturated, diagonal terms to [0, 2^24 − 1] and off-diagonal parts to [−2^24, 2^24 − 1]. Nothing else is rounded.

A pair is written only when ``in_info.cov_write`` was set with ``in_valid``, and each of its four chunk writes is blocked when ``freeze`` is high on that write's edge. A pilot pass, or a frozen pass, leaves the store unchanged and still returns R_{m−1}.

Store
-----

The store holds 1,024 bin words of 396 bits as 2,048 chunk words of 198 bits at address {q, bin, half}, where q is the grid pair of the record (specification, Used bins), so a bin keeps its word when the band changes. Grid pairs 0 to 407 are used. Half 0 holds diagonal terms 0 and 1 and pairs (1,0), (2,0), (2,1). Half 1 holds diagonal terms 2 and 3 and pairs (3,0), (3,1), (3,2). Inside a chunk the diagonal terms are in the low 48 bits, lower antenna first, then the three pairs as {re, im} of 25 bits each. It is a ``block_ram`` of 22 DP16KD in 2048 x 9 mode, one read port and one write port, with a registered read address and the EBR output register as the second read register (specification, Block RAM reads).

The contents power up to zero and are never reset, and a band change clears nothing. Reads and writes of one pass never meet on an address, because a pair's chunks are written seven cycles after they are read and the next pair uses other addresses. Across passes, the last chunk of a pass is written at most 2,035 + 13 cycles after the pass's first ``in_valid``, and the next pass's first ``in_valid`` comes at least 2,303 cycles after it, so even when the band changes between two passes no read of the second meets a write of the first. A read that met a write on the same edge would keep the previous read data.

Stale words
-----------

A word that no data pass has written for a while, such as an edge bin's word when the band widens to 816 bins again, is not cleared. Each data pass moves every term by 2^−μ of its distance to the new outer product, so after n data passes the old word is weighted by (1 − 2^−μ)^n, down to the dead zone of ±2^(μ−1) LSB of the rounding. Pilot passes and frozen passes do not count. The number of data passes after which the old word's weight has fallen to 1/e, 1/10 and 1/100 is:

.. list-table::
   :header-rows: 1

   * - ``COV_MU``
     - 1/e
     - 1/10
     - 1/100
   * - 0
     - 1
     - 1
     - 1
   * - 2
     - 4
     - 9
     - 17
   * - 4
     - 16
     - 36
     - 72
   * - 6
     - 64
     - 147
     - 293
   * - 8
     - 256
     - 589
     - 1,177

For μ of 2 or more the figure is close to 2^μ, 2.3 · 2^μ and 4.6 · 2^μ. A frame has ``FRAME_LEN`` − 2 data passes, so at the default μ = 4 and 32 symbols the old word falls to 1/10 within the second frame after the change. The factor follows one pass later (specification, Pass and bin pipeline).

Timing of one pair
------------------

Cycles are counted from ``in_valid`` (cycle 0).

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - chunk c (c = 0 to 3: bin 0 half 0, bin 0 half 1, bin 1 half 0, bin 1 half 1) operands select
     - 1 + c
   * - chunk c operands in the registers beside the multipliers
     - 2 + c
   * - chunk c read address registered
     - 3 + c
   * - ``out_valid``, ``out_r`` and ``out_info``
     - 9 (``LATENCY`` = 9)
   * - chunk c written (``freeze`` sampled in the cycle before)
     - edge 10 + c

Resources and timing
--------------------

``scripts/run_ooc.py`` synthesizes the unit with ``flow/ooc.tcl`` (``yosys`` 0.69, ``synth_ecp5``) and places and routes it alone with ``nextpnr-ecp5`` 0.11.1 on the LFE5U-85F, grade 8, CABGA756, static placer, against 163 MHz. We aim for 175 MHz on seeds 1 and 2 each, to keep a margin for placement inside the full datapath.

.. list-table::
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - MULT18X18D
     - DP16KD
     - Seed 1
     - Seed 2
   * - commit a7f3c8f
     - 1,831
     - 667
     - 4,154
     - 13
     - 22
     - 193.9 MHz
     - 193.9 MHz
   * - commit 7db2e91
     - 1,675
     - 819
     - 4,107
     - 13
     - 22
     - 140.1 MHz
     - 143.5 MHz

Each multiplier is a ``factor_mult`` with one client, which under synthesis uses the DSP's own input and output registers. The first run reached 131.6 MHz, limited by an adder that took the rounding constant and the stored term in one cycle, so that adder was split in two. The second reached 160.1 MHz, limited by the multiplier itself, because ``synth_ecp5`` leaves multiplier registers in the fabric and the fabric-to-DSP routing took 2.8 ns. Moving the registers into the DSP gave 166.6 MHz, and the code of that time reached 173.9 MHz.

The run of commit 7db2e91 then gave 140.1 MHz on seed 1. Its worst path was the address compare that skips a colliding read: the registered read and write addresses were compared, and the result drove the read enable of all 22 block RAMs (7.14 ns, 5.77 ns of it routing). We now make the compare a cycle earlier on the addresses about to be registered, and count the chunk that selects the multiplier operands in a register of its own rather than decoding it from the sequencer. The next run reached 172.5 MHz, limited by the two saturation compares that synthesis chained behind the update adder (5.80 ns). Testing the limits on the upper bits of the sum in the same stage reached 178.7 and 180.8 MHz, but synthesis folded the test into every output bit at about 1,250 LUT4 more. The sum and two limit flags per term are therefore registered, and the saturation multiplexers sit between that register and the store's write port, so the write stays on the same edge. That design reached 179.0 and 181.5 MHz, limited by a multiplexer between the block RAM's read data and the fabric read register (5.59 ns). The multiplexer and 396 flip-flops were a collision bypass that synthesis had added to the store, because the early compare no longer shows it that a colliding read is skipped. The store was then marked ``no_rw_check``, which left the read data straight into its register.

The worst path of those runs was that read (5.16 ns, 4.26 ns of it the block RAM's clock-to-output, as the inferred RAMs have no output register). The store now reads through the EBR output register (``runs/39-block-ram-output-registers``). This revision uses 156 LUT4 more, 152 CCU2C fewer and 47 flip-flops more than commit 7db2e91.

Each multiplier takes its two operands from fabric registers of its own, loaded from the operand select, and the placer can put them beside the multiplier. Without them the select from the shared operand hold went straight into the multipliers' input registers, and with the 13 multipliers spread along the device's multiplier rows that route was the worst datapath path of shipping seeds 1 and 4 of the twenty-second release run (``runs/48-release-r22``). The extra register makes every product one cycle later. The update takes the cycle back by forming the rounding term minus 64 R from the stored word while the products are in the multipliers, and adding it to the outer product term in the following stage, in place of the two additions in turn. The sum is the same modulo 2^36, so the stored words, the outputs and the write cycles are unchanged. ``scripts/run_ooc.py cov_accum`` (seed 1) gave 211.0 MHz with 1,796 LUT4, 667 CCU2C and 3,956 flops on db3ec8a, and 209.8 MHz with 1,841 LUT4, 659 CCU2C and 4,242 flops with the operand registers (RTL of the commit that adds them). Both worst paths run from the step register through the final adder, which the change does not touch. Out of context the multipliers sit close together, so the figure does not show the distance that the change is for.

The unit uses 13 multipliers against a budget of 11. With 11 multipliers the 52 products of a pair would leave the multipliers out of step with the chunks, and a gather stage of about 900 LUTs would have to hold and select them. We judged two multipliers cheaper than that.

The figures come from::

  python3 scripts/run_ooc.py --seed 1 cov_accum
  python3 scripts/run_ooc.py --seed 2 cov_accum

Seed 2 of commit 7db2e91 was placed from the netlist of its seed 1 run with the same ``nextpnr-ecp5`` options and ``--seed 2``.

Model
-----

``cambric.covariance`` works on words as ``int64[n, 16]`` (four diagonal terms, then the six pairs as re, im):

- ``update(R, e, mu, enable)`` returns R_m from R_{m−1} and residuals ``e[n, 4, 2]``, with the rounding and saturation above; bins with ``enable`` false keep their word.
- ``outer(e)`` returns the exact outer product in y units squared.
- ``update_float(R, e, mu, enable)`` is the floating-point twin on ``complex128[n, 4, 4]`` in y units squared, and ``to_matrix(R)`` converts words to that form.
- ``pack(R)`` and ``unpack(words)`` convert to and from the ``cov_word_t`` bit layout.
