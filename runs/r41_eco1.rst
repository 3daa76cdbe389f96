ECO 1: the board output registers' scan branches
================================================

Release 1.0 gave ``irq`` 0.652 ns of setup slack at 10 pF (r38), against
1.637 ns in r37. This record is the ECO that release 1.1 makes on 1.0's
final chip database, ``make eco`` and ``make eco-signoff``.

Cause
-----

The path, from the ECO's own extraction of the start database (the same
figures as sign-off's timing table of r38 and r39)::

    Fanout  Cap    Slew   Delay  Time
         2  0.184  1.159  1.140  4.071 ^ irq_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2 10.000  2.439  5.077  9.148 ^ u_pad_irq/pad (sg13g2_IOPadOut30mA)
                                 0.652   slack (MET)

``irq_out`` is a size-1 scan flop in the core's top row, 37 um from its
pad. Its output net also ran 808 um east on Metal3 to ``scan_lockup_0_3``,
the lockup latch at the end of scan chain 3, so the flop drove 0.184 pF
and gave the pad a 1.16 ns edge. The strobe registers stand in the same
row and feed the next flop of the chain over 104 um each (0.062 and
0.066 pF).

Edit
----

``eco/scan_branches.tcl`` opens a copy of the released database. It
follows each board output's pad cell back to its register, checks that
every other load of the register's output is a scan data input (``SCD``
of a scan flop or ``D`` of a lockup latch), and gives those loads a buffer
of their own: ``sg13g2_buf_2`` for a branch over 300 um, ``sg13g2_buf_1``
otherwise. Each buffer goes into the nearest run of fillers in its
register's row, a run that fits exactly first. Only fillers go, and a
leftover gap gets new fillers. From the ECO's log::

    irq: register irq_out$_DFF_PN0_, scan branch 808.5 um to scan_lockup_0_3/D, buffer irq_out_scan_buffer (sg13g2_buf_2) at 1548.96 1924.02
    strobe_pd: register strobe_pd_out$_DFF_PN0_, scan branch 103.6 um to strobe_sfd_out$_DFF_PN0_/SCD, buffer strobe_pd_out_scan_buffer (sg13g2_buf_1) at 1335.36 1924.02
    strobe_sfd: register strobe_sfd_out$_DFF_PN0_, scan branch 103.6 um to irq_out$_DFF_PN0_/SCD, buffer strobe_sfd_out_scan_buffer (sg13g2_buf_1) at 1434.24 1924.02

Four fillers were removed (FILLER_415_2487, FILLER_415_2491,
FILLER_415_2042 and FILLER_415_2248) and one fill_4 added beside
``strobe_pd_out_scan_buffer``. The global router was started incrementally
before the edit, the three pad nets lost their wires, and only the six
nets whose pins changed were routed again (0 router markers, no antenna
violation, 1 min 25 s at 8 threads).

The first build routed the ``irq`` branch on the Metal3 track next to the
core clock trunk (``net13659``, ``wire13661`` to the register tree's root)
for 182 um. Extraction gave the trunk 20 fF of coupling to the new net,
its load went from 0.081 to 0.099 pF, and every core register's clock
came 21 ps later. That build passed sign-off, but the edit had reached the
clock tree, so the ECO now gives the new scan nets a non-default rule of
1 um spacing on Metal2 to Metal5. The ``irq`` branch then runs on Metal5,
the trunk's load is 1.0's again (0.0547 pF nominal) and the clock
arrivals at the edited registers are within 4 ps of 1.0's.

Path after the edit::

    Fanout  Cap    Slew   Delay  Time
         2  0.048  0.317  0.542  3.469 ^ irq_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2 10.000  2.439  4.470  7.939 ^ u_pad_irq/pad (sg13g2_IOPadOut30mA)
                                 1.861   slack (MET)

GDS
---

``eco/gds.py`` streams the ECO's database with the flow's stream script and
takes the seal ring and the fill of release 1.0's final GDS. It finds the
edit zone by comparing the two streams (instances and top-level shapes),
then compares each metal layer's shapes near it, cell contents included.
Fill is dropped and laid again, by the chip's metal fill rules, only in
the 200 um tiles within reach of a changed shape on that layer. The Activ
and GatPoly fill would be redone where cell outlines changed. None did,
since every buffer stands on former filler sites. From its log::

    edit zone: 47 instances, top-level shapes on 10/0, 30/0, 50/0, 67/0, 1 boxes within (1334.735,1905.395;2359.345,1963.145)
    released fill: 808996 squares kept, 24166 to be redone
    Met1 fill: 3574 squares in 2 tiles redone
    Met2 fill: 6702 squares in 3 tiles redone
    Met3 fill: 8830 squares in 6 tiles redone
    Met4 fill: 2470 squares in 2 tiles redone
    Met5 fill: 2677 squares in 5 tiles redone
    Activ and GatPoly fill: 0 squares redone in 0 um2

The ECO is repeatable. Built twice from the same start, its database, DEF
and netlist were identical, and its GDS too once written without
timestamps. A clone's build gave the same bytes (see below).

Start database
--------------

The ECO starts from ``build/sindhu_tdoa/final.odb`` as ``make`` builds it.
Its SHA-256 here, ``50aa919d80544ebf098685e7b6ce0b065dd32b866557ec49e05447b773922943``,
is the one that the sign-off runs of r39 recorded as their input, and
r39 ran on the r38 builds with no stage rebuilt, so the ECO starts from
the signed-off 1.0 database. The partition is not touched.

Sign-off
--------

``make eco-signoff`` on commit b01a2d8, clean tree at the start, with 1.0's
builds of r38 and the partition's run of r39 (its report was present, so
the partition was not signed off again). The ECO's configuration
(``signoff/sindhu_tdoa_eco1.toml``) holds the chip's locked limits, points
at the ECO's files, compares its netlist with 1.0's synthesized netlist
(``equiv``), and keeps ports, pins, outline, clock tree, placement and logic
frozen against 1.0's final database. It carries the chip's name, so the
lock and the ``record`` check compare it with 1.0's limits and recorded
figures. The whole run::

    PASS  frozen       6 of 6 items passed, 113 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sindhu_tdoa: 32 passed; not applicable: rebuilt, faults

``frozen`` gives 3 cells added, none removed, resized or moved, and 6 nets
routed again. The first attempt listed the three buffers and the four
fillers under ``except`` and failed, because sign-off reads a buffer as
logic kept and does not compare fillers, and it fails an ``except`` name
that matches no change. The configuration has no ``except``.

The summary of ``make eco-signoff`` (``build/signoff/eco1_summary.txt``)::

    commit b01a2d8 at the start
    rx_core SIGNOFF PASS
    sindhu_tdoa_eco1 SIGNOFF PASS
    check-reset-xprop PASS: netlist_final: XPROP PASS
    check-strobe-latency PASS: worst 14.72 core cycles (107.5 ns), strobe_pd sample 2919 at phase 1 ps
    check-scan-shift PASS: chain 3: 1457 stages, 97 bits out at that delay (50 ones), exact
    check-flat-timing PASS: shift  fast        0.000       0.000      0.047      0.000  hold
    check-clock-tree PASS: adc_clk insertion at the 30 ADC pad registers 1.446 to 1.804 ns, not judged (...)
    check-ir-drop PASS: limit 3.0% on the chain from the pads to a cell of either level; (...)
    check-pad-map PASS: 72 pins agree with the layout and the pad map
    check-port-slack PASS: 3 ports at or above their floors, least margin +0.155 ns at strobe_pd

The scan shift check shifted all four chains exactly through the new
buffers (1,458, 1,458, 1,457 and 1,457 stages), and the clock check gave
insertion 2.690 to 3.166 ns with 0.476 ns of skew over both levels. The
first ``make eco-signoff`` failed its scan shift check, because the check
reads the chain report from the chip's folder and the ECO had none. The
ECO's chains are 1.0's, so ``make eco`` now carries that report over
(commit b01a2d8), and the run above was made after it.

``make handoff`` with ``HANDOFF_CHIP=build/sindhu_tdoa_eco1``,
``HANDOFF_CHIP_SIGNOFF=build/signoff/sindhu_tdoa_eco1`` and
``HANDOFF=build/handoff_eco1`` ended HANDOFF PASS, and ``make
handoff-fails`` with the same variables failed each check on its broken
copy. Both hand-offs passed again on commit 0976029 with a clean tree,
the ECO's with those variables and 1.0's with the defaults (HANDOFF PASS,
and ``make handoff-fails`` failing as it must). ``.ci/run`` on a clean
clone of b01a2d8 with an empty HOME passed
(exit 0, 13 min 32 s).

Release 1.0 after the change
----------------------------

The ECO's commits change the project checks' and the hand-off's makefiles
(the chip's folders became variables with 1.0's folders as defaults) but
no flow script, constraint or RTL file. To see that ``make signoff`` still
signs off release 1.0, we cloned commit 0586fc8 into a folder of its own,
gave it a copy of the 1.0 builds (timestamps kept) and ran
``make signoff SIGNOFF_THREADS=3 SIGNOFF_CHECK_JOBS=3
SIGNOFF_CHECK_PARALLEL=2`` there. No stage of the flow ran again. Both
whole runs compared the lock and the record::

    SIGNOFF PASS rx_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS sindhu_tdoa: 31 passed; not applicable: frozen, rebuilt, faults

With three jobs the strobe latency check would have run past the session,
so we stopped that ``make signoff`` during its checks and ran
``make signoff-checks SIGNOFF_CHECK_JOBS=8`` in the same clone, then at
b01a2d8, which differs from 0586fc8 in ``mk/eco.mk`` only. All seven
checks passed with 1.0's figures (strobe latency 14.72 cycles, clock skew
0.476 ns, drop 2.27% and 1.74%, four chains exact). The summary file of
``make signoff`` was therefore not written by one run.

``signoff run --release`` on the ECO's configuration, with its own
``--out``: ``SIGNOFF PASS sindhu_tdoa: 32 passed``.

Before and after
----------------

Slacks from sign-off's timing tables (function mode, board outputs at
10 pF), the rest from its figures. Release 1.0's column is the chip's whole
run of r39 on the r38 builds, whose recorded figures equal r38's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r38)
     - 1.1 (r41)
   * - ``irq`` setup, slow
     - +0.652 ns
     - +1.861 ns
   * - ``strobe_pd`` setup, slow
     - +1.867 ns
     - +2.022 ns
   * - ``strobe_sfd`` setup, slow
     - +1.703 ns
     - +1.867 ns
   * - Board outputs' hold, fast (worst)
     - +2.623 ns
     - +2.598 ns
   * - ``irq`` scan hop hold, shift, fast (flow extraction)
     - +0.340 ns
     - +0.260 ns
   * - Chip setup, hold
     - 0.000 ns (lockup latches), +0.048 ns
     - the same
   * - Core clock arrival, slow (sign-off's mean)
     - 2.6726 ns
     - 2.6723 ns
   * - Placed cells, cell area
     - 22,325, 334,713 um2
     - 22,328, 334,737 um2
   * - Wire length, vias
     - 1,240,237 um, 143,644
     - 1,240,301 um, 143,661
   * - Power, typical corner
     - 92.867 mW
     - 92.866 mW
   * - Static drop (sign-off)
     - 1.300%
     - 1.300%

Not checked
-----------

* ``eco/gds.py`` carries its own copy of the chip's metal fill rules and
  tile loop. A change to the flow's metal fill would not reach it, and
  nothing compares the two.
* Sign-off's ``frozen`` check does not count fillers, so it cannot show
  that only the four fillers named above went. The ECO's log names them,
  and its placement is legal (``check_placement``, sign-off's
  ``placement``).
* The strict antenna deck of the kit notes (``make sindhu_tdoa-antenna``)
  was not run on the ECO's GDS. Sign-off's ``antenna`` check passes.
* A clean clone of commit b01a2d8, given a copy of the 1.0 builds and no
  ECO folder, ran ``make eco`` in 4 min, and its database, DEF, netlist and
  GDS equal the ones signed off here byte for byte. A clone with no build
  folder at all, which would rebuild 1.0 first (about 1 h 50 min in r39),
  was not run for 1.1.
* Capture mode is not simulated, as in 1.0.
