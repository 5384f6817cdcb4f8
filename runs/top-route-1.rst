Top, scan chains through the partitions and routing on track
============================================================

The top's chains are stitched after global placement
(``flow/top_scan_stitch.tcl``): chain k runs from ``scan_in[k]`` through
partitions 0 to 7 with a lockup latch after each, then through 186 to 188 of
the top's own ``clk_core`` flip-flops (223 ``clk_ring`` flip-flops on chain
7) to ``scan_out[k]``, 64 latches in all. Figures are the flow's own, at SS
for setup and FF for hold, on the views of partition-route-1.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Global route setup (ps)
     - Hold (ps)
     - Overflow
     - Detailed route
   * - 1
     - stitching
     - stopped in global placement (EST-0104)
     -
     -
     -
   * - 2
     - parasitics estimated again after stitching
     - -103.3
     - +10.1
     - 0
     - not started (route gate)
   * - 3
     - latch after partition 7 beside the top's first flop
     - 0.0 (latch borrows)
     - +10.0
     - 0
     - not started
   * - 4
     - latch halfway
     - +95.1
     - +10.0
     - 0
     - stalled at 89 to 90 violations from pass 10
   * - trial, 4 threads
     - partitions on the routing tracks
     - +98.0
     - +10.0
     - 0
     - 3,484, 372, 201, 16, 0 violations (``excerpts/top-route-1.drc_after.txt``)

Stitching
---------

The stitch script first stopped in the port buffer step::

    [ERROR EST-0104] inconsistent parasitics state

because the new nets had no estimate; the hook now estimates again between
the two steps. With the latch after partition 7 beside the partition, the
wire to the top's first flop had only the half cycle after the latch's
opening edge, and the flow, which times shift paths at the ``func`` period
with ``scan_en`` free, read -103.3 ps there. Beside the flop, the
partition's own path arrived after the opening edge, and every stage read
WNS 0.0 from the borrowing latch. Halfway, both halves fit: +95.1 ps at
global route, still the top's worst path in that timing. Sign-off's
``func`` mode holds ``scan_en`` at 0 and does not time the latch's output.

Routing
-------

Detailed routing stalled as in run top-grt-1 (``excerpts/top-route-1.drc_before.txt``)::

    violation type: Metal Spacing
        srcs: net:scan_chain\[61\]
        bbox = (186.3120, 98.3040) - (186.3720, 98.4110) on Layer M5

83 of 90 markers were M5 spacing at the partitions' north and south pins.
Both levels take the same track offsets from their own origin, and the
copies stood at x = 5.292 um, 12 nm off the 48 nm M5 grid, so the top's
wires ran 20 nm beside the pins. The copies now stand on a 48 nm grid in x
and a 192 nm grid in y (the M4 and M6 pitches of the west and east pins),
at x = 5.328 um with channels of 5.33 to 5.64 um. The trial then routed to
no violation in five passes (48 minutes on 4 threads).

Not run here
------------

The trial ran on the earlier partition views and was not carried to GDS.
The top's run on the views of partition-route-4 follows as top-route-2.
