Front end: timing, NCO and prefix strip
=======================================

Each ``front_end`` serves two antennas (2·UNIT and 2·UNIT + 1). It takes the ADC samples that the capture readers deliver on the timeline, shifts them to 16 bits, rotates them by its own NCO and passes the 1,024 samples of each FFT window on to its FFT. Both antennas share one NCO and one set of three multipliers. A sample arrives every second cycle, so antenna 0 is rotated in one cycle and antenna 1 in the next, and the output carries one word per cycle during a window.

Ports
-----

.. list-table:: ``front_end`` (parameter ``UNIT``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - datapath clock and reset
   * - ``tl``
     - in
     - timeline; on ``tl.tick`` the samples of position (``tl.symbol``, ``tl.sample``) are on ``sample``
   * - ``sample[1:0]``
     - in
     - ADC samples of the two antennas, antenna 0 in element 0
   * - ``timing_adv[6:0]``
     - in
     - timing advance a, in samples
   * - ``nco_freq[31:0]``
     - in
     - phase step per sample, 2^32 is one turn
   * - ``out_valid``, ``out_antenna``
     - out
     - one word per cycle, antenna 0 then antenna 1 of each sample
   * - ``out_first``
     - out
     - antenna-0 word of sample 0 of a window
   * - ``out_stop``
     - out
     - with the last word of a window that a restart cuts short, or, with ``out_valid`` low, one cycle before the first word of a window that a restart delays (FFT section, Cut windows)
   * - ``out_symbol[7:0]``
     - out
     - symbol in frame of the window
   * - ``out_data``
     - out
     - rotated sample, ``cplx16_t``

Window
------

The window of symbol m is timeline positions m·1152 + 128 − a to m·1152 + 1151 − a, so it always lies inside the symbol's own 1,152 positions (a is at most 127). A tick is in the window when ``tl.running`` is set and ``tl.sample + a`` lies in 128 to 1151. The advance is taken from ``timing_adv`` on the tick of sample 0 of each symbol, which is never in a window, so a new value acts from the next whole window and a window always has 1,024 samples.

The word of window sample n (n = 0 to 1023, ADC sample ``tl.sample = n + 128 − a``) leaves for antenna 0 exactly 9 cycles after its tick and for antenna 1 one cycle later. A window therefore fills 2,048 consecutive cycles and is followed by 256 idle cycles. After a whole window the front end counts the ticks of the gap, and when the next window has not started at the tick at which it would start, 128 ticks after the window's last sample with the advance unchanged, a restart has delayed it, and ``out_stop`` marks that tick.

NCO
---

The phase accumulator is restarted on the ``tl.frame_start`` tick, so position s of the frame (s = 1152·m + ``tl.sample``) has the phase φ(s) = s · f mod 2^32. The frequency f is taken from ``nco_freq`` on the frame-start tick and holds for the whole frame. The accumulator adds f on every tick.

The rotation uses the 12-bit step p = φ[31:20], taken as the centre of its interval, θ = 2π (p + 1/2) / 4096. Because the step is truncated and the table is offset by half a step, the angle error is uniform within ±π/4096 and has no bias.

The table holds a quarter wave of 1,024 unsigned 17-bit words,

    S[r] = round(2^16 · sin(2π (r + 1/2) / 4096)),   r = 0 … 1023,

with ties rounded upward (no entry lies within 10^−6 of a tie, which ``scripts/fft_tables.py`` checks). S[0] is 50 and S[1023] is 65,536. With quadrant q = p[11:10] and r = p[9:0], s = S[r] and c = S[1023 − r]:

.. list-table::
   :header-rows: 1

   * - q
     - cos θ
     - sin θ
   * - 0
     - c
     - s
   * - 1
     - −s
     - c
   * - 2
     - −c
     - −s
   * - 3
     - s
     - −c

Rotation
--------

The output is the ADC value shifted left by 3, times exp(−jθ), rounded and saturated. With the ADC sample a + jb (s12 each), C = cos θ and W = −sin θ from the table (2^16 = 1):

    re = sat16((a·C − b·W + 2^12) >> 13)

    im = sat16((a·W + b·C + 2^12) >> 13)

where ``>>`` is the arithmetic shift and sat16 clips to −32,768 … 32,767. This is the same as taking (8a + j8b)(C + jW)/2^16 and rounding half up. The output magnitude cannot exceed 2^14·√2 (23,170), so the saturation never acts on ADC data.

The products come from three multiplies, C(a + b), a(W − C) and b(C + W), with re = C(a + b) − b(C + W) and im = C(a + b) + a(W − C). The 18-bit operands W − C and C + W stay below 92,682 in magnitude. The sums are exact, so the result equals the direct form bit for bit.

The phase step limits the spur level. An angle error of up to π/4096 gives an error vector of at most 7.7·10^−4 of the signal, about −62 dBc at worst and −67 dB on average for a signal with random phase.

Pipeline and memories
---------------------

The table is one DP16KD (1,024 × 17 bits, registered address and output). It is read twice per sample, s in the cycle after the tick and c in the cycle after that, and the folded C, W − C and C + W are registered once for both antennas. The multipliers have registered inputs and outputs, followed by one register for the sums and one for rounding and saturation.

Model
-----

``model/cambric/frontend.py`` gives ``FrontEnd(unit, timing_adv, nco_freq)`` (or ``FrontEnd(unit_cfg=dict)``) with:

- ``symbol(adc[2, 1152, 2], symbol_index) -> td[2, 1024, 2]``, the window of one symbol, bit-exact with the RTL;
- ``frame(adc[2, n·1152, 2]) -> td[n, 2, 1024, 2]``, the windows of a frame from its start;
- ``symbol_float(adc, symbol_index) -> complex[2, 1024]``, the exact rotation of 8·(a + jb) by exp(−j2πφ/2^32), for the floating-point twin.

The model takes one advance and one frequency per object. A change is modelled by a new object from the next symbol (advance) or frame (frequency), as the RTL applies it. ``SINE`` is the table above and ``rotator(phase)`` returns (C, W).

Resources and timing
--------------------

Synthesis of ``front_end`` alone gives 224 LUT4, 121 CCU2C, 34 PFUMX, 1 L6MUX21, 660 TRELLIS_FF, 3 MULT18X18D and 1 DP16KD (520 TRELLIS_COMB after packing). Out of context it reaches 178.16 MHz against the 163 MHz target:

.. code-block:: sh

   yosys -p "read_slang rtl/cambric_pkg.sv rtl/fft_tables_pkg.sv rtl/front_end.sv --top front_end; \
             synth_ecp5 -top front_end -json build/unit_a/ooc_fe/front_end.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/unit_a/ooc_fe/front_end.json \
     --out-of-context --freq 163 --placer static --threads 1

Verification
------------

A unit testbench (not part of the repository) drove ``front_end`` and ``fft1024`` together from a timeline with random ADC data, a frequency written in mid-frame and an advance written in mid-symbol (each acting from the next frame or symbol), advances 0 and 127, and ticks before the first frame start. Every front-end word (antenna, first flag, symbol and data) and every FFT word was compared with the model. It passed in Verilator over 6 and 8 symbols, in Icarus over 3 symbols, and on the synthesized netlists of both modules in Verilator over 3 symbols. Copies with the window edge moved by one sample, or with the phase not restarted at the frame start, failed it.

Not covered: a reset of the datapath domain in the middle of a window (the output then stops, and the FFT drops the partial window, see the FFT section), and ``tl.tick`` closer than every second cycle, which the timeline never produces.
