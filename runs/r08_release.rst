r08: release run from a clean checkout, and the top rebuilt for its r07 misses
=============================================================================

This pass makes the first release run, ``make -j3 signoff`` in a fresh clone
with an empty build folder, and rebuilds the top with changes aimed at r07's
three top misses: setup on the ``cand_ready`` input paths, slew on two pins, and
static drop on VSS beside ``u_bank7``.

How the release run went
------------------------

``make -j3 signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` started at commit
bb80560 in a fresh clone with an empty build folder (synthesis to sign-off of
both partitions). While the partitions were being built, the top's flow changed
(commits a97bd9e, a72ead2 and 65d28c6, below), and the clone was moved to each
before its use:

- The partitions' stages ran with bb80560's scripts, except the summing
  partition's ECO, which ran with a97bd9e's. The route and ECO scripts of the
  later commits differ from bb80560's only in code that runs at the top (a
  branch on the level's name), so the partitions' databases are what those
  commits build. Their stamps, computed at bb80560, were brought up to date by
  hand (the stamp command that ``make -n`` prints, then the outputs touched in
  order), since the stamps hash the script text; no stage of a partition was
  run again.
- The top's first build under this make (commit a72ead2) was stopped in its
  route stage when its placed drop estimate showed a new hot spot (below). The
  make was started again at commit 65d28c6 with ``SIGNOFF_JOBS=4``; it signed
  off both partitions again and built the top from its floorplan.

``accel_lane`` and ``accel_sum`` came out with exactly the figures of
``runs/signoff.csv`` as committed (r04c and r07): the flow repeats at its fixed
thread counts.

The partitions
--------------

Both partitions were built from synthesis in the clone and signed off twice,
once by each make (``signoff run --record``, both modes); the second runs, at
commit 65d28c6:

::

  figures: synth_cells=27334 die_area_um2=15721 core_area_um2=14596 cell_area_um2=4306.5 wire_length_um=1.7673e+05 power_mw=35.417 period_ns=1 setup_slack_ns=0.066079 hold_slack_ns=0.002577 timed_endpoints=15004 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS accel_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  figures: synth_cells=33791 die_area_um2=21256 core_area_um2=20015 cell_area_um2=5055.7 wire_length_um=2.7337e+05 power_mw=52.957 period_ns=1 setup_slack_ns=0.00963 hold_slack_ns=0.008998 timed_endpoints=17772 exceptions=1 excepted_endpoints=0
  SIGNOFF PASS accel_sum: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Static drop: lane 0.378% (VSS), summing partition 0.263% (VDD). ``--record``
rewrote their rows of ``runs/signoff.csv`` with the same values as before
(``lock`` is not applicable in the clone, which has no locked copy beside it;
the working copy's own runs compare it).

Top: what changed and why
-------------------------

**The port budgets' reference register.** Every port budget counts from the
register nearest the mean clock arrival, which the SDC picks when it is read
(``at_mean_arrival``). The route stage and the ECO read the SDC as the database
is loaded, before any parasitics, so they picked by arrivals over bare pins: on
r07's routed top that was ``u_spec_stage1/sum_spec_data[32]``, on the extracted
parasitics ``u_cdc/twd_data[42]``, and sign-off picked a third,
``u_cand/entry[2][49]``. On r07's pre-ECO extraction read with the reference
picked from it, ``cand_ready`` missed setup by 84.1 ps with 45.7 ps of hold
slack at FF, and the ECO had still added a hold buffer on its stem. The top now
reads its SDC again once parasitics exist, at the route stage (global-route
parasitics) and at the ECO (extracted), set in the top's settings file.

**The candidate output registers' clock.** ``cand_ready`` drives the load
enable of all 65 ``cand_out`` registers (the plan keeps it unregistered), and on
r07 the tap that held ``cand_data[0]`` to ``[23]`` was clocked 57 ps before the
reference at SS. The top's tree now gives ``cand_data`` and ``cand_valid`` taps
of their own, aimed 30 ps after the common target of 500 ps. At the tree stage
the top's registers and bank pins then spread 463.9 to 537.2 ps (73.4 ps, was
52.4 ps), 78.5 ps with the partitions' own insertion (was 76.8 ps).

**The ``cand_ready`` pin.** The candidate pins were placed in name order, so
``cand_ready`` stood near the north end of the row, and its input buffer 110 um
of wire from the load-enable logic. ``cand_ready`` and ``cand_valid`` now sit in
the middle of the row, between ``cand_data[31]`` and ``[32]`` (the
specification's floorplan section says so).

**Long nets and slew.** Both r07 slew misses drove long nets to the lanes
(``rsp_data[233]``, 165 um, and ``pass_coef[83]``, 228 um), whose extracted
load grew from 21.2 to 38.6 fF and from 44.2 to 56.3 fF when the ECO routed the
level again. The top's route stage now buffers nets over 160 um (the resizer
reports 151 um as the length below which a bound slows the wires): 328 nets on
the trial below. The ECO repairs slew again after its hold buffers, whose
inputs load nets that the first repair judged without them.

**Rows east of the bank row.** The banks have every pin on their west edge. The
rows east of the last bank (``u_bank7``) now start 1.2 um from it instead of the
2 um halo, so that the core's VSS strap at 196.86 um lies over them: on the
grid stage's database, the VSS vias beside ``u_bank7`` went from 6 to 159. The
first version of this change moved the rows east of every bank; between banks
a core strap then fell inside the rows, the grid dropped the strap it adds in
mid-channel over the banks' height, and the placed drop estimate rose to 1.34%
between ``u_bank6`` and ``u_bank7`` (r07's placed estimate: 1.13% at worst,
at the banks). With the change kept to the last bank, the placed estimate is
back to 1.09% on VDD and 1.13% on VSS, at the banks.

Trials outside the build, on r07's databases
--------------------------------------------

- ECO with the hold buffers on failing setup paths taken out first (then a
  full global route, since the incremental router stopped at the first removed
  buffer with GRT-0703): it took out the two route-stage buffers on
  ``cand_ready``'s stem, and the hold repair put two back on the same stem
  (79.8 ps and 29.9 ps at SS), since the shared NOR gate feeds both the
  ``cand_data`` paths and the read pointer's short paths. With every net routed
  from new global routes, the extracted result was worse than r07's on each
  count: setup -99.4 ps, hold -9.2 ps at FF, six pins over the slew limit. Not
  kept. (``remove_buffers`` takes each name as an argument of its own; given
  one list, it found no instance and took out every buffer of the design, 6,521.)
- Route stage on r07's placement with the new tree (the pin not yet moved):
  global-route setup -78.9 ps on ``cand_ready``, with the capture clock of
  ``cand_data[7]`` at 540.2 ps (was 460.8 ps on r07's extraction) but a hold
  buffer of 62.6 ps on its D input, for the short paths from the ``u_cand``
  entries, which now see a later capture edge. After detailed routing and
  extraction, before any ECO: -72.1 ps.

Top
---

Built from its floorplan at commit 65d28c6. The placed drop estimate was 1.09%
on VDD and 1.13% on VSS, at the banks. At the tree stage, the top's registers
and bank pins spread 467.0 to 536.3 ps (69.3 ps), 75.2 ps with the partitions'
own insertion, and every partition pin was within 3.3 ps of its budget. The
route stage counted the port budgets from ``u_spec_stage0/sum_spec_data[8]``,
buffered 314 long wires (418 buffers on 322 nets with the slew repair), and
left setup at -107.4 ps on global-route estimates, on ``cand_ready`` to
``cand_data[0]``. The ECO counted them from ``u_engine/clamps[29]``; on the
extraction before it, ``cand_ready`` missed setup by 57.4 ps, one pin was over
the slew limit (324.6 ps) and hold missed by 15.6 ps at a bank input. It
resized 34 cells and added 43 buffers for slew, swapped 17 cells to a faster
threshold for setup (+19.2 ps by its own estimate), added 227 hold buffers,
repaired slew again (32 nets), and routed 23,359 nets from their guides to 0
markers. ``signoff run --record``, both modes:

::

  fail setup/func/SS: -0.068185 ns (at least 0), cand_ready to u_cand/cand_data[12]$_DFFE_PP_/D; 9 of 8392 endpoints miss, by 0.2424 ns in all
  fail hold/func/FF: -0.009972 ns (at least 0), u_ingest/write_data[31]$_DFF_P_/QN to u_bank3/u_ram/wdata_in[31]; 1 of 7876 endpoints miss
  fail hold/shift/FF: the same endpoint, -0.009972 ns
  electrical: every item passes (no pin over the slew limit)
  ir: VDD 1.80%, VSS 1.72% (at most 2), worst at u_bank3
  pass drc 3 of 3, lvs 7 of 7, routing, rtl 6 of 6, equiv, bench 16 of 16, gatesim 24 of 24, clocks, crossings, mutants
  SIGNOFF FAIL accel_top (not signed off): 25 passed; failed: ir, electrical; open: slack

``ir`` and ``electrical`` fail only on their ``pending`` rows, under which
nothing fails any more; the rows are removed in this commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup, SS
     - -102.0 (49 endpoints)
     - -68.2 (9 endpoints)
   * - hold, worst corner
     - passes at every corner
     - -10.0 at FF (1 endpoint)
   * - pins over the slew limit, SS
     - 2
     - 0
   * - IR drop, VDD / VSS
     - 1.80% / 2.08%
     - 1.80% / 1.72%

Slew and static drop are closed. The ``pending`` rows of both now fail the
command's own check that nothing is left under them, and they are removed.

The setup miss is smaller but still on ``cand_ready``. Sign-off counted its
budget from ``u_cdc/step_applied[97]`` (549.8 ps late at SS, on a gated clock),
a fourth register after the route stage's and the ECO's picks. The worst path
(``cand_data[12]``) carries four hold buffers, 133.0 ps at SS: two on the
stem, from the tree stage (``hold4933``) and the route stage (``hold7651``),
and two on the D input, from the tree stage (``hold5214``) and the ECO
(``hold9034``). Those on the D input serve the short paths from the
``u_cand`` entries, which the 30 ps later clock of the ``cand_out`` registers
made hold-critical: the lag bought setup on the ``cand_ready`` paths and spent
it again in hold buffers on the same pins. The trial without the lag (above)
kept the D inputs free of hold buffers and left -35.6 ps at global route, with
two stem buffers. Next: no lag, and no hold buffer on ``cand_ready``'s stem,
for example by repairing its hold at the read pointer's and count's own inputs.

The hold miss is new: one bank write-data input, 10.0 ps at FF, on a net that
the ECO routed again after judging it on the earlier wires.

.. image:: images/r08_accel_top_final.png

Flat timing and clocks
----------------------

``make scan-sim reset-sim own-checks`` ran in the clone once the top's layout
was done, beside the top's sign-off. ``make`` stops at its first failing goal,
and ``reset-sim`` fails (below), so ``make own-checks`` was started again on
its own. On the final netlists and SPEF of every level:

::

  PASS clk insertion: 544.4 ps from the top's clk pin, 583.3 ps late with OCV (limit 600 ps)
  PASS clk skew: 79.2 ps over 20655 sinks, 465.2 to 544.4 ps (limit 100 ps)
  PASS hclk insertion: 172.5 ps, skew 19.3 ps over 670 sinks
  PASS u_lane0 clock pin: 240.0 ps, budget 246.0 ps, off by -6.0 ps (limit 20 ps)
  PASS u_lane1 clock pin: 243.2 ps, budget 246.0 ps, off by -2.8 ps (limit 20 ps)
  PASS u_lane2 clock pin: 243.8 ps, budget 246.0 ps, off by -2.2 ps (limit 20 ps)
  PASS u_lane3 clock pin: 242.3 ps, budget 246.0 ps, off by -3.7 ps (limit 20 ps)
  PASS u_sum clock pin: 314.0 ps, budget 309.0 ps, off by +5.0 ps (limit 20 ps)
  PASS skew inside the partitions: lane 59.2 ps, summing 37.3 ps

  func SS   setup WNS -51.0 ps (4 endpoints, cand_ready to u_cand/cand_data)   hold WNS 5.1 ps
  func FF   setup WNS 165.0 ps             hold WNS -10.0 ps (2 endpoints)
  shift SS  setup WNS 321.6 ps             hold WNS 11.4 ps
  shift FF  setup WNS 568.4 ps             hold WNS -10.0 ps (1 endpoint)

  hold buffers: lane 4.01%, summing 9.13%, top 6.26%, flat 5.30% (limit 10%)
  utilization: lane 54.1%, summing 53.8%; SLVT flat 0.5%; channels 10.37 um; no partition-to-partition net

The flat hold misses at FF are the top's bank input (``u_ingest/write_data[31]``
to ``u_bank3``, -10.0 ps) and, in the functional mode, ``scan_in[0]`` to
``u_cand/cand_data[5]`` (-1.1 ps), a scan input into one of the registers
whose clock is now 30 ps later. Every clock target is met in all four lane
instances.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions; in the assembled netlist
``hreadyout`` is unknown in one cycle, four cycles before the fabric reset's
release, as in r06 and r07, and the miss stays listed.
