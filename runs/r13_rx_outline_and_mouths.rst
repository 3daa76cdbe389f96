Partition outline, lane fences and channel mouths
=================================================

The first partition (1,030.08 x 1,610.28 um, 110 um channels, a spine of
307.76 um) did not route (r11, r12). This pass changes the partition's
outline and how its cells are kept off the banks. Each step was judged at
global route.

Outline
-------

We synthesized each unit on its own to see where the area is. The four
lanes take 97,000 um2 of the partition's 439,000 um2 at synthesis. The
channels held 282,000 um2 of rows for them and the spine 481,000 um2 for
the rest, so the spine was 70% full after the clock tree while a channel
needed well under half its rows. The channels were narrowed to 80 um and
the spine widened to 499.76 um, which makes the partition
1,222.08 x 1,493.10 um (``doc/floorplan.rst``). With the flat netlist and no
other change, global routing still ended with overflow (run r13a below),
and its congestion report named 293 nets over the banks with no capacity.
They were of four kinds:

* one gate shared by the lanes, placed at the east end of one channel and
  driving the same bank pin in all four (flat synthesis had merged the
  lanes' CIR write-data and address logic),
* buffer trees of repair across the banks (the broadcast read addresses),
* 172 lag-array and 64 station registers that the placer had still put in
  the channels,
* 26 clock nets.

Fences and mouths
-----------------

Synthesis now maps the lane module on its own and flattens it last
(``keep_modules``), so every lane has its own logic and every lane cell its
lane's name. Each lane is fenced into its channel for global placement
(run r13b). Nets between two channels then had to detour through the spine,
and a buffer at the mouth of each channel such a net reached made them
legal but crowded the mouths. ``flow/rx_core/procs.tcl`` counted about 300
nets across each mouth, many of them several branches of one repair tree
(the scan enable, and the lanes' control signals), and 1,375 bank tie
nets whose tie cells sat in the spine outside the fences::

    Total           750390        465941           62.09%            23 / 11 / 52782

The rule that runs now (run r13c) gives each net one crossing of a mouth:
a buffer at the mouth drives all of a net's loads inside a channel, or all
of its loads outside, whenever the net has more than one of them or
reaches another channel. The banks' tie cells join their lane's fence,
and tie nets are left alone. Placement inserts the buffers before repair,
so that repair's trees stay on one side of a mouth, and global route again
for nets added since. The lanes' product and energy registers stay outside
the fences: fenced, their outputs crossed the partition to the detector's
adder tree and placement missed setup by 0.855 ns; unfenced, they sit
between the lane and the detector. Repair's rebuffer chains are now
removed after the clock tree and global route too, as they already were
after placement (one such chain of 20 buffers cost 2 ns on a detector
path).

Global routing at the last Metal3 and Metal5 reductions of 0.25 and 0.1 left
177 gcells over capacity at the mouths of channels 1 and 2 after 100
rounds::

    Metal3          238965        116397           48.71%             4 /  0 / 33
    Metal5          304434         41573           13.66%             6 /  0 / 123
    Total           890142        310083           34.84%            11 /  2 / 177

The reductions were lowered to 0.1 on Metal3 and none on Metal5, which the
mouths need.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Tree WNS (ns)
     - Global route overflow
     - Wire (m)
   * - r13a
     - new outline, flat netlist
     - -0.234
     - +0.060
     - 8,013 (100 rounds)
     - 2.99
   * - r13b
     - lane fences, buffers for nets reaching two channels
     - -0.855
     - -0.978
     - 52,782 (15 rounds)
     - 4.46
   * - r13c
     - one crossing a net, tie cells fenced, product registers free
     - -0.072
     - +0.059
     - 160 (15 rounds), 177 (100 rounds)
     - 2.90

Each overflow comes from the stage's own congestion report. The runs of 15
rounds were made on the clock tree database with ``-allow_congestion``,
outside the flow, and the figures of 100 rounds by ``make rx_core-grt``.
