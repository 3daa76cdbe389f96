Chip integration
================

The Sindhu-TDOA die is 2,773.92 x 2,283.12 um with 72 pads, 18 on each side
between the corner cells. It goes into the 72-pin QFN footprint of the
previous anchor board, so the board layout stays. This note is for the board
and package team.

Three releases of the die exist, each checked out by its commit. Release
1.0 (commit cc87095) was signed off by ``make signoff`` on commit 28854ab
(record r38). Release 1.1 (commit bc9f4a1) is the same die with the scan
branches of the three board output registers buffered, made as an ECO on
1.0's final database and signed off by ``make eco-signoff`` on commit
b01a2d8 (record r41). Both were signed off on the flow platform's copy of
the standard-cell Liberty, revision 0.1.3. Release 1.2 is release 1.1's
die repaired by a second ECO so that it also meets timing on the kit's
current Liberty, revision 0.1.4, and was signed off on 0.1.4 by
``make eco2-signoff`` on commit f5cf239 (record r43). Pins, pads,
supplies, clocks and scan chains are the same in all three, and a board
built for one takes the others. The board team should build from release
1.2, since 1.0 and 1.1 miss setup on 0.1.4 (record r42). All three carry
the three faults below, which the RTL on ``main`` mends. Its new layout
(record r47) is signed off at both levels, but items that the README lists
keep it from being a release, so no release carries the mends.

Figures of timing, power and drop come from the whole sign-off runs of both
levels in record r38 unless a row says otherwise. Release 1.1 changes only
the board outputs' timing among them (power 92.87 mW in both). Release 1.2
was timed on 0.1.4, so its pin slacks are given beside the others; its
power is 93.72 mW.

Package pinout
--------------

The die is placed with its north edge towards the package's top edge and its
northwest corner at the pin-1 corner. Pins are numbered counter-clockwise seen
from the top: down the west side, east along the south side, up the east side
and west along the north side. Each pad is bonded to the lead it faces, one
wire a pad, so pad position p of a side gives its pin as follows (positions
are those of the pad map, west to east on the north and south sides and north
to south on the east and west sides, from 0).

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Pin of position p
   * - West
     - 1 to 18
     - 1 + p
   * - South
     - 19 to 36
     - 19 + p
   * - East
     - 54 down to 37
     - 54 - p
   * - North
     - 72 down to 55
     - 72 - p

Pads are placed at a pitch of 108 um on the north and south sides and 96 um
on the east and west sides, with a 70 x 70 um bond pad outside each pad cell.
Signal pads carry their port name, supply pads the rail they join. Instance
names are those of the routed database, with generate blocks for bus bits.

=====  ======  =========  ==================  ============================  ======================
Pin    Side    Position   Pad                 Instance                      Cell
=====  ======  =========  ==================  ============================  ======================
1      west    0          ``adc_data[14]``    ``g_pad_adc_data[14].u_pad``  ``sg13g2_IOPadIn``
2      west    1          ``adc_data[13]``    ``g_pad_adc_data[13].u_pad``  ``sg13g2_IOPadIn``
3      west    2          ``adc_data[12]``    ``g_pad_adc_data[12].u_pad``  ``sg13g2_IOPadIn``
4      west    3          ``adc_data[11]``    ``g_pad_adc_data[11].u_pad``  ``sg13g2_IOPadIn``
5      west    4          ``adc_data[10]``    ``g_pad_adc_data[10].u_pad``  ``sg13g2_IOPadIn``
6      west    5          VDD                 ``u_pad_vdd_6``               ``sg13g2_IOPadVdd``
7      west    6          ``adc_data[9]``     ``g_pad_adc_data[9].u_pad``   ``sg13g2_IOPadIn``
8      west    7          ``adc_data[8]``     ``g_pad_adc_data[8].u_pad``   ``sg13g2_IOPadIn``
9      west    8          ``adc_data[7]``     ``g_pad_adc_data[7].u_pad``   ``sg13g2_IOPadIn``
10     west    9          IOVDD               ``u_pad_iovdd_3``             ``sg13g2_IOPadIOVdd``
11     west    10         ``adc_data[6]``     ``g_pad_adc_data[6].u_pad``   ``sg13g2_IOPadIn``
12     west    11         ``adc_data[5]``     ``g_pad_adc_data[5].u_pad``   ``sg13g2_IOPadIn``
13     west    12         ``adc_data[4]``     ``g_pad_adc_data[4].u_pad``   ``sg13g2_IOPadIn``
14     west    13         VSS                 ``u_pad_vss_6``               ``sg13g2_IOPadVss``
15     west    14         ``adc_data[3]``     ``g_pad_adc_data[3].u_pad``   ``sg13g2_IOPadIn``
16     west    15         ``adc_data[2]``     ``g_pad_adc_data[2].u_pad``   ``sg13g2_IOPadIn``
17     west    16         ``adc_data[1]``     ``g_pad_adc_data[1].u_pad``   ``sg13g2_IOPadIn``
18     west    17         ``adc_data[0]``     ``g_pad_adc_data[0].u_pad``   ``sg13g2_IOPadIn``
19     south   0          ``adc_clk``         ``u_pad_adc_clk``             ``sg13g2_IOPadIn``
20     south   1          ``adc_data[15]``    ``g_pad_adc_data[15].u_pad``  ``sg13g2_IOPadIn``
21     south   2          ``adc_data[16]``    ``g_pad_adc_data[16].u_pad``  ``sg13g2_IOPadIn``
22     south   3          ``adc_data[17]``    ``g_pad_adc_data[17].u_pad``  ``sg13g2_IOPadIn``
23     south   4          ``adc_data[18]``    ``g_pad_adc_data[18].u_pad``  ``sg13g2_IOPadIn``
24     south   5          ``adc_data[19]``    ``g_pad_adc_data[19].u_pad``  ``sg13g2_IOPadIn``
25     south   6          ``adc_data[20]``    ``g_pad_adc_data[20].u_pad``  ``sg13g2_IOPadIn``
26     south   7          ``adc_data[21]``    ``g_pad_adc_data[21].u_pad``  ``sg13g2_IOPadIn``
27     south   8          VSS                 ``u_pad_vss_5``               ``sg13g2_IOPadVss``
28     south   9          IOVSS               ``u_pad_iovss_3``             ``sg13g2_IOPadIOVss``
29     south   10         ``adc_data[22]``    ``g_pad_adc_data[22].u_pad``  ``sg13g2_IOPadIn``
30     south   11         ``adc_data[23]``    ``g_pad_adc_data[23].u_pad``  ``sg13g2_IOPadIn``
31     south   12         ``adc_data[24]``    ``g_pad_adc_data[24].u_pad``  ``sg13g2_IOPadIn``
32     south   13         ``adc_data[25]``    ``g_pad_adc_data[25].u_pad``  ``sg13g2_IOPadIn``
33     south   14         ``adc_data[26]``    ``g_pad_adc_data[26].u_pad``  ``sg13g2_IOPadIn``
34     south   15         ``adc_data[27]``    ``g_pad_adc_data[27].u_pad``  ``sg13g2_IOPadIn``
35     south   16         ``adc_data[28]``    ``g_pad_adc_data[28].u_pad``  ``sg13g2_IOPadIn``
36     south   17         ``adc_data[29]``    ``g_pad_adc_data[29].u_pad``  ``sg13g2_IOPadIn``
37     east    17         VDD                 ``u_pad_vdd_5``               ``sg13g2_IOPadVdd``
38     east    16         IOVDD               ``u_pad_iovdd_2``             ``sg13g2_IOPadIOVdd``
39     east    15         ``scan_out[3]``     ``g_pad_scan_out[3].u_pad``   ``sg13g2_IOPadOut16mA``
40     east    14         ``scan_out[2]``     ``g_pad_scan_out[2].u_pad``   ``sg13g2_IOPadOut16mA``
41     east    13         VSS                 ``u_pad_vss_4``               ``sg13g2_IOPadVss``
42     east    12         ``scan_out[1]``     ``g_pad_scan_out[1].u_pad``   ``sg13g2_IOPadOut16mA``
43     east    11         ``scan_out[0]``     ``g_pad_scan_out[0].u_pad``   ``sg13g2_IOPadOut16mA``
44     east    10         IOVSS               ``u_pad_iovss_2``             ``sg13g2_IOPadIOVss``
45     east    9          VDD                 ``u_pad_vdd_4``               ``sg13g2_IOPadVdd``
46     east    8          ``scan_in[3]``      ``g_pad_scan_in[3].u_pad``    ``sg13g2_IOPadIn``
47     east    7          ``scan_in[2]``      ``g_pad_scan_in[2].u_pad``    ``sg13g2_IOPadIn``
48     east    6          IOVDD               ``u_pad_iovdd_1``             ``sg13g2_IOPadIOVdd``
49     east    5          ``scan_in[1]``      ``g_pad_scan_in[1].u_pad``    ``sg13g2_IOPadIn``
50     east    4          ``scan_in[0]``      ``g_pad_scan_in[0].u_pad``    ``sg13g2_IOPadIn``
51     east    3          VSS                 ``u_pad_vss_3``               ``sg13g2_IOPadVss``
52     east    2          ``test_mode``       ``u_pad_test_mode``           ``sg13g2_IOPadIn``
53     east    1          ``scan_en``         ``u_pad_scan_en``             ``sg13g2_IOPadIn``
54     east    0          VDD                 ``u_pad_vdd_3``               ``sg13g2_IOPadVdd``
55     north   17         ``core_clk``        ``u_pad_core_clk``            ``sg13g2_IOPadIn``
56     north   16         IOVSS               ``u_pad_iovss_1``             ``sg13g2_IOPadIOVss``
57     north   15         VSS                 ``u_pad_vss_2``               ``sg13g2_IOPadVss``
58     north   14         VDD                 ``u_pad_vdd_2``               ``sg13g2_IOPadVdd``
59     north   13         VSS                 ``u_pad_vss_1``               ``sg13g2_IOPadVss``
60     north   12         VDD                 ``u_pad_vdd_1``               ``sg13g2_IOPadVdd``
61     north   11         IOVDD               ``u_pad_iovdd_0``             ``sg13g2_IOPadIOVdd``
62     north   10         ``irq``             ``u_pad_irq``                 ``sg13g2_IOPadOut30mA``
63     north   9          ``strobe_sfd``      ``u_pad_strobe_sfd``          ``sg13g2_IOPadOut30mA``
64     north   8          ``strobe_pd``       ``u_pad_strobe_pd``           ``sg13g2_IOPadOut30mA``
65     north   7          VSS                 ``u_pad_vss_0``               ``sg13g2_IOPadVss``
66     north   6          ``spi_miso``        ``u_pad_spi_miso``            ``sg13g2_IOPadOut16mA``
67     north   5          ``spi_mosi``        ``u_pad_spi_mosi``            ``sg13g2_IOPadIn``
68     north   4          VDD                 ``u_pad_vdd_0``               ``sg13g2_IOPadVdd``
69     north   3          ``spi_sck``         ``u_pad_spi_sck``             ``sg13g2_IOPadIn``
70     north   2          ``spi_cs_n``        ``u_pad_spi_cs_n``            ``sg13g2_IOPadIn``
71     north   1          ``rst_n``           ``u_pad_rst_n``               ``sg13g2_IOPadIn``
72     north   0          IOVSS               ``u_pad_iovss_0``             ``sg13g2_IOPadIOVss``
=====  ======  =========  ==================  ============================  ======================

``make check-pad-map`` reads every pad's instance, cell and side from the
routed chip database (``build/sindhu_tdoa/final.odb``), orders each side by
placement, and compares the result with this table and with the pad map. It
also recomputes every pin number from the rule above. It fails on any
difference, on a row it cannot parse and on a missing database, and
``make check-pad-map-fails`` shows it failing on a table with two pads
swapped, on a garbled row and without a database.

The repository holds no copy of the previous anchor's pinout, and the table
has not been compared with the board's netlist. That comparison is left to
the board team.

Supplies
--------

The core runs from VDD and the pad ring from IOVDD. The pads were timed with
the kit's I/O Liberty at 1.08 V and 3.0 V (slow, 125 C), 1.2 V and 3.3 V
(typical, 25 C) and 1.32 V and 3.6 V (fast, -40 C), so the board supplies
1.2 V and 3.3 V nominal.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pins
     - Use
   * - VDD
     - 6, 37, 45, 54, 58, 60, 68
     - core, 1.2 V
   * - VSS
     - 14, 27, 41, 51, 57, 59, 65
     - core ground
   * - IOVDD
     - 10, 38, 48, 61
     - pad ring, 3.3 V
   * - IOVSS
     - 28, 44, 56, 72
     - pad ring ground

Every supply pin must be connected. The static drop was analysed with the
chip fed at all seven VDD and all seven VSS bond pads, and sign-off gives
1.30% on VDD and 0.98% on VSS at the typical corner (limit 1.5%). Sign-off
puts the chip's power at 92.87 mW at the typical corner on the bench's
workload (the partition's own run gives 69.40 mW of it), with activity from a
simulation without cell delays, so glitch power is left out. The pads' own
current and the IOVDD and IOVSS rails were not analysed.

Clocks
------

The three clocks are asynchronous to each other, and the board needs no
phase relation between them. Each is timed at a 50% duty cycle.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Frequency
     - Setup and hold uncertainty
   * - ``core_clk``
     - 55
     - board oscillator
     - 137 MHz (7.3 ns), and 25 MHz (40 ns) in scan shift
     - 0.2 ns, 50 ps
   * - ``adc_clk``
     - 19
     - forwarded by the transceiver with its data
     - 99.84 MHz (10.016 ns)
     - 0.3 ns, 50 ps
   * - ``spi_sck``
     - 69
     - host, SPI mode 0
     - 20 MHz (50 ns) at most
     - 1 ns, 50 ps

The setup uncertainty is the margin that the constraints keep for jitter. A
board source with more period jitter than that must be timed again. In
``test_mode`` the ADC and SPI domains run on ``core_clk`` through clock
muxes, and ``adc_clk`` and ``spi_sck`` are ignored.

Reset and power-up
------------------

``rst_n`` (pin 71) is active low. It clears every domain asynchronously, and
each domain leaves reset through its own synchronizer. We expect the board to
bring the chip up in this order:

1. Ramp VDD and IOVDD with ``rst_n`` low and ``spi_cs_n`` high.
2. Start ``core_clk`` and keep ``rst_n`` low for at least 10 core cycles.
   This is the length that the reset check and the testbench use.
3. Release ``rst_n``. Every output is at a known level from 4 core cycles
   after the release (reset x-propagation check, r38).
4. Configure the registers over SPI and set ``RX_ENABLE`` once ``adc_clk``
   runs.

``adc_clk`` need not run during reset. Its domain is released by the first
two rising edges of ``adc_clk`` after the reset, and only the FIFO read side
waits for that release. A stopped ``adc_clk`` therefore cannot hold the
tracker or the queue in reset. After reset ``CONTROL`` is zero and the receiver stays
disabled, which holds the ADC domain in reset until the host enables it.

One ``rst_n`` pulse is enough in silicon. The testbench pulses it twice with
``adc_clk`` and ``spi_sck`` toggled, because simulation acts on an
asynchronous reset only at a clock edge.

The SPI frame logic is held clear while ``rst_n`` is low or ``spi_cs_n`` is
high, and each frame starts at the falling edge of ``spi_cs_n``. The host's
chip select must therefore be high whenever no frame runs, and it needs a
pull-up to IOVDD if the host pin can float during power-up.

We have not analysed any order between VDD and IOVDD. Holding ``rst_n`` low
until both are stable is all that the logic needs.

Timing at the pins
------------------

Every input was timed as driven by a strong buffer (``sg13g2_buf_4``). Board
edges much slower than that must be timed again. The slacks below are the
worst over the bits of each port, setup at the slow corner and hold at the
fast corner, in function mode, from the chip's whole sign-off run of r38.
Where the board outputs give two figures, the second is release 1.1's, from
the ECO's whole sign-off run of r41. Every other figure is the same in 1.0
and 1.1. The figure marked (1.2) is release 1.2's on 0.1.4, from the whole
sign-off run of r43.

.. list-table::
   :header-rows: 1

   * - Port
     - Reference
     - What the chip needs or gives at the pin
     - Load
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``adc_data[29:0]``
     - ``adc_clk`` rising
     - valid from 4.5 ns after one edge until 1.0 ns after the next
     -
     - +0.031, +0.008 (1.2)
     - +2.177, +2.161 (1.2)
   * - ``spi_mosi``
     - ``spi_sck`` rising
     - valid from 20 ns after one rise until the next rise
     -
     - +24.572, +24.539 (1.2)
     -
   * - ``spi_cs_n``
     - ``spi_sck`` rising
     - falls at least 30 ns before the first rise of a frame, timed as the
       release of the frame logic (recovery and removal)
     -
     - +25.296 at the shift registers, +3.690 at the MISO register, which
       is clocked on the fall; +25.262 and +3.657 (1.2)
     - +0.335, +0.319 (1.2)
   * - ``spi_miso``
     - ``spi_sck`` rising
     - changes on the fall, valid 12 ns before the next rise
     - 2 pF
     - +5.284, +5.258 (1.2)
     - +27.077, +27.060 (1.2)
   * - ``strobe_pd``, ``strobe_sfd``
     - ``core_clk`` rising
     - at the pin within 10 ns of the launching edge
     - 10 pF
     - +1.703 (1.0), +1.867 (1.1), +1.846 (1.2)
     - +2.623 (1.0), +2.598 (1.1), +2.583 (1.2)
   * - ``irq``
     - ``core_clk`` rising
     - at the pin within 10 ns of the launching edge
     - 10 pF
     - +0.652 (1.0), +1.861 (1.1), +1.838 (1.2)
     - +2.812 (1.0), +2.654 (1.1), +2.639 (1.2)

Notes for the board:

* The ADC bus has only 31 ps of setup slack, and 8 ps in release 1.2 on
  the kit's 0.1.4 Liberty. The 4.5 ns from the
  ``adc_clk`` edge to settled data at the pins is therefore a hard limit,
  which holds the transceiver's clock to output and the board skew between
  ``adc_clk`` and every data line. The hold side has 2.2 ns to spare.
* A mode 0 host changes MOSI on the SCK fall, 25 ns after the rise at 20 MHz,
  which is later than the 20 ns in the constraints. The 24.57 ns of setup
  slack covers it. MOSI may settle as late as 5.4 ns before the capturing
  rise at the slow corner.
* The recovery slack of ``spi_cs_n`` leaves room down to 4.5 ns between its
  fall and the first SCK rise at the slow corner (30 ns less 25.30 ns).
* ``spi_miso`` was timed into 2 pF, and the 16 mA pad's Liberty limit is
  2.10 pF. A longer trace or a heavier host input is outside what was signed
  off and needs a buffer or a new check.
* In release 1.0, ``irq`` has the least margin of the three board
  outputs, 0.65 ns at 10 pF (1.64 ns in r37). Its register, ``irq_out``, is
  a size-1 scan flop whose output also runs 808 um east to the lockup latch
  at the end of scan chain 3, so it drives 0.18 pF and gives a 1.16 ns edge
  into the pad. Release 1.1 gives that scan branch a buffer of its own
  beside the register, and ``irq`` then has 1.86 ns. A load above 10 pF on
  ``irq`` must be timed again in either release. Since ``irq`` is a level,
  a host that samples it a cycle later loses nothing.
* The strobe and interrupt pads were timed into 10 pF. Their Liberty limit
  is 2.63 pF, but their delay tables reach 30 pF, and sign-off judges their
  load against the tables.

Strobes and interrupt
---------------------

``strobe_pd`` and ``strobe_sfd`` are high for four core cycles
(29.2 ns at 137 MHz) after each preamble detect and each SFD detect. They
are not synchronous to any board clock. The board must capture their rising
edges asynchronously, for example on a timer capture input whose minimum
pulse width is below 29.2 ns.

A strobe must reach its pin within 18 core cycles (131 ns) of the deciding
sample at the ADC pins. For ``strobe_pd`` that is the last sample of the
window that raised PD. For ``strobe_sfd`` it is the later of the transmitted
SFD's last sample and the deciding window's last sample.

.. list-table::
   :header-rows: 1

   * - Design
     - Counted from
     - Latency (core cycles)
   * - ``main``, record r47: final netlists with the slow corner's SDF cell
       delays, eight phases of ``adc_clk`` against ``core_clk``, the five
       word positions, SFD ends 0 to 127 samples after a window end
     - ``strobe_pd``: the PD window's last sample. ``strobe_sfd``: the
       transmitted SFD's last sample
     - ``strobe_pd`` at most 15.53 (113.4 ns), ``strobe_sfd`` at most 14.53
       (106.0 ns)
   * - releases 1.0 to 1.2, records r38 and r44: every SFD end on a window end
     - the deciding window's last sample
     - 13.61 to 15.68 (99.4 to 114.5 ns, r44 with the cell delays; r38's
       12.76 to 14.72 applied no delay)
   * - releases 1.0 to 1.2, SFD ends 64 to 127 samples after a window end
     - the transmitted SFD's last sample
     - 26 to 33 (see Faults of releases 1.0 to 1.2)

Wire delays are left out of these simulations. A board timer will see a
spread of about two core cycles from the ADC clock phase and the word
position alone.

``irq`` is active high and is a level. It is high while ``IRQ_REPORT_EN`` is
set and the queue holds a report, or while ``IRQ_ERROR_EN`` is set and an
``ERRORS`` bit is set. Once raised it stays high for at least four core
cycles. The host clears it by reading reports until the queue is empty and by
writing ones to the ``ERRORS`` bits. A level-sensitive host input is the
right choice. All three outputs are low during and after reset.

Scan and test mode
------------------

In function mode ``test_mode`` (pin 52) and ``scan_en`` (pin 53) must be tied
low, and sign-off times the chip with both at 0. The scan flops of both
levels shift only while both are high: with ``test_mode`` low, a high
``scan_en`` only opens every clock gate, so that gated registers load
whatever their inputs hold, which the bench checks (``test=chipreset``). ``scan_in[3:0]`` (pins 50,
49, 47, 46) should be tied low, and ``scan_out[3:0]`` (pins 43, 42, 40, 39)
can be left open or brought to test points.

For shift, the tester sets ``test_mode`` and ``scan_en`` high, holds
``spi_cs_n`` high and ``rst_n`` high after one reset, and runs ``core_clk`` at
25 MHz. Every domain then runs on ``core_clk`` and takes its reset straight
from ``rst_n``. The receive reset bit, the enable hold and the chip-select
clear are blocked, so shifting does not clear the chains. The four chains run
from ``scan_in[i]`` to ``scan_out[i]`` with 1,458, 1,458, 1,457 and 1,457
stages, and the scan shift check on the final netlist shifts each one
exactly (r38). The tester drives inputs within 10 ns after the ``core_clk``
rise and reads outputs that are valid 10 ns before the next rise.

Only shift is a constrained mode. Capture cycles (``test_mode`` high,
``scan_en`` low) have neither constraints nor a simulation of their own.

Hand-off
--------

``make handoff`` writes ``build/handoff/`` from the final databases and the
outputs of the last whole sign-off runs. It never runs a stage of the flow
and stops if one of those files is missing. It compares the final databases,
the chip's GDS, the partition's views and the constraints with the hashes
that the sign-off runs recorded, and fails if any of them has changed since.
It then checks every output and writes ``MANIFEST``. The files are built in
``build/handoff.partial/`` and moved to ``build/handoff/`` only when every
check has passed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Checked for
   * - ``gds/sindhu_tdoa.gds``
     - the chip with seal ring, metal fill and Activ fill, as signed off
     - one top cell, die size, one seal ring, every fill cell, the partition
       and 72 bond pads
   * - ``lef/sindhu_tdoa.lef``
     - abstract of the chip, written from its database
     - die size, the 54 ports as pins, 72 pad terminals (7 VDD, 7 VSS, 4
       IOVDD, 4 IOVSS, 50 signals)
   * - ``lef/rx_core.lef``
     - the partition's abstract that the chip was built and signed off on
     - size and every port
   * - ``lib/rx_core_{slow,typ,fast}.lib``
     - the partition's timing models, one per corner
     - library name, cell and every port
   * - ``verilog/{rx_core,sindhu_tdoa}.v``
     - netlists without supplies, core fill cells left out
     - the module's signal ports, every other cell, no supply pins
   * - ``verilog/{rx_core,sindhu_tdoa}.pg.v``
     - netlists with supplies and every cell, for LVS
     - every port with the supplies, every cell, VDD and VSS connected
   * - ``spef/{rx_core,sindhu_tdoa}_{slow,typ,fast}.spef``
     - parasitics of each corner
     - copy of sign-off's file, design name, nets
   * - ``sdc/{rx_core,sindhu_tdoa}_{func,shift}.sdc``
     - constraints of each mode, copied from ``constraints/``
     - the mode's clocks
   * - ``MANIFEST``
     - commit, clean or dirty tree, both sign-off verdicts, hashes of the
       sources, then size and sha256 of every file
     -

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The SPEF files are the extraction that sign-off made for its
timing of the final databases (OpenRCX with the kit's pattern rules), not the
flow's own. The partition's timing models were written from the routed
partition with its extracted parasitics, without derates and with no source
latency on the clock, since the chip applies its own. The chip's abstract
covers every layer over the whole die with one obstruction, pins included,
because nothing is routed over a finished die.

``make handoff-fails`` breaks a copy of the hand-off (one pin cut from the
chip's abstract, VSS cut from a powered netlist) and gives the GDS check the
partition's layout. Each check must then fail.

The chip's files come from ``build/sindhu_tdoa`` and
``build/signoff/sindhu_tdoa`` unless ``HANDOFF_CHIP`` and
``HANDOFF_CHIP_SIGNOFF`` name another build and whole run of the chip, and
the partition's from ``build/rx_core``, ``build/signoff/rx_core`` and
``build/rx_core/views`` unless ``HANDOFF_PARTITION``,
``HANDOFF_PARTITION_SIGNOFF`` and ``HANDOFF_VIEWS`` name others.
``HANDOFF`` names the output folder (``build/handoff``). Each folder is
given by its path from the project folder, since the sign-off reports name
the files they read that way. The hand-off of
release 1.1 is made from the ECO's database and sign-off run, kept apart
from that of 1.0::

    make handoff HANDOFF_CHIP=build/sindhu_tdoa_eco1 \
        HANDOFF_CHIP_SIGNOFF=build/signoff/sindhu_tdoa_eco1 HANDOFF=build/handoff_eco1

The ECO's run must have hashed the ECO's own ``final.odb`` and
``final.gds``. ``make handoff-fails`` with the same variables breaks a copy
of that hand-off.

Release 1.2's hand-off takes both levels from its own folders, with the
partition's views written on 0.1.4 (``make eco2-handoff`` runs both
targets with these variables)::

    make handoff HANDOFF=build/handoff_eco2 HANDOFF_CHIP=build/sindhu_tdoa_eco2 \
        HANDOFF_CHIP_SIGNOFF=build/signoff/sindhu_tdoa_eco2 \
        HANDOFF_PARTITION=build/rx_core_eco2 HANDOFF_PARTITION_SIGNOFF=build/signoff/rx_core_eco2

Faults of releases 1.0 to 1.2
-----------------------------

* A SPI write frame whose ``spi_cs_n`` fell while ``rst_n`` was low is
  parsed from its middle once the reset ends, and can write an arbitrary
  register with arbitrary data (a frame of 0x08 bytes wrote ``CODE0``,
  ``CONTROL`` or ``BEACON_LOCAL_LO`` in the testbench). The host must not
  start a frame while it or a supervisor holds ``rst_n`` low, or must raise
  ``spi_cs_n`` after the release before its first frame.
* ``strobe_sfd`` can reach its pin 189 to 240 ns (26 to 33 core cycles)
  after the transmitted SFD's last sample, against the 131 ns of the
  specification, when the SFD ends 64 to 127 samples after one of the
  receiver's accumulator window ends. In the reference model, 73 of 159
  SFDs of weak blinks (chips of 2.0 to 2.4 LSB, noise 0.5 LSB) at the reset
  settings came from a window that ended after the SFD end. At a low
  ``SFD_THRESHOLD`` (2 or 4) most alignments lose the SFD and the report,
  so a board must keep ``SFD_THRESHOLD`` at its reset value or near it.
  The local timestamp is not affected.
* The PD age counts modulo 256. A nonzero ``SFD_TIMEOUT`` written while
  PD has been held for 256 symbols or more at ``SFD_TIMEOUT`` 0 clears PD
  only when the age modulo 256 reaches it, up to 255 symbols late, and the
  next blink is then folded from a late restart (a wrong CIR shift and a T
  a few units off). The host must change ``SFD_TIMEOUT`` from 0 only while
  ``RX_STATUS`` [0] reads 0, or with the receiver disabled.

On ``main`` the first is mended by a frame block that holds the SPI frame
logic clear until ``spi_cs_n`` has been high after the reset, the second
by taking each SFD entry on the window's last three quarters
(specification, Decision), and the third by a PD age that holds at 255.
Record r47 laid both levels out again with these mends; see the README for
what keeps that layout from a release.

Open items
----------

Both whole sign-off runs of r38 (``make signoff`` on commit 28854ab) end
SIGNOFF PASS, and so do the release runs of release 1.0, so every timing,
electrical, layout and power check passes at both levels and the views
carry no open item. The project's clock check, which failed on the r37
builds (0.678 ns of skew at the report queue's head registers), passes on
the r38 builds: skew 0.476 ns against 0.6 ns. ``make handoff`` passed on the
r38 builds at commits 3467a26 and 6bcf402 (HANDOFF PASS, clean tree
both times), and ``make handoff-fails`` showed each of its checks failing
on a broken copy.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Effect on integration
   * - Previous pinout
     - not compared, see above
     - the board team compares the pin table with its netlist
   * - Supply order, capture mode
     - not analysed
     - see the sections above
   * - ``irq`` output margin
     - 0.65 ns at 10 pF in release 1.0, 1.86 ns in release 1.1, see the
       notes for the board
     - a heavier board load needs a new timing check

The README also lists items that do not reach the pins: surviving mutants
(104 of the chip's control draw among them) and the design's 49,201
synthesized cells in r47, 49% above the plan's 33,000. Sign-off's RTL comparison of r38 passes, but 113 of
the chip's 6,575 compare points and 20 of the partition's 14,194 rest on
20,000 random cycles rather than a proof, as its notes say.
