r13: every level built again from an empty build folder, with the partitions' tree stage in two sessions
========================================================================================================

Commit c409d0b puts the partitions' tree stage in two sessions: ``flow/cts.tcl``
ends after the hold repair's legalization and writes ``4_2_repaired.odb``, and
``flow/cts_mirror.tcl``, a new ``openroad`` session, reads that database, runs
the mirroring pass (``optimize_mirroring``) and writes the stage's database and
reports. r12 had tried this outside the flow (runs/r12_top_reset.rst, section
The lane's tree stage in two sessions). The change moves every partition stamp,
so this run builds every level again from an empty build folder.

How the run went
----------------

- The build folder held nothing at the start. ``make -j5 signoff-accel_lane
  signoff-accel_sum finish-accel_top SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``
  first ran in a second working tree whose files had the content of c409d0b
  before it was committed; it built both partitions to GDS, signed both off,
  and built the top through its tree stage. The session ended during the top's
  route stage. The stamps hash each input's content and relative path, so the
  same command in the repository's own checkout at c409d0b, with the same
  build folder, took every finished stage as it was, ran both partitions'
  sign-off again (the records below are from that second run, at c409d0b) and
  ran the top's route stage again in full, then its ECO, hold and finish
  stages.
- Then ``make signoff-accel_top SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` and,
  beside it, ``make handoff``, ``make scan-sim``, ``make own-checks`` and
  ``make reset-sim``.
- Stage times on this machine: lane, synthesis to GDS, 46 minutes (four
  threads); summing partition, with its ECO, 2 hours 8 minutes (four threads,
  beside the lane and the top); top, route 60 minutes (beside both partitions'
  sign-off), ECO 36, hold stage 1, finish 2 with the GDS; top sign-off 48
  minutes on ten cores.

Partitions
----------

The lane's final DEF is identical, byte for byte, to those of the two trial
lane builds of r12, and the summing partition's to r10's. Both sign-off runs
give ``SIGNOFF PASS``:

::

  accel_lane: SIGNOFF PASS, 27 passed
    setup +66.1 ps at SS (u_fft/u_post/operand_coef[5] to u_cmul/save_re_q[22])
    hold  +2.577 ps at FF (u_fft/operand_twiddle[0][36] to u_twiddle/addr[6] SI)
    176,726 um of wire, 35.4173 mW; IR VDD 0.36 %, VSS 0.38 %; drc 982 s
  accel_sum: SIGNOFF PASS, 27 passed
    setup +9.6 ps at SS (u_list/candidate[31] to the clock gate of list entry 30)
    hold  +9.0 ps at FF (spec_data_q[88] to a spectrum buffer's wd_in[24])
    273,373 um of wire, 52.957 mW; IR VDD 0.26 %, VSS 0.22 %; drc 1,708 s

The lane's figures are r09's to the last digit, as the r12 trial lanes' were;
r10's lane, built with the tree stage in one session, had +66.3 ps, +2.586 ps,
176,736 um and 35.4175 mW.

Top
---

Tree stage (``4_cts_clock.txt``, SS, placement parasitics): lane clock pins
-0.1, -0.3, +2.3 and +1.9 ps from their 246 ps budget, summing partition +4.1
ps from 309 ps; top registers and bank pins 462.6 to 516.5 ps (53.8 ps),
79.2 ps with the partitions' own insertion; 104 taps, 1,538 clock buffers;
1,065 hold buffers, 2.8% of the top's cell area; setup +7.8 ps, hold +3.2 ps
at FF.

Route stage: port budgets counted from ``u_spec_stage0/sum_spec_tag[4]``
(``clk``) and ``u_regs/held_passes[8]`` (``hclk``); 439 buffers on 330 nets
and 69 resized cells for slew and wire length; setup repair on 31 endpoints;
2,122 hold buffers for 1,597 endpoints; detailed routing in 40 minutes to 0
markers.

ECO: on the extraction before it, setup at SS +17.0 ps (``cand_ready`` to
``u_cand/cand_data[15]``), hold -11.6 ps at ``u_bank1`` ``raddr_in[0]``. It
resized 42 cells and added 35 buffers for slew, and added 240 hold buffers
for 189 endpoints; 317 cells added or changed, 23,288 nets routed again, to 0
markers.

Hold stage: port budgets counted from ``u_cdc/status_hold[18]``; no endpoint
under its 5 ps target, no cell swapped; worst hold 5.3 ps at
``u_gather/read_half_q`` SI, worst setup 18.5 ps, on its own reading.

.. image:: images/r13_accel_top_final.png

Sign-off
--------

``signoff run --record`` on the top, both modes, in the checkout at c409d0b
(so ``lock`` is compared), on ten cores:

::

  pass slack 36 of 36: setup +21.2 ps at SS (cand_ready to u_cand/cand_data[15]),
       hold +5.3 ps at FF (u_gather/read_addr[1] to u_gather/read_half_q SI)
  pass clocks 16 of 16, electrical 13 of 13, corners 11 of 11, constrained, exceptions, sdc
  pass power: 259.0 mW; each accel_lane counts with the 35.42 mW of its own run, each accel_sum with 52.96 mW
  pass drop/VDD: 1.801 % (at most 2), 12.6 mV at u_bank3/u_ram (128.596, 188.88); VSS 1.725 %
  pass drc 3 of 3 (2907 s), lvs 7 of 7, routing, rtl, equiv, bench 16 of 16, gatesim 24 of 24, levels 2 of 2
  pass mutants: 27 of 30 (90 %), control 16 of 20 (80 %)
  SIGNOFF PASS accel_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``cand_ready`` port's worst hold into ``cand_data`` at FF is +23.4 ps
(``cand_data[45]``) in this sign-off, which counts the port budgets from
``u_cdc/step_applied[38]``. The IR, power and every path through a bank rest
on the banks' typical-only models, so those figures are estimates.

Flat timing and clocks
----------------------

On the final netlists and SPEF of every level (``make own-checks``):

::

  PASS clk insertion: 534.6 ps from the top's clk pin, 572.9 ps late with OCV (limit 600 ps)
  PASS clk skew: 75.5 ps over 20655 sinks, 459.1 to 534.6 ps (limit 100 ps)
  PASS hclk insertion: 164.4 ps from the top's hclk pin, 180.2 ps late with OCV (limit 600 ps)
  PASS hclk skew: 21.0 ps over 670 sinks, 143.4 to 164.4 ps (limit 100 ps)
  PASS u_lane0 clock pin: 241.9 ps, budget 246.0 ps, off by -4.1 ps (limit 20 ps)
  PASS u_lane1 clock pin: 236.1 ps, budget 246.0 ps, off by -9.9 ps (limit 20 ps)
  PASS u_lane2 clock pin: 240.6 ps, budget 246.0 ps, off by -5.4 ps (limit 20 ps)
  PASS u_lane3 clock pin: 234.8 ps, budget 246.0 ps, off by -11.2 ps (limit 20 ps)
  PASS u_sum clock pin: 316.2 ps, budget 309.0 ps, off by +7.2 ps (limit 20 ps)
  PASS skew inside the partitions: lane 59.2 ps, summing 37.3 ps

  func SS   setup WNS 12.0 ps    hold WNS 12.2 ps
  func FF   setup WNS 212.1 ps   hold WNS 3.1 ps
  shift SS  setup WNS 322.6 ps   hold WNS 12.2 ps
  shift FF  setup WNS 570.5 ps   hold WNS 3.1 ps
  every partition edge, both directions, passes setup and hold in every session

  hold buffers: lane 4.01%, summing 9.13%, top 6.25%, flat 5.30% (limit 10%)
  SLVT: lane 0.3%, summing 0.3%, top 1.6%, flat 0.4% (limit 32%)
  utilization: lane 54.1%, summing 53.8%; channels 10.37 um; no partition-to-partition net

Every flat check passes, in both modes at both corners, and every clock
target is met in all four lane instances. The worst flat setup path is the
summing partition's own worst (``u_list/candidate[31]`` to the clock gate of
list entry 30, +12.0 ps at SS). The worst flat hold paths are the lane's own
worst, ``operand_twiddle[0][36]`` to ``u_twiddle/addr[6]``, +3.1 to +3.3 ps at
FF in the four instances (the lane's sign-off: +2.6 ps). r12's worst flat hold
path, the ``cand_ready`` port's into ``cand_data[59]`` (+2.0 ps), is not among
the paths that the flat report lists in this run; its worst path into
``u_cand/cand_data`` is from ``scan_in[0]``, +4.6 ps at FF.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions and the assembled netlist.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC for every level.

CI: ``.ci/run`` in a fresh clone of c409d0b with an empty ``HOME`` passed in
18 minutes 32 seconds, and in a fresh clone of 9e29263 (the Makefile change
below) in 16 minutes 16 seconds.

``make signoff`` on the finished build
--------------------------------------

After the record above, ``make -j3 signoff SIGNOFF_JOBS=5`` (without
``--record``) ran in the same build folder at commit dfd323a. It took every
stage as built and ran the command again at every level. Both partitions gave
``SIGNOFF PASS``, 28 passed: their ``record`` check, which compares with
``runs/signoff.csv`` when nothing is recorded, matched every figure that r13
recorded. The top gave ``SIGNOFF FAIL accel_top: 28 passed; failed: levels,
record``:

::

  FAIL  levels       0 of 2 items passed
        fail accel_lane: no run of its own has judged this GDS
        fail accel_sum: no run of its own has judged this GDS
  FAIL  record       15 of 16 items passed
        fail power_mw: 64.383, recorded as 259.01 (within 5.18)

The make had started the top's run beside the partitions' runs: the target
waited only for the top's layout and the partition views. A run empties its
folder as it starts, so the top's run found no judged partition GDS and
counted no partition power. In r08 to r13 the top's run started after the
partitions' runs had ended, since the top was still being built or was run on
its own. The Makefile now has the top's run wait for every partition run that
the same make starts; run alone, it reads the partition runs already in the
build folder. The full ``make signoff`` was not run again after that change.
The same make's own checks, scan and reset simulations all passed again, with
the figures above.

``make signoff-accel_top SIGNOFF_JOBS=10`` then ran alone on the same build,
after the partitions' runs of that make had ended, and gave ``SIGNOFF PASS
accel_top: 30 passed``, with ``levels`` 2 of 2 and ``record`` 16 of 16: setup
+21.2 ps, hold +5.3 ps and 259.01 mW, the figures that r13 recorded.

Next
----

- Run ``make signoff`` in full, from a clean checkout, with the top's run
  waiting for the partitions' runs.
- The bank taps' heads still sit east of the hub (their slots west of the
  point fall in the banks' keep-out), so their routes cross the hub twice.
- The port budgets' reference register is still picked again by each tool
  (the README's known weaknesses).
