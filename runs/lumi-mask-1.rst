Run lumi-mask-1: the luminosity mask in metal on the routed top
===============================================================

The luminosity mask's gate patch (``eco/lumi_mask``) was laid out on the
routed top of release 1.3 (``build/flow/results/asap7/pcc_top/base``) as
the top's variant ``lumi_mask``, at 4 threads, with
``make eco-lumi-compare``. The change file and the spare map were
generated again from that top. The patched netlist proves against the
patched RTL (313 of 313 pairs) and the unpatched top fails on the mask,
the status and the counts, as before. A sign-off trial of the variant is
below.

The layout routes clean on M2 to M4 and keeps every cell, every other
net's wiring and the grid exactly. It does not close: the nets to the three
far spare groups break the slew limit of 320 ps at 87 pins, against none in
the base.

Attempts and fixes
------------------

The first route of the changed nets, with the other nets held as special
wiring, ran on one thread: its first pass took 17.5 minutes and ended at
442 violations. A Python session of OpenROAD does not take ``-threads``
from the command line, and the global router had counted none of the held
wiring against its capacity (0% reduction on every layer), so its guides
ran through full channels. The held nets are now written to a DEF by a
Python step (``flow/eco_hold.py``) and routed in a Tcl session on four
threads, and each held metal shape is an obstruction while the global
router runs, removed before detailed routing.

The first spare map took the spares in file order. The chooser now matches
the cells of each kind at the least weighted distance and then moves or
swaps cells while that shortens the change's nets, which took them from
8,734 um to 6,539 um of half perimeter and put each far mask bit whole in
one far group. With both fixes the first pass took 4.2 minutes and ended
at 114 violations.

The route on M2 to M4 then ended at one violation after 30 passes:

.. code-block:: text

   violation type: Short
       srcs: net:scan_spare_out_spare_01_dff_0_net net:eco_read_data_d_0
       bbox = (226.5790, 369.8100) - (226.6160, 369.8280) on Layer M2

The held scan net's M2 wire covers every access point of the output pin of
``spare_01_oai22_0``, whose output was open when the base was routed. The
route step now releases each held net that a violation names, routes it
with the change and tries again. The second round routed clean in six
passes. The whole layout was then built a second time from the final
scripts, and its ``6_1_fill.odb`` came out byte for byte the same, so the
final step kept its results.

Results
-------

.. list-table:: Base and variant ``lumi_mask``, timing from the kit's extraction of each
   :header-rows: 1

   * - Figure
     - Base
     - ``lumi_mask``
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets outside the change with another DEF entry
     - 
     - 0
   * - Nets rerouted
     - 
     - 104 (39 new, 64 changed, 1 released)
   * - Route violations
     - 
     - 0
   * - Routed wire on M2, M3, M4
     - 
     - 1,274, 5,167 and 588 um, 2,336 vias
   * - GDS layers changed
     - 
     - M2, M3, M4, V1 to V4, M5 (one piece removed)
   * - Setup at SS, worst through the change
     - +569.8 ps
     - +25.5 ps (``reg_read_data[7]``)
   * - Hold at FF, worst through the change
     - +14.5 ps
     - +7.6 ps (``reg_read_data[3]``)
   * - Setup at SS, whole top
     - +78.1 ps
     - +25.5 ps
   * - Hold at FF, whole top
     - -2.0 ps (``u_partition_5/hit_in_data[55]``)
     - -2.0 ps, same pin
   * - Slew and capacitance violations
     - 0, 0
     - 87, 0

M6 to M9, V5 to V9 and the grid are unchanged in the DEF and the GDS.
M5 and V4 lose two pieces and three vias of ``u_top_regs/_0443_``, a net
that the change joins and routes again lower.

The slew violations reach 744 ps against the limit of 320 ps:

.. code-block:: text

   spare_05_aoi22_0/A2                   320.00  743.85 -423.85 (VIOLATED)
   u_lumi_adder/_695_/A                  320.00  742.98 -422.98 (VIOLATED)
   spare_05_aoi22_0/B1                   320.00  709.61 -389.61 (VIOLATED)
   u_lumi_adder/_493_/C                  320.00  605.54 -285.54 (VIOLATED)

They lie on the nets to and from the three far spare groups, 130 um to
230 um from the register block: the outputs of the far NOR2x1 and OAI22x1
gates, the write data and read inputs of the far bits (driven by SDFHx1 and
OAI22x1 cells of the base) and the shared nets into all far groups. A
trial variant, ``lumi_mask_long``, routed the 20 nets longer than 80 um on
M4 to M7 (4,438 um on M5). It was worse: 99 slew violations up to
1,008 ps, one capacitance violation and -21.4 ps of setup at SS, because
the extraction gives M5 more capacitance per um than M3 and the drivers
are weak. The option was taken out again.

Sign-off trial
--------------

The change's own configuration (``signoff/pcc_top_eco.toml``) was run on
this variant with ``signoff run -j 8`` in a scratch build that held release
run 9's base and partition and the variant's results, with the patched copy
from ``make eco-source`` and the resynthesis from ``make eco-synth``. It is
a trial, and its verdict is not a sign-off. Three checks fail:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 87 pins over; worst spare_05_aoi22_0/A2 0.7439 ns (at most 0.32), u_lumi_adder/_695_/A 0.743 ns (at most 0.32)
   FAIL  frozen       16 of 17 items passed
         fail layer/M5: 1 changes: u_top_regs._0443_ (VIA45 gone from 250.188 373.308)
   FAIL  routing      5 of 10 items passed
         fail rules/Corner_Spacing/M2: 6 ... eco_count_enable_0 and u_lumi_adder/net4195 at 228.577 379.989 um ...
         fail rules/Corner_Spacing/M3: 9 ... eco_hold and u_lumi_adder/_022_ at 269.127 353.599 um ...
         fail rules/Corner_Spacing/M4: 1 ... u_ring_node/net4575 and u_top_regs/_0067_ at 248.531 379.668 um
         fail rules/Lef58EolKeepOut/M4: 3 ... clknet_1_0__leaf_clk_ring and u_top_regs/_0443_ at 256.077 370.416 um ...
         fail rules/Lef58SpacingEndOfLine/M4: 1 ... clknet_1_0__leaf_clk_ring and u_top_regs/_0443_ at 256.077 370.428 um

The slew and M5 failures are the ones above. The routing failures are new:
the scratch route reported no violation, but 20 corner spacing and
end-of-line spacing violations stand between new wires of the change and
held wires of other nets, one of them a ``clk_ring`` leaf net. The router
does not seem to apply these rules between its own wires and special
wiring; that was not yet confirmed. ``macros`` gave an error only because
the scratch build lacked the top's cut partition LEF, which a flow build
has. Every other check read passed: ``slack`` (33 of 33 at every mode and
corner), ``equiv`` against the resynthesised patched RTL, ``rtl``,
``gatesim`` (24 of 24), ``lvs``, ``ir``, ``clocks``, ``crossings``,
``structure``, ``placement``, ``grid``, ``bench``, ``coverage`` (99.78% of
lines and 99.47% of branches, 888 of 890 and 373 of 375) and
``mutants`` (28 of 30 and 19 of 20). The kit's deck in ``drc`` (2,944 s, on 450 of
the die's 2,250 windows) finds the same places:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 2944 s
         fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (254.44, 378.40) ...
         fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (256.85, 369.50) ...
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (256.09, 370.43) ...

``record`` gave an error because ``runs/signoff.csv`` holds no figures of
the change yet. The verdict was SIGNOFF FAIL, 25 passed.

Open
----

- The 87 slew violations. Each of these nets needs a spare repeater at its
  weak end: a BUFx8 after each far count enable and an INVx2 pair after
  each far read data gate (both in the far group), and BUFx8 or INVx2
  pairs near the register block for the nets into the far groups. The
  near groups hold five BUFx8 and eight free INVx2, fewer than the
  fourteen nets there, so the change's logic or the far bits' inputs must
  be rearranged as well. Until then the variant does not close.
- The 20 spacing violations that the sign-off's ``routing`` check finds
  between new and held wires, which the scratch route does not see.
- One net's wiring on M5 and V4 changes, so M5 is not held.
- The proof covers the patched netlist, not the layout's own netlist. The
  layout's cells are compared with the base's by ``eco/eco_report.py``.
