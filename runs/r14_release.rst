r14: ``make signoff`` in full from a clean checkout
===================================================

r13 ended with the Makefile change of 9e29263: the top's sign-off waits for
every partition sign-off that the same make starts. The whole ``make signoff``
target had not run since. This run is that target, from a fresh clone of
commit f53d986 with an empty build folder, without ``--record``, so that each
level's ``record`` check compares its figures with those that r13 wrote to
``runs/signoff.csv``.

How the run went
----------------

- A fresh clone of f53d986; ``build/`` a link to an empty folder; the locked
  limits copied in, which changed no file.
- ``make -j3 signoff SIGNOFF_JOBS=7``, started at 08:24 and ended at 13:17
  with exit status 0 (4 hours 53 minutes).
- Stage times on this machine (file times of the build folder): lane,
  synthesis to GDS, 35 minutes (four threads); summing partition, with its
  ECO, 1 hour 45 minutes (four threads; ECO eight); lane sign-off ended 8
  minutes after its GDS, the summing partition's 14 minutes after its own;
  top floorplan to tree stage 14 minutes, route 57 minutes, ECO 39 minutes,
  hold stage 1 minute, finish 2 minutes; top sign-off 61 minutes on seven
  cores (its ``drc`` check 3,636 s); then the scan and reset simulations and
  the own checks, 12 minutes.
- The top's sign-off started at 12:04, after both partition runs had ended
  (09:07 and 10:23), as the Makefile now orders.

Results
-------

::

  accel_lane: SIGNOFF PASS, 28 passed; record 14 of 14
    setup +66.1 ps, hold +2.577 ps, wire 1.7673e+05 um, 35.417 mW
  accel_sum:  SIGNOFF PASS, 28 passed; record 14 of 14
    setup +9.6 ps, hold +9.0 ps, wire 2.7337e+05 um, 52.957 mW
  accel_top:  SIGNOFF PASS, 30 passed; levels 2 of 2, goals 1 of 1, record 16 of 16
    setup +21.2 ps, hold +5.3 ps, wire 3.6039e+05 um, 259.01 mW
    each accel_lane counts with the 35.42 mW of its own run, each accel_sum with 52.96 mW
  accel_lane: signoff run exit status 0
  accel_sum: signoff run exit status 0
  accel_top: signoff run exit status 0
  SCAN PASS accel_lane, accel_sum, accel_top, assembled
  RESET PASS accel_lane, accel_sum, assembled

Every figure that the three runs give matches r13's record. The own checks'
reports (``build/checks``: the clock report of each level and of the flat
design, the four flat timing summaries, hold-buffer area, utilization,
channels, partition-to-partition nets and SLVT share) are byte for byte those
of r13, so every flat and clock figure in r13's record stands for this run:
insertion 534.6 ps, skew 75.5 ps, lane clock pins -4.1, -9.9, -5.4 and -11.2
ps from their budget, summing +7.2 ps, flat func setup +12.0 ps at SS and
hold +3.1 ps at FF.

Every level's final DEF, the top's final netlist and the own checks' reports
are identical to r13's. The GDS files differ from r13's only in the dates of
their library and structure records (compared record by record with the dates
left out), and the SPEF files only in their ``*DATE`` line. The routed top's
picture is therefore r13's:

.. image:: images/r13_accel_top_final.png

CI: ``.ci/run`` in a fresh clone of 1e43ce0 (this record's first commit)
with an empty ``HOME`` passed in 16 minutes 42 seconds.

Surviving mutants
-----------------

Each level passes its ``mutants`` bar, but the command lists the mutants that
no bench run caught, and no bench test catches them yet. In this run, the
same survivors as in r13's runs:

- ``accel_lane``: 7 (a clock gate's test enable inverted, at the gate of a
  post-processing FIFO entry), 19 (a post-processing valid stage set where it
  is cleared), control 99 (a bank's chip enable stuck on), control 107 (the
  engine's issue valids not cleared by the lane reset).
- ``accel_sum``: 14 (bit 22 of a carry term in the first compressor level of
  the scale multiplier stuck at 0), 22 (bit 39 of a harmonic sum term stuck at
  1), 27 (bit 7 of a shifted word inverted), control 92 (a spectrum buffer's
  full flag inverted at count 255), control 97 (a spectrum buffer's chip
  enable stuck on), control 100 (the harmonic sum's last-data flag stuck at
  0).
- ``accel_top``: 14 (the crossbar's bank read enable stuck on), 22 (bit 33
  of a threshold copy's reset value inverted), 29 (bit 26 of the summing
  stage's spectrum tag inverted), control 95 (a lane's pair-tag load
  condition inverted), control 97 (a lane's post-processing start ignoring
  its busy flag), control 98 (a lane's index accumulator advancing every
  cycle), control 102 (the status crossing's hold condition inverted).

Some of these look as if they change only power (a chip enable or a read
enable stuck on) or a reset value that is loaded before its first use; that
is a reading of the code, not a proof. For the others no reason has been
worked out.

Next
----

- Bench tests for the surviving mutants above, written from the
  specification; where none can be written, a proof that the mutant cannot be
  seen at the ports.
- The bank taps' heads still sit east of the hub, and the port budgets'
  reference register is still picked again by each tool (the README's known
  weaknesses).
