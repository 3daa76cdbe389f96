Release 1.2
===========

Release 1.2 of Sindhu-TDOA is release 1.1's die signed off on the kit's
current standard-cell Liberty, revision 0.1.4. Releases 1.0 and 1.1 were
signed off on the flow platform's copy of that Liberty, revision 0.1.3,
which 0.1.4 recharacterises. On 0.1.4 release 1.1 missed setup at the slow
corner at both levels (record r42), so release 1.2 mends those paths by an
ECO on the released databases. A board team should build from release 1.2.

What changed
------------

On 0.1.4 the partition missed setup by 0.049 ns at two endpoints of lane
3's product register, both behind a drive-1 gate that drove 83 fF of wire.
The chip missed by 0.193 ns at 20 registers of the tracker, 15 of the
multiplier's ``group`` and 5 of the divider's ``remainder``. Their paths
run through Booth rows of ``xnor2_1``, ``xor2_1`` and ``o21ai_1`` cells,
which have no larger drive, and each capture register was clocked up to
0.36 ns before its launch register.

.. list-table::
   :header-rows: 1

   * - Level
     - Edit
     - Sites taken
   * - ``rx_core``
     - ``nand2_1`` to ``nand2_2`` and ``nor2_1`` to ``nor2_2`` on the two
       failing paths
     - fillers beside each gate, the rest refilled
   * - chip
     - 32 ``sg13g2_buf_2`` on the clock pins of the 20 failing tracker
       registers (one or two each), and three buffers or inverters sized up
     - filler gaps next to each register

The edits are made by ``eco/setup_repair.tcl`` in rounds, each timed on
0.1.4 with parasitics extracted in a session of its own. Only fillers were
displaced, and the nets on changed cells lost their wires and were routed
again. The detailed router also routed again some nets that the script
did not touch (29 in the partition, 45 in the chip, among them the
scan branch nets of release 1.1). Fill was redone only in the tiles that
the changed shapes reach, and the seal ring, grid and pads are 1.1's.
The partition's timing views were written again from its repaired
database on 0.1.4, and the chip was repaired against them.

What stays as 1.1
-----------------

The RTL, the testbench, the constraints, the port budgets, the pins and
pads, the scan chains and the board rules are those of release 1.1.
``make signoff`` still builds release 1.0 and ``make eco`` release 1.1,
since no file that their stages read has changed. ``make eco2`` builds
release 1.2 from their final databases.

Figures
-------

Release 1.2's figures come from record r43 (``make eco2-signoff`` on commit
f5cf239, clean tree), release 1.1's from r41.

FIGURES

How to rebuild
--------------

``make eco2`` builds the partition in ``build/rx_core_eco2/`` and the chip
in ``build/sindhu_tdoa_eco2/`` after the 1.0 and 1.1 builds.
``make eco2-signoff`` runs the whole sign-off of both levels on 0.1.4, the
timing group of both on 0.1.3 and every project check on 1.2's files.
``make eco2-handoff`` builds and checks the hand-off from 1.2's folders,
with the partition's views on 0.1.4.
