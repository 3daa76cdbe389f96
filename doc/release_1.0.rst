Release 1.0
===========

Release 1.0 of Sindhu-TDOA is tagged ``v1.0``. Its design, flow and
constraints are those of commit 28854ab; the figures below come from the
runs named in each line. The tag was first set on commit 3467a26, when the
hand-off and some documents still quoted r37; it now stands on the commit
that adds record r39, whose runs repeat every sign-off step on commit
6bcf402 with the documents complete. Commits after 28854ab change
documents, records and the first line of ``make signoff``'s summary only.

What was run
------------

* ``make signoff SIGNOFF_RECORD=1`` on commit 28854ab, clean tree (record
  r38): the chip rebuilt to its sealed and filled GDS on the partition's
  builds (inputs unchanged since commit c450324), a whole ``signoff run``
  at each level with the lock compared, and every project check on the
  final files. Every line of its summary says PASS: ``rx_core`` SIGNOFF
  PASS (28 checks), ``sindhu_tdoa`` SIGNOFF PASS (30 checks), and the
  project checks clock-tree, flat-timing, ir-drop, scan-shift,
  reset-xprop, pad-map and strobe-latency. The figures file that
  ``--record`` wrote was committed as f46742d.
* ``signoff run --release`` at each level on commit f46742d, each with its
  own ``--out``, both at once with three threads each:
  ``SIGNOFF PASS rx_core: 29 passed`` and
  ``SIGNOFF PASS sindhu_tdoa: 31 passed`` (bench, coverage, mutants,
  gatesim 22 of 22, record and lock among them).
* Record r39, on commit 6bcf402 with the same builds (no stage ran again):
  ``make signoff`` with every line PASS (``rx_core`` 29 checks, chip 31;
  the ``record`` check found all 27 figures recorded by r38 equal);
  ``make handoff`` HANDOFF PASS with ``make handoff-fails`` failing each
  check on its broken copy; ``signoff run --release`` at each level, one
  after the other with no other job on the machine:
  ``SIGNOFF PASS sindhu_tdoa: 31 passed`` and
  ``SIGNOFF PASS rx_core: 29 passed``; ``.ci/run`` on a clean clone with
  an empty HOME, exit 0.
* A fresh clone of the tagged commit, with no build folder, rebuilt both
  levels to the sealed and filled GDS and ended SIGNOFF PASS at both levels
  (``rx_core`` 28 passed, chip 30 passed; the lock was not compared there).
  Its netlists equal the signed-off ones; the ECO stage's routing differs
  on a few nets (record r39).

Figures
-------

* Core clock 137 MHz at the slow corner: ``rx_core`` setup +0.192 ns; chip
  +0.031 ns at its worst register (an ADC pad register), +0.041 ns in the
  core domain, 0.000 ns at the lockup latches; flat timing over both
  levels met. Hold at the fast corner: +0.047 ns (``rx_core``), +0.048 ns
  (chip), +0.047 ns flat.
* Core clock over both levels: insertion 2.690 to 3.167 ns, skew 0.476 ns
  (limits 3.5 ns and 0.6 ns).
* Strobe latency on the final netlist with the slow corner's SDF: worst
  14.72 core cycles (107.5 ns) against 18.
* Static IR drop from the pads to a cell: 2.27% VDD, 1.74% VSS (3% per
  rail).
* Power at the typical corner, bench workload: 92.87 mW chip, of which
  69.40 mW is ``rx_core``.
* Bench time (plan: 40 s): 36.9 s (chip) and 37.0 s (``rx_core``) with
  the runs one at a time on a quiet machine (r39). Sign-off sums the runs'
  times, so side by side they read 31 to 47 s (32.7 s and 41.6 s in r39's
  release runs).

Hand-off
--------

``make handoff`` builds the hand-off views from the signed-off databases
into ``build/handoff/`` (see the chip integration notes). On the r38
builds it ended HANDOFF PASS at commit 3467a26 and again at 6bcf402 (clean
tree both times), and ``make handoff-fails`` showed each of its checks
failing on a broken copy.

Known limits
------------

Nothing is on the pending list. These weaknesses fail no bar and are
listed in the README: mutant 104 of the chip's control draw and the seed 2
survivors; sign-off's RTL comparison resting some compare points on
random cycles rather than a proof; the cell count, 43,561 synthesized
cells in r38, 32% over the planned 33,000 (this note first gave r01's 16%,
a count without buffers and ties); the Liberty revision note; and the ``irq`` output's 0.65 ns of setup
slack at 10 pF, whose register also drives a long scan wire. The
integration notes, the design review table, the bus plan and the routed
pictures quote the release builds (r38).

Found later (record r44): the strobe latency figure above came from a
simulation that applied none of the SDF's delays (Icarus took the empty
typical value of OpenSTA's triples, and its reader stopped at the first
mux2 cell of this release's SDF) and left out the strobe pad's delay, so
it is a zero-delay figure; with sign-off's 10 ns from the launching edge
to the pin, the latency was at most 16.09 cycles against 18. The
corrected check, with the delays applied, measured a worst of 15.68
cycles (114.5 ns) on this release's netlist. ``make signoff`` passed
whole again on commit 185c17c, with the check as it was.
