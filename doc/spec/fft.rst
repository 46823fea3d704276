1,024-point FFT
===============

``fft1024`` is a radix-2^2 single-path delay-feedback pipeline that transforms the windows of its front end's two antennas. The antennas are interleaved word by word, so every delay line holds both streams and is twice as long as for one antenna. The pipeline has ten radix-2 butterflies, BF2I and BF2II in turn, with delay lines of 1,024, 512, … , 2 words, and a twiddle multiplier after each BF2II except the last. Between stages a word is s18 + s18 with two fractional guard bits, so the integer range is that of the s16 port and only the last butterfly rounds to s16. It computes

    X[b] = 2^−S · Σ_n x[n] · exp(−j2π·b·n/1024)

with the rounding and saturation given below, S being the number of bits set in ``scale``. Bins leave in bit-reversed order and ``out_bin`` gives the natural bin number of each word.

Ports
-----

.. list-table:: ``fft1024``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - datapath clock and reset
   * - ``in_valid``, ``in_antenna``
     - in
     - input word and its antenna; antenna 0 then antenna 1 of each sample
   * - ``in_first``
     - in
     - antenna-0 word of sample 0 of a window
   * - ``in_stop``
     - in
     - the window being fed stops short, in the cycle that would have carried its next word
   * - ``in_symbol[7:0]``
     - in
     - symbol of the window, taken with ``in_first``
   * - ``in_data``
     - in
     - ``cplx16_t`` sample
   * - ``scale[9:0]``
     - in
     - bit i halves the output of radix-2 stage i (stage 0 at the input)
   * - ``out_valid``, ``out_antenna``
     - out
     - output word and its antenna
   * - ``out_bin[9:0]``
     - out
     - natural bin number b of the word
   * - ``out_symbol[7:0]``
     - out
     - symbol of the window the word belongs to
   * - ``out_data``
     - out
     - ``cplx16_t`` bin value

Word order and latency
----------------------

The pipeline advances only on valid words. A word's input position is t = 2n + antenna for window sample n. ``in_first`` sets n to 0, and n then follows the words, so a window may carry idle cycles anywhere. Every word moves one register per cycle through a fixed pipeline of 49 registers. The delay lines change only for valid words, so idle cycles do not disturb the transform.

The output word released by the input word at position t has output position τ = t + 2 (mod 2,048). Output position τ holds antenna τ[0] and bin b = bitrev10(τ[10:1]). Hence the words of window m leave while window m + 1 is fed:

- the first two (bin 0 of both antennas) leave with the last two input words of window m;
- the last one (bin 1023, antenna 1) leaves with input word t = 2045 of window m + 1;
- every output word leaves 49 cycles after the input word that releases it.

With the front end's continuous windows, the last output word of window m leaves **47 cycles after the last input word of window m + 1**, within the limit of 48. Bins of symbol m are therefore complete 2,304 + 47 cycles after the end of window m.

Cut windows
-----------

The output words of window m leave while the words of window m + 1 go in. A strobe restart, or a stop of the timeline, can end window m + 1 after P < 2,046 words. The front end then raises ``in_stop`` in the cycle that would have carried word P. A restart in the gap between the windows, after window m has ended whole, delays window m + 1 instead, and the front end counts the gap from the last sample of window m and raises ``in_stop`` with ``in_valid`` low in the cycle before word 0 of window m + 1 would have come. The gap is 128 ticks with the advance unchanged and moves with a new advance taken at sample 0. In both cases the FFT runs flush slots from the next cycle, one per cycle, that take the positions t = P … 2,045 that window m + 1 would have fed, with P = 0 for a window that never started, and window m + 1 counts as cut. The output words of window m therefore all leave, with the tag of window m, in the cycles that window m + 1 fed on time would have given them, and the bins of symbol m are complete on the usual schedule whatever follows. No word of a cut window leaves.

The stream of a window reaches stage i at position S_i = 2,048 − 2^(11−i) of the next window's feed and has left it at S_(i+1), with S_10 = 2,046 at the output. A flush slot at position t writes stage i only while t < S_i, since only then does it carry a word of window m into the stage, and it holds the stage's read and output while t < S_(i+1). The slots of the window after the cut, window m + 2, leave stage i untouched before their position S_i, so its early slots cannot overwrite what window m still needs, and no word of window m + 2 leaves before its position t = 2,046, where its own tag is released. A flush read of a stage address always comes more than P cycles before window m + 2 writes that address. Where a flush slot and a slot of window m + 2 meet in one stage in one cycle, both are in the lower half, the flush uses the read port and the output, and window m + 2 uses the write port.

Flush slots run only after the cut of a window that followed a whole window. When the window after a cut is cut in turn, no flush runs, since the window before it was itself cut and has nothing to send. A window that never starts is always flushed, as it follows a whole window. The flush needs ``in_stop``. A window that stops without it, or a new ``in_first`` in mid-window, leaves the earlier window's last words in the pipeline, and they never leave. A restart that cuts a window by k samples also moves the capture marks by k samples, which drops the antennas unless k is a multiple of 32 (capture section), so the pass of symbol m is then frozen and sends no words.

``out_symbol`` is the ``in_symbol`` of the window the word belongs to. ``out_valid`` is held low until the first window after a reset has started to leave, so the contents of the delay lines from before the reset never appear. The last window before the input stops at a window end stays in the pipeline until the next window pushes it out.

Butterflies
-----------

The input word is shifted left by two bits into s18 (exact). Radix-2 stage i has a delay line of D = 2^(10−i) words. A word at stage position u (its window position after the earlier delay lines) with u[log2 D] = 0 is written to the delay line, and the word read there leaves. A word with that bit set meets the delayed word d written D words earlier, the sum leaves and the difference is written back. In stage pair p = 0 … 4 (stages 2p and 2p + 1):

- BF2I (stage 2p): sum = d + x, difference = d − x.
- BF2II (stage 2p + 1): the incoming word is first multiplied by −j when its k1 bit (u[log2 D + 1]) is set. That is, x becomes (x.im, −x.re).

Every sum and difference v is formed exactly (19 bits) and then reduced per part. In stages 0 to 8 the result is s18 with two fractional bits:

    out = sat18((v + 1) >> 1)   when scale[i] is set,
    out = sat18(v)              otherwise,

where ``>>`` is the arithmetic shift and sat18 clips to −131,072 … 131,071. Stage 9 drops the guard bits in the same step, so the output is rounded once:

    out = sat16((v + 4) >> 3)   when scale[9] is set,
    out = sat16((v + 2) >> 2)   otherwise,

where sat16 clips to −32,768 … 32,767. In a halving stage among 0 to 8 only v = 262,143 saturates. Stage 9, when it halves, saturates only for v ≥ 262,140. The ``out_data`` word is the low 16 bits of each part.

Where the difference is reduced depends on the delay line:

- Stages 0 to 5 (block RAM) reduce the difference before it is written, so the line holds s18 words. The word that leaves from the line goes through the sum adder and its reduction with the incoming operand, the rounding half and the halving held at zero, which pass it unchanged, so no multiplexer follows the reduction.
- Stages 6 to 9 (LUT RAM) write the exact 19-bit difference and reduce it when it leaves, with the same adder as the sum. Their lines are 38 bits wide and need no logic on the write side, which lets the two-word line of stage 9 be written in the cycle after its word.

The result is the same as long as ``scale`` is steady. A change of ``scale`` reaches a stored difference of stages 6 to 9 when it leaves, up to D words after it was formed, where stages 0 to 5 used the value at the time of the write. The model has no change of ``scale`` in it, so the windows in the pipeline at the change do not match it in either design.

Twiddle multipliers
-------------------

After the BF2II of pair p = 0 … 3 each word is multiplied by W = exp(−j2π·e/R), R = 1024/4^p. A word at output position u of that BF2II has, within the R samples of its sub-transform, k1 = bit 9 − 2p, k2 = bit 8 − 2p and n3 = the bits below (of u[10:1]), and e = n3 · (k1 + 2·k2), so e < 3R/4.

The twiddle comes from a quarter-wave cosine table of Q = R/4 + 1 unsigned 17-bit words,

    C[i] = round(2^16 · cos(2π·i/R)),   i = 0 … R/4,

with ties rounded upward (no entry lies near a tie). With the quadrant q = e div (R/4) and r = e mod (R/4), ``near`` = C[r] and ``far`` = C[R/4 − r]:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - near
     - far
   * - 1
     - −far
     - near
   * - 2
     - −near
     - −far

The twiddle is c = cos and w = −sin, as s18 with 2^16 = 1. The product of the s18 word x = a + jb is

    re = sat18((a·c − b·w + 2^15) >> 16)

    im = sat18((a·w + b·c + 2^15) >> 16)

from four 18 × 18 multiplies, one MULT18X18D each. The three-multiply form would need a 19-bit pre-added operand (a + b), which the multiplier cannot take. Every product and both sums are exact (|a·c − b·w| ≤ 2^34 fits 36 bits).

The RTL does not fold the quarter wave at run time. Each pair has a table of R words {c, w} (s18 each) indexed directly by the sample position {k1, k2, n3}, generated from the quarter-wave table and the fold above, so its values are exactly those of the fold. This removes the exponent product, the quadrant multiplexers and the negations from the datapath. The table of pair 0 takes two DP16KD (1,024 × 18 each), pairs 1 and 2 one each, and the 16 words of pair 3 are logic.

Stage scaling
-------------

Each FFT takes ``FFT_SCALE`` into a register of its own, the second one inverted so that synthesis does not merge the two copies into one register fed to both FFTs. We set ``FFT_SCALE`` to **0x07F** by default: stages 0 to 6 halve, stages 7 to 9 do not. The front end delivers at most 2^14·√2 in magnitude. A halving butterfly never raises the largest magnitude, and the twiddles only rotate, so stages 0 to 6 cannot saturate on front-end data. The unscaled stages at the end grow a noise-like signal by 2^1.5 in rms.

The guard bits sit below the s16 integer range, so the saturation levels of every stage, and this headroom, are those of an s16 pipeline. For a noise-like input of σ rms per part, the output has 2^(5 − S)·σ rms per part, which is σ/4 for 0x07F:

.. list-table::
   :header-rows: 1

   * - Input per part
     - Output rms per part
     - Headroom to 32,767
   * - 2^12 (nominal, ADC at 2^9)
     - 1,024
     - 30 dB
   * - 2^14 (12 dB above)
     - 4,096
     - 18 dB (8σ)

Rounding half up with a single dropped bit adds 1/4 of an s18 step (1/16 LSB of the output) on average in each halving stage that rounds, and the final rounding adds 1/8 LSB. The offsets collect in the bins next to DC. At the default scale the mean error per part is about 2.6 LSB at bins 0 to 7 and 1,016 to 1,023, 1.0 LSB on average over bins 1 to 127 and 0.25 LSB at the median bin, against a signal of 1,024 rms. It is the same in every symbol and on every antenna.

Quantization
------------

We bound the error of the fixed-point output against the exact scaled DFT of the same input, per part and without saturation, by carrying three figures through the stages, in LSB of the output:

- The halving in stages 0 and 1 is exact, because the input carries two zero guard bits and each halving uses one of them. A full stage before the first twiddle doubles the three figures, which are still zero.
- Stages 2 to 8: a halving stage adds 1/8 to the worst case, 1/16 to the bias and 1/256 to the variance, which it first halves. A full stage is exact and doubles all three.
- Stage 9 halving: worst case + 1/2, bias + 1/16, variance halved + 21/256. Stage 9 full: worst case doubled + 1/2, bias doubled + 1/8, variance doubled + 5/64.
- A twiddle multiplies the worst case and the bias by √2 (a rotation can move the whole error into one part) and adds 1/8 to the worst case for the rounding and 1/2 for the table error. It adds 1/192 to the variance.

.. list-table:: Bounds and measurement at the default scale (256 windows of front-end noise, 2^12 and 2^14 rms)
   :header-rows: 1

   * - Figure, LSB per part
     - Bound
     - Measured at 2^12
     - Measured at 2^14
   * - Largest error
     - 45.28
     - 3.78
     - 3.82
   * - Largest mean error of a bin
     - 5.66
     - 2.67
     - 2.64
   * - Noise rms
     - 0.432
     - 0.407
     - 0.408

The same rules give these bounds at other scales:

.. list-table::
   :header-rows: 1

   * - ``scale``
     - Largest error
     - Largest mean
     - Noise rms
   * - 0x3FF
     - 6.71
     - 0.905
     - 0.296
   * - 0x03F
     - 84.74
     - 9.78
     - 0.571
   * - 0x155
     - 52.18
     - 4.43
     - 0.361
   * - 0x2B6
     - 29.61
     - 2.65
     - 0.327
   * - 0x000
     - 549.69
     - 0.125
     - 1.360

No output word was at full scale at either level. The measurement reads its input through the front-end model (ADC noise clipped at 12 bits), because arbitrary s16 words of magnitude above 2^14·√2 can saturate a twiddle. At 0x07F the noise is 1.21 LSB rms without guard bits and 0.41 LSB with them. The part from the stages falls by 12 dB (1.43 to 0.09 LSB²), and the 5/64 LSB² of the single rounding to s16 remains, so the total falls by 9.4 dB. At bin 0, which meets only trivial twiddles, the mean error with random low input bits is 2.625 LSB at 0x07F (five rounding halvings of 1/16, doubled three times, plus 1/8).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Kind
   * - Delay lines, stages 0 to 5
     - 1,024, 512, 256, 128, 64 and 32 words of 36 bits (shaped s18 differences)
     - 7 DP16KD (``block_ram``, 512 × 36, or 1,024 × 18 for stage 0), read two cycles ahead into the EBR output register, written three cycles after the word
   * - Delay lines, stages 6 to 9
     - 16, 8, 4 and 2 words of 38 bits (exact s19 differences)
     - 40 TRELLIS_DPR16X4, asynchronous read, written in the cycle after the word
   * - Twiddle tables, pairs 0 to 2
     - 1,024, 256 and 64 words of 36 bits
     - 4 DP16KD
   * - Twiddle table, pair 3
     - 16 words of 36 bits
     - logic

Every delay line longer than 16 words is in block RAM. The lines of stages 4 and 5 use only 64 and 32 of the 512 words of their DP16KD, which the estimate of 14 block RAMs per FFT in the Parts table of the requirements leaves room for. In LUT RAM they took 54 TRELLIS_DPR16X4 and the multiplexers behind them.

A block RAM line is read two cycles before its word arrives, so the EBR output register is the operand, and is written from the shaped difference three cycles after the word. An address is therefore written five cycles after its read and read again D − 5 cycles after that (later still with idle cycles), and with D ≥ 32 a read never meets a write to its address. The read is enabled only for a slot that holds a word, because an idle slot's position can equal the address of a word being written; with idle cycles inside a window the unit bench found such reads at the address being written until the enable was added. The lines have no collision bypass. A LUT RAM line is read asynchronously by the word's own position and written at the end of the following cycle, which the next read of the address, D ≥ 2 words later, sees.

The tables are generated by ``scripts/fft_tables.py`` from ``model/cambric/fft.py`` and ``model/cambric/frontend.py`` into ``rtl/fft_tables_pkg.sv``. ``scripts/fft_tables.py --check`` fails when the file differs from the model.

Model
-----

``model/cambric/fft.py`` gives:

- ``fft1024(x[..., 1024, 2], scale) -> bins[..., 1024, 2]``, natural order, int64, vectorized over all leading axes and bit-exact with the RTL;
- ``fft1024_stream(x, scale)``, the same in output (bit-reversed) order;
- ``fft1024_float(x, scale)``, the exact DFT times 2^−S for the floating-point twin, on complex ``[..., 1024]`` or pairs ``[..., 1024, 2]``;
- ``DEFAULT_SCALE`` = 0x07F and the table functions ``twiddle_quarter``, ``twiddle_rom`` and ``twiddle``.

Resources and timing
--------------------

The unit is measured out of context with

.. code-block:: sh

   python3 scripts/run_ooc.py --out build/ooc fft1024

which runs ``flow/ooc.tcl`` (``read_slang`` of ``rtl/*.sv``, ``synth_ecp5 -top fft1024``) and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 163 --placer static --threads 1``, seed 1. A CCU2C counts as two LUTs in the total. The earlier design is the one recorded in ``runs/05-ooc`` (commit 7db2e91), and its figures were reproduced by the same command on that RTL. The estimate is the one per FFT in the Parts table of the requirements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Earlier design
     - This design
   * - LUT4
     -
     - 8,031
     - 1,712
   * - CCU2C
     -
     - 970
     - 788
   * - LUTs in total
     - 4,400
     - 9,971
     - 3,288
   * - PFUMX, L6MUX21
     -
     - 3,251, 1,864
     - 70, 18
   * - LUT RAM (TRELLIS_DPR16X4)
     -
     - 90
     - 40
   * - TRELLIS_FF
     -
     - 3,444
     - 3,100
   * - DP16KD
     - 14
     - 7
     - 11
   * - MULT18X18D
     - 16
     - 16
     - 16
   * - Fmax out of context (target 163 MHz)
     -
     - 172.59 MHz
     - 174.2 MHz

The critical path of this design ran from the data output of a delay-line DP16KD to its read register in the fabric (4.26 ns clock to output, 1.48 ns routing). The delay lines now read through the EBR output register (``runs/39-block-ram-output-registers``).

Most of the earlier LUTs were in the butterflies, 625 to 860 LUT4 each when synthesized with the hierarchy kept. Every bit of the sum and of the difference written back was a function of the halving select, the three top bits that decide saturation, the upper-half multiplexer and the delayed or incoming word, and synthesis built each from several LUT4 and the wide multiplexers. We changed the following:

- The upper-half multiplexers moved in front of the adders, into the operand registers. The incoming operand is zero in the lower half (a synchronous reset), and the base of the difference is the incoming word there, so no multiplexer follows the shaping.
- The negative limit of the saturation is loaded through the synchronous set and reset of the output and write registers.
- The sum and, in the block RAM stages, the difference are registered before they are shaped, so a butterfly takes three cycles: operand registers, sum register, shaped output register. Release run 21 (``runs/46-release-r21``) placed the operand registers of two butterflies of the upgrade 63 to 85 tiles from their adders, and the route, the 20-bit carry chain, the overflow decode and the synchronous set and reset behind it then took 8.59 and 8.83 ns in one cycle. Out of context the FFT went from 178.7 to 190.3 MHz with 3,666 flip-flops (was 3,100), 1,598 LUT4 and 788 CCU2C (``scripts/run_ooc.py``, seed 1, RTL of 7e215fd), and reached 194.1 MHz with the read enable of e94516a (Memories). In the twenty-second release run no butterfly path limited any seed (``runs/48-release-r22``).
- The twiddle multiplier of pair 2 (behind stage 5) registers its rounded sums before it saturates them, so it takes five cycles instead of four and the FFT 49 instead of 48. In the twenty-second release run the worst path of upgrade seed 1 ran from that twiddle's sum register beside its multipliers at (30, 9) to the rounding carry chain at (32, 69), which the placer had put with the next butterfly (7.49 ns, 4.21 ns of it the route). The rounding register lets the route start and end at registers. Out of context the FFT reached 197.0 MHz with 3,718 flip-flops (194.1 MHz and 3,666 on db3ec8a, ``scripts/run_ooc.py``, seed 1), and its worst path is still a twiddle table read without the EBR output register. The other twiddles keep four cycles. The limit of 48 would take one more such register, with no cycle of margin left.
- The −j turn of BF2II feeds the inverted real part to the adders and supplies the missing one as their carry, so it needs no negation adder.
- The LUT RAM lines of stages 6 to 9 hold exact differences, which removes their write shaping, and stages 6 and 8 (and the real part of stage 7) add the rounding half as the carry of the sum adder rather than by an adder of its own.
- The delay lines of stages 4 and 5 moved into block RAM, and the block RAM lines lost their collision bypass (``no_rw_check``, see Memories).
- The twiddle tables hold the twiddle of every sample position, which removes the exponent product, the fold multiplexers and two negations from each twiddle multiplier.

The same synthesis with the hierarchy kept (``read_slang --keep-hierarchy``, ``synth_ecp5 -noflatten``) gives the split below. It counts more than the flat synthesis of the runner because nothing is shared or removed across the module boundaries.

.. list-table:: LUT4 and CCU2C per module, hierarchy kept
   :header-rows: 1

   * - Module
     - Earlier design
     - This design
   * - ``fft_bfly``, stages 0 to 5 (each)
     - 783 to 860, 60 to 70
     - 232 to 248, 60
   * - ``fft_bfly``, stages 6 to 9 (each)
     - 625 to 795, 60 to 70
     - 155 to 228, 40 to 60
   * - ``fft_twiddle`` (each)
     - 98 to 175, 76 to 81
     - 34 to 60, 58
   * - ``fft1024`` own logic
     - 67, 55
     - 65, 55

The twiddle multipliers are instantiated as MULT18X18D with their own input and output registers (under ``SYNTHESIS``), because synth_ecp5 leaves the multiplier registers in the fabric and the path from fabric to DSP then reaches only 157.8 MHz.

Verification
------------

For the earlier design, a unit testbench (not part of the repository) fed random windows (Gaussian at 2^12 and 2^14, uniform over s16, full-scale tones, and ±full-scale words that drive the saturation) and compared every output word (antenna, bin, symbol, data) with ``fft1024``. It passed in Verilator at scales 0x07F, 0x000, 0x3FF, 0x155, 0x2B6, 0x200, 0x0AA and 0x3F8, with random idle cycles inside windows (up to 20%) and with gaps of 0, 3, 7 and 256 cycles, on up to 8 windows. The run at 0x3F8 with ±full-scale words reaches the one saturating value of a halving stage. It passed in Icarus on 3 windows, and on the synthesized netlist (DSP primitives with their registers) in Verilator on 3 windows. Copies with the final rounding half changed, with a wrong saturation value in a twiddle, or without the saturation of a halving stage, failed it.

For this design, a unit testbench of the same kind (not part of the repository) compared every output word with ``fft1024`` of the model and, cycle by cycle, with the trace of the earlier RTL on the same input. It passed in Verilator on 18 runs of 3 to 8 windows at scales 0x07F, 0x000, 0x3FF, 0x3F8, 0x155, 0x2B6, 0x200 and 0x0AA, with Gaussian, uniform, full-scale tone and ±full-scale input, idle cycles of up to 20% and gaps of 0, 3, 7 and 256 cycles. The output words, their cycles, ``out_valid``, ``out_bin``, ``out_antenna`` and ``out_symbol`` were identical to the earlier RTL in every run, so the latency is unchanged. It also passed on the netlist of the out-of-context synthesis with the cell models of the gate-level smoke run, on four of those runs, and in Icarus on two (0x07F and 0x3F8, 3 windows each). Copies with a wrong positive limit in stages 0 to 8, without the rounding carry of the real part in stages 6 to 8, or with one wrong word in the table of pair 2 failed it (571, 1,226 and 1,536 wrong words). The top-level cases ``short_768_1l`` and ``short_816_2l`` pass with this design. The other top-level cases, the gate-level smoke run and the four-state run of the whole image were not repeated for it.

The unit bench ``tb_fft`` (``scripts/run_unit_tb.py``, part of the test command) checks the unit against ``fft1024`` of the model word by word and cycle by cycle: every output word's data, antenna, bin and symbol in exactly the 49th cycle after the input word that releases it, and ``out_valid`` low in every other cycle after a reset. Its first 32 runs cover scales 0x07F, 0x000, 0x3FF, 0x3F8, 0x155 and 0x2B6, with Gaussian (2^12 and 2^14), uniform s16, full-scale tone and ±full-scale input, continuous windows, gaps of 0, 3, 7 and 256 cycles, 5 to 20% idle cycles inside windows, and two resets in mid-traffic. The ±full-scale runs reach the saturating value of halving stages at every scale that halves, and clip the full stages and stage 9 (counted with an instrumented copy of the model). On the RTL of 7e215fd it stopped on the block RAM model's collision check (read and write of one address in one cycle, in runs with idle cycles inside windows), which the read enable above removed. Copies with the positive limit of stages 0 to 8 lowered by one, or with every output one cycle late, failed it (26,962 and 249,439 wrong words). It does not cover the second unit's inverted scale register, a scale change with windows in the pipeline, scales 0x200, 0x0AA and 0x03F, or Icarus and the netlist.

Its other 43 runs cut windows short, with ``in_stop`` on the last word as the front end gives it. Each of 35 runs cuts five windows, each after two whole windows, at one of the cut points P = 2, 64, 128, 512, 768, 1,000, 1,024, 1,026, 1,536, 1,984 and 2,046 words and every multiple of 64 up to 1,984, with gaps of 1, 2, 7, 256 and 300 idle cycles before the next window. Every word of the window before the cut must leave with its symbol in the cycle that the cut window's later words would have given it, and no word of the cut window may leave. Eight runs cut two windows in a row and check every word that leaves against the model's word of the window whose symbol it carries. Every cycle it also checks that a flush slot and an input slot never both write a stage, and that where a flush read and an input write share a stage both are in the lower half. The same runs without ``in_stop``, on the RTL of 6cfd657, which has no flush, failed with 178,960 words of the windows before the cuts missing, and a copy of the new RTL whose flush slots also write where they should only read failed the stage check.

Nine more runs leave out 14 windows altogether, each after a whole window. In the cycle before the missing window's word 0 would have come, the bench raises ``in_stop`` with ``in_valid`` low, and the next window starts 1, 2, 64, 128, 192 or 256 cycles after that word 0, or 16, 173, 283, 311, 379, 404, 484 or 486 cycles after it (drawn at random up to 600). The stop takes the last cycle of the run's usual gap between windows, which is 256 idle cycles in six runs and 1, 3 or 7 in the others, and two runs have 5 to 20% idle cycles inside windows. Three runs leave out the window right after the first one after a reset, and five leave out two windows, with one whole window between them in two runs and two or three in the others. Every word of the window before a missing one must leave with its symbol in the cycle that a window of 2,048 words starting in the cycle after the stop would have given it, no word may leave for the missing window, and the window after it must leave whole with its own symbol at its usual cycles. The stage check applies to these runs as well.

The bench checks 1,035,957 words one by one and 49,168 by symbol in about 15 s.

Not covered: a stop without ``in_stop`` (Cut windows), and a missing window right after a short or missing one.
