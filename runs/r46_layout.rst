The new layout's chip: synthesis that keeps its prefix carries, a clock trunk kept out of a detour
==================================================================================================

This record carries on from r45 (the mended RTL, the kit's Liberty 0.1.4 and
a new layout of both levels). Its partition is r45's routed database with
a new ECO stage (slow macro inputs buffered, two useful-skew buffers a
register); its chip is laid out again from a new synthesis. The crossing waiver of the core reset into the SPI slave is
narrowed, and every report SRAM input gets an antenna diode.

The partition
-------------

r45's routed partition (commit bb46ea7) went through the ECO stage of
commit 909d7e9, which buffers slow macro inputs (``eco_macro_input_slew``
0.5 ns), and its finishing, view and GDS stages at commit de5462e, with
eight threads::

    eco: buffer under u_bank_b1.u_macro/A_ADDR[5]
    ...
    after: setup WNS 0.037 ns, hold WNS 0.014 ns, 199 nets rerouted

Commit 0c44ce9 then changed ``flow/synth.tcl`` (below) in a way that leaves
the partition's command as it was: its synthesized netlist under the new
script is byte-identical to the one its layout came from (``cmp`` of the
two ``1_synth.v``). Its stages were therefore not run again; their stamps
were brought up to date by hand in the build cache. A clean build runs them
all.

A whole sign-off run of that database (commit 2cd3da7 with the slew item's
pending row removed, as committed in 902b255, ``--record``) ended SIGNOFF
PASS: the bank address pin that r45 missed meets its slew limit,
and its pending row went. The chip's clock check then failed on it (below),
and the partition's ECO stage was run again from the same routed database
with two useful-skew buffers a register instead of three (the setting that
commit e6c3fb0 holds, four threads; a second make started on the same
target for half a minute and was stopped, which cut the head of the
stage's log but not its run)::

    eco: clock buffer eco_skew_buffer_118556 at u_detector.sum_product_q[14]$_DFF_PN0_/D: -0.337 -> -0.247 ns, outputs keep 2.184 ns
    ...
    eco: clock buffer eco_skew_buffer_1618571 at u_detector.sum_product_q[21]$_DFF_PN0_/D: -0.294 -> -0.206 ns, outputs keep 1.553 ns
    ...
    after: setup WNS 0.035 ns, hold WNS 0.032 ns, 187 nets rerouted

A first try at the same bound, a cap on the skewed clock's arrival in the
ECO session (0.55 ns after the earliest register's), changed nothing: the
session reads the new buffers' nets without parasitics, so every arrival
stayed under the cap while the extraction afterwards read the third buffer
0.13 ns later. It was not committed.

The chip's synthesis
--------------------

On the tree's database of r45 the tracker's divider loop read -1.23 ns:
its trial subtractions had come out of synthesis as ripple chains of
``nand2`` and ``nand3`` cells, although the flow maps carries to a
Kogge-Stone network. ``synth -run fine:check`` runs its own ABC pass,
which maps without any delay, before the flow's ABC run with the cell
library; that pass folded the prefix networks back into ripple chains. The
divider alone, synthesized with the flow's script and timed with ideal
wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - Generic ABC pass
     - Cell area (um2)
     - Arrival at the worst endpoint (ns)
   * - run (as before)
     - 24,660
     - 4.39
   * - left out (``-noabc``)
     - 30,109
     - 2.55

The chip level now sets ``generic_abc = 0``. Its top cell area rose from
226,607 to 250,416 um2 (10.5%), and the placed setup slack went from
-0.398 ns (r45) to +0.014 ns. The divider is no longer among the worst
paths; they end at the tracker's ``interval`` register (its shared adder)
and the multiplier's ``group`` registers. The clock tree stage read
setup 0.000 ns and hold +0.045 ns after its repairs (r45: -0.527 ns).

The clock trunk's detour
------------------------

The first global route of the new chip ended at setup -5.897 ns and
TNS -481 ns. The stage had read hold -3.3 ns at its start, on 158
endpoints, and its hold repair had then put chains of up to 14 delay cells
on the partition's result paths, which setup could not carry. The cause
was one net of the register tree's trunk (``net11836``, from
``wire11838`` above the partition to ``wire11837`` left of it): the
global router took it round the whole partition, 1,985 um beyond its pins'
box, for 0.845 pF and 3.4 ns on one buffer. The 56 um channel between the
report SRAMs and the partition, which that net must cross, had run out of
Metal2 at the stage's adjustment of 0.65: 56 vertical guides crossed it at
y = 1,700 um, against 37 in r45.

At an adjustment of 0.5 on Metal2, the same database routed that net
within its box, and hold read -0.051 ns before repair (flow estimate).
Commit 2cd3da7 sets 0.5 and makes the chip's global route stage stop on
any clock net routed over ``clock_detour_um`` (1,000 um) beyond its pins'
box. On the detoured database the stop fails (``net11836 1985 um``); on
the mended one it passes, where the SPI clock's route round the report
SRAMs, 438 um beyond its box, is the largest.

The chip's run
--------------

Commit 2cd3da7, eight threads, from the tree's database::

    global route: overflow 0, setup WNS -0.036 ns, TNS -0.036 ns (slow), hold WNS 0.054 ns (fast)
    clock nets routed beyond their pins' box by over 1000 um: 0
    shift hold WNS 0.058 ns
    routed: setup WNS -0.152 ns (slow), hold WNS 0.038 ns (fast)
    before: hold WNS -0.189 ns with test_mode set
    after: setup WNS -0.076 ns, hold WNS 0.053 ns, 38 nets rerouted
    round 1: setup WNS 0.000 ns, hold WNS 0.054 ns, 0.054 ns with test_mode set

The first closing round's extraction read setup 0.000 ns, so no useful
skew went on the chip's clocks (r45: 139 clock buffers, still -0.537 ns).

The chip's sign-off
-------------------

The first whole runs of the chip stopped at three faults of the
configuration and the constraints, each mended before the next run:

* crossings: the frame logic entry named ``u_host.u_spi_slave.spi_miso*``,
  which matches no register (the MISO flop is ``spi_miso_out``), and the
  check fails an entry with a pattern that takes nothing. Without it the
  crossings pass, and the narrowed second entry takes exactly the
  acknowledge synchronizer's two stages, ``request_address``,
  ``request_data`` and the read, pop and write toggles.
* slack: hold in shift mode, -1.81 ns at the slow corner, from
  ``spi_cs_n`` into the frame block's first synchronizer stage
  (``cs_high_meta_q``), a path that the flow's shift repair never saw,
  since it reads the shift constraints over the functional ones, whose
  hold cut on ``spi_cs_n`` stays. In test mode that D input captures
  nothing, as the scan enable selects the scan input; ``shift.sdc`` cuts
  its hold with that reason.
* constrained: a port timed against a clock for setup with its hold cut
  must carry a maximum delay, so ``shift.sdc`` bounds ``spi_cs_n`` into
  the core clock by one shift cycle (40 ns), as it does ``rst_n``.

The run on commit 818010f then passed every check but drc::

    FAIL  drc          3 of 4 items passed, 1510 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in sindhu_tdoa

The window from (800, 800) to (1600, 1600) um held 24.23% of Metal2 and
its fill. A KLayout count of the final GDS split it: 21.8% on its half
over the partition (85,422 um2 of Metal2 in the window, 48,774 of them in
the partition; 69,658 um2 of fill, 21,487 in the partition), 26.7% on its
half over the top. Commit 8bd0364 lays Metal2's fill squares 0.45 um
apart instead of 0.6 um (the filler space rule M2Fil.b is 0.42 um), at
both levels; only their GDS stages ran again.

A KLayout count on trial GDS of both levels with the fill's second fault
mended (commit 18f6f5d: ``fill_region`` hands back the polygons that took no
large square apart from the leftovers of those that did, and only the
leftovers had gone on to the bars and small squares) read 28.0% in that
window: 34,377 um2 of fill on its half over the partition and 59,458 um2 on
its half over the top.

The chip's clock budget
-----------------------

The project's checks on that layout (commit 818010f's sign-off parasitics)
failed the core clock's budget::

    core_clk insertion 2.874 to 3.530 ns, limit 3.5 ns
        latest  u_rx_core/u_detector.sum_product_q[17]$_DFF_PN0_/CLK
        earliest u_rx_core/u_lag_array.g_lag[0].u_lag.operand_q_q[15]$_DFF_PN0_/CLK
    core_clk skew 0.656 ns, limit 0.6 ns
    CHECK clock-tree FAIL

The latest registers were the partition's lane sum bits with three
useful-skew buffers each. The partition's ECO stage was run again with two
(above, commit e6c3fb0), and the chip was then laid out again from its
synthesis, since the partition's views are inputs of it. Its stages, with
four threads::

    placed setup WNS 0.014 ns, TNS 0.000 ns
    after the tree: setup WNS 0.000 ns, TNS 0.000 ns (slow), hold WNS 0.045 ns (fast)
    global route: overflow 0, setup WNS -0.036 ns, TNS -0.036 ns (slow), hold WNS 0.054 ns (fast)
    routed: setup WNS -0.087 ns (slow), hold WNS 0.037 ns (fast)
    after: setup WNS 0.000 ns, hold WNS 0.054 ns, 40 nets rerouted
    round 1: setup WNS 0.000 ns, hold WNS 0.054 ns, 0.054 ns with test_mode set

The sign-off of r46
-------------------

Both levels of commit e6c3fb0, the GDS with the fill of commit 18f6f5d, run
from a second worktree of the repository with its own build folder (the
lock compared as from the main one)::

    signoff run signoff/rx_core.toml -j 6 --record
    SIGNOFF PASS rx_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    signoff run signoff/sindhu_tdoa.toml -j 7 --record --out build/signoff/sindhu_tdoa
    SIGNOFF PASS sindhu_tdoa: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rx_core``
     - chip
   * - setup (func, slow)
     - +0.035 ns
     - 0.000 ns at the scan lockup latches, as in releases 1.0 to 1.2
   * - hold (fast)
     - +0.032 ns
     - +0.054 ns
   * - power
     - 74.5 mW
     - 97.1 mW
   * - IR drop
     - 0.10%
     - 1.37%
   * - synthesized cells
     - 30,474 (28,469 logic cells)
     - 18,701 at the top
   * - cell area
     - 613,333 um2
     - 351,921 um2

``runs/signoff.csv`` holds the runs' figures. The chip's crossings pass
with the SPI entries of this record: the second core-reset entry takes
``u_host.u_spi_slave.u_acknowledge_sync.stage1_q``,
``u_host.u_spi_slave.acknowledge_sync``, ``request_address``,
``request_data``, the read and pop toggles and the write toggle
(``u_host.u_spi_bridge.u_write_sync.d``), and nothing else.

The project's checks
--------------------

``make signoff-checks`` in the same worktree, with four jobs a check, on
the final databases and the sign-off runs above:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-tree``
     - pass: insertion 2.876 to 3.360 ns, skew 0.484 ns (limits 3.5 and 0.6 ns)
   * - ``flat-timing``
     - pass: func slow setup 0.000 ns (the lockup latches), hold 0.095 ns at
       slow and 0.032 ns at fast
   * - ``ir-drop``, ``scan-shift``, ``reset-xprop``
     - pass
   * - ``port-slack``
     - FAIL: ``strobe_pd`` 1.684 ns and ``strobe_sfd`` 1.662 ns against the
       floors of 1.867 and 1.703 ns kept from release 1.0; ``irq`` 1.668 ns
       against 1.5 ns
   * - ``port-slack`` (cause)
     - a report of sign-off's func slow session to the three board outputs:
       ``strobe_pd_out`` clocked at 3.056 ns, ``strobe_sfd_out`` at
       3.134 ns and ``irq_out`` at 3.136 ns after the clock port, each
       about 4.5 ns from its register to the pin at 10 pF
   * - ``strobe-latency``
     - pass: ``strobe_pd`` at most 15.69 core cycles (114.6 ns), ``strobe_sfd``
       at most 14.69 (107.3 ns) after the transmitted SFD's last sample,
       against 18, over eight ADC phases, five word positions and SFD ends 0
       to 127 samples after window ends at the reset settings (the SDF's
       cell delays, no wire delays). Where the deciding window ends before
       the SFD end, ``strobe_sfd`` comes up to 21.3 cycles before that
       sample.
   * - ``strict-antenna`` (``make sindhu_tdoa-antenna``)
     - FAIL: 12 items at a ratio of 200.46 (below)

The strict antenna deck on the final chip GDS::

    Ant.b_Metal4     at 518.625,178.25: largest ratio 200.461538462
    ...
    Ant.b_TopMetal2  at 518.625,179.72: largest ratio 200.461538462
    FAIL  12 items over 31 rules in build/sindhu_tdoa/antenna/antenna.lyrdb, 12 with a ratio over 200

All 12 lie inside ``g_pad_adc_data[15].u_pad`` (``sg13g2_IOPadIn``). The
report SRAMs' 10 items of r45 are gone with the diodes at every SRAM input.
The cause was not found: the 18 ADC data pads are the same cells with the
same bond pads, the pad nets carry no wire of the flow's router, and a
KLayout search found no fill inside that pad (1 um inside its outline).
It stays open.

What was not run
----------------

The hand-off and ``signoff run --release`` (items are open), the
mutant tests beyond sign-off's own draw, and ``make signoff`` as one
command: its parts ran as above, in a second worktree. The first layout of
this record (three skew buffers a register in the partition) was signed
off at the partition only; its chip run stopped at the Metal2 density
window, and its project checks are the failing clock check above and
checks later run again on the final layout.
