Rebuild of both levels with the constant lag offsets and the pin-placed far-sink buffers
=====================================================================================

This record rebuilds both levels from synthesis with the fixes that r32
found: the lag array's base offset and each lag's lane and delay written as
the constants they are when ``LAGS`` is a multiple of 4 (with the code chip
line as a packed array), and far clock sinks measured and buffered at their
pins. It ran in a second checkout with a build folder of its own, by
``make signoff`` with ``SIGNOFF_RECORD=1``; the chip's flow was restarted
once from global route after the fault below.

``rx_core``
-----------

The partition's flow ran from synthesis to its sealed and filled GDS and
its views. The routed database met timing with the flow's extraction
(setup +0.197 ns, hold +0.020 ns), so the ECO repaired nothing and routed
the 2,695 nets on the banks' pins again. Its whole run
(``signoff run signoff/rx_core.toml -j 8 --record``):

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r33
   * - verdict
     - SIGNOFF OPEN, 26 pass; open gatesim and rtl
     - SIGNOFF OPEN, 27 pass; open gatesim
   * - setup slack (slow)
     - +0.082 ns
     - +0.197 ns
   * - hold slack (fast)
     - +0.048 ns
     - +0.020 ns
   * - rtl
     - 96 registers differ
     - pass (21 of 14,111 points rest on random cycles, the detector's
       product sums, as before)
   * - synthesized cells
     - 28,017
     - 27,731
   * - mutants
     - pass, survivors 17, 24, 100, 105
     - pass, survivors 17, 24, 101 and 106 (the same four sites: the
       draw is numbered over the changed RTL)

``gatesim`` stays open on ``test=chipreset`` alone, as listed.

Chip: a stale global route estimate
-----------------------------------

The chip's first pass stopped in its ECO:

::

    routed: setup WNS -12.013 ns (slow), hold WNS -0.029 ns (fast)
    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance hold15198

The routed chip held 26 delay cells in a row between the pad of
``adc_data[13]`` and ``adc_word[13]`` (8 in r31), and 1,893 hold cells in
all (680 in r31). They came from the global route stage's shift hold
repair, whose estimate read -5.159 ns over 169 endpoints
(``u_host.u_spi_slave.shift_out[124]`` first). On the saved database of
that stage, a fresh global route read -0.103 ns with the fast corner
loaded and -0.124 ns with both, so the estimate came from the incremental
routes that the stage's earlier repairs leave in the session, not from the
corners. The stage now routes globally again before the shift estimate, and
an estimate below -1 ns (``shift_hold_floor``) stops it instead of feeding
the repair. The restarted stage read -0.197 ns before its shift repair and
+0.043 ns after.

Chip: setup and electrical after the ECO
----------------------------------------

The restarted chip reached its GDS with 0 router markers. Its ECO repair
round left setup at -0.209 ns with the flow's extraction, on the tracker
divider (``u_host.u_tracker.state[7]`` into ``u_divider.remainder[24]``
through an o21ai_1 with a 0.588 ns edge), and the last round's buffer after
that cell mended it. Sign-off's whole run then failed two items:

::

    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst place10147/A 2.764 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst adc_word[14]$_DFF_PN0_/Q 434.5 fF (at most 300)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.075676 ns (at least 0), ...g_row[12].digit[2]$_DFF_PN0_/Q
                 to u_host.u_tracker.u_multiplier.group[159]$_DFF_PN0_/D; 5 of 4217 endpoints miss

The electrical misses are routed wires round the report SRAMs that the
global route estimate had kept inside the limits: ``adc_word[12]`` to
``[14]`` run from their pad registers on the west edge (x = 355 um, y =
1,792 um) to the ADC FIFO and a reset synchroniser's scan input 440 to 560
um east, and a buf_1 drives 550 um to the report SRAM's input buffer. The
setup misses are five multiplier endpoints that the ECO's ten-path report
did not reach. The last round now reads the failing endpoints' paths from a
report of its own and buffers each routed wire over the slew or load limit
beside its driver (``long_wire_buffer``, buf_8). The next build passed
electrical (3 weak-driver and 6 long-wire buffers) and missed setup on one
endpoint by 0.073 ns, on a sibling path through another xor2_1 (0.33 ns
edge into 24 fF), so the round now reads up to ten failing paths per
endpoint.

The clock check on this build passed: core insertion 2.635 to 3.058 ns and
skew 0.423 ns (r31: 2.874 to 3.693 ns and 0.819 ns), with the report SRAMs'
clock pins on their leaves without a far-sink buffer.

The last variant counts paths within 0.1 ns of failing with the flow's
extraction. It added no buffer beyond the three of the run before, since
the sibling path through ``_17929_`` was not that close with the flow's
extraction, and the final build misses by the same 0.073 ns on one
endpoint. The miss stays open in ``signoff/pending`` with these attempts;
a round that times the ECO with sign-off's own parasitics (read back by
``read_spef``) is the next different attempt, and was not made here.

Results
-------

Whole runs on the final builds (``--record``):

.. list-table::
   :header-rows: 1

   * - Level
     - r31
     - r33
   * - ``rx_core``
     - SIGNOFF OPEN, 26 pass; open gatesim, rtl
     - SIGNOFF OPEN, 27 pass; open gatesim
   * - ``sindhu_tdoa``
     - SIGNOFF OPEN, 28 pass; open gatesim, levels
     - SIGNOFF FAIL, 27 pass (electrical, antenna, drc, lvs, rtl, equiv,
       ir, goals among them); failed slack, setup -0.073 ns on one
       endpoint, which had no pending row when the run started; open
       gatesim, levels
   * - chip hold (fast)
     - +0.056 ns
     - +0.044 ns

Project checks (``make signoff-checks`` on the r33 builds):

.. list-table::
   :header-rows: 1

   * - Check
     - r31 builds (r32)
     - r33 builds
   * - ``clock-tree``
     - fail, 2.874 to 3.693 ns, skew 0.819 ns
     - pass, 2.635 to 3.056 ns, skew 0.421 ns; ADC pad registers 1.453
       to 1.879 ns (not judged)
   * - ``flat-timing``
     - pass
     - fail, setup -0.073 ns (func, slow) on the chip's failing endpoint;
       hold +0.020 ns (fast)
   * - ``ir-drop``
     - pass, 2.32% / 1.77%
     - pass, 2.25% VDD / 1.73% VSS
   * - ``scan-shift``
     - pass
     - pass, chains of 1,458, 1,458, 1,457 and 1,457 stages exact
   * - ``reset-xprop``, ``pad-map``
     - pass
     - pass
   * - ``strobe-latency``
     - pass, 14.72 cycles
     - pass, worst 14.72 cycles (107.5 ns) against 18 (``strobe_pd``), over
       all eight ADC phases and five word positions

``make bus-plan`` and ``make images`` were run on these builds; the tables
in the bus plan and the pictures in ``runs/`` come from them.
