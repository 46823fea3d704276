Factor engine and factor store
==============================

``factor_engine`` turns the covariance words R_{m−1} of a bin pair into the factor words that the combiner applies to symbol m+1. For each bin it adds the diagonal loading δ, normalizes the loaded matrix by an even power of two, factors it by Cholesky with reciprocal square roots from a table, and replaces any pivot that falls below the floor by the floor. ``factor_store`` keeps one factor word per bin.

The engine has two lanes, one per bin of the pair, so each lane factors one 4x4 matrix every five cycles. A lane works column by column. Column k asks the reciprocal square root unit for the pivot, scales the terms below the pivot by it (the column step), and subtracts the outer product of the scaled column from the remaining matrix (the Schur step). Every step runs its multipliers through the five cycles of a pair slot, and the lane's fixed schedule keeps steps that share hardware apart.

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
     - datapath clock and reset (reset clears the schedule and the queue pointers)
   * - ``loading``
     - in
     - 24
     - δ in covariance units (2^6 y units squared), added to each diagonal term
   * - ``pivot_floor``
     - in
     - 18
     - pivot floor, u0.18 of the normalized scale
   * - ``in_valid``, ``in_info``, ``in_r``
     - in
     - 1, ``pass_info_t``, 2 x ``cov_word_t``
     - pair strobe, at most one every five cycles
   * - ``out_valid``, ``out_info``, ``out_f``
     - out
     - 1, ``pass_info_t``, 2 x ``factor_word_t``
     - 151 cycles after ``in_valid``
   * - ``out_below_floor``
     - out
     - 2
     - per bin, at least one pivot was replaced by the floor

``loading`` and ``pivot_floor`` are settings. They must be stable while a pass is in flight, because a bin reads ``loading`` on entry and the floor at each of its four pivots.

Normalization
-------------

Let A be the loaded word in covariance units: A_ii = R_ii + δ (at most 2^25 − 2) and A_ij = R_ij. Let w be the bit width of the largest A_ii (0 for a zero matrix) and s = w rounded up to even. The normalized matrix is N = A · 2^−s, so its largest diagonal term lies in [1/4, 1), and the shift field of the factor word is t = 3 + s/2 (3 to 16). Then R + δI = 2^(2t) N in y units.

N is held exactly on a 2^−32 grid as 36-bit two's complement values. Off-diagonal terms outside [−1, 1) (possible only in a word that is not positive semidefinite) saturate to −1 or 1 − 2^−32.

Factorization
-------------

The lane runs k = 0 to 3 on the current matrix N^(k) (N^(0) = N):

1. Pivot. P = N^(k)_kk. If P < F, the floor, then P = F and the bin is flagged. F = max(``pivot_floor``, 4) · 2^−18, so the floor is never below 2^−16.
2. Reciprocal square root. e is the integer in 0 to 7 for which m = P · 4^e lies in [1/4, 1), and g ≈ 1/sqrt(m) comes from the table (below). Then 1/sqrt(P) ≈ g · 2^e.
3. Inverse pivot. p_k = floor((g_int · 2^e + 32) / 64), with g_int = g · 2^16, which is u18.10 and never exceeds 2^18 − 2.
4. Column, for each i > k and for the real and the imaginary part separately:

   - x = floor((N^(k)_ik · 2^(e+32) + 2^14) / 2^15), saturated to [−2^17, 2^17 − 1] (s18 on the 2^−17 grid);
   - L_ik = floor((x · g_int + 2^16) / 2^17), saturated to [−2^16, 2^16 − 1] (s17.16).

5. Schur update, exact on the 2^−32 grid, for i ≥ j > k:

   N^(k+1)_ij = N^(k)_ij − L_ik conj(L_jk)

   using the rounded L values. Diagonal terms subtract Re² + Im². The 36-bit width is never exceeded, because no term moves by more than 6 from its start in [−1, 1).

Step 1 and the use of F in place of the true pivot make the result the exact factor of the matrix loaded on term k by F − P, which is what ``out_below_floor`` reports. The only roundings are the interpolation, p_k, x and L_ik, all half up.

The factor word holds p_0 to p_3, L in the order (1,0), (2,0), (2,1), (3,0), (3,1), (3,2) as {re, im}, and t, in the ``factor_word_t`` layout. It represents R + δI ≈ 2^(2t) L L^H with L_ii = 2^10 / p_i. The word is 282 bits.

Reciprocal square root table
----------------------------

The table has 512 words (384 used) of 35 bits, {base[21:0], slope[12:0]}, in one DP16KD per lane. Word i (128 to 511) covers m in [i/512, (i+1)/512) and is computed at elaboration by constant functions with integer square roots, the same integers that ``cambric.factor.rsqrt_entry`` uses:

- left = isqrt(floor(2^57 / i)), right = isqrt(floor(2^57 / (i+1))), mid = isqrt(floor(2^58 / (2i+1))), which are 1/sqrt of the interval's left end, right end and midpoint in units of 2^−24;
- base = floor((3 left − right + 2 mid + 2^5) / 2^6), the secant's left value moved down by half its midpoint error, in units of 2^−20;
- slope = floor((left − right + 2^3) / 2^4), the drop across the interval in units of 2^−20.

With m as a 32-bit fraction, the index is m[31:23] and f = m[22:9]. Then

  g_int = floor((base · 2^14 − slope · f + 2^17) / 2^18)

saturated to 2^17 − 1 (u1.16). Against 1/sqrt(m), g is within 0.91 LSB over every 32-bit mantissa (the worst case lies just above m = 1/4), and within 1 LSB on the 37 table inputs where the saturation applies.

Schedule and resources
----------------------

Cycles are counted from ``in_valid``. The engine loads the pair and finds both shifts in cycles 1 to 5, and eight shared shifters normalize the 32 terms of the pair in four phases, bin 0 first. The terms wait for their shift in a LUT-RAM queue, written in cycles 1 to 4 and read into a register in cycles 5 to 8. Both lanes start in cycle 11. In a lane, column k asks for its pivot at T_k = 0, 41, 82 and 123, the column step starts 14 cycles later and takes 15, and the Schur step takes 12. The four pivot requests fall in different cycles of the five-cycle slot (0, 1, 2 and 3), so one table and one interpolation multiplier serve a lane. The column-2 steps share a multiplier, the column step in cycles 0 and 1 and the Schur step in cycles 2 and 3 of the slot.

Multiplier m of a Schur step takes diagonal term m in the first two cycles of the slot and pair m in the other three. Each term of the outer product is therefore formed from one multiplier's output as its products arrive, and only the first product of a term is held.

Values that wait for a later step travel in queues written and read once per bin. A queue shows its entry from the cycle after the pop until the next pop, and every queue is at least two entries deeper than its wait in slots. Each step and each lane keeps its own phase and select registers (marked ``keep``), because synthesis would otherwise merge the identical strobes of the two lanes into one flip-flop that drives both.

Most queues are LUT RAM (``factor_delay``), read without an output register. The read pointer names the entry popped last, and an entry is overwritten only after as many pushes as the queue is deep, which the two spare entries cover while the entry is shown. The queues that give back the most LUT RAM per DP16KD are block RAM (``factor_queue``, a ``block_ram`` of 512 x 36 columns): the 32-deep result queues and the two queues that fill one 36-bit column. They are fetched in the cycle before the pop, so the word arrives in the EBR output register in the cycle after the pop and stays there until the next fetch, as the LUT-RAM read did. An entry then only has to last until its own fetch, and the depth rule keeps every fetch off the push to its address.

.. list-table::
   :header-rows: 1

   * - Queue (per lane)
     - Bits
     - Push to pop, cycles
     - Depth
     - Memory
   * - ``queue_a0``, ``queue_a1``, ``queue_a2``
     - 216, 144, 72
     - 13
     - 16
     - LUT RAM
   * - ``queue_b0``, ``queue_b1``
     - 324, 144
     - 39
     - 16
     - LUT RAM
   * - ``queue_b2``
     - 36
     - 39
     - 16
     - 1 DP16KD
   * - ``queue_p0``, ``queue_p1``
     - 19
     - 122, 81
     - 32
     - 1 DP16KD each
   * - ``queue_p2``
     - 19
     - 40
     - 16
     - LUT RAM
   * - ``queue_r0``
     - 102
     - 107
     - 32
     - 3 DP16KD
   * - ``queue_r1``
     - 68
     - 66
     - 16
     - LUT RAM
   * - ``queue_r2``
     - 34
     - 25
     - 16
     - 1 DP16KD

The engine's normalization queue (208 bits, 16 deep), pass record queue (36 bits) and shift queue (12 bits, both 32 deep) are LUT RAM. The full design uses only the pair of the pass record, so a block RAM in its place would give back six DPR16X4.

.. list-table::
   :header-rows: 1

   * - Lane multipliers
     - Products per bin
     - Count
   * - interpolation
     - 4
     - 1
   * - column 0 step
     - 6
     - 2
   * - column 0 Schur step
     - 15
     - 3
   * - column 1 step
     - 4
     - 1
   * - column 1 Schur step
     - 7
     - 2
   * - column 2 step and Schur step
     - 2 + 2
     - 1

That is 40 products and 10 multipliers per lane, 20 for the engine. A lane finishes 138 cycles after it starts and holds its results for four cycles, the output register loads two cycles later, and ``LATENCY`` = 151. Every multiplier, the interpolation multiplier included, is a ``factor_mult``, which under synthesis uses the DSP's own input and output registers.

Factor store
------------

``factor_store`` holds 512 pair words of 564 bits (both bins of a pair, bin 0 in the low 282 bits) in 16 DP16KD in 512 x 36 mode, which is 1,024 bin words. Reads and writes are addressed by the grid pair q of the pass record (``grid_pair``), the read by the pair strobe's record and the write by the engine's output record, so a bin keeps its factor when the band changes (specification, Used bins). Grid pairs 0 to 407 are used. A read returns both factor words exactly three cycles after ``rd_valid``: the pair address is registered once and the EBR output register drives ``rd_f`` (specification, Block RAM reads), so the route to the combiner's input register starts at a register. An earlier version with a fabric output register closed at 183 MHz with the heap placer, but the static placer stalled at 54% flip-flop overlap for over twelve minutes. The EBR output register needs no fabric flip-flop.

A write lands on the edge that samples ``wr_valid``, and ``freeze`` on the same edge blocks it. The contents power up to zero and are never reset. A pass writes pair q at most 291 cycles after it read it (3 + 128 + 9 + 151 at two layers), and the next pass reads q at least 2,303 − 60 cycles after the one before read it, the 60 being the 12 pairs by which the start of a 768-bin pass is shifted against a pass at 816 bins, so a band change between two passes does not bring a read onto a write either. The store has no collision bypass, and the read enable goes from a flop straight to the EBR clock enables. An assertion of the top-level testbench checks in every case that no read meets a write to its pair.

Out-of-context results
----------------------

``scripts/run_ooc.py`` synthesizes each unit with ``flow/ooc.tcl`` (``yosys`` 0.69, ``synth_ecp5``) and places and routes it alone with ``nextpnr-ecp5`` 0.11.1 on the LFE5U-85F, grade 8, CABGA756, static placer, against 163 MHz. We aim for 175 MHz on seeds 1 and 2 each, to keep a margin for placement inside the full datapath.

.. list-table::
   :header-rows: 1

   * - Module
     - RTL
     - LUT4
     - CCU2C
     - DPR16X4
     - TRELLIS_FF
     - MULT18X18D
     - DP16KD
     - Seed 1
     - Seed 2
   * - ``factor_engine``
     - commit cf65ee2
     - 5,698
     - 1,658
     - 546
     - 10,523
     - 20
     - 16
     - 189.1 MHz
     - not run
   * - ``factor_engine``
     - commit a7f3c8f
     - 5,991
     - 1,640
     - 726
     - 10,523
     - 20
     - 2
     - 189.3 MHz
     - 184.3 MHz
   * - ``factor_engine``
     - commit 7db2e91
     - 5,699
     - 1,806
     - 674
     - 15,451
     - 20
     - 2
     - 162.6 MHz
     - 140.0 MHz
   * - ``factor_store``
     - commit 7db2e91
     - 18
     - 0
     - 0
     - 20
     - 0
     - 16
     - 272.9 MHz
     - not run

The worst path on seed 1 is the clock-to-output of the reciprocal square root table's block RAM into its fabric register (5.28 ns, 4.26 ns of it in the RAM), and it still is with the queues in block RAM (5.29 ns). On seed 2 it is the Schur step of column 0, from the read pointer of its matrix queue through the LUT RAM into the 36-bit subtraction (5.42 ns, 3.27 ns of it routing).

The engine was first closed in six runs, each fixing the worst path of the one before. The run of commit 7db2e91 then missed 163 MHz, and four more runs followed:

.. list-table::
   :header-rows: 1

   * - Run
     - Fmax
     - Worst path
     - Change for the next run
   * - 1
     - 100.4 MHz
     - width of the largest diagonal term to the shift and mask in one cycle
     - width and shift in separate stages, multipliers on the DSP's own registers
   * - 2
     - 117.6 MHz
     - shift amount subtracted and selected in front of the normalizing shifter
     - amount precomputed per bin and selected one stage early
   * - 3
     - 139.9 MHz
     - rounding add and saturation compare in one stage of the column step
     - separate stages, also for the interpolation
   * - 4
     - 119.5 MHz
     - pivot request select, floor compare and replacement in one cycle
     - three stages, table latency 14
   * - 5
     - 161.0 MHz
     - width to overflow mask
     - mask taken from the largest term directly
   * - 6
     - 176.9 MHz
     - Schur-step operand select into a multiplier input (5.65 ns)
     - none
   * - 7 (commit 7db2e91, seed 1)
     - 162.6 MHz
     - the same select, now driven by a strobe flip-flop that synthesis had shared between the lanes (6.15 ns, 5.02 ns of it routing)
     - phase and select registers of each step and lane kept apart, queues read without a register, Schur terms formed as products arrive, normalization wait in LUT RAM
   * - 8 (seed 1)
     - 156.9 MHz
     - LUT-RAM read of the normalization queue straight into the saturation test (6.37 ns)
     - queue read registered
   * - 9 (seeds 1 and 2)
     - 171.9 and 171.6 MHz
     - interpolation multiplier, a DSP without registers between two fabric registers (5.82 ns)
     - the interpolation multiplier made a ``factor_mult``
   * - 10 (seeds 1 and 2)
     - 189.3 and 184.3 MHz
     - see above
     - none

Runs 8 and 9 were made on intermediate RTL that is not kept. The 4,928 flip-flops saved since commit 7db2e91 come from the queue output registers (about 2,400), the product capture of the Schur steps (about 1,300), the five-stage normalization wait (about 860) and the lane output registers (about 500), while the LUT RAM grew by 52 DPR16X4 for the normalization queue. The figures come from::

  python3 scripts/run_ooc.py --seed 1 factor_engine
  python3 scripts/run_ooc.py --seed 2 factor_engine

Seed 2 of commit 7db2e91 was placed from the netlist of its seed 1 run with the same ``nextpnr-ecp5`` options and ``--seed 2``.

Model
-----

``cambric.factor`` works on covariance words ``int64[n, 16]`` and factor words ``int64[n, 17]`` (four inverse pivots, the six L terms as re, im, then t):

- ``factor(R, delta, floor)`` returns ``(F, below_floor)`` bit-exact with the engine, where ``delta`` and ``floor`` are the register values.
- ``rsqrt(pivot)`` and ``rsqrt_entry(i)`` give the table and the interpolation alone.
- ``factor_float(R, delta, floor)`` is the floating-point twin: the exact Cholesky of R + δI, with R as ``complex128[n, 4, 4]`` in y units squared, the same t and the same floor rule (a pivot below max(floor, 4) · 2^−18 · 2^(2t) is replaced by it). It returns L in y units and the flags.
- ``to_matrix(F)`` converts factor words to L in y units, and ``pack`` and ``unpack`` convert to and from the ``factor_word_t`` bit layout.
