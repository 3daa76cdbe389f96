Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone. Each review worked concrete cases through the plan and kept
only faults shown with a failing case. The first round gave DR-1 to DR-11 and
the plan was fixed before the RTL was written. The second round gave R2-1 to
R2-5, and the specification was changed for each case that held. The tables
name the bench run (``test=NAME``) or the flow run planned for each row, and
the last section gives the run or check that now covers it with its result.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Reading F[k] on the beat costs two cycles (5.3 ns SRAM access at the
       slow corner, then the register beside the bank) before the lane
       product. With the late second beat of a word the strobe path reaches
       20.2 cycles against 18.
     - high
     - Lanes read the history two addresses ahead of the beat. The FIFO read
       side and gearbox sit against the partition edge, so one beat station
       is enough, and the detector sits under the strobe pads with one
       station to the pad register. Budget 17.2 cycles.
     - ``test=align`` checks every strobe against the bound at all five word
       positions; the netlist latency simulation with the clock phases swept
       comes with the routed netlist.
   * - DR-2
     - 1,024 folded symbols at full scale give a peak tap of 65,536, twice the
       16-bit CIR word. A fixed shift leaves a 64-symbol blink with a peak of
       8 LSB.
     - high
     - Each frame's sums are shifted right by max(0, ceil(log2 N) - 6) and
       saturated, and the shift is reported in the quality word.
     - ``test=long`` with 64, 1,024 and 4,096-symbol preambles at full scale.
   * - DR-3
     - With the transmitted boundary 128 samples after a grid boundary, two
       accumulators match the same SFD. The second fires later, drops a false
       frame and pulses ``strobe_sfd`` again.
     - medium
     - After an SFD detect every accumulator is ignored for 127 beats and
       every sign history is cleared (see R2-5 for why the lockout no longer
       ends at the fold restart).
     - ``test=align`` sweeps the transmitted boundary over every lane and
       quarter symbol: one strobe of each kind, one report, no drop.
   * - DR-4
     - With ``FOLD_WINDOW`` 16, PD on the sixteenth symbol is known only
       after the restart has overwritten the first words of the next symbol.
     - medium
     - A restart runs from grid beat 8 to grid beat 7 of the next symbol and
       is cancelled if the window's last decision raised PD.
     - ``test=window``, folded result compared with the model.
   * - DR-5
     - At 20 MHz the first read bit leaves 25 ns after the last address bit,
       before the request can reach the core and return.
     - medium
     - One turnaround byte after every read address, and the head report kept
       prefetched.
     - ``test=spi`` with reads at several SCK phases and back-to-back report
       reads; every report read of every run.
   * - DR-6
     - The receive-path reset cleared only the FIFO read pointer, so after
       release the reader found stale words. Disabling the receiver is the
       mirror case.
     - high
     - Either control resets both FIFO sides. The read side waits for the
       write side's release through a synchronizer, overflow is ignored in
       reset, and only the read side waits.
     - ``test=rxreset`` (reset and disable in mid-traffic, ``adc_clk``
       stopped during the reset, first reports after release compared with
       the model).
   * - DR-7
     - The reset bit, the receiver enable and the reset synchronizers are scan
       flops, so shifting a 1 or a 0 through them clears the chains.
     - high
     - In ``test_mode`` every reset comes straight from ``rst_n``, and the
       reset bit, the enable hold and the chip-select clear are blocked.
     - The scan shift simulation of every chain on the final netlist, with
       ``spi_cs_n`` high (comes with scan stitching).
   * - DR-8
     - A reset synchronizer on SCK releases only at the second SCK rise of the
       next frame, so the first write after reset lands on the wrong register.
     - medium
     - The SPI frame logic is held clear while the core reset is asserted or
       ``spi_cs_n`` is high and released by the falling edge of ``spi_cs_n``,
       timed as recovery against the first SCK rise.
     - ``test=chipreset`` and ``test=rxreset`` (access right after each
       reset); recovery slack in sign-off timing.
   * - DR-9
     - With the queue full, the tracker stalls and the next result from
       ``rx_core`` is lost uncounted.
     - medium
     - A set stays busy until the tracker takes its result, so later frames
       are dropped and counted at the swap, and ``QUEUE_FILLED`` records it.
     - ``test=queuefull`` (drop count, sticky bit, drain in order).
   * - DR-10
     - The strobe and ``irq`` pads' Liberty load limit (2.10 pF for 16 mA,
       2.63 pF for 30 mA) is below the 10 pF board load.
     - medium
     - ``sg13g2_IOPadOut30mA`` (tables to 30 pF, about 4.1 ns into 10 pF) and
       the outside pins listed as macro pins with that reason.
     - Sign-off timing at the chip level (electrical and the output budgets).
   * - DR-11
     - The die was the core plus the pad row only, so the bond pads would lie
       on the seal ring.
     - high
     - Die = core + 2 x (35 + 180 + 140) um.
     - The floorplan check in CI; the chip's DRC with seal ring and fill.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With two accumulators half a symbol apart, one may end 64 samples
       after the transmitted SFD end while the other ends 3/8 symbol before
       it. The early one sees 3/8 of the previous symbol, so no threshold
       reads its SFD right, and the late one is 17.6 cycles late: the strobe
       comes about 34 cycles after the deciding sample.
     - high
     - Four accumulators a quarter symbol apart (ends at grid beats 126, 30,
       62, 94), so one ends at the transmitted end or up to 128 samples
       before it. Its entries are taken on the window's last three quarters,
       which hold one symbol alone, and an earlier window whose first quarter
       of those three carries the symbol before reads as mixed. The latency is measured from the transmitted symbol, not the
       grid.
     - ``test=align`` at every lane and quarter-symbol offset and all five
       word positions; ``test=sfdalign`` at the reset settings with the SFD
       end 64 to 124 samples after a window end, and at ``SFD_THRESHOLD`` 2
       over 39 alignments.
   * - R2-2
     - PD without an SFD (a collision) leaves PD up and folding goes on, so
       the next blink from another tag folds into the old one and its channel
       estimate holds both; it also gets no PD strobe.
     - high
     - PD is held until an SFD detect or ``SFD_TIMEOUT`` symbols. On time-out
       the fold restarts, the sign histories are cleared and PD is armed
       again.
     - ``test=nosfd`` (a lost SFD, then a good blink from another tag).
   * - R2-3
     - The SPI frame logic is cleared while ``spi_cs_n`` is high, but a write
       crosses by a handshake. Chip select may rise 25 ns after the last
       rise, before the core has taken the request, and the clear removes it.
     - medium
     - The request toggles and their held address and data are outside the
       chip-select clear and reset only with the core domain, and the core
       completes the transfer with no further SCK edge.
     - Every bench write raises ``spi_cs_n`` at the SCK fall after the last
       rise, so every run covers it; ``test=spi`` reads each write back.
   * - R2-4
     - Disabling the receiver stops the sample count, but the tracker kept
       its offset, so later reports were wrong by the disabled time and
       unmarked.
     - medium
     - A stopped beat stream (disable, stopped ``adc_clk``) is a time loss:
       ``rx_core`` aborts the fold and pulses ``time_lost``, the tracker
       starts afresh, and reports are marked unsynchronized until two new
       beacons.
     - ``test=timelost`` (receiver disabled for 1 ms after the tracker
       converged).
   * - R2-5
     - A transmitted boundary midway between accumulator ends lets both
       match; the lockout that ended at the fold restart in the same set let
       the second accumulator fire about 70 cycles later.
     - medium
     - The lockout is defined apart from the fold: 127 beats after the
       detect, with every sign history cleared.
     - ``test=align`` at the midway alignment with the other set free and
       busy.

Notes that needed no change
---------------------------

* At L = 6 a frame takes over 11,000 cycles before the first-path search,
  too close to the 12,000-cycle spacing, so L runs from 7 to 12.
* ADC capture is judged by the port budgets of sign-off (1.0 to 4.5 ns at
  the pads). The forwarded clock's insertion to the pad registers, planned
  near 1.1 ns, is reported by the clock check but not judged.
* The FIFO pointer round trip is about 53 ns, so the writer sees at most 6 of
  8 entries in use.

Covering runs and results
-------------------------

The results below come from the whole sign-off runs of both levels and the
project checks of record r38 (``make signoff`` on commit 28854ab, the build
that release 1.0 signs off), whose RTL, testbench and cases are those of the
RTL freeze with the lag array change of r33, the checks of r34 and r36, and
the partition's ``test_mode`` input of r37, which only the flow's scan
enable gate reads. The r38 changes are in the chip's clock tree and ECO
stages only. Both whole runs
end SIGNOFF PASS: every bench run passes gate simulation of the
synthesized and final netlists, ``test=chipreset`` included, since the scan
flops shift only while ``test_mode`` is high as well.

A bench result of pass means that the run passed in the RTL testbench at
both levels (``bench``) and in gate simulation of the synthesized and final
netlists from three random starts and from all ones (``gatesim``). Each run
checks its reports against the model and every strobe against the 18-cycle
bound. The mutation runs pass at both levels, which shows that the bench fails on
a wrong design. The chip's control draw leaves mutant 104, and since the
new checks of r34 the partition's draw catches every mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Finding
     - Covering run or test
     - Result (r38)
   * - DR-1
     - ``test=align`` and every other bench run. Strobe latency check on the
       final netlist with the slow corner's SDF, eight ``adc_clk`` phases and
       five word positions.
     - Pass. Bench worst 15.74 cycles (``strobe_pd``) in ``test=align`` and
       16.11 in ``test=queuefull``. Final netlist worst 14.72 cycles (107.5 ns) over all eight ADC phases against 18 (that run applied no SDF delay and no pad delay, r44; at most 16.09 cycles with sign-off's 10 ns output budget; with the SDF's cell delays applied, 15.66 cycles on release 1.2 and 15.68 on 1.0).
   * - DR-2
     - ``test=long``: full-scale preambles of 64, 1,024 and 4,096 symbols,
       then 8,300 symbols that saturate the fold in every lane, and a fold
       whose peak tap clips at +32767.
     - Pass. Sign-off coverage shows that no run reaches the negative clip
       of the CIR scaling (``rtl/rx/rx_cir_scale.sv`` line 15).
   * - DR-3
     - ``test=align``: SFD boundaries at all 16 lane and quarter-symbol
       places, and a case in which a decision inside the lockout would raise
       PD (checked when the case is generated).
     - Pass. 25 strobes of each kind, 23 reports, and the two planned drops.
   * - DR-4
     - ``test=window``: PD on accumulator 0 in the last pass of an 8-pass
       fold window.
     - Pass.
   * - DR-5
     - ``test=spi`` (reads at several SCK phases, back-to-back report reads)
       and ``test=csabort``, with every report read of every run.
     - Pass. ``test=spi`` makes 1,214 SPI frames and 568 register reads.
   * - DR-6
     - ``test=rxreset``: reset and disable in mid-traffic, the FIFO filled by
       bursts, receive-path resets with ``adc_clk`` stopped.
     - Pass.
   * - DR-7
     - Scan shift check on the final netlists in shift mode with
       ``spi_cs_n`` high, and its broken input.
     - Pass. Chains of 1,458, 1,458, 1,457 and 1,457 stages shift exactly,
       and the broken input fails the check.
   * - DR-8
     - ``test=chipreset`` and ``test=rxreset`` (access right after each
       reset). Chip sign-off recovery and removal timing.
     - Pass. ``spi_cs_n`` recovery +3.690 ns at the slow corner and removal
       +0.335 ns at the fast corner.
   * - DR-9
     - ``test=queuefull``: 268 frames, reads stopped after the first eight.
     - Pass. 268 reports drained in order.
   * - DR-10
     - Chip sign-off electrical and output timing, with the three pads
       listed as board-facing pins.
     - Pass. Load 10 pF within the 30 pF tables at every corner, output
       setup +0.652 ns (``irq``), +1.867 ns (``strobe_pd``) and +1.703 ns
       (``strobe_sfd``) at the slow corner.
   * - DR-11
     - Floorplan check of the chip on its placed database (CI runs the
       partition's only, so it was run on the r38 database for this
       table). Chip DRC with seal ring and fill in sign-off.
     - Margins 355.20 um (west, east) and 355.32 um (south, north) against
       355 um: pass. Chip DRC with seal ring and fill: pass (3 of 3 groups).
   * - R2-1
     - ``test=align`` at all 16 places with both strobes on all five word
       positions; ``test=sfdalign`` at the reset settings with the SFD end
       64 to 124 samples after a window end, and at ``SFD_THRESHOLD`` 2
       over 39 alignments. Strobe latency check as for DR-1, now counted
       from the transmitted SFD end.
     - The release figures (r38) came from the whole window, which left
       strobe_sfd 26 to 33 cycles late at those alignments. In r45, on the
       entries of the last three quarters, ``test=sfdalign`` passes (worst
       12.55 cycles from the SFD end; it fails on the previous RTL); the
       gate-level check has not run on the new layout.
   * - R2-2
     - ``test=nosfd``: a blink whose SFD is lost, then a blink from another
       tag.
     - Pass. Two PD strobes and one SFD strobe.
   * - R2-3
     - Every bench write raises ``spi_cs_n`` at the SCK fall after the last
       rise. ``test=spi`` reads each write back, and ``test=csabort`` raises
       chip select in mid-frame.
     - Pass.
   * - R2-4
     - ``test=timelost``: tracker converged, receiver disabled for 137,000
       core cycles, ``adc_clk`` paused without a reset.
     - Pass.
   * - R2-5
     - ``test=align``: a blink that arrives while the other set is busy and
       is dropped, and two blinks back to back with the lockout case above.
     - Pass.

The notes that needed no change have these results:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Note
     - Covering run or check
     - Result (r38)
   * - Frame cycles at L = 8
     - ``test=workload`` at the 12,000-cycle spacing
     - 8,251 cycles at most over its eight frames
   * - ADC capture hold
     - Chip sign-off hold on ``adc_data``. Clock tree check for the
       insertion at the ADC registers.
     - Hold met, +2.177 ns at the fast corner. The insertion is 1.446 to 1.804 ns,
       not near 1.1 ns. The clock tree check reports it without judging it,
       since the port budgets judge the ADC inputs.
   * - FIFO fill of 6 of 8 entries
     - None. No run measures the fill level in normal traffic, and the
       bursts of ``test=rxreset`` overflow the FIFO on purpose.
     - Not covered.
