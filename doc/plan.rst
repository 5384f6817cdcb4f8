Citadel-PCC specification
=========================

Citadel-PCC is the pixel luminosity concentrator core. Eight identical
cluster-counting partitions each take one 64-bit hit word per cycle from the
west, put the hits back in crossing order, flag the first hit of each cluster
and send the hits east. Shared logic in the top sums the per-crossing cluster
counts into a luminosity stream, reads out per-crossing histograms in
CRC-protected packets, and masters a register ring. The block is built in
ASAP7 and signed off at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF.

What you see at the ports and registers, cycle by cycle, is in the
Citadel-PCC interface document. This document gives the structure, the
numbers behind it and their derivation.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Sign-off configuration
   * - Partition
     - ``pcc_partition``
     - 8, hardened, placed R0
     - ``signoff/pcc_partition.toml``
   * - Top
     - ``pcc_top``
     - 1
     - ``signoff/pcc_top.toml``

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk_core``
     - 1.134 ns (881.7 MHz, 22 cycles a bunch crossing)
     - 10 ns
   * - ``clk_ring``
     - 20 ns, asynchronous to ``clk_core``
     - 10 ns

In ``shift`` the tester drives both clocks at 100 MHz and ``scan_mode`` is 1
by case analysis. ``scan_en`` stays free, so shift and capture paths are both
timed. In ``func`` both are 0 by case analysis. The uncertainty is 35 ps for
setup and 8 ps for hold on every clock in both modes.

Partition pipeline
------------------

The partition is a pipeline from the west edge to the east edge.

Input and classify
~~~~~~~~~~~~~~~~~~

The hit word and ``bx_*`` are registered at the partition's ports. The reorder
window has 16 slots of 32 hits. Slot s lives in bank s mod 4 of four 1R1W
128x64 memories, at rows 32 (s div 4) onwards. A 4-bit slot pointer advances
at every boundary, and the new slot takes the new crossing number as its tag,
an empty fill count and the ``bx_first_orbit`` flag of that moment. The 15
youngest slots are open. The 16th is the one that closed at the last boundary
and is being drained, and its rows are reused only when the next boundary
opens a new crossing in it.

The classify stage compares the registered word's crossing number with the 15
open tags at once, because 3564 is not a multiple of 16 and a hit must find
its slot by tag, never by its crossing number modulo 16. It picks the drop
reason or the write row (slot base plus fill count) and drives the bank's
write port directly, so a hit is written at the edge after it is classified.
A slot closes at its deadline at the classify stage, and its fill count is
latched with the last accepted hit included.

Drain
~~~~~

The drain reads one hit a cycle in storage order. Because ``bx_start``
arrives one cycle before the boundary, the drain issues the read of row 0 of
the closing slot in the boundary cycle itself, at the same edge as the write
of the last accepted hit. That row may be the one being written, so the hit
register takes the write data through a bypass when the read and write rows
match. The model of the memory gives X for that read, which the bypass
replaces.

.. list-table::
   :header-rows: 1

   * - Edge (from boundary B)
     - Step
   * - B+1
     - last accepted hit written; bank reads row 0 of the closing slot
   * - B+2
     - hit register, with the write bypass
   * - B+3
     - 31 adjacency compares, OR reduction, flag into the partition output register at the east edge
   * - B+4
     - top output register beside the east pins

A crossing's first hit is therefore on the top's east pins 4 cycles after its
deadline when the drain is idle. The drain starts a slot right after the
previous one, so the start lag L is the previous slot's overrun. It stops
reading a slot 25 cycles after the deadline, counting the hits it did not read
as truncated, but only when the next slot holds hits at its own deadline. The
next slot then starts with L of at most 3, and its first hit leaves within 7
cycles. When the next slot is empty nothing needs the cycles, so the drain
reads all 32: 3 + 32 = 35 cycles, which ends well before the slot after next
closes at cycle 44. The writer that reuses a slot starts 22 cycles after its
deadline and writes row k no earlier than cycle 23 + k, while the reader has
read row k by cycle 4 + k, so the reader stays ahead.

At 22 hits a crossing, which is one word every cycle, the drain keeps pace:
after a 25-hit crossing the next one starts with L = 3 and reads 22 hits,
which leaves L at 3. A steady 22 hits a crossing never truncates. A crossing
that starts with lag L and is followed by a crossing with hits loses the hits
above 25 - L. An uneven load can therefore truncate at an average of one word
a cycle: 25, 23, 18 and 22 hits repeating lose one hit of each 23-hit
crossing. ``xcnt_truncated``, the ring counters and ``lumi_truncated`` report
each crossing that loses hits.

Cluster counter
~~~~~~~~~~~~~~~

The cluster counter holds the earlier sent hits of the current crossing in a
window of D entries (module, row and column, with a valid bit). Each hit is
compared with every valid entry at once, and it starts a new cluster when no
entry has the same module with a row and a column each within one. The
window is cleared at every slot change of the drain. Because a crossing sends
at most 32 hits, D = 31 compares every hit with every earlier hit of its
crossing, and any larger D would only add entries that never match. D is
therefore 31, inside the accepted range of 24 to 48.

The compare is one cycle: 31 equality and window tests of 26 bits and a
31-input OR, about 8 gate levels after the hit register.

Module counters
~~~~~~~~~~~~~~~

Per-module hit and cluster counts sit in a 1R1W 64x64 memory, 32 bits each,
and are read, incremented and written for every sent hit. A hit whose module
matches the one in the write stage takes the pending value by bypass, so the
read data, the bypass multiplexer and the 32-bit increment fit in one cycle
after the memory's access time. At one hit a cycle the read port is seldom
free, and a ring read is never allowed to cost a hit. A ring read therefore
waits for a cycle without a counter read, or for a hit of the same module in
the increment stage, whose result it takes. It answers busy after 64 cycles.
Under the sustained workload only the second way serves, so a module that
gets no hit within 64 cycles reads busy until the traffic pauses.

Crossing counts and histogram
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing's cluster count is final once its drain ends, at most 3 + 32 + 2
cycles after its deadline, so it is reported at the fixed cycle B + 38 in
every partition, and the top adds the eight counts without alignment
buffers. ``xcnt_clusters`` has 6 bits (0 to 32) and ``lumi_clusters`` 9 bits
(0 to 256).

The histogram is four single-port 256x128 memories, 4096 bins of 32 bits
(3564 used): bin c in memory c[11:10], word c[9:2], lane c[1:0]. Each
crossing's bin is read in the cycle in which its count is reported and
written two cycles later, one crossing every 22 cycles, so the single port
is never contended. In the first orbit of a nibble, as the slot's
``bx_first_orbit`` flag marks it, the old value goes to the top on
``hist_data`` and is replaced by the new count, so readout needs no extra
port. The first nibble after a core reset has no such orbit, because its
bins were just cleared, so it sends nothing on ``hist_data``. A bin holds at most 32
clusters for 4096 orbits (131,072), well inside 32 bits.

After a core reset both counter memories are cleared by a sweep of 64 and 256
cycles. The first deadline is at least 15 crossings (330 cycles) after the
first boundary, so the histogram sweep always ends before the first count
arrives.

Ring node
~~~~~~~~~

The ring node runs on ``clk_ring``. It forwards frames, and for a frame
addressed to it passes the access to the core domain by a four-phase request
and acknowledge handshake through two-stage synchronizers. The ring side
starts a new request only when it sees the acknowledge low, so a handshake
cut by a ring reset always ends cleanly. The node also synchronizes the core
reset into ``clk_ring`` and answers with an error, without a handshake, when
its ring side sees that reset in the cycle after a frame's last word or while
it waits for the core domain (Citadel-PCC interface document, section
Resets).

Top
---

The top's own logic sits in an east strip:

* the timebase, which starts at the first ``ttc_bc0`` after a core reset and
  sends ``bx_start`` one cycle ahead of each boundary, with equal latency to
  every partition;
* two reset synchronizers (asynchronous assertion, two stages) and a
  distribution register for each reset, so every partition leaves reset in
  the same cycle;
* the hit output stage, one register for each of the eight 66-bit streams
  beside the east pins;
* the luminosity adder of the eight 6-bit counts;
* the packet framer with CRC-32;
* the ring master and the top's ring node with the top's registers.

``pcc_top`` holds eight ``pcc_partition`` copies with no parameter override.

The nibble length, the timebase and the first-orbit flag are held only in
the top, so the partitions cannot disagree about a nibble. The first
``ttc_bc0`` is seen at the top one cycle after it arrives, too late to send
``bx_start`` ahead of crossing 0, so the first boundary is that of crossing 1.

Latency from the pins
---------------------

A window's closing is defined at the top's pins, relative to ``ttc_bc0``, as
the interface document states. Every stage before the close is counted: a
word on the west pins in cycle a is registered at a+1 and written at a+2,
and ``bx_start`` leaves the top two cycles before it acts at the classify
stage. The four stages after the close and the start lag of at most 3 give
the 7 cycles that the requirement allows.

Register ring
-------------

An outside request on ``ring_req_*`` is turned by the master into a four-word
frame that passes the top's node, then partitions 0 to 7 from north to
south, and back to the master. Each node is addressed by hop count, so the
eight copies need no identifier pins. Only one frame is in flight. The master
times out after 1024 cycles, and from then on answers every request with an
error until the late frame has come back and been discarded, or the ring is
reset. This keeps a late frame from being taken as the answer to the next
request.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the top. Each passes a
two-stage synchronizer in its own domain, with asynchronous assertion and
synchronous release, and one distribution register, and then goes to the
partitions and to the top's own logic. Each user registers it once more. The
synchronizers are the only flip-flops with an asynchronous reset, because no
ASAP7 scan flip-flop has one. Everything else resets synchronously.

A core reset alone clears the core domains and leaves the ring running. A
ring reset alone clears the master and the ring sides of the nodes, and the
core domains lose no hit. The minimum length of each reset is 4 ``clk_ring``
cycles (80 ns): the core reset must reach each node's ring side through a
two-stage synchronizer, and the ring reset must outlast the longest
handshake step, one ring cycle plus the synchronizer. Both are far longer
than the 4 ``clk_core`` cycles of the reset pipeline itself. The sweeps run
after the release. A module counter read answers busy during the 64-cycle
sweep of the module counter memory; every other read is answered during
both sweeps.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit memory
     - Size (um)
     - Per partition
     - Wrapper
   * - Reorder bank
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - ``pcc_ram_1r1w_128x64``
   * - Module counters
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - ``pcc_ram_1r1w_64x64``
   * - Histogram
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - ``pcc_ram_1p_256x128``

That is 72 memories. Their Liberty views are typical only, so their timing
and power figures are estimates, and sign-off derates them by 10%. The
memories' own access time is 218 ps, and their setup time is 50 ps. Their
pins are all on the left edge on M4, so they are placed R0 or MY, never
turned by 90 degrees. Clock gates (``pcc_clock_gate``, with the kit's
``ICGx1`` and its test enable on ``scan_en``), synchronizers
(``pcc_sync``) and reset synchronizers (``pcc_reset_sync``) also sit behind
wrappers.

Vt, scan and clock gating
-------------------------

LVT is the main flavour for flip-flops and clock buffers. SLVT is used only
where timing needs it, for at most 32% of instances. Scan is inserted by the
project's own script: plain flip-flops are swapped to ``SDFHx1``, which has
only an inverting output, so chains invert. The partition has seven
``clk_core`` chains and one ``clk_ring`` chain. The top's RTL threads chain k
of every partition from north to south, with a lockup latch after each copy
(``scan_lockup_i.u_chain_k`` in ``pcc_scan_lockup``, a ``DLLx1`` that is
transparent while its clock is low, on ``clk_core`` for chains 0 to 6 and
``clk_ring`` for chain 7). The latch after partition i therefore holds, while
the clock is high, the bit that partition i shifted out on the last rising
edge, and partition i + 1 samples that bit on the next rising edge. In the
RTL the latch after partition 7 drives ``scan_out[k]`` directly. After
placement the flow runs chain k from that latch through the top's own
flip-flops by location to ``scan_out[k]``: about 187 flip-flops on
each ``clk_core`` chain and 223 on the ``clk_ring`` chain, so the longest
chain holds about 2,850 flip-flops. The flow adds a lockup latch of its own
(``scan_lockup_own_n``) only where the top's segment changes clock branch.
The latch after partition 7 is placed beside that partition's pin and takes
its clock from the partition's clock buffer, which gives the long wire to the
first flip-flop of the top's segment more than half a cycle. No chain ends on a synchronizer's first stage. Registers that load only with an
enable are clock gated where a group is large enough to pay for the gate,
with ``scan_en`` as the test enable.

Sizes
-----

The first synthesis of the partition (Yosys, ASAP7 LVT and SLVT, the run
recorded as ``partition-place-1`` in ``runs/``) gave 14,127 cells, 2,406 of
them flip-flops and 7 clock gates, with 1,895 um2 of cell area. Placed with
scan flip-flops, ties, taps and end caps the partition holds 18,128
instances. That is far below the 25,000 first estimated, so the planned size
is corrected to 18,000 placed instances. Nothing is padded. The locked cell
limit of 50,000 is untouched.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned now
     - Limit ``cells``
     - Routing
     - Supply
   * - Partition
     - 25,000
     - 18,000 placed instances
     - 50,000
     - M1 to M6
     - up to M6
   * - Top, own cells
     - 14,000
     - 7,000 synthesized cells
     - 28,000
     - up to M7
     - M8 and M9

The top's synthesis gives 6,681 cells of its own (run top-route-9), the 64
scan lockup latches among them, so its planned size is corrected from
14,000 to 7,000 synthesized cells. The routed top holds far more instances
than its logic, because the 1:2.5 outline needs taps and end caps in every
row and hold repair across the partition boundary adds thousands of
buffers. ``make instance-counts`` sorts a database's instances by what
made them. In run top-route-9:

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesized netlist
     - Routed
   * - Logic from synthesis (resized in the flow)
     - 6,681
     - 6,370
   * - Clock tree and partition delivery
     - 0
     - 540
   * - Hold buffers
     - 0
     - 6,118
   * - Other repair buffers
     - 0
     - 812
   * - Port buffers
     - 0
     - 1,210
   * - Scan buffers added by the stitching
     - 0
     - 8
   * - Taps and end caps
     - 0
     - 10,637
   * - All of the above, against the limit of 28,000
     - 6,681
     - 25,695
   * - Fill and decap cells, not counted
     - 0
     - 194,628

D is 31, not the 24 of the first plan: once the drain reads all 32 hits of a
crossing whose successor is empty, 24 entries would no longer compare every
hit with every earlier one.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core height is set by the 84 um histogram memory: 312 rows
of 0.27 um make 84.24 um, and the die adds 1.08 um on each side, 86.4 um in
all. Its width comes from the first synthesized area at a starting
utilization of 52%, memories counted:

* cells 1,895 um2, plus the scan flip-flops' extra area (2,406 x 0.073 um2),
  ties (602 x 0.044 um2) and taps and end caps (3,043 x 0.029 um2), about
  2,185 um2 in all;
* memories 4 x 16.72 x 84.0 + 4 x 8.36 x 33.6 + 8.36 x 28.0 = 6,976 um2;
* core width (2,185 + 6,976) / (0.52 x 84.24) = 209.1 um, which rounds up to
  3,873 sites (209.142 um).

The die is 211.3 x 86.4 um (18,256.5 um2), 2.45:1. The requirement's
"about 3:1" assumed the first estimate of 25,000 instances. With the height
fixed by the memory, 3:1 needs a die 3 x 86.4 = 259.2 um wide, a core of
257.0 um, and so a starting utilization of
(2,185 + 6,976) / (84.24 x 257.0) = 42.3%. That die would cover 22,395 um2,
above the specification's die area goal of 18,400 um2, which the 52%
starting utilization sets. Both cannot hold, so the utilization rule and
the area goal are kept and the outline ratio stays a listed miss.

Turning the memories does not lower the height. Every memory has its signal
pins as 24 nm M4 squares along its west edge, inside an obstruction that
covers M1 to M4, and its supply rails are M4 bars across its width. The
kit's M4 is horizontal and is drawn only in its preferred direction, on its
track grid and as rectangles. Turned by 90 degrees, the pins would face
north or south, where no M4 track can enter the obstruction to reach them,
and the rails would run north to south on M4, beside the grid's vertical M5
straps, so that no layer of the grid crosses them.

The flow runs west to east. The histogram memories stand at the west end as
two facing pairs (MY, channel, R0) with 18 um channels. The read-modify-write
logic is shared by all four memories and sits in the second channel, which
the plan had split over both. The four reorder banks form two facing columns
of two (MY west, R0 east) with the input registers and the classify logic
between them. The drain and the compare array take the centre, the module
counter memory stands on the south edge facing west to its logic, and the
output registers line the east edge. Only M6 runs east to west over a
memory, because M5 is vertical and the memories block M1 to M4. The hit
inputs enter on the west edge and cross the histogram memories on M6, three
to each gap between the core grid's M6 strap pairs (2.7 um apart), evenly
spaced between the straps, in the middle 22 of the core's 31 gaps (y = 13.4
to 70.6 um). Each input's buffer stands just east of the west reorder
column, level with its pin, and its port net is held whole (dont_touch), so
that every input crosses as one straight M6 wire with the same neighbours
and turns towards its ``word`` register only on the buffer's own net. The
hold buffers that the inputs need then stand by the registers. Ring
and scan pins are on the north and south edges at the same x, so stacked
copies connect across the channel. Everything else is on the east edge.

Top
~~~

The top stacks the eight partitions in one column, partition 0 at the north,
with plain channels of 5.4 um. The core is 739.8 um tall. The east strip
takes the width that keeps the outline at 1:2.5: the die is 296.8 x 742.0 um
and the strip is about 78 um wide. A column of rows 3.24 um wide along the
west edge, only where a pin faces it, holds each hit input's buffer and its
hold buffers. Every partition's pins must lie on the top's routing
tracks, so each copy stands on a 48 nm grid in x and a 192 nm grid in y:
at x = 6.384 um, 0.8 um west of the first M7 strap, with channels of 5.33
to 5.64 um. The ``ttc_*`` pins enter
on the west edge in the channel
between partitions 3 and 4, and each partition's hit pins at the top lie at
that partition's height, so every stream runs straight across. The timebase,
framer, adder and ring logic are kept together in the middle of the strip,
and the hit output registers stand beside the east pins at each partition's
height.

Spare cells
-----------

Both levels carry spare cells, so that a later change of some tens of gates
can be made in metal and vias alone, with the base layers kept. The spares
come from the flow, not from the RTL: ``flow/spares.tcl`` creates them right
after global placement, ahead of the scan stitching, and names every one
``spare_<group>_<kind>_<index>``, so that a change finds them by the pattern
``spare_*``.

Every group holds the same 16 cells of the LVT library, the flavour of the
flip-flops and the clock tree:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Inputs tied to
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D to the tie-low net; SI, SE and CLK as at any chain position
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - tie-high (``nand2``), tie-low (``nor2``)
   * - ``inv``
     - ``INVx2``
     - 2
     - tie-low
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - tie-high (``aoi22``), tie-low (``oai22``)
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - tie-high
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - tie-high (``and2``), tie-low (``or2``)
   * - ``buf``
     - ``BUFx8``, for a long wire
     - 1
     - tie-low
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - drive the group's own tie nets

The sizes are the smallest of each function that the flow may use, since
the ``xp`` sizes are barred. A group covers 2.09 um2 of cells.

Counts
~~~~~~

The partition has 14 groups, 224 spares with 28 flip-flops, which is 1.5%
of its 15,046 synthesized cells. The top has 8 groups, 128 spares with 16
flip-flops, 1.9% of its 6,681 synthesized cells. That is enough in the east
strip for a change of about 100 gates with 8 to 16 registers. One group at
each level stands by the ring logic, and there the second flip-flop is on
``clk_ring``. Every other spare flip-flop is on ``clk_core``.

Placement
~~~~~~~~~

Groups stand on a grid (4 um in the partition, 6 um at the top) at the
points with the most registers within a radius (10 and 20 um), at least 20
and 30 um apart, so they are denser where the registers are. The first group
goes to the free point nearest the centre of the ``clk_ring`` registers. No
group touches a memory's grid halo, a partition at the top or the top's hit
input column west of the partitions, nor a bin of the keep-out files
``flow/spare_keepout_partition.txt`` and ``flow/spare_keepout_top.txt``.
Those files hold the 5% of 4 um bins with the highest global-route usage
over capacity in release run 8, and ``make congestion-keepout`` writes them
from a routed build. The detailed placer then legalizes each group in the
rows around its point.

How a spare is held
~~~~~~~~~~~~~~~~~~~

A spare's inputs are tied through the tie cells of its own group, never
straight to the rails, and its output is left open. The gates and the ties
are held by dont_touch as soon as they are created, and so are the tie nets.
The flip-flops are created on their clock's port net, so that the tree
builder takes them as sinks, and are held only once the tree is built,
because a held flip-flop stops the tree builder. The clock tree step then
fails if a spare flip-flop is still on the port's own net
(``flow/spares_hold.tcl``). The stitching puts each spare flip-flop on a
chain of its own clock like any other flip-flop, with its scan enable on the
chain's enable net, so a flip-flop that a later change takes into use needs
no new clock wire and stays scanned. Repair cannot put a hold buffer in front
of a held pin (RSZ-3009 in the clock tree step of run spares-1), so each
spare flip-flop's scan input comes from a lockup latch of its own
(``scan_lockup_spare_*``, a ``DLLx1`` on the flip-flop's clock net), which
launches half a cycle late and needs no hold repair, and its QN drives the
chain on through a buffer (``scan_spare_out_*``), where repair can add
delay. Neither inverts, so the chain's polarity is unchanged.

The spares cost little. In release run 9 the partition's clock tree cells
took 1.340 mW against 1.280 mW in release run 8, and its spares, their
latches and buffers 0.047 mW more; at the top 1.572 mW against 1.464 mW,
and 0.026 mW. Skew over the partition's registers rose from 79.5 to 85.0
ps, and at the top from 90.7 to 97.4 ps, within the limit of 113.4 ps. The
partition's chains grew from 331 to 333 flip-flops to 335 to 336 (85 on
``clk_ring``, was 84), the top's from 2,834 to 2,852 to 2,868 to 2,877 (904,
was 895). The spares add 0.17 points to the partition's starting
utilization (52.2%). Their cells cover 29.19 um2 in a partition and 16.68
um2 at the top, 1.18% and 1.22% of each level's cell area at sign-off.

Nothing after that resizes, removes or buffers a spare, and
``make instance-counts`` counts the spares as a kind of their own and fails
if one is missing, resized, added or no longer held. ``make spare-lists``
writes each level's list for the hand-off (kind, instance, cell, position,
orientation, tie net, and for a flip-flop its clock, traced through the tree
to its port, and its chain and position).

Clocking
--------

``clk_core`` and ``clk_ring`` enter the top on the east edge. In each
partition the memories' clock pins are taken off the tree builder's macro
branch and hung on the register tree, so memories and registers are
balanced. Port budgets at both levels count from the mean clock arrival at
the registers, and the top's tree balances its own registers against the
partitions' insertion delay as their timing views give it, so a partition
closed alone sees at its ports what it sees in the top.

At the top the tree builder clocks only the top's own registers. Before it
runs, the partitions' clock pins and the lockup latch after each partition
in every scan chain are taken off the clock nets; afterwards
``flow/top_clock_spine.tcl`` gives them a delivery of their own: a buffer
beside each partition clock pin, fed by a binary tree of BUFx12f buffers
along the column's east edge with a repeater wherever a wire would be
longer than 130 um, six buffers from the port to each pin. Every branch
has the same buffers and the same wire lengths, so the eight partitions
arrive together. The delivery's nets take a non-default rule of double
spacing, and of triple width on M5 and M7, where its long upright wires
run, and its repeaters stand 1 um east of its nodes. The width is an odd
multiple of the minimum because the kit's rules M5.W.3 and M7.W.3 forbid an
even multiple on a short piece: at double width, run spares-1 failed
M5.W.3 on a 0.29 um piece of M5 that joined M4 to M6 beside partition 1's
clock pin.
At the default width its wires ran on neighbouring M5 tracks, where a
branch going down and the next level going back up share 92 um, and the
extraction of run top-route-5 put 15 fF of coupling at the far end of each
such wire, 28 ps a segment.

The tree builder leaves the top's own leaves up to 92 ps apart (run
top-route-7, the same in its own estimate): its tree spans the strip's
500 um, and the registers along the east edge are clocked first. The clock
tree repair therefore first gives any register that the tree builder hung
on a net that also drives clock buffers a buffer of its own, then puts a
chain of BUFx4 in front of each early leaf buffer until every leaf is
within 12 ps of the latest, and then delays the register branch until the
partitions' registers meet the mean of the top's. The latency target of
every group of the top's registers is therefore the partitions' boundary
registers, as the partition's slow view gives their insertion delay.

The estimate that this balance reads misses the routed delivery.
``make top-clock-offsets`` measures, on a finished run, how much later the
routed extraction before the ECO puts each partition than the clock tree
step's estimate did, and writes ``flow/top_clock_offsets.tcl``; the
balance works to the estimate plus these offsets. Measured on the final
database instead, they held the ECO's own correction, and the tree then
delayed the register branch by two buffers that the ECO took out again
(run top-route-9). The ECO stage measures the partitions against the
registers once more on the routed extraction, takes delay out of the
register branch or adds it, and trims early partitions beside their pins,
so that a change to the delivery shows in the same run. Left to the tree
builder, each partition clock pin hung as one sink at the end of a long
unrepeated wire.

Because the tree is built to meet on the extraction, the estimates before
routing read the partitions early, by about 85 ps after the tree and 110
ps at global route in run top-route-9, and their hold repair put 3,606
buffers on partition outputs that the routed clocks did not need. Hold
through the partitions' outputs is therefore left out of the repairs after
the tree and after global route, for those repairs only, and the ECO
repairs it against the extraction, where the hit inputs also get their
plain port budget. In run top-route-11 this took the hold buffers from
6,118 to 2,078 and setup from +29.0 to +61.1 ps.

A lockup latch clocked at its partition's pin
closes before that partition's registers launch and opens half a cycle
later, so it needs no hold buffers, and the wire after the latch behind
partition 7 gains the partition's insertion delay on top of the half
cycle.

The partition's port budgets are derived from the top's:

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget (ps)
     - Derivation
   * - ``hit_in_*``
     - 430 input
     - 400 at the top's pins plus about 30 of top wire to the west edge
   * - ``bx_*``, ``rst_core_n``
     - 700 input
     - launched by a strip register; the strip keeps about 400
   * - ``hit_out_*``, ``xcnt_*``, ``hist_*``
     - 700 output
     - captured by a strip register; the partition keeps about 400
   * - ``ring_*``
     - 8,000 input and output on ``clk_ring``
     - as at the top
   * - ``scan_*``
     - 4,000 in ``shift``
     - as at the top

Each level's clock tree is held to two targets that sign-off does not
measure: skew over every register and memory clock pin of at most 10% of
the period (113 ps on ``clk_core``, 2 ns on ``clk_ring``), and insertion
delay of at most half the ``clk_core`` period (567 ps). At the top a
partition's registers count with the insertion delay that its view gives,
and the 64 scan lockup latches, clocked at their partition's pin by
design, are reported apart and left out of both targets.
``make level-targets`` reports both with the floorplan's figures.

Wire parasitics and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before routing, the flow estimates wires with per-layer R and C fitted to
the kit's extraction of the routed partition (``flow/layer_rc.tcl``,
written by ``make correlation-rc``). The platform's own values read total
net capacitance 20% high at global route, because the M2 guides are 74%
longer than the wire finally drawn there. The fitted values are per um of
guide on M2 to M6 and per um of wire for unrouted nets, fitted to the
signal nets off the ports. Three kinds of net have fewer neighbours than
those, and ``flow/net_rc.tcl`` scales their estimated wire capacitance
after every estimate by a factor fitted to the extraction of that kind:
nets with a non-default rule (the tree builder's double-spacing roots and
the top's clock delivery; the kit's rules hold one width a layer, so only
the spacing shows), nets on a port (they run alone between the last logic
and the evenly spread pins) and the other clock nets. The clock tree stage
estimates clock wires with the clock values of ``flow/layer_rc.tcl``,
fitted to the extraction of the clock nets, rather than with M5's. The top
takes values of its own (``flow/layer_rc_top.tcl``, fitted to a routed
top): its logic stands in a strip of mostly taps and end caps, where wires
have fewer neighbours, and the partition's values read its total net
capacitance 17% high.

Correlation record 1 holds the total net capacitance and each of the 1,000
worst setup paths within 5% of the kit's extraction at global route. The
delay compared per path is the data path: from the launching register's
clock pin, its clock-to-output included, or from an input port after its
external delay, to the endpoint; each path is timed as the same startpoint
and endpoint on the extraction and on the estimate. The arrival, which adds
the launching clock network, is not the path's delay for this purpose:

- The launching clock network is shared by hundreds of paths and reaches
  their capturing registers through the same tree, so its error mostly
  cancels in the slack; counted in each arrival it would weigh one tree's
  error hundreds of times and still not measure the skew, which is what
  moves the slack. It is reported apart, per path (the launch clock
  arrival), and in the clock nets' capacitance.
- An input path's arrival holds its external delay (430 or 700 ps) and the
  reference register's clock latency, which no wire value changes; they
  dilute the data path's error up to eight times (``word[55]``: 92 ps of
  data path in an arrival of 778 ps).

The check still prints the arrival per path, and the placement estimate,
for comparison. The total capacitance holds at both levels. What keeps
paths outside 5% is where single nets are drawn, and three changes at the
source of those nets narrowed it (``runs/partition-source.rst``):

- The global router derates M2 to 0.7 of its tracks in the partition. At
  the stock 0.25 the guides held 75% more M2 than the router then drew,
  and 25% less M4, so an estimate took the wrong layer's values.
- Placement splits every net of more than 24 sinks into groups of at most
  24 that stand together, each behind a buffer of its own. The histogram's
  read selects had leaves of 50 to 130 sinks in the channel between the
  memories, which the router reached through up to twice the wire of their
  guide trees. The repair's own fanout limit builds chains instead, which
  cost 85 ps of setup.
- The hit inputs cross the memories as straight M6 wires in the gaps
  between the M6 straps (Floorplan). Their extracted capacitance still
  ranges from 0.13 to 0.20 fF/um over the same 114 um, by the wiring below
  them in the channels, and ``flow/net_rc.tcl`` gives them a kind of their
  own (crossing, 1.00 against 0.67 for the other port nets).

On the fit run of these values, partition-source-5, 61 of the 1,000 worst
paths stay outside 5% (worst +22.2% at ``scan_out[0]``, mean absolute
error 2.12%). On release run 7, whose partition was built from RTL with
them, 72 stay outside (worst -23.98% at ``word[20]``, mean 2.14%, total
capacitance +0.70% with the values in use), against 85 on release run 5. What still limits them
is the wiring below the hit inputs in the logic channels (0.13 to
0.20 fF/um on the same straight 114 um) and the density of the histogram
channel, whose multiplexer outputs read 10 to 30 ps slower on the
extraction. The top's figure is that of run top-route-9 (82 paths).

Each stage carries a setup margin, in ``flow/margins.mk``: the stage's WNS
less its margin is the flow's estimate of the sign-off WNS, and repair
after the clock tree and after global route works to the margin (never
below zero). ``make correlation-margins`` holds every stage to the
sign-off WNS within 25 ps at both levels. The clocks are still ideal at
placement. The partitions' views then put their own registers at the ideal
edge and their clock pins ahead of it by their insertion delay, but the
lockup latches after the partitions, which the clock tree step clocks at
their partition's pin, would stand at the ideal edge. The top's detailed
placement therefore clocks them that far ahead too
(``flow/top_detail_place.tcl``). Without it the stage read the half cycle
from the latch after partition 7 to the first top flop of its chain 160 ps
worse than sign-off, which times that path in ``func`` as well, since the
scan flip-flop's setup check on SI does not depend on SE. Hold is repaired to 20 ps in the
partition and 10 ps in the top before routing, and the top's hit inputs
20 ps beyond their budget: with the partitions' clock pins at the end of
long tree wires, the extraction read them up to 39 ps later than the
estimate, and the own clock delivery repeats those wires.

After routing, both levels run an ECO stage (``flow/eco.tcl``,
``make partition-eco`` and ``make top-eco``; the top's clock balance and
hit-input budget come first, from ``flow/top_eco_pre.tcl``). It extracts
the routed block as the final report does, repairs slew to 30% inside its
limit and hold to its target against that extraction, with every earlier cell
held in place, and routes again on the new guides. Before routing the
estimate reads some wires short: the extraction puts a wire's coupling at
its far end, and the histogram's high-fanout repair nets, which the router
takes round the congested channel between the memories, reach their far
sinks through more wire than the estimate's tree (the partition's 24 slew
pins over the limit in release run 4).

The ECO's hold target is what must be left once the block is routed again
and, at the top, once the partitions are timed flat rather than through
their views. The partition asks 20 ps, as its clock tree and global route
repairs do, because flat timing reads the paths inside a partition up to
6 ps worse than its own sign-off. The top's target is the sum of two
measured gaps:

.. list-table::
   :header-rows: 1

   * - Gap
     - Measured
     - Run
   * - Routing again after the ECO
     - 6.9 ps (10 ps asked, +3.1 ps signed); 0.8 ps (20 ps asked,
       +19.2 ps signed)
     - release runs 4 and 7
   * - Flat timing below the top's own sign-off hold
     - 6.1 ps (+13.1 ps against +19.2 ps; flat timing's worst paths run
       from the hit inputs to the partitions' ``word`` registers)
     - release run 7

The larger of each, rounded up to a whole picosecond, gives
7 + 7 = 14 ps, where the top asked 20 ps before release 1.2. On run
margins-1 the ECO then added 296 hold buffers instead of 1,488, the top's
sign-off read +12.3 ps and flat timing +12.5 ps, and the worst path across
a partition's edge moved from the hit inputs to the histogram data
(``runs/margins-1.rst``). The top's ECO balances the partitions'
clocks again on the extraction, and keeps a trim beside a partition's
clock pin only where it narrows the spread of the eight pins, since every
partition's registers add their own 91 ps of spread to it: trims that took
two partitions past the other six widened it from 7.0 to 13.0 ps, and the
skew over the partitions' registers read 113.9 ps against 113.4 ps
(release run 5, first pass; 102.7 ps with the trims taken out again).

Power
-----

Each partition's grid uses M1 and M2 rails with M5 and M6 straps, and its
supply pins are on M6. The memories' M4 supply pins are reached by the M5
straps. The top adds M8 and M9 straps and joins the partitions' M6 pins
through M7. Each partition's current enters the top's grid where its M6
straps meet the M7 straps above, so the top's M7 straps stand every 2.7 um
(0.288 um wide) to keep that run short, and M8 and M9, which carry only
power, have straps 1.7 um wide at pitches of 8.1 and 5.4 um, with two VSS
straps for each VDD strap on M8, because the VSS bumps stand further from
the partitions' centre than the VDD bumps. Each rail's bumps stand on a
43.2 um grid, VSS offset by about half a pitch, and each 16 um bump pad
feeds the three M9 straps of its rail under it. The static drop limit of 2.5% per rail is shared between the
levels, because their drops add: 0.6% inside a partition, measured from its
M6 pins, and 1.9% in the top, measured from bump positions that the top's
sign-off configuration states. The memories are counted at 3 mW for each
256x128 and 2 mW for each dual-port memory, 20 mW a partition.

Verification
------------

The reference models in ``model/`` give every output of a partition and of
the top cycle by cycle, and write the directed cases in ``tests/cases/``.
The partition's bench runs ten tests (``workload``, ``window``,
``deadline``, ``counters``, ``drops``, ``clusters``, ``histogram``,
``resets``, ``registers``, ``counter_wrap``) and the top's bench eight
(``workload``, ``timebase``, ``nibble``, ``lumi``, ``ring``, ``resets``,
``latency``, ``busy``). The top's bench also runs ``busy`` twice at
free-running clocks, and these two runs first shift the scan chains. Each compares its outputs with the model and checks the latency
of every crossing, and the design review table names the test for each
row. Both benches run ``resets`` a second time from a random start state
(Verilator's ``+verilator+rand+reset+2``). The partition's random-start
run holds both resets at their minimum length from the first edge, reads
every histogram bin after the sweep and fails if the outputs before the
first edge are all 0, since the start was then not random.

The resets tests cover each reset alone in mid-traffic, an access in the
first cycle after it ends, the minimum length, both together and a random
start. In the partition, ``reset_counter`` puts a ring reset in each of the
22 ``clk_ring`` cycles of a module-counter read that waits under sustained
load, with a read in the first cycle after each. The ring outputs are
judged from the second ``clk_ring`` edge of a ring reset. At the top, every
core output is 0 from the third rising edge after ``rst_core_n`` falls and
stays 0 until the restarted timebase sends new data, as the interface's
Resets section gives. The reset reaches the logic only at that edge,
because the synchronizer asserts at once and the distribution register and
each user's own register add an edge each. The outputs in the cycle in
which the pin falls and in the two after it are therefore those of a design
without the reset, and the model gives them from a copy that does not see
it. Each run compares those three cycles by themselves. In the ``nibble``
run the reset falls in a packet, with two bins in those cycles and a read
of node 0 in flight, and in the ``resets`` run two restarts catch a
luminosity report there and two catch a read on its way to node 3 or
node 0. The ring keeps running, so ``ring_req_ready`` and the answers must
follow the master's handshake in every ring cycle outside a ring reset, and
every output that is defined only with its valid must be 0 without it. A
read whose node is reset during it may answer with status 0 or 1.

The top's ``busy`` test checks the module counters' busy limit. It runs
``clk_core`` at 1.25 ns, exactly 16 cycles in each ``clk_ring`` cycle
(``+core_per_ring=16``), so that every ring request reaches a partition's
counter a fixed number of core cycles after the master takes it. The bench
first measures that number for each partition with reads that are served
at once, then moves the load to other modules and drops one or two hit
words, so that the first free cycle of the hit stream falls at r + 63,
r + 64 and r + 65. The first two reads must return the count and the third
must answer busy. Only this locked run gives the same r at every take.

Two more runs check the limit at 1.134 ns against the ring's 20 ns, with
the ring clock started 7.7013 ns and 13.1197 ns after ``clk_core``. There
r depends on the phase of the take within the core cycle. Six reads per
partition, served at once and taken at phases spread over the core cycle,
measure r as a step of one cycle over that phase. Each limit read is then
taken at a phase where r is known and must be served at r + 63 and r + 64
and answer busy at r + 65. Where the phase leaves r open, the read must be
served by the window's first cycle + 64 and answer busy after its last
cycle + 64. The
``ring`` test's time-out read of partition 3 carries write data whose
upper half looks like a done word, so that a node which passes part of an
addressed frame on stops the master's time-out count and fails the read.

Release 1.4 adds ``LUMI_MASK`` as a change in metal on release 1.3's top,
so ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay frozen and the change is
kept as three patches in ``eco/lumi_mask/``. ``make eco-source``
copies the four folders to ``build/eco/source``, applies the patches there
and writes the top's cases with the patched model. It does so again whenever
a patch or a frozen file changes. Of the top's cases only ``ring`` differs
from the frozen one, because its write and read of address 0x0007 now answer
status 0, and ``lumi_mask`` is new.

The patched bench adds the run ``lumi_mask``, the twelfth, which is as many
as the sign-off command takes. It runs at ``+core_per_ring=16`` and reads its
cases from the copy (``+cases``). The model applies a mask write at once and
the RTL somewhere in the ring transfer, so the bench compares no output for
600 cycles after each mask write. The run has three epochs:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Epoch
     - Checks
   * - registers
     - Reset value 0xFF, read-back of a write with its unused bits set,
       status 0 for the writes and status 1 at 0x0008. Under random load
       with partition 5 truncating, the mask at 0 and then at 0xA5, with
       every report compared with the model. A core reset under load, after
       which the mask reads 0xFF and the reports hold every partition again
   * - bits
     - Nibbles of one orbit. Each bit alone for 2,200 cycles, first with the
       even partitions truncating and then the odd ones, so that every bit's
       clusters and truncation reach ``lumi_*`` by themselves, with every
       report compared with the model. Then every partition truncates
       through nibble 1 with the mask at 0, and that nibble's packet must
       carry flag 3 at 0, while nibble 0's carries it at 1
   * - timing
     - Every partition sends one cluster a crossing. The bench drives
       ``ttc_bc0`` off phase in every cycle, so that ``SYNC_ERRORS`` counts
       one a cycle, and two reads of it give the core cycle in which a ring
       access reaches node 0's registers after the take. It then takes mask
       writes at edges that make them reach the registers 1, 2, 3 or 4
       cycles before a report. The report must carry the new mask after 3
       and 4 cycles and the old one after 1 and 2, and the report after it
       the new one. The takes come 16 cycles apart, so one timebase start
       reaches only one parity, and the epoch restarts the timebase after a
       core reset an odd number of cycles later. The read after that reset
       must give 0xFF

``make eco-bench`` runs all twelve runs on the patched copy with Verilator
and the kit's models of the latch and the clock gate, as the reset check
takes them. ``make eco-tests-unpatched`` runs the patched bench on the frozen
RTL, where ``lumi_mask`` and ``ring`` must fail and the ten other runs must
pass (``runs/excerpts/eco-tests-unpatched.txt``).

The change signs off with its own configuration,
``signoff/pcc_top_eco.toml``. It includes the top's locked limits and the
top's settings as ``eco/signoff_shared.py`` copies them from
``signoff/pcc_top.toml`` into ``signoff/pcc_top_eco_shared.toml``, so that
only the design, the files and the frozen table differ. Its design is the
patched copy, whose description ``make eco-source`` writes into
``build/eco/source/designs/pcc_top.json`` with every run pointed at the
copy's cases. Its synthesised netlist is the top's synthesis run on the
patched copy (``make eco-synth``), and its layout is the top's flow variant
``lumi_mask``. In the sign-off trial of run lumi-mask-1
(``runs/lumi-mask-1.rst``), coverage of the patched copy reached 888 of 890
lines and 373 of 375 branches, as many missed as on
the frozen top (882 of 884 and 370 of 372), so the six new lines and three
new branches are all covered, and the mutants check caught 28 of 30 and 19
of 20. Its draw matches the
frozen top's but for one mutant, which lands in the masking logic and is
caught. Because a draw is unlikely to reach the new logic,
``make eco-bench-faults`` plants seven faults in a copy of the patched RTL
(the reset value, the read-back, the write's status, a partition's
truncation and bit 5's count left unmasked, a write that acts a cycle late,
and a core reset that keeps the mask), and each must fail ``lumi_mask`` or
``ring`` with the failure that its patch names. Flag 3 of the readout
header is made from ``lumi_truncated`` alone in the unchanged framer, so
the bench checks it in one nibble with the mask at 0 and every partition
truncating, and not bit by bit.

The scan path between the partition copies cannot be seen at the top's
ports, because the partition's RTL ties its ``scan_out`` low. You run it
with ``make scan-path-rtl``, which simulates the RTL in Icarus with the
kit's latch models (``tb/pcc_top_scan_tb.sv``). The bench forces each
copy's ``scan_out`` and reads each copy's ``scan_in`` by instance name.
It checks that ``scan_in[k]`` reaches partition 0, that every latch passes
its partition's bit on its own chain while its clock is low and holds it
while the clock is high, and it shifts 40 cycles on both clocks at
100 MHz. The sign-off command cannot run this bench, because the design's
bench must not reach inside the design. In the mutants' flattened copy the
latches after partitions 0 to 6 are removed as unused and the latch after
partition 7 takes a constant 0, so a mutant on a lockup latch shows at a
port only through the latch's start value before it first opens.

The top's two free-running ``busy`` runs (``+scan_shift``) first shift
every chain for 1,024 cycles at 100 MHz, with ``scan_mode`` and ``scan_en``
at 1, both reset pins low and both clocks starting low, and compare
``scan_out`` in the middle of every half period. In the RTL every chain
must read 0 from the first sample at 2.5 ns. One run starts from all ones,
which starts every latch after partition 7 at 1, so a latch whose clock is
inverted or stuck high shows its start value. The sign-off command also
runs these runs on the netlists. On the final top each chain ends in the
top's own flip-flops, whose contents keep ``scan_out`` changing while they
shift out. No RTL latch can change its output once it has been open, and
no RTL mutant can make ``scan_out`` follow ``scan_in``, which the
partition's RTL does not read. A run in which ``scan_out`` changes after
the second cycle therefore takes the chains as stitched, and each chain
must then settle for the last 256 cycles or carry ``scan_in`` with one
delay and polarity. The netlist simulations run the partitions as their
RTL, so the length and polarity of a chain are left to ``make scan-shift``.
The latches after partitions 0 to 6 drive only the next partition's
``scan_in``, which the partition's RTL does not read, so no port of the
RTL shows them and a mutant on one changes no output. They and the order
of the chains are checked only by ``make scan-path-rtl``.

On a stitched top, ``make scan-shift`` checks the same structure in the
netlist before it shifts. Chain k must leave partition i through
``scan_lockup_i/u_chain_k`` alone, a ``DLLx1`` whose clock comes from the
chain's clock port with no inverter on the way, and the top's own segment
may begin only after ``scan_lockup_7/u_chain_k``. The only other latches
allowed there are the flow's ``scan_lockup_own_n``.

The mutants that the benches do not catch, and why no test reaches them
(``runs/mutant-survivors.rst`` gives the runs):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - partition
     - bit 6 of the histogram sweep address inverted
     - the sweep visits the 256 words in another order, still writes each
       with 0 exactly once and ends in the same cycle, and it holds every
       histogram memory in write, so no read sees the order
   * - partition
     - bit 2 of the slot pointer's reset value inverted
     - every slot stands in for the slot four below it, in the same bank
       and with the same parity, and reads and writes move together; the
       drain sends only rows written for the same crossing
   * - partition
     - the ring node's core side captures the frame in every idle cycle
     - it differs only if the frame buffer changes during a module-counter
       read that waits up to 73 ns, which only a ring reset allows; a
       minimum ring reset and the next frame's address take at least
       120 ns, and the reset withdraws the request, so the cut access is
       not answered (``reset_counter`` covers that window)
   * - top
     - reset values of ``next_orbit_early`` and of the adder's input valid
     - ``next_orbit_early`` is written at every orbit decision, two cycles
       before the orbit end that reads it, and the adder's input valid
       copies the partitions' ``xcnt_valid``, which is already 0 in the
       last cycle of the adder's reset
   * - top
     - the report gate's enable during a reset, in two partitions
     - it decides only whether ``xcnt_clusters``, ``xcnt_truncated`` and
       the report's crossing are cleared in reset and held between pulses;
       the top reads them only with ``xcnt_valid``, and the partition's
       bench checks both at the partition's ports
   * - partition (second draw)
     - the valid bit of the next slot set in every cycle without a
       boundary instead of at the boundary
     - the bit is set one boundary early, but it is read only as the
       closing slot's valid, two slots ahead of the newest, so it differs
       only when two boundaries fall in consecutive cycles; boundaries
       come 22 cycles apart, and the first working cycle after a core
       reset never has one
   * - partition (second draw)
     - bit 1 of the drain's boundary age forced to 1 in every cycle
       without a boundary
     - the age still reads 1, 2 and 3 in the three cycles after a
       boundary, and it is read only when a pending slot starts, at a
       start lag of 1 to 3; a lag of 4 needs boundaries less than 22
       cycles apart
   * - top (second draw)
     - bit 12 of the nibble counter held at 0
     - it shows only in nibble 4,096, at least 4,096 orbits of 78,408
       cycles (321 million cycles) after a core reset, and no register
       presets the counter

The two second-draw partition survivors change no output of the slot
manager and the drain while boundaries come at least 22 cycles apart and
none falls in the first working cycle after a core reset. You run the
proofs with ``make survivor-proofs`` (``scripts/survivor_proofs.sh``). It
prints a line for each property and ends in ``survivor proofs: PASS`` only
when every proof closes and every cover is reached, and a time-out or an
undecided engine counts as a failure. In the last run abc pdr proved the
outputs of survivor 90 in 26.2 s and of survivor 104 in 3.5 s, and
k-induction proved in 0.7 s that the drain starts a pending slot at a
boundary age of 1 to 3. The covers of both survivors were reached, in 2.0 s
and 1.2 s.

Each proof takes the module alone with its other inputs free, starts the
design and the mutant from the same arbitrary state with the core reset low
in the first cycle, and models the drain's clock gate cell as a wire. The
proofs leave out the rest of the partition, which sees each module only at
its ports, the port register that makes the boundary from ``bx_start``, the
state before the first core reset and the netlists. With boundaries 21
cycles apart survivor 104 changes the drain's outputs. Survivor 90 changes
the slot manager's outputs only with boundaries in consecutive cycles or
with one in the first working cycle after a reset. The port register never
makes the second, and the reference model refuses any spacing but 22,
whose outcome the interface leaves open, so the bench does not drive them.
The run and the failing runs on bad inputs are in the record Surviving
mutants: tests and results.

The partition's ``counter_wrap`` test checks module counts far beyond what
a run can send, through a back-door load in the simulation model of the
module counter memory (``tb/macros/fakeregfile_64x64.v``), which the
sign-off command also uses for the netlist and mutant runs. The run gives
the load as plusargs: ``+backdoor_scope`` names part of the memory's
instance path, and each ``+backdoor_load_K=CYCLE,WORD,DATA`` writes the
64-bit DATA into WORD at the falling clock edge after rising edge CYCLE.
Without ``+backdoor_scope`` the model loads nothing. The run loads module
21's counts just below 2^26 and later just below 2^32, each after the
reset sweep and at least 50 cycles away from that module's hits, so that
the hits that follow carry the counts across bit 26 and then wrap them at
2^32. The bench expects every ring read of the module to give the loaded
value plus the hits sent since, modulo 2^32, and fails when a load cannot
be read, when a read or a hit meets a load, or when the counts never carry
into bit 26 or never wrap.

Coverage and RTL freeze
-----------------------

The sign-off command's coverage check runs in CI on both levels and holds
the benches to 90% of the RTL's lines and branches; no line or branch is
excluded. The last runs measured 98.8% and 98.2% in the partition and
98.2% and 96.8% in the top.

The RTL is frozen at commit ``b8964b6``, the last change under ``rtl/``.
The first whole runs of both levels called for no RTL change: their
misses were mended in the constraints, the flow and the sign-off
configuration, or stand open in ``signoff/pending`` with their reason. From this point an RTL change needs a reason from a report
or a failing test, and names it in its commit.

One change followed. The sign-off command's equivalence check found the 56
scan inputs of partitions 1 to 7 different between the synthesized and the
final netlist, and its RTL check the same 56 with 64 registers of
``u_packet_framer.crc`` left undecided, because the RTL threaded each chain
straight from one partition to the next while the flow's stitching put a
lockup latch between them. The 64 lockup latches after the partitions are
therefore part of the top's RTL since commit ``1210004``, and the stitching
finds and places them rather than adding its own.
