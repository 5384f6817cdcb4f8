Citadel-PCC interface
=====================

Citadel-PCC is built as a top, ``pcc_top``, that holds eight hardened copies
of ``pcc_partition`` in one column, partition 0 at the north. Each partition
takes one 64-bit hit word a cycle, puts the hits back in crossing order,
flags the first hit of each cluster and sends the hits on. The top owns the
timebase, adds the partitions' cluster counts into a luminosity stream, sends
the histograms out in CRC-protected packets and masters the register ring.

This document gives what you see at the ports and registers of both levels,
cycle by cycle, as the RTL implements it. It is the reference for the
testbenches and the reference models. The reasons behind the numbers are in
the Citadel-PCC specification.

Conventions
-----------

Every signal is sampled on the rising edge of its clock. "Cycle n" is the
clock period that starts at rising edge n. An input present in cycle n is
sampled at edge n+1, and an output in cycle n was launched at edge n. Cycle
numbers at the partition ports and at the top's pins are the same, because
the hit inputs go to the partitions without a register and the top's clock
tree is balanced to the partitions' registers.

Unless a table says otherwise, every multi-bit field is unsigned and every
counter wraps at 2^32.

Top ports
---------

Outputs marked "valid only" are 0 in every cycle in which their valid is 0.
"In reset" gives what the port does while the logic behind it is in reset
(see Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 5 5 10 12 48

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
     - Function and timing
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 1.134 ns in use and 10 ns in scan test
   * - ``clk_ring``
     - in
     - 1
     -
     -
     - Register ring clock, 20 ns in use and 10 ns in scan test,
       asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asynchronous (see Resets)
   * - ``rst_ring_n``
     - in
     - 1
     - none
     -
     - Ring reset, active low, asynchronous (see Resets)
   * - ``hit_in_valid[7:0]``
     - in
     - 8
     - ``clk_core``
     - ignored
     - Bit p is 1 when partition p's hit word is on its data bits
   * - ``hit_in_data[511:0]``
     - in
     - 512
     - ``clk_core``
     - ignored
     - Bits 64p+63 to 64p hold partition p's hit word (see Hit word). They
       are read only in a cycle in which bit p of ``hit_in_valid`` is 1
   * - ``ttc_bc0``
     - in
     - 1
     - ``clk_core``
     - ignored
     - Bunch-crossing zero. Every cycle in which it is 1 counts as one pulse
       (see Timebase)
   * - ``ttc_oc0``
     - in
     - 1
     - ``clk_core``
     - ignored
     - Request to start a new nibble at the next orbit (see Timebase)
   * - ``hit_out_valid[7:0]``
     - out
     - 8
     - ``clk_core``
     - 0
     - Bit p is 1 when a drained hit of partition p is on its data bits
   * - ``hit_out_data[511:0]``
     - out
     - 512
     - ``clk_core``
     - 0
     - Bits 64p+63 to 64p hold partition p's hit word, unchanged. Valid only
   * - ``hit_out_cluster_start[7:0]``
     - out
     - 8
     - ``clk_core``
     - 0
     - Bit p is 1 when that hit starts a new cluster. Valid only
   * - ``lumi_valid``
     - out
     - 1
     - ``clk_core``
     - 0
     - One-cycle pulse with one crossing's luminosity, every 22 cycles once
       the timebase runs (see Crossing counts and histogram)
   * - ``lumi_bx[11:0]``
     - out
     - 12
     - ``clk_core``
     - 0
     - Crossing number of the report. Valid only
   * - ``lumi_clusters[8:0]``
     - out
     - 9
     - ``clk_core``
     - 0
     - Sum of the cluster counts of the partitions that ``LUMI_MASK``
       lets in, 0 to 256. Valid only
   * - ``lumi_truncated``
     - out
     - 1
     - ``clk_core``
     - 0
     - Some partition that ``LUMI_MASK`` lets in truncated that crossing.
       Valid only
   * - ``ro_valid``
     - out
     - 1
     - ``clk_core``
     - 0
     - A readout word is on ``ro_data`` (see Readout packet)
   * - ``ro_sop``
     - out
     - 1
     - ``clk_core``
     - 0
     - The word is a packet header. Valid only
   * - ``ro_eop``
     - out
     - 1
     - ``clk_core``
     - 0
     - The word is the packet's CRC. Valid only
   * - ``ro_data[31:0]``
     - out
     - 32
     - ``clk_core``
     - 0
     - Readout word. Valid only
   * - ``ring_req_valid``
     - in
     - 1
     - ``clk_ring``
     - not taken
     - A request is on ``ring_req_write``, ``ring_req_node``,
       ``ring_req_addr`` and ``ring_req_wdata``
   * - ``ring_req_ready``
     - out
     - 1
     - ``clk_ring``
     - 0 in a ring reset
     - The master takes a request at an edge at which ``ring_req_valid`` and
       ``ring_req_ready`` are both 1. It never depends on ``ring_req_valid``
       (see Register ring)
   * - ``ring_req_write``
     - in
     - 1
     - ``clk_ring``
     -
     - 1 for a write, 0 for a read, sampled at the take
   * - ``ring_req_node[3:0]``
     - in
     - 4
     - ``clk_ring``
     -
     - Node (see Register map), sampled at the take
   * - ``ring_req_addr[15:0]``
     - in
     - 16
     - ``clk_ring``
     -
     - Register address, sampled at the take
   * - ``ring_req_wdata[31:0]``
     - in
     - 32
     - ``clk_ring``
     -
     - Write data, sampled at the take and not used by a read
   * - ``ring_rsp_valid``
     - out
     - 1
     - ``clk_ring``
     - 0
     - One-cycle pulse with the answer to a request taken
   * - ``ring_rsp_status[1:0]``
     - out
     - 2
     - ``clk_ring``
     - 0
     - 0 done, 1 error, 2 busy, 3 time-out. Valid only
   * - ``ring_rsp_rdata[31:0]``
     - out
     - 32
     - ``clk_ring``
     - 0
     - Read data when the status is 0 and the request was a read, 0
       otherwise. Valid only
   * - ``scan_en``
     - in
     - 1
     - none
     -
     - Scan shift enable and the clock gates' test enable, 0 in use
       (see Scan)
   * - ``scan_mode``
     - in
     - 1
     - none
     -
     - Test mode, 1 in scan test and 0 in use (see Scan)
   * - ``scan_in[7:0]``
     - in
     - 8
     - chain k's
     -
     - Input of scan chain k
   * - ``scan_out[7:0]``
     - out
     - 8
     - chain k's
     - not reset
     - Output of scan chain k, 0 in the RTL (see Scan)

Chains 0 to 6 shift on ``clk_core`` and chain 7 on ``clk_ring``.

Partition ports
---------------

The partition registers every functional input at its ports, the resets
included, so a partition testbench can treat each of them as synchronous to
its clock.

.. list-table::
   :header-rows: 1
   :widths: 20 5 5 10 12 48

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
     - Function and timing
   * - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     -
     - As at the top
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     -
     - Core reset, active low, registered at the port
   * - ``rst_ring_n``
     - in
     - 1
     - ``clk_ring``
     -
     - Ring reset, active low, registered at the port
   * - ``hit_in_valid``
     - in
     - 1
     - ``clk_core``
     - ignored
     - A hit word is on ``hit_in_data``
   * - ``hit_in_data[63:0]``
     - in
     - 64
     - ``clk_core``
     - ignored
     - Hit word (see Hit word)
   * - ``bx_start``
     - in
     - 1
     - ``clk_core``
     - ignored
     - One-cycle pulse in the cycle before a crossing boundary (see Crossing
       window)
   * - ``bx_number[11:0]``
     - in
     - 12
     - ``clk_core``
     -
     - Crossing that begins at this boundary, read with ``bx_start``
   * - ``bx_first_orbit``
     - in
     - 1
     - ``clk_core``
     -
     - That crossing is in the first orbit of a nibble other than nibble 0,
       read with ``bx_start``
   * - ``hit_out_valid``
     - out
     - 1
     - ``clk_core``
     - 0
     - A drained hit is on ``hit_out_data``
   * - ``hit_out_data[63:0]``
     - out
     - 64
     - ``clk_core``
     - 0
     - The hit word, unchanged. Valid only
   * - ``hit_out_cluster_start``
     - out
     - 1
     - ``clk_core``
     - 0
     - The hit starts a new cluster. Valid only
   * - ``xcnt_valid``
     - out
     - 1
     - ``clk_core``
     - 0
     - One-cycle pulse with the counts of one crossing
   * - ``xcnt_clusters[5:0]``
     - out
     - 6
     - ``clk_core``
     - 0
     - Clusters found in that crossing, 0 to 32. Holds its value between
       pulses
   * - ``xcnt_truncated``
     - out
     - 1
     - ``clk_core``
     - 0
     - Stored hits of that crossing were not drained. Holds its value
       between pulses
   * - ``hist_valid``
     - out
     - 1
     - ``clk_core``
     - 0
     - One-cycle pulse with a histogram bin read out
   * - ``hist_data[31:0]``
     - out
     - 32
     - ``clk_core``
     - 0
     - The bin's value over the nibble that ended. Holds its value between
       pulses
   * - ``ring_in_frame``, ``ring_in_data[15:0]``
     - in
     - 17
     - ``clk_ring``
     - ignored
     - Ring frame from the north neighbour (see Register ring)
   * - ``ring_out_frame``, ``ring_out_data[15:0]``
     - out
     - 17
     - ``clk_ring``
     - 0
     - Ring frame to the south neighbour. ``ring_out_data`` is 0 when
       ``ring_out_frame`` is 0
   * - ``scan_en``
     - in
     - 1
     - none
     -
     - Test enable of the partition's clock gates, and in the netlist the
       scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - none
     -
     - Held at 1 in scan test and 0 in use. The partition's RTL does not
       use it
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - chain k's
     -
     - Scan chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_ring``. In the
       RTL ``scan_in`` is not used and ``scan_out`` is 0 (see Scan)

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - Crossing number, 0 to 3563. A word with 3564 or above is dropped
   * - 51:46
     - Module
   * - 45:36
     - Row
   * - 35:26
     - Column
   * - 25:0
     - Time over threshold and front-end flags, carried unchanged

Timebase
--------

The timebase exists only in the top. Its phase runs from 0 to 21 within a
crossing, its crossing number from 0 to 3563 within an orbit, and its orbit
number from 0 within a nibble. A nibble is ``NIBBLE_ORBITS_M1`` + 1 orbits
long unless ``ttc_oc0`` ends it early. Nibbles are numbered from 0.

The first cycle after a core reset in which ``ttc_bc0`` is 1 and is sampled
by the working logic (see Resets) is phase 0 of crossing 0, orbit 0 of
nibble 0. From then on the timebase runs free, and ``STATUS`` [0] of the top
is 1.

A later ``ttc_bc0`` in a cycle that is not phase 0 of crossing 0 adds one to
``SYNC_ERRORS`` and sets the sync-error flag of the nibble in progress. It
moves nothing. A ``ttc_bc0`` at phase 0 of crossing 0 of any orbit has no
effect.

If ``ttc_oc0`` is 1 in cycle t, the first cycle at or after t + 4 that is
phase 0 of crossing 0 starts a new nibble. Those 4 cycles let the first-orbit
flag reach the partitions ahead of crossing 0. If that cycle starts a nibble
anyway, nothing changes. Otherwise the nibble in progress ends there and its
packet carries the early-end flag. A ``ttc_oc0`` is taken from the cycle of
the first ``ttc_bc0`` on, and one before it is ignored. Several ``ttc_oc0``
that fall before the same nibble start act as one.

The length of a nibble is taken from the value that ``NIBBLE_ORBITS_M1`` holds
in the nibble's first cycle. A write that changes the register after that
cycle applies from the next nibble.

The deadline of crossing x is phase 0 of the 15th crossing after it
(crossing x+15, counted across orbit ends).

Crossing window
---------------

The top sends every partition ``bx_start`` in cycle d-1 for every crossing
that begins in cycle d at the top's pins, with ``bx_number`` that crossing
and ``bx_first_orbit`` = 1 when it is in orbit 0 of a nibble other than
nibble 0. At the partition, the boundary cycle is the cycle after the
``bx_start`` pulse, so the two are the same cycle d. The first ``ttc_bc0`` is
registered before the timebase sees it, which is too late for crossing 0, so
the first ``bx_start`` after a core reset is for crossing 1. Crossing 0 of
the first orbit is never collected and has no count or luminosity report.

A hit word with ``hit_in_valid`` = 1 in cycle a belongs to the window of
crossing c, the crossing that began at the last boundary cycle at or before
a. Let x be the word's crossing field. The first rule that applies decides
what happens to the word:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Outcome
   * - The partition has had no boundary since its core reset
     - Dropped, ``DROP_UNSYNC`` + 1
   * - x is 3564 or above
     - Dropped, ``DROP_RANGE`` + 1
   * - x is not one of the 15 crossings c-14 to c (counted across orbit ends)
       that have had a boundary since the core reset
     - Dropped, ``DROP_WINDOW`` + 1
   * - Crossing x already holds 32 stored hits
     - Dropped, ``DROP_FULL`` + 1
   * - Otherwise
     - Stored as the next hit of crossing x, ``STORED_HITS`` + 1

A word in the boundary cycle of crossing x's deadline, or later, is too late.
A word in the cycle before is the last one that can be stored. In the same
way, a word for crossing c in the cycle before c's boundary is dropped as
outside the window.

Drain and hit output
--------------------

Let B be the boundary cycle of crossing x's deadline at the partition, which
is the deadline d at the top's pins. Let n be the number of stored hits of x.
The partition sends the stored hits in the order in which they were stored,
one a cycle and without gaps, on ``hit_out_*``. The first one is in cycle
B + 3 + L. L, the start lag, is 0 if the previous crossing's last hit left
before cycle B + 3. Otherwise it is the number of cycles that the previous
crossing overran, so the two streams follow each other with no idle cycle.
L is at most 3.

The number of hits sent, m, is n if the next crossing (x+1) holds no stored
hit at its own deadline. Otherwise m is the smaller of n and 25 - L, which
keeps the next crossing's lag at 3 or below. The n - m hits not sent are
truncated, and ``xcnt_truncated`` is 1, ``TRUNCATED_HITS`` grows by n - m and
``TRUNCATED_CROSSINGS`` by 1. At the top, each hit is on the pins one cycle
later than at the partition, so the first hit of a crossing is on the top's
pins between 4 and 7 cycles after its deadline.

``hit_out_cluster_start`` is 1 when no earlier sent hit of the same crossing
has the same module and a row and a column that each differ by at most 1,
the same pixel included. Every sent hit is compared with every earlier sent
hit of its crossing. Rows and columns do not wrap, so row 0 and row 1023 are
not neighbours.

Crossing counts and histogram
-----------------------------

For every crossing x that had a boundary since the core reset, ``xcnt_valid``
is 1 in cycle B + 38, with ``xcnt_clusters`` the number of sent hits of x
with ``hit_out_cluster_start`` = 1 and ``xcnt_truncated`` as above. Crossings
with no hit are reported too, with a count of 0.

The histogram holds one 32-bit bin for each crossing number. In cycle B + 40,
if x's boundary came with ``bx_first_orbit`` = 1, ``hist_valid`` is 1,
``hist_data`` is the bin's old value, and the bin is then set to x's cluster
count. Otherwise the count is added to the bin and ``hist_valid`` stays 0.
Every bin is 0 after the sweep that follows a core reset.

At the top, in cycle d + 40 for the deadline d of crossing x, ``lumi_valid``
is 1 with ``lumi_bx`` = x, ``lumi_clusters`` the sum of ``xcnt_clusters``
over the partitions whose bit of ``LUMI_MASK`` is 1, and ``lumi_truncated``
the OR of their ``xcnt_truncated``. A partition whose bit is 0 counts as 0
clusters and no truncation. The mask changes no other output: ``lumi_valid``
and ``lumi_bx`` come for every crossing as before, and the histogram and the
readout bins hold every partition's counts.

The adder takes the mask as it stands in cycle d + 38. A write of
``LUMI_MASK`` that reaches the register block in cycle w (as in Register reads
and counter updates) sets the register from cycle w + 1, so it acts on every
crossing whose deadline d is at or after w - 37. The first report that carries
the new mask is therefore the first ``lumi_valid`` at or after cycle w + 3,
and every earlier report carries the old one.

Cycle w is not visible at the pins. The node performs the write several
``clk_ring`` cycles before it sends its answer, so every report after the
write's ``ring_rsp_valid`` carries the new mask, and a report between the
take and the answer may carry either mask.

Readout packet
--------------

The top sends one packet for each nibble k, while the first orbit of nibble
k+1 replaces the bins. Each word is one cycle with ``ro_valid`` = 1, and
``ro_valid`` is 0 in every other cycle:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Word
     - Cycle
     - ``ro_data``
   * - Header, ``ro_sop`` = 1
     - d0 + 41
     - [31:24] ``CHIP_ID``, [23:16] flags, [15:0] k modulo 65536
   * - Bin of crossing x, partition p
     - dx + 42 + p
     - The bin's value over nibble k
   * - CRC, ``ro_eop`` = 1
     - d3563 + 50
     - CRC-32 of every earlier word of the packet

Here dx is the deadline of crossing x of orbit 0 of nibble k+1, so a packet
holds 3564 x 8 bins. The header takes ``CHIP_ID`` as it stands in cycle
d0 + 40. The flags are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - Nibble k is nibble 0 after a core reset, which lacks crossing 0 of its
       first orbit
   * - 1
     - A ``ttc_bc0`` came off phase 0 of crossing 0 during nibble k
   * - 2
     - Nibble k was ended early by a ``ttc_oc0``
   * - 3
     - A luminosity report of a crossing of nibble k had ``lumi_truncated``
       = 1, so a partition that ``LUMI_MASK`` leaves out cannot set it
   * - 7:4
     - Never, always 0

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, start
value 0xFFFFFFFF, final inversion), taken over each word's four bytes, least
significant byte first. It equals ``zlib.crc32`` of those bytes.

Register ring
-------------

A request is taken at a rising edge of ``clk_ring`` at which
``ring_req_valid`` and ``ring_req_ready`` are both 1, and the master samples
``ring_req_write``, ``ring_req_node``, ``ring_req_addr`` and
``ring_req_wdata`` at that edge. You need not hold them afterwards.
``ring_req_ready`` falls at the take of a request that sends a frame, and it
rises again at the edge that launches the answer, so a new request can be
taken at the edge that ends the ``ring_rsp_valid`` pulse. It is 0 during a
ring reset. Exactly one ``ring_rsp_valid`` pulse answers each request taken,
unless a ring reset cuts the request (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done. A write has taken effect, and a read returns its data
   * - 1
     - Error. The node is 9 to 15, the address is not in the node's map, the
       request writes a read-only register, the node's ring side sees its
       core reset (see Resets), or the request came while a late frame is
       out (below)
   * - 2
     - Busy. A module-counter read that could not be served (see Module
       counters)
   * - 3
     - Time-out. No frame started to come back within 1024 ``clk_ring``
       cycles

In RTL simulation at the nominal clock periods, ``ring_rsp_valid`` rises at
these ``clk_ring`` edges after the edge that takes the request:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Request
     - Answer at edge
   * - Served by node 0 to 8, status 0, 1 or 2
     - 21
   * - To a node whose ring side sees the core reset as the frame ends
     - 18
   * - To node 9 to 15
     - 13
   * - No frame back
     - 1024, status 3
   * - While a late frame is out
     - 0, status 1

The first figure includes the handshake with the core domain, so at other
clock periods it depends on the ratio and the phase of the two clocks. At the
nominal periods it is 21 whatever the phase of the two clocks. None of the
figures depends on the node's position, because every frame travels the
whole ring. A module-counter read that waits for the counter pipeline takes
longer by the wait (see Module counters).

A request whose node sees the core reset while it waits for the core domain
is answered with status 1 no later than a served answer would be: edge 21 at
the nominal periods, later by a module-counter wait. Such answers come at edges 19
to 21 at the nominal periods, and no figure beyond that bound is given for
them.

After a time-out the late frame may still come back. Until it has come back
and been discarded, or the ring has been reset, ``ring_req_ready`` stays 1,
every request is answered with status 1 at the edge that takes it, so
``ring_rsp_valid`` is 1 in the cycle right after, and no frame is sent. A
``ring_req_valid`` held for several cycles then makes as many requests and
as many answers. A late frame is never taken as the answer to a later
request.

Frames run from the master to the top's node, then through partitions 0 to 7
and back to the master. A frame is four consecutive cycles with
``ring_*_frame`` = 1:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - ``ring_*_data``
   * - 0
     - [15] write, [14] done, [13:12] status, [11:8] hop count, [7:0] 0
   * - 1
     - Address
   * - 2
     - Data [31:16]
   * - 3
     - Data [15:0]

The master sends word 0 with done and status 0 and the hop count set to
``ring_req_node``, and the data words set to ``ring_req_wdata``. Every node
passes a frame on one ``clk_ring`` cycle after it arrives. It passes a done
frame unchanged, and a frame that is not done with a hop count above 0 with
the count less one. A frame that is not done with a count of 0 is addressed
to the node. The node takes it off the ring, performs the access in its core
domain, and then sends the answer as a new frame with done = 1, the status,
a hop count of 0 and the address unchanged. Words 2 and 3 of the answer
carry the read data for a read that the core domain answered (0 unless the
status is 0), and the data as received for a write or when the core domain
was in reset. A frame that comes back to the master not done is answered
with status 1.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``ring_req_node``
     - Node
     - Registers
   * - 0
     - Top
     - Registers of the top
   * - p+1, for p = 0 to 7
     - Partition p
     - Registers of a partition
   * - 9 to 15
     - None
     - Every request answers status 1 once the frame has passed every node

Addresses count 32-bit words. Every register is in the core domain, so
``rst_core_n`` sets it to its reset value and ``rst_ring_n`` leaves it alone.
A read has no side effect, and no register clears on a read or on a write of
1. A read returns 0 in the unused bits, and a write ignores them. A write to
a read-only register or to an address outside the map answers status 1 and
changes nothing, and so does a read of an address outside the map.

Registers of the top (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 7 12 45

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Contents and effect
   * - 0x0000
     - ``ID``
     - 31:0
     - RO
     - 0x50434300
     - Fixed identifier
   * - 0x0001
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - Any value, with no effect
   * - 0x0002
     - ``CHIP_ID``
     - 7:0
     - RW
     - 0
     - Chip identifier, sent in the header of every later packet
   * - 0x0003
     - ``NIBBLE_ORBITS_M1``
     - 11:0
     - RW
     - 4095
     - Nibble length less one. It reads back at once and sets the length of
       each nibble that starts after the write (see Timebase)
   * - 0x0004
     - ``STATUS``
     - 0
     - RO
     - 0
     - 1 once the timebase runs
   * - 0x0005
     - ``SYNC_ERRORS``
     - 31:0
     - RO
     - 0
     - Number of ``ttc_bc0`` cycles off phase 0 of crossing 0
   * - 0x0006
     - ``NIBBLE``
     - 15:0
     - RO
     - 0
     - Number of the nibble in progress, wrapping at 65536
   * - 0x0007
     - ``LUMI_MASK``
     - 7:0
     - RW
     - 0xFF
     - Bit p lets partition p's crossing counts into ``lumi_clusters`` and
       ``lumi_truncated`` (see Crossing counts and histogram)

``LUMI_MASK`` comes with release 1.4, as a change in metal on release 1.3's
top. On a release 1.3 chip, address 0x0007 is outside the map and every
partition is counted.

Registers of a partition (node p+1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 6 7 12 43

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Contents and effect
   * - 0x0000
     - ``ID``
     - 31:0
     - RO
     - 0x50434301
     - Fixed identifier
   * - 0x0001
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - Any value, with no effect
   * - 0x0002
     - ``STATUS``
     - 1:0
     - RO
     - 0
     - [0] the module-counter sweep has ended, [1] a boundary has been seen
   * - 0x0010
     - ``STORED_HITS``
     - 31:0
     - RO
     - 0
     - Hits stored
   * - 0x0011
     - ``DROP_UNSYNC``
     - 31:0
     - RO
     - 0
     - Hits dropped before the first boundary
   * - 0x0012
     - ``DROP_RANGE``
     - 31:0
     - RO
     - 0
     - Hits dropped for a crossing number of 3564 or above
   * - 0x0013
     - ``DROP_WINDOW``
     - 31:0
     - RO
     - 0
     - Hits dropped outside the window
   * - 0x0014
     - ``DROP_FULL``
     - 31:0
     - RO
     - 0
     - Hits dropped because their crossing held 32
   * - 0x0015
     - ``TRUNCATED_HITS``
     - 31:0
     - RO
     - 0
     - Stored hits that were not drained
   * - 0x0016
     - ``TRUNCATED_CROSSINGS``
     - 31:0
     - RO
     - 0
     - Crossings with ``xcnt_truncated`` = 1
   * - 0x0100 + 2m
     - ``MODULE_HITS[m]``
     - 31:0
     - RO
     - 0
     - Sent hits of module m, for m = 0 to 63
   * - 0x0101 + 2m
     - ``MODULE_CLUSTERS[m]``
     - 31:0
     - RO
     - 0
     - Sent hits of module m with ``hit_out_cluster_start`` = 1

The module counters are cleared by a sweep that ends at the 64th rising
edge of ``clk_core`` counted from the one at which the core logic works again
(see Resets). ``STATUS`` [0] is 1 from then on.

Register reads and counter updates
----------------------------------

A read of any register other than a module counter returns the value that
the register holds in the ``clk_core`` cycle in which the access reaches the
register block. A counter's update is visible from these cycles on:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Counted from
   * - Hit word on the partition's port in cycle a
     - Cycle a + 3, in ``STORED_HITS`` or its ``DROP_*`` counter
   * - Truncation of crossing x
     - Cycle B + 27, in ``TRUNCATED_HITS`` and ``TRUNCATED_CROSSINGS``
   * - ``ttc_bc0`` off phase 0 of crossing 0 in cycle u
     - Cycle u + 3, in ``SYNC_ERRORS``

Module counters
---------------

Each sent hit adds 1 to ``MODULE_HITS`` of its module, and 1 more to
``MODULE_CLUSTERS`` when it starts a cluster. A ring read never delays or
drops a hit, so a read must find a cycle in which the counter pipeline can
serve it.

Let r be the ``clk_core`` cycle in which the read reaches the counter. The
read is served in the first cycle s from r + 1 to r + 64 in which either no
hit is on the partition's ``hit_out_*``, or the hit that was on
``hit_out_*`` in cycle s - 1 has the read's module. The answer holds every
hit of that module that was on the partition's ``hit_out_*`` before cycle s,
which at the top's pins is every hit up to and including cycle s. If no
cycle qualifies, the read answers busy in cycle r + 64. Every module-counter
read before the sweep has ended (``STATUS`` [0] = 0) answers busy at once.

Under a load of one hit every cycle only the second way can serve, so a
module with no hit for 64 cycles reads busy until the load pauses. Cycle r
is not visible at the top's pins, so a testbench at the top can only check
that the answer lies between the counts at the take and at the answer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A hit word and the close of its crossing in one cycle
     - A word in the deadline's boundary cycle is dropped as outside the
       window. One in the cycle before is stored and drained
   * - A hit word for crossing c in the cycle before c's boundary
     - Dropped as outside the window. From the boundary cycle on it is
       stored
   * - More hits of one crossing than a slot holds
     - The first 32 are stored and the rest are dropped with
       ``DROP_FULL`` + 1. A partition takes one word a cycle, so two hits
       never meet in one cycle, and the partitions count their crossings
       apart
   * - The drain reads a row in the cycle in which it is written
     - The drain sends the word being written
   * - A drained slot reopened for a new crossing
     - The drain of crossing x and the writes of crossing x+16 share x's
       rows. The drain stays ahead, so no hit is lost or overwritten
   * - A crossing still draining at the next deadline
     - The next crossing starts with a lag, and hits are truncated only
       when the next crossing holds hits (see Drain and hit output)
   * - Two hits of one module in consecutive cycles
     - Each hit's counter update sees every earlier hit of that module
   * - A ring read of a module counter under traffic
     - Served or busy as in Module counters. It never delays a hit
   * - A ring read of a module counter during the post-reset sweep
     - Busy at once
   * - A ring read of a counter that changes in the same cycle
     - The value before that cycle's update (see Register reads and counter
       updates)
   * - A write of ``LUMI_MASK`` while crossings are reported
     - No report is dropped or moved. Each carries the old or the new mask,
       as Crossing counts and histogram gives
   * - A write of ``NIBBLE_ORBITS_M1`` and a nibble start
     - The nibble that starts takes the value that the register holds in its
       first cycle
   * - A write of ``CHIP_ID`` during a packet
     - The packet keeps the value that its header was sent with. The next
       packet takes the new value
   * - A write of ``NIBBLE_ORBITS_M1`` or ``SCRATCH`` during a packet
     - No effect on the packet
   * - ``ttc_bc0`` off phase 0 of crossing 0
     - Counted and flagged, and it moves nothing
   * - ``ttc_bc0`` held at 1 for several cycles
     - The first cycle starts a stopped timebase, and every further cycle
       counts as a sync error
   * - ``ttc_oc0`` in the first cycle of a nibble, or 1 to 3 cycles before
       one
     - The nibble start stands. By the rule in Timebase the request acts at
       the start of the following orbit, which ends the new nibble there
       unless it is one orbit long
   * - ``ttc_oc0`` in the cycle of the first ``ttc_bc0``
     - Nibble 0 ends after its first orbit, with the early-end flag unless it
       is one orbit long
   * - ``ttc_oc0`` before the first ``ttc_bc0``
     - Ignored
   * - Two ring requests
     - Never in flight together. The second waits for ``ring_req_ready``
   * - A ring request while a late frame is out
     - Status 1 in the next cycle, with no frame sent (see Register ring)
   * - A ring access during a core reset of its node
     - Status 1 without a handshake when the node's ring side sees the reset
       as the frame ends or while the node waits (see Resets). A request
       whose frame ends after the ring side sees the release is performed
       after the reset. A write answered with status 1 may or may not have
       taken effect before the reset, and the reset clears the register
       anyway
   * - A ring request during a ring reset
     - Not taken, because ``ring_req_ready`` is 0
   * - A ring reset during a request
     - See Resets. A write in it may or may not take effect. If the write
       takes effect, it does so before the ring logic works again
   * - A core reset during a readout packet
     - The packet stops without its CRC word. The first packet after the
       reset is for nibble 0, with flag bit 0
   * - A core reset during a drain
     - The hits not yet sent are lost

Resets
------

``rst_core_n`` resets the core domain of the top and of every partition:
timebase, hit pipelines, counters, histogram, registers and the nodes' core
sides. The ring keeps running. ``rst_ring_n`` resets the master and the ring
side of every node. The core domain keeps running with no loss of hits, and
the registers keep their values.

At the top, both pins are asynchronous. ``ring_req_ready`` falls at once with
``rst_ring_n``. Every other output except ``scan_out`` is 0 from the third
rising edge of its clock after the reset pin of its domain falls. The logic
behind a reset works again from the fifth rising edge of its clock after the
pin rises. An input sampled before that edge is ignored, and from that edge
on it is taken, so ``ring_req_ready`` is 1 in the cycle before the fifth
``clk_ring`` edge. Every partition and the top's own logic leave reset in the
same cycle. At the partition, a reset is sampled like any input. The
partition's outputs are 0 from the edge after the first one that samples it
low, and its logic works from the edge after the first one that samples it
high.

The ring side of each node sees the core reset through a two-stage
synchronizer on ``clk_ring``, up to 3 ``clk_ring`` cycles after the core logic
enters the reset and until up to 3 ``clk_ring`` cycles after it leaves it.
The node judges its core's reset in the ``clk_ring`` cycle after a frame's
last word has arrived, and in every cycle while it waits for the core domain.
If its ring side sees the reset at either point, the request is answered with
status 1 and is not performed. Otherwise it is performed, so a request that
arrives in the last cycles of a reset can be performed after the reset, and a
write then stays.

A request in progress at a ring reset is answered if its answer is launched
at the first or second ``clk_ring`` edge after the pin falls, and otherwise
gets no answer. The late frame, if any, is discarded by the ring reset.

Each reset must be held low for at least 4 cycles of ``clk_ring`` (80 ns) with
both clocks running, so that the other domain sees it and every handshake
between the clocks is cleared. After a core reset, the module-counter memory
is cleared in 64 cycles and the histogram in 256, both before the first
deadline can come. No port takes a transfer while the logic behind it is in
reset. Hit words and ``ttc_*`` are ignored and not counted,
``ring_req_ready`` is 0 in a ring reset, and the outputs are 0.

Scan
----

The design has 8 scan chains. Chains 0 to 6 shift on ``clk_core`` and chain 7
on ``clk_ring``. Chain k enters at ``scan_in[k]`` and runs through chain k of
partitions 0 to 7 in order, then through the top's own flip-flops to
``scan_out[k]``.

A lockup latch follows each partition in every chain. The top's RTL holds
them as ``pcc_scan_lockup`` instances ``scan_lockup_0`` to ``scan_lockup_7``,
where ``scan_lockup_i`` follows partition i and holds one ``DLLx1`` a chain,
``scan_lockup_i.u_chain_k``. The latch is clocked by ``clk_core`` for chains 0
to 6 and by ``clk_ring`` for chain 7, and it is transparent while its clock
is low. It passes the bit that partition i launched at a rising edge during
the low half of the cycle and holds it while the clock is high, so the next
segment samples that bit at the next rising edge. The latch therefore adds
half a cycle of hold margin and no shift cycle.

The chains inside the partitions and the top's own segment exist only in the
netlist. In the RTL, ``pcc_partition`` leaves ``scan_in`` unused and drives
``scan_out`` with 0, and the latch after partition 7 drives ``scan_out[k]``
directly. An RTL simulation therefore shows ``scan_out`` = 0 once each latch
has been open. The flow stitches the partitions' chains after synthesis and
the top's segment after placement. The scan flip-flop that it uses
(``SDFHx1``) has only an inverting output, so in the netlist every chain
inverts.

In scan test, ``scan_mode`` is 1 and both clocks come from the tester at
100 MHz. ``scan_mode`` replaces the output of each of the top's two reset
synchronizers by its pin. The reset still passes the distribution register
and each user's own register, so it acts from the third rising edge after
the pin falls, as in use, and the logic works from the third rising edge
after the pin rises. ``scan_mode`` has no other function in the RTL.
``scan_en`` = 1 enables every clock gate, and in the netlist it makes each
chain shift one bit per clock from ``scan_in[k]`` to ``scan_out[k]``. In use,
``scan_en`` and ``scan_mode`` are 0.
