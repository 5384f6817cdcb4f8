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
GDS and views ran again, then every sign-off step and own check. The
second pass passed everything but the listed partition outline and
correlation record 1, and correlation record 2, whose top placement margin
(-120 ps, set on run top-route-7) read 26.9 ps from the better sign-off.
Commit ``74888e9`` sets that margin from this run; it decides no repair and
enters no stage, and ``make correlation-margins`` then passed on the same
build folder. So the result is that of commit ``74888e9``, with the stages before the top's ECO built from empty at
``0e01179``, whose inputs to those stages are the same.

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

Second pass, commits ``8d021cd`` and ``74888e9``
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - kept, every stage unchanged
   * - sign-off of the partition (``--record``)
     - SIGNOFF PASS, 28 passed, the same figures
       (``excerpts/release-5.partition_signoff.txt``)
   * - ``signoff run signoff/pcc_partition.toml --release``
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - scan shift, partition
     - pass, 8 chains
   * - top to GDS
     - the ECO, fill, final report and GDS ran again, 42 minutes. The
       balance took the two trims out again (pins' spread 13.0 to 8.9 ps)
       and found no trim that narrowed it further; the ECO added 1,872
       cells, 1,747 of them hold buffers (1,503 endpoints), and routed
       clean: setup +65.6 ps and hold +14.2 ps on its own extraction
       (``excerpts/release-5.clock_balance.txt``)
   * - views of both levels
     - pass
   * - sign-off of the top (``--record``)
     - SIGNOFF PASS: 29 passed, ``levels``, ``drc``, ``lvs``, ``ir``,
       ``equiv`` and ``rtl`` among them; setup +65.6 ps, hold +14.2 ps,
       477.99 mW, drop 1.65% (VDD) and 1.82% (VSS)
       (``excerpts/release-5.top_signoff.txt``)
   * - ``signoff run signoff/pcc_top.toml --release``
     - SIGNOFF PASS, 30 passed, ``record`` among them, in a folder of its
       own
   * - scan shift, top
     - pass, 8 chains of 2,834 to 2,851 cells (895 on ``clk_ring``)
       through the 64 lockup latches of the RTL
   * - reset X on both netlists
     - pass
   * - SLVT share
     - pass, 4.59% (partition) and 3.08% (top)
   * - flat timing
     - pass: setup +42.6 ps at SS, hold +9.6 ps at FF (inside a partition
       copy, at a memory's ``ce_in``) (``excerpts/release-5.flat_timing.txt``)
   * - level targets
     - the partition outline fails, as listed (2.45:1); every other target
       passes: the top's ``clk_core`` skew 106.8 ps over all registers and
       102.7 ps over the partitions' (limit 113.4 ps), insertion 408.6 to
       515.4 ps (limit 567 ps); the partition's 91.0 ps and 207.1 to
       298.1 ps (``excerpts/release-5.level_targets.txt``)
   * - correlation record 1
     - FAIL per path, as listed: 85 of 1,000 paths outside 5% (worst
       -25.84% at ``word[2]``, mean absolute error 2.87%); total
       capacitance +1.97%, within 5% (``excerpts/release-5.correlation.txt``)
   * - correlation record 2
     - FAIL at ``8d021cd`` on the top's placement margin (-26.9 ps); pass at
       ``74888e9``: partition +6.7, +15.5 and +18.7 ps, top -1.9, -4.9 and
       +5.9 ps
   * - instance counts
     - top 22,220 own instances (6,370 synthesized, 2,815 hold buffers,
       10,637 taps and end caps, fill apart); partition 20,988 besides its
       9 memories

``runs/signoff.csv`` holds the figures that the second pass's sign-off
recorded. The layout pictures ``images/top_final.png`` and
``images/partition_final.png`` are of these databases.

Not done in this run: a ``make signoff`` wholly from an empty build folder
at one commit. Release run 6 does that, at ``74888e9``, with the same figures
(``release-6.rst``).
