r16: release 1.0, ``make signoff`` from an empty build folder
==============================================================

r15 changed the candidate output, the constraints' reference on parasitics
and the ECO, and signed off the two partitions in a working build, but the
top on the r15 partitions was not signed off and ``make signoff`` did not run
as a whole. This run is that target, for release 1.0: a fresh clone of commit
04794fa with an empty build folder, ``make -j3 signoff SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record``. The ``record`` checks write the new figures to
``runs/signoff.csv`` instead of comparing them with r13's, because the
candidate queue adds 447 cells to the top's synthesized netlist, more than the
check's 2% (r15).

How the run went
----------------

- A first start of this run, on an earlier machine, was cut off when that
  machine was shut down during the top's sign-off. Its partition sign-offs
  had given the figures below; nothing of it is counted here.
- A fresh clone of 04794fa on the project's build machine (15 cores, 48 GB),
  ``build/`` a link to an empty folder, the locked limits beside it. The
  clone's limit files equal the locked ones, and every level's ``lock``
  check passed.
- ``make -j3 signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``, started at
  23:21 and ended at 04:41 with exit status 0 (5 hours 20 minutes).
- Stage times (file times of the build folder): lane, synthesis to GDS, 55
  minutes (four threads, ECO eight), sign-off 10 minutes after; summing
  partition to GDS 2 hours 3 minutes (ECO 38 minutes), sign-off 16 minutes
  after; top floorplan at 01:26, after the partition views, tree stage done
  at 01:40, global route 18 minutes, detailed route to 0 markers at 02:34,
  ECO 38 minutes, hold stage 1 minute (no endpoint under its 5 ps target,
  no cell swapped), GDS at 03:16; top sign-off 03:17 to 04:29 on seven cores
  (its ``drc`` check 4,194 s); then the scan and reset simulations and the
  own checks.

Results
-------

::

  accel_lane: SIGNOFF PASS, 28 passed; record: 12 figures written
    setup +67.3 ps at SS (u_fft/u_post/operand_coef[7] to u_fft/u_post/u_cmul/save_re_q[22])
    hold +2.3 ps at FF (u_fft/operand_twiddle[0][36] to u_fft/u_twiddle/addr[6] SI)
    35.418 mW, IR 0.377 % VSS, utilization 54.06 %, 176,749 um of wire, 31,690 cells placed
    mutants 30 of 30, control 18 of 20; lines 99.0 %, branches 97.9 %
  accel_sum: SIGNOFF PASS, 28 passed; record: 12 figures written
    setup +10.8 ps at SS (u_list/candidate[31] to u_list/gen_entry[30].u_gate/u_icg/ENA)
    hold +9.7 ps at FF (spec_data_q[204] to a spectrum buffer's wd_in[12])
    52.943 mW, IR 0.263 % VDD, utilization 53.74 %, 273,239 um of wire, 40,496 cells placed
    mutants 30 of 30, control 20 of 20; lines 99.4 %, branches 99.3 %
  accel_top: SIGNOFF PASS, 29 passed; levels 2 of 2, goals 2 of 2; record: 14 figures written
    setup +21.5 ps at SS (u_gather/g_lane[3].u_buffer/read_ptr[0] to u_gather/g_lane[0].u_buffer/count[2])
    hold +8.1 ps at FF (u_engine/pass_coef[23] to u_engine/step_q[43] SI)
    cand_data[58] from the candidate queue: +52.5 ps at SS against the 500 ps budget
    259.91 mW (each accel_lane with its own run's power, accel_sum likewise)
    IR VDD 1.803 %, VSS 1.729 % at u_bank3/u_ram; 362,276 um of wire; 23,158 cells placed
    mutants 27 of 30, control 17 of 20; lines 98.7 %, branches 98.1 %; drc 4,194 s
  accel_lane, accel_sum, accel_top: signoff run exit status 0

.. image:: images/r16_accel_top_final.png

The picture is byte for byte the one drawn of the top that r15 built on its
own partitions (runs/images/r15_accel_top_on_r15_partitions.png), which was
not signed off then.

The scan and reset simulations and the own checks (13 minutes)::

  RESET PASS accel_lane, accel_sum, assembled
  SCAN PASS accel_lane, accel_sum, accel_top, assembled
  PASS setup slack: WNS 13.4 ps (func SS), 306.1 ps (shift SS), 206.1 ps (func FF)
  PASS hold slack: WNS 10.7 ps (func SS), 2.6 ps (func FF), 14.6 ps (shift SS), 2.6 ps (shift FF)
  PASS clk skew: lane 59.0 ps over 3504 sinks, summing 34.2 ps over 4098 sinks
  flat clk: insertion 557.5 ps (596.3 ps late with OCV), skew 86.1 ps over 20,726 sinks
  INFO u_lane0 to u_lane3 clock pins: +2.3, +5.1, +12.9, +18.9 ps from 246.0 ps (tolerance 20 ps)
  INFO u_sum clock pin: 328.4 ps, budget 309.0 ps, off by +19.4 ps (tolerance 20 ps)
  PASS hold buffers: lane 4.02 %, summing 9.06 %, top 6.19 %, flat 5.29 % (limit 10 %)
  PASS utilization: lane 54.1 %, summing 53.7 % (within 2 points of 54 % and 52 %)
  PASS plain channels: 10.37 um (limit 12 um); partition-to-partition nets: 0
  PASS flat SLVT share: 0.5 % (926 of 190414 cells)

The hand-off package (``build/handoff/``, with its manifest) was written
between 03:17 and 03:33, beside the top's sign-off.

Closure against r13
-------------------

::

                                  r13                      r16
  lane setup, hold                +66.1, +2.6 ps           +67.3, +2.3 ps
  summing setup, hold             +9.6, +9.0 ps            +10.8, +9.7 ps
  top setup, hold                 +21.2, +5.3 ps           +21.5, +8.1 ps
  top worst setup path            cand_ready to the        u_gather read pointer
                                  cand_data load enables   to a buffer count
  top synthesized cells           16,416                   16,863
  flat setup, func SS             +12.0 ps                 +13.4 ps
  flat hold, func FF              +3.1 ps                  +2.6 ps
  clk insertion (late with OCV)   534.6 (572.9) ps         557.5 (596.3) ps
  clk skew, all sinks             75.5 ps                  86.1 ps
  lane clock pins against 246 ps  -4.1 to -11.2 ps         +2.3 to +18.9 ps
  u_sum clock pin against 309 ps  +7.2 ps                  +19.4 ps
  hold buffers, share of cells    lane 4.01 %, summing     lane 4.02 %, summing
                                  9.13 %, top 6.25 %       9.06 %, top 6.19 %
  summing hold buffers by class   hops 5.46 %, inputs      hops 5.46 %, inputs
                                  2.20 %, functional 1.47 %  2.13 %, functional 1.48 %
  mutants, all / control          lane 93 / 90 %           lane 100 / 90 %
                                  summing 90 / 85 %        summing 100 / 100 %
                                  top 90 / 80 %            top 90 / 85 %
  top power                       259.0 mW                 259.9 mW

The mutant figures of r13 are those of r14's benches (runs/r14_release.rst).
The flat clock figures moved most: the top's tree built since the candidate
queue (r15) reaches every partition pin about 15 ps later than r13's, which
leaves ``u_lane3`` and ``u_sum`` within 1.1 and 0.6 ps of the 20 ps
tolerance and the greatest late insertion 3.7 ps under 600 ps. The tree's
aim was not tuned again in this run.

``--release``
-------------

The Makefile's runs were made without ``--release``. Afterwards, on the same
build and each with an ``--out`` folder of its own, ``signoff run
signoff/accel_lane.toml --release -j 6`` gave SIGNOFF PASS with 29 passed
(its ``record`` check compared 14 of 14 figures with the ones this run
wrote), and ``signoff run signoff/accel_sum.toml --release -j 6`` gave SIGNOFF PASS with 29 passed (record 14 of 14). The top was not run with ``--release``.

CI
--

``.ci/run`` in a fresh clone of 04794fa with an empty ``HOME`` passed in
1,219 s (20 minutes 19 seconds), while the top's detailed route and ECO ran
on eight threads beside it; that is 19 s over the 20-minute aim, under that
load.

What was not run
----------------

- ``make model`` (the Murphi models), which runs outside sign-off.
- ``signoff run --release`` at the top (above).
- The flat report's groups (inside, into and out of each partition, top
  ports, top internal) are formed from register and port endpoints and
  leave out clock-gate enables, where the whole design's worst flat setup
  path ends: ``u_sum/u_list/candidate[31]`` to the enable of
  ``u_sum/u_list/gen_entry[30].u_gate/u_icg``, +13.4 ps at SS in the
  functional mode (own flat timing report), against +20.3 ps for the worst
  group. The groups were not extended in this run.
