Project checks
==============

Sign-off is the installed ``signoff`` command at both levels, and six checks
of our own cover what it does not measure: the flat timing of the chip with
``rx_core`` in place, the clock tree across both levels, the static drop from
the pads through the partition pins, the scan shift, a four-state reset
simulation and the strobe latency of the netlist. Each is a script under
``checks/`` with a make target, and each writes only under
``build/checks/`` (``CHECK_OUT``). ``make check-pad-map`` (in
``mk/handoff.mk``) holds the pads of the routed chip to the pin table of the
integration notes and to the pad map. ``make signoff`` runs all seven after
the whole sign-off runs.

A check passes only when it has measured what it judges. A missing tool,
file, report column or parasitics file, an unparsed line, a crash, a
time-out or a figure that was never computed fails the check. Every check
prints ``CHECK NAME PASS`` or ``CHECK NAME FAIL`` as its last line and exits
non-zero on a failure.

Running the checks
------------------

The targets come from ``checks/checks.mk``, which the Makefile includes.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make checks``
     - every check on the final files
   * - ``make check-NAME``
     - one check
   * - ``make check-NAME-fails``
     - the check on a broken input, which passes only if the check fails
   * - ``make checks-fail``
     - every ``-fails`` target

By default the checks read ``build/<level>/final.v``, ``final.odb`` and the
parasitics that ``signoff`` extracts into
``build/signoff/<level>/parasitics/<corner>.spef``. While the design is
being built, ``CHECK_STAGE`` names an earlier stage (``1_synth``,
``6_chains``, ``7_cts``). Where a stage has a database and no netlist, its
netlist is written from the database into ``build/checks/netlists/``.
``CHECK_PARASITICS=none`` times and analyses without wires, which only
serves stages before routing. ``CHECK_JOBS`` (3) limits the sessions that
run at once, and every tool runs with one thread.

These variables point the checks at another database of either level,
such as an ECO's, and at another revision of the standard-cell Liberty.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Names
   * - ``CHECK_PARTITION``
     - ``build/rx_core``
     - the partition's build folder, with ``final.v``, ``final.odb``,
       ``views/rx_core_typ.lib`` and ``reports/scan_chains.txt``
   * - ``CHECK_PARTITION_SIGNOFF``
     - ``build/signoff/rx_core``
     - the partition's sign-off run, for its parasitics
   * - ``CHECK_CHIP``
     - ``build/sindhu_tdoa``
     - the chip's build folder, with ``final.v``, ``final.odb`` and
       ``reports/scan_chains.txt``
   * - ``CHECK_CHIP_SIGNOFF``
     - ``build/signoff/sindhu_tdoa``
     - the chip's sign-off run, for its parasitics and its timing table
   * - ``CHECK_STDCELL_LIB``
     - empty, for the flow platform's
       ``$FLOW_HOME/platforms/ihp-sg13g2/lib``
     - the folder of ``sg13g2_stdcell_<corner>.lib`` that ``flat-timing``,
       ``clock-tree`` and the SDF of ``strobe-latency`` read
   * - ``CHECK_OUT``
     - ``build/checks``
     - the folder that takes every file the checks write, the SDF and the
       logs of the ``-fails`` targets included

For example, ``make check-flat-timing CHECK_CHIP=build/sindhu_tdoa_eco1
CHECK_CHIP_SIGNOFF=build/signoff/sindhu_tdoa_eco1
CHECK_OUT=build/checks/sindhu_tdoa_eco1`` times the ECO's chip and leaves
the outputs of ``build/sindhu_tdoa`` in place. ``make signoff-checks``
hands the variables given to it on to each check. At the final stage a
level's folder must hold ``final.v``: the check fails rather than time a
netlist written again from ``final.odb``.

Each check that reads the standard-cell Liberty prints the file and the
``revision`` that it states, and fails when the file is missing or states
none. ``ir-drop`` always reads the kit's typical Liberty (revision 0.1.4).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 26 24

   * - Check
     - What it does
     - Reads
     - Fails when
   * - ``reset-xprop``
     - Four-state Icarus simulation of the RTL and then of the netlist. rst_n
       is unknown at power-up, is driven low for 10 core cycles and released,
       with ``core_clk`` and ``adc_clk`` running, the ADC bus changing and
       ``spi_cs_n`` high. From 4 cycles after the release, ``strobe_pd``,
       ``strobe_sfd``, ``irq``, ``spi_miso`` and ``scan_out[3:0]`` are checked
       at every core cycle and every change for 400 cycles.
     - ``rtl/``, the stage's netlists, the kit's Verilog models
     - any of them is X or Z, or the netlist run takes over a minute
   * - ``strobe-latency``
     - Netlist simulation of a case that the model generates at the reset
       thresholds. Its eight blinks end their SFDs 0 to 127 samples after
       the window ends of all four accumulators and on all five positions of
       an ADC word. It runs at 8 phases of ``adc_clk`` against ``core_clk``,
       one core period apart in eighths, and measures each strobe at its pad
       from the deciding symbol's last sample at the ADC pads.
     - the stage's netlists, the model, the SDF of the flat slow session for
       the final netlist, else the strobe pad's Liberty
     - a latency exceeds 18 core cycles (131.4 ns), a strobe is missing,
       extra or unknown, a strobe rises before its deciding window's last
       word is sampled, or the SFD ends miss a word position
   * - ``scan-shift``
     - Netlist simulation in shift mode (``test_mode`` and ``scan_en`` high,
       ``spi_cs_n`` high, rst_n high after one reset, ``core_clk`` at 40 ns).
       Each chain shifts its own 31-bit LFSR sequence for its length plus 96
       cycles, and its ``scan_out`` must equal its ``scan_in`` delayed by
       exactly the chain's stage count.
     - the stage's netlists, both ``reports/scan_chains.txt``
     - a bit differs or is unknown, the reports disagree with each other, or
       their flop count is not the netlists' scan flop count
   * - ``flat-timing``
     - OpenSTA on the chip netlist with the partition's netlist linked in
       place of its abstract, the chip's SPEF and the partition's SPEF read
       with ``-path u_rx_core``, and the chip's committed SDC. One session
       for each of ``func`` and ``shift`` at the slow, typical and fast
       corners. The standard cells' Liberty must be the one that
       synthesis, repair and sign-off of the timed netlists read, so that
       the check measures the hierarchy and not a library revision (record
       r32): the flow platform's copy (revision 0.1.3) for releases 1.0 and
       1.1, ``CHECK_STDCELL_LIB`` for a release signed off on another.
     - the stage's netlists, both levels' SPEF, ``constraints/sindhu_tdoa/``
     - setup slack is negative at the slow or typical corner, or hold slack
       at the fast or typical corner
   * - ``clock-tree``
     - The flat ``func`` session at the slow corner gives the late rising
       arrival of ``core_clk`` at every edge-triggered register and SRAM of
       both levels, from the clock port (so the pad counts), and of
       ``adc_clk`` at the 30 ADC pad registers. The ADC figure is reported
       and not judged, because sign-off holds the ADC ports to their own
       budget (1.0 to 4.5 ns). OpenROAD gives each level's utilization.
       ``CHECK_SPEF_CHIP`` can name the parasitics folder of another
       sign-off run of the chip.
     - as ``flat-timing``, and both databases
     - the ``core_clk`` insertion exceeds 3.5 ns, its skew over both levels
       exceeds 0.6 ns, or the 30 ADC pad registers are not found, so that
       their figure cannot be given
   * - ``ir-drop``
     - OpenROAD's ``analyze_power_grid`` on VDD and VSS of each database at
       the typical corner (1.2 V), with the layer resistances of the kit's
       technology LEF. The partition is fed at its TopMetal1 supply pins. The
       chip is fed at the supply pins of its bond pads, the partition draws
       the power of its own solution, and the pads draw none.
     - both databases, typical SPEF, Liberty, ``func.sdc``, the kit's
       technology LEF, the workload's VCD when given
     - the chain from the pads to a cell of either level drops more than 3%
       of the supply on either rail

Output port slack
-----------------

``make check-port-slack`` holds the worst output setup slack at each board
output to a floor. It reads the timing table that ``signoff`` writes for the
chip's ``func`` mode at the slow corner,
``timing/func/slow_1p08V_125C/sta.tsv`` in ``CHECK_CHIP_SIGNOFF``, where
each output port has a ``slack max output setup`` record named after it.
The floors are release 1.1's and are given in ``checks/checks.mk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Floor
     - Origin
   * - ``irq``
     - 1.5 ns
     - release 1.1 (the 1.0 chip has 0.652 ns)
   * - ``strobe_pd``
     - 1.867 ns
     - the 1.0 figure of record r38
   * - ``strobe_sfd``
     - 1.703 ns
     - the 1.0 figure of record r38

Slack is compared in whole picoseconds, the resolution of the floors, so
the 1.0 run's ``strobe_sfd`` slack of 1.702959 ns meets its own figure. A
missing table, a port without its record, a slack record that does not
parse, a line that does not open with a record kind, or a table without its
closing ``end`` record fails the check. It is not among the checks of
``make checks`` and ``make signoff``, because the 1.0 chip does not meet
the ``irq`` floor. ``make eco-signoff`` runs it with the others.

Notes on the simulations
------------------------

* The kit's flop models have no delay, so Icarus loses bits wherever a
  clock passes more cells than the data (clock mux, clock gate, tree). The
  checks compile a copy of the model file with 100 ps on each flop and latch
  output. With SDF the copy is left alone and the annotated delays apply.
* Until r44 the strobe latency check applied no SDF delay at all: OpenSTA
  writes the slow session's delays as (min::max) with the typical value
  empty, and Icarus takes the typical value (a two-cell test shows it).
  Its reader also stops at the first COND whose terms are joined by a
  single ``&`` (the 0.1.3 Liberty's mux2) or IOPATH with a bit index (an
  SRAM's ``A_DOUT[0]``), and splits an instance name at every dot,
  escaped or not. So those runs were zero-delay simulations, and, since
  the check expects the SDF to hold the pad, without the strobe pad's
  delay. The check now simulates copies (``checks/sdf_icarus.py``):
  escaped names with their dots replaced in the netlists and the SDF
  alike, each (min::max) triple written as (max:max:max), single-``&``
  COND terms written as ``&&``, the SRAM cells left out of the SDF (they
  run on their models' delays) and the wire delays (INTERCONNECT) left
  out, since Icarus places them only with ``-ginterconnect``. A short run
  that ends once the SDF is read, and every phase, must show no
  annotation fault; ``make check-strobe-latency-fails`` shows the check
  failing on a copy with one unknown instance name. Wire delays remain
  outside the simulation; sign-off's timing and ``check-flat-timing``
  include them.
* SRAM contents start random in ``strobe-latency`` and ``scan-shift``, as in
  silicon, because the netlist passes the X of an unwritten word where the
  RTL's mux masks it. In ``reset-xprop`` they start unknown, so that no
  control output can depend on them.
* Icarus does not read ``inside``, so the RTL run compiles a copy in which
  each use is written out as comparisons.
* Bond pads and fill have no model or Liberty view. They get empty modules in
  simulation and are left out of the netlists that OpenSTA reads. Any other
  unknown cell fails the check.

Strobe latency
~~~~~~~~~~~~~~

The latency counts from the deciding symbol's last sample, as the
specification's Strobe latency section defines it. For ``strobe_pd`` that is
the last sample of the window that raised PD, and for ``strobe_sfd`` the last
sample of the transmitted SFD. The sample is taken to be at the ADC pads from
the ``adc_clk`` edge before the one that samples its word, which is the
earliest the transceiver can launch it. The window that decides an SFD ends
on the SFD end or before it, often by more than a hundred samples, so
``strobe_sfd`` can rise before the SFD end reaches the pads and its figure is
then negative.
Without SDF the strobe pad's rising delay into 10 pF is added from the slow
Liberty, at an input slew of 0.33 ns (4.21 ns). Clock insertion is not added,
because it delays the ADC capture and the strobe registers alike.

The case writes only the code registers, with a binary m-sequence of 127
chips, and leaves ``DETECT_CONFIG`` and ``SFD_PATTERN`` at their reset
values. Each blink has a single path with triangular chip pulses on I, a
preamble of 6 to 13 symbols, chips of 2.0 to 2.4 LSB, a pulse half width of
1.0 to 1.5 samples and noise of 0.3 to 0.5 LSB on I and Q. The SFD ends lie
0, 1, 32, 64, 96 and 127 samples after an accumulator's window end. The noise
seed makes one blink's SFD decided by the window that ends on its SFD end,
which is the latest decision any alignment gives, and the case generator
fails if the model decides it elsewhere. Five of the eight blinks follow the
one before them closely and are dropped while an earlier frame is processed,
which keeps the stream to 18,688 ADC words.

Scan chains
~~~~~~~~~~~

Each level's ``reports/scan_chains.txt`` opens with a table of one row for
each chain. The partition's gives ``flops``. The chip's gives ``stages`` for
the whole chain, its ``top_flops`` and the ``partition_flops`` that it took
from the partition. A flop on the falling edge shares a stage with the flop
before it, and lockup latches add none, so the expected delay is the
chip's ``stages``.

IR drop
-------

The supply budget is 3% of 1.2 V (36 mV) on each rail from a bond pad to a
cell, and sign-off gives each level half of it. Sign-off's ``ir`` check
judges each level against its 1.5% from the level's own feed points, so it
never adds the two. Our check measures the whole chain instead:

* a top cell sees the chip's drop at its own terminal;
* a partition cell sees the chip's drop at the partition's terminal plus the
  partition's worst drop from its own TopMetal1 pins.

The chain is the larger of the two on each rail. The worst drop inside each
level is printed next to it for information only. The chip's solution gives
``u_rx_core`` a single terminal, which is joined to all of the partition's
pin shapes and draws its whole power, so the figure at the pins is the
voltage of that node.

The check and sign-off solve the same grid from the same feed points, the 7
VDD and 7 VSS TopMetal2 pin shapes on the bond pads, at the typical corner.
They differ in the current and in what they judge:

.. list-table::
   :header-rows: 1

   * - Item
     - ``ir-drop``
     - Sign-off ``ir``
   * - Current
     - activity 0.2 on every net and input, 153.9 mW in the grid
       (``rx_core`` 109.0 mW, top cells and SRAMs 44.9 mW)
     - the workload (``test=workload``), 90.0 mW in the grid (``rx_core``
       66.56 mW from its own run, SRAMs nearly idle)
   * - Resistances
     - the kit's technology LEF
     - the kit's technology LEF
   * - Level figure
     - worst terminal of the database, partition terminal included
     - the same
   * - Judged
     - the chain, at most 3%
     - each level, at most 1.5%

Until r28 the check took the layer resistances stored in the database.
The flow's ``set_layer_rc`` leaves its estimates for signal wires there,
which give Metal1 1.367 ohm per square against the kit's 0.135 and every
via a tenth of the kit's resistance (Via1 2 ohm against 20). The Metal1
rails then dominated, and the chip's worst VSS terminal was
``clkbuf_5_7_0_core_clk_in_regs``, at the end of a row along the
partition's west edge with no VSS strap within 62 um. With the kit's
resistances the worst terminal on both rails is the partition's, as in
sign-off, and VDD is the worse rail. On the final database of r18 the chip
figures were:

.. list-table::
   :header-rows: 1

   * - Solution
     - Resistances
     - Current
     - VDD
     - VSS
   * - ``ir-drop`` before r28
     - database
     - activity 0.2
     - 1.59% (a tracker flop)
     - 1.94% (``clkbuf_5_7_0_core_clk_in_regs``)
   * - ``ir-drop`` from r28
     - kit
     - activity 0.2
     - 2.09% (``u_rx_core``)
     - 1.59% (``u_rx_core``)
   * - sign-off ``ir``, whole run of r18
     - kit
     - workload
     - 1.25% (``u_rx_core``)
     - 0.95% (``u_rx_core``)

With the same resistances the VDD figures differ by a factor of 1.67, close
to the ratio of the power in the grid (1.71), so the current accounts for
the rest.

The parasitics come from ``CHECK_PARTITION_SIGNOFF`` and
``CHECK_CHIP_SIGNOFF``. ``CHECK_IR_RUNS`` takes them from another sign-off
run's folder instead (for example
``CHECK_IR_RUNS=sindhu_tdoa=build/signoff/chip_ir``).

Broken inputs
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
   * - ``check-reset-xprop-fails``
     - RTL copy in which the strobe pulse counter of ``rx_detector`` has
       lost its reset
   * - ``check-strobe-latency-fails``
     - limit tightened to 12 core cycles, 3 phases; with an SDF, also an
       SDF copy in which one cell has a name that no netlist holds (fails
       on the annotation run, r44)
   * - ``check-scan-shift-fails``
     - chip netlist copy in which the pads of ``scan_in[0]`` and
       ``scan_in[1]`` trade nets, so two chains shift each other's pattern
   * - ``check-flat-timing-fails``
     - every slack must keep 5 ns
   * - ``check-clock-tree-fails``
     - skew limit tightened to 0
   * - ``check-ir-drop-fails``
     - each chip rail fed from its first supply pad only (``--broken``)
   * - ``check-port-slack-fails``
     - the 1.0 sign-off run (``irq`` 0.652 ns), and copies of the checked
       run's table without the ``strobe_pd`` record, with a slack that does
       not parse and without the closing record, and a missing table

Sign-off of the ECO
-------------------

Release 1.1 is an ECO on the 1.0 chip's final database, which ``make eco``
writes into ``build/sindhu_tdoa_eco1`` with the file names of the chip's
folder. ``make eco-signoff`` (in ``mk/eco_signoff.mk``) judges it as ``make
signoff`` judges 1.0:

#. The partition is unchanged, so its last whole run in
   ``build/signoff/rx_core`` stands, and the chip's ``levels`` check reads
   it. The run is made only when its ``report.json`` is missing.
#. A whole ``signoff run`` of ``signoff/sindhu_tdoa_eco1.toml`` into
   ``build/signoff/sindhu_tdoa_eco1``, never with ``--record``, so that
   ``runs/signoff.csv`` keeps the figures of 1.0.
#. Every check of ``make signoff`` and ``check-port-slack``, with
   ``CHECK_CHIP``, ``CHECK_CHIP_SIGNOFF`` and ``CHECK_OUT`` pointing at the
   ECO's folders, so that the outputs of 1.0 in ``build/checks`` are kept.
   ``CHECK_PARTITION`` and ``CHECK_PARTITION_SIGNOFF`` stay on 1.0's
   partition, and ``CHECK_STDCELL_LIB`` on the flow platform's Liberty that
   1.1 was signed off with.

``build/signoff/eco1_summary.txt`` then names the commit as the run started
and gives one line for the partition's run, one for the ECO's run and one
for each check. The target fails unless every line says PASS. Its steps can
be run on their own as ``eco-signoff-partition``, ``eco-signoff-run``,
``eco-signoff-checks`` and ``eco-signoff-summary``.

Status
------

Every check ran on the final netlists, databases and sign-off parasitics of
run r38 (``make signoff`` on commit 28854ab, release 1.0), of run r41
(``make eco-signoff`` on commit b01a2d8, release 1.1) and of run r43
(``make eco2-signoff`` on commit f5cf239, release 1.2, timed on the kit's
standard-cell Liberty 0.1.4).

.. list-table::
   :header-rows: 1

   * - Check
     - Result (r38, release 1.0)
     - Result (r41, release 1.1)
     - Result (r43, release 1.2)
   * - ``reset-xprop``
     - pass, no unknown value in 401 checks over 400 core cycles of the final netlists
     - pass
     - pass, as in 1.0
   * - ``strobe-latency``
     - pass, worst 14.72 cycles (107.5 ns) against 18 (``strobe_pd``), over
       all eight ADC phases and five word positions
     - pass, worst 14.72 cycles (107.5 ns), as in 1.0
     - pass on 0.1.4, worst 14.72 cycles (107.5 ns), as in 1.0. All three
       runs applied no SDF delay and no pad delay (r44, see the notes on
       the simulations). With the SDF's cell delays applied (r44): worst
       15.66 cycles (114.3 ns) on 1.2, 15.68 cycles (114.5 ns) on 1.0.
   * - ``scan-shift``
     - pass, chains of 1,458, 1,458, 1,457 and 1,457 stages exact over 96
       or 97 bits
     - pass, the same chains exact through the new buffers
     - pass, the same chains exact
   * - ``flat-timing``
     - pass, setup met in both modes at every corner (0.000 ns at the
       lockup latches), hold +0.047 ns (fast). On the r33 builds it failed
       by 0.073 ns on the tracker multiplier endpoint that the chip's ECO
       closed from r35 on.
     - pass, the same figures
     - pass on 0.1.4, setup met in both modes at every corner (0.000 ns
       at the lockup latches), hold +0.020 ns (fast)
   * - ``clock-tree``
     - pass, insertion 2.690 to 3.167 ns, skew 0.476 ns (r37: 2.686 to
       3.365 ns, 0.678 ns, failed at the report queue's head registers,
       whose clock the tree builder had driven round a report SRAM; the
       chip's clock tree stage now gives the channel its own branch
       buffers, record r38). ADC pad registers 1.446 to 1.804 ns (not
       judged)
     - pass, insertion 2.690 to 3.166 ns, skew 0.476 ns
     - pass on 0.1.4, insertion 2.710 to 3.190 ns, skew 0.480 ns
   * - ``ir-drop``
     - pass, chain 2.27% on VDD and 1.74% on VSS (chip 2.17% and 1.64%,
       partition 0.10% and 0.10%)
     - pass, the same figures
     - pass, the same figures
   * - ``pad-map``
     - pass, 72 pins agree with the routed chip and the pad map
     - pass
     - pass
   * - ``port-slack``
     - not part of ``make signoff`` (``irq`` +0.652 ns is below release
       1.1's floor)
     - pass, ``irq`` +1.861 ns, ``strobe_pd`` +2.022 ns, ``strobe_sfd``
       +1.867 ns
     - pass on 0.1.4, ``irq`` +1.838 ns, ``strobe_pd`` +2.001 ns,
       ``strobe_sfd`` +1.846 ns
