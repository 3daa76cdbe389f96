Hold ECO at both levels, the read fence and the rebuffer chains
==============================================================

This record follows the open items of r29 one class at a time: the
partition's hold, the chip's shift hold, the chip's setup into
``u_host.head``, the slew at the report SRAM's inputs, and the partition's
``rtl`` item. All runs were made in the main checkout with its build cache;
trials ran in a copy of the checkout with a copy of the chip's build, from
the stage that each change touched.

Partition hold
--------------

r29 left ten scan hops in lane 2 at -0.020 ns (fast, both modes), from
``write_data_q`` and ``write_address_q`` into ``read_b_q`` behind the lane's
read clock gate. The routed partition had no ECO repair, because the ECO's
detailed route had stopped on the jogs that extraction leaves to the banks'
off-grid pins (DRT-1010, r17). The chip's ECO already avoided that by
routing the nets on macro pins again in its own session before extracting.
That preparation (global routes rebuilt, macro pin nets routed again) moved
from the chip's hook into ``flow/eco.tcl`` for every level whose
``eco_repair`` is set, and the partition's ECO now repairs hold to 0.05 ns
(flat timing in r29 read hold inside the partition up to 0.03 ns worse than
the partition's own run). A last detailed route in
``flow/rx_core/eco_post.tcl`` draws the patches that the second extraction
drops.

.. list-table::
   :header-rows: 1

   * - ``rx_core``, flow's extraction
     - setup WNS (ns, slow)
     - hold WNS (ns, fast)
   * - routed (r29)
     - +0.076
     - -0.019
   * - after the ECO (6 hold buffers, 242 nets routed again, 0 router markers)
     - +0.082
     - +0.048

The 2,695 nets on the banks' pins routed again without a marker. The
partition's whole run (``signoff run signoff/rx_core.toml -j 8 --record``)
then passed slack at every corner and mode (setup +0.082 ns, hold +0.048
ns); it ended SIGNOFF OPEN on gatesim and rtl only, the two items that r29
lists.

The partition's ``rtl`` item
----------------------------

The 96 registers reported as differing are the operands of lags 5 to 7.
With ``LAGS = 8`` every pass starts in lane 0, so the base offset and its
two pipeline registers hold 0 after reset, lags 5 to 7 always take a code
delay of 1, and synthesis removes the constant registers, the delay
selects' upper bits and the last two stages of the code line. A read of the
RTL with optimisation (``opt``) removes the same registers; a read without
it keeps them with free start states, from which the operands can differ.
The check was tried with those registers listed under ``[[retimed]]`` (a
trial run of ``--only rtl``): it then reported 259 registers as differing
and left 26 result registers unmatched, so the entry was taken out again.
The item stays open; the RTL change that would make the constant explicit
(no base offset registers when ``LAGS`` is a multiple of 4) was not made in
this run.

Chip shift hold
---------------

In shift every domain runs on ``core_clk`` through the test-mode clock
muxes, so the ADC domain's crossings into the core domain become hold paths
of one clock. The ADC branch reaches ``u_adc_fifo.drop_toggle`` at 2.23 ns
and the core branch reaches ``u_drop_sync.stage1_q`` at 3.11 ns (slow), and
r29's ECO, repairing in function mode only, did not see them. The ECO now
repairs hold a second time with ``test_mode`` set to 1 by case analysis
(``eco_shift_hold``), with ``scan_en`` left free, and returns to function
mode afterwards. A trial on the r29 database found the four endpoints at
-0.155 ns and repaired them with 30 buffers to +0.052 ns.

Chip setup into the report queue's head
---------------------------------------

r29's worst path ran from the high report SRAM's ``A_DOUT[28]`` into
``u_host.head[92]`` at -0.396 ns. Its gate ``_24366_`` (``nand2_2``, the
largest ``nand2`` of the kit) stood in the channel between the two report
SRAMs and drove 0.222 pF and 591 ohm (nominal extraction, on Metal2, Metal4
and Metal5) to ``_24367_`` below the low SRAM, 170 um away, several times
what a straight wire of that length has. Nothing crosses an SRAM upright:
the macros block Metal1 to Metal4 and Metal5 runs across, so every wire
from the high SRAM's pins to the logic below goes round the low SRAM's
east end.

The registers that take the upper SRAM's read data, and the gates between
(64 registers and 97 gates, found from its output pins by query), are now
fenced into the channel for global placement
(``flow/sindhu_tdoa/procs.tcl``, ``add_read_fence``), as the report queue's
plan intends. The long way then comes after the register. In a trial from
placement with the r29 partition views, the read path into ``head[92]``
had +0.687 ns at global route. The same trial showed the price: the
channel's clock leaf is driven round the low SRAM too, and arrives 0.54 to
0.9 ns late, which the global route stage's hold repair then covers at the
high SRAM's inputs.

Slew at the report SRAM's inputs
--------------------------------

An SRAM input whose driver lies farther than ``far_sink_um`` (300 um) from
the pin now gets a buffer under the pin at global route
(``grt_pre.tcl``), so that the long wire ends on a cell input; 23 inputs
got one.

Rebuffer chains and the ECO's legalization
------------------------------------------

The first chip build with these changes ended the ECO at -0.061 ns, on a
multiplier path whose middle was 23 ``rebuffer`` cells in a row, 2.4 ns
within 10 um. The chip keeps the chains that repair strings, because
``remove_buffers`` crashed the global router's callback at that stage
(r29). The chip's ECO hook now removes them on the routed database, before
it prepares its routes, and their nets lose their wires so that the joined
nets are routed again: 331 cells went, and the ECO then ended at -0.029 ns
on the tracker's divider.

Finishing that build stopped on 17 overlaps (DPL-0033). The ECO locks every
placed cell before repair, so that only new cells move, and the 23 cells
that setup repair sized up stayed locked through legalization. A resized
cell is now unlocked before detailed placement. That change to
``flow/eco.tcl`` is an input of the partition's ECO too, which was
therefore redone; its routing came out slightly different (the SPEF grew
by about 1 kB), so the partition's views changed and the chip was rebuilt
from synthesis.

First chip run on these changes
-------------------------------

With the partition's final views the chip was rebuilt from synthesis. Its
stages, in the flow's own figures (slow setup, fast hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
   * - placement
     - +0.006 / 0
     -
   * - clock tree, after the partition balance
     - 0.000 / 0
     - +0.049
   * - global route
     - -0.412 / -13.02 (the tracker's multiplier)
     - +0.044, shift +0.050
   * - routed, chains removed, before repair
     - -0.056
     - -0.065, shift -0.240
   * - after the ECO
     - -0.029 (the tracker's divider)
     - +0.054, shift +0.054

A whole run of the chip (``signoff run signoff/sindhu_tdoa.toml -j 8``,
without ``--record``) then passed 26 checks, drc, lvs, rtl, equiv, ir and
hold in both modes among them. Open were setup, -0.0287 ns on one endpoint
(``u_host.u_tracker.state[7]`` into ``u_divider.remainder[30]``), the slew
at the high report SRAM's ``A_DIN[3]`` (0.695 ns against 0.595 ns) and
``A_ADDR[3]`` (0.645 ns) and at the low SRAM's ``A_REN`` (0.619 ns),
gatesim and levels; record failed, because the figures had moved from r29's
by more than the tolerance, which only a run with ``--record`` accepts.

Two trials on that routed database, each of the ECO stage alone, left setup
where it was:

* setup repair with every move (``eco_setup_moves`` empty): buffering found
  no global route tree for the path's nets (RSZ-0075 on ``place9733``),
  sized five cells and ended at -0.029 ns;
* a setup margin of 0.1 ns, sizing only: -0.029 ns.

The divider's path holds an ``o21ai_1``, which has no larger size, driving
31 fF with a 0.49 ns edge (0.43 ns). The slew misses come from drivers
that placement put below the low SRAM: ``A_DIN[3]``'s stood 289 um from
its pin, under the 300 um of the first rule, and its wire goes round the
low SRAM.

Last round of the chip's ECO
----------------------------

The chip's ECO hook now ends with two targeted steps (``eco_post.tcl``):
after each path that still misses setup in the stage's own report, a
``buf_4`` goes beside the path's slowest drive-1 cell (here ``_25581_``,
the divider's ``o21ai_1``), and every report SRAM input whose extracted edge
is over 0.5 ns gets a buffer under its pin (seven pins: ``A_DIN[3]``,
``[34]``, ``[35]``, ``[37]`` and ``A_ADDR[3]`` of the high SRAM,
``A_ADDR[4]`` and ``A_REN`` of the low one). A first rule at global route
that buffered every SRAM input with a driver beyond 60 um (132 buffers) was
dropped: the global route stage's hold repair then started at -0.644 ns at
the high SRAM's inputs and had not ended after 20 minutes, so the stage was
stopped and the routed database of the rule at 300 um was kept.

On the resulting final database (commit 888080d's flow),
``signoff run signoff/sindhu_tdoa.toml --only parasitics,slack,electrical``
passed slack at every mode and corner (setup slack 0, the lockup latches'
borrowing; hold +0.056 ns) and electrical (20 of 20 items); it ended FAIL
only because the pending rows for both had become stale, and they were
removed.

Chip's whole run
----------------

The first whole run on that build failed antenna on one net: a buffer that
the last round had put under ``A_DIN[3]``'s pin ended a long Metal3 wire on
its input (ratio 567 against 200). The last round now repairs antennas
after its detailed route, as the repair round does (one net, repaired in
one round). On the rebuilt database (flow of commit be624b1)
``signoff run signoff/sindhu_tdoa.toml -j 8 --record`` ended::

    SIGNOFF OPEN sindhu_tdoa (not signed off): 28 passed; open: gatesim, levels
    figures: setup_slack_ns=0 hold_slack_ns=0.056206 cell_area_um2=3.3545e+05
    wire_length_um=1.2449e+06 power_mw=94.784

drc, lvs, antenna, slack, electrical, rtl, equiv, ir and goals pass. The
two open items are the listed miss of ``test=chipreset`` and the
partition's own verdict.

Not done in this run
--------------------

* The project checks (flat timing, strobe latency, clock tree, IR, scan
  shift, reset, pad map) were not repeated on these builds.
* The bus plan tables and the routed pictures were not regenerated.
* A clean clone of commit 32e4d7c passed ``.ci/run`` in about 15 minutes.
