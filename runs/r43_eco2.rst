ECO 2: release 1.1's die on the kit's Liberty 0.1.4
===================================================

Record r42 timed release 1.1 on the kit's standard-cell Liberty, revision
0.1.4, and found setup missed at the slow corner at both levels and nothing
else. This record is the ECO that release 1.2 makes, ``make eco2``, and its
sign-off, ``make eco2-signoff`` on commit f5cf239 (clean tree at the start,
on this machine's 1.0 and 1.1 builds).

Cause and edit
--------------

Both levels are repaired by ``eco/setup_repair.tcl`` in rounds. Each round
reads the database with parasitics extracted in a session of its own
(``eco/rounds.sh``), times it on 0.1.4 at the slow and fast corners, takes
every endpoint that misses setup and repairs its worst path up to a margin
of 0.02 ns. A change is kept only if it raises its endpoint's slack, keeps
the level's total negative slack and keeps hold in both modes. Two kinds of
change are tried, in an order set per level:

- sizing: a cell of the path gets the next larger drive of its function,
  where the sites it grows into hold only fillers;
- useful skew: a failing capture register whose outputs keep 0.5 ns gets
  an ``sg13g2_buf_2`` on its clock pin, in a filler gap beside it.

In ``rx_core`` both misses hang on one weak gate (r42: a ``nand2_1``
driving 83 fF with a 0.78 ns edge), so sizing comes first. From the
round's log::

    round 1: read build/rx_core_eco2/start.odb; setup WNS -0.049 ns, TNS -0.076 ns (slow), hold WNS 0.016 ns (fast, both modes); 2 endpoints under 0.020 ns, 2 under 0
      sized g_lane\[3\].u_lane.rxfoldlane_cell_810 sg13g2_nand2_1 -> sg13g2_nand2_2: g_lane[3].u_lane.product_i[15]$_DFF_PN0_/D 0.295 ns (+0.343)
      sized g_lane\[3\].u_lane.rxfoldlane_cell_604 sg13g2_nor2_1 -> sg13g2_nor2_2: g_lane[3].u_lane.product_i[13]$_DFF_PN0_/D 0.169 ns (+0.196)
    round 1: 2 cells changed, 6 nets routed again, router markers 0
    round 2: read build/rx_core_eco2/round1.odb; setup WNS 0.032 ns, TNS 0.000 ns (slow), hold WNS 0.016 ns (fast, both modes); 0 endpoints under 0.020 ns, 0 under 0

The partition's views were then written again on 0.1.4, one corner a
session. Their core clock tree path at the slow corner is 1.394 to
1.859 ns (1.418 to 1.842 ns on 0.1.3).

In the chip the 20 failing tracker paths run through Booth rows whose
``xnor2``, ``xor2`` and ``o21ai`` cells have no larger drive, and a first
try that sized cells along them gained 2 to 10 ps a cell. Each capture
register was clocked up to 0.36 ns before its launch register, so useful
skew comes first there. One ``buf_2`` gave a capture about 0.088 ns::

    round 1: read build/sindhu_tdoa_eco2/start.odb; setup WNS -0.193 ns, TNS -1.767 ns (slow), hold WNS 0.021 ns (fast, both modes); 27 endpoints under 0.020 ns, 20 under 0
      clock buffer eco2_r1_skew_buffer_1 (sg13g2_buf_2) at u_host.u_tracker.u_multiplier.group\[162\]$_DFF_PN0_: ... -0.193 -> -0.104 ns, hold 0.021 ns, outputs keep 5.933 ns
      clock buffer eco2_r1_skew_buffer_2 (sg13g2_buf_2) at u_host.u_tracker.u_multiplier.group\[162\]$_DFF_PN0_: ... -0.104 -> -0.016 ns, hold 0.021 ns, outputs keep 5.834 ns
      ...
      sized _17456_ sg13g2_inv_1 -> sg13g2_inv_2: u_host.u_tracker.u_multiplier.group[162]$_DFF_PN0_/D -0.011 ns (+0.005)
      sized place9184 sg13g2_buf_2 -> sg13g2_buf_4: u_host.u_tracker.u_multiplier.group[37]$_DFF_PN0_/D 0.012 ns (+0.010)
      sized rebuffer11319 sg13g2_buf_2 -> sg13g2_buf_4: u_host.u_tracker.u_multiplier.group[120]$_DFF_PN0_/D 0.029 ns (+0.018)
    round 1: 35 cells changed, 51 nets routed again, router markers 0
    round 2: read build/sindhu_tdoa_eco2/round1.odb; setup WNS 0.000 ns, TNS 0.000 ns (slow), hold WNS 0.021 ns (fast, both modes); 7 endpoints under 0.020 ns, 0 under 0

That is 32 clock buffers on 20 registers (two each on 12, one each on 8)
and three sized cells. The seven endpoints under the margin in round 2 met
timing already in round 1 (three ADC pad registers at +0.008 to +0.015 ns
among them) and were not touched. The 0.000 ns is a lockup latch's
borrowed time.

Paths before and after
----------------------

The chip's worst path of r42, to ``group[162]``, from sign-off's slow
reports, before (1.1 on 0.1.4)::

         1  0.016  0.276  0.263  9.677 ^ _18354_/Y (sg13g2_o21ai_1)
                          2.484  9.784   clock network delay (propagated)
                         -0.403  9.484   library setup time
                                -0.193   slack (VIOLATED)

and after (1.2 on 0.1.4, the whole run of this record)::

     1   15.5612    0.2759    0.2636    9.6676 ^ _18354_/Y (sg13g2_o21ai_1)
     8   39.4046    0.0374    0.1178    9.7839 ^ clkbuf_leaf_39_core_clk_in_regs/X (sg13g2_buf_16)
     1    4.4195    0.0336    0.1001    9.8841 ^ eco2_r1_skew_buffer_1/X (sg13g2_buf_2)
     1    6.4008    0.0389    0.1004    9.9845 ^ eco2_r1_skew_buffer_2/X (sg13g2_buf_2)
                             -0.4024    9.6853   library setup time
                                        0.0164   slack (MET)

``group[162]``'s own outputs keep 5.8 ns. The chip's worst register is now
an ADC pad register, ``adc_word[23]``, at +0.008 ns, which the ECO did not
touch (+0.031 ns on 0.1.3). In the partition ``product_i[15]`` and
``product_i[13]`` read +0.580 and +0.261 ns after the edit, and the worst
register is ``u_detector.total_e_q[16]`` at +0.032 ns, as in r42.

Layout
------

Only fillers were displaced: four and their remainders in the partition,
one gap for each clock buffer and sized cell in the chip. The script took
the wires off the nets of the changed cells (6 in the partition, 51 in the
chip) and the incremental router routed them again with 0 markers and no
antenna violation. The router also changed the wiring of nets that the
script did not touch, 26 in the partition and 35 in the chip (among them
the three scan branch nets of release 1.1, which carry a spacing rule, and
``irq_out``). Sign-off's ``frozen`` counts 32 and 86 nets routed again.
This record first gave 29 and 45, which match neither count; r44 counted
the nets from the DEF files and found why the router took them up.

``eco/gds.py`` took the released fill and redid it in the tiles that the
changed shapes reach:

.. list-table::
   :header-rows: 1

   * - Level
     - Metal tiles redone
     - Squares redone
     - Activ
   * - ``rx_core`` (100 um tiles)
     - Met1 4, Met2 9, Met3 8, Met4 8, Met5 6
     - 7,811 of 263,413 dropped, 7,821 drawn
     - no change
   * - chip (200 um tiles)
     - Met1 11, Met2 13, Met3 10, Met4 6, Met5 1
     - 88,119 of 833,249 dropped, 88,046 drawn
     - no change

The chip's zone also takes in release 1.1's scan branch area, which the
router had routed again. The partition's GDS goes into the chip's stream
in place of 1.0's.

.. image:: sindhu_tdoa_eco2_before.png
   :width: 45%
.. image:: sindhu_tdoa_eco2_after.png
   :width: 45%

The chip around ``group[162]`` before and after (x 610 to 670 um, y 1,100
to 1,145 um); ``make eco2-images`` redraws these and the partition's
pair, ``runs/rx_core_eco2_before.png`` and ``_after.png``.

Frozen
------

.. list-table::
   :header-rows: 1

   * - Level, start
     - Kept
     - Added
     - Removed, moved
     - Resized
     - Nets routed again
   * - ``rx_core``, 1.0's final database
     - ports, pins, outline, clock tree, placement, logic
     - 0
     - 0
     - 2
     - 32
   * - chip, 1.1's final database
     - ports, pins, outline, clock tree (52 changes excepted), placement,
       logic
     - 32
     - 0
     - 3
     - 86

The chip's ``except`` names the 32 clock buffers and the 20 registers that
moved from their leaves onto them. A first run with the buffers alone
listed exactly those 20 registers.

Sign-off
--------

``make eco2-signoff`` summary:

::

    commit f5cf239 at the start
    rx_core_eco2 SIGNOFF PASS
    sindhu_tdoa_eco2 SIGNOFF PASS
    rx_core_eco2 timing on 0.1.3 PASS: 8 checks
    sindhu_tdoa_eco2 timing on 0.1.3 PASS: 8 checks
    check-reset-xprop PASS: netlist_final: XPROP PASS
    check-strobe-latency PASS: worst 14.72 core cycles (107.5 ns), strobe_pd sample 2919 at phase 1 ps
    check-scan-shift PASS: chain 3: 1457 stages, 97 bits out at that delay (50 ones), exact
    check-flat-timing PASS: shift  fast        0.000       0.000      0.020      0.000  hold
    check-clock-tree PASS: adc_clk insertion at the 30 ADC pad registers 1.463 to 1.821 ns, not judged (planning figure near 1.1 ns; sign-off holds adc_data to its 1.0 to 4.5 ns budget)
    check-ir-drop PASS: limit 3.0% on the chain from the pads to a cell of either level; the level columns are for information, sign-off judges each level
    check-pad-map PASS: 72 pins agree with the layout and the pad map
    check-port-slack PASS: 3 ports at or above their floors, least margin +0.134 ns at strobe_pd


The partition's configuration runs as the variant ``rx_core-lib014``,
since its setup slack (0.032 ns) lies past the record's tolerance of 1.0's
0.192 ns. Its figures were written once with ``--record`` (a whole run,
SIGNOFF PASS, 29 checks) and committed in f5cf239, and ``rx_core``'s rows
are 1.0's. The chip keeps the name ``sindhu_tdoa``, and its ``record``
check finds every figure within tolerance of 1.0's (power 93.72 mW
against 92.87 mW).

Worst slack per mode and corner
-------------------------------

Made by ``eco/slack_table.py`` from the reports of the runs: 1.1 on 0.1.3
is the chip's whole run of ``make eco-signoff`` repeated in this session
and the partition's of r39, 1.1 on 0.1.4 the timing runs of r42, and 1.2
the runs of this record. "Register setup" is the worst flip-flop, since a
lockup latch reads 0.000 ns.

Chip:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 on 0.1.3
     - 1.1 on 0.1.4
     - 1.2 on 0.1.4
     - 1.2 on 0.1.3
   * - setup func fast
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - setup func slow
     - +0.000
     - -0.193
     - +0.000
     - +0.000
   * - setup func typ
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - setup shift fast
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - setup shift slow
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - setup shift typ
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - register setup func fast
     - +2.422
     - +2.391
     - +2.391
     - +2.422
   * - register setup func slow
     - +0.031
     - -0.193
     - +0.008
     - +0.031
   * - register setup func typ
     - +1.888
     - +1.854
     - +1.853
     - +1.886
   * - register setup shift fast
     - +18.772
     - +18.741
     - +18.741
     - +18.772
   * - register setup shift slow
     - +17.317
     - +17.275
     - +17.273
     - +17.315
   * - register setup shift typ
     - +18.238
     - +18.204
     - +18.203
     - +18.236
   * - hold func fast
     - +0.048
     - +0.030
     - +0.030
     - +0.048
   * - hold func slow
     - +0.166
     - +0.136
     - +0.136
     - +0.166
   * - hold func typ
     - +0.093
     - +0.069
     - +0.069
     - +0.094
   * - hold shift fast
     - +0.048
     - +0.021
     - +0.021
     - +0.048
   * - hold shift slow
     - +0.166
     - +0.136
     - +0.136
     - +0.166
   * - hold shift typ
     - +0.093
     - +0.069
     - +0.069
     - +0.094

Partition:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 on 0.1.3
     - 1.1 on 0.1.4
     - 1.2 on 0.1.4
     - 1.2 on 0.1.3
   * - setup func fast
     - +4.477
     - +4.328
     - +4.328
     - +4.477
   * - setup func slow
     - +0.192
     - -0.049
     - +0.032
     - +0.268
   * - setup func typ
     - +2.964
     - +2.793
     - +2.810
     - +2.983
   * - setup shift fast
     - +29.010
     - +28.959
     - +28.959
     - +29.010
   * - setup shift slow
     - +27.760
     - +27.684
     - +27.684
     - +27.760
   * - setup shift typ
     - +28.562
     - +28.499
     - +28.500
     - +28.562
   * - register setup func fast
     - +4.477
     - +4.328
     - +4.328
     - +4.477
   * - register setup func slow
     - +0.192
     - -0.049
     - +0.032
     - +0.268
   * - register setup func typ
     - +2.964
     - +2.793
     - +2.810
     - +2.983
   * - register setup shift fast
     - +29.010
     - +28.959
     - +28.959
     - +29.010
   * - register setup shift slow
     - +27.760
     - +27.684
     - +27.684
     - +27.760
   * - register setup shift typ
     - +28.562
     - +28.499
     - +28.500
     - +28.562
   * - hold func fast
     - +0.047
     - +0.016
     - +0.016
     - +0.047
   * - hold func slow
     - +0.063
     - +0.037
     - +0.037
     - +0.063
   * - hold func typ
     - +0.104
     - +0.063
     - +0.063
     - +0.104
   * - hold shift fast
     - +0.047
     - +0.016
     - +0.016
     - +0.047
   * - hold shift slow
     - +0.063
     - +0.037
     - +0.037
     - +0.063
   * - hold shift typ
     - +0.104
     - +0.063
     - +0.063
     - +0.104

Other checks
------------

The project checks in that summary timed the netlists on 0.1.4: flat
timing met setup in both modes at every corner (0.000 ns at the lockup
latches) with hold +0.020 ns at the fast corner; the clock tree check read
2.710 to 3.190 ns of insertion and 0.480 ns of skew (1.1 on 0.1.3: 2.690
to 3.166 ns, 0.476 ns); ``check-port-slack`` read ``irq`` +1.838 ns,
``strobe_pd`` +2.001 ns and ``strobe_sfd`` +1.846 ns against release 1.1's
floors; the strobe latency was 14.72 core cycles (107.5 ns), as in 1.1;
drop 2.27% on VDD and 1.74% on VSS; the four scan chains shifted exactly.

- Hand-off: ``make eco2-handoff`` (``make handoff`` and
  ``make handoff-fails`` with 1.2's folders, the partition's Liberty from
  its views on 0.1.4) ended HANDOFF PASS on commit 42bda95 with a clean
  tree, and each broken copy failed.
- Strict antenna deck (``make eco2-antenna``): 8 items, all one input gate
  of the high report SRAM at x 538.4 um, y 1,815 um, cumulative ratio
  203.4 against 200, reported on Metal4 to TopMetal2. The deck on 1.1's
  GDS gave the same 8 items with the same ratio. The summary lets ratios
  up to 220 stand, as the kit's notes on the deck allow, and it fails with
  200 as the bound. The target's first run stopped because the deck read
  its relative report path from the input's folder; the path is now
  absolute. 1.0's own target (``make sindhu_tdoa-antenna``) has the same
  relative path and was not run.
- Fill rules: ``eco/gds.py`` now reads the metal fill rules and the spacing
  filter from the flow's fill step and stops when a fill cell of the
  released GDS has another size. ``make eco-fill-rules-fail`` feeds it a
  copy with Metal3's large square at 2.2 um, and it stops on
  ``Met3_M_FILL_CELL is 2.4 x 2.4 um in the released fill, 2.2 x 2.2 um by
  the rules``. Its stops had ended with exit code 0 under klayout; they now
  exit 1. 1.1's GDS rebuilt with the new script is byte-identical
  (sha256 350c385a...).
- Release 1.1 again: ``make eco-signoff`` on f5cf239, run beside the
  runs above with three check jobs. SIGNOFF PASS for 1.1's chip (32
  checks), and every project check passed with 1.1's figures but
  ``strobe-latency``, which failed on its own time-out: with the machine's
  load at about 18 on 15 cores, phases 0 to 5 took 2,835 to 3,233 s and
  phase 6 ran past 3,600 s. That line of its summary is FAIL, and the
  check was not repeated on a quiet machine.
- Release 1.0 again: whole runs of ``signoff/rx_core.toml`` and
  ``signoff/sindhu_tdoa.toml`` on commit a63b4f7 (documents changed in the
  tree, not committed), each with its own ``--out``: SIGNOFF PASS rx_core (29 checks), SIGNOFF PASS
  sindhu_tdoa (31 checks).
- CI: ``.ci/run`` on a clean clone of a63b4f7 with an empty HOME, exit 0
  in 14 min 37 s.

Rebuild from an empty build folder
----------------------------------

A clone of bc9f4a1 with an empty build folder ran ``make rx_core-final
rx_core-abstract`` and ``make build/sindhu_tdoa/12_gds.done`` (1.0, 1 h
53 min), then, pulled to 5e65921, ``make eco eco2`` (1.1 and 1.2, 29 min),
with the flow's pinned thread counts and other runs on the machine.
Compared with the signed-off builds (sha256; GDS with
``eco/gds_digest.py``, which blanks the streams' record dates):

.. list-table::
   :header-rows: 1

   * - Build
     - Equal
     - Different
   * - 1.0 ``rx_core``
     - ``9_route.odb``, ``final.odb``, ``final.v``, views, GDS content
     - the GDS bytes (record dates only)
   * - 1.0 chip
     - ``9_route.odb``
     - ``final.odb``, ``final.v``, GDS: the ECO stage's closing rounds
       added three antenna diodes (``ANTENNA_101`` to ``_103``) that the
       signed-off build does not have
   * - 1.2 ``rx_core``
     - ``final.odb``, ``final.v``, views, GDS content
     -
   * - 1.1 and 1.2 chip
     -
     - everything that follows from 1.0's chip (1.2's first round read
       -0.184 ns where the signed-off build read -0.193 ns, and also
       changed 35 cells)

So the partition ECO stage repeated exactly this time, unlike r39 and r40,
and the chip's ECO stage did not. Since the chips differ, ``make
eco2-signoff`` ran on the clone's builds (commit a63b4f7, clean tree).
Both whole runs ended SIGNOFF PASS (``lock`` reads N/A in a clone, since
the lock is looked up beside the clone's folder): the chip with the same
frozen figures (32 added, 3 resized, 86 nets routed again), setup 0.000 ns
at the lockup latches and +0.008 ns at ``adc_word[23]``, hold +0.021 ns,
93.72 mW; the partition with the same figures as here. The timing runs on
0.1.3 passed at both levels, and every project check passed (clock 2.710
to 3.190 ns, skew 0.480 ns; ``irq`` +1.838 ns) except ``strobe-latency``.
That check was stopped at its first batch of phases and started again with
eight jobs, to end within the session, beside the two runs below, and it
then failed on its own time-out: phase 0 ran past 3,600 s with the load
at about 16 on 15 cores. The clone's summary, written by
``make eco2-signoff-summary`` after the checks were run again, therefore
holds one FAIL line, and the strobe latency of the clone's chip was not
measured.

The same happened to the project checks of release 1.0 on this commit
(``make signoff-checks`` with its defaults, eight jobs): six checks passed
with r38's figures, and ``strobe-latency`` failed on its time-out at
phase 0. Neither strobe run was repeated on a quiet machine.

Not run or not shown
--------------------

- ``make signoff`` as one target was not run on this commit. 1.0's two
  whole runs passed (above), and its project checks passed but for the
  strobe latency, which timed out on the loaded machine. The same time-out
  failed the strobe latency of ``make eco-signoff`` (1.1) and of the
  clone's ``make eco2-signoff``. Each needs a run on a quiet machine.
- The 0.1.4 measurement of r42 covered the timing group only; power and
  the project checks were read on 1.2's files alone.
- The router's re-routing of untouched nets was not explained here (r44
  explains it).
- ``signoff run --release`` was not run on release 1.2.
