ECO repeat: where the partition's ECO stage stops repeating
============================================================

The rebuild from an empty build folder in r39 (section "Rebuild from an
empty build folder" of the release check record) left ``rx_core``'s ECO
stage not bit-exact: from the same ``9_route.odb`` and the same 79 hold
buffers, the routing after the repair differed on a few nets. This record
repeats the stage from that database and traces where the runs part. No
flow, constraint or RTL file was changed.

What was run
------------

* The r40 repeat: ``flow/eco.tcl`` as ``make`` calls it
  (``LEVEL=rx_core``, ``THREADS`` unset, so 8 threads), in a build folder
  of its own holding a copy of the signed-off ``9_route.odb``, wrapped in
  ``/usr/bin/time``. Wall time 16 min 32 s at 589% CPU, nothing else on the
  machine.
* Two probe runs, A and B, one after the other under the same conditions.
  Each runs ``flow/eco.tcl`` lines 1 to 130 unchanged, then
  ``global_route -end_incremental`` with the router's incremental debug
  list of dirty nets, a dump of all guides and the route of lines
  133 to 135. A DEF is written after the macro-net route (line 41) and
  after that second route.
* Four more probe runs, C to F, side by side with one thread each
  (section "One thread").
* Offline, on each run's ``10_eco.odb``: the guides of each net,
  ``write_def`` (placement, pins, special nets and each net's routing
  compared by name) and the preferred access points of all instance pins.

We compared the signed-off r38 build, the r39 fresh rebuild and the r40
repeat. All three read ``9_route.odb`` with md5
``90b32d75b20f270a8693551c27ac338f``, and each log starts with
``Using 8 thread(s)``.

Results
-------

With times and memory figures removed, the three logs are identical up to
line 503: the first global route, the macro-net route (283,012 guides,
violations 1285, 290, 170, 6, 0, wire length 2,187,333 um), extraction,
``routed: setup WNS 0.186 ns (slow), hold WNS -0.041 ns (fast)``, 79 hold
buffers, the same legalizer displacement and ``eco: 158 nets rerouted``.
The first differing lines are in the detailed route that follows
``global_route -end_incremental``::

    r38  504: [INFO DRT-0157] Number of guides:     283462
    r39  504: [INFO DRT-0157] Number of guides:     283463

    r38  573:     Completing 30% with 286 violations.
    r40  573:     Completing 30% with 294 violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Guides at line 504
     - Guides in ``10_eco.odb``
     - md5 of ``10_eco.odb``
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - the signed-off r38 build
     - 283,462
     - 283,459
     - ``77b225fd45a563afbd7a1a73e20fa1de``
     - +0.192
     - +0.047
   * - the r39 fresh rebuild
     - 283,463
     - 283,460
     - ``b4ba5232943dae535e0746ded87614ff``
     - +0.190
     - +0.052
   * - the r40 repeat
     - 283,462
     - 283,459
     - ``d2d816514f91225f953fe31a1900fffe``
     - +0.192
     - +0.046

Slacks are the ECO summary's figures after repair. In all three
databases the placement, pins, special nets and all 109,059 preferred
access points are identical. The guides of r38 and r40 are identical on
all 35,111 nets. r39's differ on one net only,
``g_lane[1].u_lane.write_data_q[8]``, which reaches the ECO buffer
``hold16517``. It has 9 guides instead of 8, through another row of
gcells, and its detailed route is 43.2 um long in both. The routing differs on 83 nets between r38 and r39, on
46 between r38 and r40 and on 111 between r39 and r40. Only 13 to 21 of
them are among the 160 nets on cells the ECO added, so the rest were
ripped up and rerouted around them. The stage's setup path report is the
same in r38 and r40, and its hold path report differs in all three.

Probe runs A and B are identical at each point dumped: the DEF after the
macro-net route, the 131 dirty nets in the same order, the guides after
the incremental route and the DEF after the second route. Their 283,462
guides equal r38's and r40's final ones on all nets but the 13 on cells
that the later antenna repair adds or moves. Both logs equal r38's line
for line to the end of that route (log line 763).

Cause
-----

Five runs started from the same database at 8 threads. Three (r38, A and
B) agree through the first detailed route after the repair. Two part from
them at different commands:

* r39 in ``global_route -end_incremental`` (``flow/eco.tcl`` line 131),
  which gave one ECO net a different global route.
* r40 in ``detailed_route`` (``flow/eco.tcl`` line 135), which routed
  differently from the same guides, placement and access points.

Our scripts do not order anything by chance. ``flow/eco.tcl``,
``flow/setup.tcl`` and the hook ``flow/rx_core/eco_post.tcl`` iterate only
Tcl lists, dicts (insertion order) and odb sets (table order). No seed is
set, so the global router keeps its net order. Nothing reads the time or a
file other than the fixed inputs and the SPEF the stage writes itself, and
no hook changes the thread count. All five runs used 8 threads, so a
thread-count dependence does not explain it either. The non-repeatability
therefore lies inside the two routers, in the routes they make after the
repair. The macro-net route at line 41, which runs on the database as
read, gave the same DEF in A and B and equal log figures in all five
runs.

One thread
----------

We ran the probe four more times (C, D, E and F), side by side and each
with one thread. Every run had a separate build folder holding a copy, not
a link, of ``9_route.odb`` (same md5 as above) and ran the script of A and
B with ``THREADS=1``, which ``flow/setup.tcl`` hands to
``set_thread_count``. Neither the hook nor any other file the probe reads
sets the thread count again. ``OMP_NUM_THREADS`` was also set to 1, and
``taskset`` bound each run to a different core, so the four runs used four
cores between them. Other jobs ran on the remaining cores of the machine
meanwhile. Each log starts with ``Using 1 thread(s)``, and each run took
43 to 44 min wall time at 99% CPU with a peak of 2.5 GB.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Dirty nets
     - Guides after line 131
     - md5 of guide dump
     - md5 of DEF after line 41
     - md5 of DEF after line 135
     - Log against A
   * - A
     - 8
     - 131
     - 283,462
     - ``64659edc0c55752f5b915ceba06d06a1``
     - ``a3195d3871d5b3d4b3a7378d536c2abf``
     - ``382f3a20e2f7583f0baddcc873a409d2``
     - reference
   * - B
     - 8
     - 131, same order
     - 283,462
     - same as A
     - same as A
     - same as A
     - identical
   * - C, D, E, F
     - 1
     - 131, same order
     - 283,462
     - same as A
     - same as A
     - same as A
     - identical

Logs were compared with times and memory figures removed and without the
thread-count line. The SPEF written at the first extraction is also the
same in all six runs, apart from its date line. Every run ends the route
of line 135 with the same figures::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2188987 um.
    Total number of vias = 243532.

The four one-thread runs therefore agree with each other and with A and B
at every point dumped. The routers reach the same result with one thread
and with eight, and that result is the one r38 reached.

This does not show that the stage repeats at one thread. At 8 threads, two
of five runs departed. If one-thread runs departed just as often and
independently, all four would still reach the common result with
probability (3/5)^4 = 0.13, and the other three would agree with C with
probability (3/5)^3 = 0.22. About one time in five, four agreeing runs come
from luck alone. Note also that both departures were in runs of the
unmodified stage (r39 and r40), while none of the six probe runs departed
at either thread count. At the same rate, six agreeing runs have a
probability of (3/5)^6 = 0.05. Either departures are rarer than two in
five, or something the probe adds (the first DEF, the router's debug list
and the guide dump) hides them. These runs cannot tell the two apart, nor
whether the thread count changes how often runs depart.

The one-thread runs stopped after line 135. The antenna rounds, the second
extraction, the last route of the hook and the saved ``10_eco.odb`` were
not run with one thread.

Still open
----------

* The code path inside the tools was not traced.
* The unmodified stage was not run at one thread. A probe took 44 min
  with one thread, and the stage adds the antenna rounds and the last
  route, so we expect well over an hour per run.
* r39's intermediate databases were not kept, so we could not check
  whether its route at line 131 started from the same state as the
  others.
* Two departures in five stage runs and none in six probe runs give no
  useful rate, and we do not know whether the probe's extra writes change
  it.
* The SPEF files of r38, r39 and r40 were not compared. The parasitics
  folders of r38 and r39 now hold the later stages' files.

Until this is settled, a rebuild can be checked by md5 only through
``9_route.odb``. From ``10_eco.odb`` on it is checked against the
sign-off figures, as r39 did. For a later flow version we would first run
the unmodified ECO stage at one thread at least six times, because fewer
agreeing runs are too likely to come from luck (section "One thread"). We
would also try routing the ECO's nets in a fresh session from a database
saved after the repair, since a route on a database read from disk
repeated here. The 1.0 flow stays as it is.
