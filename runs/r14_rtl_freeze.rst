RTL freeze and outline
======================

RTL freeze is declared on the RTL of commit a7d38b8 (tree
``0e3ab365ec28``), which is unchanged since. From here an RTL change needs
a reason from a report, a review or a failing test, and that reason goes
into its commit and into a run record.

No RTL change was needed for the first full pass. The partition's routing
problems (r11 to r13) were solved in synthesis and placement. An earlier
note asked for per-lane copies of registers that flat synthesis had merged
between lanes, ``fold_landing`` among them. Synthesis now maps each lane on
its own (``keep_modules``), so no register or gate inside a lane is shared
with another (3,637 flops against 3,607 before). ``fold_set`` stays one
register in the sequencer and reaches each lane through its channel's
mouth buffer.

Outline
-------

The outline follows ``doc/floorplan.rst``. The cell areas were measured
after scan replacement in ``build/sindhu_tdoa/3_scan.odb`` and
``build/rx_core/3_scan.odb``:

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
   * - Report SRAMs
     - 2
     - 186,361
   * - Fold banks
     - 8
     - 770,133
   * - Total
     -
     - 1,687,264

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Note
   * - Chip core
     - 2,063.52 x 1,572.48
     - 4,299 sites by 416 rows, 52.00% starting utilization
   * - Chip die
     - 2,773.92 x 2,283.12
     - 355.20 um in x and 355.32 um in y around the core
   * - ``rx_core``
     - 1,222.08 x 1,493.10
     - 389 rows, spine 499.76 um, channels 80 um

This replaces the outline of r21, which was sized around the first
partition (1,030.08 x 1,610.28 um) and did not route.
