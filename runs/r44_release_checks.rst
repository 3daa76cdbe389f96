Release checks on a quiet machine, and the ECO router's other nets
==================================================================

Record r43 cut release 1.2 but left two things unshown: ``make signoff``
(release 1.0) and ``make eco-signoff`` (release 1.1) had not passed whole
on the release commit, because their strobe latency checks ran past their
own time-out with other runs beside them, and the same check of the
clean-clone rebuild's 1.2 chip had not been measured. This record runs
them one at a time with nothing heavy beside them, runs
``signoff run --release`` on release 1.2, explains which nets the ECO's
router changed without the repair touching them, and runs 1.0's strict
antenna target after mending its report path.

No stage of 1.0, 1.1 or 1.2 was rebuilt: before the runs, every stage
stamp of both 1.0 levels was recomputed and equalled its ``.done`` file.

QUIET_RUNS_GO_HERE

The ECO router's changes to untouched nets
------------------------------------------

r43 said that the router of ``make eco2`` changed the wiring of 29 nets in
the partition and 45 in the chip that the repair script had not touched,
and did not look into why. Those two counts are wrong: the DEF files give
26 and 35, which is what sign-off's ``frozen`` check counts (32 and 86
nets routed again) less the nets whose wires the script took off (6 and
51). The README and r43 are corrected.

``make eco2-reroute`` (commit 3cc6ff6) reads the starting and final DEF of
each level and the rounds' lists of touched nets, and gives for every
other net whose wires or vias differ the distance from its changed wiring
to the nearest wire of a touched net (``eco/reroute_neighbours.py``). It
then runs the rounds' own incremental global and detailed route, with the
same settings, on each starting database with no edit at all
(``eco/null_route.tcl``, four threads), and lists what that changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Untouched nets changed
     - Within 10 um of a touched wire
     - Within 100 um
     - Farther
     - Changed by a route with no edit
   * - ``rx_core``
     - 26
     - 12
     - 26 (farthest 58.6 um)
     - 0
     - none (0 router violations at the first pass)
   * - chip
     - 35
     - 17
     - 26 (farthest 89.0 um)
     - 9
     - the same 9, wired exactly as in 1.2

So the nets fall in two groups.

- Near the edit (26 in each level). The first pass of the ECO's detailed
  route left 68 violations in the partition and 80 in the chip, shorts and
  spacing on Metal2 and Metal3 where the new wires met old ones. The
  router's repair passes rip up and reroute the nets in the boxes around
  such violations, touched or not; the kit's notes say as much ('signoff
  help closing', ECOs: the router also moves neighbours). Only a few
  neighbours were taken: of the nets that pass within 0.5 um of a touched
  wire, 12 of 758 changed in the chip and 3 of 404 in the partition.
- Around release 1.1's edit (9 in the chip). With no edit at all the
  router changes the same nine nets: its first pass on 1.1's final
  database finds 8 metal spacing violations (6 on Metal2, 2 on Metal3), and
  every one pairs one of 1.1's three scan-branch nets (``irq_out_scan``,
  ``strobe_pd_out_scan``, ``strobe_sfd_out_scan``) with a neighbour within
  1 um of a cell pin: ``irq_out`` and ``net11217`` at the ``irq`` register,
  ``net13597``, and ``clknet_late_1`` and ``scan_lockup_0_3_q`` at the
  lockup latch that ends chain 3. Those three nets carry release 1.1's
  non-default rule ``scan_branch``, 1.0 um from every other wire
  (``eco/scan_branches.tcl``). 1.1's own ECO session had ended its route
  with 0 violations; read from the saved database in a new session, the
  router sees these 8 and mends them. Release 1.1's die therefore misses
  its own 1.0 um scan-branch spacing at 8 places next to pins, one of them
  0.2 um from a clock net (``clknet_late_1``). Sign-off's ``drc`` (the
  kit's rules) passes on 1.1 and 1.2, 1.1's timing was signed off with
  those wires extracted, and 1.2 keeps the spacing. Why the router in
  1.1's session did not count them was not looked into.

The check of ``eco/reroute_neighbours.py`` fails on its own inputs as it
must: a DEF with an unknown token in a net's routing stops it with the
file, line and token, a rounds' report with no ``routed`` line stops it,
and so does a DEF without its units line.

Strict antenna deck on release 1.0
----------------------------------

1.0's target ``make sindhu_tdoa-antenna`` gave the deck a relative report
path, which the deck reads from the input's folder, and had never been
run. It now passes an absolute path, checks that the edited deck differs
from the kit's, and ends with ``eco/antenna_summary.py`` as 1.2's target
does. Run on 1.0's GDS (28.5 min, one thread)::

    Ant.b_Metal4          2
    Ant.b_Metal5          2
    Ant.b_TopMetal1       2
    Ant.b_TopMetal2       2
    PASS  8 items over 31 rules in build/sindhu_tdoa/antenna/antenna.lyrdb, 0 with a ratio over 220

The same 8 items as on 1.1's and 1.2's GDS: one input gate of the high
report SRAM at x 538.4 um, y 1,814 to 1,816 um, cumulative ratio 203.4
against 200. With 200 as the bound the summary fails on all 8. So the
three releases carry the same antenna figure, within the 220 that the
kit's notes on this deck let stand.
