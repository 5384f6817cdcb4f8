Surviving mutants: tests and results
====================================

Release run 5's ``mutants`` check passed its thresholds at both levels and
left eleven mutants alive. Each was applied by hand to a scratch copy of the
RTL, outside the repository, and the benches were run on it with the
sign-off's Verilator flags. Where a test could tell the mutant apart, the
test was added and seen to fail on the mutant. The RTL and the draw are
unchanged, so both draws hold the same mutants as in release run 5. The
reasons for the mutants that no test reaches are in the specification's
Verification section.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Now
     - Test, or why no port shows it
   * - partition 14
     - module counter write data bit 26 stuck at 0
     - caught (below)
     - ``counter_wrap``: a back-door load carries the count across bit 26
   * - partition 15
     - ``sweep_address[6]`` inverted
     - survives
     - the sweep writes the same words with 0 in another order and ends
       in the same cycle; ``reset_start`` reads every bin after it
   * - partition 24
     - slot pointer's reset value, bit 2 inverted
     - survives
     - a fixed permutation of the reorder rows, seen only at the memories'
       pins
   * - partition 106 (control)
     - core side captures the frame in every idle cycle
     - survives
     - differs only if the frame changes during a 73 ns counter wait,
       which a minimum ring reset cannot reach; ``reset_counter`` covers
       the window
   * - top 0
     - reset value of ``next_orbit_early`` inverted
     - survives
     - written two cycles before every read
   * - top 6, 111 (control)
     - report gate enable during reset
     - survive
     - change only partition ports that the top ignores; the partition
       bench catches the same change
   * - top 17
     - ``count_valid`` never reset
     - survives
     - the partitions' ``xcnt_valid`` is already 0 in the last cycle of
       the adder's reset
   * - top 21
     - clock of ``scan_lockup_7.u_chain_6`` inverted
     - caught (below)
     - the top's own ``+scan_shift`` run from an all-ones start
   * - top 92 (control)
     - ``read_ring`` stuck at 0 in ``expire``
     - caught
     - ``busy``: the read whose first free cycle is r + 64 must be served
   * - top 95 (control)
     - frame's last-word test stuck at 1
     - caught
     - ``ring``: the time-out read of partition 3 carries a done-looking
       write word

The failing lines on the mutants, from the scratch runs:

.. code-block:: text

   m92  FAIL ring cycle 1320: partition 6 read free at r + 64 answered 1 status 2 data 0, expected 0 and 9436
   m95  FAIL ring cycle 9344: time-out read of partition 3 answered 0 status 0 after 4294967279 cycles
   m21  FAIL 2.5 ns: scan_out[6] = 1 with its clock 0, expected 0
   m23  scan_out[2] = 1 in every sample, 400 failures (seed-2 draw)

The new reset cases were also seen to fail on designs broken on purpose
(a sweep that stops one word early, a ring node without the reset of its
request), and the partition's random-start run fails when the simulator
does not give it a random start.

Mutants check
-------------

``signoff run --only design,bench,coverage,mutants`` on the working tree
with the new tests (``excerpts/mutants-partition.txt``,
``excerpts/mutants-top.txt`` and ``excerpts/mutants-top-shift.txt``):

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release run 5
     - Now
   * - partition, all
     - 27 of 30
     - 27 of 30 (survivors 14, 15, 24)
   * - partition, control
     - 19 of 20
     - 19 of 20 (survivor 106)
   * - partition, seed 2, all
     - 28 of 30
     - 30 of 30, with the new cluster patterns (row and column wrap,
       back-to-back crossings)
   * - top, all
     - 26 of 30
     - 27 of 30 with the extra bench (survivors 0, 6, 17); 26 of 30 by the
       top's own bench, which is what counts at a release
   * - top, control
     - 17 of 20
     - 19 of 20 (survivor 111)
   * - top, seed 2
     - 29 of 30, 19 of 20
     - 30 of 30 (23 caught by the extra bench), 19 of 20 (survivor 100, a
       nibble counter bit that needs 321 million cycles)

Coverage rose from 98.8% to 99.2% of lines and from 98.2% to 98.6% of
branches in the partition, and in the top from 98.2% to 99.8% and from
96.8% to 99.7% with the extra bench (99.1% and 98.7% by the top's own
bench). Part of the top's gain comes from the random-start runs, which
reach state machine defaults before the reset acts, without a check of
their outputs. The bench runs stay far inside 40 s (about 1 s in the
partition, 11 s in the top). Both new random-start runs and the ``busy``
run also passed the sign-off's ``gatesim`` on release run 6's netlists
(partition 20 of 20 items on a trial's netlists, top 18 of 18).

Not run: ``make scan-path-rtl`` after these changes (no RTL changed).
Weaknesses that stay: the ``busy`` test locks ``clk_core`` at 1.25 ns and
says nothing about the limit at 1.134 ns; no run compares the top's outputs
in the two cycles after ``rst_core_n`` falls; the extra bench sees only the
latches after partition 7.

Tests for the weaknesses of release 1.1
---------------------------------------

Release 1.1 listed four weaknesses of its benches. Each has a test now,
and each test was seen to fail on a scratch copy of the RTL, outside the
repository, built and run with the sign-off's Verilator command lines.

The partition's ``counter_wrap`` run reaches mutant 14 through a back-door
load in the module counter memory's model (``fakeregfile_64x64``, given by
plusargs, described in the specification's Verification section). It loads
module 21's hit and cluster counts with 2^26 - 16 and 2^26 - 4 after the
reset sweep and sends 119 hits with 101 cluster starts, then loads
2^32 - 16 and 2^32 - 4 and sends 126 hits with 107 cluster starts. The ring
reads give 0x04000067 and 0x04000061 after the first burst and 0x0000006e
and 0x00000067 after the second. Without its plusargs the model loads
nothing, and the other ten runs print what they printed before. The run
takes 0.11 s, and it passed ``gatesim`` on a synthesized partition netlist
from all four starts.

At the top, the case generator now gives the outputs of the cycle in which
``rst_core_n`` falls and of the two after it from a model copy that does
not see the reset, and a signature check closes on each side of those
three cycles. Every run also checks the ring master's handshake and that
each valid-only output is 0 without its valid. Two new runs check the busy
limit at 1.134 ns against the ring's 20 ns, with the ring clock started
7.7013 ns and 13.1197 ns after ``clk_core``. All 48 limit reads of each run
were taken at a phase where r is known. The same two runs first shift every
chain for 1,024 cycles (``+scan_shift``), from an all-ones start and from a
random start, so that the top's own bench, which a release judges, checks
the lockup latches after partition 7. The latches after partitions 0 to 6
drive only the partitions' ``scan_in``, which the partition's RTL does not
read, so no bench of the RTL can see them and a mutant on one changes no
output; ``make scan-path-rtl`` checks them.

The failing lines:

.. code-block:: text

   m14        BENCH FAIL counter_wrap: case counter_wrap cycle 4937: read of 012a gave status 0 data 00000067, model 0 data 04000067
   m14        BENCH FAIL counter_wrap: case counter_wrap cycle 21604: read of 012a gave status 0 data f800006e, model 0 data 0000006e
   m21        FAIL scan shift 2.5 ns: scan_out[6] = 1 with its clock 0, the RTL's chain ends in 0
   reset      FAIL cycle 22002: hit_out signature 422ca541, model 9e4f7ac2 (cycles 22000 to 22002)
   ready      FAIL ring cycle 1252: ring_req_ready is 0 with no request out in a core reset
   lumi_bx    FAIL cycle 5: lumi_bx 3548 lumi_clusters 0 lumi_truncated 0 without lumi_valid
   limit 62   FAIL ring cycle 2699: partition 0 read free at r + 64 (r = take + 109) answered 1 status 2 data 0, expected 0 and 27328

"reset" feeds the top's own logic from the distribution register, one
register short, which the bench of release 1.1 passed. "ready" gates the
master's ready with the core reset, "lumi_bx" keeps the reported crossing
between pulses, and "limit 62" is the counters' last wait with bit 0
inverted, which also fails the locked run. Two stitched stand-ins
(inverting flip-flop chains after the latches) take the stitched branch of
the scan test and pass.

The mutants check was run with ``signoff run --only mutants`` on each
level, each with its own ``--out``, in both draws, on working trees equal
to the committed benches (the top's before the counter memory's back-door
was added, which does nothing without its plusargs):

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release 1.1
     - Now
   * - partition, all
     - 27 of 30 (survivors 14, 15, 24)
     - 28 of 30 (survivors 15, 24; mutant 19 proved to change no output
       and replaced)
   * - partition, control
     - 19 of 20 (survivor 106)
     - 19 of 20 (survivor 106)
   * - partition, seed 2, all
     - 30 of 30
     - 30 of 30
   * - partition, seed 2, control
     - not recorded
     - 18 of 20 (survivors 90 and 104, the same on release 1.1's benches)
   * - top, all, by the top's own bench
     - 26 of 30 (27 with the extra bench)
     - 27 of 30 (survivors 0, 6, 17)
   * - top, control
     - 19 of 20 (survivor 111)
     - 19 of 20 (survivor 111)
   * - top, seed 2, all, by the top's own bench
     - 29 of 30 (30 with the extra bench)
     - 30 of 30
   * - top, seed 2, control
     - 19 of 20 (survivor 100)
     - 19 of 20 (survivor 100; 103 set aside by the command's scan-mode
       rule)

The extra bench (``tb/pcc_top_shift_tb.sv``) caught no mutant that the
top's own bench missed in either draw, so it was removed, which also
shortens the mutants check in CI. Coverage by the top's own bench alone rose from 99.1% to
99.8% of lines and from 98.7% to 99.5% of branches. The top's eleven runs
take 10.6 s one after the other and the partition's eleven 1.25 s.

The partition's seed-2 survivors 90 and 104 change a register only in
cycles in which nothing reads it, as long as the boundaries come 22 cycles
apart, the only spacing that the interface defines. The seed-2 mutants list
gives them as below, and ``signoff run signoff/pcc_partition.toml --only
mutants --seed 2`` on this tree left the same two.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 90 (control)
     - ``pcc_slot_manager.sv``, line 44
     - ``boundary`` inverted as the condition of ``valid`` alone, so the
       closed slot's valid bit is set in each working cycle without a
       boundary instead of at the boundary
   * - 104 (control)
     - ``pcc_drain.sv``, line 119
     - bit 1 of the value that the else branch gives ``boundary_age``
       (Yosys's ``$mux``, pin A) stuck at 1, so the age reads 1, 2, 3, 6, 7,
       10 and so on after a boundary

Each was applied to a scratch copy, and all 11 runs pass on both. A scratch
copy that kept the design's register beside the mutant's found them equal
wherever the mutant's is read (90: the closing slot's valid in every cycle
of the 11 runs, 11,791 boundaries; 104: all 31 pending starts, at ages 1 to
3).

The formal proofs of the same, which were first run in a scratch folder and
not kept, are now ``make survivor-proofs`` (``scripts/survivor_proofs.sh``).
The script patches copies of the slot manager and the drain in
``build/survivor_proofs/``, puts each module beside its mutant with shared
inputs, and asserts that every output is equal in both copies in every
cycle. Lemmas that make this inductive are asserted with it and proven in
the same run. Each proof runs abc pdr beside k-induction with yices and
takes the first answer, with a time-out of 900 s. A cover run for each
survivor shows that the assumptions still allow the cases that matter. A
time-out, an undecided engine or a result that cannot be read is a failure.
The run on this tree (``excerpts/survivor-proofs.txt``):

.. list-table::
   :header-rows: 1

   * - Survivor, property
     - Checks
     - Result
     - Time
   * - 90, outputs
     - every output of ``pcc_slot_manager`` equal in both copies, with the
       lemmas that the valid bits differ only at the closed slot and that
       the mutant's closed slot is set after a working cycle without a
       boundary
     - proven (abc pdr)
     - 26.2 s
   * - 90, reach
     - covers of a second boundary and of a boundary that finds the
       mutant's closed slot set before the design's
     - both reached by step 22
     - 2.0 s
   * - 104, start lag
     - the design's drain alone starts a pending slot at a boundary age of
       1 to 3
     - proven (5-step k-induction)
     - 0.7 s
   * - 104, outputs
     - every output of ``pcc_drain`` equal in both copies, with the lemmas
       that the boundary ages agree up to 3 and that a pending slot waits at
       an age of 1 to 3
     - proven (abc pdr)
     - 3.5 s
   * - 104, reach
     - covers of a pending start at lag 3 and of a boundary age that
       differs
     - both reached by step 27
     - 1.2 s

The proofs state the interface at the module's inputs. Boundaries come at
least 22 cycles apart, also across a core reset, and none falls in the
first working cycle after a core reset, which the partition's port register
gives because it clears the boundary while the core reset is low. Both
copies start from the same arbitrary state with the core reset low in the
first cycle. Later resets, ``scan_en`` and the other inputs are free, so
they stand for any behaviour of the rest of the partition. The drain's
clock gate cell is modelled as a wire. The bypass register then loads in
every cycle, but the drain reads it only in the cycle after a load that the
real gate also makes.

The proofs leave out the rest of the partition, which sees each module only
at its ports. The port register that makes the boundary from ``bx_start``
was read in the RTL, not proven. The state before the first core reset and
the netlists are not covered. The patches follow the mutants list's
wording.

The check fails on bad inputs. With boundaries 21 cycles apart (``make
survivor-proofs PCC_SURVIVOR_SPACING=21``) survivor 104 fails both proofs,
because the design's drain then starts a pending slot at a boundary age of
4, 27 cycles into the trace, where the mutant reads 6. Without the lemmas
(``--no-lemmas``) abc pdr finds the drain's read enable different after 46
cycles, in 802 s. Survivor 90 stays proven at 21 cycles and also at 2. It
fails with boundaries in consecutive cycles (``--spacing 1``), where the
closing slot's valid differs after 18 cycles without the lemmas, and with a
boundary in the first working cycle after a reset
(``--first-cycle-boundary``), where it differs after 30 cycles with
``--spacing 2`` and without the lemmas. The port register never makes a
boundary in that cycle, and the reference model refuses any spacing but 22,
whose outcome the interface leaves open. Survivor 90 without the lemmas and
with a 30 s time-out ends undecided at PDR frame 104, which the script
reports as UNKNOWN and FAIL.

The top's seed-2 survivor 100 holds bit 12 of the nibble counter at 0,
which shows only in nibble 4,096, 321 million cycles after a reset.

Not run with these benches before the release run: ``gatesim`` on final
netlists, ``make scan-path-rtl`` (no RTL changed) and ``make scan-shift``.
