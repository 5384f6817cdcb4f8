Run margins-1: the top's placement estimate and hold target
===========================================================

Both levels were built from RTL in a fresh clone of ``ac28b69`` at 8 threads,
the top with the detailed placement hook and the ECO's hold target of 14 ps
of this release. The partition and every top stage up to global route came
out as in release run 7. The run sets the top's placement margin, and it
tested the new benches on routed netlists before the release run.

Placement estimate
------------------

Release 1.1 gave the top's placement stage a margin of -160 ps. Its worst
path ran from the lockup latch after partition 7 to the first top flop of
chain 6 (``u_hit_output/hit_out_data[139]``, pin SI), a half-cycle path that
opens at the falling edge. ``scan_en`` was not free there: the stage's SDC
(``3_place.sdc``) holds it at 0, as sign-off's ``func`` mode does. The scan
flip-flop's Liberty has a setup check on SI without a condition on SE, so
sign-off times that path in ``func`` as well, and flat timing lists
``scan_in`` to SI paths among its worst. The difference lies in the clocks.
With ideal clocks the partitions' views stand their registers at the ideal
edge and their clock pins 221 ps ahead of it (the "macro clock tree delay"
line of each path through a partition), but the latch stood at the edge
itself. The clock tree step clocks each latch at its partition's pin, so in
sign-off the latch opens about 220 ps before the top's registers close.

``flow/top_detail_place.tcl`` now gives the 56 ``clk_core`` latches and the
8 ``clk_ring`` latches after the partitions a latency of minus their
partition's insertion delay (221.2 ps and 70.8 ps, from the slow view) ahead
of the stage's report. The stage's worst paths on the same placed database,
timed as the stage times them (``excerpts/margins-1.placement.txt``):

.. code-block:: text

   before  u_hit_output/hit_out_data[139]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L) 1074.64 1155.31  -80.67 (VIOLATED)
           u_ring_node/core_read_data[21]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  1074.40 1009.19   65.21 (MET)
   after   scan_lockup_2/u_chain_4/D (DLLx1_ASAP7_75t_L)                      310.85  208.50  102.35 (MET)
           scan_lockup_0/u_chain_4/D (DLLx1_ASAP7_75t_L)                      310.85  208.26  102.58 (MET)

After the change the stage's worst path is of the class that sign-off reads
worst, from a partition into the latch after it (sign-off +80.0 ps at
``scan_lockup_0/u_chain_4``). The run's own placement report came from a
first version of the hook, which also moved the partitions' clock pins that
the views already place ahead, and read -35.31 ps on the scan input of
partition 0; the figures above come from the committed hook on the run's
own database, in a session that repeats the stage's timing. The hook
changes only the timing read, not the placement.

Stage margins
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition WNS (ps)
     - Top WNS (ps)
     - Margins set (partition, top)
   * - placement
     - +146.0
     - +102.4 (was -80.7 in release run 7)
     - 5, 20 (top was -160)
   * - clock tree
     - +146.3
     - +88.5
     - 5, 10
   * - global route
     - +146.3
     - +89.3
     - 5, 10
   * - sign-off
     - +139.1
     - +80.0
     -

The margins are rounded to 5 ps. Only the top's placement margin changed,
and it enters no repair.

Hold target
-----------

The top's ECO asked 14 ps of hold instead of 20 ps
(``excerpts/margins-1.eco.txt``). It added 296 hold buffers, against 1,488
in release run 7, and routing again left +12.07 ps on its own extraction.
Sign-off read +12.3 ps at FF (``ring_req_addr[0]`` into the ring master)
and flat timing +12.5 ps (``u_hit_output/hit_out_data[133]`` to the next
flop's SI, inside the top), so the gap between them was -0.2 ps at the
worst path. Flat timing's worst path across a partition's edge read
+13.0 ps (``u_partition_2`` histogram data into the framer), which the top's
own sign-off reads above its ten worst paths (+14.2 ps and up). The hit
inputs no longer appear among flat timing's worst paths
(``excerpts/margins-1.flat_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 7 (20 ps)
     - margins-1 (14 ps)
   * - Hold buffers added by the top's ECO
     - 1,488
     - 296
   * - Hold buffers in the top
     - 2,570
     - 1,378
   * - Top's own instances
     - 22,041
     - 20,849
   * - Top sign-off hold at FF
     - +19.2 ps
     - +12.3 ps
   * - Flat timing hold at FF
     - +13.1 ps
     - +12.5 ps
   * - Top sign-off setup at SS
     - +78.7 ps
     - +80.0 ps
   * - Flat timing setup at SS
     - +72.1 ps
     - +70.7 ps

The top's sign-off run passed 26 checks and was stopped in ``drc``, so
that release run 8 could have the cores; ``drc``, ``levels`` and ``goals``
were not reached on this run.

The new benches
---------------

The sign-off's ``gatesim`` with the benches of this release passed on the
run's netlists at both levels (partition 22 of 22 items, top 22 of 22),
including the top's ``+scan_shift`` runs on the stitched top and the
partition's ``counter_wrap`` with its back-door load.
