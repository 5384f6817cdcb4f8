Partition, fitted wire values, stage margins and memory clock buffers
=====================================================================

Three runs of the partition from the clock tree (or from synthesis, where
the wire values changed) to GDS and views, 8 threads each. Figures are the
flow's own at SS for setup and FF for hold; the final report uses the
flow's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Clock tree (hold)
     - Global route (hold)
     - Final setup
     - Final hold
     - Instances
   * - partition-route-2
     - stage margins, hold repair to 20 ps
     - +144.2
     - +132.8 (+20.0)
     - +106.6 (+20.0)
     - +119.2
     - +10.4
     - 21,455
   * - partition-route-3
     - fitted wire values
     - +131.8
     - +123.8 (+20.0)
     - +126.1 (+20.0)
     - +131.2
     - -6.5 (24 endpoints)
     - 20,628
   * - partition-route-4
     - memory clock buffer beside the pin
     - +131.8 (same placement)
     - +124.2 (+20.0)
     - +126.5 (+20.0)
     - +130.4
     - +9.2
     - 20,740

Wire values
-----------

The correlation check (``make correlation-rc``) on the signed-off layout of
partition-route-1 found the platform's wire values 20.2% high in total
signal-net capacitance at global route, and the arrival at the worst of
the 1,000 worst setup endpoints 19.6% high. The global-route guides on M2
total 51.8 mm against 29.8 mm drawn, and the estimate multiplies guide
length. The check fitted per-layer values to the extraction
(``flow/layer_rc.tcl``), which read +2.7% capacitance, +0.5% summed
arrival and 2.4% mean path error.

The first attempt with them reproduced every stage figure of
partition-route-2 to the last digit: ORFS in this installation reads
``LAYER_PARASITICS_FILE``, not ``SET_RC_TCL``. With the variable corrected
(partition-route-3), global route moved from 20 ps below the clock tree's
setup to 2 ps above it, and the final extraction came within 5 ps of it.

Hold at a memory
----------------

partition-route-3's final report read::

    u_histogram.g_memory[0].u_ram.u_macro/wd_in[92] (fakeram_256x128)  264.46  257.93   -6.53 (VIOLATED)
    ...
    finish__timing__drv__hold_violation_count 24

All 24 misses were write-data inputs of one histogram memory. Its clock
buffer stood beside the nearest register leaf, and its own wire to the
memory's clock pin carried 38 fF, a 165 ps slew and 73 ps of delay, 26 ps
more than the repair had estimated with the fitted values. A repair margin
of 40 ps in place of 20 found 4,836 endpoints and stopped at the buffer
limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

The memory's clock buffer now stands beside the memory's clock pin, so that
the long wire lies on the feed that the registers share
(partition-route-4). Hold at the final report is +9.2 ps with no miss.

Not run here
------------

Sign-off of partition-route-2 and -3 was not run, because each was replaced
before it finished. partition-route-4's sign-off is recorded in
``signoff.csv`` once it has passed.
