Release 1.1 timed on the kit's Liberty 0.1.4
============================================

Releases 1.0 and 1.1 are signed off on the flow platform's copy of the
standard-cell Liberty, revision 0.1.3. The kit itself now carries revision
0.1.4 under ``libs.ref/sg13g2_stdcell/lib``. This record times release
1.1's files, unchanged, on 0.1.4 before any edit. Nothing here was
repaired.

What was run
------------

- The partition's timing views were written again from 1.0's final
  partition database (1.1 keeps it) with ``eco/views.tcl``, which runs
  the body of the flow's view script after ``eco/lib014.tcl`` has swapped
  the standard-cell Liberty for the kit's. One corner a session. The
  script checks the revision that each file states.
- ``signoff run --only timing`` at each level, with the configurations
  ``signoff/rx_core_eco2.toml`` and ``signoff/sindhu_tdoa_eco2.toml``,
  whose ``[[corner]]`` entries name the kit's 0.1.4 files. The folders were
  pointed at 1.1's files with ``-D``, and each run had its own ``--out``.
- As a control, the same partition configuration with
  ``-D stdcell=$FLOW_HOME/platforms/ihp-sg13g2/lib`` on 1.0's partition
  passed its slack check, as r38 did.

The whole runs were not made, since only the timing group reads the
standard-cell Liberty for a verdict (power reads it too, and is left to
release 1.2's whole runs).

Failing items by class
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``rx_core``
     - ``sindhu_tdoa``
   * - setup, slow corner, function mode
     - 2 endpoints, WNS -0.049 ns, TNS -0.076 ns
     - 20 endpoints, WNS -0.193 ns, TNS -1.767 ns
   * - setup, other modes and corners
     - none
     - none
   * - hold, fast corner (worst)
     - none (+0.016 ns, 1.1 on 0.1.3: +0.047)
     - none (+0.021 ns in shift, 1.1 on 0.1.3: +0.048)
   * - recovery and removal
     - none
     - none
   * - slew, capacitance, fanout
     - none (19 items pass)
     - none (19 items pass)
   * - clocks, constraints, exceptions
     - none
     - none

The new pin capacitances move no electrical figure near its limit: the
partition's worst slew, at a bank input, goes from 0.534 to 0.537 ns
(limit 0.595), and its worst capacitance from 28.5 to 28.8 fF. Hold
shrinks by 20 to 30 ps at the fast corner but stays met.

Worst paths
-----------

The chip's failing endpoints are all in the tracker: 15 registers of the
multiplier's ``group`` and 5 of the divider's ``remainder``. The worst,
from a session that reads the kit's Liberty with sign-off's slow SPEF (it
gives sign-off's -0.193 ns)::

    Fanout  Cap    Slew   Delay  Time
         4  0.030  0.120  0.433  3.275 v u_multiplier.g_row[12].digit[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         3  0.020  0.141  0.202  4.581 ^ place9418/X (sg13g2_buf_1)
         2  0.011  0.192  0.239  4.820 ^ _17783_/Y (sg13g2_xnor2_1)
         ...
         2  0.015  0.266  0.264  8.435 ^ _18036_/Y (sg13g2_o21ai_1)
         1  0.016  0.276  0.263  9.677 ^ _18354_/Y (sg13g2_o21ai_1)
                          2.484  9.784   clock network delay (capture)
                         -0.403  9.484   library setup time
                                -0.193   slack (VIOLATED)

It runs 6.8 ns through 45 cells, Booth rows of ``xnor2_1``, ``xor2_1``
and ``o21ai_1`` that have no larger drive, and its capture register is
clocked 0.36 ns before its launch register. Release 1.0 left the core
domain 0.041 ns to spare (r38), so a library 1.5% slower on such a path
is enough to fail it.

In the partition both endpoints sit in lane 3's product register, behind
one weak driver::

         5  0.074  0.386  0.609  2.824 v g_lane[3].u_lane.term_sample_q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         4  0.033  0.453  0.539  3.363 ^ g_lane[3].u_lane.rxfoldlane_cell_604/Y (sg13g2_nor2_1)
         ...
         1  0.083  0.778  0.665  8.091 v g_lane[3].u_lane.rxfoldlane_cell_810/Y (sg13g2_nand2_1)
                                -0.049   slack (VIOLATED)

The ``nand2_1`` drives 83 fF of wire with a 0.78 ns edge.

The partition's views on 0.1.4 give the chip a core clock tree path of
1.394 to 1.859 ns at the slow corner, against 1.418 to 1.842 ns on 0.1.3.

Worst slack per mode and corner, chip
-------------------------------------

Made by ``eco/slack_table.py`` from the runs' reports (register setup
is the worst flip-flop; the setup column's 0.000 is a lockup latch):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 on 0.1.3 (r41)
     - 1.1 on 0.1.4
   * - register setup func slow
     - +0.031
     - -0.193
   * - register setup func typ
     - +1.888
     - +1.854
   * - register setup func fast
     - +2.422
     - +2.391
   * - register setup shift slow
     - +17.317
     - +17.275
   * - hold func fast
     - +0.048
     - +0.030
   * - hold shift fast
     - +0.048
     - +0.021

Not checked here: power, flat timing, the clock tree check and the
strobe latency on 0.1.4 (they are run on release 1.2's files).
