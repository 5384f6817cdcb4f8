# Citadel-PCC

Citadel-PCC is the pixel luminosity concentrator core, built in ASAP7 at
881.7 MHz. Eight hardened cluster-counting partitions each take one 64-bit
hit word per cycle from the west, put the hits back in crossing order in a
16-crossing reorder window, flag the first hit of each cluster and send the
hits east. Shared logic in the top's east strip sums the per-crossing
cluster counts into a luminosity stream, reads out the per-crossing
histograms in CRC-32 packets, and masters a daisy-chained register ring.
Each partition holds 9 SRAM macros, 72 in all.

<img src="runs/images/top_final.png" alt="Routed top, release run 5: eight partitions in a column, the shared logic in the east strip" width="160">

Release 1.0 is commit `74888e9`, built and signed in
release run `release-5` (`runs/release-5.rst`). The installed sign-off
command gives **SIGNOFF PASS** for both levels, `pcc_partition` and
`pcc_top`, and `signoff run --release` passes for both (29 and 30 checks passed,
`record` among them). The run built the whole partition and the top up to
detailed routing from an empty build folder at `0e01179`. The top's ECO,
its final steps and every sign-off step and own check then ran again at
`8d021cd`, which changes only the ECO's clock trims, with the earlier
stages kept by their content hash, and `74888e9` then set the top's
placement margin of correlation record 2, which enters no stage. Release
run `release-6` repeats the whole of `make signoff` from an empty build
folder at `74888e9` (`runs/release-6.rst`): both levels SIGNOFF PASS
again, every figure is the same, and its recorded `runs/signoff.csv` is
the same file.

Three items of the specification stay open and are listed in
`signoff/pending`, each with its figure, cause and attempts: the
partition's outline is 2.45:1 against about 3:1 (the memories fix its
height, and 3:1 would break the die area goal); 85 of the 1,000 worst
paths of correlation record 1 stay outside 5% of the extraction by their
data path (total capacitance holds); and the top has more own instances
than planned (inside its limit). Each figure below names the run that made
it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1 hit per cycle per partition (1000 per 1000 cycles) | 1000 (partition and top benches) | `signoff run --only bench`, run `workload` |
| Window latency | first hit within 7 cycles of the deadline | 7 at the top's east pins (4 without lag) | top bench run `workload` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; `--release` 29 passed | release-5 |
| Setup at SS, partition | 1.134 ns, 35 ps uncertainty, 5% OCV | WNS +130.0 ps at sign-off, every mode and corner | release-5 |
| Hold at FF, partition | 8 ps uncertainty | +17.0 ps at sign-off | release-5 |
| Static IR drop, partition | 0.6% of the 2.5% | 0.35% (VDD) and 0.39% (VSS) | release-5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, `levels`, `drc`, `lvs`, `ir`, `equiv` and `rtl` among them; `--release` 30 passed | release-5 |
| Setup at SS, top | 1.134 ns | WNS +65.6 ps at sign-off, every mode and corner | release-5 |
| Hold at FF, top | 8 ps uncertainty | +14.2 ps at sign-off, every mode and corner | release-5 |
| Flat timing across the hierarchy | every mode and corner met | pass: setup +42.6 ps at SS, hold +9.6 ps at FF | `make flat-timing`, release-5 |
| Static IR drop, top | 1.9% of the 2.5% | 1.65% (VDD) and 1.82% (VSS) from the bump feed points, sign-off `ir` | release-5 |
| Power at SS, sustained workload | (recorded) | 477.99 mW for the block, 59.30 mW a partition copy | sign-off `power`, release-5 |
| Correlation record 1 | total net capacitance and each of the 1,000 worst setup paths (data path) within 5% of the extraction | total capacitance +1.97%; 85 paths outside 5%, worst -25.84%, mean error 2.87% (listed) | `make correlation-rc`, release-5 |
| Correlation record 2 | each stage within 25 ps of sign-off | partition +6.7, +15.5 and +18.7 ps; top -1.9, -4.9 and +5.9 ps (placement, clock tree, global route) | `make correlation-margins`, release-5 |
| Partition utilization | 52% at the start | 52.1% | `make level-targets`, release-5 |
| Partition outline | about 3:1 | 2.45:1 (211.3 x 86.4 um), see the specification's Floorplan (listed) | release-5 |
| Top outline | about 1:2.5, channels at most 10 um | 1:2.50 (296.8 x 742.0 um), channels 5.33 to 5.64 um | `make level-targets`, release-5 |
| Clock skew and insertion | 113.4 ps and 567 ps on clk_core | partition 91.0 ps, 207.1 to 298.1 ps; top 106.8 ps over its own and the partitions' registers (102.7 ps over the partitions'), 408.6 to 515.4 ps, with OCV derates | `make level-targets`, release-5 |
| Partition size | 25,000 estimated, 50,000 limit | 20,988 cells routed besides the 9 memories (13,590 of them from synthesis; fill apart) | `make instance-counts`, release-5 |
| Top's own size | 7,000 synthesized cells planned, 28,000 limit | 22,220 own instances routed, 10,637 of them taps and end caps and 2,815 hold buffers (fill apart) | `make instance-counts`, release-5 |
| Scan | 7 + 1 chains a partition, threaded through the top | 8 chains shift through the routed top, through the RTL's 64 lockup latches (2,834 to 2,851 cells, 895 on clk_ring) | `make scan-shift`, release-5 |
| SLVT share | at most 32% of instances | 4.59% partition, 3.08% top (routed) | `make slvt-share`, release-5 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 and 19, top 26 and 17 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | partition 98.8% and 98.2%, top 98.2% and 96.8% | `signoff run --only coverage`, in CI |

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
