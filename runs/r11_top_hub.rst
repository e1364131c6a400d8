r11: the top's tree stage again, with the hub's first buffers spread into slots and the candidate output taps aimed 12 ps early
==============================================================================================================================

The partitions are r10's, unchanged (their stamps matched, so no stage of
theirs ran). The top ran again from its tree stage with ``make
finish-accel_top`` at commit 2dc4ee8, in the build folder that r10 left, then
``make signoff-accel_top SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` and beside it
``make handoff``, ``make scan-sim``, ``make own-checks`` and ``make
reset-sim``. With the two rows that this run closed taken out of ``pending``,
``make signoff-accel_top SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran once more
on the same layout; its results are the ones given below.

Stage times on this machine: tree 6 minutes, route 46, ECO 37, hold stage 1,
finish 2 with the GDS; sign-off 54 and 51 minutes on ten cores.

What changed and why
--------------------

**The hub's first buffers.** r10 missed the static IR drop on VDD (2.065%
against at most 2%) at the hub's distribution point: some 40 BUFx12f heads
of the partition branches, register, bank and gate taps and the strip, with
their delay pads, stood in about 5 by 4 um there, since every route from the
hub put its first buffer at the point itself. Each such route now puts its
first buffer in a slot of its own, the free slot of a 3.24 by 1.62 um grid
around the point that is nearest to a point 6 um along the route; slots in a
macro's or the notch's keep-out are left out. The pads go beside their head,
as before. The 34 heads took slots from x = 200.45 to 210.17 um and y =
185.76 to 205.20 um (``hub slot`` lines of the tree stage's log). Before the
route, sign-off's own VDD analysis (its generated script, run outside the flow on the
tree-stage database with r10's instance powers; not a project check) gave
2.07% on r10's tree and 1.80% on this one, the worst node moving from the hub
to the banks' own supply pins (``u_bank3``).

**The candidate output taps.** In r10 the ``cand_ready`` hold paths into
``cand_data[45]`` and ``[46]`` passed the top's sign-off at FF by 5.2 ps but
missed the flat timing by 5.6 ps, since the flat run counts the port budget
from a register near the mean over every register of both levels, about 11
ps earlier at FF than the top's own registers' mean; their setup at SS had
22.8 ps. The taps of the ``cand_data`` and ``cand_valid`` registers now aim
12 ps before the common target (``cand_lag`` -12), and their first two pads
take the threshold voltage that brings them nearest the aim: within 0.3 to
3.2 ps of it on this tree (``trim`` lines of the log).

Tree, route and ECO
-------------------

Tree stage (``4_cts_clock.txt``, SS, placement parasitics): partition clock
pins +0.6, +0.6, +2.0 and +1.5 ps from the lanes' 246 ps budget, +3.7 ps from
the summing partition's 309 ps; top skew 52.2 ps over 2,533 sinks; setup +8.9
ps, hold +3.5 ps at FF.

Route stage: 427 buffers on 329 nets for slew and wire length; setup repair
on four endpoints (-19.5 to +8.4 ps); 490 hold buffers (r10: 1,216), the worst
left +5.5 ps at ``cand_data[46]``; detailed routing to 0 markers.

ECO: on the extraction before it, setup at SS -4.4 ps (``u_gather`` lane 0
``count[2]``), hold -22.8 ps (``u_cdc/status_hold[19]`` SI) and -27.2 ps at
``u_bank1`` ``raddr_in[3]`` under the banks' margin. It resized 27 cells and
added 39 buffers for slew, repaired the two setup endpoints (+6.2 ps) and
added 618 hold buffers (r10: 274); detailed routing to 0 markers.

Hold stage: one cell swapped (``u_spec_stage3/sum_spec_valid`` SI, 3.9 to 7.9
ps); worst hold 6.6 ps at ``u_engine/step_q[46]``, worst setup 5.4 ps, on its
own reading. The ``cand_data`` paths were not among the endpoints under its 5
ps target.

.. image:: images/r11_accel_top_final.png

Sign-off
--------

``signoff run --record`` on the top, both modes, in the working copy (so
``lock`` is compared), on ten cores, with both partitions' r10 runs beside it:

::

  pass slack 36 of 36: setup +5.4 ps at SS (u_gather lane 2 read_ptr[0] to lane 0 count[2]),
       hold +6.6 ps at FF (u_cdc/step_applied[46] to u_engine/step_q[46])
  cand_ready: setup +14.2 ps at SS (to u_cand/count[2]), +19.9 ps into cand_data[9];
       no cand_ready path among the ten worst hold paths at FF
  pass clocks 16 of 16, electrical 13 of 13, corners, constrained, exceptions, sdc
  pass power: 259.1 mW; each accel_lane counts with the 35.42 mW of its own run, each accel_sum with 52.96 mW
  pass drop/VDD: 1.798 % (at most 2), 12.6 mV at u_bank3/u_ram (128.596, 188.88); VSS 1.724 %
  pass drc 3 of 3 (2990 s), lvs 7 of 7, routing, rtl, equiv, bench 16 of 16, gatesim 24 of 24, levels 2 of 2
  pass mutants: 27 of 30 (90 %), control 16 of 20 (80 %)
  SIGNOFF PASS accel_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop's worst node is now a bank's own supply pin, as in r09
(1.80% at ``u_bank3``); the hub's clock buffers no longer set it. The IR,
power and every path through a bank rest on the banks' typical-only models,
so those figures are estimates.

The first sign-off run on this layout gave the same figures and ``SIGNOFF
FAIL accel_top: 28 passed; failed: ir``, the one failure being that nothing
failed under ``pending``'s ``accel_top:ir`` row any more; the row was then
taken out, and so was the flat timing's (below).

The partitions' runs are r10's (``SIGNOFF PASS`` both; lane setup +66.3 ps,
hold +2.6 ps; summing setup +9.6 ps, hold +9.0 ps).

Flat timing and clocks
----------------------

On the final netlists and SPEF of every level (``make own-checks``):

::

  PASS clk insertion: 546.4 ps from the top's clk pin, 584.9 ps late with OCV (limit 600 ps)
  PASS clk skew: 83.3 ps over 20655 sinks, 463.1 to 546.4 ps (limit 100 ps)
  PASS hclk insertion: 172.4 ps from the top's hclk pin, 188.6 ps late with OCV (limit 600 ps)
  PASS hclk skew: 18.7 ps over 670 sinks, 153.6 to 172.4 ps (limit 100 ps)
  PASS u_lane0 clock pin: 233.0 ps, budget 246.0 ps, off by -13.0 ps (limit 20 ps)
  PASS u_lane1 clock pin: 235.5 ps, budget 246.0 ps, off by -10.5 ps (limit 20 ps)
  PASS u_lane2 clock pin: 240.4 ps, budget 246.0 ps, off by -5.6 ps (limit 20 ps)
  PASS u_lane3 clock pin: 241.7 ps, budget 246.0 ps, off by -4.3 ps (limit 20 ps)
  PASS u_sum clock pin: 316.1 ps, budget 309.0 ps, off by +7.1 ps (limit 20 ps)
  PASS skew inside the partitions: lane 59.1 ps, summing 37.3 ps

  func SS   setup WNS 4.1 ps     hold WNS 9.8 ps
  func FF   setup WNS 218.0 ps   hold WNS 2.9 ps
  shift SS  setup WNS 322.8 ps   hold WNS 9.8 ps
  shift FF  setup WNS 570.5 ps   hold WNS 2.9 ps
  every partition edge, both directions, passes setup and hold in every session

  hold buffers: lane 4.01%, summing 9.13%, top 6.25%, flat 5.30% (limit 10%)
  SLVT: lane 0.3%, summing 0.3%, top 1.8%, flat 0.5% (limit 32%)
  utilization: lane 54.1%, summing 53.8%; channels 10.37 um; no partition-to-partition net

Every flat check passes, in both modes at both corners, and every clock
target is met in all four lane instances. The worst flat setup path is
internal to the top (``u_gather`` lane 2 ``read_ptr[0]`` to lane 0
``count[2]``, +4.1 ps at SS); the worst flat hold is inside ``u_lane1``
(``u_fft/operand_twiddle[0][36]`` to ``u_fft/u_twiddle/addr[6]``, +2.9 ps at
FF), where the lane's own sign-off has +2.6 ps. No ``cand_ready`` path is
among the worst; their figures one by one were not listed. The port's setup
into ``cand_data`` at SS went from +22.8 ps in r10 to +19.9 ps; the route and
ECO repairs differ between the runs, so the 12 ps aim is not seen whole in
that figure, and how it split was not traced. The clock skew
over the flat domain rose from 77.8 to 83.3 ps, and the latest sink from 540.6
to 546.4 ps; the trunk and hub changes were not traced sink by sink.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions; in the assembled netlist
``hreadyout`` is unknown in one cycle, four cycles before the fabric reset's
release, as in r06 to r10, and the miss stays listed.

The lane's repeatability
------------------------

r10's record found the lane's figures slightly off r09's. The lane was built
once more with ``make BUILD=<another folder> finish-accel_lane`` at commit
2c482d3 (four threads, as in r10), beside r10's build, and the two compared
stage by stage. The synthesis netlist, the scan chains and the placed DEF are
identical. The tree stage's database is not: written out as DEF, the two
differ in the orientation of two cells, the tree stage's
``delaybuf_26_clk`` (FN against N) and ``u_fft/g_butterfly[1].u_butterfly/_1220_``
(S against FS), and the tree stage's timing report differs by up to 0.2 ps
(mean insertion 286.5 against 286.4 ps). The global-route timing report is
identical. The tree stage writes its database once after the tree builder
and the first legalization (``4_1_tree.odb``), and those two are identical
too, so the flip comes from the repairs, legalization and mirroring pass after
it. A script holding only those steps (and the stage's first lines), run
twice side by side from r10's ``4_1_tree.odb`` on four threads each, gave
identical DEF before and after the mirroring pass, so the difference did not
show again there; the script was not the stage's own in full (its result
differs from both builds). Then the whole stage's script, with DEF written
after each step (a copy outside the repository), ran three times side by side
from r10's placed database on four threads each: the three were identical
through the legalization after the hold repair, and one of them differed
after the mirroring pass (``optimize_mirroring``), in the orientation of the
same inverter ``_1220_``. That pass alone, run ten times from a database
saved just before it (five runs on four threads, five on one), gave the same
DEF every time. So the flip comes from the mirroring pass, and depends on
something in the stage's session that a saved database does not carry;
further than that the cause was not found. From there on the
two builds part: the routed lanes' DEF differ in about 245,000 of 893,000
lines, and the finish stage's own extracted report gives setup +66.1 ps for
the second build against +66.3 ps for r10's (r09's sign-off figure was +66.1
ps), and the greatest insertion 293.5 against 293.4 ps. The second build was
not signed off; the top uses r10's lane, whose sign-off stands.

CI: ``.ci/run`` in a fresh clone of 2c482d3 with an empty ``HOME`` passed in
17 minutes 49 seconds.

Next
----

- The reset simulation's one unknown cycle of ``hreadyout`` (``pending``).
- Make the partitions' tree stage repeat: the mirroring pass from a database
  written and read again, or no mirroring pass, judged on the routed lane
  (above). Either changes the partitions' stamps, so every level is built
  again.
- The slots give the hub's heads room, but the bank taps' heads sit east of
  the hub, whereas the banks lie west of it (their slots west of the point
  fall in the banks' keep-out), so their routes cross the hub twice.
