Partition routed
================

``make rx_core-final rx_core-abstract`` took the partition of r13 through
global and detailed route, fill, the GDS and its views, with global route
reductions of 0.5 on Metal2, 0.1 on Metal3, 0.15 on Metal4 and none on
Metal5. Global route ended without overflow, and detailed route and its
antenna rounds ended clean::

    global route: overflow 0, setup WNS -0.632 ns, TNS -4.265 ns (slow), hold WNS 0.050 ns (fast)
    route: 0 router markers
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
     - Note
   * - placement
     - -0.072
     -
     - 476 mouth buffers on 314 nets
   * - clock tree
     - +0.059
     - +0.035
     - placement parasitics
   * - global route
     - -0.632
     - +0.050
     - overflow 0
   * - detailed route, extracted
     - -1.033
     - +0.021
     - 0 router markers, 0 antenna violations

Setup
-----

The worst paths start at ``fold_set`` in the sequencer and end at a lane's
product and energy registers. ``fold_set`` selects each lane's history
word, so one register in the spine drives about 40 loads in every channel
through the channel's mouth buffer and a repair tree inside it, and the
despreader's product follows. The next paths start at each lane's
``fold_landing_q``, which has a similar fanout inside the lane, and at the
products and energies feeding the detector's sums. A registered copy of
``fold_set`` in each lane, loaded from the same next state, would take the
spine-to-channel wire out of these paths. That is an RTL change, and this
report is its reason.

An ECO round that sized cells on the extracted parasitics took setup from
-1.033 to -0.300 ns (200 cells up, 137 pin swaps), but its detailed route
then stopped on wires that extraction had left non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 616.56) end=(14.4, 616.98), layer Metal3 on net result_seq[3]

The ECO's repair is therefore off for the partition (``eco_repair = 0``),
and the views carry the routed netlist as it is. Before that, an ECO with
buffering stopped on RSZ-0074, since a tree from the global routes could
not be built for a lane net.

What went unchecked
-------------------

Only the flow's own reports were read here. The whole sign-off of this
database is in r30's successor rows of ``runs/runs.rst``.
