Partition electrical misses: lag clock fanout and scan port buffers
=================================================================

The whole sign-off of r18 left ``rx_core`` open on ``electrical`` with two
items. Both were fixed in the chains and clock tree stages, and the
partition was built again from the chains stage through routing and the
final stage on commit c5b83d8. Setup stays open on the fold lanes' RTL
(r18) and is not treated here.

Lag clock gates over the fanout limit
-------------------------------------

Sign-off found three root buffers of the lag array's gated clocks over
the kit's fanout limit of 8 at every mode and corner::

    fail fanout/func/slow_1p08V_125C 3 pins over; worst clkbuf_0_u_lag_array.g_lag[3].u_lag.lag_clock/X 16 (at most 8),
         clkbuf_0_u_lag_array.g_lag[4].u_lag.lag_clock/X 16 (at most 8)

The 16 loads were already there in ``7_cts.odb``, so no later stage
merged them. Every gated net was handed to the tree builder (CTS-0010
lists all 41), and the cluster size of 8 was in force. The cause lies in
how the builder treats small nets:

- It skips sink clustering below 200 sinks, and the lag gates have 83 or
  84, so the H-tree's own leaves (at most 8 sinks each) become the leaf
  buffers.
- With ``-distance_between_buffers 250`` it puts a buffer on an H-tree
  level only once 250 um of segment have gone by. The H-trees of
  ``g_lag[3]`` to ``g_lag[5]`` have segments of 4, 4, 2 and 2 wire units
  (18.9 um each), so none of their four levels gets a buffer, and the
  root drives all 16 leaf buffers. The other lag gates have longer
  segments and end with 8.

A smaller buffer distance gives the register trunk ten levels (r10). We
tried branch-point buffers instead (``-branching_point_buffers_distance
120``) on the stage's input. It removed the three misses but added 174
tree buffers and raised the latest register arrival at the slow corner
from 1.92 to 2.41 ns, so it was not adopted.

The clock tree stage now copies every tree buffer that drives more than
the cluster size onto its own input net. The loads are cut in halves
across their longer side into groups of at most 8, and each group after
the first gets a copy of the same size at the original's place. The
legalizer moved the copies by 15 um at most. The copies add no level::

    clkbuf_0_u_lag_array.g_lag\[3\].u_lag.lag_clock: 16 loads in 2 groups
    clkbuf_0_u_lag_array.g_lag\[4\].u_lag.lag_clock: 16 loads in 2 groups
    clkbuf_0_u_lag_array.g_lag\[5\].u_lag.lag_clock: 16 loads in 2 groups
    tree buffers over the cluster size: 3, copies added: 3

Each gate now drives two ``sg13g2_buf_16``. The step stops the stage if a
gate would be left with more than 8 loads. No tree buffer in the chip's
present ``7_cts.odb`` drives more than 8 loads, so the step should add
nothing there. The chip's tree stage was not run again to confirm it.

Scan ports without a buffer
---------------------------

Placement buffers the partition's ports, but the scan inputs have no load
until the chains are stitched, so they were skipped. ``scan_in[0]`` and
``scan_in[1]`` then met their first flop directly. ``scan_in[2]`` and
``scan_in[3]`` passed only because later repair put wire buffers on them.

The chains stage now gives every scan port (``scan_en``, ``scan_in[i]``
and ``scan_out[i]``) a ``sg13g2_buf_4`` of its own after stitching and
before repair. Its procedure is also used by the chip's own stitching,
where the buffer sits on the core side of each scan pad. A port that
already meets exactly one buffer keeps it. The chains report lists the
cell next to each port after repair, which is the new buffer at both
levels except for the chip's ``scan_out[3]``. That pad keeps the
``sg13g2_buf_1`` that placement had put in front of it.

The chip was taken through its chains stage only (``make
sindhu_tdoa-chains``). A query of its ``6_chains.odb`` gave, for each scan
pad, the pad's core net and its other terms::

    g_pad_scan_in\[0\].u_pad p2c -> scan_in_in\[0\]: port_buffer_scan_in_0/A (sg13g2_buf_4)
    g_pad_scan_out\[0\].u_pad c2p <- scan_out_out\[0\]: port_buffer_scan_out_0/X (sg13g2_buf_4)
    g_pad_scan_out\[3\].u_pad c2p <- net10436: place10438/X (sg13g2_buf_1)
    u_pad_scan_en p2c -> scan_en_in: port_buffer_scan_en/A (sg13g2_buf_4)
    u_rx_core/scan_out[0] -> port_buffer_scan_out_0_net: port_buffer_scan_out_0/A (sg13g2_buf_4)

The other scan_in pads and ``scan_out[1]`` and ``scan_out[2]`` read the
same way. The chip's chains still shift 1,408 or 1,407 cycles, with 7
lockup latches.

Results
-------

We ran ``make rx_core-route THREADS=4`` (chains, tree, global route,
detailed route), ``make rx_core-final THREADS=4`` and ``signoff run
signoff/rx_core.toml --only electrical,timing -j 4``. The flow's own
figures on the way were::

    after the tree: setup WNS 0.062 ns, TNS 0.000 ns (slow), hold WNS 0.040 ns (fast)
    global route: overflow 0, setup WNS -0.141 ns, TNS -0.660 ns (slow), hold WNS -0.062 ns (fast)
    route: 0 router markers
    routed: setup WNS -1.067 ns (slow), hold WNS 0.020 ns (fast)

Sign-off against the whole run of r18:

.. list-table::
   :header-rows: 1

   * - Item
     - r18 whole run
     - This run
   * - fanout, both modes, every corner
     - 3 pins over, worst 16
     - 0 pins over, worst 8
   * - port_buffers
     - 2 ports (``scan_in[0]``, ``scan_in[1]``)
     - 0 ports
   * - setup, func, slow
     - -0.893 ns, 90 endpoints, -18.87 ns in all
     - -1.067 ns, 99 endpoints, -22.86 ns in all
   * - hold, func, fast
     - +0.002 ns
     - +0.020 ns
   * - hold, func, slow
     - +0.018 ns
     - +0.024 ns
   * - hold, shift, fast
     - +0.002 ns
     - +0.020 ns

Every slew, capacitance and fanout item of ``electrical`` passes, and
``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``parasitics``
pass too. The group still fails on one item, because the pending list
holds a row for ``rx_core:electrical`` that now covers nothing::

    fail pending/* nothing fails under the pending row rx_core:electrical: remove the row

Setup is 0.17 ns worse than in r18, and we do not count that as
noise. The worst path is the same kind as before, from
``g_lane[2].u_lane.fold_landing_q`` into an energy register, with the
launch and capture clocks within 0.02 ns of r18's. The loss is in the
lane's data path, where an ``sg13g2_nor2b_1`` now takes 1.06 ns on a long
wire. Neither fix touches the lanes, but redoing the chains stage redoes
every later repair and placement, and the lane paths are the ones that
move. This was not looked into further.


Not run or not checked
----------------------

- The chip beyond its chains stage, and the chip's ``electrical`` group,
  which needs views of the new partition (``make rx_core-abstract``) and
  a chip build from its clock tree onward.
- The partition's other sign-off groups (drc, lvs, antenna, power, ir)
  on the new layout, and ``record``.
- The scan shift simulation, which reads the chains reports. The chain
  order is unchanged, since only buffers were added at the ends.
