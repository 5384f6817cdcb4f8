Run spares-1: spare cells at both levels
========================================

Both levels were built from RTL at 8 threads with the spare cells of the
specification's Spare cells section: 14 groups (224 spares, 28 flip-flops)
in the partition and 8 groups (128 spares, 16 flip-flops) at the top,
created after global placement where the most registers lie, outside the
memories' halos, the partitions and the hot bins of release run 8's global
route. The run is a trial ahead of release 1.3. It took three attempts at
the partition and two at the top, each restarted from the stage that
changed, in clones of the commits named below. It sets the stage margins
of release 1.3. No release run and no ``signoff run --release`` was made.

Attempts and fixes
------------------

The first partition build (``fe3e6bd``) stopped in the clock tree step:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'spare_05_dff_0/QN'.

Hold repair cannot put a buffer in front of a held pin, and the chain ran
from one held spare flop straight into the next. Each spare flop's scan
input now comes from a lockup latch of its own on its clock net, which needs
no hold repair, and its QN drives the chain on through a buffer
(``flow/spare_scan.tcl``).

The second partition build passed every check of its sign-off but ``grid``
and ``ir``: "392 supply pins are on no net of their kind", those of the 196
held gates and ties, because global_connect skips a held cell. The spares
step now joins the supply pins before it holds them (``ae6172f``). The
partition was built again from placement. Its LEF, Liberty views and
netlist came out equal to the second build's by sha256, so the top, started
on the second build's views, stands.

The first top (``ae6172f``) passed its sign-off but ``drc`` at +48.6 ps, and
flat timing failed at SS: ``scan_in[0]`` into partition 0's first scan flop
at -58.2 ps. The net from the port buffer in the strip to partition 0's
north pin runs 299 um on M3 and M4, the same length and layers as in
release run 8, but the router put it beside ``scan_in[7]``'s net for about
250 um: the extraction gave 24 fF of coupling between the two, 64 fF in all
against 30 fF in release run 8, and 1,014 ps of slew at the partition's
pin. The top's ECO now gives the eight scan input nets of partition 0 a rule
of double spacing before it draws every net again (``89900a6`` and the
scan shift check's fix ``acf55c7``); the top was run again from the ECO.

Results
-------

.. list-table:: Against release run 8
   :header-rows: 1

   * - Figure
     - Release run 8
     - Run spares-1
   * - Partition sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Partition setup at SS, hold at FF
     - +139.1 ps, +14.8 ps
     - +141.6 ps, +14.1 ps
   * - Partition IR drop, power at sign-off
     - 0.35% and 0.39%, 59.30 mW
     - passes, 59.41 mW
   * - Top sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 28 passed, ``drc`` failed (below)
   * - Top setup at SS, hold at FF
     - +80.0 ps, +12.3 ps
     - +77.2 ps, +9.3 ps
   * - Flat timing, setup at SS and hold at FF
     - +70.7 ps, +12.5 ps
     - +69.2 ps, +4.3 ps (first top: -58.2 ps setup)
   * - Power as counted, block and partition
     - 203.28 mW, 24.93 mW
     - 204.30 mW, 25.03 mW
   * - Partition starting utilization
     - 52.1%
     - 52.2% with the spares (29.2 um2)
   * - Top skew, insertion at SS
     - 90.7 ps, 408.0 to 498.7 ps
     - 98.3 ps, 407.4 to 505.7 ps
   * - Partition skew
     - 79.5 ps
     - 85.0 ps
   * - Top own instances
     - 20,849 (1,378 hold buffers)
     - 20,891 with 128 spares (1,227 hold buffers)
   * - Partition instances
     - 21,424 (2,984 hold buffers)
     - 21,598 with 224 spares (2,859 hold buffers)
   * - SLVT share, top
     - 3.61%
     - 3.42%
   * - Correlation record 2, partition
     - +1.9, +2.2, +2.2 ps
     - -16.2, -0.9, -3.1 ps with the old margins
   * - Correlation record 2, top
     - +2.4, -1.5, -0.7 ps
     - +4.4, -1.6, -0.3 ps with the old margins

``make instance-counts`` finds every spare at both levels as created and
held (``PASS spares 224 of 224``, ``128 of 128``), and ``make spare-lists``
traces each spare flop's clock to its port and finds it on a chain. Scan
shift passes through every chain at both levels (``excerpts/spares-1.scan_shift.txt``),
the four-state reset simulation passes on the routed netlists, and the
spares' power is in the specification. The specification's Spare cells
section gives the cost in clock power, skew and chain length.

The top's ``drc`` check failed in both top builds, at the same place:

.. code-block:: text

   fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
        at (218.17, 568.36) in pcc_top, (218.17, 568.07) in pcc_top; stock blocks have none

The marker lies on the clock delivery buffer beside partition 1's clock pin
(``clkspine_clk_core_leaf_u_partition_1``), whose net has the delivery's
rule of double width on M5, so a short horizontal M5 jog there is drawn at
twice the minimum width. Release run 8's delivery had no such jog. This is
open: the release run needs a delivery rule or a route that draws no
horizontal M5 at an even multiple of the width.

The delivery's rule now takes three times the minimum width on M5 and M7,
an odd multiple that M5.W.3 and M7.W.3 allow on a short piece (commit
``2613cdf``, design review row L9); the release run is made after it.

Margins
-------

``make correlation-margins`` on the run (``excerpts/spares-1.margins.txt``)
keeps every stage within 25 ps with the old margins, but three stages moved:
the partition's placement (+130.4 ps against +141.6 ps at sign-off, since a
chain now ends on a loaded flop far from its ``scan_out`` pin, which the
tree's repair mends) and global route (+143.6 ps), and the top's placement
(+101.6 ps against +77.2 ps). Their margins are now -10, 0 and 25 ps
(``flow/margins.mk``), set before the release run. The partition's global
route margin is also that stage's repair target, so the release run's
partition may differ slightly from this one's.

Not run
-------

The release run, ``signoff run --release``, correlation record 1 and the
integration tables were not run on this trial. The top's ``drc`` failure
above stays open.

Run spares-2
------------

Run spares-2 rebuilt the top of spares-1 from placement to detailed route
at ``2613cdf``, with the same partition views, at 8 threads. Global route
read +86.2 ps setup and +12.1 ps hold with no overflow (+86.9 ps setup on
spares-1), and detailed route ended with 0 violations. The route writes the
piece that failed M5.W.3 at 72 nm, three times the minimum:

.. code-block:: text

   - clkspine_clk_core_leaf_u_partition_1_out ...
         NEW M5 ( 218172 568092 36 ) ( * 568332 36 )

A scratch script read every M5 and M7 piece of the 36 delivery nets in the
DEF and flagged a piece whose horizontal width is an even multiple of the
minimum and whose height is under the rule's limit. It ignores the via pads
that may merge with a piece, so it flags more than the deck: on spares-1's
routed top it flagged 4 pieces, among them the one that failed. On spares-2
it flagged none of 60. Wires of the other nets were not read. The ECO stage,
the GDS and the sign-off ``drc`` check were not run on spares-2; the
release run is the first to run them at this commit.

