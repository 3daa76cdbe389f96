Bus plan
========

The long buses of Sindhu-TDOA run from the top column across the
partition's west and north edges, down the spine of ``rx_core`` and into
the channels between its banks. Every chip-to-partition bus crosses the
edge within one cycle, from a register on one side to a register on the
other. Inside the partition a bus runs in the spine and in the channels and
meets a bank only at its pins, which face the channel. No bus needs a wire
over a bank.

The plan rests on these rules:

* A partner register in the top sits level with its group of partition
  pins (floorplan note), so the top's share of a bus is short and its
  budget small (port budgets note).
* Each lane's banks face its channel, and its read registers and
  write-back multiplexers sit beside the bank pins, so the lane buses stay
  inside the channel.
* A signal between a channel and the spine crosses the channel's west
  mouth once, through a buffer at the mouth, and repair builds its trees on
  either side of the mouth.
* A stall is allowed only where the receiver's buffer covers the round trip
  (see Flow control below).

The tables below were generated from the routed databases of run r18,
built by the flow of commit 988b7d4, and from the last whole sign-off runs
of both levels on them. They will be regenerated on the final build.

Measurement
-----------

``make bus-plan`` runs ``flow/bus_plan.py`` under ``openroad -python``
once per level and then writes ``doc/bus_plan_tables.rst``. We cut each bus
into legs. A leg is the wiring from a root driver, through buffers and
inverters (hold delay cells included), to the loads that are not repeaters.
Each leg is found from an anchor that synthesis and repair leave alone: a
port, a pin of ``u_rx_core``, a bank pin or an RTL net name
(``proc_read_data``, ``station_data``, ``cir_write_data``). The registers at
either end are found by tracing up to 12 logic levels, and the tables list
them by name with their flop counts, so a register stage added to the RTL
shows up in the next run. Scan inputs of flops and the scan ports are not
counted as loads, and branches that only reach them are dropped.

For every leg the script reports:

* wire length per layer, summed over the routed segments of its nets;
* Metal5 over SRAMs, the part of the Metal5 centre lines that lies inside
  the outline of an SRAM macro of the same level, and its share of the
  leg's Metal5;
* routed length over all bits, and reach, the largest Manhattan distance
  from a root driver to one of its loads;
* the worst setup path through the leg's loads, or through its anchor
  pins for a leg traced backwards from its end.

Timing uses the level's ``final.odb``, the SPEF of the slow corner from the
sign-off run and the level's ``func.sdc``, read as sign-off reads them: the
SPEF before and after the constraints, propagated clocks and on-chip
variation. The path delay counts from the launching clock pin, or from the
port for a partition input. Each slack is compared with sign-off's
slack at the same endpoint, and the run stops if ours is lower by more than
1 ps (or 0.1% of a slack above 1 ns, because the path report gives four
digits). Top legs are timed against the partition's slow Liberty view and
partition legs against the port budgets that ``constraints/rx_core/func.sdc``
sets. The last leg of the strobe path is timed against the chip's output
constraint at the pads.

The script stops with a non-zero exit when a database, SPEF or sign-off
timing report is missing, when an anchor matches nothing, when a leg has no
routed net or no load, when a timing query returns no path, and when an
endpoint is missing from sign-off's report. ``make bus-plan-fails`` runs the
partition once with a leg pattern that matches no port and once without
its SPEF, and passes only when both runs stop with the expected message.

Beat bus
--------

The beat bus carries ``beat_data`` (24 bits) and ``beat_valid`` from the
gearbox registers to the beat station at the partition's west edge, and from
there down the spine to all four lanes. The gearbox was placed against the
west edge level with the beat pins, so the top leg is about 0.1 mm long, and
most of its repeaters are delay cells from hold repair. The spine leg
reaches the farthest channel through the mouth buffers. Each lane folds its
sample into its write data register, which writes both bank sets through the
lane write-back legs below, and into its product registers for the detector.

The worst path of the spine leg runs from the beat station through a
lane's product logic into its product register. It misses by 0.254 ns at
r18 and is part of the partition's open setup on the lane sums, which this
plan does not close.

.. include:: bus_plan_tables.rst
   :start-after: .. bus beat
   :end-before: .. end beat

Lane buses
----------

Each lane owns 128 bits between its banks and its channel: 64 bits of read
data from port B of ``A_j`` and ``B_j`` into the read registers beside the
banks, and 64 bits of write-back into port A of both banks. The write-back
multiplexer takes the fold's write data register or the lag array's scaled
tap (``cir_write_data``). Mirroring ``B_j`` under ``A_j`` puts both banks'
pins on the channel, so no lane bus reaches farther than 80 um, mostly on
Metal2 and Metal3. The reads need no repeater, and the write-back has only
a few delay cells from hold repair. The read side holds the tightest
paths of the lane buses, because the bank's access time takes most of the
cycle.

.. include:: bus_plan_tables.rst
   :start-after: .. bus lane
   :end-before: .. end lane

Lag array and first-path unit
-----------------------------

During processing, each lane's read registers feed its processing-set
multiplexer, whose 32 bits leave the channel at its west mouth for the
spine station of the lag array (128 bits for four lanes). These words run
west along the channels, mostly on Metal5 and Metal3. The station drives
the operand registers of every lag and the magnitude stage of the
first-path unit, so its leg spreads over the lag array on Metal4 and
Metal3. The scaled taps go from the lag array's write register to the
first-path unit and back to all four lanes for the channel estimate's
write-back. That leg has the most wire and the most repeaters of all. None
of these paths stalls, and the spine station gives each pass a full cycle
from the channels to the lags.

.. include:: bus_plan_tables.rst
   :start-after: .. bus lag
   :end-before: .. end lag

Register bus
------------

The register bus runs between the register file in the SPI block and the
receiver registers of ``rx_core``. Its inputs (``reg_write``, ``reg_read``,
``reg_addr``, ``reg_wdata``) leave top registers and its read data leaves
``rx_core``'s read data register for the SPI block's read register. The pins
sit level with the SPI block and below the report SRAMs, so the bus does not
use the gap between the SRAMs and the partition. The top side is timed
against the partition's slow view and the partition side against the budgets
of 1.5 ns in and 2.0 ns out.

.. include:: bus_plan_tables.rst
   :start-after: .. bus register
   :end-before: .. end register

Result bus
----------

The result bus carries ``result_valid``, ``result_seq``, ``result_time``,
``result_quality`` and ``time_lost`` from the first-path unit's registers to
the tracker, and ``result_ready`` back from the tracker's ready register.
Three quality bits are constant and come from tie cells. The tracker sits in
the middle of the top column, level with the result pins. Its worst path is
``result_valid`` into the enable of the 88-flop holding register, which is
why the outputs have a budget of 3.5 ns. The top side is timed against the
partition's slow view and the partition side against the budgets of 3.5 ns
out and 1.5 ns in.

.. include:: bus_plan_tables.rst
   :start-after: .. bus result
   :end-before: .. end result

Strobe path
-----------

The strobes leave the detector's strobe registers, cross the north edge at
pins under the strobe pads and the 39 um north channel, and enter the
output registers at the pads. From there a short leg reaches each pad's
``c2p`` pin. This is the one station that the strobe latency budget counts
between the detector and the pad register, and no other can be added. The
partition leg is timed against its budget of 1.0 ns, the top's leg into the
output registers against the partition's slow view, and the pad leg
against the output constraint of 10 ns clock-to-pad into 10 pF.

.. include:: bus_plan_tables.rst
   :start-after: .. bus strobe
   :end-before: .. end strobe

Flow control
------------

Only the result bus can stall across the die. Both of its legs run from a
register straight into the logic of the other level, with no station
between: the results into the tracker's holding register and
``result_ready`` back from the tracker's ready register. We size its buffer
as in credit-based flow control (Flow-Control lecture notes,
Interconnection Networks for High Performance Systems, section
Credit-based flow control), where the receiver needs at least as many
buffers as the turnaround time:

* ``result_ready`` is registered from the holding register's next state,
  so it rises at the edge that frees the register (0 cycles);
* it reaches the first-path unit with no station, and the unit holds
  ``result_valid``, so the transfer happens at the next edge (1 cycle);
* the result reaches the holding register with no station (0 cycles).

The turnaround is therefore 1 cycle, and the one-entry holding register
covers it. Each station added on either leg would add one cycle and need
one more entry in the tracker. The results arrive once per frame, at least
8,000 cycles apart, so throughput is not at stake. The tracker's report into
the queue also stalls, but it stays inside the host unit and is no long
bus. The beat bus, the lane buses, the lag array's legs, the register bus
and the strobes have fixed latency and never stall.

Metal5 over the banks
---------------------

The power grid takes a fifth of Metal5 over the banks and leaves the rest
to signals, but the plan keeps every bus off the banks, so no leg has any
Metal5 over an SRAM. The table gives the Metal5 that all signal nets of
each level have over its SRAMs and the number of nets it belongs to. At r18
that is one net in each level, and the Metal5 that the straps leave over
the banks is spare.

.. include:: bus_plan_tables.rst
   :start-after: .. bus metal5
   :end-before: .. end metal5

Limits
------

* Only setup at the slow corner is reported. Hold and the other corners
  are in sign-off's reports.
* The worst path of a leg is the worst through any of its loads, so it can
  end at any register that the leg feeds within its logic.
* Where a bus register also starts a scan hop, its net carries the wire to
  the next flop's scan input, and that wire is counted in the leg.
* The top's legs see the partition through its Liberty view. Flat timing
  over both levels is a separate project check.
