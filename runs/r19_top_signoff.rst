r19: every level built again, the top with its RTL change signed off
=====================================================================

The build folder of r18 was lost with its machine before the top's ECO had
ended. This run built every level again from an empty build folder on a new
machine of the same kind (15 cores, 48 GB), at commit 82d477e: the layout
inputs of r18 (fba11c8), with the top built on 14 threads, its ECO too, in
place of 8, since it runs alone once both partitions are built. The
partitions keep 4 threads (ECO 8), so their layouts are r18's.

How the run went
----------------

- ``make -j3 finish-accel_lane finish-accel_sum synth-accel_top`` from
  06:20: the lane to GDS at 07:31 (route 43 minutes, ECO 20), the summing
  partition at 08:16 (route 1 hour 12 minutes, ECO 34).
- ``make signoff-accel_lane SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from
  07:45 (10 minutes), then the lane's views; the summing partition's
  ``--record`` run from 08:16 (27 minutes at 3 jobs, beside the top),
  then ``--release`` at both (3 jobs each).
- ``make views`` and ``make finish-accel_top`` from 08:16: the tree stage
  at 08:35, global route to 08:50, detailed route 54 minutes to 0 markers
  (7,769 after the first pass, 328 after the second, 10 after the third),
  the ECO from 09:45 to 10:41 (its reroute from the guides 54 minutes to 0
  markers: 8,029, 297, 4, 0), the hold stage and the finish stage with GDS
  to 10:45.

The top's synthesis (16,257 standard cells, 3,268 flops, 10 clock gates),
its tree stage (pins -1.1, +1.0, -2.7, +0.5 and +2.4 ps from their budgets,
1,449 clock buffers, 556 hold buffers, setup +4.5 and hold +4.9 ps on its
own estimates) and the ECO's reading of the routed top and its repairs (25
cells resized, 44 slew buffers, 118 and 17 hold buffers, 8,029 markers after
the reroute's first pass) are r18's to the figure: the placer, the tree
builder and the repairs gave the same result on 14 threads as on 8. The
detailed route differed after its first pass (r18 729 markers after the
second) and took 54 minutes against r18's 97. The hold stage, reading the
ECO's extracted wires at FF, found no endpoint under its 5 ps target and
swapped no cell (worst hold 7.7 ps at ``u_engine/segments_done[2]``, worst
setup 35.5 ps through the cells it may swap).

Results
-------

``signoff run`` at each partition, first with ``--record`` and then with
``--release``::

  accel_lane: SIGNOFF PASS, 28 passed; --release: SIGNOFF PASS, 29 passed (record 14 of 14)
    setup +82.2 ps at SS, hold +6.5 ps at FF, 35.315 mW, cell area 4,196.1 um2
  accel_sum: SIGNOFF PASS, 28 passed; --release: SIGNOFF PASS, 29 passed (record 14 of 14)
    setup +4.5 ps at SS (u_list/candidate[47] to u_list/gen_entry[14].u_gate/u_icg/ENA),
    hold +6.1 ps at FF, 52.467 mW, cell area 4,701.7 um2

``make signoff-accel_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, from 10:45
to 11:55 (its ``drc`` 3,964 s), on the top of this run and the partition
runs above::

  accel_top: SIGNOFF PASS, 29 passed; record: 14 figures written
    setup +35.5 ps at SS, hold +7.7 ps at FF, 257.54 mW (each partition with its own
    run's power), cell area 3,007.1 um2, 361,526 um of wire, 16,857 cells in the
    scan netlist, 21,502 cells placed, pass time 4,686 cycles; mutants and coverage passed; surviving
    mutants 14, 23, 29, 95, 97, 99 and 103, those of the CI draw (README)

Then ``make signoff-accel_top SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``, from
11:57 to 13:02 (its ``drc`` 3,851 s), on the same build and the partitions'
``--release`` runs::

  accel_top: SIGNOFF PASS, 30 passed (record 16 of 16, levels 2 of 2)
    setup +35.5 ps at SS (u_gather/g_lane[3].u_buffer/read_ptr[0] to u_gather/g_lane[3].u_buffer/count[2])
    hold +7.7 ps at FF (u_engine/seg_done_q to u_engine/segments_done[2])
    output setup +64.1 ps at SS (cand_data[59]); hold at SS +13.8 ps (a scan input of u_gather/rsp_data[167])
    IR VDD 1.79 %, VSS 1.72 % at u_bank3/u_ram; clock pin slew at TT 26.6 ps;
    clk port-register skew at SS 16.2 ps (bound 50 ps)

So every level of the present design gives SIGNOFF PASS with ``--release``,
the top for the first time (r16 ran it only at the partitions).

Each partition's ``--record`` run wrote the same 12 figures that r17 and r18 had
recorded, so ``runs/signoff.csv`` did not change at the partitions.

.. image:: images/r19_accel_top_final.png

The routed top of this run, drawn from its final DEF.

Flat timing of the routed top with the routed partitions, on the extracted
parasitics of both levels (``make handoff``, ``build/handoff/flat/flat_paths.txt``),
worst slack over every endpoint group::

                 setup              hold
  func, SS       +6.9 ps (inside u_sum)   +6.5 ps (top inputs)
  func, FF       +210.8 ps                +4.0 ps (top inputs)
  shift, SS      +317.6 ps                +13.5 ps (top internal)
  shift, FF      +568.6 ps                +6.1 ps (top internal)

The worst flat setup path is the summing partition's own,
``u_sum/u_list/candidate[47]`` to the enable of
``u_sum/u_list/gen_entry[14].u_gate/u_icg``, as in r17. The top's own worst
setup group is its internal one, +34.0 ps
(``u_gather/g_lane[3].u_buffer/read_ptr[0]`` to ``count[2]``), and its inputs
the worst hold group, ``cand_ready`` to ``u_cand/cand_valid``.
``make handoff-inputs`` measured the partitions' input arrivals against their
budgets: the least margin of a real arrival over the one that a partition
takes alone is +48.6 ps at the lanes (``u_lane1/rsp_data[56]``) and +32.4 ps
at ``u_sum`` (``set_thresh[51]``).

The hand-off package (``make handoff``, 10:45 to 11:20, and ``make
handoff-inputs`` to 11:40) and then ``make scan-sim reset-sim own-checks``
(to 12:21, exit status 0) ran beside the top's sign-off::

  SCAN PASS accel_lane, accel_sum, accel_top, assembled
  RESET PASS accel_lane, accel_sum, assembled
  PASS setup slack: WNS 6.9 ps (func SS), 210.8 ps (func FF), 317.6 ps (shift SS), 568.6 ps (shift FF)
  PASS hold slack: WNS 6.5 ps (func SS), 4.0 ps (func FF), 13.5 ps (shift SS), 6.1 ps (shift FF)
  PASS clk insertion: 537.9 ps from the top's clk pin, 576.8 ps late with OCV (limit 600 ps)
  PASS clk skew: 67.5 ps over 20726 sinks, 470.4 to 537.9 ps (limit 100 ps)
  PASS u_lane0 to u_lane3 clock pins: -4.0, -2.7, -3.0, -4.1 ps from 246.0 ps (limit 20 ps)
  PASS u_sum clock pin: 318.5 ps, budget 309.0 ps, off by +9.5 ps (limit 20 ps)
  PASS clk skew: lane 57.5 ps over 3504 sinks, summing 45.2 ps over 4098 sinks
  PASS hold buffers: lane 1.50 %, summing 2.36 %, top 2.47 %, flat 1.78 % (limit 10 %)
  top hold buffers by class: hops 1.33 %, SRAM inputs 0.04 %, input ports 0.55 %, functional 0.55 %
  PASS utilization: lane 53.3 %, summing 52.0 %; plain channels 10.37 um; partition-to-partition nets 0
  PASS flat SLVT share: 0.5 % (862 of 177,789 cells)

Closure against r16 (release 1.0) and r17 (the top before its RTL change)
-----------------------------------------------------------------------------

::

                                  r16                 r17                 r19
  top setup, hold (sign-off)      +21.5, +8.1 ps      +19.3, +9.4 ps      +35.5, +7.7 ps
  top synthesized cells           16,863              -                   16,857
  top cells placed                23,158              -                   21,502
  top cell area                   3,127.6 um2         -                   3,007.1 um2
  top power                       259.9 mW            -                   257.5 mW
  flat setup, func SS             +13.4 ps            +6.9 ps             +6.9 ps
  flat hold, func SS / FF         +10.7 / +2.6 ps     +9.3 / +2.5 ps      +6.5 / +4.0 ps
  flat hold, shift SS / FF        +14.6 / +2.6 ps     +12.7 / +7.5 ps     +13.5 / +6.1 ps
  clk insertion (late with OCV)   557.5 (596.3) ps    538.0 (576.6) ps    537.9 (576.8) ps
  clk skew, all sinks             86.1 ps             67.0 ps             67.5 ps
  lane clock pins against 246 ps  +2.3 to +18.9 ps    -5.6 to -3.0 ps     -4.1 to -2.7 ps
  u_sum clock pin against 309 ps  +19.4 ps            +7.3 ps             +9.5 ps
  hold buffers, top / flat        6.19 / 5.29 %       3.21 / 3.06 %       2.47 / 1.78 %
  top hold buffers, hops          4.16 %              1.34 %              1.33 %

r17's top was a full layout without a ``signoff`` run of every check (its
record); its flat figures are with the lane before the lane's RTL change.
The top's setup at sign-off, +35.5 ps, is its internal group's
``u_gather`` read pointer to a buffer count, as in r16; the flat worst, +6.9
ps, is the summing partition's clock-gate enable, open against release
1.1's bound (README). The worst flat hold, +4.0 ps at FF, is the top's input
``cand_ready`` to ``u_cand/cand_valid``. Every clock target is met in all
four lane instances.


CI
--

``.ci/run`` in a fresh clone of commit 82d477e with an empty ``HOME`` passed in
1,453 s (24 minutes 13 seconds) at nice 10, beside both partitions' routing
on four threads each: over the 20-minute aim under that load. In a fresh clone of 3b8e545, with
this record, on an otherwise idle machine, it passed in 1,311 s (21 minutes
51 seconds).

What was not run
----------------

- ``make model`` (the Murphi models), which runs outside sign-off; the
  segment model last passed with the RTL change (r18).
- ``make -j3 signoff`` as one command: the targets were run one by one, as
  above, so that the top could start its layout while the summing
  partition's sign-off ran.
