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
     - survives
     - needs 2^26 hits of one module, 67.1 million cycles; the counters
       are read-only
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
     - caught by the extra bench
     - ``tb/pcc_top_shift_tb.sv`` from an all-ones start; an extra bench
       does not count at a release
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
