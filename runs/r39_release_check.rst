Release check: the r38 builds on the commit that completes the documents
========================================================================

r38 signed off both levels and every project check on commit 28854ab, and
the release runs were made on f46742d. The hand-off and the figures of the
integration notes, the design review table and the bus plan's prose were
then still those of r37. This record brings them to r38 and repeats every
sign-off step on commit 6bcf402, which changes only documents and the
first line of ``make signoff``'s summary (it now names the commit and the
state of the tree as the run starts, before ``--record`` rewrites the
figures file). The design, flow, constraints and builds are those of r38;
nothing was rebuilt.

What was run
------------

* ``make handoff`` on commit 3467a26 (r38 builds, clean tree): HANDOFF
  PASS, 89 checks; ``make handoff-fails``: each check fails on its broken
  copy.
* ``make signoff`` (without ``SIGNOFF_RECORD``) on commit 6bcf402, clean
  tree at the start. No stage of the flow ran again: every stage's inputs
  have the same content. Summary::

    commit 6bcf402 at the start
    rx_core SIGNOFF PASS
    sindhu_tdoa SIGNOFF PASS
    check-reset-xprop PASS: netlist_final: XPROP PASS
    check-strobe-latency PASS: worst 14.72 core cycles (107.5 ns), strobe_pd sample 2919 at phase 1 ps
    check-scan-shift PASS: chain 3: 1457 stages, 97 bits out at that delay (50 ones), exact
    check-flat-timing PASS: shift  fast        0.000       0.000      0.047      0.000  hold
    check-clock-tree PASS: adc_clk insertion at the 30 ADC pad registers 1.446 to 1.804 ns, not judged (...)
    check-ir-drop PASS: limit 3.0% on the chain from the pads to a cell of either level; (...)
    check-pad-map PASS: 72 pins agree with the layout and the pad map

  Both whole runs end ``SIGNOFF PASS rx_core: 29 passed`` and
  ``SIGNOFF PASS sindhu_tdoa: 31 passed``. They count one check more than
  r38's, because without ``--record`` the ``record`` check compares the
  figures with ``runs/signoff.csv`` (written by r38) and passes. All 27
  recorded figures (setup, hold, power, cells, areas, wire length,
  exceptions among them) equal r38's to the six digits recorded.
* The floorplan check on the chip's placed database
  (``flow/check_floorplan.py --level sindhu_tdoa``), for the design review
  table: every item passes, margins 355.20 um (west, east) and 355.32 um
  (south, north) against 355 um, starting utilization 52.4%.
* ``make handoff`` again on commit 6bcf402 after that run: HANDOFF PASS
  (manifest: commit 6bcf402, tree clean, both verdicts PASS);
  ``make handoff-fails`` as before.
* ``.ci/run`` on a clean clone of 6bcf402 with an empty HOME: exit 0 in
  about 13 minutes, beside the project checks above.
* ``signoff run --release`` at each level on commit 6bcf402, each with its
  own ``--out``, one after the other with 14 threads and no other job on
  the machine: ``SIGNOFF PASS sindhu_tdoa: 31 passed`` and
  ``SIGNOFF PASS rx_core: 29 passed`` (bench, coverage, mutants 2 of 2,
  gatesim 22 of 22, record and lock among them).

Bench time
----------

Sign-off's ``rtl_simulation_s`` is the sum of the bench runs' simulation
times, so it grows when the runs share the machine. The plan allows 40 s.
On the quiet machine, ``signoff run --only bench`` (own ``--out`` each):

.. list-table::
   :header-rows: 1

   * - Threads (``-j``)
     - Chip (s)
     - ``rx_core`` (s)
   * - 1, runs one at a time
     - 36.9 (wall 67 s)
     - 37.0 (wall 70 s)
   * - 4
     - 41.0 (wall 35 s)
     - 41.8 (wall 32 s)
   * - 14
     - 47.0 (wall 33 s)
     - 38.1 (wall 28 s)

The release runs above read 32.7 s (chip) and 41.6 s (``rx_core``), with
the run's other checks beside the bench, and ``make signoff`` read 43.3 s
and 30.6 s with both levels' runs side by side. With the runs one at a
time the bench takes 36.9 s, under the plan's 40 s; run side by side it
reads 31 to 47 s, so the plan's figure holds only when the runs go one at
a time. Sign-off notes that a bench over 40 s makes gatesim and mutants
slow; both passed in every run here.

Pin figures of r38
------------------

Read from the chip's whole run (``timing/func`` of each corner's
``sta.tsv``), function mode, setup at the slow corner and hold at the fast
corner. They replace r37's in the integration notes.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup (ns), r37
     - Setup (ns), r38
     - Hold (ns), r37
     - Hold (ns), r38
   * - ``adc_data``
     - +0.024
     - +0.031
     - +2.178
     - +2.177
   * - ``spi_mosi``
     - +24.753
     - +24.572
     -
     -
   * - ``spi_cs_n`` (recovery, removal)
     - +25.512 (shift registers), +3.853 (MISO register)
     - +25.296, +3.690
     - +0.261
     - +0.335
   * - ``spi_miso``
     - +5.288
     - +5.284
     - +27.087
     - +27.077
   * - ``strobe_pd``, ``strobe_sfd``
     - +1.868
     - +1.703 (``strobe_sfd``; ``strobe_pd`` +1.867)
     - +2.594
     - +2.623
   * - ``irq``
     - +1.637
     - +0.652
     - +2.662
     - +2.812

``irq`` lost about 1 ns. Its path at the slow corner, read with OpenSTA on
the final netlists of both levels and sign-off's slow SPEF (an analysis
script outside the repository)::

    2.931  irq_out$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    4.071  irq_out$_DFF_PN0_/Q    fanout 2, 0.184 pF, slew 1.159 ns
    9.148  u_pad_irq/pad          10 pF board load
    9.800  required (7.3 ns period, 0.2 ns uncertainty, 2.7 ns output delay)
           slack +0.652 ns

The register's output net reaches the pad at (1516, 1963) um and
``scan_lockup_0_3`` at (2358, 1905) um, the lockup latch at the end of
scan chain 3, about 800 um east. The size-1 scan flop thus drives the
long scan wire as well as the pad. r37's database was not kept, so why r37
read 1.64 ns was not traced; the r38 clock tree stage gives late sinks
such as that latch a leaf of their own, which is one change near this
net. A buffer on the scan branch at the register would give the pad its
own short net; it was not made, since the target is met and a change
would reopen the signed-off chip. The integration notes and the README
list the margin.

Partition timing views
----------------------

The kit notes now say that a partition's timing view must be written with
one corner loaded, since with several the fast view takes the slow
clock-to-output and hides hold misses at the top. The flow's view stage
already opens one session per corner with that corner's Liberty alone,
and the views differ as they should: the clock tree path of ``core_clk``
in ``rx_core_slow.lib``, ``_typ`` and ``_fast`` is 1.842, 1.235 and
0.891 ns. The views are also written without a driving cell on the clock
port. Nothing changed.

Rebuild from an empty build folder
----------------------------------

A fresh clone of cc87095 (the commit that adds this record) with no build
folder ran ``make rx_core-final rx_core-abstract`` and then
``make build/sindhu_tdoa/12_gds.done``, with the flow's pinned thread
counts and nothing else on the machine at the start: 1 h 50 min to the
chip's sealed and filled GDS. Its files against the builds signed off
above (md5 of each file):

.. list-table::
   :header-rows: 1

   * - Level
     - Equal
     - Different
   * - ``rx_core``
     - synthesis, floorplan, scan, grid, placement, chains, clock tree,
       ``9_route.odb``, ``final.v``, the abstract LEF
     - ``10_eco.odb`` and what follows from it (``final.odb``, SPEF,
       GDS, the three timing views, whose values differ in the fifth
       digit, 0.01 ps)
   * - ``sindhu_tdoa``
     - synthesis, placement, clock tree, ``9_route.odb``, ``final.v``
     - ``10_eco.odb`` and what follows from it

The global route database ``8_grt.odb`` also differs in its bytes at
both levels, but its reports and the routed database made from it are
identical, so that difference does not reach the design (its cause was not
looked for). The ECO stage is not bit-exact: from the same routed database
and the same 79 hold buffers in ``rx_core``, its incremental global route
made 283,463 guides in one run and 283,462 in the other, and detailed
routing then differs on a few nets (the net ``*244`` in the SPEF, for
one). The netlists are the same. The flow's ECO summaries read
``rx_core`` setup +0.190 ns, hold +0.052 ns (+0.192 and +0.047 in the
signed-off build) and the chip's closing rounds read the same figures as
the signed-off build's.

Whole sign-off runs in the fresh clone, each with its own ``--out``:
``SIGNOFF PASS rx_core: 28 passed`` (setup +0.190 ns, hold +0.052 ns,
power 69.40 mW, gatesim 22 of 22; the record check passes within its
tolerances) and ``SIGNOFF PASS sindhu_tdoa: 30 passed`` (setup 0.000 ns
at the lockup latches as before, hold +0.048 ns, power 92.87 mW; gatesim
22 of 22, drc 3 of 3, lvs, levels and record among them). In that clone ``lock`` reads N/A ("there is
no lock, so nothing was compared"), because the locked limits are looked
up beside the clone's own folder; the signed-off runs above compared
them. The project checks and the hand-off were not run on the fresh
builds.

Not done here
-------------

The runs of commit 6bcf402 above repeat r38's builds; the fresh rebuild
went to GDS and whole sign-off runs only, not to the project checks.
