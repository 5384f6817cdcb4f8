Release run 7: make signoff from an empty build folder at ``41f1535``
=====================================================================

``make signoff`` ran in a fresh clone of ``41f1535`` with an empty build
folder, 8 threads, and took 2 h 40 min. The partition is the layout of
runs partition-source-1 to -5 (``partition-source.rst``): hit pins between
the M6 straps, hit buffers at the west reorder column with whole port nets,
nets of more than 24 sinks split into local groups, M2 derated for the
global router, and the wire values fitted to partition-source-5. The
benches hold the tests for the surviving mutants
(``mutant-survivors.rst``). Both levels give SIGNOFF PASS, and the
project's own checks fail only on the listed partition outline and on
correlation record 1's paths, which stay listed with their new figure.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - pass, 41 minutes; global route +146.3 ps setup, no overflow
   * - sign-off of the partition (``--record``)
     - SIGNOFF PASS, 28 passed; setup +139.1 ps, hold +14.8 ps, 59.30 mW
   * - scan shift, partition
     - pass, 8 chains
   * - top to GDS
     - pass, 76 minutes; global route +89.3 ps; the ECO added 1,488 hold
       buffers and no clock trim (pins spread 6.9 ps on ``clk_core``)
   * - views of both levels
     - pass
   * - sign-off of the top (``--record``)
     - SIGNOFF PASS, 29 passed; setup +78.7 ps, hold +19.2 ps, 478.32 mW
   * - scan shift, top; reset X; SLVT share
     - pass (2,834 to 2,852 cells, 895 on ``clk_ring``); pass; pass
       (4.87% and 3.49%)
   * - flat timing
     - pass: setup +72.1 ps at SS, hold +13.1 ps at FF
   * - level targets
     - FAIL on the partition outline only, as listed (2.45:1)
   * - correlation record 1
     - FAIL per path, as listed: 72 of 1,000 paths outside 5%, worst
       -23.98% (``word[20]``); total net capacitance +0.70% with the
       values in use (signal nets +0.83%; this record first gave +0.95%,
       which is the line of the values refitted on the run)
   * - correlation record 2
     - pass: partition +1.9, +12.2 and +12.2 ps; top -14.4, -5.2 and
       +5.5 ps (placement, clock tree, global route)

``signoff run --release`` on this run's databases, each in a folder of
its own: the partition gives SIGNOFF PASS, 29 passed with ``record``
(``excerpts/release-7.partition_release.txt``). The top's had passed 25
checks and was still running ``mutants`` and ``drc`` when this record was
committed (``excerpts/release-7.top_release_partial.txt``), so it is not
counted here.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release runs 5 and 6
     - Release run 7
   * - Partition setup, hold at sign-off
     - +130.0 ps, +17.0 ps
     - +139.1 ps, +14.8 ps
   * - Top setup, hold at sign-off
     - +65.6 ps, +14.2 ps
     - +78.7 ps, +19.2 ps
   * - Flat timing setup, hold
     - +42.6 ps, +9.6 ps
     - +72.1 ps, +13.1 ps
   * - Static IR drop, partition and top (VDD, VSS)
     - 0.35%, 0.39%; 1.65%, 1.82%
     - 0.35%, 0.39%; 1.65%, 1.82%
   * - Power, partition copy and block
     - 59.30 mW, 477.99 mW
     - 59.30 mW, 478.32 mW
   * - Top clock skew, all registers and over the partitions'
     - 106.8 ps, 102.7 ps
     - 90.6 ps, 89.9 ps
   * - Top insertion at SS
     - 408.6 to 515.4 ps
     - 408.1 to 498.7 ps
   * - Partition clock skew, insertion
     - 91.0 ps, 207.1 to 298.1 ps
     - 79.5 ps, 206.7 to 286.2 ps
   * - Partition cells besides the memories, top own instances
     - 20,988; 22,220 (2,815 hold buffers)
     - 21,424; 22,041 (2,570 hold buffers)
   * - SLVT share, partition and top
     - 4.59%, 3.08%
     - 4.87%, 3.49%
   * - Die areas
     - 18,256.5 um2 and 220,202 um2
     - the same
   * - Correlation record 1: outside 5%, worst, mean
     - 85, -25.84% (``word[2]``), 2.87%
     - 72, -23.98% (``word[20]``), 2.14%
   * - Correlation record 1: total net capacitance
     - +1.97%
     - +0.70% (first given as +0.95%, the refitted values' line)
   * - Mutants (all, control) by the design's own benches
     - partition 27, 19; top 26, 17
     - partition 27, 19; top 26, 19

The stage margins of ``flow/margins.mk`` were then set from this run
(``make correlation-margins``' draft): record 2 reads +1.9, +2.2 and
+2.2 ps in the partition and +0.6, -0.2 and +0.5 ps in the top with them.
They enter the clock tree and global route stages only as repair targets,
and at this run's slacks (+146 ps and +88 ps there) neither set repairs
anything, so the release stays commit ``41f1535``.

Record 1 by class, and why the paths that remain are outside, is in
``partition-source.rst``. The values fitted to partition-source-5 held on
this partition within 3.5% on every layer and kind of net.

.. image:: images/partition_final.png
   :width: 100%

.. image:: images/top_final.png
   :width: 30%

Routed partition and top of release run 7. Excerpts:
``excerpts/release-7.steps.txt``, ``release-7.partition_signoff.txt``,
``release-7.top_signoff.txt``, ``release-7.flat_timing.txt``,
``release-7.level_targets.txt``, ``release-7.correlation.txt``.
