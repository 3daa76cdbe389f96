Floorplan
=========

The chip is a 72-pad ring around a rectangular core. The hardened partition
``rx_core`` takes the east of the core, where its eight fold banks stack in
one column, and the top's logic fills a column to its west. The layout
follows the data flow: ADC words arrive over the west and south pads, cross
the top column to the partition's west edge, fold in the banks, and leave as
strobes through the north pads above the partition and as reports through
the queue and the SPI block in the northwest.

All sizes below are those that the flow scripts place. The outline was
fixed at RTL freeze from the measured cell area.

Die and core
------------

The core holds the standard cells of both levels and all ten SRAMs at the
starting utilization of 52%, counted as cells and macros over the core. We
measured the cell area after scan replacement, in the ``3_scan`` databases
of both levels:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Top standard cells
     - 16,868
     - 259,173
   * - ``rx_core`` standard cells
     - 31,759
     - 471,597
   * - Report SRAMs, 784.48 x 118.78 um
     - 2
     - 186,361
   * - Fold banks, 702.83 x 136.97 um
     - 8
     - 770,133
   * - Total
     -
     - 1,687,264

At 52% the core needs 3,244,738 um2. Its height is set by the partition
(1,493.10 um, see below) and a channel of about 40 um above and below it,
for the clock trunk and the south pads' signals, which gives 416 rows of
3.78 um, or 1,572.48 um. The width is then 2,063.45 um, rounded to 4,299
sites of 0.48 um. The core is therefore 2,063.52 x 1,572.48 um, at 52.00%
utilization.

The first outline (1,913.28 x 1,689.66 um) kept the plan's aspect ratio
around a partition of 1,030.08 x 1,610.28 um, which did not route. The
wider and shorter partition needs a wider and shorter core, and the top's
column west of it is still wide enough for the report SRAMs.

Each side of the die adds the kit's pad ring as it is placed (design
review, DR-11):

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - Core-to-pad gap, which holds the core ring
     - 35
   * - Pad row
     - 180
   * - Bond pad outside the pad cell
     - 70
   * - Seal ring margin
     - 70
   * - Total per side
     - 355

The core's corner is rounded up onto the site grid, to 355.20 um in x and
355.32 um in y, and the far sides keep the same margin. The die is therefore
2,773.92 x 2,283.12 um.

Pad ring
--------

Each side holds 18 pads of 80 um between two 180 um ``sg13g2_Corner``
cells, in the order of the pad map. Between the corners a north or south side
is 1,983.68 um long and an east or west side 1,760.30 um. The pads are
spread evenly, at a pitch of 108 um on the north and south sides and 96 um
on the east and west sides, with 28 um and 16 um of I/O filler between
neighbours. No two pads abut, which keeps the supply pads clear of the rule
that they break against a neighbouring pad. Bond pads of 70 um sit outside
every pad cell. The chip's signal ports are terminals on the bond pads'
Metal5, because no signal may appear above the top routing layer, and the
supply ports are terminals on their TopMetal2.

The flow finds each signal pad as the pad instance whose ``pad`` pin carries
the port, and each supply pad by its instance name. ``flow/pad_map.tcl``
writes the sides out, and the floorplan stops if a pad of the netlist is
missing from it.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Reason
   * - ``u_rx_core``
     - x 1,196.64 to 2,418.72 um, y 395.22 to 1,888.32 um, R0
     - flush with the core's east edge, centred with channels of 39.90 um
       below and 39.48 um above
   * - ``u_report_hi``
     - northwest corner, R0
     - pins down, facing the 60 um channel that holds the high half's write
       and read registers
   * - ``u_report_lo``
     - 60 um below ``u_report_hi``, R0
     - pins down, facing the queue and SPI logic south of it
   * - SPI block and register file
     - south of ``u_report_lo``, under the SPI pads (north 2 to 6)
     - register bus pins of the partition are level with it
   * - Tracker
     - middle of the top column
     - result pins of the partition are level with it
   * - ADC FIFO read side and gearbox
     - against the partition's west edge
     - beat pins of the partition are level with it
   * - ADC pad registers
     - along the west and south edges
     - next to their pads

Every register that takes an input pad's signal or drives an output pad is
fixed on the core's edge level with its pad before placement. The ADC word
registers line the west and south edges, in the south channel for the
south pads under the partition, and the strobe and interrupt registers sit
in the north channel. Where a report SRAM covers the edge (the northernmost west pads), the
register takes the nearest free row below it. The SPI pads' registers stay
in the SPI block. The floorplan check holds every pad register within
500 um of its pad.

The top column is 841.44 um wide. The report SRAMs are 784.48 um wide and
leave 56.54 um to the partition, which the placer keeps free of cells
inside the 10 um keep-out. The partition's register bus pins lie below
the SRAMs, so that this gap carries no bus. No region fences the top's units. Their places
follow from the pads, the macros and the partition's pins.

The strobe and interrupt pads (north 8 to 10) have their centres at
x = 1,324, 1,440 and 1,556 um, which is 127 to 359 um into the partition.
Its spine reaches x = 1,706.00 um. The partition's strobe pins sit under
the pads, so the strobe station inside the partition reaches the output
registers at the pads across the 39 um north channel.

The ``core_clk`` pad is north 17, next to the northeast corner, with its
centre at x = 2,368 um. The clock trunk runs west along the north channel.
The partition's clock pin is in the middle of its north edge
(x = 1,798 to 1,818 um), on the trunk's way to the top column, which keeps
the partition's own tree short and symmetric.

Partition
---------

The partition is 1,222.08 x 1,493.10 um. Its core is inset 9.6 um at the
west and east edges and has 389 rows from y = 11.34 to 1,481.76 um.

The first plan (1,030.08 x 1,610.28 um, 110 um channels, a spine of
307.76 um) did not route. Its spine held about 336,000 um2 of cells after
the clock tree in 481,000 um2 of rows, so the placer spilled part of the
lag array into the channels, and global routing ended with overflow over
the banks (runs r11 and r13). We measured each unit in a synthesis of its
own: the four lanes take 97,000 um2 of the partition's 439,000 um2, so a
channel needs about 50,000 um2 of rows and the spine about 700,000 um2.
The channels were narrowed to 80 um and the spine widened to 499.76 um.
The partition grows 192 um wider and 117 um shorter, and the chip's core
takes the same area at a lower height (see above).

Bank stack
~~~~~~~~~~

The banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um) keep
their signal pins on one long edge. Lane j owns A_j and B_j, placed as a
mirrored pair around the lane's channel: A_j in R0 with its pins down over
B_j in MX with its pins up. Lane j's logic and read registers sit in the
channel, next to the pins of both banks.

* Pair height: 2 x 136.97 + 80 = 353.94 um.
* Stack height: 4 x 353.94 + 3 x 10 = 1,445.76 um, where 10 um separates
  the backs of adjacent pairs.
* The stack is centred in the rows, leaving 12.33 um at each end, and is
  flush with the core's east edge at x = 509.36 to 1,212.19 um.

.. list-table::
   :header-rows: 1

   * - Lane
     - A (R0), y in um
     - Channel, y in um
     - B (MX), y in um
   * - 0
     - 1,332.46 to 1,469.43
     - 1,252.46 to 1,332.46
     - 1,115.49 to 1,252.46
   * - 1
     - 968.52 to 1,105.49
     - 888.52 to 968.52
     - 751.55 to 888.52
   * - 2
     - 604.58 to 741.55
     - 524.58 to 604.58
     - 387.61 to 524.58
   * - 3
     - 240.64 to 377.61
     - 160.64 to 240.64
     - 23.67 to 160.64

Rows are cut 4.8 um around every bank. A channel keeps 70.4 um of rows,
and the 10 um strip between two pairs keeps none. The banks are found by
master and by the set letter and lane number in their instance names.

Spine
~~~~~

West of the banks the spine is 499.76 um wide. It holds the beat station,
the despreader sums and detector, the lag array, the first-path unit and the
receiver registers. The lane buses leave each channel at its west end, so
that the long buses run in the channels and the spine and cross the banks
only on Metal5.

Lanes and channels
~~~~~~~~~~~~~~~~~~

Synthesis maps each lane on its own (``keep_modules``) and flattens it only
at the end. Flat synthesis had shared the lanes' address and write-data
logic, so that one gate in one channel drove the banks of all four, and
its net had to cross three banks. Every lane cell keeps its lane's name.
The detector is mapped on its own as well. Flat, ABC recovered area on its
accumulator adders up to the depth of the deepest path elsewhere in the
partition, and once placed along the spine they missed setup by 0.47 ns at
global route (r29).

For global placement each lane is fenced into its channel by an exclusive
region, which also keeps every other cell out of the channels. The fences
are removed before repair and the clock tree, whose new cells belong to no
fence.

Every net between a channel and the rest of the partition must pass the
channel's west mouth, whose 80 um take about 300 horizontal wires on Metal3
and Metal5. Each such net therefore crosses a mouth exactly once. A signal
into a channel that has more than one load there, or that reaches more than
one channel, gets an ``sg13g2_buf_4`` at the mouth that drives all its loads
in that channel. A signal out of a channel that has more than one load
outside it, or that reaches another channel, gets one that drives all its
loads outside. Repair then builds its trees on either side of a mouth and
never across it. Placement adds these buffers before repair, and global
routing again for the nets that repair and the clock tree have added since.
Clock nets and tie cells are left out, and the banks' tie cells join their
lane's fence.

The lanes' product and energy registers are left out of the fences, so that
the placer puts them between the lane and the detector, whose adder tree
they feed.

Pins
~~~~

Pins follow their partner registers in the top. Spans are measured from the
partition's southwest corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Partner in the top
   * - ``reg_*``
     - west
     - y 866 to 1,224
     - register file in the SPI block
   * - ``result_*``, ``time_lost``
     - west
     - y 418 to 806
     - tracker holding register
   * - ``beat_valid``, ``beat_data``
     - west
     - y 179 to 358
     - gearbox
   * - ``strobe_pd``, ``strobe_sfd``
     - north
     - x 110 to 290
     - output registers at the strobe pads
   * - ``rst_n``, ``rx_rst_n``, ``scan_en``, ``test_mode``
     - north
     - x 320 to 480
     - reset synchronizers and the scan enable pad
   * - ``core_clk``
     - north
     - x 601 to 621
     - clock trunk in the north channel
   * - ``scan_in``, ``scan_out``
     - north
     - x 855 to 1,161
     - scan pads on the east side

West pins are on Metal3 and north pins on Metal4, with at least 2.4 um
between pins. The budgets of these ports are derived in the port budgets
note.

Scan segments
~~~~~~~~~~~~~

The partition's 3,607 scan flops form the four partition segments, cut by
height into bands of 902, 902, 902 and 901 flops, segment 0 in the north.
Each segment runs down the east half of its band and back up the west
half in strips of 15.12 um, alternating direction, so that both of its
ends lie at the band's north edge, nearest the scan pins. ``scan_out[i]``
is driven by the segment's last flop through its port buffer. All flops
hang on ``core_clk`` and its gated branches, so the partition needs no
lockup latch, and it holds no synchronizer. The segments are stitched
after placement, and ``build/rx_core/reports/scan_chains.txt`` lists them
in shift order from ``scan_in[i]``.

Clock tree
~~~~~~~~~~

The tree is built from ``core_clk`` with clusters of at most eight sinks
and ``sg13g2_buf_4`` to ``sg13g2_buf_16`` repeaters every 250 um. The tree
builder gives each of the 41 clock gates a tree of its own and balances
those against the free registers only coarsely, so the flow then puts an
``sg13g2_buf_4`` ahead of the registers of every leaf net that is more than
0.25 ns early, until all lie within that window. The bank clock pins are
taken off ``core_clk`` while the tree is built and are then hung on the
nearest leaf net with room, so that the banks are clocked with their read
registers.

The top balances its own tree against the insertion of this one, which
the partition's Liberty views give as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``core_clk``. The views stage measures the
insertion on the routed partition at each corner, from the pin to every
register and bank clock pin, with derates off and an ideal edge at the
pin, as the views' other arcs are written. The stage fails unless both
arcs match that range to 1 ps, and it writes the range to
``build/rx_core/reports/views_clock_tree_CORNER.txt``. On the partition of
r18 (run r27):

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
   * - slow
     - 3,653
     - 1.215
     - 1.520
     - 1.713
   * - typical
     - 3,653
     - 0.819
     - 1.009
     - 1.148
   * - fast
     - 3,653
     - 0.580
     - 0.711
     - 0.813

The spread of 0.50 ns at the slow corner, from the lag array's
``hold_out`` registers to the ``hold_q`` registers of lane 2, takes most
of the skew budget over both levels (section Clock trees). It grows to
0.52 ns with the late derate and the edge that the top delivers.

Routing
~~~~~~~

The banks block Metal1 to Metal4, and their supply pins fill Metal4, so no
wire crosses a bank upright, and over a bank only Metal5 runs east and
west. The fences and the mouth buffers keep every net that would cross a
bank upright out of the netlist. Global routing reduces Metal2 by half, for
pin access, and Metal3, Metal4 and Metal5 by a quarter or less, because the
mouths need the horizontal layers.

Power grid
----------

The partition has Metal1 rails on every row and TopMetal1 straps of 2.2 um at
a 37.8 um pitch, joined by via stacks. The TopMetal1 straps are the
partition's supply pins. Over each bank, Metal5 straps of 2.0 um at a 20 um
pitch for each of VDD and VSS cross the bank's upright Metal4 pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) and reach the TopMetal1 straps above.
They take a fifth of Metal5 over the banks and leave the rest to the lane
buses.

The top has a core ring on TopMetal1 and TopMetal2 (5 um wide, 2 um apart,
4.5 um outside the core) that is joined to the supply pads, a mesh of
TopMetal1 and TopMetal2 straps of 2.2 um at a 75.6 um pitch, and Metal1
rails. Over the partition only the TopMetal2 straps run, and a macro grid
adds the vias down to the partition's TopMetal1 pins. The report SRAMs get
Metal5 straps as the banks do. The pads' ``vdd``, ``vss``, ``iovdd`` and
``iovss`` pins join VDD, VSS, IOVDD and IOVSS by global connection and by
abutment through the ring.

The mesh's VSS strap nearest the partition's west edge would lie 2.7 um
inside the partition and is cut with the others over it. The top's rows end
10 um from the partition, at x = 1,186.56 um, and their VDD rails reach a
strap at x = 1,162.6 um, but their VSS rails ran 62 um to the last VSS
strap at x = 1,124.8 um. One more VSS strap on TopMetal1 is placed 18.6 um
west of the partition, at x = 1,178.04 um, between that VDD strap and the
row ends.

The TopMetal2 VDD strap at y = 406.3 um overlaps the south ends of the
partition's TopMetal1 pins by only 1.48 um, so the grid places no via there
(PDN-0110, 31 places). The partition is still fed through every other
TopMetal2 strap that crosses it.

The static drop budget is 3% of the supply (36 mV) on each rail, from a
bond pad to a cell of either level. Sign-off gives each level 1.5% of it,
and our ``ir-drop`` check judges the whole chain (Project checks, IR drop).
On the chip of r28 at activity 0.2 the chain is 2.18% on VDD and 1.66% on
VSS, and sign-off's chip drops on the workload are 1.25% and 0.94%.

Routing layers
--------------

Signals route on Metal2 to Metal5, and Metal1 carries cell pins and rails.
TopMetal1 and TopMetal2 carry only the grid and the ring. Tracks are laid on
the cells' own grid, 0.48 um across and 0.42 um up, on Metal1 to Metal5.

Clock trees
-----------

The chip has three functional clocks, each with its own tree. In shift
mode the two clock muxes hand the ADC and SPI trees the core clock, and
lockup latches in the chains absorb the skew between the trees.

* ``core_clk`` enters at north 17. The tree builder gives the partition's
  clock pin a short branch of its own from the pad's net and the top's
  registers a second tree, whose root sits in the top column. The two
  muxes' core clock inputs, which serve shift only, are kept off the net
  while the tree is built and are then fed from the pad through repeaters
  every 600 um, because the tree builder would otherwise balance the
  partition's pin against the ADC mux in the far corner. Sinks that the
  tree builder left more than 0.1 ns late, such as the lockup latches at
  the partition's ``scan_in`` pins, join the nearest register leaf, and
  sinks more than 300 um from their leaf buffer get a buffer of their own,
  after the tree and again at the last ECO round (antenna diodes that
  routing puts on a leaf's wire are not sinks). A capture register that
  still misses setup after the ECO, and whose own outputs have room, gets
  up to three buffers on its clock pin as useful skew (in r35 one, at a
  group register of the tracker multiplier; in r37 one, at a remainder
  register of the tracker divider; in r38 one, at group register 120 of
  the tracker multiplier). The balance with the
  partition is described below.
* ``adc_clk`` enters at south 0. Its mux is fixed on the first row next to
  the pad, and the tree is built by the flow in three levels: a root
  buffer at the mux, up to eight branch buffers and up to eight leaves
  under each, each group cut by halving its sinks across their longer
  side. All 290 sinks (the ADC pad registers, the FIFO's write side, the
  ADC reset synchronizer and one lockup latch) therefore sit at the same
  depth. The tree builder gave this net nine levels and about 2.5 ns
  at the slow corner.
* ``spi_sck`` enters at north 3 and drives the SPI block's 190 sinks
  through its mux and a tree built the same way, because the tree builder
  gave one level of it a fanout of 16.

Every tree keeps the kit's fanout limit of 8, with clusters of at most
eight sinks. In shift every register runs on the core clock, and the paths
between the trees get a hold check that the functional constraints drop.
After the clock tree and again after global routing, the shift constraints
are read over the functional ones and hold is repaired once more.

Core clock budget
~~~~~~~~~~~~~~~~~

The core clock's limits hold at the slow corner over every edge-triggered
register and SRAM of both levels, counted from the clock port with the
derates of the constraints: insertion at most 3.5 ns and skew at most
0.6 ns. A partition register's arrival is the sum of three terms, and a
top register's of two:

.. list-table::
   :header-rows: 1

   * - Term
     - From, to
     - Budget (ns)
     - Routed chip, r27 (ns)
   * - pad
     - ``core_clk`` port to ``u_pad_core_clk/p2c``
     - 0.5
     - 0.453
   * - top branch to the partition
     - ``p2c`` to ``u_rx_core/core_clk``
     - 1.1
     - 0.752
   * - partition tree
     - ``core_clk`` pin to the partition's registers
     - 1.9
     - 1.276 to 1.798, and 0.06 more in flat timing
   * - top tree
     - ``p2c`` to the top's registers
     - within the partition's range
     - 2.146 to 2.597

The partition's latest register sets the insertion, so the three terms
of its path share the 3.5 ns. The partition tree is taken from the views
(1.713 ns at most, underated) with the 5% late derate and the slower edge
at the pin, which flat timing showed to add 0.06 ns at an edge of
0.12 ns. That leaves 1.6 ns to the pad and the branch to the pin.

The partition's own spread is 0.52 ns in flat timing, so the skew limit
leaves 0.08 ns. In r27 the union of both levels' arrivals in flat timing
was 2.541 to 3.072 ns, a skew of 0.531 ns. Every top register must therefore arrive between the
partition's latest register less 0.6 ns and its earliest plus 0.6 ns.
The flow aims the middle of the top's range at the middle of the
partition's:

* After the tree is built (``flow/sindhu_tdoa/cts_post.tcl``), the
  partition's range is its pin's arrival plus the clock tree paths of the
  slow view, which the views stage measures on the routed partition. The
  top's range is taken between the 2nd and 98th percentiles of its
  registers, because the placement estimate puts a few far sinks 0.5 ns
  late.
* The branch that arrives early gets ``sg13g2_buf_4`` delay stages
  (0.15 ns each) at its first buffer until the middles meet within half a
  stage, and timing is repaired again.
* The comparison is made without derates, because the view is underated,
  and with clock wires estimated as Metal4, while the repairs keep the
  default estimate. The default estimate of
  2.5 ohm/um put the top's registers 0.27 ns and the pin 0.1 ns late
  against the routed chip, which moved the balance by four stages the
  wrong way in r18.

``build/sindhu_tdoa/reports/cts_partition_latency.txt`` gives the ranges
at the tree stage, and ``make sindhu_tdoa-clocks`` the terms on the routed
chip (``reports/clock_insertion.txt``). The project's ``clock-tree`` check
judges the limits in flat timing. When the partition's tree changes, its
views carry the new insertion, and the chip's tree stage balances against
it without any setting to change.

Scan
----

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq_1`` and its
relatives) before the power grid is built, because ``scan_replace`` fails on
IHP once the grid exists. Every scan enable is joined to one gate,
``scan_shift_gate`` (``sg13g2_and2_1``), whose inputs are the level's
``scan_en`` and ``test_mode``, so that in function mode ``scan_en`` only opens
the clock gates. Until the four chains are stitched, each scan data input is
tied low. The function-mode constraints hold ``test_mode`` low; while the
flow repairs hold with the chains free, the chip's constraints take that
gate's ``test_mode`` input as high, and the partition's leave both inputs
free, so that the chains get their hold buffers in the same pass.

Each chain is a top segment followed by a partition segment, entering the
partition at ``scan_in[i]`` and leaving at ``scan_out[i]`` for its pad. The
chip's top segments are cut so that all four chains shift in the same
number of cycles, top and partition together. Chain 0 takes the SPI block
and chain 3 the ADC capture, the core clock's flops fill the rest from
north to south, and every top segment ends on core clock flops, so that
the latch at the partition's pin runs on the core clock. A lockup latch (``sg13g2_dllrq_1`` with
``RESET_B`` tied high) sits wherever a chain passes between clock trees:
between the clock mux domains and the core clock, around the falling-edge
MISO flop, and ahead of every partition ``scan_in`` pin, where it is
placed at the pin because its output has half a cycle. A synchronizer's
first stage is always followed by its second stage.
``build/sindhu_tdoa/reports/scan_chains.txt`` lists every chain in shift
order with its stage numbers and latches.

Seal ring and fill
------------------

The chip's GDS is streamed from the routed top with the partition's filled
GDS and the kit's pads and SRAMs. Three steps then draw in the top cell:

* the kit's seal ring (``sealring.py``) on the die outline, within the
  70 um margin outside the bond pads;
* our metal fill (``flow/sindhu_tdoa/metal_fill.py``) on Metal1 to
  TopMetal2, in 200 um tiles, from 5 um inside the seal ring;
* our Activ and GatPoly fill (``flow/sindhu_tdoa/fill.py``) inside the
  70 um margin, at least 1.5 um from the outline of every cell, because no
  device layer may lie over a cell.

The kit's own filler works on the whole die at once and ran out of memory
(47 GB) on the chip with the routed partition, so both fills are ours.

The partition is filled in its own GDS stage (``make rx_core-gds``) by the
same two scripts, 2 um inside its outline. The stage streams the database
again and leaves the filled GDS in ``build/rx_core/final.gds``, which is
the file that the chip's stream-out and both sign-off files read. Its
sign-off therefore checks the fill that the chip's densities count. At the
chip, both fills keep out of the partition's outline.

Metal fill
~~~~~~~~~~

Each tile is filled in passes, largest pattern first, and each pass fills
what the one before left, at the fill spacing from it. We keep 0.42 um from
every metal, pin and earlier fill shape of the layer, and 1.0 um from
TRANS (4.9 um on TopMetal).

.. list-table::
   :header-rows: 1

   * - Layers
     - Large square (um)
     - Bar (um)
     - Small square (um)
     - Fill spacing (um)
   * - Metal1, Metal3
     - 2.4
     - 4.0 x 1.0
     - 1.0
     - 0.6
   * - Metal2
     - 2.4
     - 1.0 x 4.0
     - 1.0
     - 0.6
   * - Metal4
     - 2.4
     - 1.0 x 4.0
     - 1.0
     - 1.2
   * - Metal5
     - 4.0
     - none
     - 1.0
     - 2.0
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0
     - none
     - none
     - 3.05

The rails over filler cells are 0.44 um wide at a 3.78 um row pitch, which
leaves 3.34 um between them, and 2.5 um once both keep-outs are taken off.
The large square of 2.4 um is sized to that strip. The bars lie along the
routing direction and fill the strips between wires that a large square
misses. Metal4 keeps a wider spacing, since its fill over the partition's
banks and its routing would otherwise take the global density near the
60% limit.

``fill_region`` lays the squares of each free polygon on a lattice of its
own. Where two free polygons meet at a corner or across a thin keep-out,
squares of the two lattices can come closer than the filler space rule
(0.42 um, M2Fil.b and M3Fil.b). Each tile's squares are therefore checked
before they are placed, largest first, and a square that lies closer than
0.42 um to a kept one is dropped. A single lattice for the tile avoids
the markers too, but loses the fill in narrow strips that do not line up
with it.

Cells of 40 um and more (the partition, the SRAMs and the pads) are kept
out by their outlines and their shapes are not read. In the partition's
own stage the banks are kept out on Metal1 to Metal3, where their own
metal is dense, and filled over on Metal4 and Metal5, where only their
supply pins lie. The banks carry no TRANS and no metal fill blocking
layer.

Activ and GatPoly fill
~~~~~~~~~~~~~~~~~~~~~~

Each 5 um tile of free area gets a 3.4 um Activ filler square in its
centre, covered by a 4.1 um GatPoly filler square. The GatPoly square
caps the Activ square by 0.35 um (at least 0.18 um), stands 0.9 um from
its neighbours (at least 0.8 um) and 1.95 um or more from any cell (at
least 1.1 um to Activ, GatPoly, NWell and TRANS). The rows are filled with
filler cells, so the free area is mostly the margins around the core and
the macros.

The densities that bind are the global minimum of 15% for GatPoly and of
35% for Metal1 and Metal2, and the minimum of 25% for each metal in every
800 um window. The partition's own run does not check densities, since
they are judged over the whole chip.

Flow
----

Each level runs one script per stage, and each stage saves a database in
``build/<level>/``. A stage is redone when the hash of its inputs' contents
and settings changes.

The stages from scan replacement on are shared by both levels. Each
sources ``flow/<level>/<stage>_pre.tcl`` after it has read its database
and constraints, and ``flow/<level>/<stage>_post.tcl`` before it saves,
where those exist, with the stages named ``scan``, ``place``, ``chains``,
``cts``, ``grt``, ``route``, ``eco``, ``finish`` and ``views``. Placement
also sources ``place_global.tcl`` right after global placement. Every such
file is an input of its stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make rx_core-synth``, ``sindhu_tdoa-synth``
     - ``1_synth.v``, ``1_synth.odb`` and ``cell_counts.txt``
   * - ``make <level>-floorplan``
     - ``2_floorplan.odb``: outline, pad ring, macros, pins
   * - ``make <level>-scan``
     - ``3_scan.odb``: scan flops
   * - ``make <level>-pdn``
     - ``4_pdn.odb``: power grid
   * - ``make <level>-place``
     - ``5_place.odb``, timing reports and a layout picture
   * - ``make <level>-chains``
     - ``6_chains.odb``: scan chains stitched by place, and
       ``reports/scan_chains.txt``
   * - ``make <level>-cts``
     - ``7_cts.odb``: clock tree, then setup repair at the slow corner and
       hold repair at the fast corner
   * - ``make <level>-grt``
     - ``8_grt.odb``: global route, repair on its parasitics, antenna
       diodes
   * - ``make <level>-route``
     - ``9_route.odb``: detailed route on Metal1 to Metal5, antenna rounds
   * - ``make <level>-eco``
     - ``10_eco.odb``: setup and hold repair on extracted parasitics, with
       incremental routing, only where the routed layout misses. The chip
       adds a last round (far clock sinks, weak drivers, long wires) and
       closing rounds that time it with the routed extraction and give a
       failing capture register useful skew on its clock pin
   * - ``make <level>-final``
     - ``final.odb``, ``final.def``, ``final.v`` with fill cells, and
       ``final.gds``
   * - ``make rx_core-abstract``
     - ``rx_core.lef``, ``rx_core.v`` and ``rx_core_{slow,typ,fast}.lib``
       and ``.spef`` from the routed partition, one corner a session
   * - ``make rx_core-abstract-early``
     - the same LEF and Liberty from the clock tree stage, for the top's
       first passes
   * - ``make flow``
     - both levels through placement
   * - ``make <level>-check``
     - the floorplan check on the placed level
   * - ``make ci-flow``
     - the partition through placement, then the flow and floorplan checks
   * - ``make test-check-floorplan``
     - the floorplan check on the placed partition, a bad setting and a
       turned bank

``ci-flow`` fails on an unconstrained endpoint, on any warning while the
constraints are read (a name that matches nothing among them), on a macro
that is unplaced, off the manufacturing grid, outside the core or
overlapping another, on an illegal placement, and on an unconnected supply
pin or grid. The floorplan check holds the placed design to this note: the
die and core margins, the bank stack and its orientations, the partition and
report SRAM places, keep-outs, pin and pad sides, routing layers against the
locked limits, utilization and scan flops.

Utilization is counted after scan replacement, before placement adds its
buffers. The chip's core must hold the cells and macros of both levels at
52% within 5 points, counted over the core. The partition's rows must hold
its cells at no more than 65%, which leaves room for the tree and the
repairs to come.

The chip has a few targets of its own, in ``flow/sindhu_tdoa/level.mk``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make sindhu_tdoa-gds``
     - ``final.gds`` with the seal ring, the kit's metal fill and our Activ
       fill drawn in the top cell around the partition
   * - ``make sindhu_tdoa-clocks``
     - ``reports/clock_insertion.txt``: insertion and skew of every clock on
       the routed chip at the slow corner, with the partition's registers
       counted through its view
   * - ``make sindhu_tdoa-antenna``
     - the kit's antenna deck, made stricter so that it counts no driver
       joined only through a higher metal, on the chip's GDS
