Fold lane pipeline: control copies and a history register
=========================================================

The routed worst path of r18 (-0.893 ns at the slow corner) started at
``g_lane[2].u_lane.fold_landing_q``. Synthesis merges ``valid_last_q`` and
``fold_landing_q``, which are equal, so one register drove the select of the
history word mux for all 32 bits of the lane. The net crossed the channel
through five small buffers (about 3.5 ns at slews near 0.5 ns) before the
``fold_add`` gating, and the energy adder then took another 3 ns into
``energy[15]``. Sizing, repair, slew limits, extraction scaling and a single
lane copy of ``fold_set`` and ``fold_add`` (r17, r18) did not close it, so
the change is in the RTL after the freeze of r14.

Change
------

* Every lane holds four copies each of the landing flag (``valid_last_q``),
  the fold set and the add mode, one for each byte of the history word, and
  each copy drives only its byte. The copies take the same D and reset as
  the registers they duplicate. The sequencer now exports the next state of
  ``fold_set_q`` and ``add_q`` (``fold_set_next``, ``fold_add_next``).
  ``fold_landing_q`` stays a register of its own for the hold register's
  clock gate.
* The history word after the mux and the mode gating is registered with its
  sample (``term_word_q``, ``term_sample_q``), and the products and the lane
  energy are computed from that register into the product and energy
  registers one cycle later. The saturating add into ``write_data_q`` and the
  bank read and write keep their cycle.
* The detector's lane markers get one more stage (``term_valid_q``,
  ``term_end_q``, ``term_accumulator_q`` ahead of ``lane_valid_q``,
  ``lane_end_q``, ``lane_accumulator_q``).
* ``fence_free`` and ``keep_modules`` are unchanged.

Keeping the copies apart
~~~~~~~~~~~~~~~~~~~~~~~~

Yosys 0.69 merges equal flip-flops in ``opt_merge``. A ``keep`` on the
register variable does not stop it, and neither does a ``keep`` on one
``always_ff`` that assigns a 4-bit copy vector. In both cases the synthesized
netlist held only ``valid_last_q[0]``, ``fold_set_copy_q[0]`` and
``fold_add_copy_q[0]`` in each lane. With ``(* keep *)`` on one ``always_ff``
per byte, inside the generate loop, every copy survives. The netlist
``build/rx_core/1_synth.v`` then holds 52 copy and landing flops (13 for each
lane), for example::

    sg13g2_dfrbpq_1 \g_lane[2].u_lane.valid_last_q[1]$_DFF_PN0_  (
      .CLK(core_clk),
      .D(beat_valid_q),
      .Q(\g_lane[2].u_lane.valid_last_q[1] ),
    sg13g2_dfrbpq_1 \g_lane[2].u_lane.fold_add_copy_q[3]$_DFF_PN0_  (
      .CLK(core_clk),
      .D(fold_add_next),

In lane 2, each copy's Q drives one to four cells (a buffer or the byte's own
gates), and ``fold_landing_q`` drives only the hold clock gate.

Function
--------

``tests/cases`` are not regenerated, because the model works in beats and
its outputs do not change (``make model-test`` passes, and its four injected
faults fail as they must). The extra cycle shows in the strobe latency and in
the time from a decision to the freeze. The specification gives both.

.. list-table::
   :header-rows: 1

   * - RTL bench (``test=*``, worst over all runs)
     - 1885e4a
     - this change
   * - strobe_pd latency (cycles, limit 18)
     - 15.11
     - 16.11
   * - strobe_sfd latency (cycles, limit 18)
     - 14.06
     - 15.06
   * - ``bench_frame_cycles``
     - 8,252
     - 8,251

Both levels pass design, bench (14 of 14 items at ``rx_core``, 16 of 16 at
the chip) and coverage (3 of 3). The lock check fails in this checkout
("1 of 2 locked files are missing or changed:
signoff/sindhu_tdoa.limits.toml") on the commit before the change as well,
and ``make bench`` stops at that failure, so each level was also run with
``signoff run ... --only design,bench,coverage``.

Synthesis and layout
--------------------

``make rx_core-grt THREADS=4``, then ``make rx_core-route`` and
``make rx_core-eco`` (repair off, so the ECO stage only extracts and
reports), from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1885e4a (r18)
     - this change
   * - cells after synthesis (link count)
     - 27,873
     - 27,618
   * - flip-flops after synthesis
     - 3,637
     - 3,841
   * - cell area after synthesis (um2, without banks)
     - 394,442
     - 401,189
   * - placement, setup WNS (ns)
     - -0.072
     - +0.023
   * - clock tree, setup / hold WNS (ns)
     - +0.059 / not recorded
     - +0.015 / +0.030
   * - global route, setup WNS / TNS (ns)
     - -0.129 / -0.735
     - -0.441 / -6.120
   * - global route, hold WNS (ns), overflow
     - -0.062, 0
     - +0.045, 0
   * - router markers
     - 0
     - 0
   * - routed, extracted, setup / hold WNS (ns)
     - -0.893 / +0.002
     - -0.287 / -0.060
   * - core utilization
     - 75%
     - 76%

The lane paths have left the worst lists at every stage. Without wires the
lanes' paths into their energy registers now have 4.39 ns of slack, against
3.31 ns before. The worst paths are now in the detector, from
``sum_energy_q`` through the E accumulator adders into ``accumulated_e`` and
``total_e_q`` (``build/rx_core/reports/eco_setup_paths.txt``)::

    u_detector.sum_energy_q[1] -> u_detector.accumulated_e[24]   -0.287
    u_detector.sum_energy_q[1] -> u_detector.total_e_q[24]       -0.255
    u_detector.sum_energy_q[1] -> u_detector.total_e_q[22]       -0.248

These paths were the deepest logic of the partition before the change too
(2.64 ns of slack without wires at 1885e4a, 2.55 ns now), so they are not a
result of the new stage. Their cells are spread over about 400 um of the
spine, and placement puts seven buffers along the worst one::

     2    0.016    0.067    0.177    3.510 ^ place13170/X (sg13g2_buf_2)
     2    0.013    0.081    0.332    5.797 ^ place12649/X (sg13g2_buf_2)
     2    0.019    0.070    0.214    8.170 v place12221/X (sg13g2_buf_2)

At global route, before repair, the worst endpoint was
``u_detector.sum_product_q[21]`` at -0.831 ns, and repair brought the stage
to -0.441 ns. Holding the detector's accumulators closer together in
placement is the next step for setup. Another register stage there would
exceed the strobe budget.

Not run or open
---------------

* The routed hold WNS of -0.060 ns comes from the ECO stage's summary. The
  ten hold paths of ``eco_hold_paths.txt`` (fast corner) reach only
  -0.004 ns (``g_lane[1].u_lane.write_data_q[31]`` into bank A1), and the
  path behind -0.060 ns was not traced.
* The partition was not taken past the ECO stage (no finish, views or GDS),
  and sign-off's timing checks were not run on it.
* The zero-delay strobe latency simulation of the netlists
  (``make check-strobe-latency CHECK_STAGE=1_synth CHECK_PARASITICS=none``)
  was not run. It needs the chip's own ``1_synth`` netlist, which is linked
  against the partition's views. Those views come from a routed partition
  or from ``make rx_core-abstract-early``.
