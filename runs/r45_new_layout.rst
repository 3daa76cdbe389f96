SPI frame across the reset release, SFD entries on three quarters, a new layout
================================================================================

Two faults of the RTL were mended in this record, and both levels were laid
out again from the RTL, since the detector's change reaches far beyond
what an ECO on release 1.2's die could carry. The new flow also reads the
kit's own Liberty (revision 0.1.4), carries release 1.1's scan-branch
buffers and a diode at every long report SRAM input, and the project's
strobe latency and strict antenna checks were brought back to their
targets.

The SPI frame that began in reset
---------------------------------

``rtl/top/spi_slave.sv`` released its frame logic with
``frame_rst_n = core_rst_n && (test_mode || !spi_cs_n)``. With
``spi_cs_n`` already low, the frame logic left reset when ``core_rst_n``
rose, in the middle of a frame and at no defined point against SCK. The
locked testbench's new check in ``test=chipreset`` sends a write frame of
0x08 bytes begun while ``rst_n`` is low and releases ``rst_n`` before each
of SCK rises 2 to 17. On the previous RTL (b50435e) it failed six times::

    BENCH FAIL rst_n released half an SCK period before rise 3 of a frame that began in reset: register 20 read 20202020, expected 00000000
    BENCH FAIL rst_n released half an SCK period before rise 6 of a frame that began in reset: register 01 read 00000001, expected 00000000
    BENCH FAIL rst_n released half an SCK period before rise 9 of a frame that began in reset: register 08 read 08080808, expected 00000000
    (and at rises 11, 14 and 17)

A core-clock flop (``frame_blocked_q``) now follows ``spi_cs_n``, through
a two-stage synchronizer, while the core reset is asserted, and clears only
once ``spi_cs_n`` has been high; it holds the frame logic clear. The
synchronizer is as deep as the core reset's, so a frame whose chip select
falls after ``rst_n`` rises is never blocked, and the testbench's
first-access checks after each chip reset still pass. ``func.sdc`` bounds
``spi_cs_n`` into the core domain by its SCK input delay plus one core
cycle, and the chip's crossing waiver from the core reset's release is split
into the frame logic (released by that reset only for a frame whose
chip select fell after ``rst_n`` rose) and the toggles, held words and
acknowledge synchronizer (whose inputs hold their reset values while the
frame logic is clear), with entries of their own for the synchronizer and
the flop.

SFD entries on the window's last three quarters
-----------------------------------------------

Each of the four staggered accumulators decided its SFD sign on its whole
window. A window that ends up to 128 samples before the transmitted SFD end
holds up to a quarter of the symbol before, which at ordinary levels and the
reset threshold turned a sign, and the next window, ending up to 64 samples
after the SFD end, decided instead. At low ``SFD_THRESHOLD`` the spill kept
the zero symbols from reading zero, and most alignments lost the SFD.

At the end of accumulator a's window, accumulator a+1 holds the window's
last three quarters, and accumulators a+1 minus a+2 the first of those
quarters. The entry is now the sign of the three quarters, or mixed (a code
that matches no pattern entry) when the quarter's sign is not zero and
differs. The window that ends at the SFD end or up to 128 samples before it
holds each symbol alone in its three quarters. The rule's first form also
marked an entry mixed when the quarter read zero under a nonzero three
quarters; in the model, noisy short blinks then decided one window after
the SFD end now and then (29 samples late) or lost an entry, so the
quarter now marks an entry mixed only by a sign of its own (b0a4ca6).

``python3 -m model.sfd_statistics`` (200 single-path m-sequence blinks with
triangular pulses, 6 to 13 preamble symbols, 2.0 to 2.4 LSB, noise 0.5 LSB,
random alignments and fold phases, reset settings):

.. list-table::
   :header-rows: 1

   * - Preamble symbols
     - Blinks
     - PD but no SFD, previous detector
     - PD but no SFD, now
   * - 6, 7
     - 51
     - 19
     - 8
   * - 8, 9
     - 39
     - 7
     - 2
   * - 10 to 13
     - 110
     - 13
     - 0

The previous detector decided 73 of its 159 SFDs on a window that ended
after the SFD end (up to 80 samples after it); now every detect comes from a
window that ends 12 to 174 samples before it. The remaining losses are
blinks whose fold held too few preamble passes, or too much noise, for
their SFD symbols to reach the reset threshold (16 S / E of 16 to 20).

The testbench gained ``test=sfdalign`` (ten noisy m-sequence blinks at the
reset settings with the SFD end 64 to 124 samples after a window end, then
39 clean blinks at ``SFD_THRESHOLD`` 2 on every 13th grid sample). On the
previous RTL it fails with strobe_sfd 19 to 30 cycles late and missing
strobes; on the new RTL every run passes at both levels. ``test=align``'s
lockout pair now runs with ``SFD_PATTERN`` 0 + 0 - + 0 0 +, since with the
reset pattern no decision inside the lockout could raise PD any longer.

The strobe latency check
------------------------

``check-strobe-latency`` had counted strobe_sfd from the deciding window's
last sample and placed every SFD end on a window end with thresholds fitted
to the case. It now counts from the transmitted SFD's last sample, at the
reset settings, with eight blinks whose SFD ends lie 0 to 127 samples after
window ends on all four accumulators and five word positions.

The flow
--------

* Liberty: synthesis, every stage, the views and the project's timing
  checks read the kit's standard-cell and pad Liberty (0.1.4) instead of the
  flow platform's copy (0.1.3), as do both sign-off configurations.
* The chip's chain stage puts a ``sg13g2_buf_2`` on the scan branch of each
  board output's register, release 1.1's fix.
* The chip's global route stage puts a diode below each report SRAM input
  whose net spans more than 50 um, for the strict antenna deck's item of
  releases 1.0 to 1.2 (ratio 203.4).
* The partition's global route crashed in ``remove_buffers`` on the
  rebuffer chains (signal 11 in ``GlobalRouter::removeNet``), as the chip's
  had once; the partition now keeps the chains there too, and its ECO stage
  repairs what they cost::

      global route: overflow 0, setup WNS -0.185 ns, TNS -0.726 ns (slow), hold WNS -0.028 ns (fast)

The partition's runs
--------------------

Placement on 0.1.4 read +0.135 ns, the tree +0.073 ns, global route
-0.185 ns with the chains kept, and the routed database -0.529 ns at the
lane sum register of the detector (``u_detector.sum_product_q``, fed from
all four lanes' product registers through an eight-operand adder). The ECO
stage's sizing alone left -0.141 ns there; its own estimate after sizing
read +0.036 ns, so a first form of the new useful-skew step, placed after
sizing, found nothing to do. With the step ahead of sizing, on the
extracted parasitics, 24 ``sg13g2_buf_2`` went on the clocks of bits 14 to
21 (three each, their outputs keeping 1.45 to 3.1 ns)::

    eco: clock buffer eco_skew_buffer_618561 at u_detector.sum_product_q[19]$_DFF_PN0_/D: -0.529 -> -0.430 ns, outputs keep 3.083 ns
    ...
    before: setup WNS -0.529 ns, hold WNS -0.025 ns
    after: setup WNS 0.036 ns, hold WNS 0.013 ns, 187 nets rerouted

The whole sign-off run of ``rx_core`` (``make build/signoff/rx_core.verdict``
with ``SIGNOFF_RECORD=1``) on commit bb46ea7 ended::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_b1.u_macro/A_ADDR[5] 0.596 ns (at most 0.5952)
    SIGNOFF FAIL rx_core (not signed off): 27 passed; failed: electrical

Every other check passed: setup +0.036 ns, hold +0.013 ns, drc, lvs, ir
(0.10%), gatesim, equiv, rtl, crossings, mutants and coverage among them;
28,469 cells, 74.5 mW. The address pin is driven by an ``o21ai_1`` over
51 um, and the kit has no larger ``o21ai``; the global route stage's slew
bound (``grt_max_slew`` 0.6 ns) lies above that SRAM pin's 0.5952 ns, and
the ECO stage repaired timing only. The figures file that ``--record``
wrote was not committed, since the run failed.

A side build of the partition's ECO stage with ``repair_design`` (5%
slew and load margins) after the hold repair, run from the same routed
database with six threads, ended at setup +0.026 ns and hold +0.012 ns
but left that pin at 0.5959 ns: the repair did not take the net. It was
not committed. The chip's ECO stage already buffers slow SRAM inputs
(``sram_input_slew`` 0.5 ns), a step that the partition's lacked. Commit
909d7e9 puts that step into the shared ECO stage for any macro input
(``eco_macro_input_slew``, 0.5 ns for the partition). The side build, from
the same routed database with eight threads::

    eco: buffer under u_bank_b1.u_macro/A_ADDR[2]
    eco: buffer under u_bank_b1.u_macro/A_ADDR[5]
    eco: buffer under u_bank_b3.u_macro/A_DIN[12]
    eco: buffer under u_bank_b3.u_macro/A_DIN[9]
    eco: buffer under u_bank_b3.u_macro/A_DIN[7]
    eco: buffer under u_bank_b3.u_macro/B_REN
    after: setup WNS 0.037 ns, hold WNS 0.014 ns, 199 nets rerouted

and an STA session on its database read the worst bank input edge at
0.494 ns. Sign-off has not run on it.

The chip's runs
---------------

The chain stage buffered the three board outputs' scan branches::

    irq: scan branch of irq_out$_DFF_PN0_ to 1 loads behind scan_branch_irq
    strobe_pd: scan branch of strobe_pd_out$_DFF_PN0_ to 1 loads behind scan_branch_strobe_pd
    strobe_sfd: scan branch of strobe_sfd_out$_DFF_PN0_ to 1 loads behind scan_branch_strobe_sfd

On 0.1.4 the tracker's divider and multiplier miss setup at every stage:
placement -0.398 ns (TNS -8.9 ns), tree -0.527 ns, global route -0.940 ns
(TNS -38 ns), routed -0.592 ns, and -0.557 ns after the ECO stage's sizing.
The worst paths end at ``u_host.u_tracker.u_divider.remainder`` (from the
tracker's state register through the radix-4 divider's three 34-bit trial
subtractions and their priority select) and at the multiplier's
``group`` registers (Booth rows). On 0.1.3, release 1.0's chip met them by
+0.031 ns; release 1.2 closed them on 0.1.4 with 32 clock buffers from
-0.193 ns.

Attempts so far:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the flow's ECO stage, with its closing rounds of useful skew (3
       buffers a register, 0.5 ns of output room)
     - three rounds added 86, 50 and 3 clock buffers: -0.569, -0.554 and
       -0.537 ns, while hold fell to -0.062 ns. Most failing captures are
       the divider's ``remainder`` registers, which also launch the loop's
       paths, so delaying their clocks gains nothing there
   * - ABC with a delay target (``map -D 6300``, 1 ns inside the period)
     - ABC reported that it could not meet the target, and gave the same
       netlist as before (15,709 cells, 226,607 um2); reverted
   * - a register for the divider's divisor, to cut the path from the
       tracker's state
     - not made: on the tree's database the divider's own loop
       (``remainder`` to ``remainder``) reads -1.23 ns with placement
       parasitics, while ``divisor_triple`` to ``remainder`` meets
       (+0.27 ns), so the loop itself must become faster

The chip's final netlist could not be read by sign-off's crossings check
or by Icarus: the chain stage had named the scan-branch buffer and its new
net alike (``scan_branch_irq`` and the others)::

    ERROR: Cannot add cell `\scan_branch_irq' because a signal with the same name was already created

Commit bc6cfbd names the buffers ``scan_branch_buffer_PORT``. A rebuild
of the chip from its chain stage reached the ECO stage (global route
again -0.940 ns) but had not finished when this record ended. So neither the chip's whole sign-off
run, nor its crossings check (which would judge the new SPI entries), nor
the gate-level strobe latency check ran on r45's builds.

The strict antenna deck on r45's chip GDS (202 diodes below report SRAM
inputs), run by hand with the commands of ``make sindhu_tdoa-antenna``
and summarized at the kit's 200::

    Ant.b_Metal5     at 741.675,1658.59: largest ratio 201.610613279
    ...
    FAIL  10 items over 31 rules in /var/cache/sindhu/r45_chip/antenna.lyrdb, 10 with a ratio over 200

The 203.4 item of releases 1.0 to 1.2 is gone. All 10 new items lie at one
spot inside the low report SRAM (x 741.7 um, y 1,657 um), above its pins
``A_BIST_MEN`` (x 741.1 um, a 25 um tie net) and ``A_CLK`` (x 742.2 um, a
clock leaf of 121 um), neither of which got a diode: the rule takes data
inputs on nets that span over 50 um and leaves clock nets out. The next
layout needs a diode on the SRAM clock pins as well.

What was not run
----------------

The chip's whole sign-off run, every project check on the new layout
(clock tree, flat timing, IR drop, scan shift, reset x-propagation, pad
map, port slack, strobe latency), the hand-off, and ``signoff run
--release``. The RTL bench, coverage, mutants and ``signoff run --early``
pass at both levels, and ``.ci/run`` on a clean clone of c94e91f ended with
exit 0.
