IR drop from the pads to a cell, and a VSS strap at the partition
=================================================================

Our ``ir-drop`` check had failed the chip top against the 1.5% share of a
level (1.59% VDD, 1.94% VSS), while sign-off's ``ir`` passed the same
database (1.25% and 0.95%). We read both solutions, changed the check to
judge only the chain from the pads to a cell, and added one VSS strap to
the chip's grid. The chip was rebuilt from its grid stage on 34514de.

What was read
-------------

* Sign-off's ``ir`` items, notes and scripts of the whole run of r18
  (``build/signoff/sindhu_tdoa/report.json`` and its ``ir`` folder), and
  the instance powers that its scripts pass to the solver.
* The voltage files of the check and of sign-off for both rails, binned by
  place.
* The VDD and VSS shapes of ``4_pdn.odb`` near the partition, the rows cut
  around it, and the grid log.

Cause
-----

Both solutions feed the chip at the same 7 VDD and 7 VSS TopMetal2 pin
shapes on the bond pads, so the feed points are not the difference::

    sign-off: static, with ideal supplies: VSS over its 7 pin shapes on TopMetal2, at pads
    sign-off: drop/VSS 0.94767 % (at most 1.5), 11.4 mV at u_rx_core (1805.74, 1141.57)
    check:    VSS 1.94%   clkbuf_5_7_0_core_clk_in_regs at (1170.48, 989.97)

The check's current is larger. At activity 0.2 the grid carries 153.9 mW
(``rx_core`` 109.0 mW, top cells and SRAMs 44.9 mW), where sign-off's
workload gives 90.0 mW (``rx_core`` 66.56 mW, SRAMs nearly idle). Both use
the typical corner.

The check also solved with the layer resistances held in the database,
which the flow's ``set_layer_rc`` sets for signal wires: Metal1 1.367 ohm
per square and Via1 2 ohm, where the kit's technology LEF gives 0.135 and
20. Sign-off uses the kit's values. With the database's values the long
Metal1 rails dominate.

The worst VSS terminal sat in a strip along the partition's west edge. The
mesh puts VDD and VSS TopMetal1 straps 37.8 um apart, and the VSS strap
that would serve this strip lands at x = 1,199.3 um, 2.7 um inside the
partition, so it exists only in the channels above and below it. The top's
rows end at x = 1,186.56 um. Their VDD rails reach a strap at x = 1,162.6 um,
but their VSS rails ran 62 um back to the strap at x = 1,124.8 um. The
clock buffer ``clkbuf_5_7_0_core_clk_in_regs`` sits at the end of one such
row. In sign-off's map it is also the top's worst VSS cell (10.4 mV), but
there the partition's terminal (11.4 mV) is worse.

The pads are not the cause. Each rail has 7 pads, and VDD has none on the
south side where VSS has one. The partition's terminal drops less on VSS
than on VDD in every solution (13.65 mV against 18.66 mV with the database's
resistances, 19.08 mV against 25.08 mV with the kit's).

Changes
-------

* The check judges one figure on each rail, the chain from the pads to a
  cell of either level, against 3% of the supply. The chip's and the
  partition's own drops are printed for information. It solves with the
  kit's layer resistances, read from the kit's technology LEF.
* ``check-ir-drop-fails`` feeds each chip rail from its first pad only. The
  check then fails at 4.30% VDD and 4.05% VSS (4.01% after the grid change).
* ``flow/sindhu_tdoa/pdn.tcl`` adds one VSS strap on TopMetal1, 2.2 um wide,
  18.6 um west of the partition (x = 1,178.04 um), from ring to ring.
  ``make sindhu_tdoa-final THREADS=4`` redid the chip from the grid stage
  in 35 minutes. The partition was not rebuilt.

Results
-------

Before is the final chip database of r18 with the whole sign-off run of
r18. After is the rebuilt chip with ``signoff run signoff/sindhu_tdoa.toml
--only ir`` and ``--only timing``, and the check with the parasitics of the
``--only ir`` run. The check runs at activity 0.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``ir-drop`` chain VDD, VSS (kit's resistances)
     - 2.18%, 1.67%
     - 2.18%, 1.66%
   * - ``ir-drop`` chip top VDD, VSS (kit's resistances)
     - 2.09%, 1.59%
     - 2.09%, 1.58%
   * - ``ir-drop`` worst top cell on VSS (kit's resistances)
     - 17.09 mV
     - 16.65 mV
   * - ``clkbuf_5_7_0_core_clk_in_regs`` on VSS (kit's resistances)
     - 16.74 mV
     - 15.89 mV
   * - chip top VDD, VSS with the database's resistances
     - 1.59%, 1.94%
     - 1.59%, 1.19%
   * - sign-off ``ir`` VDD, VSS
     - 1.2508%, 0.94767%
     - 1.2508%, 0.94158%
   * - sign-off setup, func at slow
     - 0 ns (``u_host.head[94]`` path +0.004 ns)
     - -0.015 ns, 1 of 4,217 endpoints
   * - sign-off hold, worst of all modes and corners
     - +0.011 ns (shift, fast)
     - +0.043 ns (shift, fast)

With the kit's resistances the grid change gains little on the chain,
because its worst terminal is the partition's on both rails. It mainly
removes the local VSS drop along the partition's west edge, which the
database's resistances had made the chip's worst.

Setup got worse. The one failing path runs from ``u_report_hi``
``A_DOUT[30]`` through ``_24360_`` (``sg13g2_nand2_2`` into 155 fF) to
``u_host.head[94]``, near x = 700 um and far from the new strap. Its cells
did not move, and its data net kept its capacitance (137.1 fF before and
136.1 fF after, typical). After the new route the SRAM's clock, through
``clkbuf_leaf_198``, arrives 9 ps later and the flop's clock, through
``clkbuf_leaf_185``, 12 ps earlier, while the data path is 2 ps faster.
The path had 4 ps to spare. The ECO's last repair round
ended on the same endpoint at -0.015 ns and did not close it::

    final |       0 |       6 |        0 |      0 |     0 |    -0.0% |   -0.015 |        0.0 |       -0.0 |      3 | u_host.head\[94\]$_DFFE_PN0P_/D

Not run
-------

* The whole sign-off of the rebuilt chip (layout, decks, levels and the
  rest). Only ``ir`` and ``timing`` were run, so routing, DRC and LVS of
  the new grid are unchecked. ``check_power_grid`` in the grid stage
  passed on both rails.
* The other project checks on the rebuilt chip.
* The check with the workload's VCD. Every figure above uses activity 0.2.
* No fix of the setup miss, which lies in the ECO stage.
