Tests for the partition's seed 2 survivors
==========================================

The partition's seed 2 draw of mutants passed both bars at 5fd4e27 (r34)
but left seven survivors. RTL, testbench and cases have not changed since,
so r34's figures stand as the before figures here::

    signoff run signoff/rx_core.toml --only mutants --seed 2 -j 5 --out build/signoff/rx_core.mutants.seed2

We answered three of them with a new segment in each of two existing
cases. The model
writes every new expectation, the testbench is unchanged, and no RTL,
constraint or flow file was touched. The other survivors were read
against the RTL and are listed below with the reason they stay.

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change and what it breaks
     - Test
   * - 105, 111
     - ``entries_next == 4'd8`` stuck at 1 in ``pattern_match``
       (``rx_detector.sv`` line 221). A history cleared by a time loss, a
       PD timeout or a detect then matches with fewer than eight entries,
       the missing entries reading as 0. The default ``SFD_PATTERN``
       (0, +1, 0, -1, +1, 0, 0, -1) has 0 as its oldest entry, so seven
       decisions that match entries 1 to 7 with PD held give an SFD
     - ``test=timelost``: a segment after a receive-path reset
       (below). No SFD may be detected, and ``FRAME_COUNT`` must read 0
   * - 28
     - ``valid_q`` [4] of the lag array stuck at 0, so ``lags_active``
       loses the last two cycles of a pass. Between passes ``active_q``
       covers them, but after the last pass the lag clock stops before the
       accumulate of the last step, which drops c[126] F[(m + 126) mod 127]
       from taps 504 to 507. The default code has c[126] = 0, so no case
       showed it
     - ``test=chipreset``: a frame on ``CLIP_CODE`` (no zero chip) whose
       peak is tap 507. The report must match, with peak magnitude 4,711

The ``timelost`` segment repeats one symbol of +1 and -1 in all four lanes,
scaled by 3 in passes 0 to 13 and then by -2, 3, 0, 0, -2, 0 and 0. The
stream stops near grid beat 45 of pass 12 for 40 cycles, which gives a time
loss that clears PD and the histories and restarts the fold at the next
tick. The windows cut by the stop raise PD again. Accumulator 0 decides +1
on its cut window, 0 on pass 13 (the first of the new fold), and then -1,
+1, 0, 0 and -1. The model checks that these are its first seven entries after the
stop. Applied to the model's decisions, the mutant's match gives an SFD at
segment beat 2,412.

The ``chipreset`` segment puts 3 c[(k + 1) mod 127] in lane 3 of beat k,
in I and Q, for nine passes. The fold then correlates with the code at tap
507 alone, and accumulator 1 matches the all-plus pattern at beat 1,046
with N = 9. With the mutant the peak tap loses a 127th of its value.

Proof on hand-made mutants
--------------------------

Each mutant was written by hand into a copy of ``rtl/`` outside the
repository, and the chip bench was built on it with the sign-off's
Verilator command (``-O1``) and run from a copy of the cases, the old
ones from 8aff437 and the new ones from 88adfb6.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Run
     - Old cases
     - New cases
   * - 105, 111
     - ``&& 1'b1`` for ``&& (entries_next == 4'd8)``
     - ``test=timelost``
     - BENCH PASS
     - ``strobe_sfd rose with no sfd expected``, then ``register 2b read
       00000001, expected 00000000``
   * - 28
     - ``{valid_q[4:1], step_valid} & 5'b10111``
     - ``test=chipreset``
     - BENCH PASS
     - ``report read 000004341243000007d54c000007d54c, expected
       000004341267000007d54c000007d54c`` (peak magnitude 4,675 for 4,711)
   * - real RTL
     - none
     - both
     - BENCH PASS
     - BENCH PASS

Survivors that stay
-------------------

* Mutant 3 sets ``end_accumulator`` to 2 at grid beat 63. The mutated
  compare feeds only ``end_accumulator``, and ``end_of_window`` stays 0
  there. The accumulator number is read only together with
  the window end (``sum_end_q``, ``total_q``, ``decide_q``), so no input
  shows it.
* Mutant 104 keeps ``write_q`` at 1 outside the loss and tick branches, so
  the fold set is written after a freeze and before the first tick after a
  time loss. Those beats go to the fold set with the add mode clear and a
  zero history, and the next fold start writes every address again before
  anything reads them. We found no input that shows it.
* Mutant 0 inverts ``evaluate_first_q`` in the hold branch, so it toggles
  in every unit clock cycle outside ``THRESHOLD`` and the evaluations. It
  survives ``test=chipreset``, whose first evaluated tap is over the
  threshold, so it still reads 1 at the first evaluation. It can only
  matter after a gap in the search's evaluations, as for mutant 104 of the
  default draw (Formal checks, verification plan), and no case has one.
* Mutant 7 adds 2^28 to the PD threshold product when ``sum_middle`` [27]
  is 0 and ``carry_middle`` [27] and ``carry_high`` [27] are 1 and 0. The
  lowest E we found for it is 18,874,581 (thresholds 36 to 39 and 52 to
  55). A PD raise at such an energy needs a window of a fold of over 6,000
  passes of magnitude 3 in every lane with PD clear, which only a time loss
  after a preamble that long gives. That would add 4 to 5 s to the bench,
  so we left it.

Results
-------

Every run used ``-j 5`` and its own ``--out`` folder:

* ``signoff run signoff/rx_core.toml --only mutants -j 5 --out build/signoff/rx_core.mutants``
* ``signoff run signoff/sindhu_tdoa.toml --only mutants -j 5 --out build/signoff/sindhu_tdoa.mutants``
* ``signoff run signoff/rx_core.toml --only mutants --seed 2 -j 5 --out build/signoff/rx_core.mutants.seed2``

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (r34, 5fd4e27)
     - After (88adfb6)
   * - ``rx_core`` seed 2, all
     - 26 of 30 (0, 3, 7 and 28 survive, 2 proved equivalent)
     - 27 of 30 (0, 3 and 7 survive, 2 proved equivalent)
   * - ``rx_core`` seed 2, control
     - 17 of 20 (104, 105 and 111 survive, 2 proved equivalent)
     - 19 of 20 (104 survives, 2 proved equivalent)
   * - ``rx_core``, all
     - 30 of 30 (4 proved equivalent)
     - 30 of 30 (4 proved equivalent)
   * - ``rx_core``, control
     - 20 of 20
     - 20 of 20
   * - chip, all
     - 30 of 30
     - 30 of 30
   * - chip, control
     - 19 of 20 (104 survives, 1 proved equivalent)
     - 19 of 20 (104 survives, 1 proved equivalent)

In the seed 2 run after the change, 105 and 111 fail ``test=timelost``
and 28 fails ``test=chipreset``::

    105,control,caught,test=timelost,"rtl/rx/rx_detector.sv:221: 'entries_next == 4'd8' stuck at 1, ..."
    111,control,caught,test=timelost,"rtl/rx/rx_detector.sv:221: 'entries_next == 4'd8' stuck at 1 in ..."
    28,all,caught,test=chipreset,"rtl/rx/rx_lag_array.sv:147: u_lag_array.valid_q[4] stuck at 0 ..."

Bench time
----------

``make bench SIGNOFF_THREADS=5`` (``--only lock,design,bench,coverage`` at
both levels) passed after each change. The new segments add 16,345 core
cycles to ``test=timelost`` (281,064 to 297,409) and 21,868 to
``test=chipreset`` (67,860 to 89,728).

The sign-off's ``rtl_simulation_s`` moved with the machine's load far more
than with the cases, so we also ran all eleven runs one after the other on
one build of the real RTL, with the cases before and after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rtl_simulation_s``, ``rx_core``, three benches
     - 29.2 s (r35 release run)
     - 32.1 s, 39.8 s, 39.8 s
   * - ``rtl_simulation_s``, chip, three benches
     - 29.1 s (r35 release run)
     - 37.5 s, 40.3 s, 44.2 s
   * - ``rtl_simulation_s``, ``rx_core``, ``--only design,bench`` back to
       back, before from an export of 8aff437 outside the repository
     - 40.7 s, 43.5 s
     - 43.4 s
   * - eleven runs one after the other
     - 31.6 s
     - 30.7 s
   * - ``test=timelost`` in that sequence
     - 1.22 s
     - 1.22 s
   * - ``test=chipreset`` in that sequence
     - 0.41 s
     - 0.49 s

``test=queuefull`` (14 to 21 s) and ``test=long`` (10 to 12 s) make up
most of the total, and neither changed. The cases of 8aff437 give the same
sign-off figure on this machine today, so the rise over r35's 29 s comes
from the machine and not from the new segments. The bench check passed in
every run, but the figure is no longer well under 40 s on this machine.

Open
----

* Mutants 0, 3 and 7 of the seed 2 draw and its control mutant 104 still
  survive, for the reasons given above. No formal proof was made for any
  of them, so the claims for 0, 3 and 104 rest on reading the RTL.
* A first seed 2 run, started before the ``timelost`` change, read the new
  case in part of its runs, so we did not use its figures.
* The chip's seed 2 draw was not run again.
* ``gatesim`` was not run on the changed cases.
* ``make model-test`` passes with the changed cases.
* ``rtl_simulation_s`` read 32 to 44 s today with the old and the new
  cases alike (see Bench time). It should be taken again on a quiet
  machine before the next release run.

Gate simulation
---------------

After the merge, ``signoff run --only gatesim`` ran at each level on the
r35 netlists with the new cases (``--out build/gatesim36/LEVEL``). Both end
21 of 22, and the one failure is the listed ``test=chipreset`` miss: its 11
failed checks are all the ``scan_en`` check in function mode, while the run
goes on to its four reports, the new frame on ``CLIP_CODE`` among them,
which match. ``test=timelost`` with its new segment passes on both final
netlists.
