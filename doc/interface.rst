Interface
=========

The combiner takes four ADCs on the left side, a reference clock, a frame strobe and a local oscillator, and sends one output word per used bin and layer to the decoder board over the link on the right side. The host reaches every setting and status through a QSPI slave, and snapshots go to an SDR SDRAM. This document gives what can be seen at the pins and through the registers, for both images. The behaviour inside each unit is in the unit sections, which this document names where a detail lives there. Timing at the pins is in the interface timing budgets, and the clocks and resets in the clock and reset plan.

The shipping image (``LAYERS`` = 1) and the upgrade (``LAYERS`` = 2) have the same pins, standards, clocks and register addresses. A layer-2 field of the shipping image reads zero and ignores writes.

Ports
-----

Pins are listed in bit order, bit 0 first. All LVDS ports are the true pin of a pair, and the complement pin goes with it. The pin and bank plan gives each pin's PIO and function.

.. list-table::
   :header-rows: 1
   :widths: 16 5 34 7 10 5 23

   * - Port
     - Dir
     - Pins
     - Bank
     - Standard
     - Width
     - Clock or timing
   * - ``adc_dco[3:0]``
     - in
     - P6, N6, R7, P5
     - 7, 7, 6, 6
     - LVDS, 100 Ω
     - 4
     - bit clock of ADC a, 184.32 MHz, centred in its lanes
   * - ``adc_fco[3:0]``
     - in
     - K6, L2, R6, V6
     - 7, 7, 6, 6
     - LVDS, 100 Ω
     - 4
     - frame-clock lane of ADC a, DDR on ``adc_dco[a]``
   * - ``adc_data[15:0]``
     - in
     - K5, N3, L7, H6, J4, K2, K1, H2, U6, R4, T4, U4, P2, R3, N1, U2
     - 7 for 0 to 7, 6 for 8 to 15
     - LVDS, 100 Ω
     - 16
     - lane l of ADC a is bit 4a + l, DDR on ``adc_dco[a]``, 368.64 Mb/s
   * - ``ref_clk``
     - in
     - AD32
     - 3
     - LVCMOS25
     - 1
     - 30.72 MHz reference, PLL_REF input
   * - ``frame_strobe``
     - in
     - AC31
     - 3
     - LVCMOS25
     - 1
     - synchronous to ``ref_clk``, rising edge starts a frame
   * - ``osc_clk``
     - in
     - B29
     - 1
     - LVCMOS33
     - 1
     - 25 MHz, PLL_OSC input
   * - ``qspi_sck``
     - in
     - A26
     - 1
     - LVCMOS33
     - 1
     - host clock, at most 10 MHz, idles low
   * - ``qspi_cs_n``
     - in
     - B26
     - 1
     - LVCMOS33
     - 1
     - transaction select, low active
   * - ``qspi_io[3:0]``
     - inout
     - C26, D26, A28, A29
     - 1
     - LVCMOS33
     - 4
     - ``qspi_sck``, driven by the slave only in the read response
   * - ``link_data[7:0]``
     - out
     - R29, U29, P31, N32, R32, T32, Y26, Y29
     - 3
     - LVDS
     - 8
     - 368.64 Mb/s, edge-aligned with ``link_clk``
   * - ``link_clk``
     - out
     - AB28
     - 3
     - LVDS
     - 1
     - forwarded clock, 92.16 MHz, rising edge at the start of each 4-bit nibble
   * - ``link_frame``
     - out
     - AD27
     - 3
     - LVDS
     - 1
     - 368.64 Mb/s, framing and symbol header
   * - ``sdram_clk``
     - out
     - C19
     - 1
     - LVCMOS33, fast slew
     - 1
     - 100 MHz from PLL_OSC through an ODDRX1F
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - D19, E19, F19, A20, C20
     - 1
     - LVCMOS33, fast slew
     - 5
     - ``sdram_clk``
   * - ``sdram_ba[1:0]``
     - out
     - D14, C14
     - 0
     - LVCMOS33, fast slew
     - 2
     - ``sdram_clk``
   * - ``sdram_a[11:0]``
     - out
     - B14, A14, F15, D15, C15, A15, F16, E16, D16, C16, A19, B19
     - 0 for 0 to 9, 1 for 10 and 11
     - LVCMOS33, fast slew
     - 12
     - ``sdram_clk``
   * - ``sdram_dqm[3:0]``
     - out
     - C13, A13, F14, E14
     - 0
     - LVCMOS33, fast slew
     - 4
     - ``sdram_clk``
   * - ``sdram_dq[31:0]``
     - inout
     - A2, A3, A4, A5, D7, C7, B7, A7, F8, E8, D8, C8, B8, A8, F9, D9, C9, A9, F10, E10, D10, C10, B10, A10, F11, E11, D11, C11, B11, A11, F13, D13
     - 0
     - LVCMOS33, fast slew
     - 32
     - ``sdram_clk``
   * - ``status_led_n``
     - out
     - A30
     - 1
     - LVCMOS33
     - 1
     - low while every clock is present and PLL_REF is locked
   * - ``host_irq_n``
     - out
     - A31
     - 1
     - LVCMOS33
     - 1
     - low while any ``FAULT`` bit is set

Banks 6 and 7 (ADCs) and bank 3 (link, reference, strobe) run at 2.5 V, banks 0 and 1 at 3.3 V. While the SDRAM domain is in reset, ``sdram_clk`` and ``sdram_cke`` are low, the command is COMMAND INHIBIT (``sdram_cs_n`` high), DQM is high and DQ is released. After the reset the controller repeats the SDRAM power-up sequence (snapshot section).

After power-up, and while the control domain is in reset, ``qspi_io`` is released, ``host_irq_n`` is high, and the link pairs are low until the link domain leaves reset.

ADC lanes
---------

Each ADC sample is 6 bits per lane, most significant first, on both edges of the bit clock, so one sample lasts three bit-clock cycles (16.28 ns, 61.44 Msps):

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits of the sample
   * - ``adc_data[4a]``
     - I[11:6]
   * - ``adc_data[4a+1]``
     - I[5:0]
   * - ``adc_data[4a+2]``
     - Q[11:6]
   * - ``adc_data[4a+3]``
     - Q[5:0]
   * - ``adc_fco[a]``
     - ``111000``, high for the first three bits of each sample

I and Q are two's complement. The FPGA needs no word alignment from the ADC: after each capture reset it finds the eye and the word phase from the frame-clock lane by itself (capture section), which takes about 287 µs. Antenna a of the design is ADC a. Sample phase against the reference must meet the requirement in the interface timing budgets.

Frame strobe
------------

A rising edge of ``frame_strobe`` starts a frame. The strobe must stay high for at least 10.2 ns. A strobe that changes 0 to 21.2 ns after its ``ref_clk`` edge is taken at the next reference edge and passed on at the one after it, and the ADC sample in progress at that second edge becomes position 0 of the frame, provided each ADC's sample boundaries fall 4.9 to 9.0 ns after the reference edges. After any reset only a strobe that rises after the reset ends starts a frame. Symbol m of a frame occupies samples 1,152·m to 1,152·m + 1,151. A strobe 21.2 to 25.2 ns after its edge may be taken one reference period later, which moves position 0 by two samples and every output by 32.55 ns but leaves the latency from a symbol's last sample unchanged. Strobes are expected every ``FRAME_LEN`` symbols. Without strobes both timelines run on, and a strobe away from the natural frame start restarts them and counts in ``SLIP_COUNT``. The strobe must change within the windows of the interface timing budgets.

Clock loss and recovery
-----------------------

A stopped ADC bit clock or reference sets its bit of ``STATUS`` and ``FAULT`` within 1.43 µs, well inside one symbol period (18.75 µs). From then on the covariances are frozen and the outputs are sent invalid. A lost reference also holds the datapath and link in reset, so the link pairs go low, which the decoder board reads as invalid.

When the clock returns, the alignment recovers without the host within 1 ms at every frame length. For an ADC that is its eye scan and word lock, seen as a step of the alignment count in ``HIST_STATUS``. For the reference it is the PLL_REF lock, the link clock phase and the two domain crossings, seen in ``STATUS``, and the PLL lock time is part of it (interface timing budgets, Reference loss and PLL lock). Outputs are valid again from the first frame whose two pilots were captured after the alignment: one to two frame periods after it for an ADC, two to three after it for the reference (datapath section, Recovery after a clock loss). Settings, both table banks, a pending swap and the band in use are kept through either loss.

Link
----

Every link pair carries 4 bits per cycle of ``link_clk``, first bit at the clock's rising edge. We call the 4 bits after one rising edge of ``link_clk`` a link cycle. ``link_clk`` itself carries ``1100`` in every link cycle.

Two link cycles make a word slot of 8 bits per lane. A symbol is N consecutive word slots carrying bins 0 to N − 1 in pass order (N = 768 or 816, ``BAND``), followed by at least one idle word slot, in which every data and frame lane sends zeros. Bin k is FFT bin 1,024 − N/2 + k for k < N/2 and k − N/2 + 1 otherwise (specification, Used bins). In the word slot of bin k, each layer sends its output word w on four lanes:

.. list-table::
   :header-rows: 1

   * - Lanes (layer 1, layer 2)
     - First link cycle
     - Second link cycle
   * - 0, 4
     - w[31:28]
     - w[27:24]
   * - 1, 5
     - w[23:20]
     - w[19:16]
   * - 2, 6
     - w[15:12]
     - w[11:8]
   * - 3, 7
     - w[7:4]
     - w[3:0]

The output word is I in [31:20] and Q in [19:8] (s12.10, saturated) and the SINR code in [7:0] (specification, Number formats).

The frame lane sends ``0000`` ``0000`` in an idle word slot and ``1111`` ``hhhh`` in the word slot of bin k, where ``hhhh`` is nibble k of the 32-bit header for k < 8 (H[31:28] first) and ``0000`` for k ≥ 8. A symbol starts at the first ``1111`` nibble after an idle word slot.

.. list-table:: Symbol header
   :header-rows: 1

   * - Bits
     - Field
   * - H[31:24]
     - frame count modulo 256
   * - H[23:16]
     - symbol in frame
   * - H[15], H[14]
     - layer 1 valid, layer 1 pilot
   * - H[13], H[12]
     - layer 2 valid, layer 2 pilot (zero in the shipping image)
   * - H[11]
     - band of the symbol, 816 bins when set
   * - H[10:8]
     - zero
   * - H[7:0]
     - H[31:24] xor H[23:16] xor H[15:8]

A layer whose valid bit is clear sends all-zero words. Symbol s of a frame is sent with its bin 0 starting L link cycles after the symbol's end on the link timeline, where L is ``LATENCY`` as taken at the last frame start and clamped to 4 to 3,621 for a symbol at 768 bins or 3,525 for a symbol at 816 bins, which keeps the last word within three symbol periods of the symbol's last sample. Every symbol carries its own band in H[11] and is clamped and sized by it, also across a band change (Band change, below). Below 1,894 link cycles with one layer or 1,919 with two, every symbol is sent invalid. Every symbol, pilots included, is sent, and a symbol that could not be sent valid is sent invalid. The release and validity rules, the lowest latency that gives valid symbols and the counting in ``INVALID_COUNT`` are in the link section.

Each lane has its own source (``LANE_SOURCE``): data, a constant nibble, a seeded PRBS-31 or zeros. The PRBS is x^31 + x^28 + 1, restarted from ``PRBS_SEED`` xor a per-lane constant so that its first bit is the first bit of frame position 0 at the pins, and ``prbs_lane`` in ``model/cambric/link.py`` gives the bits (link section, Lane sources). The shipping image sends the PRBS on lanes 4 to 7 from power-up.

The link pairs are all low while the link domain is in reset: at power-up, while PLL_REF is unlocked or the reference is lost, while the link clock phase is being found, and while ``DOMAIN_RESET[5]`` is set. A link reset ends the link cycle in progress before the pairs go low, at most seven link cycles (76 ns) after its cause, and the pairs start again with a whole link cycle, so no pair ever carries part of one. After the reset the link starts at the next frame strobe.

QSPI
----

The slave uses SPI mode 0 on four lines. The host drives ``qspi_io`` after falling edges of ``qspi_sck``, the slave samples at rising edges, and every field is sent most significant nibble first with ``qspi_io[3]`` as the top bit. One transaction, framed by ``qspi_cs_n`` low, carries one register access:

.. list-table::
   :header-rows: 1

   * - Phase
     - SCK cycles
     - Driven by
     - Content
   * - command
     - 2
     - host
     - ``0x02`` write, ``0x0B`` read
   * - address
     - 4
     - host
     - 16-bit word address
   * - data
     - 8
     - host
     - write only, 32 bits
   * - turnaround
     - 4
     - nobody
     - read only
   * - status
     - 1
     - slave
     - read only, ``1010`` good, ``1011`` error
   * - data
     - 8
     - slave
     - read only, 32 bits, zero on an error

SCK is at most 10 MHz with high and low times of at least 45 ns, and ``qspi_cs_n`` stays high at least 100 ns between transactions (interface timing budgets). A write takes effect after its last nibble and reports nothing on the bus. A failed write sets ``FAULT[8]`` and counts in ``ERROR_COUNT``. A transaction cut short (``qspi_cs_n`` high before the last nibble of a write or the last address nibble of a read) or with an unknown command makes no access, sets ``FAULT[9]`` and counts in ``ERROR_COUNT``. The slave drives ``qspi_io`` from the last turnaround cycle until ``qspi_cs_n`` rises. The control section has the cycle-level behaviour.

Register map
------------

Addresses are 16-bit word addresses and data is 32 bits. Address bits [15:12] select the domain: 0 control, 1 datapath, 2 link, 3 SDRAM. An access to an address with [15:12] above 3 makes no access, sets ``FAULT[10]`` and ``FAULT[8]`` and counts in ``ERROR_COUNT``, and a read there returns zero with the error status. An unlisted address inside a domain reads zero with the good status and ignores writes. A write to a read-only register is ignored in the same way, without an error. Fields not listed read zero.

In the "Kept" column, *yes* means that the value survives a reset of the register's own domain (the control domain's own reset for addresses below 0x1000), and *no* means the reset returns it to its power-up value. Every register returns to its power-up value only at configuration, except those marked *no*.

.. list-table:: Control domain
   :header-rows: 1
   :widths: 8 16 42 12 10 12

   * - Address
     - Name
     - Bits
     - Access
     - Power-up
     - Kept
   * - 0x0000
     - ``ID``
     - 0x43495243
     - R
     - 0x43495243
     - –
   * - 0x0001
     - ``BUILD``
     - [3:0] number of layers
     - R
     - 1 or 2
     - –
   * - 0x0002
     - ``STATUS``
     - [3:0] ADC clock a lost, [4] reference lost, [5] PLL_REF locked, [6] link phase found, [10:8] crossing to domain 1 to 3 ready
     - R
     - live
     - –
   * - 0x0003
     - ``FAULT``
     - sticky: [3:0] ADC clock a lost, [4] reference lost, [8] access ended with an error or dropped, [9] QSPI transaction cut short or unknown command, [10] address above domain 3
     - R, write 1 clears
     - 0
     - no
   * - 0x0004
     - ``DOMAIN_RESET``
     - [3:0] capture a, [4] datapath, [5] link, [6] SDRAM, a set bit holds the domain in reset
     - RW
     - 0
     - no
   * - 0x0005
     - ``ERROR_COUNT``
     - [31:0] failed accesses and QSPI errors, saturating
     - R, any write clears
     - 0
     - no
   * - 0x0006
     - ``SCRATCH``
     - [31:0]
     - RW
     - 0
     - yes

.. list-table:: Datapath domain
   :header-rows: 1
   :widths: 10 16 40 12 10 12

   * - Address
     - Name
     - Bits
     - Access
     - Power-up
     - Kept
   * - 0x1000
     - ``FRAME_LEN``
     - [7:0] symbols per frame, taken at the next frame start with the two low bits ignored and values below 8 taken as 8. The register reads back as written
     - RW
     - 32
     - yes
   * - 0x1001
     - ``BAND``
     - [0] 816 bins when set, taken at the next frame start, or while a table swap is pending at the start of the frame that it names
     - RW
     - 0
     - yes
   * - 0x1002
     - ``TIMING_ADV``
     - [6:0] front end 0, [14:8] front end 1, samples
     - RW
     - 0
     - yes
   * - 0x1003, 0x1004
     - ``NCO_FREQ0``, ``NCO_FREQ1``
     - [31:0] phase step per sample, 2^32 per turn
     - RW
     - 0
     - yes
   * - 0x1005
     - ``FFT_SCALE``
     - [9:0] halve in radix-2 stage i when bit i is set
     - RW
     - 0x07F
     - yes
   * - 0x1006
     - ``COV_MU``
     - [3:0] averaging weight 2^−mu
     - RW
     - 4
     - yes
   * - 0x1007
     - ``LOADING``
     - [23:0] diagonal loading, covariance units
     - RW
     - 0x000400
     - yes
   * - 0x1008
     - ``PIVOT_FLOOR``
     - [17:0] pivot floor
     - RW
     - 0x00100
     - yes
   * - 0x1009
     - ``PIVOT_COUNT``
     - [31:0] bins factored with the floor, saturating
     - R, any write clears
     - 0
     - no
   * - 0x100A
     - ``TABLE_SWAP``
     - write: [7:0] frame number, sets the request, ignored while a request is due. Read: [7:0] frame, [8] request pending, [9] request due
     - RW
     - 0
     - yes
   * - 0x100B
     - ``TABLE_ACTIVE``
     - [0] table bank in use, [1] swap pending
     - R
     - 0
     - yes
   * - 0x100C
     - ``HIST_CTRL``
     - [0] arm (write 1), [1] trigger (write 1), [2] threshold trigger enable, [3] loss trigger enable, [5:4] antenna for reads, [25:16] samples after the trigger. Every write sets all fields
     - RW, [1:0] read 0
     - [3] = 1, [25:16] = 512, others 0
     - yes
   * - 0x100D
     - ``HIST_THRESH``
     - [11:0] threshold on the magnitude of I and of Q
     - RW
     - 2047
     - yes
   * - 0x100E
     - ``HIST_STATUS``
     - selected antenna: [0] frozen, [1] triggered, [2] full, [3] antenna ok, [6:4] cause, [15:8] slips, [23:16] pattern errors, [31:24] alignments
     - R
     - 0
     - [2:0] and [6:4] yes, slips no
   * - 0x100F
     - ``DP_STATUS``
     - [0] timeline running, [1] frozen, [2] fault freeze, [3] estimate bank, [4] table bank, [5] swap pending, [6] band in use (816 bins when set), [7] ``BAND`` not yet taken (the register differs from the band in use; neither is cleared by a reset), [11:8] antenna ok, [23:16] frame count
     - R
     - live
     - –
   * - 0x1010
     - ``SLIP_COUNT``
     - [15:0] strobe restarts away from the natural frame start, saturating
     - R, any write clears
     - 0
     - no
   * - 0x1400 + k
     - bin map
     - [7:0] terminal of layer 1, [15:8] terminal of layer 2 (zero and read-only in the shipping image), for pass index k = 0 to 815. Entries 816 to 1,023 can be written and read back but no pass uses them
     - RW, inactive bank
     - 0
     - yes
   * - 0x1800 + t
     - terminal table
     - [1:0] modulation of terminal t (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM), t = 0 to 255
     - RW, inactive bank
     - 0
     - yes
   * - 0x1C00 + i
     - history sample
     - [23:12] I, [11:0] Q of sample i of the selected antenna, 0 oldest, 1,023 newest
     - R
     - –
     - yes

Terminal 0 is always unallocated, whatever its table entry says. The history cause code is 0 none, 1 host, 2 threshold on this antenna, 3 loss of this antenna, 4 another antenna. ``HIST_STATUS`` slips are cleared by a datapath reset, and its pattern-error and alignment counts by a reset of that capture domain. Only a write of ``HIST_CTRL`` with arm set clears the frozen, triggered, full and cause fields. The history buffer section gives the triggers and the position of the triggering sample.

.. list-table:: Link domain
   :header-rows: 1
   :widths: 8 16 42 12 10 12

   * - Address
     - Name
     - Bits
     - Access
     - Power-up
     - Kept
   * - 0x2000
     - ``LATENCY``
     - [11:0] link cycles from a symbol's end to its first word at the pins
     - RW
     - 2,400
     - yes
   * - 0x2001
     - ``LANE_SOURCE``
     - [2i+1:2i] lane i: 0 data, 1 constant, 2 PRBS, 3 zeros
     - RW
     - 0xAA00 shipping, 0 upgrade
     - yes
   * - 0x2002
     - ``LANE_CONSTANT``
     - [4i+3:4i] nibble of lane i, bit 4i+3 first
     - RW
     - 0
     - yes
   * - 0x2003
     - ``PRBS_SEED``
     - [30:0]
     - RW
     - 1
     - yes
   * - 0x2004
     - ``INVALID_COUNT``
     - [31:0] symbols failing the slot check, below the latency floor, straddling a latency change or skipped, saturating
     - R, any write clears
     - 0
     - no
   * - 0x2005
     - ``LINK_STATUS``
     - [0] timeline running, [1] release skipped, [2] slot check failed, [3] underrun, [4] band of the last symbol sent, zero until the first symbol after a link reset, [27:16] active latency clamped to the maximum of that band (the floor of 4 is not shown), zero until the first frame start after a link reset
     - R, write 1 clears [3:1]
     - 0
     - no

.. list-table:: SDRAM domain
   :header-rows: 1
   :widths: 8 16 42 12 10 12

   * - Address
     - Name
     - Bits
     - Access
     - Power-up
     - Kept
   * - 0x3000
     - ``SNAP_CTRL``
     - [0] arm, [1] trigger, [2] stop (write 1, read 0), [5:4] source (0 layer 1, 1 layer 2, 2 or 3 raw antenna), [7:6] antenna, [8] history-buffer trigger enable, [29:16] pages after the trigger. Every write sets all fields
     - RW
     - [29:16] = 8,192, others 0
     - yes
   * - 0x3001
     - ``SNAP_STATUS``
     - [0] busy, [1] done, [2] triggered, [3] wrapped, [4] aborted, [5] overflow, [6] read error, [7] SDRAM initialized, [8] the history buffers were the cause
     - R, any write clears [6]
     - 0
     - [2], [5] and [8] yes, others no
   * - 0x3002
     - ``SNAP_ADDR``
     - [22:0] word address of the next readback
     - RW
     - 0
     - no
   * - 0x3003
     - ``SNAP_DATA``
     - [31:0] word at ``SNAP_ADDR``, which then steps by one
     - R
     - 0
     - –
   * - 0x3004
     - ``SNAP_END``
     - [22:0] word address after the last page written, a multiple of 512
     - R
     - 0
     - no
   * - 0x3005
     - ``SNAP_TRIGGER``
     - [22:0] word address of the trigger word, valid while ``SNAP_STATUS`` [1] and [2] are set
     - R
     - 0
     - yes

The stream formats, the trigger word and the stop rule are in the snapshot section. ``SNAP_STATUS`` [2], [5] and [8] and ``SNAP_TRIGGER`` come from the datapath side of the unit, so an SDRAM-domain reset leaves them. The status bits are cleared when the next capture starts and by a datapath reset. ``SNAP_TRIGGER`` keeps the last trigger address until the next trigger and reads zero from a datapath reset until then, so during a capture that has not triggered it can show the address of an earlier one.

Settings of every domain have power-up values from the bitstream and no reset, so a reference loss, which holds the datapath and link in reset, leaves them as the host set them. The bin map, terminal table, active table bank, a pending table swap and the band in use survive every reset in the same way. A history capture survives a datapath reset as well, because a capture of a fault is usually read after the fault has been cleared by that reset. A frozen buffer keeps its samples, indices and status through the reset and until the host arms it again, and the reset neither arms nor triggers the buffers. A buffer that triggered but had not yet frozen completes its post-trigger samples once the timeline runs again.

Where requests meet
-------------------

The register bus carries one access at a time and keeps their order. The rules below give the outcome wherever two host accesses, or a host access and the design's own activity, can meet on one register, memory or resource. Where a rule names a cycle, it is a cycle of the domain that holds the register.

**Accesses on the bus.** With the QSPI timing above, an access ends before the host can issue the next one, so a second access can reach control while one is outstanding only when the host runs faster than those limits or a domain clock stops while its reset is not asserted. Such an access is dropped, sets ``FAULT[8]`` and counts in ``ERROR_COUNT``, and a dropped read returns the status ``1011``. Two outcomes of this case are known limitations of the bus: a drop in the same control cycle as the end of an access without error is not recorded, and a dropped read returns the data of the outstanding read with the status ``1010`` if that read ends before the dropped read's status nibble.

**Cut and late transactions.** A read whose ``qspi_cs_n`` rises after its last address nibble has made its access and records nothing, so a ``SNAP_DATA`` read cut this way steps ``SNAP_ADDR`` past a word that the host never saw. A read whose data is not back by the status nibble returns ``1011`` and zero. If the access itself ended without an error, that read is not counted and sets no ``FAULT`` bit, and it still takes effect in its domain.

**Access to a domain in reset.** Control holds an access to a domain whose crossing is not ready for up to 17 control cycles (340 ns). If the domain is still in reset then, the access ends with an error: a read returns the status ``1011`` and zero data, and a write is not done. Either sets ``FAULT[8]`` and counts in ``ERROR_COUNT``. This includes the datapath and link while a reference loss or an unlocked PLL_REF holds them. An access already in the domain when its reset starts ends with an error at once, and a write caught this way may or may not have taken effect. An access that reaches control in the first cycle after a domain's reset ends waits until the crossing is ready (9 domain cycles and up to three control cycles) and then completes normally. Control registers, including ``DOMAIN_RESET``, answer whenever the control domain is out of reset.

**Control reset.** A control reset (PLL_OSC unlocked) releases ``qspi_io`` at once, so a read in progress sees no status nibble, and it resets every other domain, so an access already passed to a domain may or may not have taken effect. If ``qspi_cs_n`` is still low when the reset ends, the slave takes the rest of that transaction as a new one, which normally ends cut short and sets ``FAULT[9]``. The host must raise ``qspi_cs_n``, read ``STATUS`` until the crossings are ready and repeat the access.

**Allocation table against the pass.** Host reads and writes of the bin map and terminal table go to the bank that the pass is not using, chosen in the cycle the access reaches the datapath. The pass reads the bank named in its own pass record, and the bank changes only at the start of a data pass of the frame that ``TABLE_SWAP`` names, so host accesses and pass reads never meet on one bank in normal use. A write between the swap request and the swap goes to the bank that the swap will make active, which is how the host fills it. The host must not write again until ``TABLE_ACTIVE[1]`` clears. A write that reaches the datapath in the cycle of the swap still goes to the bank now becoming active, and may meet the read of the first pair, whose modulation is then undefined. A write one cycle later goes to the bank just left. The host cannot read the active bank.

**Table swap requests.** A write to ``TABLE_SWAP`` replaces a pending request that is not yet due, and is ignored while the pending request is due (below), which ``TABLE_SWAP[9]`` shows. A write in the same cycle as a swap leaves the swap done and the new request pending. The frame number counts frame starts of the datapath timeline modulo 256, from 0 after a datapath reset. The swap is made at the start of the pass of symbol 2 of the named frame, 2,394 datapath cycles after the tick of that symbol's last sample (about 75.7 µs after the frame start). A request for the current frame that arrives later is taken by that frame's next data pass. A request naming the frame that ``DP_STATUS[23:16]`` shows therefore changes the table within that frame, and the host normally names a later one. A request that was pending at the start of the frame it names is due from then on, and is taken by the first data pass whose symbol ended after that frame start, even if a datapath reset or a strobe restart has come between, so the table bank never stays behind a band taken at that frame start (datapath section, Band in use).

**Latency writes.** A write to ``LATENCY`` is held until the next frame start of the link timeline and takes effect there. Of several writes in one frame the last wins, and a write in the same link cycle as the frame start waits for the following one. The frame start comes 5 link cycles before frame position 0 leaves the pins, and a write reaches the link register at most 175 ns after the rising ``qspi_sck`` edge of its last nibble, so a write whose last rising edge comes at least 230 ns before position 0 leaves the pins is taken at that frame start. If the written value differs from the one in force at a frame start, the last symbol of the frame that just ended is sent invalid and counted. A lowered latency can make a release fall inside the previous symbol, and that symbol is then not sent at all and is counted. The first frame start after a link reset takes the value without marking a symbol.

**Datapath settings.** ``FRAME_LEN`` and ``BAND`` are taken at the next frame start of the datapath timeline, and a write in the cycle of the frame start waits for the following one. While a table swap request is pending, ``BAND`` is taken only at the start of the frame that the request names, and a ``TABLE_SWAP`` write in the cycle of a frame start counts for this rule from the next frame start. ``DP_STATUS[6]`` shows the band in use, and ``DP_STATUS[7]`` is set while the ``BAND`` register differs from it. Neither is changed by a datapath reset, so writing ``BAND`` back to the band in use clears bit 7 and cancels a change not yet taken. The band in use is kept through a datapath reset, and the first frame start after the reset applies the same rule. Without strobes a new ``FRAME_LEN`` reaches the datapath timeline but not the link's, which keeps the spacing of the last two strobes (link section). The symbol numbers of the two timelines then part, and a symbol whose numbers differ fails the slot check and is sent invalid until the strobes return. ``TIMING_ADV`` is taken at sample 0 of every symbol, so a window always uses one advance, and ``NCO_FREQ0`` and ``NCO_FREQ1`` at every frame start. ``FFT_SCALE`` acts on the FFT stages from the next cycle. ``COV_MU`` is taken with every bin pair, and ``LOADING`` and ``PIVOT_FLOOR`` at every bin and pivot. A write of ``FFT_SCALE`` gives the windows then in the FFT pipeline, and a write of the last three a pass, a mixture of old and new values, which the model does not reproduce. A pass uses the last three from 2,403 + C to 4,462 + C datapath cycles after the tick of its symbol's last sample at 768 bins, and to 4,582 + C at 816 bins, with the combiner latency C of 95 cycles with one layer and 128 with two. That leaves 245 cycles (2.0 µs) before the next pass uses them at 768 bins and 125 cycles (1.0 µs) at 816 bins, so the host should write them in that gap or discard those symbols' comparison.

**Link settings.** ``LANE_SOURCE`` and ``LANE_CONSTANT`` act from the next link cycle, with no alignment to a word slot or a symbol, so the lane's nibbles change source between two link cycles. Every lane's PRBS runs from each frame start whatever its source, so a lane switched to the PRBS in mid-frame joins the sequence where the frame has brought it. ``PRBS_SEED`` is used from the next reseeding at a frame start of the link timeline, and a write in the cycle of the reseeding waits for the following one. The reseeding comes 4 link cycles before position 0 leaves the pins, so a seed written with its last rising edge at least 220 ns before that is used from that frame.

**History buffers.** Writes of ``HIST_CTRL`` act one cycle after they reach the datapath, and ``HIST_THRESH`` likewise. A history sample read is coherent only after ``HIST_STATUS`` has shown the buffer frozen. Until then the index counts from the moving write position and a read returns whatever sample is there. A trigger that fires while the host reads does not disturb the read, but the samples go on changing for the post-trigger count. A buffer that froze before it was full (n samples written since the arm) holds them at indices 1,024 − n to 1,023, and the lower indices hold what was there before the arm.

- Arm takes precedence. Writing ``HIST_CTRL`` with both arm and trigger set arms the buffers and ignores the trigger, and a threshold or loss trigger in the cycle of an arm is lost. Arming a triggered buffer that has not yet frozen restarts it.
- The post-trigger count is taken at the trigger, so a later write of ``HIST_CTRL`` changes only the next capture. A host trigger takes the ``POST`` in force before its own write. A write without arm or trigger changes the enables, the antenna for reads and ``POST`` and nothing else.
- A trigger is taken once per arming, and the four buffers always freeze together. Of triggers in one cycle, a host trigger gives every buffer cause 1. Otherwise each antenna with its own trigger shows cause 2 or 3 (threshold before loss) and the others cause 4.
- Threshold and loss triggers also drive the snapshot's history-buffer trigger, whether or not the buffers are armed. The host trigger of ``HIST_CTRL`` does not.

**Snapshot capture.** The page writes of a capture and the readback fetches share the SDRAM. The unit fetches words only while a capture is done (``SNAP_STATUS[1]``), so the two never meet.

- Arm is taken only when no capture is busy, and then clears the read error. Arm while busy is ignored, and so are stop and trigger while no capture is busy. An arm written together with a trigger or a stop starts the capture and ignores the other bit. Stop during a capture ends it as the snapshot section describes.
- Arm during a readback starts a new capture, which ends the readback and writes the ring again from page 0.
- The capture uses the settings in force when its writer is enabled, 16 SDRAM cycles after the arm or after the end of the SDRAM initialization, whichever is later. Later writes of ``SNAP_CTRL`` change only the next capture.
- A trigger written after the arm but before the writer has seen its enable is lost, although ``SNAP_STATUS[0]`` already shows busy. This is a known limitation. It only happens while the SDRAM is initializing (``SNAP_STATUS[7]`` clear, for about 200 µs after power-up or an SDRAM-domain reset), so the host should wait for that bit before it arms a capture that it triggers, or write the trigger again until ``SNAP_STATUS[2]`` is set.
- Of a host trigger and a history-buffer trigger in one datapath cycle, the host trigger is taken and ``SNAP_STATUS[8]`` stays clear.
- A ``SNAP_DATA`` read while a capture is armed or running, before any capture, or before the fetch of the current address has finished returns zero, leaves ``SNAP_ADDR`` where it is and sets ``SNAP_STATUS[6]``. A write to ``SNAP_ADDR`` drops a word already fetched or in flight, and the word at the new address is fetched within 24 SDRAM cycles (0.24 µs), far less than one QSPI transaction, so the next ``SNAP_DATA`` read returns it.
- A datapath reset, and so a reference loss, ends a running capture as stop does, with the aborted bit set. It also clears ``SNAP_STATUS`` [2], [5] and [8] and ``SNAP_TRIGGER`` of a finished capture, although its ring and ``SNAP_END`` stay readable.
- An SDRAM-domain reset stops a capture at once and returns the unit to its state before the first arm (busy, done, wrapped, aborted, read error, ``SNAP_ADDR`` and ``SNAP_END`` cleared, and ``SNAP_STATUS[7]`` clear until the SDRAM is initialized again). The ring can no longer be read, because readback needs a done capture and the next capture writes from page 0.

**Counter clear against counting.** For ``ERROR_COUNT``, ``PIVOT_COUNT``, ``SLIP_COUNT`` and ``INVALID_COUNT`` the clearing write wins: an event in the same cycle is lost. For ``FAULT`` a new event wins over the clearing write of the same bit. ``FAULT`` [4:0] are set by the loss of a clock, not held by it, so a bit cleared while its clock is still lost stays clear, and ``STATUS`` shows the condition. A write to ``LINK_STATUS`` clears the bits it names and drops any new event of that link cycle, including events of bits it does not clear.

**Domain resets from the host.** A bit of ``DOMAIN_RESET`` holds its domain in reset until it is written back to zero, with the effects given in the clock and reset plan. A cleared bit does not release a domain that a clock loss still holds. Holding the datapath in reset freezes the covariances and sends the link's symbols invalid, and the outputs return valid only after both pilots of one frame have been captured cleanly. Holding a capture domain in reset drops its antenna, which freezes the datapath in the same way. With the loss trigger enabled, as it is from power-up, the drop also triggers armed history buffers (cause 3 on that antenna and 4 on the others) and, when ``SNAP_CTRL[8]`` is set, a running snapshot capture.

A write of ``DOMAIN_RESET`` acts within these times of the rising ``qspi_sck`` edge of its last nibble:

.. list-table::
   :header-rows: 1

   * - Domain
     - Bit set
     - Bit cleared
   * - capture a
     - in reset by 100 ns, antenna dropped by 133 ns
     - released by 127 ns
   * - datapath
     - in reset by 100 ns
     - released by 141 ns. A strobe passed on 149 ns or more after the edge starts the timeline
   * - link
     - in reset by 133 ns, pairs low by 176 ns
     - released by 209 ns. A strobe passed on 225 ns or more after the edge starts the timeline
   * - SDRAM
     - in reset by 100 ns
     - released by 130 ns

Band change
-----------

The band can be changed while terminals are being served. The bins that both bands use keep their learned covariance and factor, so terminals already served keep their interference suppression. The host changes the band together with a table swap:

1. Check that ``TABLE_ACTIVE[1]`` is clear, and write the bin map of the new band (pass index k = 0 to N − 1 of that band) and the terminal table into the bank not in use. The 1,072 writes take at least 1.6 ms, longer than a frame of 8 or 32 symbols.
2. Then read the frame count c from ``DP_STATUS[23:16]`` and choose a frame n that starts at least one whole frame later, normally n = c + 2 (modulo 256).
3. Write ``TABLE_SWAP`` with n and then ``BAND``, one straight after the other.
4. Read ``DP_STATUS``. Before frame n starts, [5] and [7] are set and [6] shows the old band. From the start of frame n, [6] shows the new band and [7] is clear. [5] and ``TABLE_ACTIVE[1]`` clear at symbol 2 of frame n. If [7] is still set while the frame count shows n, a write reached the datapath too late. The table then swaps at symbol 2 of frame n if the request was in time, and the band follows at the start of frame n + 1. If ``TABLE_ACTIVE[1]`` is still set two symbols after the frame count shows n + 1, when the last data pass of frame n has started, the request missed frame n and would wait 256 frames, so the host writes ``TABLE_SWAP`` again naming a later frame, which is only taken while the request is not due (``TABLE_SWAP[9]`` clear), at whose start the band then changes with it (datapath section, Band change).

At the link, the symbols of frame n − 1 are the last ones in the old band. Symbol 0 of frame n is the first in the new band, with H[11] changed, N word slots of the new band and the latency clamp of the new band, and ``LINK_STATUS[4]`` changes when it is sent. No symbol is skipped or marked invalid by the change at any ``LATENCY``, and the idle time between symbols changes as the link section gives (Band change). After a change to 816 bins, the two pilot symbols of frame n carry all-zero words, symbol 0 and SINR code 0, in bins k = 0 to 23 and 792 to 815, the 48 bins that the 768-bin band does not use. Those bins start from the covariance left by the last period at 816 bins, or from zero, and converge over the following data symbols (covariance section, Stale words). The valid bits of the symbols follow the usual rules and are not changed by the band change.

A datapath reset or a reference loss keeps the band in use, the table banks and a pending request. Frames count from 0 again after it, so a request that was pending at the reset names a frame of the new count, and the host may write ``TABLE_SWAP`` again to bring it earlier, which is taken only while the request is not due. If the reset came after the start of frame n, the band has already changed and the table bank follows at the first data pass after the reset.

Upgrade procedure
-----------------

The configuration flash holds the primary image from 0x000100 and the shipping image as the golden image from 0x400100, with a jump command to 0x400000 in its last page (pin and bank plan, Configuration flash). An upgrade replaces the primary image only. ``cambric_upgrade.bit`` from ``make flash`` is the file to write.

The QSPI slave is a register interface, and no register reaches the configuration flash, so the host cannot write the flash through the FPGA. The board must give the host a path of its own to the flash. We assume one of these, and the board design decides which:

* a JTAG connection from the host to the FPGA, through which the FPGA's configuration logic passes SPI commands to the flash, as JTAG flash programmers for the ECP5 do (the combiner may stop while this path is in use);
* a switch that connects the flash to an SPI controller of the host while the FPGA leaves the flash pins released, which the board design must show.

The host then proceeds as follows:

1. Read ``ID`` (0x0000) and ``BUILD`` (0x0001) and keep them as the state before the upgrade.
2. Erase the primary slot, 0x000000 to 0x3FFFFF, program the file from 0x000100 and read the slot back to compare it with the file and with erased bytes around it. Nothing at or above 0x400000 is ever erased or written, because the golden image and the jump command live there.
3. Reload the FPGA by a power cycle or a PROGRAMN pulse, whichever the board provides.
4. Read ``ID`` and ``BUILD`` again.

.. list-table:: Identification after a reload
   :header-rows: 1

   * - Running image
     - ``ID`` (0x0000)
     - ``BUILD[3:0]`` (0x0001)
   * - shipping, from the primary slot or as the golden image
     - 0x43495243
     - 1
   * - upgrade
     - 0x43495243
     - 2

When the upgrade did not load, the host sees the shipping image's identification (``BUILD[3:0]`` = 1) after step 4, and the combiner runs as the shipping image: the layer-2 fields read zero and lanes 4 to 7 send the PRBS. The registers do not tell the golden image from a shipping image in the primary slot, so the host decides from its own record of step 2. It can write the upgrade again and reload. An ``ID`` other than 0x43495243, or no answer at all, means that neither image loaded, and the flash must then be rewritten over the board's path.

Writing ``cambric_ship.bit`` into the primary slot the same way returns a board to the shipping image.
