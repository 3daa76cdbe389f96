Project checks on r31, the partition's rtl item and the SRAM clock sinks
=========================================================================

This record runs the project checks on the final builds of r31 and finds
the causes of the two classes that they and the partition's ``rtl`` item
showed. The checks ran in the main checkout on its build cache; the trials
of the ``rtl`` item ran in a second checkout with a build folder of its
own, on the synthesized partition only. The fixes need both levels rebuilt
from synthesis, which has a record of its own once it ends; until then the
RTL and flow of this commit are those of r31, and the clock check and the
``rtl`` item stay open in ``signoff/pending``.

Project checks on the builds of r31
-----------------------------------

``make signoff-checks`` on the final builds of r31 (flow of commit be624b1):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset-xprop``
     - pass, 401 checks over 400 core cycles, no unknown value
   * - ``strobe-latency``
     - pass, worst 14.72 core cycles (107.5 ns, ``strobe_pd``) over all
       eight ADC phases and five word positions, against 18
   * - ``scan-shift``
     - pass, chains of 1,459, 1,459, 1,458 and 1,458 stages exact
   * - ``flat-timing``
     - fail, then pass after the fix below
   * - ``clock-tree``
     - fail: core insertion 2.874 to 3.693 ns (limit 3.5 ns), skew 0.819 ns
       (limit 0.6 ns)
   * - ``ir-drop``
     - pass, chain 2.32% on VDD and 1.77% on VSS
   * - ``pad-map``
     - pass, 72 pins

Flat timing: the check's Liberty
--------------------------------

The first flat run gave -0.125 ns (TNS -1.459 ns) at the slow corner, on
the tracker's own paths (``u_host.u_tracker.adder_operation[4]`` into
``interval[20]``), which sign-off times at +0.090 ns. The clock paths
matched to a few picoseconds; every cell on the data path was 1.4 to 1.7%
slower in the flat run (``_20162_``, a nand4_1: 0.813 ns against 0.802 ns).
The check read the kit's standard-cell Liberty, revision 0.1.4, while
synthesis, repair and sign-off read the flow platform's copy, revision
0.1.3; the two differ in 7,066 lines (recharacterised tables and pin
capacitances). The check now reads the same views as sign-off, since it is
there to time the hierarchy, not a library revision. With them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - 0.000 (lockup latches)
     - +0.092
   * - func, fast
     - 0.000
     - +0.048
   * - shift, fast
     - 0.000
     - +0.048

The newer revision stays a known weakness: if the kit's 0.1.4 views were
adopted, the chip's tracker paths would miss by about 0.13 ns at the slow
corner and the flow would have to repair against them.

Clock tree: the report SRAMs' clock pins
----------------------------------------

The latest core clock sink of both levels was
``u_host.u_report_queue.u_report_hi.u_macro/A_CLK`` at 3.693 ns, behind
``far_sink_buffer_2``. The far-sink rule (flow's ``buffer_far_clock_sinks``)
measured the distance from the leaf buffer to each sink at the sink cell's
origin and put the buffer there. A report SRAM is 785 um wide with its
clock pin in the middle of its lower edge (x = 742 um), so the pin, 70 um
from its leaf ``clkbuf_leaf_186`` at x = 697 um, seemed 341 um away, and
the buffer went to the SRAM's corner at x = 356 um: 341 um of wire out and
386 um back. The fix is to measure and place at the sinks' pins; it lands
with the rebuild.

The partition's ``rtl`` item
----------------------------

Sign-off's comparison of the final netlist with the RTL reported 96 of
3,882 registers as differing, the operands of lags 5 to 7 (r29, r31). Two
trials on the synthesized netlist (``signoff run --only rtl -D
stage=1_synth``) located the cause:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as frozen (baseline)
     - 96 registers differ; ``chips_q[0]`` to ``[3]`` only in the RTL (147 s)
   * - code chip line as a packed array
     - 96 registers differ; only ``chips_q[8]`` to ``[11]`` (the unused
       stages 4 and 5) left without a partner (140 s)
   * - packed line, and the base offset and each lag's lane and delay as
       constants when ``LAGS`` is a multiple of 4
     - pass (67 s)

The unpacked line was named element by element in the RTL and bit by bit
in the netlist. The operands differed because, with the base offset a
register, the RTL lets lags 5 to 7 reach a code delay of 2 or 3 (offset 3
plus lag 5 is tap 8), while synthesis had found the offset constant at 0
and removed it, with the delay selects' upper bits and the last two stages
of the chip line. At ``LAGS = 8`` every pass starts in lane 0, so the RTL
now says so: the base offset registers and each lag's lane and delay
registers exist only when ``LAGS`` is not a multiple of 4. The outputs are
unchanged in every cycle (before a lag's first load its operand is zero,
since ``enabled_q`` is clear), and the bench at ``rx_core`` passed on the
changed RTL (``make bench-rx_core``: bench and coverage pass). It is an RTL
change after freeze that changes no latency and no value at the ports; it
lands with the rebuild.
