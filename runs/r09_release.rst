r09: every level built again from an empty build folder, the top rebuilt for r08's misses
=========================================================================================

The build folder held nothing at the start of this pass, so every level was
built again from synthesis: the partitions by a release run in a fresh clone,
the top three times from the clone's placement, each time from its tree stage.

How the run went
----------------

- Partitions: ``make -j2 signoff-accel_lane signoff-accel_sum SIGNOFF_JOBS=4
  SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, at
  commit 5dc1bb0. Both gave SIGNOFF PASS with exactly the figures of
  ``runs/signoff.csv`` (``--record`` rewrote their rows with the same values):
  the flow repeats at its fixed thread counts. The later commits of this pass
  change only the top's tree stage (``flow/top/cts.tcl``) and the top's ECO
  margin in the Makefile, neither of which enters a partition's stage.
- Top, first build (clone, commit 778abd2): stopped by its own check at the
  tree stage (below).
- Top, second build (clone, commit c887094): stopped in its route stage on
  the global-route timing (below).
- Top, third build (commit 135d873): from the clone's placement and partition
  results, in the working copy's build folder, through the finish stage (about 45
  minutes of routing and 38 of ECO on eight threads), then ``make
  signoff-accel_top SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, ``make
  handoff``, ``make scan-sim``, ``make own-checks`` and ``make reset-sim``
  there.

Top: what changed and why
-------------------------

**The candidate output registers' clock.** The ``cand_data`` and
``cand_valid`` taps are aimed at the common target again (r08 aimed them 30 ps
later, which made the short paths from the ``u_cand`` entries hold-critical and
put hold buffers on the ``cand_data`` D inputs).

**``cand_ready``'s cone.** ``cand_ready`` reaches the 64 ``cand_data`` load
enables and, through the same gates, the read pointer, count, credit and
``cand_valid`` registers, whose paths from the port are a few gates long and
miss hold without buffers. Hold repair walks a missing path from its start and
puts a buffer at each driver whose loads miss, so a buffer in front of a gate
that feeds both kinds delays the load enables too: on r08 two such buffers sat
on the stem of the worst setup path. The tree stage now copies every cell from
the port's input buffer on that feeds both kinds (the input buffer, a NOR2 and
an OR2 on this netlist); each load that reaches no ``cand_data`` register
moves to the copy (5 loads), and the short paths' hold buffers go behind the
copies.

- First build: the step copied only cells whose loads split cleanly, found
  none, since the enables' buffer tree also feeds ``read_ptr[0]`` several
  gates down, and stopped the stage with its error, as written.
- Second build (only the first gate copied): the route stage put a 49.8 ps
  hold buffer for that ``read_ptr[0]`` path on the enables' stem, and 77 hold
  buffers between the AOI21 and the AO21 that feed each ``cand_data`` D input.
  Global-route setup at SS was -50.2 ps on ``cand_ready`` to ``cand_data[2]``.
  The ``u_cand`` entries are clocked about 50 ps before the ``cand_data``
  registers at FF (335.6 against 388.0 ps on that database), and their short
  paths into ``cand_data`` were the hold misses. On that global-route
  database, taking the 77 buffers out gave +14.8 ps of setup on those paths
  with at least 7.6 ps of hold at FF; the hold repair with 15 ps of margin then
  put some back at the same place (setup -5.7 ps). The build was stopped.

**The ``cand_data`` inputs.** The third build also keeps each ``cand_data``
register's D net, and the input nets of its input cell that have no other load,
from every later repair (``dont_touch``, 128 nets), so that the short paths'
hold buffers go nearer the entries, where the setup slack is hundreds of ps.

**The ECO's hold margin** is 20 ps at the top (was 10), for the bank input that
missed by 10.0 ps after r08's ECO routed it again.

Top, third build
----------------

Tree stage: the top's registers and bank pins spread 467.0 to 518.7 ps (51.7
ps) at SS, 75.2 ps with the partitions' own insertion; every partition pin is
within 2.8 ps of its budget; 1,205 hold buffers, 3.2% of the top's cell area.
Route stage: port budgets counted from ``u_spec_stage0/sum_spec_data[13]``;
418 buffers on 322 nets for slew and wire length, 70 hold buffers, none on the
``cand_data`` inputs; global-route setup at SS +3.6 ps (``u_gather``), the
``cand_ready`` paths +10.3 ps, hold met with at least 10.7 ps. Detailed
routing ended with 0 markers.

ECO: on the extraction before it, setup at SS +23.3 ps, hold at FF -16.2 ps on
bank read-address inputs, one pin over the slew limit (324.4 ps). It resized
33 cells and added 39 buffers for slew, found no setup miss, added 53 hold
buffers (1,990 endpoints under the 20 ps margin; the repair stopped short of it,
at 17.5 ps at worst on its estimates), and routed every net again to 0 markers.

One of those 53 hold buffers, ``hold9172``, went on the port's own net in
front of the original input buffer, that is, on the load enables' stem: the
shortest enable path (``cand_ready`` to ``cand_data[63]``, through the NOR2,
the OR2, an AOI21 and an AO21) had 12.9 ps of hold at FF, under the new 20 ps
margin, since the ``cand_data`` registers are clocked 55 ps after the port's
reference register at FF. With the parasitics of the finish stage and the
reference picked on them, the worst ``cand_ready`` setup path
(``cand_data[5]``) is -10.1 ps at SS, 28.2 ps of it that buffer.

Sign-off
--------

``signoff run --record``, both modes, in the working copy (so ``lock`` is
compared), on ten cores:

::

  fail setup/func/SS: -0.012674 ns (at least 0), cand_ready to u_cand/cand_data[5]$_DFFE_PP_/D; 9 of 8392 endpoints miss, by 0.06903 ns in all
  pass hold, every mode and corner: 0.010952 ns at worst
  fail clocks slew/func/TT: 60.363 ps (at most 60), u_engine/lane_ready_q[3]$_SDFF_PN0_/CLK; 1 of 3195 pins over (the same in shift)
  fail levels: accel_lane, accel_sum: no run of its own has judged this GDS
  electrical: every item passes (no pin over the slew limit)
  ir: VDD 1.76%, VSS 1.67% (at most 2), worst at u_bank3 (see below)
  pass drc 3 of 3 (0 markers in judged rules, 2966 s), lvs 7 of 7, routing, rtl 6 of 6, equiv, bench 16 of 16, gatesim 24 of 24, crossings, mutants (27 of 30, control 16 of 20)
  SIGNOFF FAIL accel_top (not signed off): 26 passed; failed: clocks, levels; open: slack

Setup misses by 12.7 ps on ``cand_ready`` (was 68.2 ps on nine endpoints in
r08), with ``hold9172`` on the stem as described above. Hold passes at SS and
FF in both modes: r08's bank input, and the bank read-address misses of the
extraction before the ECO, are closed. The ``slack`` row of ``pending`` held
r08's text during this run; it now gives r09's figure.

The clock pin slew is a new miss, 0.4 ps over the limit at TT on one register
of ``u_engine``. The tree stage built the same tree as in the second build; the
ECO routed every net again from its guides, the clock nets among them. It is
listed in ``pending`` (``accel_top:clocks``).

``levels`` failed because the partitions' own sign-off runs were in the clone's
build folder, not beside the top's: this build linked the clone's partition
results in, the same files, but not its ``build/signoff`` reports. With those
reports copied beside the top's, ``signoff run --only
levels,power,ir,clocks,slack`` (its own ``--out``) gave:

::

  OPEN slack: the same setup miss, now under r09's pending row
  PASS power: 258.6 mW; each accel_lane counts with the 35.42 mW of its own run, each accel_sum with 52.96 mW
  OPEN clocks: the same clock pin slew, now under its pending row
  PASS ir: VDD 1.80%, VSS 1.72% (at most 2), 12.6 mV and 12.1 mV at u_bank3
  PASS levels 2 of 2
  SIGNOFF PARTIAL accel_top (not signed off): 3 passed; open: slack, clocks

The full run's ``power`` counted 63.98 mW for the top (r08: 258.5 mW): without
the partitions' own runs beside it, their copies counted only with what their
Liberty views state. Its ``ir`` figures (VDD 1.76%, VSS 1.67%) rest on that
power, and so does the ``power_mw`` row that ``--record`` wrote for the top
in ``runs/signoff.csv`` (the rerun, with ``--only``, records
nothing); the rerun's power and drop, with the partitions' own runs, are the
ones quoted elsewhere. With nothing else failing, a full run with these
reports in place and the two rows in ``pending`` would end OPEN; it was not run
again for want of time.

.. image:: images/r09_accel_top_final.png

Flat timing and clocks
----------------------

``make handoff``, ``make scan-sim``, ``make own-checks`` and ``make
reset-sim`` ran one after another once the top's layout was done, beside the
top's sign-off. On the final netlists and SPEF of every level:

::

  PASS clk insertion: 546.6 ps from the top's clk pin, 585.6 ps late with OCV (limit 600 ps)
  PASS clk skew: 82.3 ps over 20655 sinks, 464.3 to 546.6 ps (limit 100 ps)
  PASS hclk insertion: 174.9 ps from the top's hclk pin, 191.4 ps late with OCV (limit 600 ps)
  PASS hclk skew: 20.6 ps over 670 sinks, 154.3 to 174.9 ps (limit 100 ps)
  PASS u_lane0 clock pin: 238.7 ps, budget 246.0 ps, off by -7.3 ps (limit 20 ps)
  PASS u_lane1 clock pin: 242.1 ps, budget 246.0 ps, off by -3.9 ps (limit 20 ps)
  PASS u_lane2 clock pin: 242.7 ps, budget 246.0 ps, off by -3.3 ps (limit 20 ps)
  PASS u_lane3 clock pin: 241.1 ps, budget 246.0 ps, off by -4.9 ps (limit 20 ps)
  PASS u_sum clock pin: 312.5 ps, budget 309.0 ps, off by +3.5 ps (limit 20 ps)
  PASS skew inside the partitions: lane 59.2 ps, summing 37.3 ps

  func SS   setup WNS 4.1 ps     hold WNS 14.4 ps
  func FF   setup WNS 198.0 ps   hold WNS 3.0 ps
  shift SS  setup WNS 322.0 ps   hold WNS 14.4 ps
  shift FF  setup WNS 568.7 ps   hold WNS 3.0 ps

  hold buffers: lane 4.01%, summing 9.13%, top 9.96%, flat 5.77% (limit 10%)
  utilization: lane 54.1%, summing 53.8%; SLVT flat 0.4%; channels 10.37 um; no partition-to-partition net

Flat timing passes in both modes at both corners, so its ``pending`` row is
removed. The flat setup slack on the ``cand_ready`` paths (+4.1 ps at worst)
is better than the top's own sign-off (-12.7 ps). Both count the port budgets
from the register nearest the mean clock arrival over the clock pins of the
design as loaded: in the flat run that is every register of every level, at
the top's sign-off the top's own registers and the pins of the partitions'
timing views, so the two pick different reference registers. Every
clock target is met in all four lane instances. The top's hold-buffer area
rose from 6.26% to 9.96%, just under its bound, with the ECO's larger margin.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions; in the assembled netlist
``hreadyout`` is unknown in one cycle, four cycles before the fabric reset's
release, as in r06 to r08, and the miss stays listed.

Next
----

- Keep the load enables' whole cone, from the original input buffer to the
  ``cand_data`` D pins, out of the repairs (as the D inputs are now), so that
  no margin puts a hold buffer on it; its own hold at FF is 12.9 ps without
  one. Or remove ``hold9172`` in an ECO stage on the routed database.
- Keep the clock nets' wires in the ECO (they carry no repair), or repair the
  one clock pin's slew there, 0.4 ps over at TT.
- The top's hold-buffer area is 9.96%, just under its bound: the ECO's 20 ps
  margin is larger than most paths need; a margin for the bank inputs alone
  would spend less.
