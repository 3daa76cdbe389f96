Fill and density at both levels
===============================

The chip's DRC of r18 ended on ten fill and density rules. This pass
fills the partition in its own GDS, adds GatPoly fill at the chip and
reworks the metal fill. Both GDS were built from commit 5103e2f on the
databases of r18 (``make sindhu_tdoa-gds``, which now runs ``rx_core-gds``
first), and the chip's DRC was run with
``signoff run signoff/sindhu_tdoa.toml --only drc -j 4 --out
build/signoff/chip_drc``.

Causes
------

- GFil.g (GatPoly 12.25%, at least 15%): no GatPoly fill was drawn. The
  chip's front-end step drew Activ squares only, and the rows are full of
  filler cells, whose poly is small.
- M1.j and M2.j (34.11% and 29.21%, at least 35%) and MnFil.h (Metal1 to
  Metal5 under 25% in 2, 7, 4, 3 and 9 windows of 800 um): the partition
  had no fill, and the chip's fill kept out of its 1.82 mm2. Over the
  partition Metal5 was at 11.5% and Metal2 at 24%. The chip's own logic
  to the left of the partition was low as well (Metal2 and Metal3 near
  20%), because 1 um squares at a 2.5 um pitch and 3.5 um squares at
  5 um catch little of the narrow free strips between wires and rails.
- M2Fil.b (20) and M3Fil.b (6): each marker lies between squares of two
  free polygons of one tile, not at a tile border. ``fill_region`` aligns
  every polygon of the free area on its own lattice, and where two
  polygons meet at a corner of the keep-out, squares of the two lattices
  came 0.2 to 0.35 um apart::

      M2Fil.b  (522.471,1004.065;522.8,1004.065)|(523.094,1004.365;522.765,1004.365)
      M3Fil.b  (762.325,984.16;762.325,985.109)|(762.125,984.74;762.125,983.791)

Fixes
-----

- The partition gets a GDS stage of its own (``flow/rx_core/level.mk``,
  ``make rx_core-gds``). It streams the database again, draws Activ and
  GatPoly fill, then metal fill on Metal1 to Metal5, 2 um inside the
  outline, and leaves the result in ``build/rx_core/final.gds``. The
  banks are kept out on Metal1 to Metal3 and filled over on Metal4 and
  Metal5. Both sign-off files and the chip's stream-out read that file,
  so neither toml changed. The chip's GDS now depends on the partition's
  stage.
- Each Activ filler square is covered by a 4.1 um GatPoly filler square
  (``flow/sindhu_tdoa/fill.py``).
- The metal fill (``flow/sindhu_tdoa/metal_fill.py``) draws 2.4 um
  squares, bars along the routing direction and 1 um squares at 0.6 um
  spacing on Metal1 to Metal3 (1.2 um on Metal4), and reaches out to 5 um
  inside the seal ring instead of stopping at the 70 um pad margin.
- Before a tile's fill is placed, every square that lies closer than
  0.42 um to a larger or earlier kept square is dropped. The filter
  dropped 30, 22 and 1 squares on Metal2 to Metal4 of the chip and 23, 25
  and 1 in the partition. A single lattice for each tile was not tried
  again, since it loses the narrow strips.

The first build of this pass drew only 13,862 Activ squares, because the
Activ step took the new bar cells for cells with devices. The step now
reads them as metal only, and the rebuilt chip has 18,307 squares, as
before.

Fill drawn
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Chip squares
     - Partition squares
   * - Metal1
     - 173,180
     - 37,074
   * - Metal2
     - 220,242
     - 37,481
   * - Metal3
     - 189,504
     - 42,456
   * - Metal4
     - 144,837
     - 72,030
   * - Metal5
     - 73,526
     - 73,299
   * - TopMetal1, TopMetal2
     - 13,973 and 12,660
     - none
   * - Activ and GatPoly
     - 18,307 (0.308 mm2 of GatPoly)
     - 821 (0.014 mm2 of GatPoly)

The partition's stage took about 4 minutes and the chip's metal fill
5 minutes, each klayout under 1 GB.

Results
-------

The density deck of the chip's run read::

    Activ      Density % = 36.51%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 17.32%  [Min = 15.00%]
    Metal1     Density % = 47.05%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 38.32%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 53.54%  [Min = 35.00%,  Max = 60.00%]

and reported no window. Our own count of the same GDS in 50 um bins gives
the same global figures, and the lowest 800 um windows at 39.6% (Metal1),
27.3% (Metal2), 30.5% (Metal3), 29.1% (Metal4) and 30.4% (Metal5). The
highest is 64.3% (Metal3), against a limit of 75%.

.. list-table::
   :header-rows: 1

   * - Rule
     - r18
     - This run
   * - GFil.g, GatPoly
     - 12.25%
     - 17.32%
   * - M1.j, Metal1
     - 34.11%
     - 47.05%
   * - M2.j, Metal2
     - 29.21%
     - 38.32%
   * - Metal3, Metal4, Metal5
     - 43.39%, 43.79%, 39.73%
     - 53.54%, 52.11%, 49.08%
   * - TopMetal1, TopMetal2
     - 39.80%, 31.87%
     - 41.43%, 33.65%
   * - M1Fil.h to M5Fil.h, windows under 25%
     - 2, 7, 4, 3, 9
     - 0, 0, 0, 0, 0
   * - M2Fil.b, M3Fil.b
     - 20, 6
     - 0, 0
   * - GFil.a to GFil.f, GFil.j
     - not drawn
     - 0

Partition sign-off on the filled GDS
------------------------------------

``signoff run signoff/rx_core.toml --only drc,lvs -j 4 --out
build/signoff/rx_fill`` on the filled ``build/rx_core/final.gds``::

    PASS  lvs          10 of 10 items passed, 434 s
    PASS  drc          3 of 3 items passed, 865 s
            note: density was not checked

The banks are black boxes there, as before, so spacing from the fill over
them to their own Metal4 is checked and nothing inside them is.

Chip LVS
--------

``signoff run signoff/sindhu_tdoa.toml --only lvs -j 4 --out
build/signoff/chip_lvs`` on the rebuilt chip GDS::

    PASS  lvs          25 of 25 items passed, 331 s
            note: black boxes, not checked inside: rx_core (passed in .../signoff/rx_fill/report.json)

The partition's macro check now rests on the run above, made on the same
filled GDS.

What was not finished
---------------------

The chip's DRC did not reach a verdict. It ran under a time-out of
50 minutes, and each extra deck took 12 to 23 minutes against 4 to 11 in
r18. The machine was loaded (load average near 25), and the GDS now holds
about 830,000 metal fill squares, each placed as a single instance where
``fill_region`` used to place arrays. Placing the kept squares of a tile
as arrays again is the first thing to try for the run time. When
it stopped, the density deck, the front-end and well decks and extra decks
1 to 5 had finished with no marker, extra deck 0 had passed its first 72
of 194 rules (the Activ and GatPoly filler rules among them), and the main
back-end deck had only begun. The back-end deck holds the filler to metal
spacing (MnFil.c) and the filler width limit (MnFil.a2), so those two
rules are unchecked at the chip. They passed in the partition's run,
which uses the same script. A run of the main decks alone with
``--release`` was refused, since a release runs every check. A whole
chip DRC needs more than an hour here, and the full sign-off of both
levels was not repeated.
