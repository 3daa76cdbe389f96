Chip ECO closing rounds and useful skew at the multiplier captures
=================================================================

The build folder was empty at the start of this run, so ``make`` rebuilt
both levels from synthesis with the flow and RTL of r33. The partition
came out the same as in r33 (setup +0.197 ns, hold +0.020 ns, 27 checks
pass, open gatesim), and the chip's routed database was the one that
missed setup by 0.073 ns at sign-off.

Cause of the chip's miss
------------------------

r33 put the miss down to a difference between the flow's extraction and
sign-off's. We compared the two on the partition's final build, whose ECO
routes nothing after its extraction. The flow's slow SPEF and the one that
sign-off wrote are the same file apart from the ``*DATE`` line, so rules,
corners and scaling agree.

The difference is in the chip's ECO itself. Its last round adds weak-driver,
long-wire and far-sink buffers and routes their nets again after the
stage's last extraction, and nothing timed that result. The ECO now saves
the database after the last round, extracts it in a session of its own
(extraction in the ECO's session drops the router's patches) and reads the
SPEF back. The first such timing read exactly sign-off's r33 figure::

    round 1: setup WNS -0.073 ns, hold WNS 0.050 ns, 0.044 ns with test_mode set

Attempt 1: weak-driver rounds on the extracted timing
-----------------------------------------------------

The first variant repeated the weak-driver buffers on the extracted timing
(paths within 0.1 ns of failing, drive-1 cells with edges over 0.2 ns). It
did not converge, because each buffer on the Booth rows moves the load and
the edge that its neighbours see::

    round 1: setup WNS -0.073 ns ... 5 buffers after weak drivers
    round 2: setup WNS -0.051 ns ... 3 buffers after weak drivers
    round 3: setup WNS -0.108 ns ... 2 buffers after weak drivers
    round 4: setup WNS -0.108 ns

The failing path runs from the multiplier register that synthesis named
``g_row[12].digit[2]`` to ``group[159]``: 0.8 ns of fanout buffers for the
Booth select, 1.4 ns of xor2_1 and xnor2_1 cells in the row compression
(no larger size in the kit) and 3.4 ns of carry chain, 6.85 ns in all. The
capture clock arrives at 2.555 ns against a launch of 2.860 ns, which is
the 5% derate on a 2.8 ns tree, with 0.300 ns given back as reconvergence
pessimism. Three endpoints missed (``group[157]``, ``[159]`` and ``[161]``),
and their registers' own outputs had 5.3 ns to spare (the worst path from
any group register has +0.449 ns, into ``pair_low[36]``).

Attempt 2: useful skew at the failing captures
----------------------------------------------

A closing round now gives each failing capture register up to three
sg13g2_buf_2 on its clock pin, until its slack reaches +0.03 ns, provided
its outputs keep 0.5 ns. Hold at the register's inputs is read after each
buffer in both modes. Only where no register can take skew does the round
fall back to weak-driver buffers. Then the changed nets are routed again
and the next round times them with the extraction::

    round 1: setup WNS -0.073 ns, hold WNS 0.050 ns, 0.044 ns with test_mode set
    round 1: 1 clock buffers at failing captures, 2 nets routed again
    round 2: setup WNS 0.000 ns, hold WNS 0.050 ns, 0.044 ns with test_mode set

One buffer at ``group[159]`` was enough (+0.032 ns on the estimate). The
worst register endpoint is then ``group[157]`` at +0.011 ns, and the
setup figure of 0.000 ns comes from the lockup latches, as in r31.

Results
-------

Whole runs (``make signoff`` with ``SIGNOFF_RECORD=1``, commit 3b6599f):

.. list-table::
   :header-rows: 1

   * - Item
     - r33
     - r35
   * - ``rx_core``
     - SIGNOFF OPEN, 27 pass; open gatesim
     - SIGNOFF OPEN, 27 pass; open gatesim
   * - ``sindhu_tdoa``
     - SIGNOFF FAIL, 27 pass; failed slack; open gatesim, levels
     - SIGNOFF OPEN, 28 pass (slack, electrical, drc, lvs among them);
       open gatesim, levels
   * - chip setup (slow, registers)
     - -0.073 ns (``group[159]``)
     - +0.011 ns (``group[157]``)
   * - chip hold (fast)
     - +0.044 ns (shift)
     - +0.044 ns (shift), +0.050 ns (func)

The chip's whole run::

    PASS  slack        39 of 39 items passed, 56 s
    OPEN  gatesim      21 of 22 items passed, 437 s
    SIGNOFF OPEN sindhu_tdoa (not signed off): 28 passed; open: gatesim, levels; not applicable: frozen, rebuilt, faults, record

Project checks on the same builds:

.. list-table::
   :header-rows: 1

   * - Check
     - r33 builds
     - r35 builds
   * - ``flat-timing``
     - fail, setup -0.073 ns (func, slow); hold +0.020 ns
     - pass, setup met (0.000 ns at the lockup latches); hold +0.020 ns
   * - ``clock-tree``
     - pass, 2.635 to 3.056 ns, skew 0.421 ns
     - pass, 2.635 to 3.056 ns, skew 0.421 ns
   * - ``ir-drop``
     - pass, 2.25% VDD / 1.73% VSS
     - pass, 2.25% VDD / 1.73% VSS
   * - ``scan-shift``
     - pass, 1,458, 1,458, 1,457 and 1,457 stages
     - pass, the same chains
   * - ``reset-xprop``, ``pad-map``
     - pass
     - pass
   * - ``strobe-latency``
     - pass, worst 14.72 cycles (107.5 ns)
     - pass, worst 14.72 cycles (107.5 ns) against 18 (``strobe_pd``), over
       all eight ADC phases and five word positions

The clock check's range did not move, since ``group[159]``'s clock pin
(2.88 ns at the slow corner before the buffer) stays below the latest
leaf with its buffer.

Release runs
------------

After the partition's new checks of r34 were merged, ``signoff run
--release`` ran at each level on commit 7d36a73 (``-j 7``, both at once,
each with its own ``--out``)::

    FAIL  gatesim      21 of 22 items passed, 874 s
            fail final/test=chipreset: fails from seed1, seed2, seed3, ones: BENCH FAIL gated register after a write with scan_en high: ...
    SIGNOFF FAIL rx_core (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, goals, faults

    FAIL  gatesim      21 of 22 items passed, 495 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL sindhu_tdoa (not signed off): 29 passed; failed: gatesim, levels; not applicable: frozen, rebuilt, faults

A release run admits no open item, so the listed gate simulation miss
fails it, and the chip's ``levels`` follows the partition. Every other
check passed, among them the new cases in gate simulation of both final
netlists, mutants at 30 of 30 and 20 of 20 (``rx_core``) and 30 of 30 and
19 of 20 (chip, 104 survives), and bench times of 29.2 s and 29.1 s.

Not done here
-------------

The weak-driver variant was tried on the r33 database in this rebuild's
first ECO pass, and its figures above come from that pass. Gate simulation
was not run again beyond the whole runs, where ``test=chipreset`` stays the
listed miss at both levels. The partition's new checks of r34 landed after
the ``make signoff`` run, so only the release runs above include them.

A comment in the chip's ECO script was corrected after these runs, so the
chip was rebuilt from its ECO stage. The closing rounds read the same
figures and ``final.v`` is the same file. The chip's whole run was then
repeated on commit d473ebb (with the cases of r36) and ended as above,
SIGNOFF OPEN with 28 checks passed and the same recorded figures, and
``make handoff`` on it passed with a clean tree.
