Runs
====

Every run that decided something has a record in this folder. Timing is at the
SS corner (0.63 V, 100 C) in the functional mode, with 5% OCV, 30 ps setup
uncertainty and scan flops and clock gates in place. Up to r03 the clocks are
ideal and hold is listed for completeness only. From r04 on, slack comes from
``signoff run`` on extracted parasitics with propagated clocks, and hold is the
worst of SS and FF. Slack is in ps. Overflow and DRC are blank where the run
stopped before global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
     - Cells as placed
   * - r01
     - ``accel_lane``
     - synthesis, ``BUTTERFLIES`` = 1 and 2
     -
     -
     -
     -
     -
     -
     - 21,889 and 27,334 synthesized
   * - r02a
     - ``accel_lane``
     - placement
     - -58.6
     - -977
     - 7.7
     -
     -
     - 55.1%
     -
   * - r02a
     - ``accel_sum``
     - placement
     - -26.9
     - -358
     - 7.7
     -
     -
     - 53.0%
     -
   * - r02b
     - ``accel_lane``
     - placement
     - -60.2
     - -861
     - 7.7
     -
     -
     -
     -
   * - r02c
     - ``accel_lane``
     - placement
     - +103.7
     - 0
     - 7.6
     -
     -
     - 54.1%
     - 26,834
   * - r02c
     - ``accel_sum``
     - placement
     - +67.3
     - 0
     - 7.8
     -
     -
     - 52.7%
     - 33,270
   * - r03
     - ``accel_top``
     - placement
     - +24.9
     - 0
     - 13.4
     -
     -
     - 53.4%
     - 16,861

   * - r04c
     - ``accel_lane``
     - GDS, sign-off
     - +66.1
     - 0
     - +2.6
     - none reported
     - 0
     - 54.1%
     - 31,674
   * - r04c
     - ``accel_sum``
     - GDS, sign-off
     - +8.4
     - 0
     - -12.5
     - none reported
     - 0
     - 52.2%
     - 36,320

   * - r05
     - ``accel_top``
     - GDS, sign-off
     - +25.8
     - 0
     - -16.1
     - none reported
     - 0 (router)
     - 53.4% (placed)
     - 20,899
   * - r05
     - flat
     - extracted timing
     - +11.0
     - 0
     - -20.0
     -
     -
     -
     -
   * - r06a
     - ``accel_sum``
     - sign-off
     - -10.0
     - -10.0
     - 9.1
     - 0
     - 0
     - 53.8%
     -
   * - r06b
     - ``accel_sum``
     - sign-off, not taken to the top
     - 9.7 (flow report)
     - 0
     - 9.8
     - 0
     - 0
     -
     -
   * - r06
     - ``accel_top``
     - sign-off
     - 21.0
     - 0
     - -10.0
     - 0
     - 0
     -
     -
   * - r07
     - ``accel_sum``
     - ECO, GDS, sign-off (PASS)
     - +9.6
     - 0
     - +9.0
     - 0
     - 0
     - 53.8%
     - 40,554 (signoff's placed_cells count)
   * - r07
     - ``accel_top``
     - ECO, GDS, sign-off
     - -102.0
     - -2,692
     - met
     - 0
     - 0
     -
     - 22,498 (own SLVT check's count)
   * - r07
     - flat
     - extracted timing
     - -85.1
     - -1,999
     - +0.9
     -
     -
     -
     -
   * - r08
     - ``accel_lane``
     - release run, sign-off (PASS)
     - +66.1
     - 0
     - +2.6
     - none reported
     - 0
     - 54.1%
     - 31,674
   * - r08
     - ``accel_sum``
     - release run, sign-off (PASS)
     - +9.6
     - 0
     - +9.0
     - 0
     - 0
     - 53.8%
     - 40,554 (signoff's placed_cells count)
   * - r08
     - ``accel_top``
     - release run, sign-off
     - -68.2
     - -242
     - -10.0
     - 0
     - 0
     -
     - 22,777 (own SLVT check's count)
   * - r08
     - flat
     - extracted timing
     - -51.0
     - -147
     - -10.0
     -
     -
     -
     -
   * - r09
     - ``accel_lane``
     - release run, sign-off (PASS)
     - +66.1
     - 0
     - +2.6
     - none reported
     - 0
     - 54.1%
     - 31,674
   * - r09
     - ``accel_sum``
     - release run, sign-off (PASS)
     - +9.6
     - 0
     - +9.0
     - 0
     - 0
     - 53.8%
     - 40,554 (signoff's placed_cells count)
   * - r09
     - ``accel_top``
     - sign-off
     - -12.7
     - -69
     - +11.0
     - 0
     - 0
     -
     - 24,464 (own SLVT check's count)
   * - r09
     - flat
     - extracted timing
     - +4.1
     - 0
     - +3.0
     -
     -
     -
     -
   * - r10
     - ``accel_lane``
     - release run, sign-off (PASS)
     - +66.3
     - 0
     - +2.6
     - none reported
     - 0
     - 54.1%
     - 31,674
   * - r10
     - ``accel_sum``
     - release run, sign-off (PASS)
     - +9.6
     - 0
     - +9.0
     - 0
     - 0
     - 53.8%
     - 40,554 (signoff's placed_cells count)
   * - r10
     - ``accel_top``
     - sign-off (FAIL: IR drop)
     - +8.9
     - 0
     - +5.2
     - 0
     - 0
     -
     - 22,545 (own SLVT check's count)
   * - r10
     - flat
     - extracted timing
     - +7.6
     - 0
     - -5.6
     -
     -
     -
     -
   * - r11
     - ``accel_top``
     - sign-off (PASS), from the tree stage on r10's partitions
     - +5.4
     - 0
     - +6.6
     - 0
     - 0
     -
     - 22,684 (own SLVT check's count)
   * - r11
     - flat
     - extracted timing
     - +4.1
     - 0
     - +2.9
     -
     -
     -
     -
   * - r12
     - ``accel_top``
     - sign-off (PASS), from synthesis on r10's partitions
     - +28.1
     - 0
     - +6.1
     - 0
     - 0
     -
     - 22,561 (own SLVT check's count)
   * - r12
     - flat
     - extracted timing
     - +12.0
     - 0
     - +2.0
     -
     -
     -
     -
   * - r12
     - ``accel_lane``
     - trial outside the flow: tree stage in two sessions, to the finish stage (not signed off)
     - +66.1
     - 0
     - +2.6
     -
     -
     -
     -
   * - r13
     - ``accel_lane``
     - release run, tree stage in two sessions, sign-off (PASS)
     - +66.1
     - 0
     - +2.6
     - none reported
     - 0
     - 54.1%
     - 31,674
   * - r13
     - ``accel_sum``
     - release run, tree stage in two sessions, sign-off (PASS)
     - +9.6
     - 0
     - +9.0
     - none reported
     - 0
     - 53.8%
     - 40,554
   * - r13
     - ``accel_top``
     - release run, sign-off (PASS)
     - +21.2
     - 0
     - +5.3
     - none reported
     - 0
     -
     - 22,720 (own SLVT check's count)
   * - r13
     - flat
     - extracted timing
     - +12.0
     - 0
     - +3.1
     -
     -
     -
     -
   * - r14
     - ``accel_lane``
     - ``make signoff`` from a clean checkout, sign-off (PASS)
     - +66.1
     - 0
     - +2.6
     - none reported
     - 0
     - 54.1%
     - 31,674
   * - r14
     - ``accel_sum``
     - ``make signoff`` from a clean checkout, sign-off (PASS)
     - +9.6
     - 0
     - +9.0
     - none reported
     - 0
     - 53.8%
     - 40,554
   * - r14
     - ``accel_top``
     - ``make signoff`` from a clean checkout, sign-off (PASS)
     - +21.2
     - 0
     - +5.3
     - none reported
     - 0
     -
     - 22,720 (own SLVT check's count)
   * - r14
     - flat
     - extracted timing
     - +12.0
     - 0
     - +3.1
     -
     -
     -
     -
   * - r15
     - ``accel_lane``
     - ECO stage added, constraints read again on parasitics, sign-off (PASS)
     - +67.3
     - 0
     - +2.3
     - none reported
     - 0
     - 54.1%
     - 31,690
   * - r15
     - ``accel_sum``
     - constraints read again on parasitics, ECO without stale parasitics, sign-off (PASS)
     - +10.8
     - 0
     - +9.7
     - none reported
     - 0
     - 53.7%
     - 40,496
   * - r15
     - ``accel_top``
     - candidate output queue on r13's partitions, sign-off (FAIL: ``record`` only, 2.7% more synthesized cells)
     - +19.9
     - 0
     - +7.8
     - none reported
     - 0
     -
     -
   * - r16
     - ``accel_lane``
     - release 1.0, ``make signoff`` from an empty build folder, sign-off (PASS)
     - +67.3
     - 0
     - +2.3
     - none reported
     - 0
     - 54.1%
     - 31,690
   * - r16
     - ``accel_sum``
     - release 1.0, ``make signoff`` from an empty build folder, sign-off (PASS)
     - +10.8
     - 0
     - +9.7
     - none reported
     - 0
     - 53.7%
     - 40,496
   * - r16
     - ``accel_top``
     - release 1.0, ``make signoff`` from an empty build folder, sign-off (PASS)
     - +21.5
     - 0
     - +8.1
     - none reported
     - 0
     -
     - 23,158
   * - r16
     - flat
     - extracted timing
     - +13.4
     - 0
     - +2.6
     -
     -
     -
     -
   * - r17
     - ``accel_lane``
     - RTL change, chains in leaf order, working build, sign-off (PASS)
     - +82.2
     - 0
     - +6.5
     - none reported
     - 0
     - 53.3%
     - 30,149
   * - r17
     - ``accel_sum``
     - chains in leaf order, route hold margin 10 ps, working build, sign-off (PASS)
     - +4.5
     - 0
     - +6.1
     - none reported
     - 0
     - 52.0%
     - 35,691
   * - r17
     - ``accel_top``
     - trial of the spaced tree on r16's partitions, routed, before the ECO
     - +13.8
     -
     -
     - none reported
     - 0
     -
     -
   * - r18
     - ``accel_lane``
     - empty build folder, sign-off with ``--record`` and ``--release`` (PASS)
     - +82.2
     - 0
     - +6.5
     - none reported
     - 0
     - 53.3%
     - 30,149
   * - r18
     - ``accel_sum``
     - empty build folder, sign-off with ``--record`` and ``--release`` (PASS)
     - +4.5
     - 0
     - +6.1
     - none reported
     - 0
     - 52.0%
     - 35,691
   * - r19
     - ``accel_lane``
     - empty build folder, sign-off with ``--record`` and ``--release`` (PASS)
     - +82.2
     - 0
     - +6.5
     - none reported
     - 0
     - 53.3%
     - 30,149
   * - r19
     - ``accel_sum``
     - empty build folder, sign-off with ``--record`` and ``--release`` (PASS)
     - +4.5
     - 0
     - +6.1
     - none reported
     - 0
     - 52.0%
     - 35,691
   * - r19
     - ``accel_top``
     - the top's RTL change, empty build folder, sign-off with ``--record`` and ``--release`` (PASS)
     - +35.5
     - 0
     - +7.7
     - none reported
     - 0
     -
     - 21,502
   * - r19
     - flat
     - extracted timing
     - +6.9
     - 0
     - +4.0
     -
     -
     -
     -

Cells as placed leave out tap cells and macros. The top's r05 setup figure is the
finish stage's extracted report; its hold figure and the flat ones are from
``signoff run`` and ``make own-checks``. Records:

- r01, sizing of the lane: `r01_sizing.rst`_
- r02, placement of the partitions: `r02_partitions_place.rst`_
- r03, placement of the top: `r03_top_place.rst`_
- r04, clock trees, routing and sign-off of the partitions: `r04_partitions_route.rst`_
- r05, the top's clock tree, routing, sign-off and flat timing: `r05_top_route.rst`_
- r06, second pass on the summing partition and the top: `r06_second_pass.rst`_
- r07, ECO stage on both, top rebuilt on the new summing partition: `r07_eco.rst`_
- r08, release run from a clean checkout, top rebuilt for its r07 misses: `r08_release.rst`_
- r09, every level built again from an empty build folder, top rebuilt for its r08 misses: `r09_release.rst`_
- r10, every level built again from an empty build folder, bank-only ECO hold margin and a hold stage at the top: `r10_release.rst`_
- r11, the top again from its tree stage, with the hub's first buffers in slots and the candidate output taps aimed early: `r11_top_hub.rst`_
- r12, the top again from synthesis for the fabric slave's reset, and a two-session tree stage for the lane on trial: `r12_top_reset.rst`_
- r13, every level built again from an empty build folder, with the partitions' tree stage in two sessions: `r13_release.rst`_
- r14, ``make signoff`` in full from a clean checkout: `r14_release.rst`_
- r15, the candidate output queue, the constraints read again on parasitics, the lane's ECO, and scan chains by clock leaf tried and taken out: `r15_closure.rst`_
- r16, release 1.0, ``make signoff`` from an empty build folder: `r16_release.rst`_
- r17, the release 1.1 changes in a working build: `r17_release11_build.rst`_
- r18, three faults of the top mended, every level built again from an empty build folder: `r18_top_faults.rst`_
- r19, every level built again, the top with its RTL change signed off: `r19_top_signoff.rst`_

.. _r01_sizing.rst: r01_sizing.rst
.. _r02_partitions_place.rst: r02_partitions_place.rst
.. _r03_top_place.rst: r03_top_place.rst
.. _r04_partitions_route.rst: r04_partitions_route.rst
.. _r05_top_route.rst: r05_top_route.rst
.. _r06_second_pass.rst: r06_second_pass.rst
.. _r07_eco.rst: r07_eco.rst
.. _r08_release.rst: r08_release.rst
.. _r09_release.rst: r09_release.rst
.. _r10_release.rst: r10_release.rst
.. _r11_top_hub.rst: r11_top_hub.rst
.. _r12_top_reset.rst: r12_top_reset.rst
.. _r13_release.rst: r13_release.rst
.. _r14_release.rst: r14_release.rst
.. _r15_closure.rst: r15_closure.rst
.. _r16_release.rst: r16_release.rst
.. _r17_release11_build.rst: r17_release11_build.rst
.. _r18_top_faults.rst: r18_top_faults.rst
.. _r19_top_signoff.rst: r19_top_signoff.rst
