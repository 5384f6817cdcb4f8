Run lumi-mask-2: joined nets kept, repeaters on the strip
========================================================

Run lumi-mask-1 (its own record) left 87 slew violations and removed the M5 and V4 wiring
of ``u_top_regs/_0443_``, a net that the change only joins. This run
rebuilt the variant ``lumi_mask`` with ``make eco-lumi-compare`` at 4
threads after two fixes.

Cause and fix
-------------

Every changed net lost its wiring before the route, the joined nets too,
so ``_0443_`` was routed again on M2 to M4. A joined net now keeps all of
its base wiring. In the scratch session it is held like the other nets, and
its driver pin and new pins form a branch net that is routed with the
change. The splice writes the base wiring back with the branch's paths
after it and checks that the net draws exactly both. The route's first
round ended at 4 violations, two of them between a branch and its own or a
neighbouring held net, and the second round routed clean after
``scan_spare_out_spare_01_dff_0_net``, ``u_ring_node/_0053_``,
``u_top_regs/_0419_`` and ``u_top_regs/_0524_`` were released. The two
joined nets among them were routed again from their pins. They have no
wiring above M4.

The slew violations were on the nets between the register block and the
three far spare groups. The change now drives each of them from a spare
repeater: a BUFx8 for the four shared nets near the register block and for
the count reset near the adder, a BUFx8 after each far count enable, an
INVx2 pair after each far read data gate, an INVx2 on ``reg_write_data[k]``
for the far bits' write data, and an OR2 and INVx2 near the register block
in place of the far NOR2 of the OA21 inputs. The far bits (1, 5 and 7) are
held to groups 6, 7 and 5, and the chooser keeps every repeater where it
was matched. The patch now takes 67 spares. ``make eco-lumi-prove`` proves
313 of 313 pairs and the unpatched top still fails, and
``make eco-apply-test`` and ``make eco-choose-test`` pass.

Results
-------

.. list-table:: Variant ``lumi_mask`` before and after, from ``eco/eco_report.py`` and the kit's extraction
   :header-rows: 1

   * - Figure
     - lumi-mask-1
     - lumi-mask-2
   * - Spares used
     - 47
     - 67
   * - Route violations
     - 0
     - 0
   * - DEF and GDS layers changed
     - M1 to M4, V1 to V4, M5
     - M1 to M4, V1 to V3
   * - Setup at SS, whole top (base +78.1 ps)
     - +25.5 ps
     - +78.1 ps
   * - Hold at FF, whole top (base -2.0 ps)
     - -2.0 ps
     - -1.9 ps, same pin
   * - Slew violations at SS (base 0)
     - 87, worst 744 ps
     - 21, worst 524 ps

The sign-off trial of the cheap checks
(``signoff run signoff/pcc_top_eco.toml --only electrical,slack,frozen,equiv``,
after ``make eco-source eco-synth``) passed frozen (17 of 17), slack
(33 of 33) and equiv (6 of 6), and failed electrical:

.. code-block:: text

   fail slew/func/SS: 21 pins over; worst u_lumi_adder/_695_/A 0.5236 ns (at most 0.32)

The hold of -2.0 ps at ``u_partition_5/hit_in_data[55]`` that
``flow/eco_timing.tcl`` reports in the base and the variant is not seen by
sign-off, whose hold passes with +8.9 ps.

Open
----

- 21 slew violations on ``eco_count_enable_7`` (524 ps), ``eco_count_reset``
  (466 ps), ``eco_load`` (377 ps), ``eco_count_enable_1`` (349 ps) and
  ``u_packet_framer/net2796`` (325 ps, a base net beside the new wiring).
  The first two run from group 5, 277 um from the adder, and need a second
  repeater on the way (free AND2x2 spares with both inputs on the net can
  serve). This was not tried.
- The other sign-off checks, drc and the antenna check were not run.
