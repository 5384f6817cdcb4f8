# Luminosity mask metal change

The luminosity mask adds register LUMI_MASK (address 0x0007, 8 bits, read and write, reset 0xFF) to the top's register block and removes the clusters and the truncated flag of every masked partition from the luminosity sum. The partition's valid still reaches `count_valid`, so every crossing is still reported. On the routed top the change is made in metal only, from the top's spare cells. This guide describes the gate patch, how it is laid out on the routed top, and how both are checked.

## Patch

The register is held true in eight spare SDFHx1 flip-flops. The flip-flop has no reset and only a QN output, so reset is made in the D logic (an AOI22 that gives 1 while `top_core_reset_n` is low) and QN carries the inverted mask. The inverted mask is exactly what the read path (an OAI22) and the count enables (a NOR2) need, so no inverter is spent on it.

The address decode is built from terms that synthesis already made for the other registers:

| Net | Function | Used as |
| --- | --- | --- |
| `u_top_regs/_0418_` | an address bit above bit 2 is set | kills address 0x0007 decode |
| `u_top_regs/_0419_` | `reg_address[2:0]` is 7 | low address bits |
| `u_top_regs/_0420_` | NAND of request and reset | access qualifier |
| `u_top_regs/_0244_` | inverted `reg_write` | write qualifier |
| `u_top_regs/_0443_` | read data kill (write, no request, address 0x0007 or above 7) | read OAI22 |
| `u_ring_node/*` inputs of the `reg_write_data[7:0]` inverters | inverted write data | mask D AOI22 |
| `net2461` | buffered `top_core_reset_n` | hold term |
| `net2460` | buffered `top_core_reset_n` at the adder | count enable reset |

`make_change.py` finds each of these terms again in the routed netlist and checks its function before it writes the change, so the names above are those of the release 1.3 top.

The change cuts these nets:

| Cut | Pins moved | New driver |
| --- | --- | --- |
| `u_top_regs/_0237_` (status D) | D of `u_top_regs/reg_status[0]$_SDFF_PN0_` | AND2 with "not an access to 0x0007" |
| `u_top_regs/_0221_` to `_0228_` (read data D) | D of `u_top_regs/reg_read_data[7:0]` | OAI22 that ORs in the mask on a read of 0x0007 |
| `net2460` at the count gates | reset input of the 7 AND3 gates of `count_clusters` and `count_truncated` of each partition (56 pins) | NOR2 of the active-high reset and the inverted mask bit, or for a far partition an AND2 of `net2460` and the true mask bit |

The adder's count gates are AND3 gates of the partition's valid, the reset and the data bit. The valid net also feeds the `count_valid` gate, so the mask is applied on the reset input, which is private to the seven gated counts. For read data bits 1 to 7 the old D is an OA21 whose inverse is not on any net, so a NOR2 of its two OR inputs is added in front of the OAI22 (bit 0 is a NOR2 and needs none).

Five of the eight spare groups stand within 60 um of the register block and the adder, and the other three 130 um to 280 um away along the strip. Each group holds one AOI22 and one OAI22, so three bits must take their gates from the far groups. Bits 1, 5 and 7 use groups 6, 7 and 5: their flip-flop, AOI22 and OAI22 are named near the group's tie cell, which holds them there.

The count enables of all eight partitions stand near the adder, so the count reset and the count enables stay in the near groups and only the mask crosses the strip. Every near NOR2 is taken by the five near count enables, the four read value gates and the decode, so a far partition is gated by an AND2 of `net2460` and the true mask. A NAND2 with both inputs on QN inverts the mask beside the far flip-flop, and the group's BUFx8 sends it to the AND2.

The strip's wire is resistive enough that the slew at the far end grows with the square of the run, whatever drives it. In run lumi-mask-2 a BUFx8 reached 524 ps over 273 um and an INVx2 320 ps over 254 um, against the limit of 320 ps. A net that crosses the strip is therefore driven by a strong spare at its start and, where a run from the near groups to group 5 would exceed about 190 um, handed on by a second spare in group 7 or group 4 on the way. Group 4 is the near group closest to the strip, and group 7 stands 90 um from group 5.

| Net | Driver | Stands | Loads | Longest run |
| --- | --- | --- | --- | --- |
| `eco_load` | BUFx8 | group 2 | 6 AOI22 and the relay | 192 um to group 7 |
| `eco_load_strip` | OR2x2, both inputs on `eco_load` | group 7 | AOI22 of groups 7 and 5 | 91 um |
| `eco_hold` | BUFx8 | group 0 | 6 AOI22 and the relay | 166 um to group 6 |
| `eco_hold_strip` | AND2x2, both inputs on `eco_hold` | group 7 | AOI22 of groups 7 and 5 | 91 um |
| `eco_read_n` | BUFx8 | group 3 | 8 OAI22 | 231 um to group 5 |
| `eco_kill` (the buffered `u_top_regs/_0443_`) | BUFx8 | group 4 | 8 OAI22 | 189 um to group 6 |
| `eco_mask_1`, `_5`, `_7` | BUFx8 after the NAND2 | far group | count enable AND2 in groups 2, 1 and 4 | 169, 186 and 192 um |
| `eco_count_enable_1`, `_5`, `_7` | AND2x2 | groups 2, 1 and 4 | 7 AND3 | 35, 10 and 77 um |
| `eco_read_data_d_1`, `_5` | INVx2 pair after the far OAI22 | far group | read data flip-flop | 179 and 166 um |
| `eco_read_data_p_7`, `eco_read_data_d_7` | INVx2 after the far OAI22, then INVx2 | groups 5 and 4 | INVx2, read data flip-flop | 191 and 63 um |
| `eco_write_data_n_1`, `_5` | INVx2 on `reg_write_data[k]` | near the write data inverters | AOI22 | 168 and 187 um |
| `eco_write_data_7`, `eco_write_data_n_7` | BUFx8 on `reg_write_data[7]`, then NAND2, both inputs on `eco_write_data_7` | groups 1 and 7 | NAND2, AOI22 | 186 and 90 um |
| `eco_read_value_n_1`, `_5`, `_7` | OR2 of the OA21 inputs and an INVx2, in place of the NOR2 | near the read data flip-flop | OAI22 | 170, 143 and 233 um |
| `eco_count_reset` | INVx2 | group 1 | 5 NOR2 in groups 0 to 4 | 86 um |

A run is the distance along the rows and the strip from the driver to its farthest load. Two nets into group 5, `eco_read_n` and `eco_read_value_n_7`, still run over 230 um on one driver, because group 7 has no free non-inverting spare left after the relays. Bit 7's write data leaves the near groups true, from the BUFx8 of group 1 that the count reset no longer needs, and a NAND2 in group 7 inverts it for the AOI22. The count reset now loads only the near groups and needs no BUFx8. The far bits take no base net across the strip, and the base cells that drive the write data and the OA21 inputs see one more near load each, as does `net2460` with the three AND2 gates.

The placements that the wire needs are held in `make_change.py` by naming a group's tie cell as the near instance: the four BUFx8 roots in groups 0, 2, 3 and 4 (the chooser would otherwise match one of them to the BUFx8 of group 1, on the adder's side of the register block), the relays in group 7, the count enables of partitions 1 and 7 in groups 2 and 4, and the second inverter of bit 7's read data in group 4.

| Spare kind | Used | Available |
| --- | --- | --- |
| dff (clk_core) | 8 | 15 |
| aoi22 | 8 | 8 |
| oai22 | 8 | 8 |
| nor2 | 10 | 16 |
| nand2 | 5 | 16 |
| or2 | 6 | 8 |
| and2 | 6 | 8 |
| inv | 13 | 16 |
| buf | 8 | 8 |
| total | 72 | |

The patch uses every AOI22, OAI22 and BUFx8 of the top, so a later change on this top will find none of them.

## Choosing the spares

`eco/choose_spares.py` first matches the cells of each kind (and for flip-flops each clock) to the free spares of that kind at the least total cost (the Hungarian method). A cell's cost is its distance to the mean of its near instances, times the number of nets on its pins, each counted once per existing pin that the change connects to it. It then moves a cell to a free spare, or swaps two cells of a kind, wherever that shortens the half perimeter of the change's nets, with the existing pins read from the DEF. On release 1.3 this takes the change's nets from 5,452 um to 5,076 um in 19 moves and swaps. A cell that names a spare or another new cell as a near instance, and every buffer and inverter, keeps its matched spare while the others move, because a shorter half perimeter would pull a repeater to the far end of its wire. A cell near another new cell is chosen last, at the free spare of its kind nearest that cell, which puts each far bit's NAND2, BUFx8 and read data inverters in the group of its flip-flop and OAI22. A spare of the wrong kind, a flip-flop on another clock than its register's and a spare already used are refused, as before.

## Layout

The layout step reads the routed base top and writes the variant `lumi_mask` of the top. No cell is added, removed, moved or resized, and the fill cells stay.

| Step | Script | Result |
| --- | --- | --- |
| pin moves | `flow/eco_patch.py` | the base database with the spares' inputs taken off their tie nets and put on the logic, the cut pins moved, and the wiring of every changed net removed except on the joined nets (`build/eco/lumi_mask/patched.odb` and `.def`, `joined_nets.txt`) |
| hold | `flow/eco_hold.py` | the patched DEF with every other signal and clock net turned into special wiring of exactly its shapes, and a branch net for each joined net (`held.def`, `branches.txt`) |
| route | `flow/eco_route.tcl` | the changed nets routed alone in a session started from `held.def` (`routed_M2_M4.odb` and `.def`) |
| layer ranges | `flow/eco_route.sh` | the ranges in `ECO_LAYER_RANGES` tried lowest first, and held nets released where the router finds them in the way |
| splice | `flow/eco_splice.py` | the routed wiring written into the patched database, `6_1_fill.odb` and the base's SDC in `build/flow/results/asap7/pcc_top/lumi_mask` |
| timing | `flow/eco_timing.tcl` | extraction of the ECO and of the base, and the paths through every changed net at both corners |
| final | the flow's `do-6_report do-gds` | `6_final.{odb,def,v,sdc,spef,gds}` of the variant, merged with the partition's layout |
| record | `eco/eco_report.py` | `build/eco/lumi_mask/record.md` and the checks below |

The router moves neighbouring wires and clock trunks when it routes on the routed database, whatever their wire type, so every net outside the change is held as special wiring while the changed nets are routed. The global router counts no special wiring against its capacity, so each held metal shape is also put down as an obstruction while it runs and removed before detailed routing. The scratch session starts from the DEF. A session started from the database is known to crash once its nets are made special, which was not tried here. A spare's pins were tied or open when the base was routed, so a held wire may cover every access point of a pin. The router then reports a short with that held net, and the route step releases the net (clears its wiring and routes it with the change) and routes again, up to three rounds for a range.

A net that only gains loads (a joined net) keeps every shape of its base wiring, because that wiring may run on M5 and above, which the change must leave exactly as it was. In the scratch session the joined net is held like any other net, and its driver pin and new pins are moved to a branch net (`eco_branch_N`), which is routed with the changed nets. The branch and the base wiring then meet on the driver's pin. If the router names a joined net in a violation, typically because its held wiring covers the access points of its own driver pin, the net is released like any other held net and routed again from its pins.

The splice reads the routed wiring from the routed DEF's text and encodes it into the patched database as the DEF reader does, because the Python wire decoder cannot return a patch's offsets. A joined net is written again from the patched DEF's text of its base wiring, with the branch's paths after it. Every spliced net is then compared shape by shape with the routed database, and every joined net with its base wiring plus its branch.

Timing is read as the flow's final report reads it: the base's SDC, the flow's RC setup with `flow/top_final_rc.tcl`, the kit's extraction, and the SPEF read once for each corner. Every endpoint that a path through a changed net reaches is reported for the ECO and for the base.

The record step fails on any of these:

- a cell added, removed, resized or moved, or a change in the top's pins
- a net outside the change whose DEF entry differs from the base's, or any change in the special nets
- new or lost wiring or vias on a layer outside the routed range and the pins' M1, and any change on V7, M8, V8, M9 or V9
- a GDS top cell that places other cells, or a child cell that differs
- a route violation or an unrouted changed net
- negative slack at an endpoint of the change, or more slew or capacitance violations than the base

## Files

| File | Contents |
| --- | --- |
| `eco/lumi_mask/change.txt` | the change (format in its header), generated |
| `eco/lumi_mask/make_change.py` | writes the change file, after checking every term above in the routed netlist |
| `eco/lumi_mask/spare_map.txt` | spares chosen by `eco/choose_spares.py`, generated |
| `eco/apply_change.py` | applies a change file and a spare map to the routed netlist, and writes the pin moves for the layout |
| `eco/eco_report.py` | the layout record and its checks |
| `eco/lumi_mask/scope.py`, `scope_gold.sv`, `gold.ys`, `equiv.ys`, `prove.sh` | the equivalence check |
| `eco/tests/apply_change/`, `eco/tests/choose_spares/` | bad change files and maps, and the chooser's test inputs |
| `flow/eco_*` | the layout steps above |

## Running

You rebuild and check the change with these targets. The routed base is read from `build/flow/results/asap7/pcc_top/base` (made by `make top-final`) and the spare list and partition view from `build/views` (made by `make views`); set `ECO_TOP_RESULTS` and `ECO_VIEWS` for another build.

| Target | Does |
| --- | --- |
| `make eco-lumi-change` | regenerates the change file and the spare map from the routed top |
| `make eco-lumi-netlist` | writes `build/eco/pcc_top_lumi_mask.v` and its pin moves |
| `make eco-lumi-prove` | proves the patched netlist and requires the unpatched top to fail |
| `make eco-apply-test` | requires each bad change in `eco/tests/apply_change` to be refused for its own fault |
| `make eco-choose-test` | runs the chooser on its test inputs and requires the bad map to be refused |
| `make eco-lumi-route` | pin moves, hold, route and splice |
| `make eco-lumi-timing` | the timing of the ECO and of the base |
| `make eco-lumi-final` | the flow's final report and GDS on the variant |
| `make eco-lumi-compare` | the record and its checks |

Each layout step runs only when the content of its inputs or its settings changed, as the flow's stages do, and every OpenROAD run takes four threads, because the router repeats its result only at a fixed thread count. A step's log is in `build/flow/runs/eco.lumi_mask.STEP.log`, and the tools' own logs in `build/flow/logs/asap7/pcc_top/lumi_mask`. `ECO_VARIANT` names another variant for a trial beside the main one.

## Equivalence

The proof covers the next-state logic of every flip-flop of `u_top_regs` and `u_lumi_adder` and of the eight mask flip-flops, against `pcc_top_regs` and `pcc_lumi_adder` from the patched RTL (read with `read_slang`). The gold side is the RTL after `proc`, `flatten`, `opt` and `opt_dff -sat`. The gate side is cut out of the netlist by `scope.py`. Each flip-flop becomes a register named after the RTL register bit it implements, and its D cone is copied cell by cell with the cell functions from the ASAP7 SS liberty files (LVT and SLVT, because the routed top contains both). The registers are paired by name in `equiv_make`, and `equiv_simple`, `equiv_induct` and `equiv_status -assert` must prove every pair. Because the mask is stored true, its flip-flops pair with `u_top_regs.lumi_mask` without an inversion.

Note these limits of the proof:

- Every clock pin is tied to one clock and SE to 0, so the clock tree, the scan chains and test mode are not covered.
- A cone that leaves the scope is followed only through buffers and inverters to a scope input (the write data is taken from the ring node's flip-flops this way). Any other source becomes an extra input, which fails the proof.
- `reg_status[1]` is constant 0 in the RTL and has no flip-flop in the netlist, so it is tied to 0 on the gate side.
- The rest of the top (ring node, timebase, framer, reset distribution) is not compared. The patch does not change their cells, which `apply_change.py` enforces by refusing to move a pin that the change file does not disconnect.
- The proof reads the patched netlist written by `apply_change.py`, not the layout. The layout's connectivity is the same pin moves applied to the database, and `eco/eco_report.py` compares its cells with the base's.

## Results

These runs were made on the routed top of release 1.3 with Yosys 0.69 and the installed OpenROAD, at 4 threads.

| Netlist | Pairs | Proven | Result |
| --- | --- | --- | --- |
| patched (`build/eco/pcc_top_lumi_mask.v`) | 313 | 313 | equivalent |
| routed top, unpatched | 313 | 239 | not equivalent: `lumi_mask` (register and port), `reg_status[0]` (register and port), `count_clusters`, `count_truncated` |

The layout (`make eco-lumi-compare`, run lumi-mask-3) routes clean on M2 to M4 in the second round, after four held nets are released. Its record is `build/eco/lumi_mask/record.md`.

| Figure | Base | ECO |
| --- | --- | --- |
| cells added, removed, resized or moved | | 0 |
| nets outside the change with another DEF entry | | 0 |
| joined nets kept with a branch, nets routed again | | 36, 94 |
| route violations | | 0 |
| layers changed in the DEF and the GDS | | M1 to M4, V1 to V3 |
| M5 to M9, V4 to V9, grid | | unchanged |
| setup at SS, whole top | +78.1 ps | +78.1 ps |
| setup at SS, through the change | | +108.2 ps at `reg_read_data[7]` |
| hold at FF, whole top | -2.0 ps at `u_partition_5/hit_in_data[55]` | -2.0 ps, same pin |
| hold at FF, through the change | | +8.4 ps at `reg_read_data[3]` |
| slew violations | 0 | 0 |
| capacitance violations | 0 | 0 |
| worst slew on a net of the change, SS | | 277 ps on `eco_read_n` at group 5 |
| slew of `u_packet_framer/net2796`, SS | 203 ps | 210 ps |

The hold of -2.0 ps at `u_partition_5/hit_in_data[55]` is the base's own and is the same in the variant. The change's sign-off configuration passes `electrical`, `slack`, `frozen` and `equiv` on this layout. Its `routing` check (the spacing between new and held wires) and `drc` were not run on it.
