Top, hold margin at the hit inputs and the port column
======================================================

Two attempts after run top-route-2, both from placement or the floorplan,
8 threads, on the views of partition-route-4.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Clock tree setup / hold (ps)
     - Global route setup / hold (ps)
     - Result
   * - 1
     - hit inputs repaired 40 ps beyond their budget, slew and capacitance
       repaired to 20% inside their limits
     - +88.4 / +10.0 (21,972 instances)
     - 
     - global route's repair could not legalize (DPL-0036)
   * - 2
     - port column 4.32 um, partitions at x = 7.488 um
     - +100.9 / +10.0 (20,423 instances)
     - +86.3 / +10.0, no overflow
     - detailed routing stalled at 96 violations from pass 7

The first attempt filled the 2.16 um port column with the 2,000 extra hold
buffers of the tree's repair, and global route's repair then found no
legal site for its own::

    [INFO DPL-0035]  hold3635
    [ERROR DPL-0036] Detailed placement failed.

The second widened the column to 4.32 um, which moved the partitions' west
edge under the M7 VSS strap at x = 7.208 to 7.752 um. The strap's vias to
the core grid's M6 straps, which end at the partition edge, left 71 shorts
with hit-input wires that the router did not clear
(``excerpts/top-route-3.drc.txt``)::

    violation type: Short
        srcs: net:VSS net:net3837
        bbox = (7.3810, 9.6000) - (7.3840, 9.6320) on Layer M6

The column is now 3.24 um, so the edge stands at x = 6.384 um, 0.8 um west
of that strap. The run with it is top-route-4.
