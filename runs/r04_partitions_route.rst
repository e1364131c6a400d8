r04: clock trees, routing and sign-off of the partitions
=======================================================

Both partitions were taken from their placed databases through the clock tree,
setup and hold repair at SS and FF, global and detailed routing, fill,
extraction and GDS with ``make finish-accel_lane finish-accel_sum`` (four threads
each), and then through ``signoff run`` in full, both modes.

r04a, SRAM clock pins
---------------------

The tree builder puts the SRAMs on a macro tree of their own, so their clock
pins are taken off the clock net before the tree is built and joined to the
register tree afterwards. Where they join decides how many hold buffers the SRAM
inputs need, because the kit's SRAM model asks for 50 ps of hold. We measured the
mean clock arrival at SS on the tree before repair (placement parasitics).

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - Lane flops
     - Lane SRAMs
     - Hold buffers, lane / summing
   * - the nearest register leaf
     - 271 to 316 ps
     - 299 to 337 ps
     - over 3,000, repair stopped at its bound
   * - a buffer at the SRAM, one level above that leaf
     - 268 to 312 ps
     - 311 to 339 ps
     - 3,970 / 2,558
   * - a buffer beside the leaf's buffer
     - 268 to 312 ps
     - 314 to 344 ps
     - 4,129 / 2,700
   * - a buffer at the SRAM, two levels above the leaf
     - 268 to 312 ps
     - 296 to 321 ps
     - 3,594 / 2,326

The SRAMs lie away from the registers, so any feed to them crosses a long wire,
and taking it from two levels up made up most of it. The last row is the flow.
The SRAMs still arrive up to 30 ps after the median register, and most of the
remaining hold buffers sit on SRAM write data and on scan inputs.

r04b, first routing and the frozen outlines
-------------------------------------------

Routed at the outlines that placement had sized at 54% and 52%, the partitions
came out at 57.3% and 54.5% once the tree, the hold buffers and repair had been
added (global-route database, cells, taps and macros over the core). The
outlines were therefore fixed at the routed area over the plan's utilization:
89.856 x 174.96 µm for the lane and 146.88 x 144.72 µm for the summing
partition, and everything was run again from the floorplan.

r04c, routed at the frozen outlines
-----------------------------------

Figures from ``signoff run`` on the routed databases of commit c9dba09 (flow),
functional mode. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``accel_lane``
     - ``accel_sum``
   * - setup, SS
     - +66.1
     - +8.4
   * - hold, FF
     - +2.6
     - -12.5 (5 endpoints)
   * - mean clock arrival at SS
     - 267 ps
     - 218 ps
   * - clock skew
     - 44.8 ps
     - 51.8 ps
   * - port-register skew
     - 25.5 ps
     - 36.9 ps
   * - utilization
     - 54.1%
     - 52.2%
   * - power (workload, TT)
     - 35.4 mW
     - 52.5 mW
   * - static IR drop
     - 0.38%
     - 0.26%
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - verdict
     - FAIL on ``record`` only
     - FAIL

The lane passed every check but ``record``, which needs a first row in
``runs/signoff.csv``. The summing partition failed four more:

::

  fail hold/func/FF: -0.012545 ns (at least 0), spec_data[159] to spec_data_q[159]$_DFF_P_/D; 5 of 8806 endpoints miss
  fail slew/func/SS: 15 pins over; worst u_list/place1727/A 0.3459 ns (at most 0.32)
  fail slew/func/TT: 88.433 ps (at most 60), u_list/candidate[30]$_DFFE_PP_/CLK; 1 of 4090 pins over
  fail registers: 2 of 4207 registers' next states differ from the RTL: u_list.candidate[14], u_list.candidate[15]

The hold misses are on spectrum input registers, whose clock arrives after the
partition's mean, against inputs budgeted at 0 ps. Repair at global route left
them with 10 ps of margin, which extraction took away. The slew misses are on
buffers that placement repair put on the list's high-fanout nets. The register
difference comes from bits 14 and 15 of the list's FIFO entries, which hold the
slot number and are constant per slot, so synthesis keeps no register for them.
From the random start states of the check the RTL's copies differ, while the
bench and the gate-level simulation agree. All four stay open in
``signoff/pending``.

r04d, a hold ECO on the routed database
---------------------------------------

An ECO stage was tried: extract the routed database, repair hold with every
other cell locked, destroy the wires of the nets that the new buffers touched,
and route them again incrementally. It added 57 buffers in the summing
partition and 15 in the lane, but detailed routing then reported broken
connectivity on hundreds of nets that it had not touched and grew to 784,000
markers, so it was stopped and the stage removed. The summing partition's hold
misses are left for a route-stage margin or a working ECO.

Not run here: the flat timing of the partitions inside the top, which is in
r05.
