Partition setup: two attempts after the first route
====================================================

Two attempts at the partition's setup miss of r15 (-1.033 ns at the slow
corner, paths from the sequencer's ``fold_set`` into the lanes' product and
energy registers). Neither is adopted on main; both were run in a copy of
the repository with its own build folder, with 6 and 4 threads.

Attempt 1: lane copies of the fold mode and set
-----------------------------------------------

Change (RTL, reason: r15): each fold lane holds its own registered copies of
the sequencer's ``fold_add`` and ``fold_set``, loaded from the sequencer's
next state, so that the history select and the despreader's gating start
inside the lane. The RTL bench passed on the change (``make bench``: 14 of
14 items at ``rx_core``, 16 of 16 at the chip, coverage 3 of 3 at both).

``make rx_core-final rx_core-abstract`` from synthesis, same flow and
floorplan as r15:

.. list-table::
   :header-rows: 1

   * - Stage
     - r15 (frozen RTL)
     - Attempt 1
   * - placement, setup WNS (ns)
     - -0.072
     - -0.024
   * - clock tree, setup / hold WNS (ns)
     - +0.059 / +0.035
     - -0.087 / -0.009
   * - global route, setup WNS / TNS (ns)
     - -0.632 / -4.265
     - -1.238 / -20.372
   * - routed, extracted, setup WNS (ns)
     - -1.033
     - -0.988
   * - router markers
     - 0
     - 0

The worst paths at the routed stage (the ECO stage's report) now start at
the lanes' own registers and at the lane product registers::

    g_lane[0].u_lane.product_q[1] -> u_detector.sum_product_q[21]   -0.988
    g_lane[0].u_lane.fold_landing_q -> g_lane[0].u_lane.energy[16]  -0.978
    g_lane[0].u_lane.fold_set -> g_lane[0].u_lane.energy[12]        -0.953

Diagnosis: the wire from the spine was not the main cost. Along the worst
paths, single small cells drive long wires at slew of 1.2 to 1.5 ns::

    1  0.110  1.494  1.239  4.930 v _34660_/Y (sg13g2_nand3_1)
    1  109.5  1.4013 1.1798 9.2076 ^ g_lane[0].u_lane.rxfoldlane_cell_678/Y (sg13g2_nor2b_1)   (r15)

The product and energy registers are left out of the lane fences
(``fence_free``) so that they sit near the detector, and the lane logic
that feeds them then drives a wire across the channel's mouth from a
drive-1 cell. Neither the placement's repair nor global route's repair
buffered those wires. The fix this points to is in the flow (fence the
product and energy registers with their lane, or limit wire length in
repair), not in the RTL. The change is not adopted, and the frozen RTL
stands.

Attempt 2: ECO sizing with extraction in a session of its own
-------------------------------------------------------------

r15 found that extraction in the ECO's own session leaves the database with
non-orthogonal wires, on which the ECO's detailed route stops (DRT-1010).
Here the ECO stage wrote a copy of the routed database, extracted it in a
second OpenROAD session and read back its SPEF, so the session's database
stayed as routed. ECO repair with sizing and pin swaps only, on the routed
database of r15::

    routed: setup WNS -1.033 ns (slow), hold WNS 0.021 ns (fast)
    final |  0 | 200 | 0 | 0 | 137 | +0.1% | -0.300 | -2.6 | -1.0 | 11 | g_lane\[3\].u_lane.product_q\[17\]$_DFF_PN0_/D
    eco: 337 nets rerouted

DRT-1010 did not occur. The ECO's detailed route went from 2,417 markers to
26 to 37 markers and stayed there from about the 40th to the 55th
iteration, and was stopped after 2 h 30 min without converging. The
sizing ECO therefore stays off at the partition (``eco_repair = 0``).

What went unchecked
-------------------

Neither attempt was taken through sign-off; their figures are the flow's
own reports. The chip was not rebuilt on attempt 1's views.
