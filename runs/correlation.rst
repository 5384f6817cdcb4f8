Correlation records
===================

Both records are made on the routed partition of run partition-route-4,
whose whole sign-off run passed, and record 2 also on the top of run
top-route-4. The checks are ``make correlation-rc`` and
``make correlation-margins``; their full output is in
``excerpts/correlation-rc-per-path-before.txt`` and
``excerpts/correlation-rc-per-path-after.txt`` (record 1, before and
after the per-path requirement; ``excerpts/correlation-rc.txt`` holds the
earlier record) and ``excerpts/correlation-margins.txt``.

Record 1: wire values before routing
------------------------------------

Record 1 holds the total net capacitance and each of the 1,000 worst setup
paths within 5% of the kit's extraction at global route. A path's delay is
its data path, from the launching register's clock pin or an input port
after its external delay, timed as the same startpoint and endpoint on the
extraction and on the estimate; the specification's section on wire
parasitics says why the launch clock stays out. The check reports the
launch clock and the arrival per path beside it. The extraction equals the
sign-off extraction of partition-route-4 past its header.

Before, with the values on main (``flow/layer_rc.tcl`` fitted to
partition-route-1, the tree stage on M5's values), on partition-route-4
(``excerpts/correlation-rc-per-path-before.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (global route against extraction)
     - Before
     - After
   * - Total signal-net capacitance
     - +3.3%
     - +2.2%
   * - Total net capacitance
     - +3.7%
     - +2.1%
   * - Data path: worst, paths outside 5%, mean absolute error
     - +27.8% (``word[55]``), 342, 4.46%
     - -26.3% (``word[1]``), 306, 4.24%
   * - Launch clock: worst, outside, mean
     - +11.8%, 906, 9.08%
     - +3.3%, 0, 1.27%
   * - Arrival (launch and data): worst, outside, mean
     - +12.6% (``scan_lockup_0/D``), 129, 2.39%
     - +8.5% (``hit_out_data[46]``), 42, 2.33%
   * - Clock nets' capacitance (361)
     - +14.5%
     - 0.0%
   * - Non-default-rule nets' capacitance (23)
     - +34.7%
     - 0.0%
   * - Port nets' capacitance (242)
     - +33.6%
     - +0.3%
   * - Tree stage's clock wire against the clock nets, C and R
     - +17.1%, -13.1%
     - 0.0%, 0.0%

After is the branch's values on the same run (fit run,
``excerpts/correlation-rc-per-path-after.txt``). The check fails both
times on the data path.

Causes found
~~~~~~~~~~~~

- The tree stage's ``set_wire_rc -clock -layer M5`` gave the clock tree
  M5's values, 0.162 fF/um and 18.9 ohm/um, where the partition's clock
  wire reads 0.138 fF/um and 21.7 ohm/um: it runs on M2 to M6, and its
  roots at double spacing. The values fitted to the clock nets were in
  ``flow/layer_rc.tcl`` already, and the stage set them aside.
- The tree builder's root nets take a rule of double spacing, and the
  top's delivery double spacing with double width on M5 and M7. The kit's
  extraction rules hold one width a layer: a double-width M5 delivery wire
  reads 19 ohm/um, as at default width, so only the spacing shows. The
  partition's 23 root nets read 0.120 fF/um against 0.155 for the other
  clock nets, 35% high at global route; the top's 68 such nets 60% high
  (top-route-9).
- The 242 nets on a port: their guides run 4,658 um against 4,501 um
  drawn, within 2% on M3 to M6 (M2: 259 um of guide, 163 um drawn, at the
  pins), so the guides are not the cause.
  The drawn wire reads 0.124 fF/um against 0.164 for the signal nets off
  the ports, because these nets run alone: within 0.5 um of a port net
  lies 0.32 um of other wire on its layer per 0.5 um, 1.40 um beside the
  other signal nets. The pins are spread evenly along the edges, the hit
  inputs cross the west memories on M6 (the only layer that does), and the
  output buffers stand by their logic, up to 80 um from their M4 pin
  (``xcnt_clusters[4]``, on M6). 125 short port nets, whose buffer stands
  at the pin, read twice their extraction from the stub to the gcell
  centre, but hold under 0.3 fF each.
- The other clock nets read 12% high: their guides on M2 run 66% longer
  than the wire drawn there.
- The data path: the paths still outside 5% are set by signal nets off the
  ports. 150 paths into the histogram memories' ``wd_in`` read 5 to 10%
  low: the high-fanout repair buffers' nets in the congested histogram
  channel reach some sinks through twice the guide tree's Elmore delay
  (``net2177``: 51 ps of wire against 25 ps), with 5 to 6 V2 cuts a sink
  and C 25% above the average. The hit inputs' 64 nets from the input
  buffers to the ``word`` registers (110 to 130 um) read +30 to 50% where
  drawn on M6 over the memories (0.115 fF/um) and -20 to 35% where drawn
  on M2 through the rows (0.21 fF/um), where the M2 value, per um of guide,
  is 19% below M2's drawn value: over the whole partition the M2 guides
  run 75% longer than the wire drawn on M2.

Changes
~~~~~~~

``flow/layer_rc.tcl``, refitted to partition-route-4 and per layer to the
signal nets off the ports; ``flow/net_rc.tcl``, sourced by
``flow/set_rc.tcl``, scales the estimated wire capacitance of the
non-default-rule nets (x0.732), the port nets (x0.759) and the other
clock nets (x0.888) after every estimate; ``flow/cts_setup.tcl`` and
``flow/top_cts_setup.tcl`` keep the fitted clock values; the top takes
``flow/layer_rc_top.tcl``, fitted to top-route-7.

Test runs
~~~~~~~~~

On the routed top of run top-route-9 (``excerpts/correlation-rc-top.txt``):

.. list-table::
   :header-rows: 1

   * - Values
     - Total C
     - Data path: worst, outside, mean
     - Launch clock: outside, mean
     - Arrival: outside
   * - main's
     - +16.0%
     - +27.1%, 181, 4.02%
     - 993, 10.15%
     - 832
   * - the partition's (partition-route-4)
     - +17.2%
     - +26.1%, 167, 3.40%
     - 903, 6.13%
     - 270
   * - the top's own (top-route-7)
     - -0.0%
     - -29.9% (``u_partition_0/scan_in[3]``), 82, 2.98%
     - 104, 3.45%
     - 82

The partition's values do not carry to the top: its logic stands in a
strip of mostly taps and end caps, where a signal wire reads 0.139 fF/um
drawn against the partition's 0.164. The double-spacing factor fitted to
top-route-7's 23 root nets reads top-route-9's 68 non-default-rule nets,
its clock delivery included, -6.2%.

On partition-trial-1, the partition built from RTL with the branch's values
(``make partition-views PCC_CORES=4``, so not thread for thread the
recorded runs; ``excerpts/correlation-rc-partition-trial-1.txt``):

.. list-table::
   :header-rows: 1

   * - Values
     - Total C
     - Data path: worst, outside, mean
     - Launch clock: outside, mean
     - Arrival: outside
   * - main's
     - +3.7%
     - +24.9% (``word[53]``), 146, 3.13%
     - 917, 7.77%
     - 128
   * - the branch's (partition-route-4)
     - +2.1%
     - -25.8% (``word[2]``), 139, 2.98%
     - 0, 0.96%
     - 43

The net kinds' factors carry to the trial within 1.2%. The trial's own
layout has half the paths outside of partition-route-4, with either set of
values, so the count moves with the layout more than with the values. Its
timing moves too, from the new values and the thread count: setup WNS
+143.7 ps and hold +20.1 ps at global route (partition-route-4: +126.5 and
+20.0 ps), +137.5 ps and +6.7 ps in the flow's final report after routing
(partition-route-4: +130.4 and +9.2 ps, +7.1 ps hold at sign-off). No
overflow, no routing violation; its sign-off has not been run.

Paths outside 5%
~~~~~~~~~~~~~~~~

Three attempts on partition-route-4 (``excerpts/correlation-rc-attempts.txt``):

1. The net kinds above, kept: 342 paths outside to 306.
2. M2 at its value per um of drawn wire: 183 outside, but total net
   capacitance +9.5%, since most M2 guide is not drawn on M2. Dropped.
3. Resistance by the number of sinks, for the pin access that the drawn
   wire adds (0.90 for one sink to 1.22 for 8 to 15): 281 outside. Dropped:
   it fits the sums, not the sinks that the drawn trees reach late.

306 paths stay outside 5% on the fit run (worst -26.3%, ``word[1]``),
``signoff/pending`` row ``correlation_worst_path``: a per-layer value, or
a factor a kind of net, gives every net of a layer the same wire per um,
and what limits these paths is where one net is drawn: which layer the
router gives a hit input's long net, and how far a high-fanout tree in the
congested histogram channel reaches a given sink. The next step would be
at the source of those nets (the global route's M2 capacity, the repair
buffers' fanout in the channel), not in the values.

Record 2: stage margins
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - WNS less margin
     - Sign-off WNS
     - Difference
   * - placement
     - +131.8
     - 5
     - +126.8
     - +130.4
     - -3.6
   * - clock tree
     - +124.2
     - -5
     - +129.2
     - +130.4
     - -1.2
   * - global route
     - +126.5
     - -5
     - +131.5
     - +130.4
     - +1.1

Every stage lands within 25 ps.

At the top (run top-route-4, whose sign-off setup WNS is +64.7 ps at SS
although the run did not sign off):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - WNS less margin
     - Sign-off WNS
     - Difference
   * - placement
     - +169.8
     - 105
     - +64.8
     - +64.7
     - +0.1
   * - clock tree
     - +78.3
     - 15
     - +63.3
     - +64.7
     - -1.4
   * - global route
     - +71.2
     - 5
     - +66.2
     - +64.7
     - +1.6

The top's margins were set from this same run, so these differences only
restate it. With the margins the run itself used (80, -15 and -5 ps) the
placement and clock tree missed by 25.1 and 28.6 ps. A run that uses the new
margins, and so tests them, has not been made. The top's placement margin
is large because its worst path after the tree is a hit input, whose
partition clock arrives through a long wire that placement does not see.

Top, run top-route-7
~~~~~~~~~~~~~~~~~~~~

The first run that used the top's clock tree and global route margins
(15 and 5 ps), from placement on with the partitions' own clock delivery
and the ECO stage (``excerpts/correlation-margins.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - WNS less margin
     - Sign-off (ps)
     - Difference
   * - placement
     - -81.2
     - -120
     - +38.8
     - +37.9
     - +1.0
   * - clock tree
     - +30.9
     - 15
     - +15.9
     - +37.9
     - -22.0
   * - global route
     - +33.4
     - 5
     - +28.4
     - +37.9
     - -9.4

The clock tree and global route meet record 2 with the margins they used;
those stay, since they decide what the stages repair. The placement margin
is now -120 ps, taken from this run: before the tree the clocks are ideal,
and the flow times the shift path after the lockup latch behind partition 7
at the ``func`` period with ``scan_en`` free, so that path has only the half
cycle after the latch opens (-81.2 ps); sign-off's ``func`` mode holds
``scan_en`` at 0, and after the tree the latch opens early. The placement
margin decides no repair.

Top, run top-route-9
~~~~~~~~~~~~~~~~~~~~

The first run with all three of the top's margins from ``flow/margins.mk``
(-120, 15 and 5 ps), with the leaf balance and the ECO's clock balance
(``excerpts/correlation-margins.txt``, release run 3):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Margin (ps)
     - WNS less margin
     - Sign-off (ps)
     - Difference
   * - placement
     - -81.2
     - -120
     - +38.8
     - +29.0
     - +9.8
   * - clock tree
     - +31.6
     - 15
     - +16.6
     - +29.0
     - -12.4
   * - global route
     - +30.8
     - 5
     - +25.8
     - +29.0
     - -3.2

Every stage meets record 2 with the margins it ran with, so the margins
stay as they are.
