Top on track with the hit-input hold margin
===========================================

The top ran from the floorplan to GDS with the port column at 3.24 um
(partitions at x = 6.384 um), the hit inputs repaired 40 ps beyond their
budget and slew repaired to 20% inside its limit, 8 threads, on the views
of partition-route-4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +169.8
     - -18.0 (before the tree)
     - 18,816 instances
   * - clock tree
     - +78.3
     - +10.0
     - 21,818 instances
   * - global route
     - +71.2
     - +10.0
     - no overflow, 22,565 instances
   * - detailed route
     -
     -
     - 2,418, 389, 271, 9, 1, 1, 0 violations in seven passes
   * - final report
     - +64.7
     - -57.0 (493 endpoints)
     -
   * - sign-off
     - +64.7 (SS)
     - -9.5 (FF, 62 endpoints)
     - ``excerpts/top-route-4.signoff.txt``

Against run top-route-2, sign-off hold at FF moved from -21.6 ps on 331
hit inputs to -9.5 ps on 62, and slew from 63 pins over the limit to 40
(worst 0.382 ns at ``u_lumi_adder/_440_/A``). Crossings, the partition LEF,
the shift constraints, DRC and LVS pass.

The clock reaches the partitions late
-------------------------------------

The worst hold path in the final report is a hit input of partition 7::

    4   69.63   11.58   15.82  125.46 ^ clkbuf_1_0_3_clk_core/Y (BUFx12f_ASAP7_75t_L)
               384.91  128.50  253.96 ^ u_partition_7/clk_core (pcc_partition)

The tree builder drives each partition's clock pin as a single sink at the
end of a long wire: here 70 fF, a 385 ps slew and 128 ps of wire delay,
which the estimate made short. ``make level-targets`` reads the
partitions' clock pins spread over 163 ps (434 to 597 ps of insertion with
the views' own), against 110 ps over the top's own registers. The extra
hold margin only moved the miss. The next step is a buffer at each
partition's clock pin fed by repeaters along the trunk (or
``CTS_BUF_DISTANCE``), so that the partitions' arrival no longer rests on
an unrepeated wire; it was not run in this session.

Not run here
------------

The flow's final report and sign-off disagree on hold (-57.0 against
-9.5 ps); the cause was not looked for. The top's power and IR checks stop
on the locked per-memory power (see ``signoff/pending``).
