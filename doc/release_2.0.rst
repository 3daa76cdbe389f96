Release 2.0
===========

Release 2.0 of Sindhu-TDOA is a new layout of both levels from RTL that
mends two faults of releases 1.0 to 1.2. Its pins, pads, supplies, clocks,
registers and scan chains are those of the earlier releases, so a board
built for them takes it. It is signed off on the kit's own standard-cell
Liberty, revision 0.1.4. A board team should build from release 2.0, whose
files and documents are those of commit @COMMIT@.

What changed
------------

* A SPI write frame whose ``spi_cs_n`` fell while ``rst_n`` was low was
  parsed from its middle once the reset ended, and could write an
  arbitrary register (``CODE0``, ``CONTROL`` or ``BEACON_LOCAL_LO`` in the
  testbench's frames of 0x08 bytes). Such a frame is now ignored to its
  end: a core-clock flop that samples ``spi_cs_n`` through a two-stage
  synchronizer as the core reset ends holds the frame logic clear until
  ``spi_cs_n`` has been high. An access whose chip select falls after
  ``rst_n`` rises works as before.
* The SFD entries are taken on each window's last three quarters, with the
  first of those quarters as a check against the symbol before
  (specification, Decision). With the sign on the whole window, an SFD end
  64 to 127 samples after a window end made strobe_sfd 25 to 33 core cycles
  late at the reset thresholds, and at low ``SFD_THRESHOLD`` most
  alignments lost the SFD. strobe_sfd now comes from a window that ends at
  or before the transmitted SFD end.
* The flow reads the kit's Liberty (0.1.4), buffers the scan branches of the
  board output registers in its chain stage (release 1.1's ECO), puts a
  diode below each long report SRAM input, and gives registers that miss
  setup after routing useful skew in its ECO stage. Release 1.2's ECO is
  retired with it.

What stays
----------

The register map and reset values, the SPI protocol, the pin and pad
table, the supplies and the board rules are those of release 1.2. The
detector's thresholds keep their units (1/16 of 16 S / E), and PD is
decided on the whole window as before. A blink that earlier releases
detected late is now detected on time; the timestamp T and the report
format are unchanged. Releases 1.0 to 1.2 are built by their own commits
(their ECO scripts and configurations stay in ``eco/`` and ``signoff/``,
and run at commit b50435e).

Figures
-------

@FIGURES@

Open
----

@OPEN@
