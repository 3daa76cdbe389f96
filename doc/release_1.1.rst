Release 1.1
===========

Release 1.1 of Sindhu-TDOA is release 1.0 with one change in layout: each
board output register's scan branch now goes through a buffer, so that the
register drives its pad and a buffer beside it rather than its pad and a
long scan wire. It is tagged ``v1.1``. A board team should build from
release 1.1, whose die is the one to be made. Release 1.0 stays tagged as
``v1.0``, and its figures stand as they were signed off.

What changed
------------

In release 1.0 the register behind ``irq`` (``irq_out``, a size-1 scan
flop) also drove 808 um of scan wire to the lockup latch at the end of
scan chain 3. It drove 0.184 pF with a 1.16 ns edge into the pad, which
left ``irq`` 0.652 ns of setup slack at 10 pF. The registers behind
``strobe_pd`` and ``strobe_sfd`` fed the next register of the chain over
104 um each.

The ECO is a script on release 1.0's final database, as ``make`` rebuilds
it. It finds each register from its pad cell, checks that every other load
of the register's output is a scan data input, and places a buffer that
takes those loads:

.. list-table::
   :header-rows: 1

   * - Output
     - Scan branch
     - Buffer
     - Sites taken
   * - ``irq``
     - 808 um to the chain 3 lockup latch
     - ``sg13g2_buf_2``
     - a fill_4 and a fill_1, exactly
   * - ``strobe_pd``
     - 104 um to ``strobe_sfd_out``
     - ``sg13g2_buf_1``
     - a fill_8, with a new fill_4 in the rest
   * - ``strobe_sfd``
     - 104 um to ``irq_out``
     - ``sg13g2_buf_1``
     - a fill_4, exactly

Only the six nets whose pins changed were routed again. The released seal
ring, grid, partition and fill were kept, and the metal fill was redone
only in the 200 um tiles that the new wires reach.

What stays as 1.0
-----------------

The RTL, the constraints, the flow scripts and every other cell, pin and
wire are those of release 1.0. ``make signoff`` still rebuilds and signs
off release 1.0 (tag ``v1.0``), and ``make eco`` builds release 1.1 from
its final database. The scan chains keep their order and length, and the
pin table, the package and the board rules of the integration notes are
unchanged.

Figures
-------

Release 1.1's figures come from record r41: ``make eco`` and
``make eco-signoff`` on commit b01a2d8, clean tree. Release 1.0's come
from r38.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``irq`` setup slack at 10 pF, slow corner
     - +0.652 ns
     - +1.861 ns (target 1.5 ns)
   * - ``strobe_pd`` setup slack
     - +1.867 ns
     - +2.022 ns
   * - ``strobe_sfd`` setup slack
     - +1.703 ns
     - +1.867 ns
   * - Board outputs' hold slack, fast corner
     - +2.623 ns or more
     - +2.598 ns or more
   * - Chip setup, hold (worst)
     - 0.000 ns at the lockup latches, +0.048 ns
     - the same
   * - Power at the typical corner
     - 92.87 mW
     - 92.87 mW
   * - Cells placed, cell area
     - 22,325, 334,713 um2
     - 22,328, 334,737 um2
   * - Strobe latency on the final netlist
     - 14.72 core cycles
     - 14.72 core cycles
   * - Sign-off
     - SIGNOFF PASS (``make signoff``)
     - SIGNOFF PASS (``make eco-signoff``, 32 checks with ``frozen``)

Sign-off's ``frozen`` check compares the ECO's database with 1.0's: ports,
pins, outline, clock tree, placement and logic are kept, with 3 cells
added, none removed, resized or moved, and 6 nets routed again. Its
``record`` check finds every recorded figure of the chip within the
tolerance of 1.0's.

How to rebuild
--------------

``make eco`` builds the ECO in ``build/sindhu_tdoa_eco1/`` after the 1.0
build. ``make eco-signoff`` runs its whole sign-off and every project check
on its files, and ``make handoff HANDOFF_CHIP=build/sindhu_tdoa_eco1
HANDOFF_CHIP_SIGNOFF=build/signoff/sindhu_tdoa_eco1 HANDOFF=build/handoff_eco1``
builds the hand-off views from it. That hand-off passed its checks on the
r41 builds.

Known limits
------------

Release 1.0's listed weaknesses stand, except the ``irq`` margin (see the
README). The ECO's GDS step carries its own copy of the chip's metal fill
rules, which nothing compares with the flow's. ``make eco-signoff`` was run
on this machine's 1.0 builds, and a clone with no build folder at all was
not run for 1.1.

Found later (record r44): the three scan branch nets keep their 1.0 um
spacing rule from other wires everywhere but at 8 places within 1 um of a
cell pin, one of them 0.2 um from a clock net (``clknet_late_1``) at the
lockup latch that ends chain 3. The router counts them as spacing
violations when it reads this release's database in a new session,
though its own run in the ECO ended with none. They break none of the
kit's rules (sign-off's ``drc`` passes) and the timing was signed off with
those wires extracted. Release 1.2 mends them.

Also found in record r44: this release's strobe latency figure (14.72
core cycles) came from a simulation that applied none of the SDF's
delays and left out the pad's delay. Measured with the delays applied, its
worst is 15.66 core cycles (114.3 ns) against 18.
