# Citadel-PCC

Citadel-PCC is the pixel luminosity concentrator core, built in ASAP7 at
881.7 MHz. Eight hardened cluster-counting partitions each take one 64-bit
hit word per cycle from the west, put the hits back in crossing order in a
16-crossing reorder window, flag the first hit of each cluster and send the
hits east. Shared logic in the top's east strip sums the per-crossing
cluster counts into a luminosity stream, reads out the per-crossing
histograms in CRC-32 packets, and masters a daisy-chained register ring.
Each partition holds 9 SRAM macros, 72 in all.

<img src="runs/images/top_final.png" alt="Routed top, release run 8: eight partitions in a column, the shared logic in the east strip" width="160">

Release 1.2 is commit `dc516a7`, built and signed in release run
`release-8` (`runs/release-8.rst`): `make signoff` in a fresh clone from
an empty build folder at that commit, at 8 threads. The installed sign-off
command gives **SIGNOFF PASS** for both levels, `pcc_partition` (28
passed) and `pcc_top` (29 passed, `levels`, `drc` and `lvs` among them),
and the project's own checks pass except the two listed below.
`signoff run --release` on the same databases passes at both levels
(partition 29 passed, top 30 passed); the top's first such run, beside the
plain sign-off, had been stopped in its `routing` check by the machine's
out-of-memory killer and was run again alone (`runs/release-8.rst`).
The stage margins in `flow/margins.mk` are that commit's and were set
before the run, from run margins-1 (`runs/margins-1.rst`), so the flow's
defaults are the ones that were signed off. Release 1.2 clocks the lockup
latches ahead at the top's detailed placement, so that the stage's
estimate holds within 25 ps of sign-off with a margin of 20 ps instead of
-160 ps, asks the top's ECO for 14 ps of hold instead of 20 ps (1,378 hold
buffers instead of 2,570), and takes the benches with tests for release
1.1's listed weaknesses (`runs/mutant-survivors.rst`). Release 1.1 is
commit `41f1535`, release run 7 (`runs/release-7.rst`), and release 1.0
commit `74888e9`, release runs 5 and 6.

The head of main adds spare cells to both levels for later changes in
metal alone (specification, Spare cells; `make spare-lists`,
`make instance-counts`). Run spares-1 (`runs/spares-1.rst`) built them:
the partition signs off (28 passed), and the top passes every check but
`drc`, which finds two M5 width markers at partition 1's clock delivery
buffer, where the delivery's rule of twice the minimum width met the kit's
rule against even multiples on a short piece. The delivery now takes three
times the minimum width on M5 and M7 (commit `2613cdf`; design review row
L9); run spares-2, a top rebuilt from placement at that commit, routed
with no violation and draws the same short piece at 72 nm, an odd multiple. Its
sign-off `drc` has not been run yet, and release 1.3 has not been made, so
the release figures below stay release 1.2's.

The head also holds the first parts of the luminosity mask, planned as a
change in metal on the top with those spares: the RTL, model and bench
patches with their bench runs (`make eco-bench`,
`make eco-tests-unpatched`) and the spare chooser (`make eco-choose-test`).
The change in metal itself is not made.

Three items of the specification stay open and are listed in
`signoff/pending`, each with its figure, cause and attempts: the
partition's outline is 2.45:1 against about 3:1 (the memories fix its
height, since a turned memory's pins could not be reached, and 3:1 would
break the die area goal); 72 of the 1,000 worst paths of correlation
record 1 stay outside 5% of the extraction by their data path (85 in
release 1.0; total capacitance holds); and the top has more own instances
than planned (inside its limit). Each figure below names the run that
made it.

The sign-off's power counts each memory twice: it adds the requirements'
3 mW or 2 mW to the memory's own Liberty power. The table gives both
figures, and the sign-off's static drop, computed at the higher power, is
pessimistic against the requirement.

Some mutants of the sign-off's draws stay alive because no port or
specified register shows them: in the partition, the histogram sweep's
order, the slot pointer's reset value, the ring node's frame capture, and
in the second draw two slot and drain registers that differ only for
boundaries closer than 22 cycles; in the top, two reset values that are
written before every read, the partitions' report gate during reset and,
in the second draw, bit 12 of the nibble counter (321 million cycles
away). The specification's Verification section gives the reason for
each, and `runs/mutant-survivors.rst` the runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1 hit per cycle per partition (1000 per 1000 cycles) | 1000 (partition and top benches) | `signoff run --only bench`, run `workload` |
| Window latency | first hit within 7 cycles of the deadline | 7 at the top's east pins (4 without lag) | top bench run `workload` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; `--release` 29 passed | release-8 |
| Setup at SS, partition | 1.134 ns, 35 ps uncertainty, 5% OCV | WNS +139.1 ps at sign-off, every mode and corner (the same in release-7) | release-8 |
| Hold at FF, partition | 8 ps uncertainty | +14.8 ps at sign-off (the same in release-7) | release-8 |
| Static IR drop, partition | 0.6% of the 2.5% | 0.35% (VDD) and 0.39% (VSS), at the sign-off's power | release-8 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, `levels`, `drc`, `lvs`, `ir`, `equiv` and `rtl` among them; `--release` 30 passed | release-8 |
| Setup at SS, top | 1.134 ns | WNS +80.0 ps at sign-off, every mode and corner (+78.7 in release-7) | release-8 |
| Hold at FF, top | 8 ps uncertainty | +12.3 ps at sign-off, every mode and corner (+19.2 in release-7, whose ECO repaired to 20 ps instead of 14) | release-8 |
| Flat timing across the hierarchy | every mode and corner met | pass: setup +70.7 ps at SS, hold +12.5 ps at FF (+72.1 and +13.1 in release-7) | `make flat-timing`, release-8 |
| Static IR drop, top | 1.9% of the 2.5% | 1.65% (VDD) and 1.82% (VSS) from the bump feed points, sign-off `ir` at the sign-off's power (pessimistic, see above) | release-8 |
| Power at SS, sustained workload | each 256x128 at 3 mW and each dual-port memory at 2 mW | 203.28 mW for the block and 24.93 mW a partition copy as the requirements count it; 478.26 mW and 59.30 mW at sign-off, which adds those figures to each memory's own Liberty power (478.32 and 59.30 in release-7) | `make power-count`, sign-off `power`, release-8 |
| Correlation record 1 | total net capacitance and each of the 1,000 worst setup paths (data path) within 5% of the extraction | total net capacitance +0.70% and signal nets +0.83% with the values in use (+0.95% and +0.99% with values refitted on the run); 72 paths outside 5%, worst -23.98% (`word[20]`), mean error 2.14% (the same in release-7; 85 in release-5; listed) | `make correlation-rc`, release-8 |
| Correlation record 2 | each stage within 25 ps of sign-off | partition +1.9, +2.2 and +2.2 ps; top +2.4, -1.5 and -0.7 ps (placement, clock tree, global route), with the margins set from run margins-1 before the release run (top placement margin 20 ps, was -160) | `make correlation-margins`, release-8 |
| Partition utilization | 52% at the start | 52.1% | `make level-targets`, release-8 |
| Partition outline | about 3:1 | 2.45:1 (211.3 x 86.4 um), see the specification's Floorplan (listed) | release-8 |
| Top outline | about 1:2.5, channels at most 10 um | 1:2.50 (296.8 x 742.0 um), channels 5.33 to 5.64 um | `make level-targets`, release-8 |
| Clock skew and insertion | 113.4 ps and 567 ps on clk_core | partition 79.5 ps, 206.7 to 286.2 ps; top 90.7 ps over its own and the partitions' registers (89.8 ps over the partitions'), 408.0 to 498.7 ps, with OCV derates (90.6 ps and 408.1 to 498.7 ps in release-7) | `make level-targets`, release-8 |
| Partition size | 25,000 estimated, 50,000 limit | 21,424 cells routed besides the 9 memories (fill apart) | flow report, release-8 |
| Top's own size | 7,000 synthesized cells planned, 28,000 limit | 20,849 own instances routed, 10,637 of them taps and end caps and 1,378 hold buffers (fill apart; 22,041 and 2,570 in release-7) | `make instance-counts`, release-8 |
| Scan | 7 + 1 chains a partition, threaded through the top | 8 chains shift through the routed top, through the RTL's 64 lockup latches (2,834 to 2,852 cells, 895 on clk_ring) | `make scan-shift`, release-8 |
| SLVT share | at most 32% of instances | 4.87% partition, 3.61% top (routed) | `make slvt-share`, release-8 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 and 19; top 27 and 19 by its own bench (release-7: 27 and 19; 26 and 19) | sign-off `mutants`, release-8 |
| Coverage | 90% of lines and branches | partition 99.2% and 98.6%, top 99.8% and 99.5% by its own bench | `signoff run --only coverage`, in CI |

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
| `make power-count` | power with each memory at the requirements' 3 mW or 2 mW, from both levels' sign-off instance tables, beside the sign-off's figure |
| `make level-targets` | utilization, outline, channels, clock skew and insertion delay at each level, at SS or at the corner that `PCC_TARGETS_CORNER` names |
| `make correlation-rc`, `make correlation-margins` | the two correlation records |
| `make integration-tables PCC_TABLES_RUN=NAME` | measures the integration guide's tables again on a build folder (`PCC_TABLES_BUILD`, default `build`) and writes each as a reStructuredText file in `build/checks_own/integration`; a missing database, report or log, or a figure it cannot read, fails the target |
| `make survivor-proofs` | SymbiYosys proofs that the partition's second-draw mutant survivors 90 and 104 change no output of their module while boundaries are at least 22 cycles apart; a time-out or an undecided proof fails |
| `make cases` | the directed test cases, from the reference models |
| `make eco-source`, `make eco-bench`, `make eco-tests-unpatched` | the luminosity mask planned as a change in metal on the top (`LUMI_MASK`, specification, Registers of the top): a copy of `rtl/`, `model/`, `tb/` and `tests/` in `build/eco/source` with the patches of `eco/lumi_mask/` applied and the top's cases written by the patched model; the top's bench on that copy (12 runs, `lumi_mask` new); and the patched bench on the frozen RTL, where `lumi_mask` and `ring` must fail and the rest pass. The change in metal itself is not made yet |
| `make eco-choose-test` | the spare chooser of that change (`eco/choose_spares.py`) on the hand-written inputs in `eco/tests/choose_spares`: it picks by kind, clock and distance, and must refuse a bad map for a flip-flop on `clk_ring` taken for a `clk_core` register, a spare of the wrong kind and a spare taken twice |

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
