Core clock budget over both levels
==================================

The project's ``clock-tree`` check failed on the final databases of r18
with ``core_clk`` insertion 2.558 to 3.570 ns (limit 3.5 ns) and skew
1.012 ns (limit 0.6 ns) over the registers of both levels. Sign-off's own
``clocks`` check passed at each level, because it counts only that level's
registers. The chip was rebuilt from its clock tree stage on the partition
of r18, whose views are unchanged.

Cause
-----

The partition's registers came out 0.66 ns after the top's, median
against median. Flat timing of r18 at the slow corner::

    top        1,518 registers  2.558 to 2.970 ns, median 2.701
    rx_core    3,653 registers  3.045 to 3.570 ns, median 3.363

The chip's tree stage balances the partition's pin against the top's
registers after the tree is built. It compared the middle of the
partition's range (pin arrival plus the view's clock tree paths) with the
middle of the top's whole range, on placement parasitics. Its report of
r18 (``reports/cts_partition_latency.txt``)::

    partition view: tree inside 1.215 to 1.713 ns
    before: top registers 2.828 to 3.735 ns, partition registers 2.492 to 2.990 ns, offset +0.540 ns
    after 4 delay buffers ...: top registers 2.811 to 3.718 ns, partition registers 3.018 to 3.516 ns

On the routed chip of r18, the placement estimate put the top's median
register 0.27 ns late, the partition's pin 0.10 ns late and the latest
register, a report SRAM on a long wire, 0.67 ns late. The default clock
wire estimate is 2.5 ohm/um, while the routed clock wires run mostly on
Metal3 to Metal5. The four delay buffers therefore went onto the
partition's branch when the routed chip needed none. The balance also
added the derated top arrivals to the underated view.

The views themselves were right. ``write_timing_model`` gives
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk``
that equal the earliest and latest arrivals at the partition's registers
and banks on the routed partition, at each corner.

Change
------

- The views stage measures the partition's insertion at each corner and
  fails unless the clock tree path arcs of the view match it to 1 ps
  (``build/rx_core/reports/views_clock_tree_CORNER.txt``). The three views
  came out byte for byte as before, so the chip kept its synthesis and
  placement.
- The chip's balance (``flow/sindhu_tdoa/cts_post.tcl``) runs without
  derates, estimates clock wires as Metal4 (``cts_balance_wire_layer``)
  for the balance alone,
  and takes the top's range between the 2nd and 98th percentiles of the
  registers that the check counts. On the final database of r18 the Metal4
  estimate put the top's median 0.94 ns after the pin, against 0.97 ns on
  the extraction. Metal3 gave 1.11 ns, Metal5 0.78 ns and the default
  1.14 ns.
- ``make sindhu_tdoa-clocks`` reports each term of the budget (pad, top
  tree to the registers and to the pin, partition tree).
- The clock check reports the ADC insertion without judging it, and takes
  the chip's SPEF of another sign-off run (``CHECK_SPEF_CHIP``).

The tree stage now adds no delay buffer::

    before: pin 1.218 ns, top registers 2.632 to 2.696 ns (all 2.518 to 2.866),
            partition registers 2.433 to 2.931 ns, offset -0.018 ns
    after 0 delay buffers on the partition branch and 0 on the register branch

Three builds
------------

The chip was built three times from its clock tree stage
(``make sindhu_tdoa-final THREADS=4``, about 25 minutes each). The
balance came out the same in each, and only the repairs after it
changed:

1. Metal4 clock wires for the rest of the tree stage. Sign-off missed
   shift hold at the fast corner, 4 of 4,209 endpoints by 0.024 ns in
   all. The launch register hangs on the SPI tree, which in shift is fed
   from the pad and clocks it at 0.73 ns, and the capture register on the
   core tree at 1.19 ns::

       fail hold/shift/fast_1p32V_m40C: -0.009877 ns (at least 0),
            u_host.request_data[4]$_DFFE_PN0P_/Q to u_host.beacon_local[4]$_DFFE_PN0P_/D

   We took the Metal4 estimate to have shrunk the hold that the shift
   repair saw between the SPI tree and the deeper core tree (253 hold
   buffers), but did not measure that apart.
2. The default estimate back after the balance, and a shift hold margin
   of 0.1 ns at the tree stage. Hold was met (+0.054 ns), with 422 hold
   buffers, but the ECO ended at a setup WNS of -0.063 ns.
3. The default estimate back after the balance, and the shift margin of
   0.05 ns as before (342 hold buffers). This is the committed flow.
   Hold and the electrical checks pass, and setup misses at one endpoint.

The electrical failure of the first two builds was a slew of 0.67 ns
(limit 0.595 ns) at ``u_report_hi.u_macro/A_DIN[42]``, driven by a
placement buffer (``place10965``, ``sg13g2_buf_2``) 400 um from the
SRAM. The buffer sits there from the placement stage on, which these
builds do not redo.

The setup miss of the last two builds is a read of the high report SRAM::

    fail setup/func/slow_1p08V_125C: -0.083565 ns (at least 0),
         u_host.u_report_queue.u_report_hi.u_macro/A_DOUT[30] to u_host.head[94]$_DFFE_PN0P_/D

The SRAM's clock pin hangs on a far sink buffer and is clocked at 3.0 ns,
0.55 ns after ``head[94]``, and the read takes 5.46 ns. The balance moves
neither of the two clocks, so we take the miss to come from where the
hold buffers pushed the logic between them, which the ECO did not mend.

Results
-------

Slow corner, ns from the ``core_clk`` port. The terms come from
``make sindhu_tdoa-clocks``, the flat figures from
``make check-clock-tree CHECK_SPEF_CHIP=build/signoff/chip_clock/parasitics``
after each build's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - Build 1
     - Build 2
     - Build 3
   * - delay buffers on the partition branch
     - 4
     - 0
     - 0
     - 0
   * - pad, port to ``p2c``
     - 0.453
     - 0.453
     - 0.453
     - 0.453
   * - pad to the partition pin
     - 1.261
     - 0.751
     - 0.744
     - 0.752
   * - pad to the top's registers
     - 2.086 to 2.496
     - 2.135 to 2.563
     - 2.125 to 2.554
     - 2.146 to 2.597
   * - partition tree (view with the late derate)
     - 1.276 to 1.798
     - 1.276 to 1.798
     - 1.276 to 1.798
     - 1.276 to 1.798
   * - top registers, flat
     - 2.558 to 2.970
     - 2.607 to 3.038
     - not split
     - 2.619 to 3.072
   * - partition registers, flat
     - 3.045 to 3.570
     - 2.540 to 3.065
     - not split
     - 2.541 to 3.066
   * - insertion over both levels (limit 3.5)
     - 3.570
     - 3.065
     - 3.058
     - 3.072
   * - skew over both levels (limit 0.6)
     - 1.012
     - 0.524
     - 0.524
     - 0.531
   * - ECO after: setup, hold WNS
     - 0.000, +0.012
     - 0.000, +0.045
     - -0.063, +0.054
     - -0.084, +0.050
   * - sign-off setup, hold WNS
     - met, +0.011
     - met, -0.010
     - -0.063, +0.054
     - -0.084, +0.035

The view-based sum of the report runs about 0.05 ns under flat timing
for the partition, because the view's tree is measured with an ideal edge
at the pin and the chip delivers 0.12 ns. The partition's own spread of
0.52 ns is now most of the skew over both levels. In build 3 the latest
sink is the high report SRAM's clock pin (3.072 ns), 6 ps after the
partition's latest register.

Sign-off of build 3
-------------------

``signoff run signoff/sindhu_tdoa.toml --only timing,clocks -j 4 --out
build/signoff/chip_clock``: ``parasitics``, ``corners``, ``electrical``,
``clocks``, ``constrained``, ``exceptions`` and ``sdc`` pass, and
``slack`` fails on the setup miss above (1 of 4,217 endpoints). Hold is
+0.035 ns at worst. The clock check passes (insertion 2.541 to 3.072 ns,
skew 0.531 ns), and ``make check-clock-tree-fails`` fails as it must.

Not run
-------

- The partition was not rebuilt. Its views were written again from the
  routed partition of r18 (``make rx_core-abstract``), with the same
  content.
- The setup miss of build 3 is open. No ECO or tree change was tried on
  it.
- Flat setup and hold (``check-flat-timing``), the other project checks,
  and sign-off groups other than ``timing`` and ``clocks`` were not run on
  these databases. The chip's GDS was streamed and filled but not checked.
- The balance was not tried at the typical or fast corner. The skew limit
  holds at the slow corner.
