Top with boundary hold left to the ECO
======================================

Run top-route-10's placement (commit ``471d2b0``) taken on from the clock
tree with the flow of commit ``ee45c1a``, 8 threads:

* the offsets measured on run top-route-9's routed database before its
  ECO, with the ECO's extraction, rather than on its final database, which
  held the ECO's own correction of about 50 ps;
* hold through the partitions' outputs left out of the repairs after the
  tree and after global route, and repaired by the ECO against the
  extraction (``flow/top_boundary_hold.tcl``);
* the ECO times the hit inputs to their port budget, without the 20 ps that
  the tree step asks for the estimate's error.

The clock tree step delayed the ``clk_core`` register branch by five
buffers instead of eight. The ECO found the partitions within the
balance's tolerance on the routed extraction and changed no clock buffer:

.. code-block:: text

   top eco: before, routed extraction: setup WNS 61.268, hold WNS -33.996, 0 slew and 0 capacitance violations
   top eco: after the clock balance: setup WNS 61.268, hold WNS -33.996, 0 slew and 0 capacitance violations
   top eco: after, routed extraction: setup WNS 61.070, hold WNS 9.030, 1 slew and 0 capacitance violations

The first detailed routing was killed for memory (signal 9, 18.5 GB) while
run top-route-10's ECO (19.7 GB) and a partition routing ran beside it; it
ran again alone.

.. list-table:: Hold buffers by stage (``make instance-counts`` for the totals)
   :header-rows: 1

   * - Stage
     - top-route-9
     - top-route-10
     - top-route-11
   * - clock tree repair
     - 2,693
     - 3,095
     - 1,501
   * - global route repair
     - 1,993
     - 2,577
     - 222
   * - ECO
     - 1,432
     - 1,703 (stopped)
     - 355
   * - routed, all
     - 6,118
     - not routed
     - 2,078
   * - own instances, fill and partitions apart
     - 25,695
     - not routed
     - 21,564

Setup came out 32 ps better than in top-route-9 (+61.1 ps against +29.0
ps at the flow's final extraction), because the hold buffers no longer sit
on the partitions' output paths.

Sign-off (``excerpts/top-route-11.signoff.txt``) passed ``equiv`` and
``rtl`` for the first time, with slack, crossings, LVS, routing and power
among the passes, and failed three checks:

* ``clocks``: port skew 87.3 ps at SS against 56.7 ps, 57 of 592 port
  registers late, the worst ``u_lumi_adder/lumi_bx[5]``; and 187 ps of
  clock slew at TT on ``u_packet_framer/crc[26]``. The tree builder had hung
  that register on the level-3 net ``clknet_3_5_1_clk_core``, and the leaf
  balance, which delays a leaf at its driver's input, put three buffers in
  front of the whole net for it. The clock tree repair now gives registers
  on such nets a buffer among them first (``pcc_leaf_split``).
* ``electrical``: one pin at 0.321 ns of slew at SS against 0.32 ns, after
  the ECO's hold buffers loaded its net. The ECO repairs slew once more
  after its hold repair.
* ``ir``: with the grid of run top-route-9, as expected; the grid changed
  for the next run.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - top-route-9
     - top-route-11
   * - setup WNS at SS
     - +29.0 ps
     - +61.1 ps
   * - hold WNS, worst corner
     - +9.9 ps (FF)
     - +9.0 ps
   * - cell area (own)
     - 1,717.9 um2
     - 1,414.3 um2
   * - checks passed
     - 25
     - 26, ``drc`` among them (34 minutes)

``record`` failed as well, on figures recorded from top-route-9; this run
was not recorded, since it did not sign off.
