Receiver model
==============

The fixed-point model follows the receiver pass by pass, from the 12-bit samples of the four antennas to the output words and flags of every symbol and layer. It calls the unit models of ``model/cambric`` in the order of the pass chain, so a change in a unit's arithmetic reaches the model top without any change here. A floating-point twin runs the same passes, banks and event rules with exact arithmetic, and the two are compared on the team's interference scenarios.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``top``
     - ``Receiver(cfg)``, ``ReceiverConfig``, ``AllocationTable``, ``Event``, ``SymbolOutput``
   * - ``float_twin``
     - ``FloatReceiver(cfg)``, a ``Receiver`` whose arithmetic hooks are float64
   * - ``scenarios``
     - the interference scenarios, the transmitter and channel, ``measure_sinr``
   * - ``stimulus``
     - testbench case folders
   * - ``formats``
     - packing of output, ADC, covariance and factor words in the ``cambric_pkg`` layouts, used-bin map
   * - ``frontend``, ``fft``, ``pilot``, ``passes``, ``covariance``, ``factor``, ``combiner``, ``link``
     - unit models, each bit-exact with its own RTL

``Receiver.run(adc, first_sample, frames)`` takes ``adc`` as ``int64[4, samples, 2]`` (I, Q), where index 0 is timeline position ``first_sample`` of frame 0. Position n of frame F is ADC sample ``F · frame_len · 1152 + n`` after the first marked sample, or, with ``frame_lens``, the sample after the symbols of the frames before F, in either case moved by the strobe restarts among the events. It returns one ``SymbolOutput`` per symbol of every frame, in transmit order, with the frame count that the link sends, the symbol in frame, the valid and pilot flags, the band of the symbol, the words ``int64[layers, N]`` of that band (all zero when invalid) and the count of bins whose factorization hit the pivot floor. State carries over from pass to pass and frame to frame, and every store starts at zero.

The band is taken per frame. The covariance, factor and estimate stores, and the stored first pilot, are arrays over the 816 bins of the grid (``cov[816, 16]``, ``fac[816, 17]``, ``est[2, layers, 816, 4, 2]``, ``first_pilot[2, 816, 4, 2]``), and a pass at N bins reads and writes grid bins g = k + 24 (768 bins) or g = k (816 bins), ``passes.grid_bin(k, band)``. The other grid bins are left as they are.

For symbol m of a frame the model does the following:

1. Cuts positions m·1152 to m·1152 + 1151 of each antenna, zeroes an antenna that is lost, and runs the two front ends (antennas 0 and 1, 2 and 3) and the FFTs. The front end cuts the window from the timing advance of its own unit.
2. Takes the used bins of the symbol's band in pass order ``k`` as ``y[N, 4, 2]``.
3. Steps the pass controller with the frame, the symbol, the band of the symbol's frame and the clean flag. A symbol is clean when every antenna is ok from its first sample to the first sample two symbols later, which covers its capture and its pass.
4. Combines y with the factor store (factor of R_{m−2}), the estimate bank ``est_bank`` and the modulation codes of the table bank ``table_bank``, the stores taken at the grid bins of the band.
5. Updates the covariance store with the residual when ``cov_write`` is set, and factors the old word R_{m−1} + δI into the factor store. The factor store is written on every pass.
6. On pilot 0 stores y in the bank not in use. On pilot 1 writes the estimates of that bank from the stored y and this y.
7. Sends the words when ``out_valid`` is set and zeros otherwise. When ``edge_zero`` is set it also sends zeros for k = 0 to 23 and 792 to 815.

Every frame of the run starts at a strobe. With ``frame_lens`` each frame has its own length, the strobe that ends a frame shorter than ``FRAME_LEN`` is a strobe restart (``passes.strobe_restarts`` counts them as ``SLIP_COUNT`` does), and a frame longer than ``FRAME_LEN`` is refused, because the datapath would start a frame by itself there. The link numbers the symbols by its own timeline (``link.timeline_starts`` and ``link.timeline_numbers``), which starts a frame at every strobe and, between strobes, after as many symbols as lay between the last two strobes (link section, Link timeline and release). A symbol whose number there differs from the datapath's fails the slot check. It is sent invalid with zero words, without the pilot flag, and with the link's frame count and symbol number. With equal strobe spacing the two timelines never part.

Before the passes of a frame's symbols L − 2 and L − 1 (L the frame length) the model applies the start of the next frame with ``PassController.frame_start``, which takes the ``BAND`` value written by then, because on an undisturbed timeline the next frame starts between the frame events of symbols L − 3 and L − 2. The passes of symbols L − 2 and L − 1 keep the band of their own frame.

The allocation tables are ``AllocationTable`` records with the bin map ``int64[N, 2]`` of the band the table is meant for (terminal of layer 1 and layer 2, 0 unallocated) and the terminal table ``int64[256]`` (0 QPSK to 3 256-QAM). The two banks are 816 rows deep and take a table as the host's writes do (``AllocationTable.load``): the table's own rows and the entries of the terminals it uses, so a 768-bin table leaves rows 768 to 815 as they were. ``ReceiverConfig.table_swaps`` lists ``(frame, table index)``. The model loads each table into the bank not in use and requests its swap once the previous swap has taken place, so only one request is pending at a time, as in the hardware.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Default
     - Meaning
   * - ``layers``, ``bins``, ``frame_len``
     - 1, 768, 32
     - image, ``BAND`` before the first frame (768 or 816) and symbols per frame
   * - ``frame_lens``
     - empty
     - symbols from the strobe of each frame to the next, the last one for every later frame, and ``frame_len`` for all frames when empty. Fault events cannot be combined with it
   * - ``frame_len_writes``
     - empty
     - ``(frame, symbol, value)``, a ``FRAME_LEN`` write during that symbol, taken at the next frame start
   * - ``band_writes``
     - empty
     - ``(frame, symbol, bins)``, a ``BAND`` write that reaches the datapath during that symbol, after the frame's start. A write in the cycle of the start of frame f is given as ``(f, 0, bins)``, because that start does not see it either.
   * - ``fft_scale``
     - 0x07F, the FFT section's default
     - stage scaling, in register units
   * - ``cov_mu``, ``loading``, ``pivot_floor``
     - 4, 0x400, 0x100, the datapath's power-up values
     - the settings registers, in register units
   * - ``timing_adv``, ``nco_freq``
     - (0, 0), (0, 0)
     - per front end, antennas 0 and 1 first
   * - ``latency``
     - 2,400
     - link cycles, used for the reference-loss gap and written into cases
   * - ``tables``, ``table_swaps``
     - empty
     - allocation tables and their swaps
   * - ``events``
     - empty
     - fault events below

Events
------

Events let the model follow the testbench's fault cases. Their frames count from the first frame of the run. In the output, a symbol whose pass ran carries the datapath's frame count, which restarts at 0 after a datapath reset, and a symbol without a pass carries the link's own count, as the link sends them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields
     - Model behaviour
   * - ``antenna_lost``
     - ``frame``, ``symbol``, ``antenna``, ``end_frame``
     - the antenna reads zero and is not ok from that symbol until the start of ``end_frame``, when the capture restarts
   * - ``antenna_slip``
     - ``frame``, ``antenna``, ``samples``
     - from that frame on, the antenna's timeline positions hold the stimulus samples moved by ``samples``, as when an ADC off frequency has its frame mark moved
   * - ``dp_reset``
     - ``frame``, ``symbol``, ``pair``, and optionally ``cov_pairs``, ``factor_pairs``, ``estimate_pairs``
     - the reset cuts the pass of that symbol, which runs in the timeline's symbol m + 2. ``pair`` pairs of it reached the output slots and are sent with the pass's flags, the rest of the symbol as zeros. The other counts give the pairs written to each store (``pair`` when absent), which differ by the units' latencies. No pass runs until the next frame start after the reset, those symbols are sent invalid without the pilot flag, and the pass controller is reset, so the state stays frozen until two clean pilots. With ``pair`` 0 the slot never took the pass's tag, so that symbol is sent invalid too, without the pilot flag and with the link's frame count.
   * - ``reference_lost``
     - ``frame``, ``symbol``, ``end_frame``
     - both domains are held from the passes that would run after the loss until the start of ``end_frame``. Symbols whose last word the link has not sent by the loss are missing from the output, and the link frame count restarts at 0 at ``end_frame``.
   * - ``strobe_restart``
     - ``frame``, ``symbol``, ``samples``
     - a strobe away from the natural frame start restarts both timelines at that sample of that symbol, and the next frame starts there. With ``symbol`` 0 the frame itself moves and keeps its number. Later frames follow at the frame length. A symbol that the restart cuts short gets no pass and is not sent. The terminals keep the natural frame starts, so a frame may move by less than half a symbol (``strobe_positions`` in ``top.py``). Moves by whole symbols are given with ``frame_lens`` instead, which this event cannot be combined with.
   * - ``write``
     - ``frame``, ``symbol``, ``writes``
     - register writes made by the testbench during that symbol (table loads before a later swap). The model already holds the tables in its configuration.

Band change
-----------

A ``BAND`` write in ``band_writes`` at symbol s of frame f is made during that symbol on the timeline, so it is in the register at the start of frame f + 1, and ``frame_start`` takes it by the rule of the datapath section (Band in use): at the next frame start, or while a table swap is pending only at the start of the frame that it names. A swap request that was pending at the start of its frame becomes due and is taken by the first data pass whose symbol ended after that frame start, so ``step`` is told whether the frame start came before the pass's symbol end. ``reset()`` keeps the band in use, the due flag, the band of the last pass and the bands of the two estimate banks, and frame numbers restart at 0 as for the table swaps.

For each pass the controller sets ``edge_zero`` when the pass is at 816 bins and either the pass before it ran at 768 bins or the estimate bank that it combines with was written by a pilot-1 pass at 768 bins. A change from 768 to 816 bins at frame n therefore gives zero words in bins 0 to 23 and 792 to 815 of the two pilot symbols of frame n, and the data symbols of frame n use the new table and the estimates of frame n. The edge bins of the grid keep their covariance and factor words while the band is 768 bins.

The band of each symbol is ``SymbolOutput.band`` (``bins`` gives N). A symbol without a pass, or whose pass was cut before its first pair reached the output slot, fails the slot check and takes the band of the latest pass that ran, 768 bins before the first. Below the latency floor every symbol fails the check and is released before its own count reaches the link; ``link.release_band`` gives the band of the latest pass whose band the link has seen at the release. That band reaches the link 14 datapath cycles ahead of the count step, so the pass of a symbol a is seen when L + 1,728·(s − a) is at least ``link.band_floor`` (10 or 11 link cycles under the latency floor). One cycle under that the routed delay decides, and the model raises an error there instead of guessing. The link checker applies the same rule to the expected symbols of a case run below the floor. The link follows each symbol's band. ``link.latency_active(register, bins)`` is taken with the symbol's own N, ``release_schedule`` takes one N per symbol, and the reference-loss gap uses the N of each symbol. ``expected.txt`` lines have the N words of their own symbol.

Floating-point twin
-------------------

``FloatReceiver`` reads the same ADC samples, since the ADC is part of the channel. The front end rotates exactly, the FFT is exact with the same stage scaling as a single factor, the estimates are exact halves, the covariance is averaged in y units squared, the factorization is an exact Cholesky of R + δI with the loading and the floor rule of the fixed-point engine, and the combiner divides exactly. The twin's combiner is its own (``combine_exact``), because the unit's ``combine_float`` works from the integer factor word. It solves by forward substitution and uses the unbiased 2x2 MMSE of the combiner section, SINR_1 = β_1 − |ρ|²/(β_2 + 1) and ŝ_1 = (z_1 − ρ z_2/(β_2 + 1))/SINR_1, and the same slicer rule. Nothing is rounded or saturated. The pass lag, bank switching, freezing and events are shared code, so the two differ only in arithmetic. The twin's stores are on the same 816-bin grid, and its factor store starts at the identity, which only matters for passes whose outputs are invalid anyway or whose edge words are sent as zero.

Scenarios
---------

Each scenario builds the transmitted OFDM signal of every terminal and interferer, passes it through its own channel per antenna and adds noise. A terminal sends on the bins that the active table gives it in that frame. On symbols 0 and 1 it sends the pilot ``j^c[k]`` with the cover of its layer ([+1, +1] for layer 1, [+1, −1] for layer 2), and on data symbols ``x = d · 2^-q`` with uniform random levels of its modulation. An interferer sends random QPSK or 16-QAM on every used bin, pilots included, on its own on/off schedule. Symbols are built by a 1,024-point IFFT with the 128-sample prefix.

- Channels have 12 taps with an exponential power profile, Rayleigh on each antenna, independent across antennas, terminals and layers. Terminal arrival times are 0 to 7 samples, well inside the prefix.
- Powers are per bin and antenna at pilot level, relative to the noise. Terminals get a random offset of up to ±3 dB around the scenario's level.
- The sum over all antennas is scaled to 12 dB below ADC full scale (512 rms, so 2^12 rms after the front end's shift), rounded and clipped to 12 bits.
- ``LOADING`` is set at the noise level per bin, as the host would set it from a measured noise floor: the noise power per ADC sample (thermal after scaling plus 1/6 LSB² of quantization) times 64 · 1024 · g², where g is the FFT gain of ``FFT_SCALE``, in covariance units of 2^6 y units squared, and at least 1. ``Scenario.config(capture)`` does this, and ``loading_db`` moves it. Every other setting keeps its power-up value unless the scenario sets it.
- Terminals stay silent in frame 0, which is not measured, so the covariances hold the interference before the first decision is made. Without that, the decision errors made before the covariances have learned an interferer stronger than the terminal put the terminal's own direction into R, and the receiver nulls its own signal. In our runs with an interferer 20 dB above the terminals it stayed near 0 dB SINR for all four frames.

.. list-table::
   :header-rows: 1

   * - Name
     - Content
     - What it exercises
   * - ``clean``
     - four terminals, QPSK to 64-QAM, 30 dB
     - noise-only covariance, the loading, the plain pass chain
   * - ``neighbor``
     - one interferer 18 dB above the noise, always on
     - nulling of a steady neighbor-sector interferer
   * - ``bursty``
     - two interferers (18 and 12 dB) with their own on/off schedules of 2 to 6 symbols
     - the two-symbol covariance lag and the averaging weight
   * - ``strong``
     - an interferer 52 dB above the noise, QPSK terminals at 36 dB
     - pivots under the floor, the normalization shift and the dynamic range of the covariance word
   * - ``two_layer``
     - two co-scheduled terminals per bin and an interferer, ``layers`` = 2
     - layer 2 estimates from the covers, the 2x2 MMSE, the upgrade image
   * - ``mixed``
     - QPSK, 16-, 64- and 256-QAM at 38 dB, three unallocated blocks
     - slicer levels, unallocated bins (d = 0), precision at high SINR
   * - ``offset``
     - 4.5 kHz carrier offset, arrival 60 samples early on antennas 0 and 1 and 40 on 2 and 3
     - the NCO and the timing advance of each front end (80 and 60)
   * - ``handover``
     - at frame 2 some blocks move to a new terminal and one terminal changes modulation
     - table swap at the first data pass, estimate bank switching

Each scenario is built at 768 and 816 bins with its own seed (``1000 · (position in the list + 1) + bins``), so every run gives the same samples. Bins are allocated in blocks of 48.

The 0.5 dB bar
--------------

For every scenario, band and layer we measure the output SINR against the transmitted symbols:

    SINR = Σ |x|² / Σ |ŝ − x|²

over every allocated bin of every valid data symbol from frame 1 on. ŝ is the output word's combined symbol (I and Q divided by 1,024) for the fixed-point model and the twin's unrounded symbol. The fixed-point SINR must lie within 0.5 dB of the twin's. The SINR code in the output word is not used for this.

.. code-block:: sh

   python3 scripts/run_scenarios.py --short      # 4 frames of 8 symbols
   python3 scripts/run_scenarios.py              # 6 frames of 32 symbols

The script prints one row per scenario, band and layer with both SINRs, the loss, the number of symbols measured and the pivot-floor counts of both models, and exits non-zero when any row misses the bar or a run fails. ``--only``, ``--bins``, ``--frames`` and ``--frame-len`` select a subset. The environment variable ``CAMBRIC_MODEL`` points the script and the tests at another copy of the package.

With the unit models as they stand, every scenario meets the bar except ``strong``, which loses 0.6 to 0.7 dB in the short run and 1.0 to 1.1 dB in the full run. Its noise is only about 1.8 ADC LSB rms, because the interferer takes the ADC's range. Two parts of the loss were isolated by swapping single stages for their exact versions:

- The FFT at ``FFT_SCALE`` = 0x07F adds rounding noise of about 7.5 y² per bin, equal to 1.9 ADC LSB² at its input, eleven times the ADC's own quantization noise. Feeding the twin with the fixed-point y costs it 0.4 to 0.7 dB in ``strong``. At 0x155 the same noise is 3.2 y² against 64 y² per ADC LSB², and the loss falls to 0.15 dB in the short run, at the cost of the FFT's headroom.
- The combiner saturates whitened components (``u``, ``v``, ±256) 536 times and row residuals (18 bits) 6,431 times in a short run at 768 bins. Replacing only its combined symbol by its own ``combine_float`` on the same inputs recovers 0.36 to 0.38 dB in the full run.

Band change in operation
------------------------

``python3 -m cambric.band_scenario`` runs four terminals at 768 bins with an interferer in the common bins (grid bins 300 to 419) and one in the upper edge bins (792 to 815), both 18 dB above the noise and always on, and changes to 816 bins with a table swap at frame 6 of 12 (32-symbol frames, ``COV_MU`` = 4). ``Source.grid`` places an interferer on bins of the 816-bin grid whatever the band, and ``Scenario.band_writes`` passes the ``BAND`` writes on. The script gives the output SINR of the common and the edge bins per frame, and per 6 data symbols in frames 5 and 6, for the fixed-point model, the twin and a fixed-point model started at 816 bins from power-up on the samples from frame 6 on. On the model of fadd230 (7.6 s):

.. list-table::
   :header-rows: 1

   * - Frames, symbols
     - Common bins, model / twin / fresh (dB)
     - Edge bins, model / twin / fresh (dB)
   * - 1 to 5, every data symbol at 768 bins
     - 27.50 to 27.55 / same to 0.01 dB / –
     - –
   * - 6, symbols 2 to 7
     - 27.08 / 27.08 / 17.36
     - 21.66 / 21.66 / 21.66
   * - 6, symbols 8 to 13
     - 27.48 / 27.49 / 19.62
     - 31.50 / 31.50 / 31.50
   * - 6, every data symbol
     - 27.41 / 27.42 / 19.59
     - 27.24 / 27.24 / 27.24
   * - 7
     - 27.45 / 27.45 / 22.64
     - 31.64 / 31.64 / 31.64
   * - 11
     - 27.41 / 27.41 / 27.11
     - 32.01 / 32.01 / 32.01

The fixed-point model is within 0.01 dB of the twin in every row. The common bins keep their covariance and lose nothing measurable at the change (27.08 dB in the first six data symbols against 27.39 dB in the same symbols of frame 5, within the spread between frames), while a fresh start needs six frames to come within 0.5 dB of them. The edge bins start from an empty covariance, so they compute exactly as after a fresh start. They reach 31.5 dB from symbol 8 of the changed frame on, against 31.6 to 32.0 dB in the later frames. Their two pilot symbols carry zero words. The test command runs a 5-frame version with 8-symbol frames.

Testbench cases
---------------

``python3 -m cambric.stimulus FOLDER`` (with ``model/`` on ``PYTHONPATH``) writes one subfolder per case. The standard cases use 8-symbol frames and 3 frames: ``short_768_1l`` and ``short_816_1l`` from the ``neighbor`` scenario, ``short_768_2l`` and ``short_816_2l`` from ``two_layer``, all without the quiet frame. ``--faults`` adds ``antenna_lost_768_1l`` (antenna 2 lost from frame 0 symbol 5 to frame 1) and ``dp_reset_768_1l`` (datapath reset in the pass of frame 0 symbol 4 after 100 pairs).

``case.json`` holds:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``name``, ``scenario``, ``seed``
     - case name and where its samples come from
   * - ``layers``, ``bins``, ``frame_len``, ``frames``
     - image, band, symbols per frame and frames that ``expected.txt`` covers
   * - ``first_sample``
     - timeline position of the first line of ``adc.hex`` (negative, a pre-roll of 4 symbols)
   * - ``samples``
     - lines of ``adc.hex``, which runs 4 symbols past the last frame
   * - ``latency``
     - the ``LATENCY`` value written
   * - ``registers``
     - ``[address, data]`` writes applied in order before the first frame strobe
   * - ``events``
     - the events above, with ``write`` events for tables after the first and for ``BAND``
   * - ``band_writes``
     - only when the band changes, the ``band_writes`` of the configuration
   * - ``frame_lens``
     - only when the frames have lengths of their own, the ``frame_lens`` of the configuration

The register writes set every datapath setting and ``LATENCY`` explicitly, load the first table into the bank not in use (``BIN_MAP`` for every bin, ``TERMINAL`` for every terminal used) and end with ``TABLE_SWAP`` naming frame 0. A later table and a ``BAND`` write in the same symbol go in one ``write`` event, table first, so ``TABLE_SWAP`` reaches the datapath before ``BAND``. ``FRAME_LEN`` writes follow in the same event.

``adc.hex`` has one line per ADC sample from ``first_sample`` on, four 6-digit hex words ``{I[11:0], Q[11:0]}`` separated by spaces, antenna 0 first. The frame strobe must mark the sample of line ``−first_sample`` and every ``frame_len · 1152`` samples after it, or the first sample of every frame of ``frame_lens``.

``expected.txt`` has one line per symbol and layer in transmit order: ``frame symbol layer flags w0 w1 ... wN−1``. ``frame`` is the frame count of the header (decimal, modulo 256), ``symbol`` the symbol number of the header, ``layer`` 1 or 2, ``flags`` bit 0 valid and bit 1 pilot, and the N words are 8-digit hex output words in pass order, N of that symbol's own band, so lines differ in length across a band change. Pilot symbols are flagged on every frame, valid or not.

Limits
------

- The model works on whole symbols. It has no notion of cycles, so an event that depends on where within a symbol something happens is given at symbol or pair resolution, and a reset's gap follows the rules above.
- Table swaps are given in frames of the run and requested in the datapath's frame count at the time of the request. A swap requested before a datapath reset that names a later frame therefore refers to a different frame than intended.
- A symbol that fails the slot check takes the band of the last pass that the model ran before it. In the hardware the band of a pass reaches the link when that pass writes its first pair, so with ``LATENCY`` within a few link cycles of 3,621 a held symbol just before a restart could take the band of the pass after it. The two differ only when the band changed at the frame start before the reset.
- The reference-loss gap assumes the last word of a symbol leaves the link at ``latency + 2 · (N − 1) + 2`` link cycles after its end, with the latency clamped and N taken in the symbol's own band.
