r06: second pass on the summing partition and the top
=====================================================

This pass answered the misses of r04c and r05. Two RTL changes, both for the
sign-off's comparison of netlist and RTL, went in first, then flow changes at
both levels, and the summing partition and the top were rebuilt (summing
partition from synthesis, top from synthesis with the new views). The lane was
run again from its tree stage with the new partition scripts and came out bit
for bit as r04c (the same final netlist and insertion file), so its r04c
sign-off stands.

Summing partition, r06a
-----------------------

Changes (commits d631729 and 1f3c23b):

- The list's queue stores 46 bits an entry and puts the slot number back at its
  head, so the RTL holds no register that synthesis removes.
- A register that sink clustering leaves alone on a net of leaf buffers gets a
  leaf buffer of its own. One such register had 88 ps of clock slew at TT.
- The route stage repairs hold with a 25 ps margin and slew with a 15% margin
  over the global-route estimates (10 ps and none in r04c).

Figures from ``signoff run`` in full, both modes (the ``--record`` run), slack
in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04c
     - r06a
   * - setup, SS
     - +8.4
     - -10.0 (1 endpoint)
   * - hold, worst corner
     - -12.5 (5 endpoints)
     - +9.1
   * - pins over the 320 ps slew limit, SS / FF
     - 15 / 14
     - 4 / 30
   * - clock-pin slew over 60 ps at TT
     - 1 pin (88.4 ps)
     - none
   * - registers differing from the RTL
     - 2
     - 0
   * - cell area
     - 4,742.5 um2
     - 5,054.8 um2
   * - power (workload, TT)
     - 52.5 mW
     - 53.0 mW
   * - verdict
     - FAIL
     - OPEN on slack and electrical

::

  fail setup/func/SS: -0.009962 ns (at least 0), u_list/candidate[47]$_DFFE_PP_/QN to u_list/gen_entry[28].u_gate/u_icg/ENA
  fail slew/func/FF: 30 pins over; worst u_list/_27155_/C 0.3375 ns (at most 0.32)

Hold is closed. The new synthesis of the list left its candidate bits on
broadcast nets, one BUFx10 driving 81 comparator inputs over 17 x 30 um. On
global-route estimates these met slew and gave the clock-gate enables 6 ps of
setup; extracted, the loads see 337 ps of slew and the worst enable misses by
10 ps. The cell area grew by 312 um2, most of it hold buffers from the larger
margin.

Summing partition, r06b
-----------------------

Commit d5b4ed8 bounds fanout at 24 in the summing partition's route stage and
repairs there with 20 ps of setup and 30% of slew margin. Run from the r06a tree
in a checkout of its own, it met setup and hold; 14 pins on the ``scan_en``
tree (SE pins, 338.7 ps) are now the only slew misses, and hold buffers grew
the cell area to 5,124.4 um2. The top of this record is built on r06a, so r06b
is not recorded in ``runs/signoff.csv`` and the Makefile keeps r06a's margins.

::

  fail slew/func/SS: 14 pins over; worst spec_valid_q[1]$_SDFF_PN0_/SE 0.3387 ns (at most 0.32)
  setup and hold: pass at every corner, both modes

Top
---

Changes (commits 56eeaa4 to 099c6c9):

- RTL: the slave's state keeps its encoding, the gather buffers are packed
  arrays, and the crossbar keeps one half-address register, so the RTL
  comparison pairs every register once scan is stitched.
- Bench: assertions stay off until both resets have acted, and new tests catch
  27 of 30 drawn mutants.
- Sign-off compares the final netlist with the netlist that the scan stage
  writes after stitching.
- The tree stage estimates clock wires with M6's resistance and capacitance.
  On the extracted r05 top, M6 put the partition pins within 8 ps of their
  arrivals and M5 18 to 33 ps late.
- Bank taps aim 30 ps ahead of the common target.
- Route-stage repair with 15 ps of hold and 15% of slew margin. A first run
  with 25 ps stopped at the buffer bound (RSZ-0060) after 3,343 hold buffers,
  nearly all on scan hops.
- M8 and M9 pairs every 5.4 um, with the bump map written again from them.

Detailed routing converged to 0 markers. ``signoff run`` in full, both modes,
with ``--record``:

::

  pass setup/func/SS: +0.021388 ns, cand_ready to u_cand/cand_data[20]
  fail hold/func/FF: -0.010022 ns, u_gather/next_lane[13]$_SDFFE_PN0P_/QN to u_gather/req_credit[3]$_SDFF_PN0_/SI; 22 of 7876 endpoints miss
  fail hold/func/TT: -0.00301 ns, scan_in[0] to u_cand/cand_data[8]$_DFFE_PP_/SI; 3 of 7876 endpoints miss
  fail slew/func/SS: 24 pins over; worst u_gather/_8399_/Y 0.3852 ns (at most 0.32)
  fail drop/VDD: 2.8874 % (at most 2), 20.2 mV at hold5681 (197.235, 195.75)
  fail drop/VSS: 2.2451 % (at most 2), 15.7 mV at hold5681 (197.235, 196.02)
  fail macros: 8 of 2548 macro inputs differ from the RTL: u_lane0/scan_in[0], ...
  pass gatesim 24 of 24, bench 16 of 16, equiv, crossings, clocks, drc, lvs, routing
  SIGNOFF FAIL accel_top: failed equiv, levels, record (stale pending rows and the lane's GDS, see below)

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup, SS
     - +30.5
     - +21.0
   * - hold, worst corner
     - -16.1 (50 endpoints)
     - -10.0 (22 endpoints)
   * - pins over the slew limit, SS
     - 55
     - 24
   * - IR drop, VDD / VSS
     - 3.6% / 3.0%
     - 2.89% / 2.25%
   * - registers differing from the RTL
     - 682
     - 0
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - mutants caught
     - 23 of 30
     - 27 of 30

The bank address paths no longer miss hold at the top. The remaining misses
are scan hops inside the gather logic and scan_in port paths, which had 15 ps
on global-route estimates. The ``equiv`` and ``record`` failures were pending
rows with nothing left under them, and ``levels`` asked for a run of the lane
on its rewritten GDS. Both are dealt with in the commit after this run.

IR drop
-------

Each bank counts its Liberty power (5.5 mW at the workload) plus the 1.2 mW of
the limits, while the requirements assume 1.2 mW a bank. A diagnostic run of
the ``ir`` check alone on the r05 top, with a copy of the bank view whose power
tables were removed (outside the repository), read 2.66% on VDD and 2.72% on
VSS, so the bank power explains about a third of r05's miss. The current
files also show that the check feeds each partition's current in at the centre
of each of its M6 pin straps, so a column of vias next to the centre of every
partition carries the whole block. The denser M8 and M9 took the drop from
3.6% to 2.89% on VDD.

Flat timing and clocks
----------------------

``make own-checks`` on the final netlists and SPEF of every level:

::

  PASS clk insertion: 549.5 ps from the top's clk pin, 587.5 ps late with OCV (limit 600 ps)
  PASS clk skew: 92.8 ps over 20655 sinks, 456.7 to 549.5 ps (limit 100 ps)
  PASS u_lane0 clock pin: 246.8 ps, budget 246.0 ps, off by +0.8 ps (limit 20 ps)
  PASS u_lane1 clock pin: 234.2 ps, budget 246.0 ps, off by -11.8 ps (limit 20 ps)
  PASS u_lane2 clock pin: 242.8 ps, budget 246.0 ps, off by -3.2 ps (limit 20 ps)
  PASS u_lane3 clock pin: 241.3 ps, budget 246.0 ps, off by -4.7 ps (limit 20 ps)
  PASS u_sum clock pin: 317.6 ps, budget 309.0 ps, off by +8.6 ps (limit 20 ps)

  func SS   setup WNS -7.2 ps (1 endpoint)   hold WNS -5.3 ps (2)
  func FF   setup WNS 203.3 ps               hold WNS -15.4 ps (24)
  shift SS  setup WNS 338.2 ps               hold WNS 1.4 ps
  shift FF  setup WNS 578.8 ps               hold WNS -10.2 ps (21)

  hold buffers: lane 4.01%, summing 9.13%, top 6.39%, flat 5.31% (limit 10%)
  utilization: lane 54.1%, summing 53.8%; SLVT flat 0.4%; channels 10.37 um

Every clock target is met in all four lane instances. The setup miss is the
summing partition's list enable (r06a). The flat hold misses are the top's, and
the port paths read worse flat than at the top, because the SDC's port
reference is the mean clock arrival over every register of the session, and in
the flat session the partitions' registers pull it earlier. The summing
partition's hold buffers are near the 10% bound after its 25 ps margin.

Scan and reset simulations
--------------------------

``make scan-sim`` passed every chain of every level and of the assembled
netlist. ``make reset-sim`` passed both partitions. In the assembled netlist
``hreadyout`` is still unknown in one cycle, four cycles before the fabric
reset's release. The synchronizer starts unknown, so the simulator cannot tell
that the first edges were reset edges, and an unknown HOLD state outlives
them. An exhaustive two-state simulation of the slave over its 16,384 power-up
states, which is not kept in the repository, met the interface rule of the
third edge. The miss stays listed.

Not run
-------

No release run from a clean checkout was made in this pass. The r06b summing
partition has not been taken through the top.
