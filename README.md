# Citadel-PCC

Citadel-PCC is the pixel luminosity concentrator core, built in ASAP7 at
881.7 MHz. Eight hardened cluster-counting partitions each take one 64-bit
hit word per cycle from the west, put the hits back in crossing order in a
16-crossing reorder window, flag the first hit of each cluster and send the
hits east. Shared logic in the top's east strip sums the per-crossing
cluster counts into a luminosity stream, reads out the per-crossing
histograms in CRC-32 packets, and masters a daisy-chained register ring.
Each partition holds 9 SRAM macros, 72 in all.

<img src="runs/images/top_final.png" alt="Routed top, release run 7: eight partitions in a column, the shared logic in the east strip" width="160">

Release 1.1 is commit `41f1535`, built and signed in release run
`release-7` (`runs/release-7.rst`): `make signoff` in a fresh clone from
an empty build folder at that commit, at 8 threads. The installed sign-off
command gives **SIGNOFF PASS** for both levels, `pcc_partition` (28
passed) and `pcc_top` (29 passed, `levels`, `drc` and `lvs` among them),
and the project's own checks pass except the two listed below.
`signoff run --release` passes at the partition (29 passed, `record`
among them); the top's had not finished when the run was recorded. The commits
after `41f1535` hold records and documents, and the stage margins set from
the run, which repair nothing at its slacks (`runs/release-7.rst`). Release 1.1 takes the
partition whose hit inputs cross the memories as straight wires between
the power straps and whose high-fanout nets are split into local groups
(`runs/partition-source.rst`), with the wire values refitted to it, and
the benches with tests for the mutants that release 1.0 left alive
(`runs/mutant-survivors.rst`). Release 1.0 is commit `74888e9`, release
runs 5 and 6 (`runs/release-5.rst`, `runs/release-6.rst`).

Three items of the specification stay open and are listed in
`signoff/pending`, each with its figure, cause and attempts: the
partition's outline is 2.45:1 against about 3:1 (the memories fix its
height, and 3:1 would break the die area goal); 72 of the 1,000 worst
paths of correlation record 1 stay outside 5% of the extraction by their
data path (85 in release 1.0; total capacitance holds); and the top has
more own instances than planned (inside its limit). Each figure below
names the run that made it.

Some mutants of the sign-off's draw stay alive because no port or
specified register shows them: in the partition, bit 26 of a module count
(67 million cycles away), the histogram sweep's order, the slot pointer's
reset value and the ring node's frame capture; in the top, two reset
values that are written before every read and the partitions' report gate
during reset. The lockup latch clock after partition 7 is caught only by
the scan shift bench, an extra bench that does not count at a release.
The specification's Verification section gives the reason for each, and
`runs/mutant-survivors.rst` the runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1 hit per cycle per partition (1000 per 1000 cycles) | 1000 (partition and top benches) | `signoff run --only bench`, run `workload` |
| Window latency | first hit within 7 cycles of the deadline | 7 at the top's east pins (4 without lag) | top bench run `workload` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | release-7 |
| Setup at SS, partition | 1.134 ns, 35 ps uncertainty, 5% OCV | WNS +139.1 ps at sign-off, every mode and corner (+130.0 in release-5) | release-7 |
| Hold at FF, partition | 8 ps uncertainty | +14.8 ps at sign-off (+17.0 in release-5) | release-7 |
| Static IR drop, partition | 0.6% of the 2.5% | 0.35% (VDD) and 0.39% (VSS) | release-7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, `levels`, `drc`, `lvs`, `ir`, `equiv` and `rtl` among them | release-7 |
| Setup at SS, top | 1.134 ns | WNS +78.7 ps at sign-off, every mode and corner (+65.6 in release-5) | release-7 |
| Hold at FF, top | 8 ps uncertainty | +19.2 ps at sign-off, every mode and corner (+14.2 in release-5) | release-7 |
| Flat timing across the hierarchy | every mode and corner met | pass: setup +72.1 ps at SS, hold +13.1 ps at FF (+42.6 and +9.6 in release-5) | `make flat-timing`, release-7 |
| Static IR drop, top | 1.9% of the 2.5% | 1.65% (VDD) and 1.82% (VSS) from the bump feed points, sign-off `ir` | release-7 |
| Power at SS, sustained workload | (recorded) | 478.32 mW for the block, 59.30 mW a partition copy (477.99 and 59.30 in release-5) | sign-off `power`, release-7 |
| Correlation record 1 | total net capacitance and each of the 1,000 worst setup paths (data path) within 5% of the extraction | total capacitance +0.95%; 72 paths outside 5%, worst -23.98% (`word[20]`), mean error 2.14% (85, -25.84% and 2.87% in release-5; listed) | `make correlation-rc`, release-7 |
| Correlation record 2 | each stage within 25 ps of sign-off | partition +1.9, +12.2 and +12.2 ps; top -14.4, -5.2 and +5.5 ps (placement, clock tree, global route); with the margins then set from this run +1.9, +2.2, +2.2 and +0.6, -0.2, +0.5 ps | `make correlation-margins`, release-7 |
| Partition utilization | 52% at the start | 52.1% | `make level-targets`, release-7 |
| Partition outline | about 3:1 | 2.45:1 (211.3 x 86.4 um), see the specification's Floorplan (listed) | release-7 |
| Top outline | about 1:2.5, channels at most 10 um | 1:2.50 (296.8 x 742.0 um), channels 5.33 to 5.64 um | `make level-targets`, release-7 |
| Clock skew and insertion | 113.4 ps and 567 ps on clk_core | partition 79.5 ps, 206.7 to 286.2 ps; top 90.6 ps over its own and the partitions' registers (89.9 ps over the partitions'), 408.1 to 498.7 ps, with OCV derates (106.8 ps and 408.6 to 515.4 ps in release-5) | `make level-targets`, release-7 |
| Partition size | 25,000 estimated, 50,000 limit | 21,424 cells routed besides the 9 memories (fill apart) | flow report, release-7 |
| Top's own size | 7,000 synthesized cells planned, 28,000 limit | 22,041 own instances routed, 10,637 of them taps and end caps and 2,570 hold buffers (fill apart) | `make instance-counts`, release-7 |
| Scan | 7 + 1 chains a partition, threaded through the top | 8 chains shift through the routed top, through the RTL's 64 lockup latches (2,834 to 2,852 cells, 895 on clk_ring) | `make scan-shift`, release-7 |
| SLVT share | at most 32% of instances | 4.87% partition, 3.49% top (routed) | `make slvt-share`, release-7 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 and 19; top 26 and 19 by its own bench (27 with the scan shift bench) | sign-off `mutants`, release-7 |
| Coverage | 90% of lines and branches | partition 99.2% and 98.6%, top 99.8% and 99.7% with the scan shift bench | `signoff run --only coverage`, in CI |

## Using it

You need the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage and mutants of both levels, the partition flow through placement with its floorplan and constraint checks, the early sign-off of both levels, the reset X simulation, the top's scan path simulation and the SLVT share |
| `make signoff` | both levels from RTL to GDS, their hand-off views, the sign-off command on each, partition first, and the project's own checks; it takes hours and runs outside CI |
| `make partition-final`, `make partition-views` | the partition to GDS, through the ECO stage (`make partition-eco`) that repairs slew and hold against the routed partition's own extraction, and its hand-off views (LEF, Liberty and SPEF a corner, netlist, SDC) one corner a session |
| `make views PCC_RUN_NAME_partition=NAME PCC_RUN_NAME_top=NAME` | both levels' hand-off set in `build/views` (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the mode SDCs and the technology lists) with a manifest naming each file's sha256, the commit and the runs; the packed views are checked in openroad |
| `make top-final` | the top to GDS on the partition's routed views, through the ECO stage (`make top-eco`) that balances the partitions' clocks, keeping their pins' spread narrow, and repairs slew and hold against the routed top's own extraction |
| `make top-clock-offsets PCC_OFFSET_RUN=NAME` | measures on a finished top how much later extraction puts each partition's clock than the clock tree step's estimate, and writes `flow/top_clock_offsets.tcl` for the balance |
| `make scan-shift`, `make scan-path-rtl`, `make reset-x-rtl`, `make reset-x-netlist`, `make slvt-share` | scan shift through every chain, the lockup latches between the partition copies in the RTL, the four-state reset simulation, the SLVT share |
| `make flat-timing` | the whole hierarchy in sta, every mode and corner, each copy with its own parasitics |
| `make level-targets` | utilization, outline, channels, clock skew and insertion delay at each level, at SS or at the corner that `PCC_TARGETS_CORNER` names |
| `make correlation-rc`, `make correlation-margins` | the two correlation records |
| `make cases` | the directed test cases, from the reference models |

Every stage keeps its database under `build/flow` and runs again only when
the content of its inputs changes. Runs repeat exactly only at a fixed
thread count; the recorded runs used `PCC_CORES=8`, which `make signoff`
sets. The stage setup margins are flow defaults in `flow/margins.mk`, and
the wire values used before routing are in `flow/layer_rc.tcl`, written by
`make correlation-rc`.

Where the sign-off command cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the project's
own check named there stands in.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, the integration guide, the design review |
| `rtl/` | SystemVerilog: `common/` wrappers and the ring node, `partition/`, `top/` |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference models, directed cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the flow's settings and hooks, the technology set-up and own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table, run records, pictures and report excerpts |
