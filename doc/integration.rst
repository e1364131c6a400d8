Santiam-ACS integration notes
=============================

Santiam-ACS comes to the chip as one hard block, ``accel_top``, placed once
for each of the sixteen engines behind the dedispersion array. The block is
L-shaped. The dedispersion engine fills the northeast notch of its bounding
box, so the time series crosses straight from it into the block's inner edges.
Inside, four lane partitions (``accel_lane``, placed as ``u_lane0`` to
``u_lane3``) and the summing partition (``u_sum``) are hardened blocks of
their own, and the top holds the eight sample banks, the gather crossbar, the
engine control, the AHB-Lite slave and the candidate output, 36 SRAM macros in
all. The core runs on ``clk`` at 1.0 GHz and the register slave on ``hclk`` at
500 MHz. The block needs nothing from the chip but its pins, its two clocks,
its supply and a place for its bumps.

Every figure here comes from run r19 at commit 82d477e, which holds the
changes made since release 1.0 (commit 04794fa, run r16): an empty build
folder, every level built to GDS and the hand-off package written by make,
and ``signoff run`` at every level with ``--record`` and then with
``--release``. Every level gives SIGNOFF PASS in that run, the
project's own checks and the scan and reset simulations pass, and the flat
timing across both levels meets setup and hold at SS and FF in both modes.
The tables below are generated from that build by
``scripts/integration_tables.py`` (``make integration-tables``) and hold its
own figures.


Hand-off package
----------------

``make handoff`` builds every view and writes the package to
``build/handoff/``, one folder per level and one for the flat results. With a
finished build it only copies the views and runs the reports.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - File
     - Content
   * - ``LEVEL/LEVEL.gds``
     - layout, the top's with the partitions' layouts inside it
   * - ``LEVEL/LEVEL.lef``
     - abstract
   * - ``LEVEL/LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models at SS, TT and FF
   * - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL.spef``
     - final netlist and its extracted parasitics
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc`` with
       ``accel_top.sdc`` or ``partition.sdc``
     - constraints of each mode and the file that they share
   * - ``accel_lane/accel_lane_budgets.txt``, ``accel_sum/accel_sum_budgets.txt``
     - port budgets of each partition, read from its SDC and the top's clock
       budget file
   * - ``flat/clock_arrivals.csv``, ``flat/clock_arrivals.txt``
     - clock arrivals per placed instance and at the top's own sinks, at SS
       and FF in both modes
   * - ``flat/flat_paths.csv``, ``flat/flat_paths.txt``,
       ``flat/flat_paths_MODE_CORNER.rpt``
     - worst flat paths by group, on the extracted parasitics of both levels
   * - ``manifest.csv``
     - every file of the package with its size, SHA-256 and the commit it was
       built from

Note that each SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which sets the reference of the port budgets (section Port budgets). The
chip's timing setup must provide that procedure or replace its result by a
register near the mean clock arrival at the port registers.


Outline
-------

The die is the bounding box less its northeast quarter. Nothing of the block
lies in the notch. It holds no rows and no pins, and an obstruction covers it
on every layer, so the dedispersion engine can abut both inner edges.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The north lanes are mirrored so that their pins face south into the hub, and
the east lanes face north. The channels between partitions are about 10 µm.


Pins
----

The time series enters on the notch's two inner edges, next to the inner
corner, so that it reaches the banks in the hub with the shortest wires. The
candidate and AHB-Lite pins are on the west edge, with ``cand_ready`` and
``cand_valid`` in the middle of the candidate pins, between ``cand_data[31]``
and ``cand_data[32]``, so that the candidate queue's read pointer reaches
every data pin over half the row. ``hclk`` and ``hresetn`` sit among the AHB-Lite pins,
and ``clk`` and ``rst_n`` enter mid-south in the channel between ``u_sum`` and
``u_lane2``. Pins on an upright edge are on M4 and those on a level edge on
M5, and each touches the edge of the die. Positions are pin centres.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins


Supply grid and IR drop
-----------------------

The partitions route on M1 to M6 and bring their supply up on M6 straps. The
top routes its signals on M2 to M7 and carries its grid on M8 and M9 over the
whole L, partitions included. Its supply pins are the M9 straps, and the
chip's bumps land on them.

.. include:: integration_tables.rst
   :start-after: .. begin grid
   :end-before: .. end grid

The static IR drop is allowed 3% per rail over both levels, shared as 2% in
the top and 1% in each partition, because the drops add. The top's figure
assumes the bump array above, each rail's bumps one pitch apart and the other
rail's halfway between them in both directions, each bump feeding its M9
straps at three points under its pad as ideal supplies. Each partition's
figure is its own, with ideal supplies at its M6 pins. A chip bump map with
another pitch or offset needs the top's analysis run again
(``make bumps-accel_top`` writes the feed points for the sign-off
configuration).

.. include:: integration_tables.rst
   :start-after: .. begin ir
   :end-before: .. end ir

The top's worst point is at a bank's own supply pins, which leaves little
room for a sparser bump map. The macros' power in this analysis rests on
their typical-only models, so these drops are estimates.


Clocks
------

``clk`` enters mid-south and ``hclk`` on the west edge (section Pins). The two
are asynchronous, and every crossing between them goes through the settings
and status handshakes of ``cfg_cdc``. Every register is a rising-edge scan
flop, and the clock gates are the kit's ICG cells.

The block expects each clock at its pin as the SDC defines it, with a 50%
duty cycle. The edge at the pin is time zero for every figure, and the
source's jitter must fit inside the uncertainty that the sign-off counts.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

From the pin, the top's tree runs a trunk north in the channel to a point at
the hub, which drives the five partition clock pins, the hub's registers and
bank clock pins, and the west strip. Each partition builds its own tree from
its pin. A latency budget at each partition clock pin (the common target of
500 ps less the partition's own mean insertion) brings every register and
SRAM clock pin of both levels to one target, and each placed instance must
meet its pin budget within 20 ps. The tables give the arrivals of the rising
edge in ps, midway between the early and the late arrival, from the top's
clock pins. A partition's pin is read at the first cell behind it, and "own
mean" is the partition's mean sink arrival less that pin arrival. "Top ports"
are the registers on the paths of the data ports (scan ports and resets left
out), and "top banks" are the banks' ``rclk`` and ``wclk`` pins. The limits
are 600 ps of insertion and 100 ps of skew over every ``clk`` sink.

.. include:: integration_tables.rst
   :start-after: .. begin arrivals
   :end-before: .. end arrivals


Flat timing
-----------

The flat timing reads every level's netlist and parasitics, with each
partition's SPEF in every placed copy, and times the design in each mode at
SS and FF with 5% OCV. The shift session frees ``scan_en``, so it times the
shift paths and the functional ones together at the shift period.

Paths are grouped by where they end and where they start. Every endpoint (a
register, SRAM or bank input, a clock-gate enable or an output port) belongs
to the placed partition that contains it, or to the top. A path that ends in
a partition is inside it when it also starts there, and into it when it
starts anywhere else. A path out of a partition starts there and ends
elsewhere, so a path from one lane to the next counts in two groups. Top
inputs start at an input port, top outputs end at an output port, and the
top's internal paths join two of the top's own registers, clock gates or
banks. A session fails when the worst path to any endpoint is in no group, so
the worst group always carries the design's worst slack. The slack of each
group's worst path, in ps, in the functional mode:

.. include:: integration_tables.rst
   :start-after: .. begin timing
   :end-before: .. end timing

``flat/flat_paths_MODE_CORNER.rpt`` in the package holds the five worst
endpoints of each group and clock, with the clock paths expanded.


Resets
------

Both resets are asynchronous at the pins and active low. Each is sampled by a
two-flop synchronizer in its own domain and used as a synchronous reset from
there on, so the internal reset follows the pin two edges late, in assertion
as well as release. The clocks must run during reset. The SDC bounds only the
wire from each reset pin and checks no hold on it (section Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Pin
     - Domain
     - Minimum length
     - What it does
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - restarts the whole core: ingest from segment 0, lanes and ``u_sum``
       idle, candidate list emptied, applied settings back to their reset
       values. SRAM contents are kept. ``ts_ready`` and ``cand_valid`` fall
       by the third rising ``clk`` edge after ``rst_n`` falls.
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles
     - returns the registers of the AHB-Lite slave to their reset values, and
       a message in flight is applied whole or not at all. The engine keeps
       running on its last applied settings.

Both minimum lengths come to 16 ns, which lets each reset reach the other
domain's side of the settings handshake and clear it while the reset is still
asserted. The specification, section Resets, and the interface
specification, section Resets at the ports, give the behaviour at the ports in
full, including an access in the first cycle after each reset.


Port budgets
------------

Every port budget counts from the mean clock arrival at the port registers of
its level, as the sign-off defines it (``at_mean_arrival`` in the SDC). An
input delay is the time after that reference edge within which an input may
arrive. An output delay is the part of the period left to the receiver
outside, and with a minimum output delay of 0 ps an output changes no earlier
than the reference edge. Every minimum input delay is 0 ps. The SDC drives
every input like a ``BUFx4_ASAP7_75t_L`` and loads every output with 10 fF.

.. include:: integration_tables.rst
   :start-after: .. begin top-budgets
   :end-before: .. end top-budgets

Every top input is registered next to its pin and every output comes from a
register, with the following exceptions. ``cand_ready`` goes unregistered to the
candidate queue's read pointer, its two full flags and ``cand_valid``, and
``cand_data`` is the queue entry that the pointer selects, since a registered
ready would send a word twice or drop one. The next ``hreadyout`` and ``hresp`` are computed from
the raw AHB-Lite pins, so that the slave answers in the first data-phase
cycle. ``ts_valid`` also selects the next value of the ``ts_ready`` register.
``scan_en`` goes through an unregistered buffer tree to every scan flop and
clock gate, and is held at 1 in the shift mode and at 0 in the functional
mode, so sign-off does not time its tree.

The reference edge lies at the mean insertion of the port registers, measured
by the sign-off of each level from its own clock pin. The chip's registers
that face these ports should be clocked near the same time, so that the
budgets hold as written.

.. include:: integration_tables.rst
   :start-after: .. begin reference
   :end-before: .. end reference

Inside the block, the partitions' budgets are the same for every placed copy.
Each partition repairs hold at its own edge: its inputs are budgeted with a
minimum delay of 0 ps, and its outputs hold for at least 40 ps after its mean
clock edge. The ports that only the top's registers drive have a later minimum
(the lane's ``twd_*`` 75 ps and ``pass_*`` 40 ps, the summing partition's
``set_*`` 20 ps), set from their flat arrivals at FF less about 5 ps; the top's
hold repair holds them through the partitions' timing models, and
``make handoff-inputs`` measures the arrivals again on a built design. The hand-off's budget files list every port by interface in both
modes.

.. include:: integration_tables.rst
   :start-after: .. begin partition-budgets
   :end-before: .. end partition-budgets


Scan
----

The top has nine chains. Chains 0 to 7 shift on ``clk`` and run through a
share of the top's own registers and then through the same chain of
``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3`` and ``u_sum`` in that
order. Chain 8 holds the ``hclk`` registers, so no chain mixes the two clocks.
``scan_en`` selects the scan input of every flop and opens every clock gate.
Shift runs at 100 MHz on both clocks, and the scan ports, ``scan_en``
included, get 20% of the shift period. The scan shift simulation passes
through every chain of the assembled netlist.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan


Power
-----

The block's power comes from the sign-off's power analysis at TT in the
functional mode, on the activity of the top-level bench's sustained workload
run, which also measures the pass time. Each partition counts with the power
of its own level's run. The macros' power rests on their typical Liberty views
and on configured figures, so the totals are estimates.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power


Figures that rest on typical-only SRAM models
---------------------------------------------

The kit's ``fakeram_256x64`` and ``fakeregfile_64x64`` have a typical view
only, which every corner reads with 10% of derate either way. Every figure
that passes through an SRAM is therefore an estimate: the slack of paths that
start or end at an SRAM or bank pin in every timing table, the arrival at
their clock pins as far as it rests on their pin capacitance, the macros'
power and so the totals in section Power, and the IR drops.


Known weaknesses
----------------

- The port budgets count from a register near the mean clock arrival, and
  each tool picks that register again from the design it has loaded. Every
  stage that repairs on parasitics reads the constraints again to pick it on
  those parasitics, as sign-off does, but a chip-level run with a pick of its
  own may see the hold slack of the short input paths move by a few ps.
- The hub's first clock buffers sit east of the hub's distribution point, so
  the bank taps' routes leave eastwards and come back past it.
- The top's static IR drop peaks at a bank's own supply pins, close to the
  top's share (section Supply grid and IR drop).
- The summing partition's setup slack is +4.5 ps at SS, on its list's
  clock-gate enables, and sets the flat design's worst setup path (+6.9 ps).
- The sign-off's ``rtl`` check pairs registers that synthesis merged or
  renamed by their structure, and with the chains in clock-leaf order it
  failed to pair some of the lane's until the lane's RTL stopped making such
  registers. A netlist that brings them back can fail that check again.
- Every level passes its mutant bar. Nine mutants survive, each with a
  written reason why no test at the ports can see it: two of the lane's and
  seven of the top's (a chip enable or read enable stuck on, a reset value that
  is loaded before its first use or never read, a tag bit that is overwritten
  before it is used, a load condition or start condition whose other term
  cannot differ then, a status snapshot taken a few cycles fresher). The
  reasons are a reading of the code, not a proof.
- The SRAM models have a typical view only (above).


Rebuilding the views
--------------------

Each view is built by make from the checkout and the installed tools. Stages
are rebuilt only when the content of their inputs changes. The times are
those of r19 on the project's build machine (15 cores, 48 GB), with both
partitions built side by side and the top built alone after them; r19 ran
the targets below one by one, and r16's ``make -j3 signoff`` took 5 hours
20 minutes in all, with the top on 8 threads. The thread counts are fixed
in the Makefile, because placement and routing results depend on them.

.. list-table::
   :header-rows: 1
   :widths: 34 26 22 18

   * - View
     - Command
     - Time in r19
     - Threads
   * - lane, synthesis to GDS, SPEF and netlist, with its ECO
     - ``make finish-accel_lane``
     - 1 h 11 min (route 43 min, ECO 20 min)
     - 4, ECO 8
   * - summing partition, synthesis to GDS, with its ECO
     - ``make finish-accel_sum``
     - 1 h 56 min (route 1 h 12 min, ECO 34 min)
     - 4, ECO 8
   * - top, synthesis and floorplan to the tree stage
     - ``make cts-accel_top``
     - 17 min (floorplan to tree stage)
     - 14
   * - top routing, ECO, hold stage and finish with GDS
     - ``make finish-accel_top``
     - 1 h 10 min (global route 15 min, detailed route 54 min), ECO 56 min, hold stage 1 min, finish 3 min
     - 14, ECO 14
   * - partition abstracts and timing models, the top's views
     - ``make views``, ``make handoff``
     - 2 min a partition (four sessions of under a minute), the top's not timed on their own
     - 4 for the partitions, 14 for the top
   * - sign-off of each level
     - ``make signoff-LEVEL``
     - lane 10 min (6 jobs), summing 27 min (3 jobs, beside the top's layout), top 70 min (10 jobs; its ``drc`` 66 min)
     - ``SIGNOFF_JOBS``
   * - scan and reset simulations, own checks
     - ``make scan-sim reset-sim own-checks``
     - 13 min
     - one session at a time
   * - budgets, flat arrivals and flat paths of the package
     - ``make -j2 handoff-budgets handoff-arrivals handoff-paths``
     - 16 min, beside the top's sign-off (eight ``sta`` sessions of 3 to 4 min, two at a time, about 4.5 GB each)
     - 4 per session
