Interface
=========

This note gives what is seen at the ports and registers of both levels. The
algorithms behind the registers are in the specification, and the pad
positions in the pad map.

Chip ports (``sindhu_tdoa``)
----------------------------

Every port goes through its pad. Inputs are sampled by a register next to the
pad, except ``spi_*``, whose registers sit in the SPI block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     - ``core_clk``
     - core clock, 137 MHz (7.3 ns); 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - chip reset, active low
   * - ``adc_clk``
     - in
     - 1
     - ``adc_clk``
     - forwarded ADC clock, 99.84 MHz (10.016 ns)
   * - ``adc_data[29:0]``
     - in
     - 30
     - ``adc_clk``
     - five samples a word, sampled on the rising edge
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_sck``
     - in
     - 1
     - ``spi_sck``
     - SPI clock, mode 0, up to 20 MHz
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sck``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sck``
     - SPI data out, changes on the falling edge
   * - ``strobe_pd``
     - out
     - 1
     - asynchronous level
     - preamble detect, high for 4 core cycles
   * - ``strobe_sfd``
     - out
     - 1
     - asynchronous level
     - SFD detect, high for 4 core cycles
   * - ``irq``
     - out
     - 1
     - asynchronous level
     - interrupt, active high, high for at least 4 core cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode: every domain on ``core_clk``, resets from ``rst_n``
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable, also the test input of every clock gate; the scan
       flops shift only while ``test_mode`` is high as well
   * - ``scan_in[3:0]``
     - in
     - 4
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - ``core_clk``
     - scan chain outputs

Partition ports (``rx_core``)
-----------------------------

``rx_core`` has one clock, ``core_clk``. Every input is taken into a register
within one or two logic levels of its pin, and every output leaves a register
(``reg_rdata`` and the result bus come straight from registers). Ports sit on
the partition edge named in the last column.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     - clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core-domain reset, asynchronous assert, released synchronously by the top; clears the configuration registers and ``reg_rdata``
   * - ``rx_rst_n``
     - in
     - 1
     - north
     - receive-path reset, as ``rst_n``; clears the receive path
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, also the test input of every clock gate
   * - ``test_mode``
     - in
     - 1
     - north
     - scan test mode, static; the scan flops shift only while both it and
       ``scan_en`` are high
   * - ``scan_in[3:0]``
     - in
     - 4
     - north
     - scan chain segment inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - north
     - scan chain segment outputs
   * - ``beat_valid``
     - in
     - 1
     - west
     - a beat is on ``beat_data`` this cycle
   * - ``beat_data[23:0]``
     - in
     - 24
     - west
     - four samples, lane j in bits [6j+5:6j]
   * - ``reg_write``
     - in
     - 1
     - west
     - register write strobe, one cycle
   * - ``reg_read``
     - in
     - 1
     - west
     - register read strobe, one cycle
   * - ``reg_addr[4:0]``
     - in
     - 5
     - west
     - register word address (chip address minus 0x20)
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - west
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - west
     - read data, valid in the second cycle after ``reg_read`` and held until the next read
   * - ``result_valid``
     - out
     - 1
     - west
     - a frame result is offered
   * - ``result_ready``
     - in
     - 1
     - west
     - the tracker takes the result in this cycle if ``result_valid`` is high
   * - ``result_seq[15:0]``
     - out
     - 16
     - west
     - frame sequence number
   * - ``result_time[39:0]``
     - out
     - 40
     - west
     - local timestamp, 15.65 ps units
   * - ``result_quality[31:0]``
     - out
     - 32
     - west
     - quality word (report bits [111:80])
   * - ``time_lost``
     - out
     - 1
     - west
     - one-cycle pulse when the beat stream stops (local time lost). With the
       last ``beat_valid`` in cycle c and none in cycles c+1 to c+16,
       ``time_lost`` is high in cycle c+18. 15 empty cycles are no loss.
   * - ``strobe_pd``
     - out
     - 1
     - north
     - preamble detect, high for 4 cycles
   * - ``strobe_sfd``
     - out
     - 1
     - north
     - SFD detect, high for 4 cycles

SPI protocol
------------

The SPI slave works in mode 0 (SCK idles low, data sampled on the rising
edge and changed on the falling edge), most significant bit first, at up to
20 MHz. A frame starts when ``spi_cs_n`` falls and ends when it rises.
``spi_cs_n`` stays high for at least 50 ns between frames.

* The first byte is the command: bit 7 set for a read, bits [6:0] the word
  address.
* Write: four data bytes follow. The write happens after the 40th SCK rise;
  later bytes are ignored, and a frame that ends earlier writes nothing.
  ``spi_miso`` is low throughout a write frame.
* Read: one turnaround byte follows the command (MOSI ignored), then the data,
  four bytes for a register and sixteen for ``REPORT``. The first data bit is
  on ``spi_miso`` after the SCK fall that follows the 16th rise. ``spi_miso``
  is low during the command and turnaround, after the data, and while
  ``spi_cs_n`` is high.
* A ``REPORT`` read returns the head report, bit 127 first. The queue pops
  at the 144th SCK rise, when the last bit has been sampled. A frame that ends
  earlier pops nothing, so the report can be read again. With the queue
  empty the read returns zeros and pops nothing.

Registers
---------

Registers are 32 bits wide. Addresses not listed and unused bits read as
zero and ignore writes. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5D7D0A01
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RX_ENABLE``, [1] ``RX_RESET``, [2] ``IRQ_REPORT_EN``, [3] ``IRQ_ERROR_EN``
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [8:0] queue count, [9] synchronized (tracker n >= 2), [10] receive path in reset
   * - 0x03
     - ``ERRORS``
     - RW1C
     - 0
     - [0] ``FIFO_OVERFLOW``, [1] ``QUEUE_FILLED``, [2] ``TIME_LOST``, [3] ``BEACON_REJECTED``;
       ``TIME_LOST`` is set by each ``time_lost`` pulse (a stopped stream or a
       disabled receiver), not by a receive reset
   * - 0x08
     - ``BEACON_LOCAL_LO``
     - RW
     - 0
     - Lb[31:0]
   * - 0x09
     - ``BEACON_LOCAL_HI``
     - RW
     - 0
     - [7:0] Lb[39:32]
   * - 0x0A
     - ``BEACON_MASTER_LO``
     - RW
     - 0
     - Mb[31:0]
   * - 0x0B
     - ``BEACON_MASTER_HI``
     - RW
     - 0
     - [7:0] Mb[39:32]; a write starts the tracker update with the four beacon registers
   * - 0x0C
     - ``TRACK_CONFIG``
     - RW, RO
     - 16
     - [7:0] ``NMAX`` (RW), [15:8] beacon count n (RO)
   * - 0x0D
     - ``TRACK_OFFSET_LO``
     - RO
     - 0
     - theta[31:0]
   * - 0x0E
     - ``TRACK_OFFSET_HI``
     - RO
     - 0
     - [7:0] theta[39:32]
   * - 0x0F
     - ``TRACK_DRIFT``
     - RO
     - 0
     - r
   * - 0x10
     - ``REPORT``
     - RO
     - 0
     - head report, 128 bits; the read pops it
   * - 0x20 to 0x27
     - ``CODE0`` to ``CODE7``
     - RW
     - 0
     - chips 16w to 16w+15 of the code, chip 16w+i in bits [2i+1:2i]: 01 = +1, 11 = -1, 00 and 10 = 0; bits [31:30] of ``CODE7`` are unused
   * - 0x28
     - ``DETECT_CONFIG``
     - RW
     - 0x40101010
     - [5:0] ``PD_THRESHOLD``, [13:8] ``SFD_THRESHOLD`` (1/16 units), [23:16] ``FOLD_WINDOW``, [31:24] ``SFD_TIMEOUT`` (symbols, 0 for none);
       ``SFD_TIMEOUT`` must be at least the preamble length plus 8 symbols, or
       0, and the reset value serves preambles of up to 56 symbols
   * - 0x29
     - ``SFD_PATTERN``
     - RW
     - 0x0000C1C4
     - [15:0] eight ternary signs, oldest in [1:0], codes as ``CODE``; reset value 0 + 0 - + 0 0 -
   * - 0x2A
     - ``FIRST_PATH_CONFIG``
     - RW
     - 0x00004030
     - [7:0] ``NOISE_FACTOR`` (1/8 units), [14:8] ``SEARCH_WINDOW`` (taps)
   * - 0x2B
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] SFD detects, [31:16] dropped frames (both saturate)
   * - 0x2C
     - ``RX_STATUS``
     - RO
     - 0
     - [0] PD held, [1] set A busy, [2] set B busy, [3] fold set (0 = A);
       [1] and [2] are set at the decision, [3] changes when the fold set is
       frozen (after beat b_end+8)

Registers 0x20 to 0x2A are the ``rx_core`` configuration registers, reset by
``rst_n`` only. Registers 0x2B and 0x2C belong to the receive path and read
zero while it is in reset. The top forwards addresses 0x20 to 0x3F over the
register bus, with ``reg_addr`` the address minus 0x20.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI pop of the queue head while the tracker writes a report
     - Both complete. A push is refused in a cycle that sees the queue full,
       even if a pop happens in that cycle, and goes through in the next
       cycle. When the queue held one report, the new report becomes the head
       and is prefetched within two cycles, before any SPI read can see it.
       The SRAM port serves the prefetch read first and the push one cycle
       later.
   * - Register write to the code, thresholds, fold window or SFD pattern
       while a frame is processed
     - The write takes effect in the next cycle. Thresholds and pattern are
       taken for each decision a few cycles before it is known, and fold
       window and timeout at each tick. A write in the cycles between a
       window's last beat and its strobe may or may not apply to that window's
       decision. The lag array reads the code in every cycle of a pass, so a
       code write during processing gives that frame a channel estimate from
       both codes. The host changes the code with the
       receiver disabled and both sets free (``RX_STATUS`` [2:1] zero).
   * - Beacon pair written while a conversion runs
     - The update waits until the conversion ends and uses the state after
       it. The beacon registers are copied into the tracker when the update
       starts, so a later write to them changes a pending update.
   * - Result arriving while an update runs, or both waiting at once
     - The conversion waits for the update; when both wait, the conversion
       goes first.
   * - Both ports of a bank on one address
     - Never happens. Fold reads run two addresses ahead of the write, the lag
       array reads words 0 to 126 while it writes CIR words 128 to 254, and
       the first-path search reads only after the last CIR write.
   * - Register access while the logic behind it is in reset
     - During ``rst_n`` the SPI frame logic is held clear and sees nothing.
       A frame that began while ``rst_n`` was low is ignored to its end.
       During a receive-path reset, beacon writes are dropped, the tracker
       and queue status read zero, a ``REPORT`` read returns zeros and pops
       nothing, and ``FRAME_COUNT`` and ``RX_STATUS`` read zero. ``CONTROL``,
       ``ERRORS``, the beacon registers and ``NMAX`` keep their values,
       ``ERRORS`` clears and ``NMAX`` writes take effect, and the ``rx_core``
       configuration registers work normally.
   * - ``spi_cs_n`` raised right after the last SCK rise of a write
     - The write completes: its request and held data are outside the
       chip-select clear and the core domain needs no further SCK edge.
   * - SPI read of ``REPORT`` while the tracker pushes into an empty queue
     - The read request samples the holding register when it reaches the core
       domain. If the head was not yet prefetched, the read returns zeros and
       pops nothing.
