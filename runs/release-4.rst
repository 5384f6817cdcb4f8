Release run 4: make signoff from an empty build folder
======================================================

``make signoff`` ran in a fresh clone with an empty build folder, 8
threads, from commit ``598495b``. It was brought forward three times on the
same build folder, and every stage that had run was kept by its content
hash:

* while the partition was being built, to ``7cd591c`` (the top's grid,
  clock tree repair and ECO) and ``31dc1be`` (``scripts/signoff_all.sh``).
  No input of the partition's stages, of the Makefile or of ``flow/top.mk``
  changed;
* once the partition had passed, the running ``scripts/signoff_all.sh``,
  which still ran its steps one after another, was stopped while
  ``make top-final`` ran on, and the remaining steps of the script at
  ``31dc1be`` were run on the same build folder, the partition's sign-off
  and scan shift beside the top's flow;
* the top's clock tree repair stopped with EST-0104: the new register
  split inserted its first buffer right after the delivery was built,
  before any estimate. With ``b00f591`` (an estimate before each buffer)
  the top went on from the clock tree;
* the top's detailed routing was killed for memory (signal 9 at 22 GB)
  while a partition trial and a drop study ran beside it, and ran again.

The result is that of commit ``b00f591`` built from empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - pass, 37 minutes
   * - sign-off of the partition (``--record``)
     - SIGNOFF FAIL: 27 passed, ``electrical`` failed on 24 pins at SS and
       20 at FF up to 0.3285 ns of slew against 0.32 ns; setup +137.5 ps,
       hold +7.6 ps, 59.30 mW, drop 0.35% and 0.39%
       (``excerpts/release-4.partition_signoff.txt``)
   * - scan shift, partition
     - pass, 8 chains
   * - top to GDS, through the ECO
     - pass, 75 minutes from the clock tree on (the last start). Clock
       tree repair 1,253 hold buffers with boundary hold left to the ECO,
       global route none (gate: setup +73.5 ps, hold +11.7 ps, no
       overflow), detailed route clean with the new M7 straps, ECO 154
       hold buffers and the 20 slew misses of the routed extraction
       repaired (after: setup +63.5 ps, hold +3.1 ps, no slew miss);
       1,407 hold buffers and 20,826 own instances in all
   * - hand-off views of both levels
     - pass
   * - sign-off of the top (``--record``)
     - SIGNOFF FAIL: 28 passed, ``ir`` (1.65% VDD, 1.82% VSS), ``clocks``,
       ``electrical``, ``equiv``, ``rtl``, ``drc``, ``lvs`` and ``routing``
       among them; setup +63.5 ps, hold +3.1 ps, 477.89 mW; failed only
       ``levels``, because the partition's own run failed
       (``excerpts/release-4.top_signoff.txt``)
   * - scan shift, top
     - pass, 8 chains (2,834 to 2,851 cells, 895 on ``clk_ring``), through
       the RTL's 64 lockup latches
   * - four-state reset simulation on the final netlists
     - pass
   * - SLVT share
     - pass, 4.60% in the partition and 3.51% in the top
   * - flat timing
     - FAIL: hold -1.5 ps at FF in func and shift on one path,
       ``u_partition_4`` ``hist_data[25]`` to ``u_packet_framer/bin_word[153]``;
       setup +26.0 ps at SS (``excerpts/release-4.flat_timing.txt``)
   * - level targets
     - the top passes (skew 94.5 ps over its own registers and 106.5 ps
       with the partitions', insertion 409.2 to 515.7 ps); the partition
       fails only its outline (2.45:1)
   * - correlation record 1
     - FAIL per path: total net capacitance +2.12%, 139 of the 1,000 data
       paths outside 5%, the worst -25.8% (``word[2]``), mean 2.98%
   * - correlation record 2
     - pass at both levels (partition -0.8, +8.0 and +11.2 ps; top -25.0,
       -5.8 and +5.0 ps)

The partition's slew miss follows the wire values now fitted to the
extraction (``flow/layer_rc.tcl``, ``flow/net_rc.tcl``): the earlier values
read every net high and left the repair an unstated margin, and run
partition-route-4, built with them, signed off. A repair margin of 25% was
tried on a partition built at 4 threads (partition-trial-2) and made it
worse, 98 pins up to 0.3935 ns (``excerpts/partition-trial-2.signoff.txt``),
so it was to be taken back; commit ``d309046`` meant to, but left the
setting in ``flow/partition/place.mk``, and ``c80a6f0`` took it out. The flat hold miss is a path whose hold the ECO now
repairs alone, against the partition's views, which read it a few ps easier
than the flat netlist.

``runs/signoff.csv`` holds the figures that this run's sign-off recorded.
Not run: ``signoff run --release``, since neither level signs off.
