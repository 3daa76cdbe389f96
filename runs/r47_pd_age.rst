A PD age that holds at 255, and a new layout of both levels
=============================================================

The PD age in ``rx_sequencer`` was an 8-bit count that wrapped from 255 to
0 while ``SFD_TIMEOUT`` was 0, and the timeout compared the wrapped age. A
nonzero ``SFD_TIMEOUT`` written after PD had been held 256 symbols or more
then cleared PD only when the age modulo 256 reached it again, up to 255
symbols late. The age now holds at 255 (commit afa37cb). Since
``SFD_TIMEOUT`` is at most 255, every comparison is that of the unbounded
age. No other count in the design that is compared with a register value
can wrap: the window count only counts below ``FOLD_WINDOW``, the symbol
count saturates, the first-path search counts start from the 7-bit
``SEARCH_WINDOW`` plus 2, and the tracker's beacon count is held at
``NMAX``.

We laid out both levels again from synthesis with this RTL, eight threads
a session. This record covers that run, the two sign-off failures of its
first chip, and the flow changes that mended them.

The test
--------

``test=nosfd`` gained a noise-free segment after a receive-path reset. PD
is held for 300 symbols at ``SFD_TIMEOUT`` 0, ``DETECT_CONFIG`` is then
written to 0xB3101010, ``RX_STATUS`` is read two symbols after the last
tick that the write can reach, and the next blink's report is compared
with the model. The bench keeps its twelve runs (the limit). With the
previous sequencer the run fails at both levels::

    BENCH FAIL script line 42 (read): register 2c read 00000001, expected 00000000 under mask ffffffff
    BENCH FAIL script line 45 (report): report read 00003400042000014967820001496782, expected 000004000f2a00014967820001496782
    BENCH FAIL 1 of 4 strobe_pd pulses missing

With the mended one all twelve runs pass at both levels. The case cannot
tell a saturating age from a wider one (both are correct), and it checks
the timeout's tick only to within the three ticks that the write may reach.

The partition
-------------

The partition went from synthesis to its views in about an hour (commit
afa37cb's flow, the RTL uncommitted but identical)::

    placed setup WNS -0.065 ns, TNS -0.134 ns
    after the tree: setup WNS 0.035 ns, TNS 0.000 ns (slow), hold WNS -0.024 ns (fast)
    global route: overflow 0, setup WNS -0.227 ns, TNS -0.713 ns (slow), hold WNS 0.046 ns (fast)
    route: 0 router markers
    before: setup WNS -0.208 ns, hold WNS -0.047 ns
    after: setup WNS 0.078 ns, hold WNS 0.018 ns, 179 nets rerouted

The ECO put six useful-skew buffers on three energy sum registers (two
each) and buffered five slow bank inputs. Synthesis gave 30,500 cells
(28,509 without buffers and ties), against 30,474 in r46.

Antenna margin
--------------

The strict antenna deck's 12 items of r46 at 200.46 do not lie in the
``adc_data[15]`` pad, as r46 read them. The deck reports each item in its
own cell, and the items were the partition's, at (518.6, 178.3) in
``rx_core``, which is (1715.3, 573.5) in the chip: input A of
``channel_in_3_20``, a ``sg13g2_buf_4`` whose net has 62.6 um2 of Metal4
that reaches the driver only through Metal5. ``eco/antenna_summary.py`` had
printed the cell's coordinates as the chip's. It now gives both, from the
report's cell placements, and fails on a placement that it cannot read.

``check_antennas`` rated that pin 199.88, because it leaves the cell's own
Metal1 pin (0.59 of the ratio) out, and ``repair_antennas`` with a margin
finds nothing under the limit on a routed database. The finishing stage
(commit ebdd9d9) now gives every gate pin within ``antenna_margin`` (10%) of
a cumulative area limit a diode beside it and routes those nets again:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins within 10%
     - Diodes
     - Rounds
   * - ``rx_core``
     - 25 (180.7 to 199.9)
     - 25
     - 1, then none near
   * - chip
     - 7, then 2
     - 9
     - 2, then none near

On a clip of r46's partition the deck with one such diode lost the 12 items
and found no new one.

The chip's first sign-off
-------------------------

The chip, from its partition views on, ran with commit ebdd9d9 and its
whole sign-off ended SIGNOFF FAIL on two items, drc and lvs passing::

    fail hold/func/fast_1p32V_m40C: -0.005798 ns (at least 0), u_host.push_report[67]$_DFFE_PN0P_/Q to u_host.u_report_queue.u_report_hi.u_macro/A_DIN[3]
    fail slew/func/typ_1p20V_25C: 162.28 ps (at most 150), strobe_pd_out$_DFF_PN0_/CLK; 1 of 2008 pins over

The hold miss was left by the ECO's closing rounds, which ended once setup
was met: the last one read hold -0.000 ns, and the finishing stage's
diodes came after it. The slew miss is the strobe register's clock: it hung
straight on ``clknet_6_62_0``, a level-6 tree net of 0.30 pF that also
feeds four leaf buffers, at the end of a branch that runs from the root at
the die's centre back to the pad row. The same geometry gives the board
outputs' registers their late clocks (3.06 to 3.13 ns from the port in r46)
and the output slack under release 1.0's floors.

Commit 2fe1d45 mends both:

* ``cts_post.tcl`` hangs the three board output registers on a buffer of
  their own, on the tree net two tree levels above their leaves
  (``clknet_3_7_0``), and removes the buffers left without loads. A copy of
  r46, rerouted and extracted, gave output slack 1.938, 1.943 and 1.957 ns
  and 0.548 ns of skew over both levels before the change was made.
* The closing rounds go on while hold in either mode is under
  ``eco_hold_margin`` (0.05 ns), putting a ``sg13g2_buf_1`` in front of each
  input under it where setup keeps 1 ns (``repair_timing`` stops on RSZ-0074
  after incremental routing).

The chip's run from the tree stage::

    board output registers on clknet_3_7_0_core_clk_in_regs through clkbuf_board_outputs: clock 3.281 3.279 3.278 ns before, 2.951 2.942 2.949 ns after (placement estimate)
    global route: overflow 0, setup WNS 0.000 ns, TNS 0.000 ns (slow), hold WNS 0.051 ns (fast)
    clock nets routed beyond their pins' box by over 1000 um: 0
    after: setup WNS 0.000 ns, hold WNS 0.050 ns, 28 nets rerouted
    round 1: setup WNS 0.000 ns, hold WNS -0.026 ns, -0.026 ns with test_mode set
    round 1: 4 hold buffers, 8 nets routed again
    round 2: setup WNS 0.000 ns, hold WNS 0.019 ns, 0.019 ns with test_mode set
    round 2: 1 hold buffers, 2 nets routed again
    round 3: setup WNS 0.000 ns, hold WNS 0.050 ns, 0.050 ns with test_mode set

All five hold buffers went in front of report SRAM data inputs.

Sign-off and checks
-------------------

The whole sign-off runs (``--record``; the partition's as the first step
of ``make signoff`` on commit ebdd9d9, the chip's by the same command on
commit 2fe1d45 with documents changed in the tree)::

    SIGNOFF PASS rx_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sindhu_tdoa: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r46
     - r47
   * - ``rx_core`` setup / hold (ns)
     - +0.035 / +0.032
     - +0.078 / +0.018
   * - chip setup / hold (ns)
     - 0.000 / +0.054
     - 0.000 / +0.031
   * - power, ``rx_core`` / chip (mW)
     - 74.5 / 97.1
     - 73.4 / 96.4
   * - IR drop, ``rx_core`` / chip
     - 0.10% / 1.37%
     - 0.08% / 1.36%
   * - ``core_clk`` insertion over both levels, skew (ns)
     - 2.876 to 3.360, 0.484
     - 2.712 to 3.286, 0.574
   * - output slack at 10 pF, ``strobe_pd`` / ``strobe_sfd`` / ``irq`` (ns)
     - 1.684 / 1.662 / 1.668
     - 2.041 / 2.026 / 2.055
   * - strict antenna deck, items over 200
     - 12 (200.46)
     - 0
   * - synthesized cells, ``rx_core`` / chip top
     - 30,474 / 18,701
     - 30,500 / 18,701

The project's checks on the same files (``make signoff-checks``, with the
strict antenna deck left out of that run because it ran on its own beside
the chip's sign-off) all pass:

* ``check-clock-tree``: ``core_clk`` insertion 2.712 to 3.286 ns, skew
  0.574 ns against 3.5 and 0.6 ns.
* ``check-port-slack``: ``strobe_pd`` +0.174 ns over its floor, the least
  margin of the three.
* ``check-strict-antenna``: 0 items over 31 rules.
* ``check-flat-timing``, ``check-ir-drop`` (VDD chain 2.36%, VSS 1.80%),
  ``check-scan-shift`` (four chains exact), ``check-reset-xprop``,
  ``check-pad-map``.
* ``check-strobe-latency``: ``strobe_pd`` at most 15.53 core cycles
  (113.4 ns) after the PD window's last sample, ``strobe_sfd`` at most
  14.53 (106.0 ns) after the transmitted SFD's last sample (r46: 15.69 and
  14.69), against 18.

``make handoff`` on these builds ended HANDOFF PASS (again on commit
8f9aaf5 with a clean tree, ``MANIFEST: 20 files, commit 8f9aaf5, tree
clean``), and ``make handoff-fails`` saw each hand-off check fail on its
broken copy.

What was not run
----------------

* ``make signoff`` as one run: its partition step and the partition's
  sign-off ran inside one, whose chip part was stopped after the chip's
  first sign-off failed. The chip's second sign-off and the checks ran by
  their own targets, so no single summary file covers both levels.
* ``signoff run --release``: two rows stay in ``signoff/pending``
  (release 1.2's frozen exception, short weak blinks at the reset
  settings).
* The partition was not laid out again after the chip's tree change,
  which does not touch it.
* The skew of 0.574 ns leaves 0.026 ns to the limit. Another tap level
  for the board outputs was not tried on this layout.
