Chip on the routed partition, GDS and whole sign-off
=====================================================

The chip was taken through the flow on the views of the routed partition
of r15 (``make rx_core-abstract``, then ``THREADS=8 make sindhu_tdoa-final
sindhu_tdoa-gds``). The views written again in this session came out with
the same content as those the chip's synthesis-to-route run had already
read, so only the ECO, finishing and GDS stages ran again.

Flow figures
------------

From the flow's own reports (``build/sindhu_tdoa/reports``)::

    global route: overflow 0, setup WNS -0.533 ns, TNS -3.398 ns (slow), hold WNS 0.048 ns (fast)
    router markers 0
    before: setup WNS -0.173 ns, hold WNS -0.112 ns
    after: setup WNS 0.000 ns, hold WNS 0.007 ns, 36 nets rerouted
    signal nets without wires 0

The ECO's detailed route ended with 0 markers and its antenna check with
0 net violations.

Metal fill
----------

The kit's metal filler, run on the sealed chip, was killed by the kernel
twice (exit 137)::

    Out of memory: Killed process 1100 (klayout.bin) total-vm:89419436kB, anon-rss:46662240kB

It works on the whole die at once, with the partition's metal read flat.
``flow/sindhu_tdoa/metal_fill.py`` now draws the same kind of fill tile by
tile (200 um tiles): 1 um squares and larger squares on Metal1 to Metal5 and
5 x 10 um bars on TopMetal1 and TopMetal2, at the spacings of the metal
filler rules. A trial on single tiles inside the partition read 2.3 to
4.8 million Metal1 shapes a tile (34 to 60 s) and placed no fill there, so
the partition, the SRAMs and the pads are kept out by their outlines and
their shapes are not read. The step took 5 minutes and 1.0 GB::

    Met1 fill: 999 instances in 101 tiles
    Met2 fill: 10020 instances in 103 tiles
    Met5 fill: 8636 instances in 100 tiles
    TM1 fill: 284 instances in 84 tiles
    TM2 fill: 288 instances in 91 tiles
    Activ fill: 400 squares in 0.026 mm2 of free area

Whether the densities meet the kit's rules is for the DRC check, which had
not finished (below). The Activ fill found far less free area than in the
chip of r25 (0.562 mm2), since the finished chip now has filler cells in
every row.

Whole sign-off
--------------

``signoff run signoff/sindhu_tdoa.toml -j 8 --out build/signoff/sindhu_tdoa.full``
and ``signoff run signoff/rx_core.toml -j 6 --out build/signoff/rx_core.full``
on the databases and GDS of commit 932e8a0. The partition's run ended
with exit 137: the kernel killed its DRC decks (klayout, 18 to 32 GB
each) while both levels' DRC ran at once beside the project's checks. The
chip's run was still in DRC when the session ended. Neither reached a
verdict line; one level's DRC at a time is the rule for the next run.

``rx_core`` (27 checks reported): lock, design, size, structure, placement,
antenna, grid, crossings, macros, equiv, bench, parasitics, corners,
exceptions, clocks, constrained, sdc, coverage, power, routing, ir, gatesim,
mutants and rtl pass; slack, electrical and lvs are open::

    fail setup/func/slow_1p08V_125C: -1.0334 ns (at least 0), fold_set$_DFFE_PN0P_/Q to g_lane[0].u_lane.energy[12]$_DFF_PN0_/D; 128 of 7731 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst cir_write_data[12]$_DFF_PN0_/Q 344.6 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_lag_array.g_lag[3].u_lag.lag_clock/X 16 (at most 8)
    fail gds/cells: 66062 cells differ between the GDS and the database: only the GDS has a sg13g2_fill_8 at (168.96, 807.12) ...

Chip (27 checks reported): lock, design, size, placement, structure, grid,
antenna, crossings, bench, parasitics, corners, constrained, macros, sdc,
exceptions, power, coverage, ir, routing, gatesim and mutants pass; clocks
fails only because its pending row no longer matches a miss (the row is
removed); electrical, slack, lvs, equiv and rtl are open::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_host.u_report_queue.u_report_hi.u_macro/A_DIN[42] 0.7139 ns (at most 0.5952)
    fail hold/func/slow_1p08V_125C: -0.12883 ns (at least 0), u_host.push_report[26]$_DFFE_PN0P_/Q to u_host.u_report_queue.u_report_lo.u_macro/A_DIN[26]; 22 of 4194 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.086647 ns (at least 0), u_host.push_report[58]$_DFFE_PN0P_/Q to u_host.u_report_queue.u_report_lo.u_macro/A_DIN[58]; 32 of 4194 endpoints miss
    fail gds/cells: 86210 cells differ between the GDS and the database: only the GDS has a sg13g2_antennanp at (1144.08, 1200.07) ...
    fail macros: 4 of 639 macro inputs differ from the synthesised netlist: u_rx_core/scan_in[0] ... u_rx_core/scan_in[3]
    error registers: 137 of 1985 registers' next states are undecided ... u_host.u_tracker.u_multiplier.group[100] ...

The chip's setup is met in both modes at every corner. The hold misses sit
at the report SRAMs' data pins and are seen at the slow corner as well: the
flow's ECO repaired hold with margin 0.02 ns at the fast corner only.

The first try of this run stopped at once on the top's ``[[inserted]]``
entry, which named the partition's pins (``u_rx_core/scan_in*``); signoff
matches only the chip's ports there. The entry is back to the chip's scan
ports, and the partition's scan inputs stay open under equiv and rtl.

Project checks on the final netlists
------------------------------------

``make -k checks`` with both final netlists and the SPEFs of the two whole
runs:

- reset-xprop: passes on the RTL and on the final chip netlist (401
  checks over 400 core cycles, 0 unknown values).
- flat-timing: fails. Both final netlists and SPEFs in one session a mode
  and corner::

      mode   corner  setup WNS   setup TNS   hold WNS   hold TNS
      func   slow       -1.204     -82.376     -0.158     -2.060
      func   typ         0.000       0.000     -0.105     -1.628
      func   fast        0.000       0.000     -0.107     -2.761
      shift  slow        0.000       0.000     -0.158     -2.061
      shift  typ         0.000       0.000     -0.105     -1.629
      shift  fast        0.000       0.000     -0.107     -2.869

- strobe-latency, scan-shift, clock-tree and ir-drop had not finished when
  the session ended; their rows in ``signoff/pending`` keep the earlier
  figures and say so.

What went unchecked
-------------------

DRC at both levels, the strict antenna deck on the chip's GDS, and the four
project checks named above. The cause of the GDS-only cells in both lvs
checks was not found.
