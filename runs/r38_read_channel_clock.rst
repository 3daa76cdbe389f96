Clock into the read channel: the clock check closed
===================================================

r37 ended with both levels at SIGNOFF PASS and one project check failing:
the core clock over both levels spread 2.686 to 3.365 ns, skew 0.678 ns
against the architecture's 0.6 ns (its clocking section). The cause, read
in r37, was the channel between the two report SRAMs: it holds the head
registers and the high SRAM's clock pin, opens only at its east end (the
SRAMs sit flush with the core's west and north edges), and nothing crosses
an SRAM upright. The tree builder clusters by distance as if the SRAMs were
not there, and drove the channel's western leaves from branch buffers below
the low SRAM; routed round the SRAM's east end, the far leaf took 0.601 ns.

Where the time went
-------------------

Every core clock register's late arrival at the slow corner, from the
final netlists and sign-off's SPEF of both levels (r37 builds, commit
4a21a1d; the clock check's own session, with a listing of every pin)::

    partition registers      2.703 to 3.152 ns
    top registers, no head   2.686 to 2.982 ns
    head registers and the high report SRAM
                             2.686 to 3.365 ns   (33 of them above 3.34 ns)

So the skew was the channel's alone: without its 33 late sinks
(``head[64..95]`` and the high SRAM's ``A_CLK``) the range was 2.686 to
3.152 ns. Those sinks hung on four leaves (``clkbuf_leaf_180`` to ``183``,
at x 405 to 628 um in the channel) under ``clkbuf_6_53__f`` at (559, 1614)
um, below the low SRAM. Their clock path, slow corner::

    clkbuf_5_26_0/X   9.564 ns
    clkbuf_6_53__f/X  9.689 ns   0.483 pF (the wire round the SRAM)
    clkbuf_leaf_183/X 10.290 ns  0.601 ns, from the slow edge at its input

and a head register near the mouth, on the branch whose buffer stands at
the mouth (``clkbuf_6_62__f`` at (1152, 1773) um), had its leaf at 9.787
ns.

A second cause showed in the first experiment below: ``clkbuf_leaf_187``,
one of the channel's leaves, also drove a far-sink buffer at (2360, 1913)
um for the lockup latch ``scan_lockup_0_3``, 1,400 um away above the
partition. The stage's late-sink step had moved that latch to the nearest
leaf with room under the cluster size, and every nearer leaf was full.
With 0.302 pF on it, the leaf took 0.177 ns and its seven head registers
were the latest at global route.

Change (commit adcedd2)
-----------------------

Both are in the chip's clock tree hook (``flow/sindhu_tdoa/cts_post.tcl``):

* **Read channel.** Each tree net whose driver lies outside the channel and
  west of its mouth gives its loads inside the channel to new branch
  buffers inside the channel (at most the cluster size each, at their
  loads' centre). These take the old driver's place in the tree: their
  input joins the tree net one level up, on the same root, whose driver
  lies nearest the mouth. The wire then runs along the open channel, and
  the tree's depth is unchanged. A driver left with no load goes. In this
  build four nets (``clknet_6_52``, ``6_53``, ``6_55``, ``6_61``) gave
  eight leaves to one buffer, ``clkbuf_channel_1``, fed from
  ``clknet_5_31_0`` (driver at (1175, 1735) um, beside the mouth);
  ``clkbuf_6_53__f`` went.
* **Late sinks.** Where the nearest leaf with room lies farther than
  ``far_sink_um`` (300 um), a late sink gets a copy of the nearest leaf's
  buffer at its pin, on that leaf's input net, when the input net has
  room. ``scan_lockup_0_3`` got a copy of ``clkbuf_leaf_189``.

Attempts at this miss, each built from the r37 chip's ``6_chains``
database to its final database in a folder of its own and read with the
project's clock check on the flow's slow SPEF (the same extraction as
sign-off's since r33):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion (ns)
     - Skew (ns)
     - Head registers (ns)
   * - r37 as built (sign-off's SPEF)
     - 2.686 to 3.365
     - 0.678
     - 2.686 to 3.365
   * - 1 (r37): a repeater at the channel's mouth in series with each
       net that enters it
     - 2.724 to 3.432
     - 0.708
     - not listed
   * - 2: branch buffers inside the channel, fed from the mouth
     - 2.744 to 3.193
     - 0.449
     - 2.818 to 3.162
   * - 3: attempt 2 and the late-sink copy (commit adcedd2)
     - 2.690 to 3.167
     - 0.476
     - 2.713 to 3.117

Attempts 2 and 3 both pass. At global route (the same check's arrivals,
with the global router's parasitics, top registers only) attempt 3 moved
the latest head registers from 3.270 to 3.214 ns against 3.126 ns for the
latest other top register. Both builds differ elsewhere too: the trunk
from the core clock pad took a different route in each, which moves every
top register against the partition by up to 0.06 ns. The final skews of
attempts 2 and 3 are therefore within that noise of each other, and
attempt 3 is landed because it removes the far wire from a channel leaf,
not for its final figure. In both, the latest register is now inside the
partition (``g_lane[2].u_lane.history_q[9]``), and the head registers lie
inside the partition's range.

The make run reproduced attempt 3 exactly: its final netlist equals the
experiment's, and the ECO's closing rounds read the same figures::

    round 1: setup WNS -0.024 ns, hold WNS 0.047 ns, 0.047 ns with test_mode set
    round 1: 2 clock buffers at failing captures, 4 nets routed again
    round 2: setup WNS 0.000 ns, hold WNS 0.047 ns, 0.047 ns with test_mode set

Stage figures of the chip (r37, then r38)::

    after the tree:  setup WNS 0.000 ns, hold 0.048 ns (both builds)
    partition balance: 1 delay buffer on the register branch (both)
    global route:    setup -0.427 / -0.415 ns, hold 0.049 / 0.051 ns, overflow 0

Whole runs and checks
---------------------

The first ``make signoff`` on adcedd2 rebuilt the chip from its clock
tree stage (the partition's inputs did not change) and ended with the
chip's whole run at SIGNOFF FAIL on one item::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place6136/X 9 (at most 8)

The ECO's first step removes the rebuffer chains that repair strung
(``eco_pre.tcl``, r31). Here a chain of two rebuffers stood between
``place6136`` and eight gates, and its removal gave ``place6136`` nine
loads; the chain was not new, so this rule could have failed on any
earlier build whose chains ended that way. A chain whose removal would
leave the net ahead of it over ``eco_max_fanout`` (8, the kit's limit) now
keeps its last cell (commit 28854ab); on this build ``rebuffer14279``
stayed and the other 186 chain cells went. The project checks of that
first build were stopped.

``make signoff SIGNOFF_RECORD=1`` on 28854ab (clean tree; the chip rebuilt
from its ECO stage, the partition's builds unchanged) then ended with every
line PASS (``build/signoff/summary.txt``). The ECO's closing rounds::

    round 1: setup WNS -0.024 ns, hold WNS 0.048 ns, 0.048 ns with test_mode set
    round 1: 1 clock buffers at failing captures, 2 nets routed again
    round 2: setup WNS 0.000 ns, hold WNS 0.048 ns, 0.048 ns with test_mode set

.. list-table::
   :header-rows: 1

   * - Item
     - r37
     - r38
   * - ``rx_core`` whole run
     - SIGNOFF PASS, 28 pass
     - SIGNOFF PASS, 28 pass (setup +0.192 ns, hold +0.047 ns; gatesim 22 of 22)
   * - ``sindhu_tdoa`` whole run
     - SIGNOFF PASS, 30 pass
     - SIGNOFF PASS, 30 pass (gatesim 22 of 22, drc 3 of 3, levels, electrical 19 of 19)
   * - chip setup (slow)
     - +0.024 ns (``adc_word[7]``), +0.033 ns in the core domain, 0.000 ns at the lockup latches
     - +0.031 ns (``adc_word[23]`` from its pad), +0.041 ns in the core
       domain (``u_tracker.u_multiplier.group[162]``), 0.000 ns at the lockup latches
   * - chip hold (fast)
     - +0.044 ns
     - +0.048 ns
   * - power (typical, bench workload)
     - 93.09 mW chip, 69.40 mW ``rx_core``
     - 92.87 mW chip, 69.40 mW ``rx_core``
   * - bench time (``rtl_simulation_s``)
     - 44.2 s at both levels
     - 40.8 s (chip) and 37.2 s (``rx_core``), with the chip's ECO running beside them
   * - ``flat-timing``
     - pass, hold +0.044 ns
     - pass, setup met in both modes at every corner (0.000 ns at the lockup
       latches), hold +0.047 ns
   * - ``clock-tree``
     - **fail**, 2.686 to 3.365 ns, skew 0.678 ns
     - pass, 2.690 to 3.167 ns, skew 0.476 ns; latest
       ``u_rx_core/g_lane[2].u_lane.history_q[9]``, earliest
       ``u_host.u_tracker.u_multiplier.group[11]``; ADC pad registers 1.446
       to 1.804 ns (not judged)
   * - ``ir-drop``
     - pass, 2.27% / 1.74%
     - pass, 2.27% VDD / 1.74% VSS
   * - ``strobe-latency``
     - pass, worst 14.72 cycles (107.5 ns)
     - pass, worst 14.72 cycles (107.5 ns, ``strobe_pd``)
   * - ``scan-shift``, ``reset-xprop``, ``pad-map``
     - pass
     - pass

The clock check's figures equal attempt 3's above: the clock tree did not
change with the ECO fix.

Not done here
-------------

The rebuffer-chain rule was tried on the first build's routed database
by a dry run of the procedure (it named the one cell that stays) and then
in the make run above; it was not fed a broken input of its own. The
first experiment's global route figures and the attribution between
attempts 2 and 3 rest on one build each. ``signoff run --release`` and
the hand-off on these builds are reported in the release note.
