Tests for the second mutant draw
================================

A probe of the bench at commit 724fa1a with another draw of mutants,
``signoff run signoff/sindhu_tdoa.toml --only mutants --seed 2``, fell below
the bar::

    FAIL  mutants      1 of 2 items passed, 438 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught

Its survivors pointed at four weak spots of the bench: positive CIR
clipping, the error term of ``irq``, the SPI pop and ``test_mode``. We added
tests for them, and made ``test=queuefull`` faster, without touching the RTL.
Each new test was first tried against a hand-made copy of its mutant, and
each of those copies failed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 7
     - FIFO read-side reset held low in ``test_mode``
     - ``test=chipreset``: 200 cycles of ADC traffic in ``test_mode``, then
       ``TIME_LOST`` must be set, because beats reached ``rx_core`` and
       stopped
   * - 19
     - error term of the ``irq`` condition stuck at 0
     - ``test=timelost``: ``irq`` from ``TIME_LOST`` alone with
       ``IRQ_REPORT_EN`` off, masked by ``IRQ_ERROR_EN``, dropped by the RW1C
       write; a queued report keeps ``irq`` low until ``IRQ_REPORT_EN`` is set
   * - 24
     - core clock input of the SPI clock mux stuck at 1
     - ``test=chipreset``: a ``CODE0`` write shifted in on ``core_clk`` in
       ``test_mode`` must read back
   * - 25
     - positive clip of the CIR scaling stuck off
     - ``test=long``: a frame with N = 1 whose peak tap clips to +32767 in I
       and Q (below)
   * - 103
     - the pop request is seen again in every cycle after the first pop
     - ``test=csabort``: ``REPORT`` reads cut after 8 to 143 SCK rises
       following one completed pop must leave the report queued
   * - 105
     - the queue count ignores a pop in the cycle of a push
     - ``test=queuefull``: eight reads whose pops sweep across the push of
       the next frame, one of them in the same cycle
   * - 10
     - ``scan_en`` stuck at 0 at its pad
     - none at first, since answered by ``test=chipreset`` (see the second
       pass below)
   * - 15
     - one partial-product bit of the PD threshold product stuck at 0
     - none. The product changes by 4,096 only when that bit is set, so a
       decision moves only when 16 S lies that close to
       ``PD_THRESHOLD`` x E. No case aims at it.
   * - 27
     - clock of the low report SRAM inverted
     - none. Every input of the macro comes from rising-edge registers and
       its output holds between reads, so in zero-delay simulation a macro
       clocked on the falling edge gives the same head. Only timing would
       differ.
   * - 100
     - load condition of lag 6's enable inverted
     - none. Lag 6 is disabled only in the last pass, whose tap 510 is never
       written, so the change can show only if the enable lags at a pass
       start. It was neither caught nor proved equivalent.
   * - 108
     - bit 9 of the frame count stuck at 0
     - none. It needs 513 SFD detects in one run, about 4.5 million core
       cycles at the queue-full spacing.

Positive clipping cannot come from a consistent fold. A fold of N symbols
peaks at 256 N, and the shift of ceil(log2 N) - 6 brings that to 16,384 at
most, so we use the one case where a frame holds more than N passes. The
fold restarts at the end of a 255-pass window while PD is low, and PD rises
at accumulator 1 and the SFD matches at accumulator 2 within the first pass
of the new fold. Words 71 to 126 and 0 to 7 then still hold the old fold of
about 765 c, and N is 1, so tap 0 sums to about 48,000. The segment uses a
code of 127 random chips of +1 and -1, a PD threshold of 52 (16 S / E is 48
in the old fold and 56 in its last pass), an all-plus SFD pattern and
lane 0 only. The model checks that the peak is the only clipped tap and is at
+32767 in I and Q, so a wrong clip changes the reported peak magnitude.

The pop that meets a push is timed by the testbench. It measures a frame
time from the first frame (``strobe_sfd`` to ``irq``), then starts each read
so that its last SCK rise falls that time plus DELTA after the next
``strobe_sfd``. DELTA runs from -6 to +1, which covers the two synchronizer
stages of the pop request.

Queue-full spacing
------------------

The frames of ``test=queuefull`` came 12,075 core cycles apart against a
frame of 8,252. Processing takes 127 P + R + W + 49 cycles, 8,181 to 8,308
at L = 8 over all ``SEARCH_WINDOW`` values. We narrowed the model's window
for a result from 5,000 to 12,000 cycles down to 8,100 to 8,500, which adds
the strobe latency, a beacon update that the conversion must wait for and the
conversion itself to that formula, and set the spacing to 6,400 ADC words
(8,781 core cycles). That is 529 cycles over the measured frame and 281 over
the model's bound. Every other case generates the same scripts with the new
bound. The run now has 268 frames, because the first eight are read during
the pop sweep, and keeps its two drops, ``QUEUE_FILLED`` and the drain in
order.

Results
-------

``signoff run signoff/sindhu_tdoa.toml --only lock,design,bench,coverage,mutants -j 4``
with the default draw::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 450 s
            all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

and ``--only mutants --seed 2 -j 4``::

    PASS  mutants      2 of 2 items passed, 472 s
            all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Run times were taken with the old and the new bench running side by side on
the same loaded machine, one run at a time each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - seed 2, all
     - 23 of 30
     - 27 of 30
   * - seed 2, control
     - 16 of 20
     - 18 of 20
   * - default draw, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - ``test=queuefull``, core cycles
     - 3,449,009
     - 2,674,789
   * - ``test=queuefull``, wall time
     - 19.0 s
     - 14.1 s
   * - ``test=long``, wall time
     - 9.8 s
     - 9.9 s
   * - eleven runs, wall time
     - 36.4 s
     - 32.9 s

In the sign-off bench check, with four runs at a time, the eleven runs took
38.7 s together (``test=queuefull`` 17.1 s, ``test=long`` 11.0 s). The
machine was loaded throughout, so these times move by 10 to 20% from run to
run. Line coverage is 99.6% and branch coverage 99.0%. The negative clip of
the CIR scaling is still not reached, and the five survivors above remain
open.

Second pass on the survivors
----------------------------

We went back to the survivors of both draws at commit a96317e. Before is
the bench of that commit, after is commit ef5fda1, and each figure comes
from ``signoff run signoff/sindhu_tdoa.toml --only mutants -j 4`` with or
without ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - default, all
     - 30 of 30
     - 30 of 30
   * - default, control
     - 19 of 20 (104 survives)
     - 19 of 20 (104 survives)
   * - seed 2, all
     - 27 of 30 (10, 15 and 27 survive)
     - 28 of 30 (15 and 27 survive)
   * - seed 2, control
     - 18 of 20 (100 and 108 survive)
     - 18 of 20 (100 and 108 survive)

Mutant 10 of the second draw (``scan_en`` stuck at 0 at its pad) is now
caught by ``test=chipreset``, which raises ``scan_en`` in function mode
around a write of ``CODE0``. Every gated configuration register of
``rx_core`` then takes that word, and the check reads all of them back. A
hand-made copy of the RTL with ``scan_en`` tied low at ``rx_core`` failed the
check on ``CODE1`` to ``CODE7`` and the rest. The check depends on these
registers loading through clock gates, as the plan notes.

Mutant 104 of the default draw sets ``evaluating`` to 1 where ``previous_q``
loads. ``make formal-m104`` proves with PDR, in 7 s, that the first-path unit
with the mutant's ``previous_q`` and ``before_q`` beside its own never lets
the two ``before_q`` differ, on the rule that no tap arrives while the unit
is in ``THRESHOLD``. Without the rule, on a frame cut to four taps, the same
check fails at step 46, where a late tap splits the search's evaluations::

    SBY [build/formal/unit] summary: engine_0 (abc pdr) returned PASS
    SBY [build/formal/unit_control] summary: engine_0 (smtbmc yices) returned FAIL

The rule itself was not proved. ``make formal-m104-rule`` ran PDR on
``rx_core`` for 40 minutes with the detector, fold lanes, banks, lags and
configuration registers cut to free inputs, and reached frame 136 without a
result. A full miter of ``rx_core`` and its mutant ran 25 minutes to frame
135 without one either. The rule needs the lag array's tap count, the unit's
own count and the sequencer's busy flags tied together, and with a free
detector it may not even hold, since a free SFD detect in the cycle of a
freeze can start a second frame. The mutant therefore stays a survivor.

The other four stay as well:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 15 (seed 2)
     - bit 12 of the first partial product of ``PD_THRESHOLD`` x E stuck
       at 0
     - the decision moves only if 16 S lies within 4,096 of the product
       while that energy bit and threshold bit 0 are set. Only a case made
       by the model can aim a preamble that close, and the model was not
       changed here.
   * - 27 (seed 2)
     - clock of the low report SRAM inverted
     - every input of the macro comes from rising-edge registers, so a
       falling-edge macro does in the half cycle before what the original
       does at the next edge. Its output changes only on a read, the head
       takes it in the next cycle, and reads never come back to back, so the
       head is the same. Only a timed netlist can tell them apart.
   * - 100 (seed 2)
     - lag 6's enable loads when ``select_load`` is low
     - the enable then follows ``last_pass`` between selects instead of
       holding it. We expect a difference only near the start of the last
       pass, where lag 6 is off and its tap 510 is never written, but this
       was neither shown by a test nor proved, and sign-off left it
       undecided.
   * - 108 (seed 2)
     - bit 9 of the frame count stuck at 0
     - it needs 513 SFD detects in one run. At the queue-full spacing that
       is about 4.5 million core cycles, some 25 s of simulation against
       the 13 s left under the 40 s bound.

Bench time
----------

``test=queuefull`` (2.67 million core cycles) and ``test=long`` (1.99
million) take three quarters of the bench, and every run costs about
5 us per core cycle. A ``perf`` profile of ``test=long`` puts 18% in
Verilator's trigger computation, 27% in the active region and 8% in the NBA
region. Probes on the short ``test=window`` counted 3.6 time steps per core
cycle and 3.8 active-region passes per step, because every clock gate and
clock mux edge is settled there. The testbench's own processes take about
10%, the compile 13 s, and there is no waveform or coverage dump in the
bench build. Polling ``STATUS`` less often in ``wait_queue`` saved only 3%
of ``test=long`` and was not kept.

The time steps come from the clocks. The ADC thread took three per word
(rising edge, new word 1 ns later, falling edge). The word now goes out with
the falling edge, half a period from the rising edge that samples it, which
removes a third of the ADC steps. No case and no check changed.

.. list-table:: Old bench (a96317e) and new bench (ef5fda1), run back to back
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sign-off ``rtl_simulation_s``, two runs
     - 30.6 s, 31.7 s
     - 26.7 s, 27.7 s
   * - eleven runs one after another
     - 30.3 s
     - 27.9 s
   * - ``test=queuefull``
     - 13.7 s
     - 12.5 s
   * - ``test=long``
     - 9.9 s
     - 9.1 s

The 52 s seen earlier came from a loaded machine, where these figures grow
by half or more. The gain here is about 10%, and the bound of 40 s holds
with room only while the machine is not loaded.

