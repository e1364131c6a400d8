r15: closure at the cause, in a working build
=============================================

This run takes out the workarounds that r13 and r14 signed off with, each at
its cause, and builds the changed levels again in a working build folder (a
copy of r14's, so that a stage whose inputs did not change was kept). It is
not the release run: the full ``make signoff`` of the resulting commit from an
empty build folder comes next. Four changes were tried:

1. a two-entry candidate output queue in place of the output register, and the
   top's tree stage without its ``cand_ready`` cone step;
2. the partitions' scan chains ordered again by clock leaf after the tree,
   against the summing partition's hold buffers;
3. the constraints read again on parasitics at every level's route and ECO
   stages;
4. from what 1 to 3 showed: an ECO stage at the lane, and an ECO whose hold
   repair no longer sees stale parasitics.

Change 2 was taken out again; the others stand.

The candidate output queue
--------------------------

In every routed top from r06 to r13 the worst setup path started at
``cand_ready`` and ended at the 64 load enables of the ``cand_data``
register, and the same cone held the shortest hold paths at FF. The tree
stage kept them by copying the cone's shared cells and putting ``dont_touch``
on 139 cone nets and the 128 ``cand_data`` input nets, found by their names.
``cand_out`` now has a two-entry queue behind its four-entry credit buffer.
The queue is filled from registered state only, a transfer clears the flag
under the read pointer and moves the pointer, and ``cand_data`` is the entry
that the pointer selects. The change was reviewed first against the
requirements and both specifications alone (design review, rows 21 to 26),
and the tree stage lost its candidate taps, the 12 ps early aim, the stem copy
and both ``dont_touch`` steps.

In the top's synthesized netlist ``cand_ready`` reaches five flops: the read
pointer, the two full flags, ``cand_valid`` and a copy of the read pointer
that synthesis keeps for the select. ``u_cand`` has no clock gate.

The top was built from synthesis on r13's partition views, in a worktree
whose partition folders were r13's (``r15-top`` below):

::

  tree stage, SS, placement parasitics   r13        r15-top
    setup                                +7.8 ps    +12.3 ps
    hold at FF                           +3.2 ps    +4.4 ps
    hold buffers                         1,065      1,266
    clk sinks (registers, bank pins)     2,533      2,604
  global route, worst setup at SS        -1.3 ps    +6.7 ps
                                         (cand_ready to u_cand/count[2])
                                                    (u_engine/clamps[31])

With the cone gone, the worst setup path of the routed top is no longer a
``cand_ready`` path.

The ECO's stale parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO of ``r15-top`` left one scan hop short of hold, which the hold
stage could not swap away::

  hold swap: 4 cells swapped; worst hold -9.1 ps at u_gather/read_bank_q[11]$_DFF_P_/SI
  hold still misses by 9.1 ps

Before the ECO the hop had +18.9 ps at FF: ``read_bank_q[10]`` drove nine
loads (16.3 fF). The ECO's slew repair moved seven of them behind a new
buffer, leaving 4.4 fF, but the net kept the extracted parasitics of its old
pins, so the hold repair saw +10.3 ps, just over its 10 ps margin, and left
it. Routed and extracted again, the hop had -9.1 ps. Made again without
parasitics, the same net reads -18.1 ps in a test session. The ECO now makes
every net whose pins its repairs changed again under its own name before each
hold repair, and at the top it repairs hold once more after its second slew
repair. The second ``r15-top`` ECO made 48 nets again before its first hold
repair (423 hold buffers) and 435 before its second (79 more), and its hold
stage found no endpoint under 5 ps::

  hold swap: 0 cells swapped; worst hold 7.8 ps at u_engine/step_q[106]$_DFF_P_/D; worst setup 19.9 ps

.. image:: images/r15_accel_top_final.png

Scan chains by clock leaf, taken out
------------------------------------

The summing partition's hold buffers are 9.13% of its cell area in r13,
against 10%. Counted by the path each one delays (``scripts/hold_classes.py``,
now a report of ``make own-checks``), most are on scan hops:

::

  r13 final                  lane            summing
    scan hop                 1,108  1.88%    3,785  5.46%
    input port                 651  1.10%    1,528  2.20%
    functional                 610  1.03%    1,021  1.47%
    output port, SRAM input      0               1

Two hops in three joined flops on different clock leaves, because the scan
stage orders the chains on a rough placement before there is a tree. A new
step of the partitions' tree stage took each chain's flops leaf by leaf, in
the order the chain first reached the leaf, and by nearest neighbour within a
leaf, keeping each chain's flops and ports. Hops across leaves went from 2,137
to 579 in the lane and from 2,621 to 726 in the summing partition, and the
hold buffers fell:

::

                             r13             leaf order
  lane, tree stage           2,272 (hops 1,059)   1,295 (hops 253)
  lane, global route         2,369 (hops 1,108)   1,327 (hops 265)
  lane, final                4.01%                2.28%
  summing, tree stage        2,184 (hops 733)     1,614 (hops 173)
  summing, global route      6,333 (hops 3,785)   5,204 (hops 2,754)

The summing partition's route stage still buffers most hops, because its
25 ps hold margin at global route exceeds what a hop on one leaf has.

With the chains in leaf order the lane's sign-off failed its ``rtl`` check::

  FAIL rtl 5 of 6 items passed
    fail registers: 359 of 3501 registers' next states differ from the RTL:
      u_fft.issue_stage[1], u_fft.u_post.slot_stage[2], u_ctrl.draining, ...
    note: 45 registers of the RTL have no partner: u_fft.issue_stage[0][1], ...
    note: 17 registers of the final netlist have no partner: u_fft._3566_, u_fft.capture_info[0], ...

Synthesis names the flops of ``issue_stage[1]`` after its alias
``capture_info``, so the check has to pair them with the RTL's registers
without their names; with the chains in leaf order it paired them wrongly,
and everything they feed was then unmatched. The netlists before
and after the reordering differ only in scan wiring: of the lane tree stage's
71,613 input pins, 2,828 changed their driver, 2,824 of them scan inputs and
four the inputs of ``scan_out`` buffers. The ``rtl`` check alone, on the tree
stage's database (about a minute each):

::

  scan-stage order (r13)                            pass
  leaf order                                        fail
  leaf order, scan-stage order within each leaf     fail
  leaf order on chains 2 and 3 only                 pass
  leaf order on chains 0 and 1, 4 and 5, or 6 and 7 fail (each)
  summing partition, leaf order                     fail (28 RTL registers unpaired,
                                                    u_norm_thresh.product[...])

So the check's pairing of renamed registers depends on the scan wiring,
although it compares with ``scan_en`` held at 0. Sign-off needs the ``rtl``
check, so the step was taken out, and the partitions keep the scan stage's
chains. The summing partition's hold buffers stay as before (below), under
their bound. Keeping the flops' RTL names through synthesis would let the
check pair them by name; that changes every level's netlist and is left for
later.

The partitions
--------------

Both partitions were built again from their route stage (their tree stage is
r13's, byte for byte). The route stage and the ECO now read the constraints
again once parasitics exist, and report the register that the port budgets
count from before and after:

::

  lane route     first u_fft/u_twiddle/wdata[15], then u_index/coef_hold[7]
  lane ECO       first u_fft/u_twiddle/wdata[15], then u_index/coef_hold[17]
  summing route  first u_buffers/gen_lane[3].write_count[1], then u_norm_thresh/product[262]
  summing ECO    first u_buffers/gen_lane[3].write_count[1], then u_fifo/entries[353]

The route stage's hold repair found 202 endpoints under its margin in the lane
and put in 219 hold buffers (r13, counting from the first pick: 208 and 225);
in the summing partition 4,467 endpoints (r13: 4,478).

With the chains in leaf order, the lane without an ECO missed hold at FF by
4.2 ps at three twiddle SRAM data inputs (r13: +2.6 ps at its worst hold
path), so the lane now has an ECO stage with the summing partition's
settings. On its extraction the worst hold was +2.4 ps, and it added 22 hold
buffers for 23 endpoints under its 8 ps margin.

::

  accel_lane: SIGNOFF PASS, 29 passed (record 14 of 14 against r13)
    setup +67.3 ps, hold +2.3 ps, 176,750 um of wire, 35.418 mW
    hold buffers 4.02% (r13 4.01%): scan hops 1.88%, input ports 1.11%, functional 1.04%
  accel_sum: SIGNOFF PASS, 29 passed (record 14 of 14 against r13)
    setup +10.8 ps, hold +9.7 ps, 273,240 um of wire, 52.943 mW
    hold buffers 9.06% (r13 9.13%): scan hops 5.46%, input ports 2.13%, functional 1.48%

In the summing partition the ECO made two nets with changed pins again before
its hold repair, and added three hold buffers for one endpoint. With the
constraints read again on parasitics, the summing partition's input ports
need 1,473 hold buffers (r13: 1,528).

.. image:: images/r15_accel_lane_final.png

The top, on r13's partition views and layouts, in a checkout with this
record's benches, ``signoff run`` on seven cores:

::

  accel_top: SIGNOFF FAIL, 29 passed; failed: record
    fail record synth_cells: 16863, recorded as 16416 (within 328)
    pass slack 36 of 36: setup +19.9 ps at SS (u_gather/g_lane[1].u_buffer/read_ptr[0]
         to u_gather/g_lane[0].u_buffer/count[2]), hold +7.8 ps at FF
         (u_cdc/step_applied[106] to u_engine/step_q[106])
    cand_data[63] from the queue's pointer copy: +56.2 ps at SS against the 500 ps budget
    pass power 258.9 mW; drop VDD 1.801 %, VSS 1.728 % at u_bank3/u_ram
    pass rtl, equiv, drc (3,248 s), lvs, routing, levels 2 of 2, goals 2 of 2
    pass mutants 27 of 30 (90 %), control 17 of 20 (85 %)
    357,990 um of wire

The only failure is the ``record`` check's comparison with r13's recorded
figures: the queue adds 447 cells to the top's synthesized netlist (2.7%,
against 2%). The release run records the new figures. Against r13 (+21.2 and
+5.3 ps), setup is 1.3 ps lower and hold 2.5 ps higher, and no ``cand_ready``
path is among the worst; the IR drop and power are r13's within 0.1 mW.

Benches and mutants
-------------------

New bench runs, written from the specification: the lane's ``backpressure``
and ``reset``, the summing partition's ``backpressure``, ``serial`` and
``scales``, and the top's ``cand_ready`` and ``cand_stall``, with gather
contention added to ``one_bank``; ``resets`` and ``settings_updates`` each
run two former runs, to stay within twelve. With them, ``signoff run --only
lock,design,bench,coverage,mutants`` at each level gives:

::

  accel_lane  30 of 30 (100%), control 18 of 20 (90%)   survivors 99, 107
  accel_sum   30 of 30 (100%), control 20 of 20 (100%)  no survivor
  accel_top   27 of 30 (90%),  control 17 of 20 (85%)   survivors 14, 22, 29, 95, 97, 102

The top's control mutant 105, new with the queue (its fill condition indexed
by a constant), only slowed the queue to a word every other cycle; the check
that the words a back-up leaves in the top then leave back to back catches
it. The README lists the eight survivors with the reason why no test at the
ports can see each.

Next
----

- The release run: ``make -j3 signoff SIGNOFF_FLAGS=--record`` and ``make
  handoff`` in a fresh clone of the resulting commit with an empty build
  folder, which also builds the top on the r15 partitions and runs the flat
  timing, the clock report and the scan and reset simulations.
- Flops that keep their RTL names through synthesis, so that the ``rtl``
  check pairs them by name and the scan chains can be ordered by clock leaf.

The top on the r15 partitions
-----------------------------

With the r15 partitions' views, the top was built again from synthesis in the
working build, as far as the time allowed:

::

  tree stage, SS, placement parasitics: setup +6.2 ps, hold +4.3 ps at FF;
    lane clock pins +0.0 to +3.9 ps from 246 ps, summing +3.6 ps from 309 ps;
    top sinks 464.0 to 517.4 ps (53.4 ps), 79.6 ps with the partitions' own insertion;
    111 taps, 1,685 clock buffers, 1,201 hold buffers (3.1%)
  route stage: port budgets first counted from u_engine/clamps[0] (clk) and
    u_regs/hrdata[24] (hclk), then from u_engine/clamps[12] and u_regs/held_passes[4];
    global route, worst setup +0.6 ps at SS (u_gather/g_lane[3].u_buffer/read_ptr[0]
    to count[2]), worst hold +7.2 ps at FF; detailed routing in 27 minutes to 0 markers
  ECO: on its extraction, worst setup +18.5 ps at SS, worst hold -11.4 ps at FF
    (u_engine/state[1] SI); 51 nets made again before the first hold repair and
    353 before the second; 458 cells added or changed, 23,191 nets routed again,
    to 0 markers
  hold stage: no endpoint under 5 ps, no cell swapped; worst hold +8.1 ps
    (u_engine/step_q[43] SI), worst setup +21.5 ps, on its own reading

Its sign-off did not run in this session.

.. image:: images/r15_accel_top_on_r15_partitions.png

CI: ``.ci/run`` in a fresh clone of 291ae90 (the last commit of this run's
flow and benches) with an empty ``HOME`` passed in 16 minutes 25 seconds.

What was not run
----------------

- The top on the r15 partitions reached its hold stage and finish, to GDS;
  its sign-off, the flat timing, the clock report and the scan
  and reset simulations on r15's results come with the release run from an
  empty build folder. The top's sign-off figures above rest on r13's
  partitions.
- ``make signoff`` as a whole did not run.
