Top with the scan lockup latches in its RTL, stopped in the ECO
===============================================================

The first top built from the RTL with the 64 lockup latches after the
partitions (commit ``471d2b0``), on the partition of run partition-route-4,
with 8 threads. It took three starts to pass placement:

* The floorplan's dead logic removal took out the eight latches after
  partition 7, whose outputs the RTL had left open
  (``top scan stitch: no lockup latch scan_lockup_7/u_chain_0 in the
  netlist``). The RTL now ends each chain on ``scan_out``.
* Timing-driven global placement then buffered the nets from the
  partitions' scan outputs to their latches, which it had placed anywhere,
  and the stitching stopped (``u_partition_7 scan_out[0] does not drive
  scan_lockup_7/u_chain_0 alone``). The stitching now takes such buffers
  off before it places the latches beside the pins: 30 in this run.
* A bracket slip in the new check of the port's output buffer stopped the
  third start; it was found with a test on the placed database that puts
  buffers on both sides of the latches.

On the placed top the sign-off command's ``equiv`` and ``rtl`` checks
both passed (6 of 6 items each, with ``scan_out`` not compared, as
``[[inserted]]`` lists it), where every earlier top failed them on the 56
rewired partition scan inputs.

The clock tree step used offsets regenerated from run top-route-9's final
database. It delayed the ``clk_core`` register branch by eight buffers again,
and hold repair added 3,095 buffers after the tree and 2,577 at global route
(881 endpoints), most of them on partition outputs. The ECO read setup
+28.9 ps and hold -6.1 ps on the routed extraction and added 1,703 hold
buffers for 574 endpoints. The run was stopped in the ECO's routing, 19.7
GB in size, because run top-route-11's detailed routing beside it had been
killed for memory (signal 9); top-route-11 holds the same RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers added
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock tree repair
     - 3,095
     - not read
     - not read
   * - global route repair
     - 2,577
     - route gate passed
     - route gate passed
   * - ECO, routed extraction before
     - 1,703
     - +28.9
     - -6.1

Not run: the ECO's routing, the final stage and sign-off.
