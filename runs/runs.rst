Runs
====

One row for each run that decided something. Timing is setup at the slow
corner with 5% derates; hold, overflow and DRC are given once the stage
that measures them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, L = 7 to 12
     - 9f78857
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 41,235 cells at L = 8
     - r01_first_synthesis
   * - trial placement
     - 9f78857
     - ``rx_core``
     - detailed placement
     - -0.122
     - -0.466
     - not run
     - not run
     - not run
     - 78% of 1,030 x 1,610 um
     - r02_trial_placement
   * - trial placement
     - 9f78857
     - ``sindhu_tdoa``
     - detailed placement
     - +0.021
     - 0
     - not run
     - not run
     - not run
     - 53.5% chip core, die 2,590.56 x 2,370.06 um
     - r02_trial_placement
   * - mutation and test rounds
     - fcc25ac, 284ac12
     - chip bench
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 30 of 30, 19 of 20 caught
     - r03_mutation, r04_tests
   * - scan chains and clock tree
     - 465ff15
     - ``rx_core``
     - clock tree
     - +0.067
     - 0
     - +0.039
     - 
     - 
     - 81%
     - r10_rx_scan_chains_and_clock_tree
   * - first global route
     - 465ff15
     - ``rx_core``
     - global route
     - -1.737
     - -155.892
     - -0.880
     - 2,701
     - 
     - 81%
     - r11_rx_global_route_congestion
   * - first route
     - 3ad29de
     - ``rx_core``
     - GDS
     - -4.692
     - 
     - -1.573
     - 2,701
     - 35,488 router violations
     - 81%
     - r12_rx_first_route
   * - chip outline at 52%
     - 465ff15
     - ``sindhu_tdoa``
     - placement
     - +0.024
     - 0
     - 
     - 
     - 
     - core 1,913.28 x 1,689.66 um, die 2,623.68 x 2,400.30 um
     - r21_chip_outline
   * - chip route on interim views
     - 3a7558d
     - ``sindhu_tdoa``
     - GDS with seal ring and fill
     - 0.000
     - 0
     - +0.035
     - 0
     - 0 router markers
     - 52.0%
     - r23 to r25
   * - first whole sign-off
     - 3ad29de, 3a7558d
     - both
     - sign-off
     - -4.692 (``rx_core``)
     - 
     - -1.573 (``rx_core``), -0.004 (chip, shift)
     - 
     - e0ee391 (builds 1 and 2: 4e71de8 and a margin trial)
     - 
     - r30_first_signoff
   * - partition outline, fences, mouths
     - f1e8e7b
     - ``rx_core``
     - global route
     - -0.632
     - -4.265
     - +0.050
     - 0
     - 
     - 1,222.08 x 1,493.10 um, 74%
     - r13_rx_outline_and_mouths
   * - RTL freeze and outline
     - b8e1459
     - both
     - scan replacement
     - 
     - 
     - 
     - 
     - 
     - core 2,063.52 x 1,572.48 um, die 2,773.92 x 2,283.12 um, 52.00%
     - r14_rtl_freeze
   * - partition routed
     - b8e1459
     - ``rx_core``
     - GDS and views
     - -1.033
     - 
     - +0.021
     - 0
     - 0 router markers, 0 antenna violations
     - 74%
     - r15_rx_routed
   * - chip on the routed partition, GDS, whole sign-off
     - 932e8a0
     - ``sindhu_tdoa``
     - GDS, sign-off without DRC
     - 0.000 (ECO), -1.204 flat
     - 
     - +0.007 (ECO); sign-off -0.129 (slow), -0.087 (fast)
     - 0
     - 0 router markers; DRC not finished
     - 52.00%
     - r16_chip_on_routed_partition
   * - partition setup attempts
     - 932e8a0 (copy)
     - ``rx_core``
     - detailed route, ECO
     - -0.988 (lane copies), -0.300 (sizing ECO, not routed)
     - -20.372 at global route (lane copies)
     - 
     - 0
     - ECO route stuck at 26 markers
     - 
     - r17_rx_setup_attempts
   * - rebuild of 6136ec7 (empty build folder)
     - 6136ec7
     - both
     - GDS; partition lvs and drc
     - -1.033 (``rx_core``); chip 0.000 (ECO)
     - -0.632 at global route (``rx_core``)
     - +0.021 (``rx_core``); chip +0.007 (ECO)
     - 0
     - ``rx_core`` drc and lvs pass
     - 74%
     - r18_slew_repair_and_far_sinks
   * - repair slew 0.6 ns at every stage
     - 6136ec7 (copy)
     - ``rx_core``
     - global route
     - -0.033 (placement)
     - 
     - 
     - 93
     - 
     - 
     - r18_slew_repair_and_far_sinks
   * - repair slew 0.6 ns at global route
     - 1885e4a
     - ``rx_core``
     - GDS, views, whole sign-off
     - -0.129 (global route), -0.893 (routed)
     - -0.735 (global route)
     - +0.002
     - 0
     - 0 router markers; drc passes
     - 75%
     - r18_slew_repair_and_far_sinks
   * - wire capacitance scaled to the extraction
     - 1885e4a (copy)
     - ``rx_core``
     - global route
     - -0.757 (placement), -1.020 (tree)
     - -7.144 (placement)
     - 
     - 748
     - 
     - 73%
     - r18_slew_repair_and_far_sinks
   * - chip on the partition of 1885e4a, whole sign-off of both levels
     - 1885e4a (GDS and whole runs of 988b7d4)
     - both
     - GDS, whole sign-off, project checks
     - chip 0.000 (ECO), sign-off met; flat -1.130
     - flat -45.444
     - chip +0.011 (sign-off); flat -0.023 (fast)
     - 0
     - chip: fill and density rules only (r18)
     - chip 55.9%, ``rx_core`` 74.7%
     - r18_slew_repair_and_far_sinks, r18_worst_paths
   * - VSS strap at the partition's west edge, check on the pad-to-cell chain
     - 34514de
     - ``sindhu_tdoa``
     - final database, sign-off ``ir`` and ``timing``, ``ir-drop``
     - -0.015 (sign-off, func slow)
     - -0.015
     - +0.043 (sign-off)
     - 0
     - not run
     - 
     - r28_ir_chain
   * - fill of the partition, GatPoly fill, metal fill rework
     - 5103e2f
     - both
     - GDS, DRC and LVS
     - 
     - 
     - 
     - 
     - chip: density, filler spacing and front-end decks pass, back-end deck not finished; ``rx_core`` DRC and LVS and chip LVS pass
     - 
     - r26_fill_and_density
   * - core clock balanced on the partition's views, three chip builds
     - e0ee391 (builds 1 and 2: 4e71de8 and a margin trial)
     - ``sindhu_tdoa``
     - GDS, sign-off timing and clocks, clock check
     - sign-off -0.084 (one SRAM read path, build 3)
     - 
     - +0.035 (sign-off, build 3)
     - 0
     - 0 router markers
     - chip 55.8%
     - r27_clock_budget
   * - fold lane control copies and history register
     - 9e118e9
     - ``rx_core``
     - routed, extracted (ECO stage, repair off)
     - -0.287 (routed), -0.441 (global route), +0.023 (placement)
     - -6.120 (global route)
     - -0.060 (routed); +0.045 (global route)
     - 0
     - 0 router markers
     - 76%
     - r19_lane_pipeline
   * - lag clock fanout and scan port buffers
     - c5b83d8
     - ``rx_core``
     - final; electrical and timing sign-off
     - -0.141 (global route), -1.067 (sign-off)
     - -0.660 (global route), -22.86 (sign-off)
     - +0.020 (sign-off, fast)
     - 0
     - 0 router markers
     - 
     - r20_rx_electrical
   * - detector mapped alone; closure run with ``make signoff``
     - 15ba2c6
     - both
     - GDS, whole sign-off, project checks
     - ``rx_core`` +0.076; chip -0.396; flat -0.410
     - flat -1.816
     - ``rx_core`` -0.020 (fast); chip -0.155 (shift, slow); flat -0.047 (func, fast)
     - 0
     - chip and ``rx_core`` drc pass
     - chip 56.4%, ``rx_core`` 75.8%
     - r29_closure_run
   * - hold ECO at both levels, read fence, chains removed on the routed chip, ECO last round
     - 888080d
     - both
     - partition GDS and whole sign-off; chip GDS, slack and electrical sign-off
     - ``rx_core`` +0.082; chip 0 (lockup latches), all endpoints met
     - 0
     - ``rx_core`` +0.048; chip +0.056 (shift repaired)
     - 0
     - 0 router markers
     - 
     - r31_hold_eco_and_read_fence
   * - project checks on the r31 builds; flat timing with sign-off's Liberty; rtl trials on the synthesized partition
     - 1e8c6dc
     - both
     - project checks on the final builds; ``rtl`` on ``1_synth`` (trial)
     - flat 0.000 (lockup latches); -0.125 with the kit's Liberty 0.1.4
     - flat 0.000
     - flat +0.048 (fast)
     - 
     - 
     - clock check fails: insertion 3.693 ns, skew 0.819 ns
     - r32_checks_and_causes
   * - both levels rebuilt: constant lag offsets, far sinks at their pins, fresh global routes before the shift estimate, ECO last round for long wires and weak drivers
     - d12daf1
     - both
     - GDS of both levels, whole sign-off runs, project checks
     - ``rx_core`` +0.197; chip -0.073 (one endpoint); flat -0.073
     - chip -0.073
     - ``rx_core`` +0.020; chip +0.044; flat +0.020
     - 0
     - chip and ``rx_core`` drc pass
     - chip with both levels 57.2%, ``rx_core`` 75.5%
     - r33_rebuild
   * - tests for the partition's mutant survivors (17, 24, 101, 106)
     - 5fd4e27
     - both
     - bench and mutants only
     - 
     - 
     - 
     - 
     - 
     - 
     - r34_mutant_tests
   * - rebuild from an empty build folder; chip ECO closing rounds with the routed extraction and useful skew
     - 3b6599f
     - both
     - GDS of both levels, whole sign-off runs, project checks (``make signoff``)
     - ``rx_core`` +0.197; chip +0.011 (registers), 0.000 (lockup latches); flat 0.000
     - 0
     - ``rx_core`` +0.020; chip +0.044; flat +0.020
     - 0
     - chip and ``rx_core`` drc pass
     - cell area 333,550 um2 (chip top) and 565,130 um2 (``rx_core``), sign-off's figures
     - r35_eco_closing_rounds
   * - tests for the partition's seed 2 survivors (105, 111, 28)
     - 88adfb6
     - both
     - bench and mutants only
     - 
     - 
     - 
     - 
     - 
     - 
     - r36_seed2_tests
   * - shift enable qualified by ``test_mode`` at both levels (``rx_core`` gains ``test_mode``); far-sink buffering skips antenna diodes
     - c450324, 4a21a1d
     - both
     - GDS of both levels, whole sign-off runs, project checks (``make signoff``)
     - ``rx_core`` +0.192; chip +0.024 (registers), 0.000 (lockup latches); flat 0.000
     - 0
     - ``rx_core`` +0.047; chip +0.044; flat +0.044
     - 0
     - chip and ``rx_core`` drc pass
     - cell area 335,887 um2 (chip top) and 559,839 um2 (``rx_core``), sign-off's figures
     - r37_scan_enable_and_signoff
   * - chip clock tree: the read channel's leaves get branch buffers inside the channel, far late sinks get a leaf copy; ECO keeps a rebuffer chain's last cell where removal breaks fanout
     - adcedd2, 28854ab
     - chip (partition unchanged)
     - GDS of both levels, whole sign-off runs, project checks (``make signoff``)
     - ``rx_core`` +0.192; chip +0.031 (registers), 0.000 (lockup latches); flat 0.000
     - 0
     - ``rx_core`` +0.047; chip +0.048; flat +0.047
     - 0
     - chip and ``rx_core`` drc pass
     - cell area 334,713 um2 (chip top) and 559,839 um2 (``rx_core``), sign-off's figures; clock skew 0.476 ns over both levels
     - r38_read_channel_clock
   * - release check: hand-off, ``make signoff`` and ``--release`` repeated on the commit that completes the documents (no stage rebuilt)
     - 6bcf402
     - both
     - whole sign-off runs, project checks, hand-off, release runs
     - ``rx_core`` +0.192; chip +0.031 (registers), 0.000 (lockup latches); flat 0.000
     - 0
     - ``rx_core`` +0.047; chip +0.048; flat +0.047
     - 0
     - chip and ``rx_core`` drc pass
     - as r38 (all 27 recorded figures equal)
     - r39_release_check
   * - partition ECO stage repeated from the signed-off routed database (three full runs compared, six probes to the first route after repair)
     - 2cf2af5
     - ``rx_core``
     - ECO stage
     - +0.192 (r38, r40), +0.190 (r39)
     - 0
     - +0.047, +0.052, +0.046
     - 0
     - not run
     - as r38
     - r40_eco_repeat
   * - release 1.1 ECO: scan branches of the board output registers buffered on 1.0's final chip database
     - b01a2d8
     - chip
     - ECO, sealed and filled GDS, whole sign-off, project checks
     - 0.000 (lockup latches); ``irq`` output +1.861
     - 0
     - +0.048
     - 0
     - chip drc passes
     - 3 cells added, 6 nets rerouted; cell area 334,737 um2
     - r41_eco1
   * - release 1.1 timed on the kit's Liberty 0.1.4, nothing edited
     - f5cf239
     - both
     - timing group of sign-off on 1.1's files, partition views on 0.1.4
     - -0.049 (``rx_core``), -0.193 (chip)
     - -0.076, -1.767
     - +0.016, +0.021
     - 0
     - not run
     - as r41
     - r42_lib014_measure
   * - release 1.2 ECO: two gates resized in ``rx_core``, 32 useful-skew clock buffers and three sized cells in the chip, on 0.1.4
     - f5cf239
     - both
     - ECO, partition views on 0.1.4, sealed and filled GDS, whole sign-off on 0.1.4, timing on 0.1.3, project checks
     - +0.032 (``rx_core``); chip 0.000 (lockup latches), +0.008 at a register
     - 0
     - +0.016, +0.021
     - 0
     - drc passes at both levels
     - chip 35 cells changed, 86 nets rerouted; cell area 335,040 um2
     - r43_eco2
   * - release checks: ``make signoff`` (1.0) and ``make eco-signoff`` (1.1) whole, ``signoff run --release`` on 1.2, the ECO router's untouched nets, 1.0's strict antenna deck, the strobe check's SDF corrected
     - 185c17c, 18b5e9d
     - both
     - no stage rebuilt; whole sign-off runs, project checks
     - +0.192 (``rx_core``), 0.000 (chip, lockup latches), as r38; 1.2 as r43
     - 0
     - +0.047, +0.048; 1.2 +0.016, +0.021
     - 0
     - drc passes at both levels
     - as r38, r41 and r43
     - r44_release_checks
   * - new layout of both levels from the mended RTL (SPI frame block, SFD entries on three quarters) on the kit's Liberty 0.1.4, with useful skew at the ECO stage
     - bb46ea7
     - both
     - ``rx_core`` sealed and filled GDS, views and whole sign-off; chip through its ECO stage
     - +0.036 (``rx_core`` sign-off); chip -0.557 after the ECO's sizing (flow extraction), tracker divider and multiplier
     - 0
     - +0.013 (``rx_core``)
     - 0
     - ``rx_core`` drc passes; ``rx_core`` SIGNOFF FAIL on one bank address pin's slew (0.596 ns against 0.5952)
     - ``rx_core`` 28,469 cells, 613,394 um2
     - r45_new_layout
   * - new layout: the chip's synthesis with its prefix carries, clock detours stopped at global route, diodes at every report SRAM input, the partition's ECO with two skew buffers a register, the metal fill's narrow strips filled
     - e6c3fb0
     - both
     - sealed and filled GDS of both levels, views, whole sign-off at both levels, project checks
     - +0.035 (``rx_core``); chip 0.000 ns at the scan lockup latches
     - 0
     - +0.032 (``rx_core``), +0.054 ns (chip)
     - 0
     - drc passes at both levels (Metal2 density after the fill change)
     - ``rx_core`` 28,469 cells, 613,330 um2; chip top 18,701 synthesized
     - r46_layout
   * - new layout of both levels from synthesis with the PD age held at 255, and a diode at every gate within 10% of an antenna limit
     - ebdd9d9
     - both
     - ``rx_core`` sealed and filled GDS, views and whole sign-off; chip sealed and filled GDS and whole sign-off
     - +0.078 (``rx_core``); chip 0.000 at the scan lockup latches
     - 0
     - +0.018 (``rx_core``); chip -0.006 at a report SRAM data input
     - 0
     - drc passes at both levels; chip SIGNOFF FAIL on that hold miss and a 162 ps clock edge at ``strobe_pd_out`` (limit 150 ps)
     - ``rx_core`` 28,509 cells, 612,206 um2
     - r47_pd_age
   * - the chip again from its tree: the board outputs' registers on a buffer of their own, closing rounds that mend hold under the margin
     - 2fe1d45
     - chip
     - sealed and filled GDS, whole sign-off, project checks
     - 0.000 at the scan lockup latches
     - 0
     - +0.031
     - 0
     - drc passes
     - chip top 18,701 synthesized, 352,785 um2
     - r47_pd_age
