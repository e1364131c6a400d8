r12: the top again from synthesis, for the fabric slave's reset
==================================================================

The four-state reset simulation of the assembled netlist had found
``hreadyout`` unknown in one cycle, four ``hclk`` cycles before the fabric
reset's release, in every run from r06 to r11. Santiam-ACS interface (section
Resets at the ports) has ``hreadyout`` back at 1 no later than the
third rising ``hclk`` edge after ``hresetn`` falls; from an unknown power-up
state the simulation saw it unknown after the third and fourth edges. This run
makes the one RTL change that this failing check called for and builds the top
again.

The partitions are r10's, unchanged (the change is in ``accel_top``'s own RTL,
so no partition stamp moved and no stage of theirs ran). The top ran from
synthesis with ``make finish-accel_top`` at commit 8f7c5c2, in the build folder
that r10 and r11 left, then ``make signoff-accel_top SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` and beside it ``make handoff``, ``make scan-sim``,
``make own-checks`` and ``make reset-sim``.

Stage times on this machine: synthesis to the placed database 6 minutes, tree
6, route 50, ECO 36, hold stage 2, finish 2 with the GDS; sign-off 53 minutes
on ten cores.

The change
----------

``ahb_regs`` holds a transfer whose address phase falls in the internal
fabric reset (HOLD) until that reset ends. While the reset lasts, HOLD used to
last as long as a two-bit age had not reached 3; the age was cleared by an
accepted address phase and filled with ones only while the synchronized reset
was low. At power-up the state and the age are unknown, and the synchronized
reset is itself unknown until the second edge, so the age became known only
after the fourth edge and the state after the fifth.

The age is now a history of the last two edges' accepted address phases,
loaded at every edge whether in reset or not: HOLD lasts in reset while one of
them was accepted. From an accepted address phase on, HOLD lasts the same
three edges as before, so no cycle changes from a known state; from power-up
the history is known after the second edge (the master drives IDLE in reset),
and the first edge that sees the reset ends any HOLD. The README's RTL freeze
table lists the change.

Checks of the change before the layout: the top bench on RTL (``signoff run
--only lock,design,bench``) passed 16 of 16; coverage and mutants (``--only
coverage,mutants``) passed, 27 of 30 and 16 of 20 control mutants caught as
before; ``scripts/reset_sim.py assembled`` on the synthesized top with r10's
partition netlists found every control output known from four cycles before
release.

Tree, route and ECO
-------------------

Tree stage (``4_cts_clock.txt``, SS, placement parasitics): partition clock
pins +0.5, +0.9, +3.4 and +1.8 ps from the lanes' 246 ps budget, +4.0 ps from
the summing partition's 309 ps; top skew 52.6 ps over 2,533 sinks; setup +13.1
ps, hold +4.2 ps at FF. The hub's 32 first buffers took slots from x = 200.45
to 210.17 um and y = 185.76 to 205.20 um.

Route stage: 427 buffers on 312 nets for slew and wire length; setup repair on
25 endpoints (-29.9 to +9.1 ps); hold repair to +10.6 ps; detailed routing to
0 markers. The hold repair's log line counts one inserted buffer, but the
top's hold buffers (the own script's count, ``scripts/hold_buffers.py``) went
from 1,140 after the tree stage to 2,446 after the route stage; the log line
was not traced further.

ECO: on the extraction before it, setup at SS +29.1 ps (``u_cand/count[2]``),
hold -7.2 ps at ``u_engine/clamp_q[2]`` SI; it added 30 buffers for slew and
211 hold buffers (2,531 hold buffers in all afterwards), and routed to 0
markers.

Hold stage: one cell swapped (``u_cand/_1487_``, into ``cand_data[59]``, 4.4 to
6.9 ps); worst hold 6.8 ps, worst setup 27.6 ps, on its own reading.

.. image:: images/r12_accel_top_final.png

Sign-off
--------

``signoff run --record`` on the top, both modes, in the working copy (so
``lock`` is compared), on ten cores, with both partitions' r10 runs beside it:

::

  pass slack 36 of 36: setup +28.1 ps at SS (cand_ready to u_cand/count[2]),
       hold +6.1 ps at FF (cand_ready to u_cand/cand_data[59])
  pass clocks 16 of 16, electrical 13 of 13, corners, constrained, exceptions, sdc
  pass power: 258.6 mW; each accel_lane counts with the 35.42 mW of its own run, each accel_sum with 52.96 mW
  pass drop/VDD: 1.796 % (at most 2), 12.6 mV at u_bank3/u_ram (128.596, 188.88); VSS 1.721 %
  pass drc 3 of 3 (2827 s), lvs 7 of 7, routing, rtl, equiv, bench 16 of 16, gatesim 24 of 24, levels 2 of 2
  pass mutants: 27 of 30 (90 %), control 16 of 20 (80 %)
  SIGNOFF PASS accel_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS is now the ``cand_ready`` port's into
``u_cand/count[2]`` (+28.1 ps; r11's worst was +5.4 ps, inside ``u_gather``).
The IR, power and every path through a bank rest on the banks' typical-only
models, so those figures are estimates.

The partitions' runs are r10's (``SIGNOFF PASS`` both; lane setup +66.3 ps,
hold +2.6 ps; summing setup +9.6 ps, hold +9.0 ps).

Flat timing and clocks
----------------------

On the final netlists and SPEF of every level (``make own-checks``):

::

  PASS clk insertion: 539.6 ps from the top's clk pin, 576.4 ps late with OCV (limit 600 ps)
  PASS clk skew: 77.1 ps over 20655 sinks, 462.5 to 539.6 ps (limit 100 ps)
  PASS hclk insertion: 163.4 ps from the top's hclk pin, 179.3 ps late with OCV (limit 600 ps)
  PASS hclk skew: 20.9 ps over 670 sinks, 142.5 to 163.4 ps (limit 100 ps)
  PASS u_lane0 clock pin: 236.7 ps, budget 246.0 ps, off by -9.3 ps (limit 20 ps)
  PASS u_lane1 clock pin: 239.4 ps, budget 246.0 ps, off by -6.6 ps (limit 20 ps)
  PASS u_lane2 clock pin: 249.9 ps, budget 246.0 ps, off by +3.9 ps (limit 20 ps)
  PASS u_lane3 clock pin: 244.0 ps, budget 246.0 ps, off by -2.0 ps (limit 20 ps)
  PASS u_sum clock pin: 320.8 ps, budget 309.0 ps, off by +11.8 ps (limit 20 ps)
  PASS skew inside the partitions: lane 59.1 ps, summing 37.3 ps

  func SS   setup WNS 12.0 ps    hold WNS 11.4 ps
  func FF   setup WNS 206.0 ps   hold WNS 2.0 ps
  shift SS  setup WNS 316.8 ps   hold WNS 11.4 ps
  shift FF  setup WNS 566.4 ps   hold WNS 3.0 ps
  every partition edge, both directions, passes setup and hold in every session

  hold buffers: lane 4.01%, summing 9.13%, top 6.07%, flat 5.28% (limit 10%)
  SLVT: lane 0.3%, summing 0.3%, top 1.7%, flat 0.5% (limit 32%)
  utilization: lane 54.1%, summing 53.8%; channels 10.37 um; no partition-to-partition net

Every flat check passes, in both modes at both corners, and every clock
target is met in all four lane instances. The worst flat setup path is inside
``u_sum`` (``u_list/candidate[31]`` to the clock gate of list entry 30, +12.0
ps at SS), where the summing partition's own sign-off has +9.6 ps. The worst
flat hold path is the ``cand_ready`` port's into ``u_cand/cand_data[59]``,
+2.0 ps at FF, against +6.1 ps in the top's own sign-off: the flat run counts
the port budget from another reference register, as the README's known
weaknesses say.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions and the assembled netlist:
every control output (``ts_ready``, ``cand_valid``, ``hreadyout``, ``hresp``)
is known from four cycles before each reset's release to 64 cycles after it.
r11's final netlist failed the same check (``hreadyout`` unknown one cycle,
first at -4 from release), so the check is seen to fail on the netlist before
the change. The ``reset_sim`` row is taken out of ``pending``, which is now
empty.

The lane's tree stage in two sessions
-------------------------------------

r11 traced the lane's unrepeatable tree stage to the mirroring pass
(``optimize_mirroring``), which flips a different set of cells depending on
something that a saved database does not carry. A trial outside the repository
split the tree stage in two: the first session ends after the hold repair's
legalization by writing its database, and a second ``openroad`` session reads
that database, runs the mirroring pass, and writes the stage's database and
reports. Run six times in a row from r10's placed database (four threads, a
build folder of its own, the placed DEF identical to r10's), the stage wrote
the same database, byte for byte, all six times, and the same timing report
in the three runs whose report was kept.
The pass mirrored 12,959 instances (r10's single session: 12,958), with the
same wire-length gain (-2.3%). The lane built on through the finish stage
from there gave, on the finish stage's own extracted report, setup +66.1 ps
and hold +2.6 ps (r10: +66.3 and +2.6 ps), and greatest insertion 293.5 ps.
That lane was not signed off, and the split is not in the flow: it changes the
partitions' stamps, so every level would be built again. A seventh run of the
split stage, in a build folder started empty (synthesis, floorplan, scan,
power grid and placement built again there, the placed DEF again identical to
r10's), wrote the same database and the same timing report; built on from
there, that lane's final DEF and the finish stage's timing report are
identical to the trial lane's. ``signoff run`` on that lane (three cores,
working copy with the split) gave ``SIGNOFF PASS accel_lane: 27 passed``,
setup +66.1 ps and hold +2.577 ps, wire length 176,726 um and 35.4173 mW,
r09's lane figures to the last digit (r10's: +66.3 ps, +2.586 ps, 176,736 um,
35.4175 mW). In the same build folder the summing partition, whose tree
stage is the same script, was built from synthesis with the split and ended in
a final DEF identical to r10's; its sign-off gave ``SIGNOFF PASS accel_sum: 27
passed`` with r10's figures (setup +9.6 ps, hold +9.0 ps, 273,373 um,
52.9568 mW). The top of that build was not finished in this session.

CI: ``.ci/run`` in a fresh clone of 9c1f1dc with an empty ``HOME`` passed in
19 minutes 59 seconds.

Next
----

- Put the two-session tree stage into the partitions' flow and build every
  level again from an empty build folder, then sign every level off (both
  partitions of such a build signed off above; its top is still to be built,
  signed off and checked flat).
- The bank taps' heads still sit east of the hub (their slots west of the
  point fall in the banks' keep-out), so their routes cross the hub twice.
