Release 1.2
===========

Release 1.2 of Sindhu-TDOA is release 1.1's die signed off on the kit's
current standard-cell Liberty, revision 0.1.4. Releases 1.0 and 1.1 were
signed off on the flow platform's copy of that Liberty, revision 0.1.3,
which 0.1.4 recharacterises. On 0.1.4 release 1.1 missed setup at the slow
corner at both levels (record r42), so release 1.2 mends those paths by an
ECO on the released databases. A board team should build from release 1.2,
whose files and documents are those of commit 7ecc28a.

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
did not touch (26 in the partition, 35 in the chip, among them the
scan branch nets of release 1.1; first given as 29 and 45, corrected in
record r44). Fill was redone only in the tiles that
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

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 on 0.1.3
     - Release 1.1 on 0.1.4
     - Release 1.2 on 0.1.4
   * - ``rx_core`` setup, hold (worst)
     - +0.192 ns, +0.047 ns
     - -0.049 ns, +0.016 ns
     - +0.032 ns, +0.016 ns
   * - Chip setup at the worst register, slow corner
     - +0.031 ns
     - -0.193 ns
     - +0.008 ns (an ADC pad register)
   * - Chip hold (worst, fast corner)
     - +0.048 ns
     - +0.021 ns
     - +0.021 ns
   * - ``irq``, ``strobe_pd``, ``strobe_sfd`` setup slack at 10 pF
     - +1.861, +2.022, +1.867 ns
     - not measured
     - +1.838, +2.001, +1.846 ns
   * - Clock insertion and skew over both levels
     - 2.690 to 3.166 ns, 0.476 ns
     - not measured
     - 2.710 to 3.190 ns, 0.480 ns
   * - Strobe latency on the final netlist
     - 14.72 core cycles
     - not measured
     - 14.72 core cycles
   * - Power at the typical corner (chip, with ``rx_core``)
     - 92.87 mW
     - not measured
     - 93.72 mW
   * - Sign-off
     - SIGNOFF PASS (``make eco-signoff``)
     - fails setup at both levels (r42)
     - SIGNOFF PASS at both levels (``make eco2-signoff``)

Release 1.2 also passes sign-off's timing group on 0.1.3 at both levels
(partition setup +0.268 ns, chip register setup +0.031 ns, hold +0.047 and
+0.048 ns), so the die meets timing on both characterisations. Sign-off's
``frozen`` check compares the partition with 1.0's final database (2 cells
resized, 32 nets routed again) and the chip with 1.1's (32 cells added, 3
resized, none moved or removed, 86 nets routed again). The chip's clock
tree changes, the 32 buffers and the 20 registers moved onto them, are
excepted by patterns that take in every multiplier ``group`` bit, every
divider ``remainder`` bit and any skew buffer, wider than their reason
(Known limits). The partition runs as the
variant ``rx_core-lib014``, whose recorded figures are its own, since its
setup slack lies past the record's tolerance of 1.0's.

How to rebuild
--------------

``make eco2`` builds the partition in ``build/rx_core_eco2/`` and the chip
in ``build/sindhu_tdoa_eco2/`` after the 1.0 and 1.1 builds.
``make eco2-signoff`` runs the whole sign-off of both levels on 0.1.4, the
timing group of both on 0.1.3 and every project check on 1.2's files.
``make eco2-handoff`` builds and checks the hand-off from 1.2's folders,
with the partition's views on 0.1.4.

Known limits
------------

- A SPI write frame whose ``spi_cs_n`` fell while ``rst_n`` was low is
  parsed from its middle once the reset ends, and can write an arbitrary
  register with arbitrary data. ``strobe_sfd`` can reach its pin 189 to
  240 ns after the transmitted SFD's last sample, against 131 ns, when the
  SFD ends 64 to 127 samples after an accumulator's window end, and at a
  low ``SFD_THRESHOLD`` most alignments lose the SFD. A nonzero
  ``SFD_TIMEOUT`` written after PD has been held 256 symbols or more at
  ``SFD_TIMEOUT`` 0 applies up to 255 symbols late, since the PD age wraps.
  These are faults of the RTL of releases 1.0 to 1.2; the chip integration
  note gives the board's workarounds, and the RTL on ``main`` mends them
  (records r46 and r47), in no release yet.
- The ``[frozen]`` exception of ``signoff/sindhu_tdoa_eco2.toml`` is
  patterns that cover all 164 multiplier ``group`` bits, all 31 divider
  ``remainder`` bits and any skew buffer, so the frozen check cannot show
  that only the 20 registers and 32 buffers of its reason changed. The
  names are not listed: this release's databases are not on the machine
  that keeps the project, and a rebuild of 1.0 is not bit-exact.

- On 0.1.4 the ADC bus keeps 0.008 ns of setup slack at ``adc_word[23]``
  (0.031 ns on 0.1.3). The ECO repaired only endpoints that missed.
- The ECO's detailed router also routed again nets that the script did
  not touch. Record r44 shows why: 26 at each level lie within 90 um of
  the new wires, where the router's repair passes rip up neighbours; the
  chip's other 9 surround release 1.1's scan branch nets, where the
  router, reading 1.1's database, finds 8 places that miss 1.1's own
  1.0 um scan-branch spacing and mends them (it does so with no edit at
  all). Sign-off, the port slack check and the clock check pass on the
  result.
- The strict antenna deck finds one input gate of the high report SRAM at
  a cumulative ratio of 203.4 against the kit's limit of 200, in 1.1's GDS
  as well. Release 1.2 misses that limit there.
- A clone with an empty build folder rebuilt the partition of 1.0 and 1.2
  exactly, but not the chip: 1.0's ECO stage gave three more antenna
  diodes, so that clone's 1.1 and 1.2 chips are not the signed-off ones
  (record r43).
- The strobe latency figures of releases 1.0 to 1.2 up to record r43
  (14.72 core cycles) came from a gate-level simulation that applied none
  of the SDF's delays (Icarus took the empty typical value of OpenSTA's
  triples) and left out the strobe pad's delay, so they were zero-delay
  figures; with sign-off's 10 ns output budget the latency at the pin was
  at most 16.09 cycles against 18 (record r44). With the SDF's cell delays applied (r44, commit c4734be) this release
  measured a worst of 15.66 core cycles (114.3 ns, ``strobe_sfd`` at word
  position 4), and release 1.0 15.68 cycles (114.5 ns), against 18. That
  check counted ``strobe_sfd`` from the deciding window's last sample, not
  from the transmitted SFD's, and its SFD ends all lay on window ends, so
  these figures do not measure the target; the late strobes of the first
  limit above are this release's.
- ``make signoff`` (1.0) and ``make eco-signoff`` (1.1) pass whole again
  on commit 185c17c (r44), with the strobe latency check's time-out raised
  to 7,200 s a phase; their strobe check is the one that applied no
  delay.
- Release 1.0's listed weaknesses stand (see the README).
