Top, first GDS and first whole sign-off run
===========================================

The top ran from synthesis to GDS on the views of partition-route-4, with
the fitted wire values, the stitched chains and the partitions on track,
8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +141.8
     - -19.0 (before the tree)
     - 18,794 instances
   * - clock tree
     - +123.2
     - +10.0
     - 19,977 instances
   * - global route
     - +108.9
     - +9.9
     - no overflow
   * - detailed route
     -
     -
     - 2,991, 305, 181, 5, 0 violations in five passes (28 minutes)
   * - final report
     - +73.2
     - -29.0 (446 endpoints)
     - 20,562 instances
   * - sign-off
     - +73.2 (SS)
     - -21.6 (FF, 331 endpoints)
     - 20 checks passed, 10 failed

The sign-off command's own lines are in ``excerpts/top-route-2.signoff.txt``.
DRC (450 of 2,250 windows, drawn at random), LVS traced to the pins,
routing, grid, placement, structure, levels, mutants, coverage and the
bench all pass.

Hold at the hit inputs
----------------------

::

    fail hold/func/FF: -0.021578 ns (at least 0), hit_in_data[234] to u_partition_3/hit_in_data[42]; 331 of 3974 endpoints miss

The hit inputs are launched at the top's mean register arrival and
captured inside a partition, whose clock pin sits at the end of a long
tree wire. At extraction that wire, 53 fF with a 135 ps slew into the trim
buffer of partition 3, ran up to 39 ps later than the estimate with which
the tree's repair worked (+9.9 ps at global route, -29.0 ps at the final
report). The next run repairs the hit inputs 40 ps beyond their budget.
That filled the 2.16 um port column at the tree, and global route's repair
could not legalize its buffers (DPL-0036), so the column is now 4.32 um.

Other misses
------------

* ``electrical``: 63 pins of the strip's adder and framer over the 320 ps
  slew limit at SS (worst 0.359 ns). The next run repairs slew and
  capacitance to 20% inside their limits.
* ``clocks``: 4 lockup latches' clock pins at 101 ps of slew at TT, against
  60 ps. The latches between partitions stand in rows outside the
  partition column, fed from distant leaves. Not yet mended.
* ``crossings``: the top's configuration listed none of its reset
  synchronizers or its own ring node. Seven entries now list them, as in
  the partition's configuration, and a separate run passed them (11 of 11).
* ``macros``: the layout was made with the carved copy of the partition's
  LEF, which the configuration now names; a separate run passed it.
* ``equiv`` and ``rtl``: 56 of the partitions' scan inputs differ from the
  RTL, because the lockup latches stand between the partitions. The
  configuration can excuse only the netlist's own ports, so this stays
  open (``signoff/pending``).
* ``power`` and ``ir`` stopped: the locked limits give the memories' power
  by cell, and at the top the memories are inside the partition, not
  macros of its layout. Open in ``signoff/pending``; the flow's own drop
  analysis read 7.07% on VDD with its default sources.
* ``slack`` in ``shift``: removal from ``rst_core_n`` at SS (-48.8 ps). The
  tester holds both resets inactive while it shifts, which the shift
  constraints now state; a separate run passed ``sdc``, ``constrained`` and
  ``exceptions``.
* ``record``: the top had no row in ``signoff.csv`` yet.
