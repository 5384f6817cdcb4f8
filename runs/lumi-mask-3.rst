Run lumi-mask-3: count enables near the adder, relays in the strip
===================================================================

Run lumi-mask-2 (its own record) routed clean with M5 and above held but
left 21 pins over the slew limit of 320 ps at SS. This run rebuilt the
variant ``lumi_mask`` with ``make eco-lumi-compare`` at 4 threads after
the change's generator was restructured.

Cause
-----

The nets of run lumi-mask-2 were read from its DEF, its extraction and the
slew report of ``flow/eco_timing.tcl``:

.. list-table:: Violating nets of run lumi-mask-2, SS
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed
     - Worst slew
   * - ``eco_count_enable_7``
     - BUFx8 in group 5 (287, 154)
     - 7 AND3 of partition 7 at the adder (228, 360)
     - 273 um, 211 um of it on M3
     - 524 ps
   * - ``eco_count_reset``
     - BUFx8 at the adder
     - 8 NOR2, one in each group
     - 489 um, branches to groups 5, 6 and 7
     - 466 ps at group 5
   * - ``eco_load``
     - BUFx8 in group 2 (245, 394)
     - 8 AOI22, one in each group
     - 504 um, 280 um to group 5
     - 377 ps at group 5, 349 ps at group 7
   * - ``eco_count_enable_1``
     - BUFx8 in group 6 (287, 520)
     - 7 AND3 of partition 1 at the adder (228, 378)
     - 204 um, 144 um of it on M3
     - 349 ps
   * - ``u_packet_framer/net2796``
     - BUFx3 ``place2797`` at (228, 517), a base net
     - AO21 ``_1707_``
     - 138 um, 133 um on M3, unchanged
     - 325 ps (base 203 ps)

The BUFx8 drivers themselves switched in 25 ps to 85 ps. The slew builds
up along the M3 wire down the strip (about 33 ohm and 0.12 fF per um in
the extraction), so it grows with the square of the run and a BUFx8 does
no better than an INVx2: ``eco_read_data_d_7``, an INVx2 over 254 um,
reached 319.5 ps, and ``eco_count_enable_7``, a BUFx8 over 273 um with
9.0 kohm and 35 fF, reached 524 ps.

The wiring of ``u_packet_framer/net2796`` is the same in both layouts
(4,459 ohm). Its capacitance rose from 20.0 fF to 29.0 fF, 12.3 fF of it
coupling to ``eco_count_enable_1``, which the router had laid beside it
on M3 on its way from group 6 to the adder. No load
was added and the extraction is the same, so the change's new wire is the
cause.

Fix
---

The count enables of partitions 1, 5 and 7 now stand near the adder, so
the count reset and every count enable stay in the near groups and only
the mask crosses the strip. The ten near NOR2 spares are all taken by the
other five count enables, the four read value gates and the decode, so a
far partition is gated by an AND2 of ``net2460`` and the true mask. A
NAND2 with both inputs on QN inverts the mask beside the far flip-flop, and
the group's BUFx8 (which the far count enable freed) drives it to the AND2.
The count enables of partitions 1 and 7 are held to groups 2 and 4, the
near groups closest to groups 6 and 5, so that ``eco_mask_1`` no longer
runs down the adder's side of the strip beside ``net2796``.

The remaining long nets were given a second driver on the way where a run
to group 5 would exceed about 190 um: an OR2 and an AND2 in group 7 with
both inputs on ``eco_load`` and ``eco_hold`` relay them to groups 7 and 5,
and bit 7's read data is inverted again in group 4 instead of in group 5.
The count reset now loads only the near groups and drops its BUFx8. The
four root BUFx8 are held to groups 0, 2, 3 and 4, where run lumi-mask-2
had them, because the chooser would otherwise match one of them to the
BUFx8 of group 1 that the count reset freed, on the adder's side of the
register block.

The first layout of these changes (routed clean in round 2) left one pin
over the limit:

.. code-block:: text

   spare_05_aoi22_0/A2                   320.00  408.52  -88.52 (VIOLATED)

``eco_write_data_n_7`` (INVx2 in group 0, 234 um to group 5) had gained
8.3 fF of coupling to the new relay net ``eco_load_strip`` beside it.
Bit 7's write data now leaves the register block true from the BUFx8 of
group 1, and a NAND2 in group 7 with both inputs on it inverts it for the
AOI22 (186 um and 90 um). That first layout was stopped before its final
step, and the layout below is the second one.

The change takes 72 spares (67 in run lumi-mask-2). The repeater table and
the reasons are in ``eco/lumi_mask/README.md``.

Results
-------

.. list-table:: Variant ``lumi_mask`` before and after, from ``eco/eco_report.py`` and the kit's extraction
   :header-rows: 1

   * - Figure
     - lumi-mask-2
     - lumi-mask-3
   * - Spares used
     - 67
     - 72 (every AOI22, OAI22 and BUFx8)
   * - Route violations
     - 0
     - 0 (round 2, the same four held nets released)
   * - DEF and GDS layers changed
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3
   * - Setup at SS, whole top (base +78.1 ps)
     - +78.1 ps
     - +78.1 ps
   * - Setup at SS, through the change
     - not recorded
     - +108.2 ps (``reg_read_data[7]``)
   * - Hold at FF, whole top (base -2.0 ps)
     - -1.9 ps, same pin
     - -2.0 ps, same pin
   * - Hold at FF, through the change
     - not recorded
     - +8.4 ps (``reg_read_data[3]``, base +27.4 ps)
   * - Slew violations at SS (base 0)
     - 21, worst 524 ps
     - 0, worst on the change 277 ps (``eco_read_n`` at group 5)
   * - ``u_packet_framer/net2796`` slew at SS (base 203 ps)
     - 325 ps
     - 210 ps

The first layout of this run matched these whole-top figures within
0.1 ps and left the one slew pin above.

``make eco-lumi-prove`` proves 313 of 313 pairs on the patched netlist and
the unpatched top still fails (239 of 313, the mask, the status and the
counts). ``make eco-choose-test`` and ``make eco-apply-test`` pass.

Sign-off
--------

The cheap checks of the change's configuration were run on this variant
after ``make eco-source eco-synth``, both of which were up to date:

.. code-block:: text

   signoff run signoff/pcc_top_eco.toml --only electrical,slack,frozen,equiv --out build/eco/signoff-lumi-mask-3 -j 3

   PASS  frozen       18 of 18 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  electrical   13 of 13 items passed, 69 s
   PASS  slack        33 of 33 items passed, 69 s
   figures: period_ns=1.134 setup_slack_ns=0.07811 hold_slack_ns=0.008434

The worst slew that ``electrical`` reports, 309.8 ps at
``u_lumi_adder/place2479/A``, is on a base net that the change does not
touch, and is the same in the base.

Open
----

- The hold slack at ``reg_read_data[3]`` fell from 27.4 ps to 8.4 ps. It
  passes, but it is below the 14 ps hold target of the top's flow ECO.
- ``eco_read_n`` (277 ps) and ``eco_read_value_n_7`` (241 ps) still run
  over 230 um to group 5 on one driver, because group 7 has no free
  non-inverting spare left.
- The sign-off ``routing`` check (design review row L11, handled in the
  route step) and ``drc`` were not run on this layout, nor were the
  antenna check and the other sign-off checks.
