Release run 6: make signoff from an empty build folder at ``74888e9``
=====================================================================

``make signoff`` ran in a fresh clone with an empty build folder, 8
threads. The clone was made at ``ae7d7da`` and fast-forwarded to
``74888e9`` while the partition's ECO ran; the only file that differs
between the two commits besides records is ``flow/margins.mk``, whose
changed value (the top's placement margin) enters no stage and is read by
``make correlation-margins`` alone, the run's last step. It took 2 h 55
min, with release run 5's second pass and its ``--release`` runs beside it
for the first hour.

Every figure equals release run 5's second pass, and ``runs/signoff.csv``
as this run recorded it is the same file byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition to GDS and views
     - pass, 58 minutes
   * - sign-off of the partition (``--record``)
     - SIGNOFF PASS, 28 passed; setup +130.0 ps, hold +17.0 ps
   * - scan shift, partition
     - pass, 8 chains
   * - top to GDS
     - pass, 88 minutes; the ECO took its two trims out again and ended at
       setup +65.6 ps and hold +14.2 ps on its own extraction
   * - views of both levels
     - pass
   * - sign-off of the top (``--record``)
     - SIGNOFF PASS, 29 passed; setup +65.6 ps, hold +14.2 ps, 477.99 mW
   * - scan shift, top; reset X; SLVT share
     - pass; pass; pass
   * - flat timing
     - pass: setup +42.6 ps at SS, hold +9.6 ps at FF
   * - level targets
     - FAIL on the partition outline only, as listed (2.45:1)
   * - correlation record 1
     - FAIL per path, as listed: 85 of 1,000 paths outside 5%, worst
       -25.84% (``word[2]``); total capacitance +1.97%
   * - correlation record 2
     - pass

``signoff run --release`` was not run again on this run's folders; it
passed at both levels on release run 5's second pass, whose databases
equal these.
