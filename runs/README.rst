Citadel-PCC runs
================

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty, hold at FF, from
the flow's own reports. Sign-off figures are in ``signoff.csv`` once a whole
sign-off run has been recorded. The records below each row's name give the
tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Area
   * - partition-stub-1
     - partition, port stub
     - placement
     - -178.3
     - -69,905
     - -14.7 (before the tree)
     - not run
     - not run
     - 19,717
     - 52.0%
   * - partition-stub-2
     - partition, port stub
     - placement
     - +72.0
     - 0
     - -15.9 (before the tree)
     - not run
     - not run
     - 19,339
     - 52.8%
   * - top-stub-3
     - top, stub on partition-stub-2 views
     - placement
     - -954
     - -450,188
     - -903
     - not run
     - not run
     - 16,026
     - not recorded
   * - partition-place-1
     - partition, first RTL
     - placement
     - +175.2
     - 0
     - -15.1 (before the tree)
     - not run
     - not run
     - 18,128
     - 52.1%
   * - partition-cts-1
     - partition, first RTL
     - clock tree (failed)
     - not reached
     - not reached
     - -442
     - not run
     - not run
     - 21,872 (3,744 hold buffers)
     - not recorded
   * - partition-grt-1
     - partition, first RTL
     - global route
     - +62.7
     - 0
     - +8.0
     - 0
     - not run
     - 21,567
     - not recorded
   * - partition-route-1
     - partition, first RTL
     - GDS, whole sign-off: SIGNOFF PASS
     - +117.4 (sign-off +117.4)
     - 0
     - +0.8 (sign-off +0.6)
     - 0
     - 0
     - 20,305
     - 53.6%
   * - top-place-1
     - top, first RTL on partition-place-1 views
     - placement
     - -1,067
     - -44,114
     - +25.6
     - not run
     - not run
     - 19,371
     - not recorded
   * - top-grt-1
     - top, first RTL on the routed partition's views
     - global route (detailed route stopped at 89 markers)
     - +138.7
     - 0
     - +10.0
     - 0
     - 89 (router, stopped)
     - 20,410
     - not recorded
   * - top-place-6
     - top, first RTL on ideal-clock partition views
     - placement
     - +326.7
     - 0
     - +17.2
     - 0 (trial global route of run 1)
     - not run
     - 19,138
     - 66% (own cells 2.4% of the strip)
   * - partition-route-2
     - partition, stage margins, hold to 20 ps
     - GDS and views
     - +119.2 (final report)
     - 0
     - +10.4 (final report)
     - 0
     - 0 (router)
     - 21,455
     - not recorded
   * - partition-route-3
     - partition, fitted wire values
     - GDS and views
     - +131.2 (final report)
     - 0
     - -6.5 (final report, 24 endpoints)
     - 0
     - 0 (router)
     - 20,628
     - not recorded
   * - partition-route-4
     - partition, memory clock buffers beside the pin
     - sign-off, SIGNOFF PASS
     - +130.4
     - 0
     - +7.1
     - 0
     - 0
     - 20,740
     - 53.7%
   * - partition-trial-1
     - partition, the wire values of branch ``correlation`` (trial, 4 threads)
     - hand-off views, not signed off
     - +137.5 (+143.7 at global route)
     - 0
     - +6.7 (+20.1 at global route)
     - 0
     - 0
     - 20,837
     - 53.7%
   * - top-route-1
     - top, stitched chains, partitions on track (trial)
     - detailed route
     - +98.0 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 0 (router)
     - 20,853
     - not recorded
   * - top-route-2
     - top on partition-route-4 views
     - sign-off, SIGNOFF FAIL (20 passed, 10 failed)
     - +73.2
     - 0
     - -21.6 (331 endpoints)
     - 0
     - 0
     - 20,562
     - not recorded
   * - top-route-3
     - top, hit-input hold margin, wider port column
     - detailed route, stalled at 96 violations
     - +86.3 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 96 (router, stopped)
     - 21,234
     - not recorded
   * - top-route-4
     - top, port column 3.24 um, hit-input hold margin
     - sign-off, SIGNOFF FAIL (22 passed, 3 failed, 5 open)
     - +64.7
     - 0
     - -9.5 (62 endpoints)
     - 0
     - 0
     - 22,565
     - 2.0% of the core less the partitions
   * - top-cts-spine-1
     - top, own clock delivery to the partitions, 50 um repeaters
     - clock tree (trial)
     - not recorded
     - 0
     - repaired to +10.0
     - not run
     - not run
     - not recorded
     - not recorded
   * - top-cts-spine-2
     - top, own clock delivery to the partitions, 100 um repeaters
     - clock tree (trial)
     - +64.7
     - 0
     - repaired to +10.0
     - not run
     - not run
     - not recorded
     - not recorded
   * - top-route-5
     - top, own clock delivery to the partitions
     - sign-off timing checks only: slack, electrical open, clocks pass
     - +23.6
     - 0
     - -35.4 (FF, sign-off, 505 endpoints)
     - 0
     - 0
     - 21,283
     - not recorded
   * - top-route-6
     - top, balanced to the measured clock offsets, ECO at 20%
     - sign-off: slack passes; routing failed on patches the ECO dropped
     - +37.9
     - 0
     - +9.4 after the ECO (flow); sign-off met
     - 0
     - routing check failed (11,585 minimum-area shapes)
     - 24,861
     - not recorded
   * - top-route-7
     - top, ECO at 30%, patches kept
     - sign-off: 25 passed, record failed on the older recorded figures; equiv, rtl, power, ir open (tool)
     - +37.9
     - 0
     - +9.5 (FF, sign-off)
     - 0
     - 0
     - 24,890
     - not recorded
   * - top-route-8
     - top, own leaves balanced, delivery at double width
     - detailed route, stopped: 39 Rect Only on M4 on the delivery's nets
     - +29.6 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 39
     - 24,934
     - not recorded
   * - top-route-9
     - top, double width on M5 and M7 only, ECO clock balance (release run 3)
     - sign-off: 25 passed, record failed on the older recorded figures; equiv, rtl, power, ir open (tool); clock targets met
     - +29.0
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0
     - 25,703
     - not recorded
   * - top-route-10
     - top, lockup latches in the RTL
     - ECO, stopped for memory; equiv and rtl pass on its placement
     - +28.9 (ECO, routed extraction)
     - not read
     - -6.1 (ECO, routed extraction)
     - 0
     - not run
     - not routed
     - not recorded
   * - top-route-11
     - top, lockup latches in the RTL; boundary hold left to the ECO
     - sign-off: 26 passed, drc among them; clocks, electrical and record failed, ir open
     - +61.1
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 21,564
     - not recorded
   * - release-4, partition
     - partition, fitted wire values and net factors (release run 4)
     - sign-off: 27 passed, electrical failed (24 slew pins)
     - +137.5
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - not recorded
     - 52.1%
   * - partition-trial-2
     - partition, 25% slew margin, 4 threads
     - sign-off electrical failed (98 slew pins); taken out in c80a6f0
     - +120.3
     - not read
     - +8.8 (sign-off)
     - 0
     - 0
     - not recorded
     - not recorded
   * - release-4, top
     - top, new grid above M6, register split (release run 4)
     - sign-off: 28 passed, levels failed on the partition's run
     - +63.5
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 20,826
     - not recorded
   * - partition-eco-1
     - partition, release run 4's routed partition with the ECO stage
     - sign-off: 28 passed, electrical failed only on its stale pending row
     - +130.0
     - 0
     - +17.0 (sign-off)
     - 0
     - 0
     - not recorded
     - not recorded
   * - top-eco-20
     - top, release run 4's routed top, ECO hold to 20 ps, 4 threads
     - sign-off slack, electrical and clocks (--only): pass; flat timing pass
     - +63.5
     - 0
     - +15.3 (sign-off)
     - 0
     - 0
     - about 22,350 (1,815 cells added by the ECO)
     - not recorded
   * - release-5, partition
     - partition with its ECO stage (release run 5)
     - sign-off: SIGNOFF PASS, 28 passed; --release 29 passed
     - +130.0
     - 0
     - +17.0 (sign-off)
     - 0
     - 0
     - 20,988 besides 9 memories
     - 52.1%
   * - release-5, top
     - top, ECO hold 20 ps and narrow partition clock pins (release run 5, second pass)
     - sign-off: SIGNOFF PASS, 29 passed; flat timing and level targets pass
     - +65.6
     - 0
     - +14.2 (sign-off)
     - 0
     - 0
     - 22,220
     - 67.6% at the start
   * - partition-source-1
     - partition, hit buffers by their registers, output buffers at their pins, repair fanout limit 24, M2 derate (trial, 8 threads)
     - routed with its ECO, ``make correlation-rc``; not signed off
     - +53.0 (+58.2 at global route)
     - 0
     - +20.1 at global route
     - 0
     - 0
     - 21,382 besides 9 memories
     - 52.1%
   * - partition-source-2
     - partition, as 1 without the fanout limit (trial, 8 threads)
     - routed with its ECO, ``make correlation-rc``; not signed off
     - +139.9 (+128.4 at global route)
     - 0
     - +20.0 at global route
     - 0
     - 0
     - 20,866 besides 9 memories
     - 52.1%
   * - partition-source-3
     - partition, hit buffers at the reorder column, port nets whole, M2 derate (trial, 8 threads)
     - routed with its ECO, ``make correlation-rc``; not signed off
     - +135.4 (+150.4 at global route)
     - 0
     - +20.2 at global route
     - 0
     - 0
     - 20,897 besides 9 memories
     - 52.1%
   * - partition-source-4
     - partition, as 3 with nets over 24 sinks split into local groups (trial, 8 threads)
     - routed with its ECO, ``make correlation-rc``; not signed off
     - +155.9 (+145.3 at global route)
     - 0
     - +20.0 at global route
     - 0
     - 0
     - 21,324 besides 9 memories
     - 52.1%
   * - partition-source-5
     - partition, as 4 with the hit pins between the M6 straps; fit run of the release's wire values (trial, 8 threads)
     - routed with its ECO, ``make correlation-rc``; not signed off
     - +127.5 (+129.9 at global route)
     - 0
     - +20.1 at global route
     - 0
     - 0
     - 21,439 besides 9 memories
     - 52.1%
   * - release-7, partition
     - partition with straight hit inputs and split nets, refitted wire values (release run 7)
     - sign-off: SIGNOFF PASS, 28 passed
     - +139.1
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 21,424 besides 9 memories
     - 52.1%
   * - release-7, top
     - top on release run 7's partition (release run 7)
     - sign-off: SIGNOFF PASS, 29 passed; flat timing and level targets pass
     - +78.7
     - 0
     - +19.2 (sign-off)
     - 0
     - 0
     - 22,041
     - 67.6% at the start
   * - margins-1, top
     - top with the latches clocked ahead at detailed placement and the ECO's hold at 14 ps, on release run 7's partition rebuilt alike
     - sign-off: 26 checks passed, stopped in ``drc`` (``levels`` and ``goals`` not reached); flat timing passes
     - +80.0
     - 0
     - +12.3 (sign-off)
     - 0
     - not run
     - 20,849
     - 67.6% at the start
   * - release-8, partition
     - the same partition (release run 8)
     - sign-off: SIGNOFF PASS, 28 passed; ``--release`` 29 passed
     - +139.1
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 21,424 besides 9 memories
     - 52.1%
   * - release-8, top
     - top of release 1.2 (release run 8)
     - sign-off: SIGNOFF PASS, 29 passed; ``--release`` 30 passed; flat timing passes; level targets pass at the top
     - +80.0
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - 20,849
     - 67.6% at the start
   * - spares-1, partition
     - partition with 224 spare cells (``ae6172f``)
     - sign-off: SIGNOFF PASS, 28 passed
     - +141.6
     - 0
     - +14.1 (sign-off)
     - 0
     - 0
     - 21,598 besides 9 memories
     - 52.2% with the spares
   * - spares-1, top
     - top with 128 spare cells and the scan inputs' spacing in the ECO (``acf55c7``)
     - sign-off: 28 passed, ``drc`` failed (M5.W.3, 2 markers); flat timing, scan shift and level targets pass
     - +77.2
     - 0
     - +9.3 (sign-off)
     - 0
     - 2
     - 20,891
     - 67.6% at the start
   * - spares-2, top
     - the top of spares-1 from placement with the delivery at three times the minimum width (``2613cdf``)
     - detailed route, 0 violations; not signed
     - +86.2 (global route)
     - 0
     - +12.1 (global route)
     - 0
     - 0 (router)
     - not counted
     - 67.6% at the start
   * - release-9, partition
     - partition with 224 spare cells (release run 9)
     - sign-off: SIGNOFF PASS, 28 passed; ``--release`` 29 passed
     - +141.6
     - 0
     - +14.1 (sign-off)
     - 0
     - 0
     - 21,598 besides 9 memories
     - 52.2% with the spares
   * - release-9, top
     - top of release 1.3 with 128 spare cells (release run 9)
     - sign-off: SIGNOFF PASS, 29 passed; ``--release`` 30 passed; flat timing passes; level targets pass at the top
     - +78.1
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 20,883
     - 67.6% at the start
   * - lumi-mask-1, top
     - ``LUMI_MASK`` in metal on release run 9's routed top, 47 spares, variant ``lumi_mask``
     - routed (router 0 violations); sign-off trial: ``electrical`` (87 slew pins), ``frozen`` (M5) and ``routing`` (20 spacing violations) fail
     - +25.5 (through the change)
     - 0
     - +7.6 (through the change)
     - not run
     - 20 (sign-off ``routing``)
     - 20,883
     - 67.6% at the start
   * - lumi-mask-2, top
     - joined nets keep their base wiring, spare repeaters on the nets across the strip, 67 spares
     - routed (router 0 violations); cheap sign-off checks: ``frozen`` 17 of 17, ``slack`` and ``equiv`` pass, ``electrical`` fails (21 slew pins)
     - +78.1 (whole top)
     - 0
     - +8.9 (sign-off)
     - not run
     - not run
     - 20,883
     - 67.6% at the start
   * - lumi-mask-3, top
     - far count enables near the adder on the true mask, relays in the strip, 72 spares
     - routed (router 0 violations); cheap sign-off checks: ``electrical`` (0 slew pins), ``slack``, ``frozen`` 18 of 18 and ``equiv`` pass
     - +78.1 (whole top)
     - 0
     - +8.4 (sign-off)
     - not run
     - not run
     - 20,883
     - 67.6% at the start

Records
-------

* ``partition-stub.rst``: the reset port budget (runs partition-stub-1 and -2)
* ``top-stub.rst``: the partition's timing views (run top-stub-3)
* ``partition-place-1.rst``: first placement of the RTL
* ``partition-cts-1.rst``: hold repair against an ideal-clock budget
* ``partition-route-1.rst``: clock tree to GDS and the whole sign-off runs
* ``top-place-1.rst``: the shared logic spread along the strip, runs 1 to 6
* ``top-grt-1.rst``: the top's clock tree and global route on the routed partition's views
* ``partition-route-2.rst``: fitted wire values, stage margins and memory clock buffers (runs partition-route-2 to -4)
* ``top-route-1.rst``: scan chains through the partitions and routing on track
* ``top-route-2.rst``: the top's first GDS and whole sign-off run
* ``correlation.rst``: both correlation records
* ``top-route-3.rst``: the hit inputs' hold margin and the port column
* ``top-route-4.rst``: the top on track with the hit-input hold margin, and its sign-off
* ``release-1.rst``: make signoff from an empty build folder
* ``top-cts-spine.rst``: two clock tree trials of the partitions' own clock delivery
* ``top-route-5.rst``: the top with that delivery; the partitions' clocks arrive late once extracted
* ``top-route-6.rst``: balanced to the measured offsets, and the first ECO
* ``top-route-7.rst``: the ECO at 30% with its patches kept
* ``release-2.rst``: make signoff from an empty build folder at ``c6af694``
* ``top-route-8.rst``: the top's own leaves balanced and a wider delivery, stopped in routing
* ``top-route-9.rst``: the same with double width on M5 and M7 only, and the ECO's clock balance; the top's clock targets met
* ``release-3.rst``: make signoff from an empty build folder at ``0c6d5ba``
* ``top-route-10.rst``: the lockup latches in the top's RTL, three starts through placement, stopped in the ECO
* ``top-route-11.rst``: boundary hold left to the ECO, 2,078 hold buffers instead of 6,118
* ``release-4.rst``: make signoff from an empty build folder at ``b00f591``; the top passes all but ``levels``, the partition fails ``electrical``
* ``partition-eco-1.rst``: the ECO stage on release run 4's partition (its slew miss) and top (hold to 20 ps)
* ``release-5.rst``: make signoff from an empty build folder at ``0e01179``, brought forward to ``8d021cd`` and ``74888e9``; SIGNOFF PASS at both levels
* ``release-6.rst``: make signoff from an empty build folder at ``74888e9``; the same verdicts and figures as release run 5
* ``partition-source.rst``: correlation record 1 at the source of the nets, runs partition-source-1 to -5
* ``mutant-survivors.rst``: a test or a reason for each mutant that release run 5 left alive
* ``release-7.rst``: make signoff from an empty build folder at ``41f1535`` (release 1.1); SIGNOFF PASS at both levels
* ``margins-1.rst``: the top's placement estimate with the latches clocked ahead, the margins set from it, and the ECO's hold target of 14 ps
* ``release-8.rst``: make signoff from an empty build folder at ``dc516a7`` (release 1.2); SIGNOFF PASS at both levels
* ``spares-1.rst``: spare cells at both levels, three partition and two top attempts, the margins of release 1.3, the top's open M5 width marker
* ``release-9.rst``: make signoff from an empty build folder at ``2613cdf`` (release 1.3, the spare cells); SIGNOFF PASS at both levels
* ``lumi-mask-1.rst``: the luminosity mask in metal on release run 9's routed top, its first layout and sign-off trial; slew, M5 and routing spacing open
* ``lumi-mask-2.rst``: joined nets keep their base wiring and the nets across the strip get spare repeaters; M5 and above held, 21 slew pins open
* ``lumi-mask-3.rst``: the far partitions' count enables near the adder and relays in the strip; no slew pin left, the cheap sign-off checks pass
