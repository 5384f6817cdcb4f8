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
