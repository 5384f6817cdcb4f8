Citadel-PCC design review
=========================

The plan was reviewed before the RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, clock and power plans, and the design's own
hazards. Each row gives the failing case as found, its severity, the fix now
in the specification, and the test or run that covers it. Rows R1 to R10 come
from the first review and S1 to S5 from a second one. Rows T1 to T11 come from
the sign-off runs of both levels and their own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 32-hit crossing read from its deadline delays the next crossing's
       first hit by up to 15 cycles, and the latency swings with the
       neighbour's load.
     - high
     - Every slot closes at its deadline, the pipeline after the close has 4
       edges and the drain stops a slot at 25 cycles when the next one holds
       hits, so the start lag is at most 3 and the first hit leaves within 7.
     - Top bench run ``workload`` (assertion on every crossing,
       ``FIGURE window_latency_cycles``); partition bench run ``window``.
   * - R2
     - Two 32-hit crossings in a row: the second is cut although rows could
       still be read.
     - high
     - Not taken as proposed, because a longer read breaks R1 when the next
       crossing has hits. The surplus is counted per crossing
       (``xcnt_truncated``, ``TRUNCATED_HITS``) and flagged in
       ``lumi_truncated``. S1 removes the cut where nothing needs the cycles.
     - Partition bench run ``window`` against the model.
   * - R3
     - A hit on the pins in the cycle before its deadline is written after the
       drain has latched an empty fill count, and is never read or counted.
     - medium
     - The close acts at the classify stage, the fill count includes the last
       accepted hit, and the drain's first read takes the write data through
       a bypass when it reads the row being written.
     - Partition bench run ``deadline``.
   * - R4
     - At one word a cycle the counter memory is read every cycle and a ring
       read of a module count never finds a free cycle.
     - medium
     - Replaced by S2: the ring read waits for a free read cycle or a hit of
       the same module, and answers busy after 64 cycles.
     - Partition bench run ``counters`` under sustained load.
   * - R5
     - A ring read of the module of the last drained hit reads the row in the
       edge in which it is written and misses that hit.
     - medium
     - The ring read goes through the counter pipeline's module bypass.
     - Partition bench run ``counters``.
   * - R6
     - A ring read right after a core reset returns a module count from
       before the reset.
     - medium
     - Counter reads answer busy until the 64-cycle sweep ends; the
       256-cycle histogram sweep ends before the first deadline.
     - Partition bench run ``resets``; top bench run ``resets``.
   * - R7
     - With the nibble length held in every node, an orbit boundary between
       the ring writes splits the partitions' nibbles; partitions released
       from reset a cycle apart catch different orbits.
     - high
     - The top owns the timebase and the nibble length, a new length acts at
       the next nibble boundary, and both resets are synchronized once in
       the top and sent with equal latency.
     - Top bench runs ``nibble`` and ``timebase``.
   * - R8
     - An off-phase ``ttc_bc0`` restarts the counters and shortens a crossing;
       a mid-orbit ``ttc_oc0`` splits a nibble's bins over two packets.
     - high
     - The timebase runs free after the first ``ttc_bc0``; a later one off
       phase 0 of crossing 0 is counted and flagged. ``ttc_oc0`` acts at the
       next crossing 0, or one orbit later when it arrives in the last three
       cycles of an orbit, where the timebase has already decided the next
       orbit.
     - Top bench run ``timebase`` against the model.
   * - R9
     - Histogram macros side by side would send 866 nets over the next macro
       on M6 against about 836 tracks; reorder banks faced away from their
       logic.
     - medium
     - Histogram macros as two facing pairs with the read-modify-write logic
       in each channel; reorder banks as two facing columns with the logic
       between them.
     - Partition global route with no overflow, with the congestion map and
       layout picture in ``runs/``.
   * - R10
     - 86 x 260 um at the planned cell area is 45% utilization, not 52%.
     - medium
     - The core height is fixed by the 84 um macro and the width comes from
       the first synthesized area at 52%; the top's strip takes the width
       that keeps 1:2.5.
     - First synthesis area and floorplan utilization in ``runs/``; the
       floorplan check in CI.
   * - S1
     - A 32-hit crossing followed by an empty one is cut at 25 hits although
       the drain then idles until cycle 44.
     - high
     - The 25-cycle stop applies only when the next slot holds hits;
       otherwise all 32 are read, ending by cycle 35. The count is reported
       at B + 38, ``xcnt_clusters`` has 6 bits and ``lumi_clusters`` 9, and
       D is 31 so that every hit meets every earlier hit.
     - Partition bench run ``window`` (32 hits, then an empty crossing).
   * - S2
     - A pending ring read ends a slot one cycle early and drops a hit at the
       rated load, and at lag 0 frees no cycle at all.
     - high
     - A drain is never shortened for a ring read. The read takes a free
       counter cycle or a same-module hit in the increment stage, and
       answers busy after 64 cycles.
     - Partition bench run ``counters`` (no hit lost at full load).
   * - S3
     - The hit inputs go straight into the partitions, so a partition closed
       alone with a budget from its own clock pin misses hold at the top by
       the top tree's latency.
     - high
     - Port budgets at both levels count from the mean clock arrival at the
       registers, and the top's tree balances its own registers against the
       partitions' insertion delay, so the latency cancels. The partition's
       input budget is derived from the top's.
     - Hold at FF on ``hit_in_*`` at the top: at the top's clock tree 577
       endpoints missed hold before repair, and +10.0 ps remained after 887
       hold buffers at global route (run top-grt-1); sign-off at FF not run
       yet.
   * - S4
     - The 7-cycle budget counted from an internal close leaves out the input
       register and the ``bx_start`` path, so a port-level bench counts 8.
     - high
     - Window times are defined at the top's pins from ``ttc_bc0``.
       ``bx_start`` is sent one cycle ahead, and the drain issues the first
       read in the boundary cycle, so the close-to-pin path is 4 edges and
       the start lag of 3 still fits.
     - Top bench run ``workload`` (latency from the pins) and ``latency``.
   * - S5
     - After a time-out the late frame answers the next request, and every
       later read is off by one.
     - high
     - After a time-out the master answers every request with an error until
       the late frame has come back and been discarded, or the ring is reset.
     - Top bench run ``ring`` (stopped ``clk_core``).
   * - T1
     - The top's RTL threads each scan chain straight from one partition's
       ``scan_out`` to the next one's ``scan_in``, while the layout puts a
       lockup latch between them, so the sign-off command's equivalence
       check finds 56 partition inputs different and its RTL check leaves 64
       CRC registers undecided.
     - medium
     - The 64 lockup latches after the partitions are in the top's RTL
       (``pcc_scan_lockup``), the RTL ends each chain on ``scan_out``, and the
       stitching finds and places them and inserts the top's own segment.
     - ``equiv`` and ``rtl`` pass on the placed top of run trial-10;
       ``make scan-path-rtl`` (the latches on the RTL, seen failing on 12
       broken copies); ``make scan-shift`` at the top checks the chains pass
       the RTL's latches.
   * - T2
     - Each partition's 59.33 mW enters the top's grid where its M6 supply
       straps meet the M7 straps above them, and spreads through 1.6 um M8
       and M9 straps to bumps up to 21 um away: 3.95% (VDD) and 6.17% (VSS)
       of static drop against the top's share of 1.9%.
     - high
     - M7 straps every 2.7 um keep the M6 run to them short, and 1.7 um M8
       and M9 straps at 8.1 and 5.4 um pitch, two VSS straps for each VDD
       strap on M8, carry the current sideways; each bump pad feeds the
       three M9 straps of its rail under it.
     - Sign-off ``ir`` with the bump feed points, release run 4: 1.65% and
       1.82%.
   * - T3
     - The clock tree is built with offsets so that the partitions meet the
       top's registers on the routed extraction, but the hold repairs after
       the tree and after global route time against estimates that put the
       partitions 85 and 110 ps early, and add 3,606 hold buffers on
       partition outputs that the routed clocks do not need. The offsets,
       measured on the final database, also held the ECO's own correction.
     - medium
     - Hold through the partitions' outputs is repaired by the ECO alone,
       against the extraction; the offsets are measured before the ECO; the
       ECO times the hit inputs to their port budget.
     - Run trial-11: 1,501 hold buffers after the tree and 222 at global
       route, against 3,095 and 2,577 in run trial-10.
   * - T4
     - The pre-route wire values describe a default-width signal net among
       neighbours, so nets with a non-default rule, nets on a port and clock
       nets read 14 to 60% high, and single paths up to 27.8% off.
     - low
     - Factors for those kinds of net (``flow/net_rc.tcl``), refitted layer
       values and values of the top's own; the clock tree stage keeps the
       fitted clock values. The paths that stay outside 5% are listed in
       ``signoff/pending``.
     - ``make correlation-rc`` per path, fitted on partition-route-4 and
       tested on a partition trial and on top-route-9.
   * - T5
     - A release run's sign-off compares its figures with those recorded
       from an earlier run and fails ``record``.
     - low
     - ``make signoff`` records the figures of the databases that it signs.
     - The release run's ``record`` step.
   * - T6
     - The specification describes four behaviours differently from the RTL
       (the first nibble after a core reset, busy answers during the sweeps,
       a late ``ttc_oc0``, the histogram read cycle).
     - low
     - The specification follows the RTL, whose benches match the model.
     - The interface document's check against the RTL, with directed
       simulation of the register map and the ring answers.
   * - T7
     - The partition's placement repair meets the slew limit on the
       estimate, but two high-fanout repair nets in the histogram channel
       (114 and 130 sinks) are routed round on more wire, and sign-off reads
       24 pins at SS up to 0.3269 ns against 0.32 ns.
     - medium
     - An ECO stage after routing (``flow/eco.tcl``) repairs slew to 30%
       inside the limit and hold to 20 ps against the routed partition's
       own extraction, and routes again. A 25% margin on the placement
       repair made it worse and is not used.
     - Sign-off ``electrical`` on trial partition-eco-1 and release run 5.
   * - T8
     - Routing again after the top's ECO leaves hold 7 ps below what the ECO
       repaired to, and flat timing reads the paths out of the partitions
       1 to 6 ps worse than their views: -1.5 ps at FF into
       ``u_packet_framer/bin_word``.
     - medium
     - The top's ECO repairs hold to 20 ps instead of 10, for about 1,500
       more hold buffers.
     - ``make flat-timing`` on trial top-eco-20 and release run 5.
   * - T9
     - The top's ECO trims a partition that is more than 12 ps early to the
       trim nearest the top's registers, which can put it after every other
       partition: the partitions' clock pins spread 13.0 ps instead of 7.0,
       and the skew over the partitions' registers read 113.9 ps at SS
       against 113.4 ps.
     - medium
     - The ECO keeps its trims only where they narrow the pins' spread, and
       trims the earliest partition while that narrows it further
       (``flow/top_eco_pre.tcl``).
     - ``make level-targets`` on release run 5.
   * - T10
     - The hit inputs' buffers stand in the channels between the histogram
       memories, so each input's wire is split into pieces drawn on M6 over
       the memories, on M5 or on M2, and its pins lie by chance beside an
       M6 strap or between two wires: the inputs' estimates missed the
       extraction by -35 to +50%, 40 of correlation record 1's 85 paths
       outside 5%.
     - low
     - The hit pins stand three to each gap between M6 strap pairs, their
       buffers just east of the west reorder column at the pins' height, and
       their port nets are held whole, with a capacitance factor of their
       own (Floorplan; Wire parasitics and stage margins). The inputs' pin
       capacitance at the top now holds the 114 um crossing.
     - ``make correlation-rc`` on runs partition-source-1 to -5 and on the
       release run; the top's flow and sign-off on the new views.
   * - T11
     - Timing-driven placement leaves the histogram's read selects as trees
       with leaves of 50 to 130 sinks in the congested channel, which the
       router reaches through up to twice the guide tree's wire: 17 paths
       read 5 to 8% slow at global route.
     - low
     - Placement splits every net of more than 24 sinks into local groups
       behind buffers of their own (``flow/place_repair.tcl``); the
       repair's fanout limit was tried first and strung its buffers in a
       chain, 85 ps of setup lost (partition-source-1).
     - ``make correlation-rc`` on partition-source-4 (0 histogram paths
       outside 5%) and the release run.
   * - L1
     - Turned by 90 degrees, a 256x128 memory's 267 signal pins are 24 nm M4
       squares along one long edge inside its M1 to M4 obstruction. M4 is
       horizontal and drawn only on its preferred-direction tracks, so no
       wire reaches a pin, and the via to M5 needs an M4 pad that reaches
       into the obstruction. No pin has an access point.
     - high
     - The memories stay R0 or MY (Floorplan), and the outline stays a
       listed miss at 2.45:1.
     - The outline row of ``signoff/pending``, with this reason.
   * - L2
     - Turned, the memory's M4 supply rails run beside the M5 straps, and
       no layer of the grid crosses them.
     - high
     - As L1.
     - As L1.
   * - L3
     - Stage margins set from the release run after its sign-off are flow
       inputs, so the head's defaults are not the signed-off ones, and
       record 2 read on the run that set them passes by construction.
     - medium
     - The margins are set from a routed trial before the release run and
       committed, and the release run is made at that commit.
     - Each release record names the run that set the margins
       (``runs/margins-1.rst`` for release 1.2, ``runs/spares-1.rst`` for
       release 1.3).
   * - L4
     - A dont_touch spare flip-flop stops the tree builder, but a spare
       flip-flop that is not a sink of the tree becomes an added flop for a
       later change's frozen clock tree once it is used, and one in a chain
       but off the tree does not shift.
     - high
     - The spare flip-flops are created on their clock's port net before
       the tree is built, sit in a chain of that clock, and are held only
       once the tree is built (Spare cells). The tree step fails if one is
       still on the port's own net.
     - ``flow/spares_hold.tcl`` in the clock tree step; ``make spare-lists``
       (each flop's clock traced to its port and its chain position);
       ``make scan-shift`` through every chain at both levels.
   * - L5
     - The east strip holds ``clk_ring`` registers beside the adder and the
       top's registers. A chooser that picks spares by kind and distance
       alone can give a ``clk_core`` register a ``clk_ring`` flip-flop, which
       makes an unlisted crossing that the frozen tree cannot undo.
     - medium
     - The spare list gives each flip-flop's clock and chain, and only the
       group at the ring logic holds a ``clk_ring`` flip-flop. The chooser
       of a later change must refuse a flip-flop on another clock than the
       register it implements.
     - ``make spare-lists``; ``make eco-choose-test`` in CI (a ``clk_ring``
       flip-flop given to a mask bit is refused); the sign-off
       ``crossings`` check of the change (runs lumi-mask-1 and -3).
   * - L6
     - With only M8 and M9 held, any change on M1 to M7 passes, so layers
       that a record calls unchanged are unconfirmed. An incremental route
       on a routed database also moves untouched neighbours and clock
       trunks, and lowering the top layer there stops at the old guides.
     - high
     - Route only the changed nets, in a scratch session from the DEF with
       the held nets as special wires, splice them back, and list every
       layer claimed unchanged under the change's frozen layers.
     - The sign-off ``frozen`` check of the change, which compares every
       held net and layer with the base top (17 of 17 on run lumi-mask-2,
       18 of 18 on run lumi-mask-3; it failed on run lumi-mask-1, whose
       M5 wiring had moved, see L13).
   * - L7
     - A fresh ``make signoff`` rebuilds the partition, and the stream
       writer stamps the time into the GDS, so a hash of the partition's
       GDS differs between releases even when the layout is the same.
     - medium
     - Compare the text views by sha256 and the GDS by content, with the
       BGNLIB and BGNSTR time stamps cleared (``eco/compare_views.py``).
     - ``make eco-base-test`` in CI (new time stamps compare equal, a moved
       box is refused); ``make eco-base-check`` in ``make signoff``.
   * - L8
     - The mutants check draws from each expression's text, so a new
       register's few lines are unlikely to be drawn, and a target that
       they be drawn could be met only by redrawing.
     - medium
     - Directed tests that fail on the unpatched RTL and coverage of the
       patched RTL cover the new logic, and CI runs the change's coverage
       and mutants checks too.
     - The change's bench, coverage and mutants checks in CI, and
       ``make eco-tests-unpatched`` and ``make eco-bench-faults``.
   * - L9
     - A non-default rule of twice the minimum width on M5 or M7 breaks the
       kit's rules M5.W.3 and M7.W.3 wherever the router draws a piece of
       that layer shorter than the layer's width limit, as when it joins M4
       to M6 through a short stretch of M5; the router does not know the
       rule. Run spares-1 failed ``drc`` so beside partition 1's clock pin.
     - high
     - The top's clock delivery takes three times the minimum width on M5
       and M7, an odd multiple (specification, Clocking).
     - The top's sign-off ``drc`` check on every run after the change;
       it passes on release run 9.
   * - L10
     - The text views carry stamps too. Each SPEF has a ``*DATE`` line and
       the partition's timing SDC a date comment from ``write_sdc``, and
       the hand-off copy of the partition's LEF names the absolute build
       folder in its first line. A plain sha256 of them differs between two
       builds of the same layout in other folders or at other times.
     - medium
     - The change compares the views that the top reads
       (``build/flow/results/asap7/pcc_partition/base/views``, whose LEF
       has no such line), with the SPEF's ``*DATE`` line and the SDC's date
       comment left out and every other byte hashed. The hand-off LEF's
       path line stays, and a user who hashes the hand-off set must leave it
       out.
     - ``make eco-base-test`` (a changed capacitance in a SPEF is refused);
       run spares-1's partition views equal release run 9's by this
       comparison, though built in another folder 8 hours earlier.
   * - L11
     - With every other net held as special wiring, the scratch route of a
       change reports no violation, yet the sign-off ``routing`` check finds
       corner spacing and end-of-line spacing violations between the new
       wires and held wires, one of them on a ``clk_ring`` leaf net (20 in
       run lumi-mask-1).
     - high
     - Open. The change's route step must check its result with every net
       regular and repair only the change's own wires.
     - The sign-off ``routing`` check of the change (run lumi-mask-1's
       trial).
   * - L12
     - A spare gate of the smallest size placed in a far group drives a
       long wire, and the nets that fan out to every group break the slew
       limit (87 pins in run lumi-mask-1, up to 744 ps against 320 ps).
     - high
     - The far partitions' counts are gated beside the adder, so that only
       the mask crosses the strip, and each net of more than about 190 um
       down the strip has a second driver in a far group. The slew grows
       with the square of the run on M3, so a stronger driver alone does
       not help. A new wire beside a base net also adds its coupling to
       that net's slew (``u_packet_framer/net2796``, 203 to 325 ps in run
       lumi-mask-2).
     - The sign-off ``electrical`` check of the change (run lumi-mask-3, 0
       pins over the limit).
   * - L13
     - A net that the change only joins to a new pin loses its whole wiring
       when its pins move, and the scratch route draws it again on the
       routed layers, so a layer above them changes where the old wiring
       ran (``u_top_regs/_0443_`` on M5 and V4 in run lumi-mask-1).
     - high
     - A joined net keeps every base shape. Its driver pin and new pins
       form a branch net in the scratch session, and the branch is spliced
       onto the base wiring, with a check that the net draws exactly both.
     - The sign-off ``frozen`` check of the change with V4 to V9 and M5 to
       M9 held (17 of 17 on run lumi-mask-2).
