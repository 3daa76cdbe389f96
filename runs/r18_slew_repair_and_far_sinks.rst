Partition slew repair, wire estimate and the chip's far clock sinks
===================================================================

The build folder was empty at the start of this pass, so both levels were
built again from commit 6136ec7 (``make rx_core-abstract THREADS=6``, then
``THREADS=8 make sindhu_tdoa-final sindhu_tdoa-gds``). The partition came
out with the figures of r15 and the chip with those of r16, stage for
stage, so the flow repeats with pinned threads::

    rx_core  placed setup WNS -0.072 ns; after the tree +0.059 ns;
             global route -0.632 ns, overflow 0; routed, extracted -1.033 ns
    chip     global route -0.533 ns; ECO before -0.173 / -0.112 ns,
             after 0.000 / +0.007 ns (setup / hold)

Partition: where the routed setup goes
--------------------------------------

The worst global-route path of r15 holds one gate that takes a whole
nanosecond (``build/rx_core/reports/grt_setup_paths.txt``)::

     1    0.099    1.278    1.023    4.568 ^ _34114_/Y (sg13g2_xnor2_1)

The kit has no larger xnor2, so timing repair cannot size it, and the
Liberty's slew limit (2.5074 ns at the slow corner) is far above 1.3 ns,
so design repair leaves the wire alone.

Attempt A: a 0.6 ns slew limit in every repair stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``set_max_transition 0.6`` on the design before placement, tree and global
route repair. Placement -0.033 ns, tree +0.043 ns, but the first global
route ended with overflow 93 (Metal3 21, Metal4 10, Metal5 62; GRT-0116),
all in the channel mouths at x = 504 to 533 um, where the new buffer trees
of the lanes' nets crowd in. Stopped at global route.

Attempt B: the limit at global route only (adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``grt_max_slew = 0.6``: the limit is set only for the global route stage's
repair, which then works on routed wire lengths::

    [INFO RSZ-0034] Found 883 slew violations.
    [INFO RSZ-0039] Resized 620 instances.
    [INFO RSZ-0038] Inserted 646 buffers in 691 nets.
    global route: overflow 0, setup WNS -0.129 ns, TNS -0.735 ns (slow), hold WNS -0.062 ns (fast)
    before: setup WNS -0.893 ns, hold WNS 0.002 ns          (routed, extracted)
    [INFO DRT-0199]   Number of violations = 0.

Area went from 74% to 75% of the core. The routed worst path now runs
from a lane's ``fold_landing_q`` through buffer chains into its energy
register (``build/rx_core/reports/eco_setup_paths.txt``)::

     8    0.167    0.534    0.533    3.041 ^ fanout16499/X (sg13g2_buf_2)
     7    0.149    0.477    0.666    3.707 ^ place15642/X (sg13g2_buf_2)
     1    0.093    0.870    0.720    9.176 v g_lane[2].u_lane.rxfoldlane_cell_660/Y (sg13g2_nand2_1)

Diagnosis: global route read -0.129 ns and the extracted route -0.893 ns.
On the routed partition, 600 nets of over 80 um, drawn at random, were
timed once with the placement estimate and once with the extracted SPEF
of the slow corner. The extracted wire capacitance is 1.23 times the
estimate on average (median 1.21, 10th and 90th percentiles 0.96 and
1.49). Routes are not the cause: two-pin nets over 50 um are 1.01 times
their bounding box (median; 90th percentile 1.07), and the extraction
gives 0.18 fF/um at nominal, against the platform's 0.17 fF/um, before
sign-off scales it by 1.12 at the slow corner.

Attempt C: the estimate scaled to the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With each corner's wire capacitance scaled (slow 1.23, typical 1.10, fast
0.96) in every stage, on top of attempt B, the estimate of the routed
database read -0.531 ns instead of +0.142 ns, so the flow saw the miss
early. The repair could not close it: placement -0.757 ns, tree
-1.020 ns, and global route ended with overflow 748 (Metal4 515) in the
channel mouths. Stopped at global route; not adopted.

What limits the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

Four attempts now (lane copies and a sizing ECO in r17, B and C here)
agree: the lanes' product and energy sums need more than one 7.3 ns cycle
once the wires of the 80 um channels and their mouths are counted, and
buffering them crowds the mouths. Attempt B's -0.893 ns is the best
routed figure. What is left is a pipeline stage between the lanes and the
detector (an RTL change after freeze, with this record as its reason) or
a wider floorplan; neither was made in this pass.

Chip: hold at the report SRAMs
------------------------------

Sign-off's hold report at the fast corner (``timing/func/fast_1p32V_m40C/
hold.rpt`` of the chip's run) shows the capture clock of
``u_report_lo`` reaching the SRAM through a buffer that the flow's timing
at the ECO did not have::

     6   81.0350    0.0217    0.0667    1.1703 ^ clkbuf_leaf_192_core_clk_in_regs/X (sg13g2_buf_16)
     1   72.5540    0.0313    0.0717    1.2420 ^ far_sink_buffer_412413/X (sg13g2_buf_8)
                    0.0580    0.0156    1.2576 ^ u_host.u_report_queue.u_report_lo.u_macro/A_CLK
                                       -0.0866   slack (VIOLATED)

The ECO's last round buffered far clock sinks after hold was repaired, so
the repair never saw the 0.087 ns. The far sinks are now buffered after
the clock tree (``flow/sindhu_tdoa/cts_post.tcl``, procedure in
``flow/sindhu_tdoa/procs.tcl``), before the partition balance and every
hold repair, and the ECO's hold margin is 0.05 ns. A trial of this change
on the old partition views added 4 buffers after the tree and gave::

    ECO before: setup WNS -0.029 ns, hold WNS -0.099 ns
    ECO after:  setup WNS 0.000 ns, hold WNS 0.042 ns, 150 nets rerouted

That trial also showed the procedure counting its own buffers as far
sinks at the ECO's last round (4 more buffers in front of the first 4);
buffers are no longer counted as sinks.

Sign-off checks that this pass settled
--------------------------------------

- ``lvs`` at the partition passed on the rebuilt r15 layout (11 items,
  193 s), and so did its cell comparison at the chip: the cells that the
  check found only in the GDS in r16 were gone once the GDS and database
  came from one run. The chip's lvs then waits only for a passing
  partition run on the same GDS.
- ``drc`` at the partition passed on the rebuilt r15 GDS, run alone with
  one job (1,997 s); density is not checked there.
- ``equiv`` and ``rtl`` at the chip passed once ``[[inserted]]`` holds the
  partition's ``scan_in`` pins at 0, as synthesis ties them: in function
  mode the chip's ``scan_en`` is low and the partition reads no
  ``scan_in``. ``rtl`` notes that 113 of 6,574 compare points (the
  tracker multiplier's) rest on 20,000 random cycles, not on a proof.

Whole sign-off on 1885e4a and 988b7d4
-------------------------------------

The stream-out read the design's own earlier GDS whenever one was in the
build folder (it looks up a GDS for every cell name, the top's too), and
merged its cells into the new top: a rerun of the chip's GDS stage sealed
and filled a GDS that already held a seal ring and fill, and the
partition's GDS, streamed over an earlier one, held every cell twice in
the same place. The stream-out now skips the design's own name, and the
chip's GDS stage streams afresh, since it leaves its filled result in
``final.gds`` (commit 988b7d4). Both GDS were streamed again and both
whole runs repeated on them; the verdicts and items below are those of
the repeated runs, which match the first ones item for item.

``signoff run signoff/rx_core.toml -j 6 --record`` and then
``signoff run signoff/sindhu_tdoa.toml -j 6 --record``, one level at a
time, each with its DRC inside the run (no memory trouble this way).

``rx_core``: SIGNOFF OPEN. 26 checks pass (lock, design, size, structure,
placement, crossings, antenna, equiv, grid, bench, parasitics, corners,
coverage, routing, power, macros, exceptions, clocks, constrained, sdc,
lvs, ir, gatesim, rtl, drc, mutants); open::

    fail setup/func/slow_1p08V_125C: -0.89347 ns (at least 0), g_lane[2].u_lane.fold_landing_q$_DFF_PN0_/Q to g_lane[2].u_lane.energy[15]$_DFF_PN0_/D; 90 of 7731 endpoints miss
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_lag_array.g_lag[3].u_lag.lag_clock/X 16 (at most 8)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

The earlier capacitance miss on ``cir_write_data[12]`` is gone. The scan
ports meet their first scan flop directly because the chains are stitched
after placement buffered the ports; in this layout the slew repair put
buffers on ``scan_in[2]`` and ``scan_in[3]`` only.

A chip run started while the partition's run was still going failed its
lvs with "nothing shows that this macro is clean", since the partition's
report was not yet written; the chip's run is made after the partition's.

Chip: SIGNOFF OPEN. 28 checks pass, lvs, equiv, rtl, slack and
electrical among them (hold +0.011 ns); open are ``levels`` (the
partition's run is OPEN) and ``drc``, whose ten items are all fill and
density. The density deck read, over the whole die with the partition's
layout in it::

    GatPoly    Density % = 12.25%  [Min = 15.00%]
    Metal1     Density % = 34.11%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 29.21%  [Min = 35.00%,  Max = 60.00%]
    Activ 36.36%, Metal3 43.39%, Metal4 43.79%, Metal5 39.73%, TopMetal1 39.80%, TopMetal2 31.87% (within)

and Metal1 to Metal5 fall under 25% in 2, 7, 4, 3 and 9 windows of
800 um (MnFil.h). Causes found:

- The metal fill keeps out of the partition, which has no fill of its
  own, so its 1.82 mm2 carry only their routing. Global Metal2 needs about
  0.37 mm2 more, which the top's free area cannot give.
- No GatPoly fill is drawn: the chip's front-end fill step draws Activ
  squares only (18,307 squares in 0.571 mm2 of free area on the final
  GDS), and the fill cells in the rows carry no poly, so GatPoly stays at
  12.25%. About 0.17 mm2 of GatPoly filler would reach 15%.
- The 20 Metal2 and 6 Metal3 filler spacing markers (M2Fil.b, M3Fil.b,
  0.42 um) lie between squares of two neighbouring free polygons of one
  tile, for example (521.8, 1003.065; 522.8, 1004.065) and (522.765,
  1004.365; 523.765, 1005.365): ``fill_region`` aligned each polygon on
  its own. A trial that gave each tile's two ``fill_region`` passes one
  origin at the tile's corner (commit b53221b) was run through the whole
  chip sign-off, with far worse DRC: 7,873 Metal2 spacing markers and
  Metal1 to Metal3 filler shapes under 1 um and over 5 um wide. That run
  is void as a test of the origin: the GDS stage puts its filled result
  in ``final.gds``, which is also its input, so the second run sealed and
  filled a GDS that already held the first fill (a third run stopped on
  two top cells in the seal ring script). The stage now streams the
  database again before it seals and fills. The origin change is
  reverted and was not tried again; the spacing markers stay open.

What is left for DRC: fill inside the partition (at its own level, so that
its sign-off covers it) and room for front-end fill, such as rows left
free of fill cells.

Project checks on the final netlists
------------------------------------

``make check-NAME`` on the final netlists, with the SPEF of the two whole
runs above:

- scan-shift passes: chains of 1,408, 1,408, 1,407 and 1,407 stages, each
  shifts exactly (44 s of simulation); its broken input fails it.
- reset-xprop passes: 401 checks over 400 core cycles, 0 unknown values,
  on the RTL and on the final chip netlist.
- flat-timing fails: func slow setup -1.130 ns (TNS -45.4), hold -0.001 ns
  at slow, -0.023 ns at fast (top ``beat_data`` into the partition's
  ``beat_data_q``, and inside the lanes), shift fast -0.027 ns.
- clock-tree fails: core_clk insertion 2.558 to 3.570 ns (limit 3.5 ns)
  and skew 1.012 ns (limit 0.6 ns) over 5,171 registers of both levels;
  adc_clk 1.481 to 1.957 ns at the 30 ADC registers (target near 1.1 ns).
  Utilization: ``rx_core`` 74.7%, chip 55.9%. The check first stopped on
  "no adc_insertion_min": hold repair had put a buffer and seven delay
  cells between each ADC pad and its register, deeper than the six cells
  its search followed; it now follows 16.
- ir-drop fails: typical corner, activity 0.2, chip top 1.59% VDD and
  1.94% VSS against its 1.5% share; ``rx_core`` 0.29% and 0.23%; from the
  pads through the partition to a cell 1.85% and 1.94%, within 3%.
- strobe-latency with the SDF of the flat slow session: the first try
  failed, each of the eight phases running past its 1,500 s time-out. At
  zero delay plus the strobe pad's rising delay from the slow Liberty
  (4.207 ns into 10 pF) it passed: worst 14.31 core cycles (104.5 ns),
  212 to 228 s a phase (``make check-strobe-latency CHECK_SDF=
  CHECK_JOBS=8``). Run again with the SDF and a time-out of 5,400 s, each
  phase took 1,989 to 2,120 s and the check passed: worst 13.72 core
  cycles (100.2 ns) against 18, strobe_pd at sample 2919, phase 1 ps,
  with every SFD word position 0 to 4 and both strobes over eight ADC
  phases. The check's default time-out is now 3,600 s.
