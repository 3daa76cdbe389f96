Tests for the partition's mutant survivors
==========================================

The partition's draw of mutants passed its bars at commit 724151f but left
four survivors, all in control and arithmetic that the cases never drove
to a visible difference::

    signoff run signoff/rx_core.toml --only mutants -j 4 --out build/signoff/rx_core.mutants

    PASS  mutants      2 of 2 items passed, 393 s
            note: survivor 17 (all): rtl/rx/rx_sequencer.sv:281: u_sequencer.idle_q[0] inverted
            note: survivor 24 (all): rtl/rx/rx_threshold_product.sv:32: u_detector.u_pd_product.sum_low[17] inverted in 'sum_low & carry_low'
            note: survivor 101 (control): rtl/rx/rx_sequencer.sv:292: u_sequencer.idle_q[0] stuck at 1 in 'idle_q <= idle_q + 5'd1;'
            note: survivor 106 (control): rtl/rx/rx_first_path.sv:216: the value after 'end else if (state_q == THRESHOLD) begin' stuck at 0

We answered each one with a check in an existing case. The model writes
every new expectation, the testbench is unchanged, and no RTL, constraint
or flow file was touched.

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change and what it breaks
     - Test
   * - 17
     - bit 0 of the idle counter is read inverted, so the counter runs
       through odd values only. It reaches 15 after 8 cycles without a beat
       and never rests at 16, so ``time_lost`` pulses again every 16 cycles
       of one stop, where the specification gives one pulse per stop
     - ``test=rxreset``: ``TIME_LOST`` is cleared while the receiver is
       disabled and ``ERRORS`` must read zero 200 cycles later
   * - 101
     - the value held at 16 gets bit 0 set, so the counter moves on to 17,
       wraps and meets 15 again about 31 cycles later: a second time loss in
       the same stop
     - the same check
   * - 24
     - in the PD threshold product, ``carry_middle`` [18] takes
       ``sum_low`` [17] inverted, which moves the product by 2^18 wherever
       ``carry_low`` [17] is 1 and ``sum_high`` [17] is 0. That needs two of
       the threshold's bits 0 to 2 set and an energy of at least 49,152, and with
       the default threshold of 16 it never happens
     - ``test=long``: a segment after the clipping frame (below)
   * - 106
     - ``evaluate_first_q`` stays 0, so the first tap that the search reads
       (p - W - 1), which only supplies m_prev, can be taken as the first
       path when it is over the threshold
     - ``test=chipreset``: the blink after the chip reset runs with
       ``SEARCH_WINDOW`` 0, and its tap before the peak (2,013) is over the
       threshold (426). The report must give the peak as first path, q = 0
       and distance 0

The new segment of ``test=long`` follows a receive-path reset and repeats
one symbol in all four lanes, +1 and -1 with 75 of its 1,016 values at +2
or -2. Every window then has 16 S / E between 17.5 and 18.3 against a
``PD_THRESHOLD`` of 19 (``0b010011``), while E climbs by about 1,090 a pass
to 125,124 over 115 passes. From grid beat 95 of the last pass the samples
step to +3 and -3, so that accumulator 0 raises PD at grid beat 126 and
accumulator 1 matches the all-plus pattern 31 beats later. For E from
98,304 to 106,495 the threshold bits give ``carry_low`` [17] = E[16] E[15]
= 1, ``sum_high`` [17] = E[13] = 0 and ``sum_low`` [17] = 1, so the
mutant's product is 19 E - 2^18, 14% low against a 16 S that is 4% low.
Applied to the model's decisions, the mutant's product gives its first PD
at beat 11,587 (E = 98,383), 3,144 beats early. The model checks that every decision before
the step lies 3% to 10% under the threshold and that E reaches 110,000.

We first set 16 S / E to 17.5 (51 values at +2 or -2). That caught mutant
24 but not mutant 14 of the seed 2 draw at the chip, which clears
``row[0]`` [12] in ``row[0] ^ row[1]`` and lowers the product by 4,096
where E[12] is 1 and E[11] is 0. At 18.2 the first windows with E from
4,096 to 5,120 lie within 4,096 under 19 E, and the mutant raises PD at
beat 634.

Proof on hand-made mutants
--------------------------

Each mutant was written by hand into a copy of ``rtl/`` outside the
repository, and the chip bench was built on it with Verilator as the
sign-off builds it. Every copy passed its test with the cases of 724151f
and failed it with the new cases, and the real RTL passed the new cases.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Old cases
     - New cases
   * - 17
     - ``test=rxreset``
     - BENCH PASS
     - ``register 03 read 00000004, expected 00000000``
   * - 101
     - ``test=rxreset``
     - BENCH PASS
     - the same failure
   * - 24
     - ``test=long``
     - BENCH PASS
     - ``strobe_pd for sample 7319377 rose before word 1463875 reached the
       pads``, and four more
   * - 14 (seed 2)
     - ``test=long``
     - BENCH PASS
     - the same first failure, 18 in all
   * - 106
     - ``test=chipreset``
     - BENCH PASS
     - ``report read 000004011023000033ad1b000033ad1b, expected
       000004001023000033ad80000033ad80``
   * - real RTL
     - all three
     - 
     - BENCH PASS

Results
-------

The before figures come from commit 724151f (the chip level from an export
of it outside the repository), the after figures from commit 5fd4e27.
Every run used ``-j 4`` and its own ``--out`` folder:

* ``signoff run signoff/rx_core.toml --only mutants -j 4 --out build/signoff/rx_core.mutants``
* ``signoff run signoff/sindhu_tdoa.toml --only mutants -j 4 --out build/signoff/sindhu_tdoa.mutants``
* ``signoff run signoff/sindhu_tdoa.toml --only mutants --seed 2 -j 4 --out build/signoff/sindhu_tdoa.mutants.seed2``
* ``signoff run signoff/rx_core.toml --only mutants --seed 2 -j 4 --out build/signoff/rx_core.mutants.seed2``

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``rx_core``, all
     - 28 of 30 (17 and 24 survive, 4 proved equivalent)
     - 30 of 30 (4 proved equivalent)
   * - ``rx_core``, control
     - 18 of 20 (101 and 106 survive)
     - 20 of 20
   * - chip, all
     - 30 of 30
     - 30 of 30
   * - chip, control
     - 19 of 20 (104 survives, 1 proved equivalent)
     - 19 of 20 (104 survives, 1 proved equivalent)
   * - chip seed 2, all
     - 28 of 30 (14 and 27 survive, 2 proved equivalent)
     - 29 of 30 (27 survives, 2 proved equivalent)
   * - chip seed 2, control
     - 19 of 20 (108 survives)
     - 19 of 20 (108 survives)
   * - ``rx_core`` seed 2, all
     - 26 of 30 (0, 3, 7 and 28 survive, 2 proved equivalent)
     - the same
   * - ``rx_core`` seed 2, control
     - 17 of 20 (104, 105 and 111 survive, 2 proved equivalent)
     - the same

Bench time
----------

``make bench SIGNOFF_THREADS=4`` (``--only lock,design,bench,coverage`` at
both levels) passed before and after. The new segment adds 37,229 core
cycles to ``test=long`` (1,993,281 to 2,030,510), ``test=rxreset`` gains
810 and ``test=chipreset`` loses 336 with its shorter search. The sign-off
figures were taken about an hour apart with the machine's load average near
6 before and near 10 after, so we also ran ``test=long`` with the old and
the new cases back to back on one build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rtl_simulation_s``, ``rx_core``
     - 32.4 s
     - 33.6 s
   * - ``rtl_simulation_s``, chip
     - 30.2 s
     - 32.1 s
   * - ``test=long`` in the chip's bench check
     - 9.6 s
     - 11.0 s
   * - ``test=long`` back to back, two runs each
     - 9.9 s, 9.6 s
     - 9.5 s, 10.5 s

``test=align``, whose case did not change, went from 1.6 s to 2.3 s
between the same two sign-off runs, so most of the rise is load. Line
coverage rose from 99.59% to 99.84% at the chip and from 99.32% to 99.73%
at ``rx_core``, branch coverage from 99.0% to 99.2% and from 98.5% to
98.8%.

Open
----

* Mutant 104 of the chip's default draw still survives, as in r04.
* Mutants 27 and 108 of the seed 2 draw still survive for the reasons given
  in r04: a falling-edge report SRAM gives the same head in zero-delay
  simulation, and bit 9 of the frame count needs 513 SFD detects in one run.
* No formal proof was made, since every survivor of the partition's draw
  was caught.
* ``make model-test`` passes with the changed cases.
* The seven survivors of the partition's seed 2 draw were found at the end
  and not worked on. Both bars still pass there.

  .. list-table::
     :header-rows: 1

     * - Mutant
       - Change
     * - 0
       - ``evaluate_first_q`` inverted in ``end else if (evaluating)``
         (``rx_first_path.sv`` line 222)
     * - 3
       - bit 0 of ``grid_q`` stuck at 0 in the compare with 62, so
         accumulator 2 also ends a one-beat window at grid beat 63
     * - 7
       - ``sum_middle`` [27] stuck at 1 in ``sum_middle & carry_middle`` of
         the PD product's ``carry_last``
     * - 28
       - ``valid_q`` [4] of the lag array stuck at 0
     * - 104
       - in the logic of ``write_q``, the value after the tick branch stuck
         at 1 in ``if (grid_q == 7'd8)`` (``rx_sequencer.sv`` line 195)
     * - 105, 111
       - the eight-entry condition of the SFD match stuck at 1, which shows
         only when a cleared history of fewer than eight entries matches the
         pattern, for example after a time loss close to the SFD

* ``gatesim`` was not run on the changed cases. ``test=chipreset`` is
  already open there on the final netlists (``signoff/pending``).
* The machine was loaded by other runs throughout, so the times move by 10
  to 20% from run to run.
