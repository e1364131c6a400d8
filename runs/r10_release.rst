r10: every level built again from an empty build folder, with a bank-only ECO hold margin and a threshold-voltage hold stage at the top
=======================================================================================================================================

The build folder held nothing at the start of this pass, so every level was
built again from synthesis in the working copy, with ``make -j5
signoff-accel_lane signoff-accel_sum route-accel_top SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` at commit 695f784, then the top's ECO and finish
stages with ``make finish-accel_top`` at commits 6071d04 and 1bea148, ``make
signoff-accel_top SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, and beside it
``make handoff``, ``make scan-sim``, ``make own-checks`` and ``make
reset-sim``.

How the run went
----------------

- Partitions: both gave SIGNOFF PASS (lane in 939 s, summing partition in
  1,385 s, three cores each). The summing partition's figures are r09's to the
  last digit. The lane's differ slightly from r09's, which were r04c's: setup
  +66.3 ps (was +66.1), hold +2.586 ps (was +2.577), wire length 176,736 um (was
  176,726), power 35.4175 mW (was 35.4173). So the lane's flow did not repeat
  exactly this time; the cause was not looked for. Both partitions' route
  stages were started twice: the first ``make`` was stopped about a minute into
  them, to leave the top's ECO out of its targets, and the stages ran again in
  full from the same tree-stage databases.
- Top, tree and route stages as committed at b372bb8 (the tree stage of the
  first r10 build, which did not reach a record).
- Top ECO: with a new hold margin (below). The ECO's script, ``flow/eco.tcl``,
  gained the ``ECO_HOLD_PINS`` step while the summing partition's ECO had
  already run with the script before it. The step does nothing unless
  ``ECO_HOLD_PINS`` is given, which only the top's settings give, so the
  summing partition's stage and finish stamps were written again by hand
  (``make build/accel_sum/eco.stamp build/accel_sum/finish.stamp``, then the
  outputs touched) instead of running its ECO again. A clean checkout runs the
  summing partition's ECO with the new script.
- Top hold stage: added after the ECO (below); the finish stage then ran from
  its database.

Top: what changed and why
-------------------------

**The ECO's hold margin.** The first r10 build, from the same tree and route
stages, took 20 ps of hold margin everywhere in the ECO: it put 1,970 hold
buffers on the 1,893 endpoints under that margin. This build's route stage
left the top at 5.84% of its cell area in hold buffers (2,415 cells); 1,970
more of 0.073 um2 each would have taken it to about 10.1%, over the 10% bound.
The 20 ps were for one kind of endpoint: on r08 a bank read-address input was
repaired to 10 ps in the ECO and missed by 10.0 ps at sign-off, since the ECO
routes every net again, and no other endpoint missed. The ECO now repairs
hold to 10 ps, and to 20 ps at the sample banks: ``ECO_HOLD_PINS`` sets 18 ps
of hold uncertainty on the banks' ``rclk`` and ``wclk`` pins (the SDC's 8 ps,
which a pin's own uncertainty replaces, and 10 more) for the hold repair only.
A check on the lane's tree-stage database showed that a pin uncertainty replaces the
clock's own rather than adding to it (a macro address pin's hold slack rose by
8 ps when 0.01 was set), hence the whole figure.

**A hold stage after the ECO** (``flow/top/hold_swap.tcl``). The tree stage
keeps ``cand_ready``'s load-enable cone and the ``cand_data`` input nets from
every repair, so no hold buffer can go on those paths. Their hold at FF rests
on the port budget's reference register, which each tool picks again from the
clock arrivals of the design as loaded. After the ECO's repairs, on its own
estimates, ``cand_ready`` to ``cand_data[46]`` and ``[45]`` were at -5.2 ps
(input buffer, NOR2, OR2x4, AO21 to the D pin). The stage extracts the ECO's
database, reads the SDC again on those parasitics, and swaps cells of the
worst hold path of each endpoint under 5 ps to the next slower threshold
voltage, keeping a swap only when the endpoint improves, every pin of the cell
keeps its hold, and at least 10 ps of setup stays through the cell. The walk
stops at the launching register, since an earlier version also swapped clock
buffers (a trial on the route stage's database). On this build it swapped five
cells:

::

  port budgets counted from u_gather/rsp_data[171] (clk)
  cand_data[46]/D: u_cand/_1578_ AO21x1 L -> R, hold -5.2 -> -1.5 ps, setup through it 106.2 ps
  cand_data[45]/D: u_cand/_1584_ AO21x1 L -> R, hold -4.9 -> -1.3 ps, setup through it 105.9 ps
  cand_data[59]/D: u_cand/_1487_ AO21x1 L -> R, hold 2.9 -> 5.3 ps, setup through it 108.9 ps
  cand_data[46]/D: u_cand/_1448_ OR2x4 SL -> L, hold -1.6 -> 2.4 ps, setup through it 26.1 ps
  cand_data[45]/D: u_cand/_1446_ NOR2x1 L -> R, hold 2.7 -> 4.4 ps, setup through it 20.8 ps
  hold swap: 5 cells swapped; worst hold 4.1 ps at u_cand/cand_data[46]/D; worst setup 8.9 ps

A swap keeps the cell's footprint, so no wire changed.

**Small clock taps** (commit b372bb8, in the tree stage of both r10 builds)
are held to 50 um of sink region (was 100). r09's record put its one clock
pin over the TT slew limit (``u_engine/lane_ready_q[3]``, 60.4 ps) on the
ECO, which routes the clock nets again; on r09's databases that pin was
already at 60.6 ps on the route stage's extraction, so that explanation was
wrong: the pin's tap drove six registers over 67.5 um with no leaf buffer.

Top build
---------

Tree stage: lanes 246.8, 245.7, 247.9 and 248.7 ps against 246, summing
partition 310.5 against 309; the top's registers and bank pins 463.8 to 518.1
ps at SS (54.3 ps), 78.4 ps with the partitions' own insertion; 105 taps, 1,588
clock buffers; 1,230 hold buffers, 3.2% of the top's cell area.

Route stage: port budgets counted from ``u_spec_stage0/sum_spec_data[7]``; 422
buffers on 323 nets for slew and wire length; setup repair on two endpoints
(-14.4 to +8.8 ps); 1,216 hold buffers on 1,508 endpoints under the 15 ps
margin, stopped at -3.3 ps at ``cand_data[46]``; global-route setup at SS -1.7
ps (``u_gather`` lane 3 ``count[2]``); detailed routing in 25 minutes to 0
markers.

ECO: on the extraction before it, setup at SS -3.3 ps (``u_gather`` lane 0
``count[2]``), hold -28.3 ps (``u_engine/lane_loaded_q[3]`` SI) and -18.4 ps
(``u_bank1`` ``raddr_in[4]``), 100 pins over the slew limit (332.2 ps at
worst). It resized 33 cells and added 42 buffers for slew, repaired the one
setup endpoint (+5.7 ps), and added 274 hold buffers for 225 endpoints under
the margins; 350 cells changed and 23,077 nets routed again, in 28 minutes, to
0 markers.

.. image:: images/r10_accel_top_final.png

Sign-off
--------

``signoff run --record`` on the top, both modes, in the working copy (so
``lock`` is compared), on ten cores, with both partitions' own runs beside it:

::

  pass slack 36 of 36: setup +8.9 ps at SS, hold +5.2 ps at FF (cand_ready to u_cand/cand_data[46])
  pass clocks 16 of 16, electrical 13 of 13 (no pin over the slew limit), corners, constrained, exceptions, sdc
  pass power: 259.1 mW; each accel_lane counts with the 35.42 mW of its own run, each accel_sum with 52.96 mW
  fail drop/VDD: 2.065 % (at most 2), 14.5 mV at clkbuf_tap_hub_10_0 (199.962, 195.75); VSS 1.72 %
  pass drc 3 of 3 (2965 s), lvs 7 of 7, routing, rtl, equiv, bench 16 of 16, gatesim 24 of 24, levels 2 of 2
  pass mutants: 27 of 30 (90 %), control 16 of 20 (80 %)
  SIGNOFF FAIL accel_top (not signed off): 28 passed; failed: ir

Setup and hold are met at every corner in both modes, and the clock pin slew
of r09 is gone. The one miss is the static IR drop on VDD, 0.5 mV over the
limit, at the clock buffers beside ``u_bank7``: the bank clock buffer
``clkbuf_bank_u_bank7_u_ram_0`` and the hub tap buffer
``clkbuf_tap_hub_10_0`` stand at the worst node. r09 had 1.80% at
``u_bank3`` with the same power (258.6 mW); the grid did not change, and why
the peak moved and rose was not analysed beyond the current map (Next,
below). It is listed in ``pending`` (``accel_top:ir``), added after this run;
``signoff run --only power,ir`` with its own ``--out`` then gave ``SIGNOFF
PARTIAL accel_top: 1 passed; open: ir``, the row read as written.

Both partitions' runs (``SIGNOFF PASS``):

::

  accel_lane: setup +66.3 ps, hold +2.6 ps, 35.42 mW, IR VDD 0.36 %, VSS 0.38 %; SIGNOFF PASS, 27 passed
  accel_sum:  setup +9.6 ps, hold +9.0 ps, 52.96 mW, IR VDD 0.26 %, VSS 0.22 %; SIGNOFF PASS, 27 passed

Flat timing and clocks
----------------------

On the final netlists and SPEF of every level (``make own-checks``):

::

  PASS clk insertion: 540.6 ps from the top's clk pin, 579.5 ps late with OCV (limit 600 ps)
  PASS clk skew: 77.8 ps over 20655 sinks, 462.7 to 540.6 ps (limit 100 ps)
  PASS hclk insertion: 172.9 ps from the top's hclk pin, 189.1 ps late with OCV (limit 600 ps)
  PASS hclk skew: 17.3 ps over 670 sinks, 155.6 to 172.9 ps (limit 100 ps)
  PASS u_lane0 clock pin: 231.7 ps, budget 246.0 ps, off by -14.3 ps (limit 20 ps)
  PASS u_lane1 clock pin: 232.8 ps, budget 246.0 ps, off by -13.2 ps (limit 20 ps)
  PASS u_lane2 clock pin: 247.0 ps, budget 246.0 ps, off by +1.0 ps (limit 20 ps)
  PASS u_lane3 clock pin: 235.5 ps, budget 246.0 ps, off by -10.5 ps (limit 20 ps)
  PASS u_sum clock pin: 311.5 ps, budget 309.0 ps, off by +2.5 ps (limit 20 ps)
  PASS skew inside the partitions: lane 59.1 ps, summing 37.3 ps

  func SS   setup WNS 7.6 ps     hold WNS -2.1 ps (1 endpoint)     FAIL
  func FF   setup WNS 224.2 ps   hold WNS -5.6 ps (2 endpoints)    FAIL
  shift SS  setup WNS 324.9 ps   hold WNS 4.5 ps
  shift FF  setup WNS 572.3 ps   hold WNS 1.1 ps

  hold buffers: lane 4.01%, summing 9.13%, top 6.06%, flat 5.28% (limit 10%)
  SLVT: lane 0.3%, summing 0.3%, top 1.8%, flat 0.5% (limit 32%)
  utilization: lane 54.1%, summing 53.8%; channels 10.37 um; no partition-to-partition net

The flat hold misses are ``cand_ready`` to ``cand_data[46]`` and ``[45]``
through the kept cone (-5.6 and -5.3 ps at FF). In the flat run the port
budgets count from a register picked over every register of every level
(at FF ``u_lane0/u_fft/g_bank[2].u_bank/wdata[22]``, clocked at 292.4 ps);
the top's own sign-off picks among the top's registers and the partitions'
timing-view pins (at FF ``u_engine/pass_coef[102]``, 303.2 ps), and there the
same paths pass with 5.2 ps. The hold stage judged the paths against a third register
(``u_gather/rsp_data[171]``). The paths are a few gates from an input port to
registers clocked about 65 ps after the reference at FF; each tool's reading
of the budget moves their hold by several ps. The flat timing's row is back in
``pending``.

Every clock target is met in all four lane instances. The top's hold-buffer
area is down from r09's 9.96% to 6.06%.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions; in the assembled netlist
``hreadyout`` is unknown in one cycle, four cycles before the fabric reset's
release, as in r06 to r09, and the miss stays listed.

Next
----

- One reading of the port budgets for every tool: the reference register for
  ``cand_ready`` named in the SDC (or the budget counted from the partitions'
  mean as well), so that the top's sign-off, the flat run and the repairs
  judge the ``cand_ready`` paths alike; then a hold target for the kept cone
  that covers the flat reading.
- The IR peak: in the sign-off's VDD current map the largest M1 rail
  currents near the worst node run at x = 201.9 to 202.3 um, y = 195.2 to
  195.8 um, into the via stack at x = 202.45 um, at the inner corner of the L
  next to the notch. Keep the hub's tap and bank clock buffers a few rows from
  that corner, or add a strap there, and see whether the peak falls.
- Find why the lane's flow did not repeat exactly.
