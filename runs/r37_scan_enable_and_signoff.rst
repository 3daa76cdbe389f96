Shift enable qualified by test mode: gate simulation closed
===========================================================

Since r29 the bench's check that raises ``scan_en`` in function mode
(``test=chipreset``, the verification plan's section on that case) failed
on the final netlists of both levels and stood as the listed gate
simulation miss. ``scan_en`` is the test input of every clock gate, and the
configuration registers load through those gates, so in the RTL and in the
synthesized netlist every register takes the latest bus word while it is
high. After scan insertion ``scan_en`` also selected each flop's scan input,
so the chains shifted and the registers read back other values.

Change
------

The RTL keeps ``scan_en`` on the clock gates. The flow now gives every scan
flop of a level the shift enable ``scan_en AND test_mode`` through one gate,
``scan_shift_gate`` (``sg13g2_and2_1``), built with the scan flops
(commit c450324):

* ``rx_core`` gains a ``test_mode`` input (north edge, beside ``scan_en``),
  which the chip drives from its ``test_mode`` pad; in the partition's RTL
  nothing reads it, and the flow's gate is its one load. The scan ports'
  buffers now include it.
* In function mode ``test_mode`` is low, so ``scan_en`` only opens the clock
  gates and every flop loads its functional input, as in the RTL. In
  shift both are high.
* The partition's function-mode constraints hold ``test_mode`` low with
  ``scan_en``; while the flow repairs with the chains free (``::scan_free``)
  both stay free. The chip's function mode must keep ``test_mode`` low for
  its clock muxes, so while the flow repairs, that gate's ``test_mode`` input
  alone is taken as high (OpenSTA then warns, STA-1521, that the value
  differs from the propagated one). The chains thus keep their hold repair
  in the same passes as before.
* Sign-off's equivalence holds ``scan_en`` at 0, which gives the same
  function as before; the partition's shift constraints also hold
  ``test_mode`` at 1.

Specification (Scan), interface (both port tables) and floorplan (partition
pins, Scan) say so.

First build (commit c450324)
----------------------------

``make signoff`` rebuilt both levels from synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - r35
     - r37, first build
   * - ``rx_core`` global route
     - overflow 0, setup +0.051 ns, hold +0.041 ns
     - overflow 0, setup +0.031 ns, hold +0.048 ns
   * - ``rx_core`` after its ECO
     - setup +0.197 ns, hold +0.020 ns
     - setup +0.192 ns, hold +0.047 ns
   * - chip global route
     - overflow 0, setup -0.483 ns
     - overflow 0, setup -0.427 ns
   * - chip ECO closing rounds
     - -0.073, then 0.000 ns with one clock buffer
     - -0.065, then 0.000 ns with one clock buffer
   * - ``rx_core`` whole run
     - OPEN, open gatesim
     - FAIL on one item: ``nothing fails under the pending row
       rx_core:gatesim: remove the row``
   * - chip whole run
     - OPEN, open gatesim and levels
     - FAIL: the same gatesim item, and electrical (below)

Gate simulation passed every run at both levels, ``test=chipreset``
included, on the synthesized and final netlists from three random starts
and from all ones. The two gatesim rows and the chip's ``levels`` row
(which followed the partition) left ``signoff/pending``, which is now
empty.

The chip's electrical check failed fanout at every corner and mode::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_187_core_clk_in_regs/X 9 (at most 8)

The leaf drove seven ``u_host.head`` registers and the far-sink buffer that
the clock tree stage gives a lockup latch 1.4 mm away. Routing put two
antenna diodes on that long wire, and the ECO's far-sink call took them for
far clock sinks and gave them a buffer of their own, a ninth load. Diodes
are no sinks: the far-sink procedure now skips them (commit 4a21a1d). With
that, the ECO's last round adds no far-sink buffer.

Clock tree over both levels
---------------------------

The project's clock check failed on the first build (and, with 2.686 to
3.365 ns and 0.678 ns, on the second)::

    core_clk insertion 2.681 to 3.358 ns, limit 3.5 ns
        latest  u_host.head[90]$_DFFE_PN0P_/CLK
        earliest u_host.head[127]$_DFFE_PN0P_/CLK
    core_clk skew 0.677 ns, limit 0.6 ns

Cause, read from the flat timing of the first build (slow corner, both
SPEFs): the ``u_host.head`` registers sit in the fenced channel between the
two report SRAMs (y 1,749 to 1,809 um). The tree builder placed the branch
buffers ``clkbuf_6_52__f`` and ``clkbuf_6_53__f`` at y 1,614 um, below the
low SRAM, to drive the channel's leaves. The router took both nets round
the SRAM instead of across it: ``clknet_6_53__leaf`` has 2,208 um of wire
(1,465 um on Metal3) for a pin box of 393 um, 0.418 pF of wire, and
``clknet_6_52__leaf`` 0.458 pF for 292 um. The leaf at the far end then
sees a slow edge and takes 0.601 ns (``clkbuf_leaf_183``, against about
0.12 ns elsewhere), which makes ``head[90]`` the latest sink. In r35 the
range was 2.635 to 3.056 ns.

The report SRAMs sit flush with the core's west edge (core from x 355.2 um,
SRAMs from 355.6 um), so the channel opens only at its east end, at x 1,140
um; the routed net runs to x 1,188 um, round that end, and back west to
leaves at x 405 to 628 um. Metal5 over the SRAM is the only other way in.

This is not fixed here. By reasoning, not by a run: moving the branch
buffers into the channel would only move the detour to their input net, so
the fix belongs in the clock tree stage: the channel's leaves need a
subtree of their own that enters at the east mouth (or over the SRAM on
Metal5) with repeaters, balanced against the rest of the tree. Sign-off's
own ``clocks`` check passes at both levels; the 0.6 ns over both levels is
the architecture's limit, which only the project's check measures.

Attempt 1 at the clock miss, not landed: after the tree, a tree net whose
driver lies outside the channel and whose loads all lie inside it got a
``sg13g2_buf_8`` at the channel's east mouth taking all its loads (two
nets, ``clknet_6_53`` and ``clknet_6_62``; ``clknet_6_52`` has a load
outside the channel and was left). Built from the chip's ``6_chains``
database of the second build to its final database in a folder of its own
and read with the project's clock check on the flow's slow SPEF::

    core_clk insertion 2.724 to 3.432 ns, limit 3.5 ns
        latest  u_host.head[90]$_DFFE_PN0P_/CLK
    core_clk skew 0.708 ns, limit 0.6 ns

Worse by 0.03 ns. On ``head[90]``'s clock path the far leaf fell from
0.601 to 0.337 ns, but the mouth buffer still drives 0.268 pF along the
channel and takes 0.265 ns itself, so the path is 0.07 ns later. The next
attempt needs the channel's subtree to fork earlier, or repeaters along the
channel, rather than one buffer at the mouth. The script change was not
committed.

Second build (commit 4a21a1d)
-----------------------------

The partition did not change, and the chip was rebuilt from the floorplan
(the far-sink procedure is an input of every chip stage). Its ECO's repair
round read the same figures as the first build's (setup -0.198 ns and hold
-0.183 ns before, -0.067 ns and +0.053 ns after); its last round added no
far-sink buffer, and its closing rounds read::

    round 1: setup WNS -0.065 ns, hold WNS 0.044 ns, 0.044 ns with test_mode set
    round 1: 1 clock buffers at failing captures, 2 nets routed again
    round 2: setup WNS 0.000 ns, hold WNS 0.044 ns, 0.044 ns with test_mode set

The useful-skew buffer of the closing round went to
``u_host.u_tracker.u_divider.remainder[21]`` this time (in r35 to a
multiplier group register).

Whole runs (``make signoff`` with ``SIGNOFF_RECORD=1``):

.. list-table::
   :header-rows: 1

   * - Item
     - r35
     - r37
   * - ``rx_core``
     - SIGNOFF OPEN, 27 pass; open gatesim
     - SIGNOFF PASS, 28 pass (gatesim 22 of 22)
   * - ``sindhu_tdoa``
     - SIGNOFF OPEN, 28 pass; open gatesim, levels
     - SIGNOFF PASS, 30 pass (gatesim 22 of 22, levels 1 of 1)
   * - ``rx_core`` setup (slow) and hold (fast)
     - +0.197 ns, +0.020 ns
     - +0.192 ns, +0.047 ns
   * - chip setup (slow)
     - +0.011 ns (``group[157]``), 0.000 ns at the lockup latches
     - +0.024 ns (``adc_word[7]`` from its pad), +0.033 ns in the core
       domain (``remainder[21]``), 0.000 ns at the lockup latches
   * - chip hold (fast)
     - +0.044 ns (shift), +0.050 ns (func)
     - +0.044 ns in both modes
   * - power (typical, bench workload)
     - 92.38 mW chip, 68.96 mW ``rx_core``
     - 93.09 mW chip, 69.40 mW ``rx_core``
   * - bench time (``rtl_simulation_s``)
     - 32 to 44 s under load (r36)
     - 44.2 s at both levels, with the chip's flow running beside the
       partition's run

The partition's whole run::

    PASS  gatesim      22 of 22 items passed, 1222 s
    SIGNOFF PASS rx_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The chip's whole run::

    PASS  gatesim      22 of 22 items passed, 489 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sindhu_tdoa: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks on the same builds:

.. list-table::
   :header-rows: 1

   * - Check
     - r35 builds
     - r37 builds
   * - ``flat-timing``
     - pass, setup met; hold +0.020 ns
     - pass, setup met (0.000 ns at the lockup latches); hold +0.044 ns
   * - ``clock-tree``
     - pass, 2.635 to 3.056 ns, skew 0.421 ns
     - **fail**, 2.686 to 3.365 ns, skew 0.678 ns (above)
   * - ``ir-drop``
     - pass, 2.25% VDD / 1.73% VSS
     - pass, 2.27% VDD / 1.74% VSS
   * - ``scan-shift``
     - pass, 1,458, 1,458, 1,457 and 1,457 stages
     - pass, the same chains
   * - ``reset-xprop``, ``pad-map``
     - pass
     - pass
   * - ``strobe-latency``
     - pass, worst 14.72 cycles (107.5 ns)
     - pass, 12.76 to 14.72 cycles, worst 14.72 (107.5 ns, ``strobe_pd``)

The bus plan tables and the routed pictures were generated again from
these builds (``make bus-plan``, ``make images``).

Not done here
-------------

No ``signoff run --release`` was run on these builds; release 1.0 waits
for the clock check. ``make handoff`` on these builds (commit 9c1236a, with
this record's figures, clean tree) passed its own checks (HANDOFF PASS). The first build's checks
ran on the chip with the diode buffer: the clock check read 2.681 to 3.358
ns (skew 0.677 ns, the figures quoted in the section above), flat timing
passed with hold +0.035 ns in shift, and the other checks passed as on the
second build.
