Combiner
========

The combiner turns one bin pair of the pass into combined symbols, SINR codes and residuals. For each bin it whitens the received vector ``y`` and every layer's channel estimate ``h`` with the factor of the loaded covariance, forms the inner products of the whitened vectors, divides, slices the result against the bin's modulation and subtracts the decided symbols from ``y``. The module is ``combiner`` in ``rtl/combiner.sv``. The parameter ``LAYERS`` (1 or 2) selects the shipping or the upgrade image.

All arithmetic is in two's complement integers with fixed rounding points. Every product is exact, so the only places where the RTL and the model can differ are the roundings and saturations listed below, and the model in ``model/cambric/combiner.py`` applies the same ones.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Meaning
   * - ``clk``, ``rst``
     - in
     - logic
     - datapath clock, active-high reset (clears the valid bits of the pipeline, the pair count and the output)
   * - ``in_valid``
     - in
     - logic
     - pair strobe, at least 5 cycles apart (exactly 5 during a pass)
   * - ``in_info``
     - in
     - ``pass_info_t``
     - pass record, returned on ``out_info``
   * - ``in_y[b]``
     - in
     - ``antvec_t``
     - received vector of bin 2p + b
   * - ``in_f[b]``
     - in
     - ``factor_word_t``
     - factor of R_(m−2) for bin 2p + b
   * - ``in_h[b][l]``
     - in
     - ``antvec_t``
     - channel estimate of layer l
   * - ``in_mod[b][l]``
     - in
     - 3 bits
     - modulation code, 0 unallocated, 1 QPSK to 4 256-QAM, 5 to 7 treated as 0
   * - ``out_valid``
     - out
     - logic
     - result strobe, ``LATENCY`` cycles after ``in_valid``
   * - ``out_info``
     - out
     - ``pass_info_t``
     - pass record of the pair
   * - ``out_word[b][l]``
     - out
     - ``out_word_t``
     - combined symbol and SINR code, all zero when ``out_info.out_valid`` is 0
   * - ``out_e[b]``
     - out
     - ``antvec_t``
     - residual of bin 2p + b

The inputs are sampled only in the cycle of ``in_valid`` and go into an input register before any logic, so ``in_f`` can come straight from the factor store's EBR output. The outputs hold their value until the next ``out_valid``.

Structure and schedule
----------------------

The two bins of a pair go through the combiner one after the other. At every pipeline stage a bin occupies two consecutive cycles, its bin slot: bin 0 in cycles 0 and 1 after the pair enters, bin 1 in cycles 2 and 3, and cycle 4 is empty. Each stage register carries a valid bit, the sub-cycle bit ``φ`` (0 in the first cycle of a bin slot, 1 in the second), the bin's operand address and its data. No counter is shared by the whole module, so the pair strobe may come at any spacing of 5 cycles or more, and nothing depends on the gaps between passes.

Every multiplier does at most two operations per bin, one for each value of ``φ``, and each of its two inputs picks between at most two sources by ``φ``. Every MULT18X18D uses its input and output registers, and the sources of a multiplier input are registers, never the outputs of an adder or a shifter in the same cycle. In the three-product units (``combiner_op``) the product goes through one more register in the fabric before the doubling and correction adder, because at two layers the route out of the multiplier columns alone takes about 3.3 ns. A product that needs more than 18 bits on one input is split as described under Karatsuba products.

The work is done by these units, in pipeline order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Multipliers each
     - Work per bin
   * - operand memories
     - 1
     - 0
     - the pair's inputs written once at the pair strobe, read by each stage at the bin's address
   * - whitening pipeline
     - 1 + ``LAYERS`` (``y`` and every layer's ``h``)
     - 13
     - the forward substitution of one vector, rows 0 to 3
   * - inner products
     - 1
     - 12 (one layer), 28 (two layers)
     - ``β``, ``z`` and, for two layers, ``ρ``, one row at a time as the rows leave the pipelines
   * - pair stage
     - two layers only
     - 7
     - ``w``, ``q`` and ``p`` of the two-layer solution
   * - dividers
     - ``LAYERS``
     - 1
     - reciprocal by table and interpolation by shift and add, one product per part
   * - SINR coder, slicer, residual, output register
     - 1
     - 0
     - the code by binary search, the decisions, ``E`` by shift and add

The whitening pipelines run in lockstep, so the ``y`` pipeline and each ``h`` pipeline hold the same bin in the same stage. Each stage reads the factor operands it needs once, and all pipelines take them from the same register. The multiplier counts are 39 for one layer and 76 for two.

Operand memories
~~~~~~~~~~~~~~~~

The pair's inputs are written into the operand memories at the pair address, a count of pair strobes. Each memory is as deep as its reader needs: 16 pairs (80 cycles) for the fields read by the whitening pipelines and 32 pairs (160 cycles) for those read by the slicer and the residual. The factor operands are stored in the form the multipliers take, worked out once per bin before the write:

- for each pivot, ``p'_i`` (u18) and the exponent ``e_i − 10`` (3 bits), where ``p'_i = p_i · 2^(17 − e_i)``;
- for each off-diagonal term ``o = c + jd``, ``c``, ``d − c`` and ``c + d`` (s18 each);
- the left shift of the input scaling (below).

Every field lives in the memory of the stage that reads it, so each memory has one write and one read port. A field that two stages read (``y`` at the input scaling and at the residual, for example) is stored twice. The pass record, ``y``, ``h`` and the modulation codes are read again by the slicer and the residual, at most ``LATENCY`` cycles after the write, which the 32 pairs cover at both layer counts.

The operand forms take two register stages after the input register, so the whitening operands are ready in cycle 3 after ``in_valid`` and bin 0 reaches stage 0 in cycle 4. The multipliers that take ``p'`` and the reciprocal ``r`` use an unsigned B port, because both reach 2^17, so no correction term is added after those products.

Row head 0 is read at stage 0, in the cycle after its write, so it is LUT RAM banked by bin: both banks are written in cycle 3, and a stage reads the bank of the bin it holds. Every other operand memory except the modulation codes is a ``block_ram`` with one write port, so it is not banked. The whitening memories write bin 0 in cycle 4 and bin 1 in cycle 5 at the address ``{pair, b}``, each from a register behind its own copy of the bin select, while the operand register still holds both bins. ``y`` and ``h`` for the residual are written the same way in cycles 3 and 4, and the pass record once per pair in cycle 1. A block RAM is read two stages before its word is used, and only for a valid token, because an idle token carries the address of the next pair and its read would meet that pair's write. The word waits in the EBR output register. The product terms and pivots keep the register that followed their LUT-RAM read, and the residual vectors keep theirs.

.. list-table::
   :header-rows: 1

   * - Memory
     - Fields per bin
     - Bits per bin
     - Depth
     - Word at stage
   * - row head 0
     - ``x_0`` of ``y`` and every ``h``, input shift, ``e_0 − 10``
     - 32 · (1 + ``LAYERS``) + 9
     - 16 pairs, 2 banks of LUT RAM
     - 0
   * - row head ``i`` (3)
     - ``x_i`` of ``y`` and every ``h``, input shift, ``e_i − 10``
     - 32 · (1 + ``LAYERS``) + 9
     - 32 words, 3 DP16KD
     - 13, 14, 28
   * - pivot ``i`` (4)
     - ``p'_i``
     - 18
     - 32 words, 1 DP16KD
     - 5, 19, 33, 48
   * - product terms (3)
     - ``c``, ``d − c``, ``c + d`` of two terms
     - 108
     - 32 words, 3 DP16KD
     - 11, 25, 39
   * - modulation
     - codes of every layer
     - 3 · ``LAYERS``
     - 64 entries of LUT RAM
     - ``SLICE − 1``
   * - residual vectors
     - ``y`` and every ``h``
     - 128 · (1 + ``LAYERS``)
     - 64 words, 8 or 11 DP16KD
     - ``SLICE + 2``
   * - pass record
     - ``pass_info_t``, per pair
     - 36
     - 32 pairs, 1 DP16KD
     - ``RESIDUAL``

Row head 0 takes its read address from the token at stage 0. The block RAMs take theirs from the token chain two stages ahead of the word, and each DP16KD column registers the address itself, so no address net reaches more than the three columns of a memory. A block RAM read never meets a write to its address. A pair is written in cycles 4 and 5 and last read in cycle 53 (bin 1 at stage 46, for pivot 3), and the pair 16 strobes later, at the same address, is written from cycle 84 on.

The input shift is held as ``min(25 − t, 37) + 6``, so the scaling is also exact for ``t`` outside 3 to 16: it saturates ``X`` from the shift and the sign run of ``x``, which costs one compare.

Karatsuba products
~~~~~~~~~~~~~~~~~~

A complex product ``(a + jb)(c + jd)`` takes three real products,

.. code-block:: text

   k1 = c · (a + b)      k2 = a · (d − c)      k3 = b · (c + d)
   Re = k1 − k3          Im = k1 + k2

and is exact. With ``a + jb`` a whitened element (s18 parts) and ``c + jd`` a factor term (s17 parts), ``d − c`` and ``c + d`` fit 18 bits but ``a + b`` needs 19. That product is formed as ``2 · c · ((a + b) >> 1) + c · ((a + b) mod 2)``: the multiplier takes the upper 18 bits and the low bit adds ``c`` or nothing after it. An inner product of two whitened elements has a 19-bit sum in each of its three products and splits each of them the same way. Products of two s17 values (the mantissas and ``w`` of the pair stage) need no split.

Whitening pipeline
~~~~~~~~~~~~~~~~~~

Row ``i`` of a pipeline holds the input scaling of ``x_i``, the products ``o_ij · v_j`` for ``j < i``, the sum ``S_i``, the row value ``a_i`` and the scaling ``v_i = a_i · p_i``. The products that use ``v_j`` start when ``v_j`` leaves its row: ``o_10 · v_0`` and ``o_20 · v_0`` after row 0, ``o_21 · v_1`` and ``o_31 · v_1`` after row 1, and ``o_32 · v_2`` after row 2. The product ``o_30 · v_0`` waits for row 2 as well, with ``v_0`` carried along, so that each of these three stages has two complex products, six operations on three multipliers. The chain from one row to the next is one product, the subtraction, the rounding shift and the scaling. The scaling takes the real part of ``a_i`` at ``φ = 0`` and the imaginary part at ``φ = 1`` on one multiplier. That gives 13 multipliers per pipeline. Both operations of a multiplier belong to the same bin in the same stage, so no two bins can ever ask for one multiplier in the same cycle, whatever the spacing of the pair strobes.

The factor engine gives ``t`` from 3 to 16 (factor section), so the input scaling is a left shift by ``u = 25 − t``, from 9 to 22, and ``X = x << u`` fits 38 bits without saturation. The shift and the row value ``a_i`` are each split over two stages, so that no stage has more than one carry chain and one shift level of 8 bits.

The pipelines carry each complex value as a stream, the real part in the ``φ = 0`` cycle and the imaginary part in the ``φ = 1`` cycle of its stage, so one adder serves both parts. A product stage needs both parts of ``v_j`` at once: they are packed into a per-bin register (``Re``, ``Im``, ``(Re + Im) >> 1`` and the parity) two stages after the stream. The three multipliers of a product stage are shared by its two products, the first taking the ``x`` multiplier and ``φ = 0`` of ``y``, the second the rest:

.. list-table::
   :header-rows: 1

   * - Multiplier
     - ``φ = 0``
     - ``φ = 1``
   * - scaling ``i`` (4)
     - ``Re a_i · p'_i``
     - ``Im a_i · p'_i``
   * - ``x``
     - ``c_1 · ((Re v + Im v) >> 1)``, doubled, plus ``c_1`` if odd
     - ``Re v · (d_1 − c_1)``
   * - ``y``
     - ``Im v · (c_1 + d_1)``
     - ``c_2 · ((Re v' + Im v') >> 1)``, doubled, plus ``c_2`` if odd
   * - ``z``
     - ``Im v' · (c_2 + d_2)``
     - ``Re v' · (d_2 − c_2)``

After row 0 the terms are ``o_10`` and ``o_20`` with ``v = v' = v_0``, after row 1 ``o_21`` and ``o_31`` with ``v_1``, and after row 2 ``o_30`` with ``v_0`` and ``o_32`` with ``v' = v_2``. The first product leaves as a stream five stages after its operands and the second six, so the critical product of rows 1 and 2 takes the first place, and row 3, whose critical ``o_32 · v_2`` comes second, subtracts ``o_30 · v_0`` one stage earlier.

One bin passes these stages (bin 0 is at stage ``s`` in cycles ``s + 4`` and ``s + 5`` after ``in_valid``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - row 0 input read
   * - 4, 18, 32, 47
     - ``X_i + 2^(k_i − 1) − S_i`` complete for rows 0 to 3
   * - 6, 20, 34, 49
     - ``a_i`` into the scaling multiplier
   * - 10, 24, 38, 53
     - ``v_i`` and every ``u_li``, as streams
   * - 12, 26, 40
     - product operands after rows 0, 1 and 2
   * - 13, 14, 28
     - input reads of rows 1, 2 and 3
   * - 58 (62), 59 (63)
     - ``z`` and ``ρ`` streams, ``β`` per bin, at one (two) layers
   * - 59
     - one layer: ``β`` into the divider and the coder
   * - 69, 78, 81, 83
     - two layers: mantissas, ``w``, ``q`` and ``p`` products
   * - 87, 91
     - two layers: shifts of ``q`` and ``p``, ``SINR_l`` into the divider and the coder
   * - 77 (109)
     - symbols and codes at one (two) layers, slicer
   * - 81 (113)
     - residual terms of bit 3
   * - 87 (120)
     - residual streams, ``RESIDUAL``

Inner products
~~~~~~~~~~~~~~

Row ``i`` of every vector leaves its pipeline in the same cycle, so the row's terms of ``β``, ``z`` and ``ρ`` are formed there, and each row's terms are added to a running sum that travels with the bin. At one layer a row takes three multipliers: ``β_i = Re² + Im²`` on one (``φ`` picks the part) and ``conj(u_i) · v_i`` on two. The three Karatsuba operations would leave one of the four slots free, so the two multipliers take the four real products instead, which need no split: the first ``Re u · Re v`` and ``Re u · Im v``, the second ``Im u · Im v`` and ``−Im u · Re v``, and their sum is the stream of the row's term. At two layers a row takes seven: ``β_1i`` and ``β_2i`` on two, ``ρ_i`` by the four real products on two, and ``z_1i`` and ``z_2i``, which share ``v``, by the six Karatsuba operations on three, laid out as the product stages of the whitening with ``conj(u_l)`` in place of the factor term.

Latency
~~~~~~~

``LATENCY``, from the ``in_valid`` cycle to the ``out_valid`` cycle, is a constant of each image, given by ``latency()`` in ``combiner_pkg`` and, for the model and the testbench, by ``COMBINER_LATENCY`` in ``model/cambric/passes.py``, which must agree. It does not depend on the data or on the gaps between passes. It must stay below 160 cycles so that the operand memories cover it. Bin 0's results wait two cycles for bin 1's, and both leave in the ``out_valid`` cycle.

``LATENCY`` is 95 cycles at one layer and 128 at two (``latency()`` in ``combiner_pkg``): bin 1 is at stage ``RESIDUAL`` in cycle ``RESIDUAL + 7``, and the output register adds one.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - scaled input ``X``
     - s38 with 25 fractional bits (units of y)
   * - row value ``a_i``
     - s18 with ``e_i − 1`` fractional bits
   * - whitened element ``v_i``, ``u_i``
     - s18.9, saturated to ±131071
   * - ``β``
     - u37 with 18 fractional bits
   * - ``z``, ``ρ``
     - s38 with 18 fractional bits
   * - SINR into the code and the divider
     - u37 with 18 fractional bits
   * - numerator into the divider
     - s38 with 18 fractional bits
   * - combined symbol
     - s12.10
   * - reciprocal ``r``
     - u18, ``r / 2^17`` in (1/2, 1]

In the rules below ``>>`` is an arithmetic shift (floor), ``sat_N`` clamps to the signed N-bit range and ``round(x / 2^k)`` means ``(x + 2^(k−1)) >> k``, which rounds half up.

We chose 9 fractional bits and 18 bits for the whitened elements from the full scenario run. With a strong interferer the rounding of each fed-back ``v_j`` is multiplied by ``|L_ij| / L_ii``, and 8 fractional bits lost up to 0.55 dB against the floating-point twin. Ten fractional bits in 18 bits saturate on the high-SINR scenarios.

Factor word
-----------

The factor word of a bin gives ``R + δI = 2^(2t) · L · L^H`` with ``L_ii = 2^10 / p_i`` and ``L_ij = o_ij / 2^16``, so whitening applies ``L_true^−1 = 2^−t · L^−1``. The model takes it as ``F[n, 17]``: columns 0 to 3 are ``p_0`` to ``p_3``, columns ``4 + 2k`` and ``5 + 2k`` are the real and imaginary parts of off-diagonal term k in the order (1,0), (2,0), (2,1), (3,0), (3,1), (3,2), and column 16 is ``t``.

Each pivot has an exponent ``e_i = min(max(msb(p_i), 10), 17)``, where ``msb`` is the position of the leading one (0 for 0). It sets the row shift ``k_i = 26 − e_i``.

Whitening
---------

The same forward substitution gives ``v = L_true^−1 y`` and ``u_l = L_true^−1 h_l``. For an input vector ``x`` (s16 per part) and every part separately:

1. ``X_i = sat_38(x_i · 2^(25 − t))``. For ``t > 25`` this is ``x_i >> (t − 25)``.
2. ``S_i = Σ_(j<i) o_ij · v_j``, exact complex products with 25 fractional bits.
3. ``a_i = sat_18(round((X_i − S_i) / 2^(k_i)))``.
4. ``v_i = sat_18(round(a_i · p_i / 2^(e_i)))`` with the symmetric bound ±131071, which is ``round(a_i · p'_i / 2^17)``.

The exponent trick in step 3 keeps ``a_i`` at the precision that step 4 needs. A small pivot gives a small ``L_ii``, a small row value and a large ``p_i``, and ``a_i`` then carries up to 16 fractional bits. The saturation of ``X`` at 38 bits never changes a result, because any ``X`` beyond it saturates ``a_i`` in either case.

Inner products
--------------

.. code-block:: text

   β_l = Σ_i (Re u_li)^2 + (Im u_li)^2
   z_l = Σ_i conj(u_li) · v_i
   ρ   = Σ_i conj(u_1i) · u_2i          (two layers)

All sums are exact and carry 18 fractional bits. ``β`` fits u37 and ``z`` and ``ρ`` fit s38, because every part of a whitened element is at most 2^17 − 1 in magnitude.

Reciprocal and division
-----------------------

The reciprocal table has 513 entries ``T[k] = round(2^26 / (512 + k))`` (so ``T[0] = 131072`` and ``T[512] = 65536``), computed by a function at elaboration. For a positive ``D``:

1. ``n = msb(D)`` and ``M = floor(D · 2^(18 − n))``, which lies in [2^18, 2^19).
2. ``k = (M >> 9) mod 512`` and ``φ = M mod 512``.
3. ``r = T[k] − ((T[k] − T[k+1]) · φ >> 9)``.

``r / 2^17`` approximates ``2^n / D`` to within about 2^−17. ``r`` reaches 2^17 when ``D`` is a power of two, so a multiplier takes ``r − 2^17`` (from −65536 to 0) and ``2^17`` times the other operand is added after the product, as for ``p'``.

The division of a complex numerator ``N`` (s38) by a real ``D`` (u37), both with the same number of fractional bits, gives the combined symbol:

1. ``N' = sat_18(round(N · 2^(15 − n)))``, exact when ``15 − n ≥ 0``.
2. ``s = sat_12(round(N' · r / 2^22))``, per part.
3. ``s = 0`` when ``D = 0``.

One layer
---------

``s = divide(z, β)`` and the SINR is ``β``.

Two layers
----------

The unbiased 2×2 MMSE in the whitened space is

.. code-block:: text

   SINR_1 = β_1 − |ρ|^2 / (β_2 + 1)      s_1 = (z_1 − ρ · z_2 / (β_2 + 1)) / SINR_1
   SINR_2 = β_2 − |ρ|^2 / (β_1 + 1)      s_2 = (z_2 − conj(ρ) · z_1 / (β_1 + 1)) / SINR_2

We work it out in block floating point. ``norm(x)`` of a complex s38 value is the smallest ``c ≥ 0`` for which both parts of ``x >> c`` fit s17, and the mantissa is ``x >> c``. With ``ρ_m, c_ρ = norm(ρ)``, ``z_lm, c_l = norm(z_l)`` and ``(n_l, r_l)`` the reciprocal of ``D_l = β_l + 2^18``:

1. ``w_1 = (ρ_m · r_2) >> 17`` and ``w_2 = (ρ_m · r_1) >> 17``, per part, both s17.
2. ``q_1 = Re ρ_m · Re w_1 + Im ρ_m · Im w_1``, and ``q_2`` likewise with ``w_2``.
3. ``SINR_1 = clamp(β_1 − min(sh(q_1, 2c_ρ − n_2), 2^37), 0, 2^37 − 1)``, and ``SINR_2`` likewise with ``q_2`` and ``n_1``.
4. ``p_1 = w_1 · z_2m`` and ``p_2 = conj(w_2) · z_1m``, exact.
5. ``N_1 = sat_38(z_1 − sat_39(sh(p_1, c_ρ + c_2 − n_2)))``, and ``N_2`` likewise with ``p_2``, ``c_1`` and ``n_1``.
6. ``s_l = divide(N_l, SINR_l)``.

``sh(x, s)`` is ``x · 2^s`` for ``s ≥ 0`` and ``round(x / 2^(−s))`` otherwise. The RTL forms ``w = floor(x · 2^(s+1))`` and then ``y − sh(x, s) = (2y − w) >> 1``, which is the same number with one adder less.

SINR code
---------

The code is ``clamp(round(40 · log10(SINR)) + 40, 0, 255)`` for ``SINR = S / 2^18``, exactly. It equals the number of thresholds ``τ_k ≤ S`` for ``k = 1 … 255``, with

.. code-block:: text

   τ_k = ceil(2^18 · 10^((2k − 81) / 80))

which is never an integer before the ceiling, so no value lies on a rounding boundary. The first and last thresholds are ``τ_1 = 26980`` and ``τ_255 = 60400414912``. The RTL finds the count by an eight-step binary search over a table of the 255 thresholds, which ``scripts/combiner_tables.py`` writes into ``rtl/combiner_sinr_rom.sv`` from the model with exact integer arithmetic.

Slicer
------

For modulation code ``q`` from 1 to 4 and each part ``S`` of the s12.10 symbol:

.. code-block:: text

   d = clamp(2 · (S >> (11 − q)) + 1, −(2^q − 1), 2^q − 1)

This is the nearest odd level of ``S · 2^(q − 10)``, and a symbol on a decision boundary takes the level above it. Codes 0 and 5 to 7 give ``d = 0``.

Residual
--------

With ``λ_l = d_l · 2^(4 − q_l)`` (a value from −15 to 15 per part, 0 for an unallocated layer):

.. code-block:: text

   E = 16 · y − Σ_l h_l · λ_l        (complex, exact)
   e = sat_16((E + 8) >> 4)

The RTL forms ``E + 8`` by shift and add, with no multipliers. The slicer gives each part of λ as a sign and a 4-bit magnitude. Four pipeline stages take one magnitude bit each, most significant first. The first forms ``2y + 1`` minus the terms ``± h`` whose bit 3 is set, which brings in the rounding half, and each of the next three doubles the running value and subtracts the terms of its bit, so the result is ``16y + 8 − Σ h λ``. At two layers the two layers' terms of a stage are added in the stage before, so that no stage has more than two adders in series. The final step is ``sat_16(E' >> 4)``.

Output word
-----------

``out_word`` is ``{Re s[11:0], Im s[11:0], code[7:0]}``. When ``out_info.out_valid`` is 0 the word is forced to zero. ``combine()`` of the model returns the words before this gate, and the caller applies it.

A factor store entry that no pass has written is all zero, because the store powers up to zero and the engine never writes an all-zero word (``t`` ≥ 3). With ``p_i`` = 0 every ``v_i`` and ``u_li`` is 0, so ``β``, ``z`` and ``ρ`` are 0, the SINR is 0 and every layer's word is zero: symbol 0 and code 0. The slicer then decides level +1 in both parts for an allocated layer, and the residual is formed from those decisions. A factor left by an earlier period at 816 bins gives an ordinary word instead. The datapath replaces the words of the edge bins after a change to 816 bins for that reason (datapath section, Band change), and the combiner itself does not look at the band.

Model
-----

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``combine(y, F, h, modulation, layers)``
     - ``(words int64[layers, n], e int64[n, 4, 2])``, bit-exact with the RTL
   * - ``combine_float(y, F, h, modulation, layers)``
     - ``(symbols, sinr, decisions, residual)`` in float64 with exact division, from the same factor word
   * - ``slice_decision(symbol, modulation)``
     - odd level per part of an s12.10 symbol
   * - ``sinr_code(sinr)``
     - code of a SINR in units of 2^−18
   * - ``whiten(x, F)``, ``reciprocal(d)``, ``divide(num, den)``
     - the steps above, for tests

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Use
   * - operand memories
     - one memory per reading stage, 22 DP16KD for the whitening, 8 or 11 for ``y`` and ``h`` of the residual and one for the pass record, LUT RAM for row head 0 and the modulation codes (under Operand memories)
     - factor operands, ``y``, ``h``, modulation codes and pass record
   * - long delays (``combiner_delay``)
     - LUT RAM rings from 6 stages and 8 bits, DP16KD rings for ``v_0`` of every whitening pipeline (1 or 2 DP16KD) and for the pair stage's ``z`` terms and ``z`` (3 DP16KD each)
     - values carried to a later stage, the block RAM rings read two cycles ahead of their output
   * - reciprocal table
     - 1 DP16KD per divider, 1024 × 18 with 513 entries, two read ports
     - ``T[k]`` and ``T[k+1]`` in one cycle, two-cycle read
   * - SINR thresholds
     - 255 × 36 in logic, one table per search step
     - pipelined binary search, one step per stage, each step reading both thresholds the next step may need

One layer has one divider. Two layers have two, one for ``w_l`` and one for the final division.

Resources and timing
--------------------

The budget is that of the specification's parts list: about 6,000 LUTs, 8 EBR and 18 multipliers per layer. The multiplier count of this structure is set by the work per bin and by the rule of two operations per multiplier and bin, 39 at one layer and 76 at two, and is above the parts list for that reason. With the other units' 71 multipliers the upgrade image uses 147 of the 156 MULT18X18D.

Every path must meet 163 MHz out of context, 33% above 122.88 MHz. The out-of-context runs use ``scripts/run_ooc.py`` with ``flow/ooc.tcl`` (``read_slang`` of ``rtl/*.sv``, ``synth_ecp5``) and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 163 --placer static --threads 1``:

.. code-block:: text

   python3 scripts/run_ooc.py --out build/ooc --seed 1 combiner_1l combiner_2l

We ran both images on seeds 1 and 2, first on commit 9ef06d5 and then on this revision's sources over it, before they were committed. DPR16X4 is counted from the netlist. The figures of this revision are these:

.. list-table::
   :header-rows: 1

   * - Image
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - MULT18X18D
   * - one layer
     - 8,427
     - 2,435
     - 16,231
     - 506
     - 9
     - 39
   * - two layers
     - 15,686
     - 4,933
     - 30,536
     - 806
     - 13
     - 76

The register behind each product of the three-product units and the early address copies add 946 flip-flops (6.2%) at one layer and 2,195 (7.7%) at two.

.. list-table::
   :header-rows: 1

   * - Image
     - Seed
     - Fmax on 9ef06d5, MHz
     - Fmax of this revision, MHz
   * - one layer
     - 1
     - 168.7
     - 189.0
   * - one layer
     - 2
     - 173.3
     - 187.9
   * - two layers
     - 1
     - 147.0 (missed)
     - 181.5
   * - two layers
     - 2
     - 142.0 (missed)
     - 174.2

On 9ef06d5 the worst two-layer path of seed 2 ran from a whitening product multiplier, through 3.4 ns of routing and a LUT, into the doubling and correction adder of ``combiner_op``. That of seed 1 ran through the two carry chains in series that formed the shift of ``p`` in the pair stage. The first is now broken by the fabric register after the product, the second by forming ``c_ρ + c_other`` and ``1 − n_other`` one stage ahead. The worst path at one layer was then the EBR read of the residual vectors (4.26 ns clock to output) into its fabric register, which left 0.8 ns of slack. That read now goes through the EBR output register (``runs/39-block-ram-output-registers``). At two layers the worst path of seed 1 is now the read of the row 3 head memory, from its own address copy through the LUT RAM and the bank select (0.6 ns of slack). That of seed 2 is an operand select of a row multiplier of the inner products (``second_mult``), whose LUT sits 3.5 ns of routing away from the multiplier (0.4 ns of slack).

With most operand memories and the longest delays moved to block RAM (commit cf65ee2), the same runs on seed 1 give:

.. list-table::
   :header-rows: 1

   * - Image
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - Fmax, MHz
   * - one layer
     - 8,350
     - 2,429
     - 16,518
     - 152
     - 33
     - 192.7 (188.6 on the revision before)
   * - two layers
     - 15,466
     - 4,795
     - 30,569
     - 327
     - 44
     - 166.7 (169.8 on the revision before)

The worst path at one layer is now the carry chain of the SINR coder's threshold compare. At two layers the row 2 head read (0.95 ns of logic and 4.94 ns of routing through the LUT RAM and the bank select) has gone, and the worst path runs from a product-term register behind its block RAM to a multiplier input of the third whitening pipeline, 5.38 ns of it routing. The term registers serve every pipeline, and a copy per pipeline would let each sit by its multipliers. On seed 2 the two-layer combiner reaches 162.6 MHz and misses 163 MHz by 16 ps, on the carry chain of the pair stage's SINR coder with 3.76 ns of routing. The revision before did not finish routing on seed 2 within 120 minutes (``runs/42-ebr-queues``).

The LUT count is above the 6,000 per layer of the parts list at both layer counts. LUT RAM adds about 6 LUT sites per DPR16X4, which is why the memories that give back the most of it per DP16KD are block RAM. The EBR count is 33 at one layer: 8 for ``y`` and ``h`` of the residual, 22 for the whitening memories, one each for the ``v_0`` delay, the pass record and the reciprocal table. At two layers it is 44, with 11 for the residual, 2 for ``v_0``, 6 for the pair stage's delays and a second reciprocal table.

Limits
------

- A whitened element saturates at ±256 per part, so ``β`` stays below 2^19 (57 dB), and a channel concentrated on one antenna saturates near 51 dB. The code saturates at 53.75 dB anyway.
- The whitened ``y`` is ``u`` times the transmitted symbol, whose corner points reach 1.326 in magnitude at 256-QAM. It saturates when ``|u_i|`` exceeds 193, which is a SINR of 45.7 dB on one antenna or 51.7 dB spread evenly over four. Above that the combined symbol is compressed and the outer points of 256-QAM are decided wrongly, and the residual then feeds an error into the covariance. The mean SINR of every scenario is below 39 dB in the full scenario run.
- The SINR is taken against the pilot, whose points have unit magnitude. The data points of ``d · 2^−q`` have a mean energy of 0.5 (QPSK) to 0.664 (256-QAM), so the SINR of a data symbol is 3.0 dB to 1.8 dB below the code. The two-layer solution uses the same unit energy in its ``+1`` terms, and the floating-point twin does the same.
- The RTL avoids named assignment patterns in function returns and member selects of packed struct arrays, which Icarus 13 does not elaborate, so that the four-state run can take the combiner's RTL.
