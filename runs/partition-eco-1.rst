Trials partition-eco-1 and top-eco-20: the ECO stage on release run 4
=====================================================================

Both trials ran the new ECO stage (``flow/eco.tcl``, commit ``c80a6f0``)
on copies of release run 4's routed databases, each in a clone of its own,
and were then signed. Neither changes a committed result; release run 5
builds both levels with the stage from empty.

Partition slew: the cause
-------------------------

Release run 4's partition failed ``electrical`` on 24 pins at SS (worst
``_15021_/C``, 0.3269 ns against 0.32) and 20 at FF (worst ``_14410_/A``,
0.3285 ns). Every failing pin sits on one of two nets that the placement
repair had built in the histogram:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Sinks
     - Worst pin
   * - ``net2151``
     - ``place2152`` (BUFx6f), from the sweep register
       ``u_histogram.sweep``
     - 130 OA211x2 ``C`` pins
     - ``_15021_/C`` 0.3269 ns at SS
   * - ``net2158``
     - ``place2159`` (BUFx10)
     - 114 NAND2, OA211 and AND2 inputs
     - ``_14410_/A`` 0.3285 ns at FF

They are the largest nets of the partition after the clock (the next are
121, 114 and 105 sinks), and they run through the congested channel
between the histogram memories, where the router takes them round on more
wire than the estimate's tree: the same nets as the 150 paths that read 5
to 10% low in correlation record 1 (``correlation.rst``). With the wire
values fitted to the extraction, the estimate no longer reads every net
high, so the repair before routing met the limit on these nets and the
extraction did not. A 25% margin on that repair changed the buffer trees
and made it worse (partition-trial-2, 98 pins up to 0.3935 ns).

The fix repairs at the point where the wire is known: the ECO stage
extracts the routed partition as the final report does, repairs slew to
30% inside the limit and hold to 20 ps against that extraction, with every
cell that was there held in place, and routes the signal nets again
(``excerpts/eco-trials.log.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (release run 4)
     - partition-eco-1
   * - Slew violations on the flow's extraction
     - 44 (24 at SS and 20 at FF in sign-off)
     - 0
   * - Cells added
     - 
     - 160 (27 slew buffers on 24 nets, 133 hold buffers), one resized
   * - Detailed route
     - 
     - 7 passes to 0 violations
   * - Setup WNS at SS, sign-off
     - +137.5 ps
     - +130.0 ps
   * - Hold WNS at FF, sign-off
     - +7.6 ps
     - +17.0 ps
   * - Sign-off
     - 27 passed, ``electrical`` failed
     - 28 passed; ``electrical`` failed only on its pending row, which the
       clone still held ("nothing fails under the pending row: remove the
       row"), and the row is taken out in ``0e01179``

The lines are in ``excerpts/partition-eco-1.signoff.txt``.

Top hold: 20 ps in the ECO
--------------------------

Release run 4's top signed at +3.1 ps of hold after an ECO that repaired
to 10 ps: routing every net again moved hold by about 7 ps. Flat timing
then read the paths out of ``u_partition_4`` into
``u_packet_framer/bin_word`` 1 to 6 ps worse than the partition's views
(-1.5 ps at FF). Trial top-eco-20 ran the same ECO on release run 4's top
with hold repaired to 20 ps, 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 4 (10 ps)
     - top-eco-20 (20 ps)
   * - Hold endpoints repaired, hold buffers
     - 92, 154
     - 1,493, 1,681
   * - Cells added by the ECO
     - 288
     - 1,815
   * - Hold WNS, ECO's own extraction after routing
     - +3.07 ps
     - +15.35 ps
   * - Sign-off ``slack``, ``electrical`` and ``clocks`` (``--only``)
     - pass, setup +63.5 ps, hold +3.1 ps
     - pass, setup +63.5 ps, hold +15.3 ps
   * - Flat timing, hold at FF
     - -1.5 ps (``bin_word[153]``), FAIL
     - +9.0 ps, inside a partition copy (the memory's ``ce_in``), PASS;
       setup +26.9 ps

The price is about 1,500 more hold buffers in the top, inside its limit
of 28,000 own instances. Detailed routing of the ECO took 7 passes to 0
violations, about an hour at 4 threads. The lines are in ``excerpts/top-eco-20.txt`` and ``excerpts/eco-trials.log.txt``.

Not run on the trials: the rest of the top's sign-off (DRC, LVS, routing,
ir and the others), scan shift and the level targets; release run 5 runs
them all.
