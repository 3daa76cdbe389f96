Release checks run again, the strobe check's SDF, the router's other nets
=========================================================================

Record r43 cut release 1.2 but left two things unshown: ``make signoff``
(release 1.0) and ``make eco-signoff`` (release 1.1) had not passed whole
on the release commit, because their strobe latency checks ran past their
own time-out with other runs beside them, and the same check of the
clean-clone rebuild's 1.2 chip had not been measured. This record runs
them again, runs ``signoff run --release`` on release 1.2, explains which
nets the ECO's router changed without the repair touching them, and runs
1.0's strict antenna target after mending its report path. On the way it
found that the strobe latency check's gate-level simulation had read only
part of its SDF, and corrects the check.

No stage of 1.0, 1.1 or 1.2 was rebuilt: before the runs, every stage
stamp of both 1.0 levels was recomputed and equalled its ``.done`` file.

First runs: the strobe latency time-out
---------------------------------------

``make signoff`` on commit c8c61cf (clean tree at the start, release 1.2's
documents), with only a one-thread antenna run and the probes below
beside it: SIGNOFF PASS ``rx_core`` (29 checks), SIGNOFF PASS
``sindhu_tdoa`` (31 checks), six project checks PASS with r38's figures,
and ``check-strobe-latency`` FAIL on its time-out once more: phases 0 and 3
ended after 3,586 and 3,583 s, phase 1 ran past 3,600 s. Each ``vvp`` had a
core of its own (load 12 to 13 on 15 cores, ``top`` showing each at 100%),
so the time-out, not the load, was short. r18 had measured 1,989 to
2,120 s a phase; r43's passing run on this machine took 2,868 to 2,984 s
with six phases side by side. The time-out, which only guards against a
bench that hangs, is now 7,200 s (commit 185c17c).

The verdict line of a failing check showed the check's last line of
output other than its ``CHECK`` line, here ``vvp: 3586 s``, so the reason
had to be read in its log. From commit bb9404e a failing check's line
gives the reason of its ``CHECK ... FAIL`` line instead (seen with a
missing build folder: ``check-reset-xprop FAIL: the rx_core build folder
/nonexistent is missing``).

Whole runs on commit 185c17c
----------------------------

``make signoff`` (release 1.0) and ``make eco-signoff`` (release 1.1),
both started on commit 185c17c with a clean tree, side by side (their
whole runs and then their strobe simulations overlapped, 16 ``vvp`` on 15
cores, with one more probe beside them). Both ended with every line PASS
and exit code 0. ``make signoff``'s summary::

    commit 185c17c at the start
    rx_core SIGNOFF PASS
    sindhu_tdoa SIGNOFF PASS
    check-reset-xprop PASS: netlist_final: XPROP PASS
    check-strobe-latency PASS: worst 14.72 core cycles (107.5 ns), strobe_pd sample 2919 at phase 1 ps
    check-scan-shift PASS: chain 3: 1457 stages, 97 bits out at that delay (50 ones), exact
    check-flat-timing PASS: shift  fast        0.000       0.000      0.047      0.000  hold
    check-clock-tree PASS: adc_clk insertion at the 30 ADC pad registers 1.446 to 1.804 ns, not judged (planning figure near 1.1 ns; sign-off holds adc_data to its 1.0 to 4.5 ns budget)
    check-ir-drop PASS: limit 3.0% on the chain from the pads to a cell of either level; the level columns are for information, sign-off judges each level
    check-pad-map PASS: 72 pins agree with the layout and the pad map

The whole runs: ``rx_core`` 29 checks and ``sindhu_tdoa`` 31, with the
lock compared and ``record`` finding the 15 and 16 recorded figures within
tolerance; the figures equal r38's (setup +0.192 and 0.000 ns, hold
+0.047 and +0.048 ns). Clock skew 0.476 ns. The strobe phases took 3,575
to 3,661 s, so the old time-out would have failed this run again.

``make eco-signoff``'s summary adds ``rx_core SIGNOFF PASS`` (the run
above, on the same partition), ``sindhu_tdoa_eco1 SIGNOFF PASS`` (32
checks, ``frozen`` 6 of 6), the same seven project checks with 1.1's
figures (skew 0.476 ns, worst strobe latency 14.72 cycles) and::

    check-port-slack PASS: 3 ports at or above their floors, least margin +0.155 ns at strobe_pd

with ``irq`` at +1.861 ns against its floor of 1.5 ns. Its strobe phases
took 3,427 to 3,567 s.

So ``make signoff`` and ``make eco-signoff`` pass whole on this commit, as
they did on their releases' commits. Their strobe latency check is the
one that applied no SDF delay (next sections).

``signoff run --release`` on release 1.2
----------------------------------------

Each level with its own ``--out`` and four jobs, on the 1.2 builds of
r43, with commits 3cc6ff6 (partition) and 2b62ba3 (chip) checked out; the
configurations are those of the release:

- ``signoff/rx_core_eco2.toml``: SIGNOFF PASS ``rx_core-lib014``, 30
  checks, in 30.7 min beside the strobe simulations (its bench took 43 s
  in all, over the plan's 40 s, which sign-off notes and does not fail).
- ``signoff/sindhu_tdoa_eco2.toml``: SIGNOFF PASS ``sindhu_tdoa``, 32
  checks (``frozen``, ``levels``, ``goals``, ``record``, ``drc``, ``lvs``
  and ``gatesim`` among them), in 23.0 min; setup 0.000 ns at the lockup
  latches, hold +0.021 ns, 93.72 mW, as in r43.

The strobe latency check's SDF
------------------------------

The phase logs of every SDF run of ``check-strobe-latency`` hold about
374,000 lines of Icarus's SDF messages, which the check never read. Read
now, on r43's passing run of release 1.2 (its SDF has 54,180 cells and
124,082 wire delays):

- Icarus's SDF reader stopped at line 389,024 of 890,374, the first
  IOPATH of an SRAM (``A_CLK A_DOUT[0]``): "Syntax error in CELL", then
  "Invalid DELAYFILE format". The 33,570 cells from there on kept the
  models' zero delays.
- Of the 20,610 cells before it, 975 were not found ("Cannot find u_host
  in scope"): the reader splits escaped instance names such as
  ``u_host\.u_tracker\.x`` at their dots.
- None of the 124,082 wire delays was placed: Icarus places INTERCONNECT
  entries only when compiled with ``-ginterconnect``, which the check did
  not use. Reading and failing to place them took a large part of each
  phase.

- On 1.0's and 1.1's SDF (timed on the flow platform's Liberty, 0.1.3)
  the reader stopped much earlier, at line 124,430, the first mux2 cell,
  whose COND joins its terms with a single ``&`` ("Invalid/malformed
  COND"); the kit's 0.1.4 gives ``&&``, which the reader takes.
- And where it did read a cell, it applied nothing. OpenSTA writes the
  slow session's delays as (min::max) triples with the typical value
  empty, and Icarus takes the typical value. It says so only for the
  header's triples ("Chosen value not defined"). A two-cell test (a
  ``sg13g2_buf_1`` and a ``sg13g2_dfrbp_1`` with IOPATHs of 1.5 and
  0.7 ns) gave outputs at their inputs' edges with the triples as written,
  and 1.5 and 0.7 ns later with (1.5:1.5:1.5). Icarus's ``$sdf_annotate``
  ignores the argument that would choose the maximum.

So every SDF run of the check since r18, and r38's, r41's and r43's
figure of 14.72 cycles, was a zero-delay simulation: the kit's models
carry zero path delays, and the check leaves out the strobe pad's delay
when it is given an SDF, expecting the SDF to hold it. Its cycle counts
are what the netlist's logic does, with sign-off's timing met; its strobe
edge sits on the launching core clock edge. Sign-off holds each strobe to
its pin within 10 ns of that edge (the port budget of the specification's
board outputs), so the latency at the pin was at most 14.72 + 10 / 7.3 =
16.09 core cycles against 18; that bound is reasoning from the two runs,
not a measurement.

A probe compiled with ``-ginterconnect`` (phase 0 of 1.0's files, one
thread, 3,817 s): the reader still could not place about 58,000 wire
delays whose port paths hold escaped names, and with the rest placed the
bench failed, its strobes thousands of cycles late or missing. Whether
that is the partial annotation or the design was not settled; sign-off's
timing and ``check-flat-timing``, which include the wires, pass setup and
hold. Wire delays are therefore left out of the simulation, and said so.

The check now simulates copies written by ``checks/sdf_icarus.py``: every
escaped identifier's dots replaced by ``__`` in the netlists and in the
SDF's instance names alike (16,820 instances), the SDF's 10 SRAM cells
left out (their models' own delays apply), the wire delays left out,
single-``&`` COND terms written as ``&&`` (2,398 in 1.0's SDF, none in
1.2's), and, from commit c4734be, each (min::max) triple written as
(max:max:max). A short run that stops once the SDF is read
(``+annotate_only``) must show no annotation fault ("Cannot find",
"Unable to", "Syntax error", "Invalid", "malformed"), and so must each
phase. On 1.2's files the annotation run shows only "TIMINGCHECK not
supported" warnings and the two header lines whose typical value is
empty; on 1.0's and 1.1's, before the COND rewrite, it failed with
"Invalid/malformed COND". With ``--break-sdf`` (one instance name changed
in the copy) the check fails on the annotation run::

    CHECK strobe-latency FAIL: 1 SDF annotation faults, first: SDF ERROR: .../sdf_copies/slow.sdf:15: Unable to find no_such_cell__13692_ in scope strobe_latency_tb.dut.

``make check-strobe-latency-fails`` now runs that case too.

The check with renamed copies on release 1.2
--------------------------------------------

``make eco2-signoff-checks`` on commit ee18114 (clean tree; names, SRAMs
and wires handled, the triples not yet), on r43's 1.2
builds, and the same in the clean-clone rebuild of r43 pulled to ee18114,
side by side (16 ``vvp`` on 15 cores). Every check passed at both. The
strobe latency check's own lines::

    vvp: 267 s, log .../strobe_latency/annotation.log
    vvp: 1597 s, log .../strobe_latency/phase_2.log
    ...
    vvp: 1666 s, log .../strobe_latency/phase_1.log
    stage final, SDF .../strobe_latency/sdf_copies/slow.sdf, 8 ADC phases, limit 18.0 core cycles
    SDF copy: 54170 of 54180 cells with their delays (16820 renamed), 10 SRAMs on their models' delays, 124082 wire delays left out
    strobe   position  runs    best   worst  worst phase ps
    pd              0    16   12.76   13.65            2737
    pd              2     8   13.00   13.88            6385
    pd              4    16   13.83   14.72               1
    sfd             0     8   12.80   13.68             913
    sfd             1     8   12.79   13.66            6385
    sfd             2     8   13.01   13.88            1825
    sfd             3     8   13.49   14.36            3649
    sfd             4     8   13.81   14.69            6385
    worst 14.72 core cycles (107.5 ns), strobe_pd sample 2919 at phase 1 ps
    CHECK strobe-latency PASS

Every figure of the table equals r43's; the clone's chip gave the same
table. That is what the empty typical values explain: both runs applied
no delay, so both were the same zero-delay simulation. A phase took about
1,600 s where it had taken 2,900 to 3,660 s: the time had gone into
failing to place the wire delays. The other checks repeated r43's figures
(clock skew 0.480 ns, flat hold +0.020 ns, ``irq`` +1.838 ns; port slack
least margin +0.134 ns at ``strobe_pd``).

In the clone, ``make eco2-signoff-summary`` then wrote the clone's summary
with its r43 whole runs and timing runs (started on a63b4f7) and these
checks, every line PASS::

    commit a63b4f7 at the start
    rx_core_eco2 SIGNOFF PASS
    sindhu_tdoa_eco2 SIGNOFF PASS
    rx_core_eco2 timing on 0.1.3 PASS: 8 checks
    sindhu_tdoa_eco2 timing on 0.1.3 PASS: 8 checks
    check-reset-xprop PASS: netlist_final: XPROP PASS
    check-strobe-latency PASS: worst 14.72 core cycles (107.5 ns), strobe_pd sample 2919 at phase 1 ps
    ...
    check-port-slack PASS: 3 ports at or above their floors, least margin +0.134 ns at strobe_pd

This completes r43's clone run, whose strobe latency had timed out; the
summary's head names the commit at which ``make eco2-signoff`` started,
not ee18114, at which the checks ran.

CI: ``.ci/run`` on a clean clone of ee18114 with an empty HOME, exit 0 in
15 min 32 s, beside the two checks above.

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

The check with the SDF's delays applied
---------------------------------------

Commit c4734be writes each triple as (max:max:max) and the 0.1.3 SDF's
COND terms with ``&&``. ``make check-strobe-latency`` with eight jobs, each
level's SDF written again by its flat slow session, into folders of their
own (``build/checks/eco2_delays``, ``r10_delays``), the two runs side by
side. The annotation runs showed no fault. Release 1.2 (0.1.4)::

    SDF copy: 54170 of 54180 cells with their delays (16820 renamed), 10 SRAMs on their models' delays, 124082 wire delays left out
    strobe   position  runs    best   worst  worst phase ps
    pd              0    16   13.61   14.59            3649
    pd              2     8   13.96   14.83            6385
    pd              4    16   14.68   15.66            2737
    sfd             0     8   13.78   14.65             913
    sfd             1     8   13.76   14.63            6385
    sfd             2     8   13.98   14.86            1825
    sfd             3     8   14.34   15.21            4561
    sfd             4     8   14.79   15.66            6385
    worst 15.66 core cycles (114.3 ns), strobe_sfd sample 107059 at phase 6385 ps
    CHECK strobe-latency PASS

Release 1.0 (0.1.3, 54,145 cells, 2,398 COND terms rewritten): worst
15.68 core cycles (114.5 ns) at the same strobe and phase, each row 0.01
to 0.03 cycles above 1.2's. Phases took 1,263 to 1,306 s for 1.2 and
about the same for 1.0. Release 1.1, run after them on its own SDF
(0.1.3, ``build/checks/r11_delays``), gave the same table as 1.2, worst
15.66 core cycles (114.3 ns).

The delays move every strobe 0.85 to 0.98 cycles (6.2 to 7.2 ns) later
than the zero-delay runs, and the worst case moves from ``strobe_pd`` to
``strobe_sfd``. Both stay under the 18-cycle limit and under the
16.09-cycle bound reasoned above. The edge still lacks the wire delays.


Not run or not shown
--------------------

- Releases 1.0 and 1.1 were signed off again in this record with the
  strobe latency check as it was, which applied no delay; their final
  netlists were then measured with the delays applied (above).
- Wire delays stay out of every gate-level simulation of the project.
  With ``-ginterconnect`` Icarus still could not place about 58,000 of
  them, and the bench then failed (one phase, run while no cell delay
  applied, so with wire delays alone; not studied further).
- Why the router of 1.1's ECO session ended with 0 violations where a new
  session reads 8 was not looked into.
- ``make eco2-signoff`` was not run whole again; its whole runs were
  repeated as ``--release`` runs and its project checks as
  ``make eco2-signoff-checks``.
