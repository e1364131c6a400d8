r07: ECO on extracted parasitics, and the top rebuilt on the new summing partition
==================================================================================

r06 left the summing partition 10 ps short of setup with slew misses, and the
top short of hold at FF on scan hops, with slew misses on long top nets and one
spot of static drop over 2%. In each case the route stage had met its margins on
global-route estimates, and extraction after detailed routing moved a few nets
past the limits. This pass adds an ECO stage between routing and finish
(``flow/eco.tcl``, commit 4471618) and rebuilds the top from its floorplan on
the summing partition's new views.

The ECO stage
-------------

1. A session of its own extracts the routed database with the kit's rules (as
   the finish stage does) and writes the SPEF.
2. A second session reads the routed database and that SPEF at SS and FF,
   repairs slew (``repair_design``), setup in the functional mode and hold with
   ``scan_en`` free, each with the level's margin, and legalizes only the cells
   that it added or resized, the others locked.
3. Every signal and clock net loses its wires and is routed again from the
   global-route guides, which an incremental global route has brought up to
   date for the changed nets.

Trials that shaped it, each on copies of r06's routed databases outside the
build:

- With extraction in the same session, the detailed router read the kept
  wires as hundreds of thousands of violations (325,814 at half of the first
  iteration on the lane's routed database, against 46 without extraction and
  the same 31 nets to route). Hence the separate session.
- Keeping the wires of every untouched net and routing only the changed ones
  ended in DRT-1231 (a pin without an access point) in the third iteration, on
  the top (``u_cdc/enable_applied`` SE beside a new hold buffer) and, with the
  nets of every changed cell's neighbours routed too, on the top again
  (``u_cdc/a0_applied[44]`` D) and on the summing partition
  (``u_list/entry[166]`` SI). Hence the full route from the guides; it took
  28 minutes on eight threads at the top and converged to 0 markers at both
  levels.
- On a copy of the r06 top, the flow's own extraction read exactly what
  signoff read (hold -10.0 ps, worst slew 385.2 ps at ``u_gather/_8399_/Y``).
  After the ECO with 10 ps of hold and 10% of slew margin, the same extraction
  read hold +6.1 ps at FF and four pins still over the slew limit (331.2 ps
  worst), pins that ``repair_design`` had not touched although they were over
  the margin: it judges nets on its own estimates rather than the SPEF. The top
  therefore repairs slew with a 30% margin in the ECO.

Summing partition
-----------------

The ECO on r06a's routed database (margins: hold 8 ps, setup 5 ps, slew 10%):
6 buffers on 5 nets for slew, 16 cells resized for setup (15 of them to a
faster threshold voltage), 2 hold buffers, and a full detailed route of 41,146
nets to 0 markers. ``signoff run --record`` (commit 10c49f6):

::

  SIGNOFF PASS accel_sum: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: cell_area_um2=5055.7 setup_slack_ns=0.00963 hold_slack_ns=0.008998 power_mw=52.957

.. list-table::
   :header-rows: 1

   * - Figure
     - r06a
     - r07
   * - setup, SS
     - -10.0 (1 endpoint)
     - +9.6
   * - hold, worst corner (FF)
     - +9.1
     - +9.0
   * - pins over the 320 ps slew limit, SS / FF
     - 4 / 30
     - 0 / 0
   * - cell area
     - 5,054.8 um2
     - 5,055.7 um2
   * - utilization
     - 53.8%
     - 53.8%
   * - static IR drop
     - 0.26%
     - 0.26%
   * - verdict
     - OPEN on slack and electrical
     - PASS

.. image:: images/r07_accel_sum_final.png

Top
---

Rebuilt from its floorplan on the summing partition's r07 views, with two
changes besides the ECO stage (commit 4471618): the bank grid's 1 um halo, and
``[[inserted]]`` holding ``u_lane0/scan_in*`` at 0 for the RTL comparison (the
'tool:' row of r06, tried again: ``rtl`` passes, 6 of 6 items).

The route stage inserted 1,851 hold buffers and left setup at -64.0 ps on
global-route estimates, on ``cand_ready`` paths into ``u_cand``. The ECO
(margins: hold 10 ps, setup 5 ps, slew 30%) found 259 slew violations (132
cells resized, 66 buffers), 26 setup endpoints (2 cells swapped to a faster
threshold, +14.3 ps by the resizer's own estimate) and 416 hold endpoints (548
hold buffers), then routed 22,719 nets again from their guides to 0 markers in
28 minutes on eight threads. ``signoff run --record``, both modes:

::

  fail setup/func/SS: -0.10198 ns, cand_ready to u_cand/cand_data[3]$_DFFE_PP_/D; 49 of 8392 endpoints miss, by 2.692 ns in all
  hold: passes at SS, TT and FF in both modes
  fail slew/func/SS: 2 pins over; worst u_gather/_7558_/Y 0.3291 ns, u_engine/_2638_/Y 0.3209 ns (at most 0.32)
  fail drop/VSS: 2.0836 % (at most 2), 14.6 mV at clkbuf_u_lane0_0_delay_2 (198.369, 195.48); drop/VDD passes
  pass rtl 6 of 6, equiv, bench 16 of 16, gatesim 24 of 24, crossings, clocks, routing, drc, lvs, levels, mutants
  SIGNOFF OPEN accel_top (not signed off): 26 passed; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - setup, SS
     - +21.0
     - -102.0 (49 endpoints)
   * - hold, worst corner
     - -10.0 (22 endpoints)
     - passes at every corner
   * - pins over the slew limit, SS
     - 24
     - 2
   * - IR drop, VDD / VSS
     - 2.89% / 2.25%
     - 1.80% / 2.08%
   * - RTL comparison
     - 8 macro inputs differ ('tool:' row)
     - pass

The setup miss is new. ``cand_ready`` carries 500 ps of input delay from the
clock at ``u_cand/entry[2][49]/CLK`` (517.7 ps at SS), while the tree clocks
``u_cand/cand_data[3]`` at 460.8 ps, and the port's stem now carries three hold
buffers (104 ps at SS): two from the route stage and one from the ECO. The
port's hold check starts from the same reference pin, and the registers that
``cand_ready`` reaches are spread around it: at FF the flow's extracted timing
clocks ``u_cand/read_ptr[1]`` 72.7 ps after the reference (283.0 ps), which is
where hold needs the stem delay (26.5 ps of hold slack left with it), while at
SS the ``cand_data`` registers are clocked 57 ps before it, where setup misses.
r06's tree left setup at +21.0 ps on the same paths. Neither the route stage's nor the ECO's setup repair
removes buffers, so neither took the stem buffers out again. Next: put the
registers that ``cand_ready`` reaches and the reference register on one tap of
the top's tree, and rebuild the top.

The VSS miss is the same spot as r06's VDD miss, on the other rail: the rows
east of ``u_bank7`` start at 196.992 um, the core's VDD strap now runs there,
but the VSS strap of the pair lies at 196.8 um, outside the rows, so their VSS
rails are still fed from one side only, 5.4 um away, under the clock delay
buffers of the ``u_lane0`` branch. Next: start those rows west of both straps,
or offset the pair so that both fall inside them.

.. image:: images/r07_accel_top_final.png

Flat timing and clocks
----------------------

``make own-checks`` on the final netlists and SPEF of every level:

::

  PASS clk insertion: 540.9 ps from the top's clk pin, 580.3 ps late with OCV (limit 600 ps)
  PASS clk skew: 76.3 ps over 20655 sinks, 464.6 to 540.9 ps (limit 100 ps)
  PASS u_lane0 clock pin: 236.9 ps, budget 246.0 ps, off by -9.1 ps (limit 20 ps)
  PASS u_lane1 clock pin: 238.1 ps, budget 246.0 ps, off by -7.9 ps (limit 20 ps)
  PASS u_lane2 clock pin: 243.8 ps, budget 246.0 ps, off by -2.2 ps (limit 20 ps)
  PASS u_lane3 clock pin: 245.7 ps, budget 246.0 ps, off by -0.3 ps (limit 20 ps)
  PASS u_sum clock pin: 309.6 ps, budget 309.0 ps, off by +0.6 ps (limit 20 ps)
  PASS hclk insertion 171.9 ps, skew 28.0 ps over 670 sinks

  func SS   setup WNS -85.1 ps (35 endpoints)   hold WNS 11.2 ps
  func FF   setup WNS 132.9 ps                  hold WNS 0.9 ps
  shift SS  setup WNS 346.4 ps                  hold WNS 11.2 ps
  shift FF  setup WNS 582.5 ps                  hold WNS 0.9 ps

  hold buffers: lane 4.01%, summing 9.13%, top 6.70%, flat 5.35% (limit 10%)
  utilization: lane 54.1%, summing 53.8%; SLVT flat 0.4%; channels 10.37 um; no partition-to-partition net

Every clock target is met in all four lane instances, and flat hold is met in
both modes at SS and FF across both levels. The ten worst flat setup paths are
the top's ``cand_ready`` paths.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions; in the assembled netlist
``hreadyout`` is unknown in one cycle, four cycles before the fabric reset's
release, as in r06, and the miss stays listed.

Not run
-------

No release run from a clean checkout (``make signoff``) was made in this pass:
from synthesis it takes longer than the time left after the top's rebuild. The
lane was not rebuilt; its r04c database was signed off again at commit 10c49f6
(SIGNOFF PASS, 28 checks).
