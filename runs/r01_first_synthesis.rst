First synthesis and the lag count
=================================

Both levels were synthesized at full size with the flow's synthesis stage
(``flow/synth.tcl``, slow-corner library, delay-driven ABC script at
7.3 ns), ``rx_core`` alone with its banks as black boxes and the chip with
``rx_core`` as a black box. Counts are of the mapped netlists, macros and
pads aside.

.. list-table:: Chip level, without ``rx_core``
   :header-rows: 1

   * - Level
     - All cells
     - Without buffers and ties
     - Flops
   * - ``sindhu_tdoa``
     - 15,724
     - 14,382
     - 1,994

The lag count L was then swept over the allowed range on ``rx_core`` with
the same script (one synthesis per value of the ``LAGS`` default). Frame
cycles are the ``rx_core`` processing time at ``SEARCH_WINDOW`` 64, from the
processing start to the result (127 P + R + W + 49 cycles, with P =
ceil(508/L) passes and R the taps of the last pass); at L = 8 the bench's
workload measured 8,252 cycles from ``strobe_sfd`` to ``irq``.

.. list-table:: ``rx_core`` against L
   :header-rows: 1

   * - L
     - All cells
     - Without buffers and ties
     - Both levels, all cells
     - Both levels, without buffers and ties
     - Frame cycles
   * - 7
     - 25,719
     - 23,932
     - 41,443
     - 38,314
     - 9,387
   * - 8
     - 25,511
     - 23,776
     - 41,235
     - 38,158
     - 8,244
   * - 9
     - 33,570
     - 25,533
     - 49,294
     - 39,915
     - about 7,360
   * - 10
     - 34,063
     - 25,939
     - 49,787
     - 40,321
     - about 6,620
   * - 11
     - 35,672
     - 27,098
     - 51,396
     - 41,480
     - about 6,020
   * - 12
     - 34,726
     - 26,425
     - 50,450
     - 40,807
     - 5,577

L = 8 gives the smallest design and so comes nearest 33,000 cells, with a
frame of 8,244 cycles, well inside 12,000. With L a multiple of four every
lag keeps one lane for the whole frame, so its lane and code-delay selects
are constants; at 7 and from 9 up they become multiplexers, and ABC adds
about 6,500 buffers for their fan-out from 9 up.

At L = 8 the design stands about 5,200 cells (16%) above 33,000 without
buffers and ties, and about 8,200 with them. Of the chip level's cells, the
host unit (SPI slave, register file, tracker with its pipelined 32 x 32
multiplier and 56-bit divider, report queue) takes about 11,900 when
synthesized alone. Nothing was padded or cut.

The L = 7 and L = 9 to 12 runs were made on copies of the RTL with the
default changed; the counts of L = 9 to 11 frames are computed from the
formula, not simulated.

L = 6 against L = 8 at commit 4310f86
-------------------------------------

The sweep above started at L = 7. We added one synthesis of both levels at
L = 6 with the same script, on a copy of the RTL whose ``LAGS`` default (in
``rx_core`` and ``rx_lag_array``) was set to 6, and repeated L = 8 on the
unchanged RTL so that both rows come from the same commit. The RTL has grown
since the runs above, so the L = 8 counts are higher than in the first
table. Cells are counted without macros and pads, and area is the standard
cell area that ``stat -liberty`` reports from the slow-corner library (the
macros and pads have no area there). The chip level holds ``rx_core`` as a
black box, so it does not depend on L.

.. list-table:: Both levels at L = 6 and L = 8
   :header-rows: 1

   * - L
     - ``rx_core`` cells
     - ``rx_core`` area (um2)
     - ``sindhu_tdoa`` cells
     - ``sindhu_tdoa`` area (um2)
     - Both levels, cells
     - Both levels, area (um2)
     - Frame cycles
   * - 6
     - 26,439
     - 372,215
     - 15,780
     - 222,742
     - 42,219
     - 594,957
     - about 10,910
   * - 8
     - 27,873
     - 394,442
     - 15,780
     - 222,742
     - 43,653
     - 617,183
     - 8,244

At L = 6 the partition loses two lags (245 flops) and is 5.1% smaller in
cells and 5.6% in area. Both levels together come out only 3.3% smaller in
cells and 3.6% in area, so L = 6 is not more than 5% smaller. Its frame of
about 10,910 cycles (P = 85, R = 4) is also longer than the 8,781-cycle
queue-full spacing that the bench uses, so L stays 8. The L = 6 frame is
computed from the formula and was not simulated.
