Release run 1: make signoff from an empty build folder
======================================================

``make signoff`` ran in a fresh clone with an empty build folder, 8 threads,
first at commit ``9c9189b`` and, after the fix below, again at ``eced69c``
on the same build folder (every partition stage was then kept by its
content hash). Its steps and verdicts:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - pass, 36 minutes
   * - top to GDS
     - failed at first: make had chosen the partition's placement
       abstracts when it read the Makefile, before the routed views existed,
       and exported the choice; passed after the fix, 53 minutes
   * - sign-off of the partition
     - SIGNOFF PASS, figures equal to partition-route-4's to the last digit
       (setup +130.4 ps, hold +7.1 ps, 59.33 mW, IR 0.39%)
   * - sign-off of the top
     - SIGNOFF FAIL, 20 passed and the same 10 failed as top-route-2, setup
       +73.2 ps, the same figures as that run
   * - scan shift, partition
     - pass
   * - scan shift, top
     - failed: both levels' databases were written to the same
       ``6_final.v``; fixed since, and passed by hand on top-route-2 and
       top-route-4
   * - four-state reset simulation on the final netlists
     - pass
   * - SLVT share
     - pass
   * - flat timing
     - failed on hold at FF (-18.7 ps, 386 endpoints), as in top-route-2
   * - level targets
     - failed on the partition's outline and the top's clock targets
   * - correlation record 1
     - pass
   * - correlation record 2
     - partition pass, top failed (no passing top sign-off)

The clone was at the flow of top-route-2, so its top reproduces that run,
not top-route-4. A release run at the head of this session was not made.
