Control and register bus
========================

The control domain runs at 50 MHz from PLL_OSC and stays up through every other domain's reset. It holds the QSPI slave through which the host reaches all registers, the register bus with one crossing per clock domain, the clock monitors and the control registers at 0x0000 to 0x0006.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - control clock (50 MHz) and reset
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io_in[3:0]``
     - in
     - QSPI pins, asynchronous
   * - ``qspi_io_out[3:0]``, ``qspi_io_oe``
     - out
     - QSPI data out and one enable for all four lines, tristated at the top level
   * - ``xq_start[3:1]``, ``xq_write``, ``xq_addr[11:0]``, ``xq_wdata[31:0]``
     - out
     - control side of the ``reg_xing`` for domain 1 (datapath), 2 (link) and 3 (SDRAM)
   * - ``xq_ready[3:1]``, ``xq_done[3:1]``, ``xq_error[3:1]``, ``xq_rdata[3:1]``
     - in
     - from the same crossings
   * - ``cap_toggle[3:0]``
     - in
     - activity of each ADC bit clock, a flop toggled every 16 cycles of that clock
   * - ``ref_toggle``
     - in
     - a flop on ``ref_clk`` toggled every reference cycle (the same signal as for ``output_link``)
   * - ``ref_locked``, ``link_phase_ok``
     - in
     - PLL_REF lock and ``output_link.phase_ok``, asynchronous, for ``STATUS``
   * - ``adc_lost[3:0]``, ``ref_lost``
     - out
     - clock monitors
   * - ``cap_reset_req[3:0]``, ``dp_reset_req``, ``link_reset_req``, ``sdram_reset_req``
     - out
     - domain reset requests, to be combined into each domain's ``reset_sync``
   * - ``fault_irq``, ``status_ok``
     - out
     - ``FAULT`` is not zero, and all clocks are present with PLL_REF locked

All outputs are control-domain levels. ``LOSS_CYCLES`` (default 64) is the monitors' loss time in control cycles.

QSPI slave
----------

The slave uses SPI mode 0 with all phases on the four IO lines (quad I/O). The host drives ``qspi_io`` on the falling edge of ``qspi_sck`` and the slave samples on the rising edge, and the slave drives its response after rising edges so that the host can sample it on the next rising edge. ``qspi_sck`` idles low. Every field is sent most significant nibble first, ``qspi_io[3]`` being the most significant bit of a nibble.

A transaction starts when ``qspi_cs_n`` falls and carries one register access. Each row below is one SCK cycle per nibble.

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
   * - write data
     - 8
     - host
     - 32-bit data (write only)
   * - turnaround
     - 4
     - none
     - read only, the host stops driving after the falling edge that follows the last address cycle
   * - status
     - 1
     - slave
     - read only, ``1010`` when the data is good, ``1011`` on an error
   * - read data
     - 8
     - slave
     - 32-bit data, zero on an error

A read therefore takes 19 SCK cycles and a write 14. The slave drives ``qspi_io`` from the rising edge of the last turnaround cycle until ``qspi_cs_n`` rises. SCK cycles after the last field are ignored. A transaction that ends early (``qspi_cs_n`` high before the last nibble of a write, or before the last address nibble of a read) makes no access and sets ``FAULT[9]``, as does an unknown command. ``qspi_cs_n`` must stay high for at least 100 ns between transactions.

A write is issued when its last data nibble is sampled. A read is issued when its last address nibble is sampled, and its data must be back before the status nibble is driven, four SCK cycles later. A write reports no status on the bus; a write that fails sets ``FAULT[8]`` and counts in ``ERROR_COUNT``. The error bit of a read is set when the access ended with an error, or when it had not finished in time for the status nibble.

Maximum SCK
~~~~~~~~~~~

The slave samples ``qspi_sck``, ``qspi_cs_n`` and ``qspi_io`` with two flops each at 50 MHz (20 ns) and acts on the second. A rising edge of SCK is first seen by the sampling flop 0 to 20 ns after it, or 20 to 40 ns after it when that flop goes metastable and settles low. The IO lines are sampled on the same control edge as SCK, so they must hold until 40 ns after the rising edge, and each SCK phase must last longer than that to be seen at all. The response nibble leaves the output register two control edges after the sampling edge, so at most 80 ns after the rising edge, and with about 8 ns of output delay and 5 ns of host setup it must still arrive before the next rising edge.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Bound
   * - IO hold after the rising edge (the host changes IO at the falling edge)
     - high time > 40 ns
   * - SCK high and low, each
     - > 40 ns
   * - Response valid at the next rising edge
     - T > 80 + 8 + 5 = 93 ns
   * - Result
     - T ≥ 100 ns, SCK at most 10 MHz, high and low times at least 45 ns

At 10 MHz with a 50 % duty cycle the IO hold margin is 10 ns and the response margin 7 ns. The four turnaround cycles give a read 400 ns (20 control cycles) at 10 MHz for the crossing. A read into a domain clocked at 92.16 MHz or faster took at most 11 control cycles in simulation, from the last address nibble to the result.

Register bus
------------

Address bits ``[15:12]`` select the domain: 0 control, 1 datapath, 2 link, 3 SDRAM. Other values read zero and set ``FAULT[10]``. One access is outstanding at a time, and an access that arrives while another is outstanding is dropped and counted as an error. A new access to a domain waits until that domain's crossing is ready, which means the domain is out of reset and the previous access to it has been acknowledged. An access that has waited 17 control cycles (340 ns, less than the read turnaround) for its domain ends with an error. Accesses keep their order. Control registers answer one cycle after the request.

Crossings
---------

``reg_xing`` carries one access from the control domain into a domain and the read data back. It has a control side (``ctrl_clk``, ``ctrl_rst``) and a domain side (``clk``, ``rst``), and it gives the domain this request port:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at the domain
     - Meaning
   * - ``rq_valid``
     - out
     - one-cycle strobe, never during the domain's reset
   * - ``rq_write``
     - out
     - 1 write, 0 read
   * - ``rq_addr[11:0]``
     - out
     - address within the domain
   * - ``rq_wdata[31:0]``
     - out
     - write data
   * - ``rq_rdata[31:0]``
     - in
     - read data, sampled exactly ``READ_DELAY`` domain cycles after ``rq_valid``: 6 for the datapath, 2 for the link and SDRAM domains

The control side starts an access with a one-cycle ``start`` and gets a one-cycle ``done``, with ``error`` and ``rdata`` valid in the same cycle. A ``start`` while ``ready`` is low ends at once with an error, because ready can fall between the caller's test and its start.

- Control holds the address, data and direction in flops and flips a request toggle. These flops are never reset.
- The domain synchronizes the toggle with two flops. When it differs from its last-seen value, the domain takes the request, and one cycle later it registers the held fields and strobes ``rq_valid``. The enables of the request registers therefore come from a flop, because the register port reaches units across the whole device. ``READ_DELAY`` cycles later it takes ``rq_rdata`` into a holding register and sets its acknowledge toggle equal to the request.
- Control synchronizes the acknowledge. When it equals the request, control takes the held read data, which has been stable since before the acknowledge changed, and ends the access.
- The domain also sends a ready level and an epoch toggle. Ready is cleared by the domain reset and set 8 domain cycles after it ends. The epoch flips on the first cycle after the reset ends, and 4 cycles later the last-seen value and the acknowledge are loaded from the synchronized request. They hold their values during the reset.
- Control ends an access with an error when it sees ready low or an epoch change during the access, or after 200 control cycles (4 µs) without an acknowledge.
- After a control reset, control waits until the acknowledge equals the request before it reports ready, so an access that was in flight finishes in the domain first.

An access that ends with an error may or may not have taken effect in the domain. One that ends without an error took effect exactly once, and no access takes effect twice or out of order. With the 8-cycle ready delay, a domain reset of any length holds ready low for at least 8 domain cycles (65 ns at 122.88 MHz), which control always sees, so the epoch is a second guard for domain clocks above about 125 MHz.

Control registers
-----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
   * - 0x0000
     - ``ID``
     - ``0x43495243``
     - read
   * - 0x0001
     - ``BUILD``
     - ``[3:0]`` number of layers
     - read
   * - 0x0002
     - ``STATUS``
     - ``[3:0]`` ADC clock lost, ``[4]`` reference lost, ``[5]`` PLL_REF locked, ``[6]`` link phase good, ``[10:8]`` crossing ready for domains 1 to 3
     - read
   * - 0x0003
     - ``FAULT``
     - sticky: ``[3:0]`` ADC clock lost, ``[4]`` reference lost, ``[8]`` access ended with an error or dropped, ``[9]`` QSPI transaction ended early or unknown command, ``[10]`` access to a domain above 3
     - read, write 1 to clear
   * - 0x0004
     - ``DOMAIN_RESET``
     - ``[3:0]`` ADC capture 0 to 3, ``[4]`` datapath, ``[5]`` link, ``[6]`` SDRAM; a set bit holds that domain in reset
     - read/write
   * - 0x0005
     - ``ERROR_COUNT``
     - ``[31:0]`` accesses with an error plus QSPI errors, saturating
     - read, any write clears
   * - 0x0006
     - ``SCRATCH``
     - ``[31:0]``, kept through a control reset
     - read/write

``FAULT``, ``DOMAIN_RESET`` and ``ERROR_COUNT`` are cleared by a control reset. Other addresses in the control domain read zero. A new fault event in the same cycle as a clearing write wins.

Clock monitors
--------------

Each monitor synchronizes an activity toggle with two flops and counts control cycles without a change. After 64 quiet cycles (1.28 µs) the clock counts as lost, and it counts as present again after 256 further cycles with activity. The ADC toggles change every 86.8 ns and the reference toggle every 32.6 ns, so a stopped clock is flagged at most 1.28 + 0.09 + 0.06 µs, about 1.43 µs, after its last edge, inside the 2 µs bound. The monitor sees the reference input itself through the toggle, not the PLL output.

- ``adc_lost[a]`` sets ``FAULT[a]`` and requests a reset of capture domain ``a`` until the clock has been back for 5.12 µs. The capture logic then runs its alignment again when the reset ends.
- ``ref_lost`` sets ``FAULT[4]`` and requests resets of the datapath and link domains, which also stay requested while PLL_REF is not locked.
- ``DOMAIN_RESET`` bits are added to these requests.

Resources and timing
--------------------

Synthesis with ``read_slang`` and ``synth_ecp5 -nowidelut``, and out-of-context placement and routing with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1`` and clocks set by a ``--pre-pack`` script (control clock 67 MHz, domain clock of ``reg_xing`` 163 MHz).

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - TRELLIS_FF
     - DP16KD
     - Fmax, seeds 1 and 2
   * - ``control``
     - 563
     - 559
     - 0
     - 210.0 and 205.2 MHz
   * - ``reg_xing``, each
     - 68
     - 186
     - 0
     - control 275.0 and 294.0 MHz, domain 439.8 and 348.4 MHz

With three crossings the control domain uses about 770 LUT4.
