Release run 5: make signoff from an empty build folder
======================================================

``make signoff`` ran in a fresh clone with an empty build folder, 8
threads, from commit ``0e01179`` (the partition's ECO stage and the top's
ECO hold repaired to 20 ps, ``runs/partition-eco-1.rst``). It took 2 h 34
min. Both levels gave SIGNOFF PASS; of the project's own checks, the level
targets failed on the top's clock skew over the partitions' registers
(113.9 ps against 113.4 ps) besides the listed partition outline, and
correlation record 1 failed per path as listed.

The skew miss came from the top's ECO (design review T9). Commit
``8d021cd`` changes only ``flow/top_eco_pre.tcl``, and ``make signoff`` ran
again at that commit on the same build folder: every stage whose inputs
had not changed was kept by its content hash (the whole partition, and
the top up to detailed routing), and the top's ECO, fill, final report,
GDS and views ran again, then every sign-off step and own check. So the
result is that of commit ``8d021cd`` with the stages before the top's ECO
built from empty at ``0e01179``, whose inputs to those stages are the
same.

First pass, commit ``0e01179``
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - pass, 45 minutes, the ECO stage included (the same database as
       trial partition-eco-1: setup +130.0 ps, hold +18.1 ps and no slew
       violation on the ECO's own extraction)
   * - sign-off of the partition (``--record``)
     - SIGNOFF PASS: 28 passed; setup +130.0 ps at SS, hold +17.0 ps at
       FF, 59.30 mW, drop 0.35% (VDD) and 0.39% (VSS)
   * - scan shift, partition
     - pass, 8 chains
   * - top to GDS
     - pass, 78 minutes from synthesis (route gate: overflow 0, setup
       +76.5 ps, hold +10.9 ps; the ECO added 1,822 cells, 1,695 of them
       hold buffers)
   * - views of both levels
     - pass
   * - sign-off of the top (``--record``)
     - SIGNOFF PASS: 29 passed, ``levels`` and ``drc`` among them; setup
       +50.4 ps, hold +14.4 ps, 477.99 mW, drop 1.65% (VDD) and 1.82%
       (VSS)
   * - scan shift, top; reset X on the netlists; SLVT share
     - pass; pass (8,739 samples, 0 failures); 4.59% and 3.09%
   * - flat timing
     - pass: setup +46.6 ps at SS, hold +9.7 ps at FF
   * - level targets
     - FAIL: the partition outline (2.45:1, listed) and the top's
       ``clk_core`` skew over the partitions' registers, 113.9 ps against
       113.4 ps (earliest ``u_partition_7``, latest ``u_partition_1``)
   * - correlation record 1
     - FAIL per path, as listed: 85 of the 1,000 paths outside 5%, worst
       -25.84% (``word[2]``), mean error 2.87%; total capacitance +1.97%
   * - correlation record 2
     - pass at both levels

The skew: the ECO's balance found the partitions' registers 12.9 to 5.9
ps before the top's, and trimmed partitions 0 and 1, the two more than its
12 ps tolerance early, with the trim nearest the top's registers. That
took them to +1.7 and +2.6 ps, past the other six, and widened the spread
of the partitions' clock pins from 7.0 to 13.0 ps. Every partition's
registers spread 91.0 ps of their own, so the level's skew over them grew
by the same amount. The ECO now keeps its trims only where they narrow the
spread (``excerpts/release-5.clock_balance.txt``).
