Closure run: partition setup, electrical, fill and the clock budget together
===========================================================================

This run puts the fixes of r19, r20, r26, r27 and r28 into one build and
judges it with ``make signoff`` (both levels rebuilt to their filled GDS, a
whole sign-off run at each level with the lock compared and ``--record``,
then every project check). The build ran in the main checkout with its
build cache. The stamps are content-based, so every stage whose inputs had
changed was redone, and both levels were rebuilt from synthesis.

``make signoff`` started on 9e3ee92. The partition's whole run finished,
but the chip's global route stage crashed (below), so the rest ran by the
same make targets after the fixes of 5e4be2c and 15ba2c6: the chip's stages
to its GDS, ``build/signoff/sindhu_tdoa.verdict`` with the partition's run
kept, and ``make signoff-checks``. The builds are those of commit 15ba2c6;
later commits change documents, records and pending rows only.

Detector mapping
----------------

With the lane pipeline of r19 the lane paths had slack, and the worst
paths of the partition moved into the detector. At global route::

    Startpoint: u_detector.sum_energy_q[1]$_DFF_PN0_
    Endpoint: u_detector.accumulated_e[98]$_DFFE_PN0P_
                                        -0.471   slack (VIOLATED)

The path is the 25-bit energy accumulator, about 30 cells of
``a21oi``/``o21ai`` pairs, which is a ripple carry. The flow's ABC script
maps for delay and then recovers area on every path up to the depth of the
deepest path in the design, so the flat mapping gave the accumulators a
slow adder because a deeper cone existed elsewhere in the partition.
Changing ABC's delay target (``-D`` of 4,500 and 5,500 ps, and a script
with ``map -D``) gave the same netlist cell for cell, because the target
sat below the depth that ABC could reach anyway. Mapping the detector as a
module of its own (``keep_modules``), as the lanes already are, lets ABC
judge its cones against their own depth.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - flat detector
     - detector mapped alone
   * - placement, setup WNS (ns)
     - +0.023
     - +0.187
   * - clock tree, setup WNS (ns)
     - +0.014
     - +0.125
   * - global route, setup WNS / TNS (ns)
     - -0.471 / -7.189
     - -0.100 / -0.216
   * - routed (flow's extraction), setup / hold WNS (ns)
     - not run to the end
     - +0.076 / -0.020

Whole runs
----------

``rx_core``, whole run with the lock compared (figures from its
``report.json``):

* setup +0.076 ns at slow (``u_detector.sum_product_q[1]`` into
  ``total_s_q[25]``), so the partition's setup is met for the first time;
* hold -0.020 ns at fast in both modes, ten endpoints by 0.103 ns in all,
  every one a scan hop in lane 2 from ``write_data_q`` or
  ``write_address_q`` into ``read_b_q/SCD``, whose clock comes through the
  lane's read clock gate;
* electrical passes (19 of 19), with the lag gates' trees and the scan
  port buffers of r20;
* DRC and LVS pass on the filled GDS of r26;
* gatesim fails on ``final/test=chipreset``. The check that r04 added
  raises ``scan_en`` in function mode and expects the configuration
  registers to load through the opened clock gates. That holds for the RTL
  and the synthesis netlist, which pass, but after scan insertion
  ``scan_en`` also selects every flop's scan input, so the check is wrong
  for the final netlist. It stays in the bench as a listed miss;
* rtl fails: 96 of 3,882 registers are reported to differ, the operands of
  lags 5 to 7. Their code chips come from registers that synthesis merged
  (``u_lag_array.chips_q[0]`` to ``[3]`` have no partner, as in earlier
  netlists whose rtl check passed). The same netlist passes every bench run
  in gate simulation, but no proof settles the difference;
* the bench took 38.6 s (``rtl_simulation_s``), within the 40 s of the
  verification plan, on a loaded machine.

The run ended SIGNOFF FAIL, because the gatesim and rtl items had no rows
in the pending list when it started. Both rows were added after it.

Chip
----

Global route crashed in ``remove_buffers`` on the chip's rebuffer chains
(signal 11 in ``GlobalRouter::removeNet``, called from ``dbNet::mergeNet``).
The chip now keeps those chains, and its ECO repairs what they cost. The
ECO then stopped in buffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_host.request_data\[19\]$_DFFE_PN0P_/Q' ...

so the chip's ECO repairs setup by sizing and pin swaps only
(``eco_setup_moves``), as the flow already allowed. Sizing moved nothing:

.. list-table::
   :header-rows: 1

   * - Chip, slow setup / fast hold (ns)
     - routed
     - after the ECO
   * - flow's extraction
     - -0.396 / -0.019
     - -0.396 / +0.010

The worst path is the high report SRAM's read data into ``u_host.head[92]``.
The SRAM's clock arrives at 3.46 ns through a far-sink buffer, the read
takes 5.46 ns, and a ``nand2_2`` drives a 0.25 pF wire (1.23 ns slew) to the
register. The chip's whole run:

* setup -0.396 ns at slow (func), four endpoints ``head[88]`` to ``[92]``;
* hold in shift -0.155 ns at slow, -0.098 ns at typ and -0.097 ns at fast,
  four endpoints, ``u_adc_fifo.drop_toggle`` into ``u_drop_sync.stage1_q``.
  The ECO repairs hold in func only, and this crossing is timed in shift
  alone, where every domain runs on the core clock;
* electrical fails on one pin, slew 0.662 ns against 0.595 ns at
  ``u_report_hi/A_DIN[42]``, driven by a placement buffer about 400 um away
  (seen in r27 as well);
* DRC passes (3 of 3, 949 s), so every fill, density and filler spacing
  rule of r18 is closed, with the partition's own fill in place. LVS passes
  (25 of 25), and the die area goal passes (6,333,190 um2);
* gatesim fails on ``final/test=chipreset``, as at the partition.

The run ended SIGNOFF FAIL on ``electrical``, which had no pending row when
it started. The row was added after it, and the chip's whole run was
repeated on the same build: SIGNOFF OPEN, with the same 26 checks passing
and ``gatesim``, ``slack``, ``electrical`` and ``levels`` open. In that run
func hold at the fast corner is +0.010 ns.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - r18
     - r29
   * - flat timing, func slow setup (ns)
     - -1.130
     - -0.410
   * - flat timing, hold (ns)
     - -0.023 (func, fast), -0.027 (shift, fast)
     - -0.047 (func, fast), -0.207 (shift, slow)
   * - clock tree, insertion / skew (ns)
     - 2.558 to 3.570 / 1.012
     - 2.900 to 3.483 / 0.583
   * - IR drop, pads to a cell, VDD / VSS
     - 1.85% / 1.94% (old model)
     - 2.29% / 1.75% (the kit's resistances)
   * - strobe latency, slow SDF (cycles)
     - 13.72
     - 14.72 over six of eight phases (run not finished)
   * - scan shift, reset x-propagation, pad map
     - pass, pass, not run
     - pass, pass, pass

The flat setup is the chip's report SRAM path and ``adc_data`` into
``adc_word``. Flat hold in shift adds the lockup latch ``scan_lockup_1_4``
into lane 0's ``energy[12]`` of the partition to the chip's own
``drop_toggle`` crossing.

Not run
-------

* No ECO on the partition: a hold repair would change its views and so
  redo the chip from synthesis, which did not fit this run.
* The partition's run was not repeated with the new pending rows.
* No ECO round on the chip with the shift constraints loaded, and no
  buffer on the report SRAM's read wire.
* The strobe latency check had ended six of its eight ADC phases (about
  38 minutes each on the loaded machine) when this record was written. Its
  worst so far is 14.72 cycles (``strobe_pd``, position 4), one cycle above
  r18 as the lane pipeline adds, with no failure. ``make signoff`` had
  therefore not written its summary line for that check.
