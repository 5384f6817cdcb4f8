Runs partition-source-1 to -5: correlation record 1 at the source of the nets
=============================================================================

Release run 5's partition left 85 of the 1,000 worst setup paths outside
5% of the extraction by their data path, with the total capacitance within
2%. Three attempts at the wire values had not moved them
(``correlation.rst``). These five runs changed where the nets are drawn
instead. Each ran in a clone of its own from synthesis to the routed and
ECO'd partition at 8 threads, with the wire values of release run 5, and
was then read by ``make correlation-rc``. Their sign-off was not run; the
release run signs the chosen layout. Class counts are from
``scripts/correlation_classes.py``, and every figure below is in
``excerpts/partition-source.correlation.txt`` (worst paths in ``excerpts/partition-source.worst_paths.txt``).

The classes
-----------

1. Hit inputs. Each input's buffer stood in a channel between the
   histogram memories (``input343`` at x = 118, ``hold4752`` at x = 71 for
   ``hit_in_data[0]``, ``input376`` at x = 21 for ``hit_in_data[3]``), so
   the 110 to 130 um from pin to ``word`` register came in pieces drawn on
   M6 over the memories, on M5 in the logic or on M2 through the rows.
   40 paths outside, -25.8% to +16.4%.
2. Histogram channel. Timing-driven placement had built the read selects'
   trees (``fetch_memory``, ``update_lane``) with leaves of 33 to 92 sinks
   in the 18 um channel, and the router reached some sinks through twice
   the guide tree's wire. 24 paths outside, -7.8% to +9.6%.
3. M2. The global router's guides held 52,769 um of M2 for 30,177 um
   drawn there, and 21,795 um of M4 for 27,125 um drawn, so an estimate took
   M2's values for wire that was drawn on M4.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change (each keeps the M2 derate of 0.7)
     - Setup at global route, final (ps)
     - Outside 5%: values in use, refitted
     - Worst (refitted), mean abs. error
   * - release run 6
     - none
     - +143.7, +130.0
     - 85, 88
     - -25.2% (``word[2]``), 2.90%
   * - partition-source-1
     - hit buffers moved to their registers after placement; output
       buffers at their pins; ``set_max_fanout 24`` for placement repair
     - +58.2, +53.0
     - 50, 45
     - +21.5% (``xcnt_truncated``), 2.07%
   * - partition-source-2
     - as 1 without the fanout limit
     - +128.4, +139.9
     - 138, 103
     - -26.8% (``word[1]``), 2.94%
   * - partition-source-3
     - hit buffers just east of the west reorder column, level with their
       pins, before placement repair, port nets held whole; output buffers
       left by their logic
     - +150.4, +135.4
     - 109, 140
     - -28.5% (``word[3]``), 3.15%
   * - partition-source-4
     - as 3, and nets of more than 24 sinks split into local groups
     - +145.3, +155.9
     - 86, 71
     - -27.2% (``word[6]``), 2.35%
   * - partition-source-5
     - as 4, and the hit pins three to each gap between M6 strap pairs
     - +129.9, +127.5
     - 98, 61
     - +22.2% (``scan_out[0]``), 2.12%

Runs 1 to 3 refitted one factor for all port nets; runs 4 and 5 fit the
hit inputs as a kind of their own (crossing). No run had overflow or a
routing violation, and hold stayed at +20 ps at global route.

What each run showed
--------------------

- The M2 derate (every run): at 0.7 the guides of release run 6's tree hold
  32,896 um of M2 and 26,765 um of M4 against 25,410 and 20,614 um drawn for
  the same nets, the same 30% excess from the gcells' grain on both, with
  no overflow (``flow/partition_grt_pre.tcl``). Run 5 drew 19,341 um of M2.
- Fanout (run 1): ``repair_design`` meets a fanout limit with a chain of
  buffers (``fanout2349`` to ``fanout2346``, four BUFx2 in series on the
  read select), 85 ps of setup lost. Only 2 histogram paths stayed
  outside, so the limit was right and the chain was not.
- Hit buffers at the registers (run 1) left the buffers of inputs whose
  first load was a repair buffer in the channel (``hit_in_data[60]``), and
  output buffers at their pins put the long wire from the logic on a
  signal net that runs alone (19 output paths outside, +22.6% at
  ``xcnt_truncated``). Both were dropped.
- Hit buffers at the reorder column (run 3): every input is now one
  straight 114 um M6 wire, routed exactly on its guide, yet the wires read
  0.124 to 0.238 fF/um. The pins were spread over the M6 straps' 2.7 um
  period, so some ran beside a strap. The hit port nets need a factor of
  1.04 against 0.70 for the other port nets, so one port factor fits
  neither.
- Split nets (run 4): the histogram's paths outside fell to 0 with the
  values in use and 1 refitted, with no setup lost (+155.9 ps final).
- Pins between the straps (run 5): every pin at least 0.453 um from a
  strap. The hit inputs outside fell to 30 (50 in run 4), -19.4% to
  +15.9%. Their wires still read 0.13 to 0.20 fF/um over the same 114 um:
  36 um of it crosses the two logic channels and the reorder column, where
  the wiring below differs from input to input. The histogram class rose
  again to 14 paths (-9.2%), on this layout's placement of the select
  trees; run 4 had 0.

Run 5 is the layout of the release, and its extraction is the fit of the
committed ``flow/layer_rc.tcl`` and of the crossing factor in
``flow/net_rc.tcl``. The values are tested on release run 7, which built
the partition from RTL with them (``release-7.rst``): every per-layer
value and kind factor held within 3.5% there, except M2 per um of drawn
wire, which the guides do not use.

.. list-table:: Record 1 by class, paths outside 5% (worst)
   :header-rows: 1

   * - Class
     - Release run 5
     - partition-source-5 (fit run)
     - Release run 7 (test run)
   * - hit inputs
     - 40 (-25.8%, ``word[2]``)
     - 30 (-19.4%)
     - 27 (-24.0%, ``word[20]``)
   * - into or out of the histogram
     - 24 (-7.8%, +9.6%)
     - 14 (-9.2%)
     - 28 (-9.2%, +12.2%)
   * - output ports
     - 11 (+15.0%)
     - 10 (+22.2%)
     - 10 (+15.4%)
   * - scan paths and other
     - 10
     - 7
     - 7 (+20.3%)
   * - all, mean absolute error
     - 85, 2.87%
     - 61, 2.12%
     - 72, 2.14%
   * - total net capacitance
     - +1.97%
     - +0.79%
     - +0.70% (first given as +0.95%, the refitted values' line)

The histogram class did not hold what run 4 showed: its error on release
run 7 is spread over the multiplexer outputs in the channel, each 10 to
30 ps slower on the extraction, rather than on one long net, so it follows
the channel's density. The split nets still remove the leaves of 50 to 130
sinks.

.. image:: images/partition_source_5_place.png
   :width: 100%

.. image:: images/partition_source_5_final.png
   :width: 100%

Placed and routed partition of run partition-source-5: the hit pins (black,
west edge) now stand between y = 13.4 and 70.6 um.

Not run on these layouts: sign-off, the scan shift and the views. Runs 1
to 3 were read with the check as it stood, with one port factor.
