r05: the top's clock tree, routing, sign-off and flat timing
===========================================================

The top was rebuilt from its floorplan on the views of the routed r04c
partitions (abstracts from ``write_abstract_lef``, timing models written one
corner per session from an SDC without ``set_driving_cell``), then taken through
its clock tree, routing, fill, extraction and GDS with ``make finish-accel_top``
(eight threads), and through ``signoff run`` in both modes. Flow at commit
1aca944.

Clock tree
----------

``flow/top/cts.tcl`` builds a trunk of SLVT BUFx12f buffers from the ``clk`` pin
mid-south up the channel between ``u_sum`` and ``u_lane2`` to a distribution
point at the hub, and a branch from there to each partition pin. Each branch is
padded to its pin budget, which is the common target of 500 ps less the routed
partition's own insertion from its pin (lane 254 ps, summing 191 ps). The hub's
boundary registers hang on a buffer beside their partition's pin driver, so both
ends of each boundary path share the branch. The other registers, the bank
clock pins and the clock gates get taps of their own, below which the tree
builder balances. ``hclk`` has its own small tree in the west strip.
From the stage's report (placement parasitics, SS, ps):

::

  partition   budget  latency  offset   late
  u_lane0        246    245.2    -0.8  261.9
  u_lane1        246    244.5    -1.5  261.3
  u_lane2        246    247.1    +1.1  264.1
  u_lane3        246    246.6    +0.6  263.4
  u_sum          309    311.0    +2.0  332.1

  clk, top registers and bank pins          2541   487.1   505.0    520.2   33.1
  hclk, registers                            674   149.2   165.2    174.4   25.2
  boundary registers on their partition's branch: 1070 of 1076
  hold buffers 1262, 92.0 um2 of 2746.2 um2 of top cells (3.4%)

An earlier pass of the same stage on the estimate views of r03 could not close
hold: the estimate ``u_sum`` view asked for up to 296 ps of hold at its inputs,
left over from the tree that its session had built, and repair stopped at its
buffer bound at -100.8 ps.

Routing
-------

The first detailed route of the top stopped with a connectivity error on the 32
time-series pins of the notch's west edge. They lay between M4 tracks, and the
notch's obstruction left the router no room to reach them. The pins are now
centred on their layer's tracks, and the top was run again from its floorplan.

Results
-------

After the rebuild, detailed routing converged to 0 markers in eight iterations.
The stage's own extracted report gave setup +25.8 ps at SS and hold -16.1 ps at
FF. ``signoff run`` in both modes (files of commit 1aca944) gave these
failures, and passed lock, size, design, bench (16 of 16), coverage, placement,
grid, parasitics, corners, power, clocks, constrained, exceptions, sdc, macros
and routing:

::

  fail hold/func/FF: -0.01612 ns (at least 0), u_gather/read_addr[4]$_DFF_P_/QN to u_bank0/u_ram/raddr_in[4]; 50 of 7900 endpoints miss
  fail hold/func/SS: -0.003562 ns (at least 0), scan_in[1] to u_cand/cand_data[62]$_DFFE_PP_/SI; 1 of 7900 endpoints miss
  fail slew/func/SS: 55 pins over; worst place3515/Y 0.4432 ns (at most 0.32)
  fail drop/VDD: 3.6129 % (at most 2), 25.3 mV at clkbuf_u_sum_0_delay_6 (198.369, 195.75)
  fail drop/VSS: 4.0284 % (at most 2), 28.2 mV at clkbuf_u_sum_0_delay_5 (198.369, 195.48)
  fail registers: 682 of 3177 registers' next states differ from the RTL: u_cdc.message_twiddle, u_cdc.request_toggle, ...
  fail macros: 8 of 2548 macro inputs differ from the synthesised netlist: u_lane0/scan_in[0], ...
  fail synth/test=workload: ... gather_req.sv:216: Assertion failed in accel_top_tb.dut.u_u_lane0.u_gather.credit_limit

Three failures of the first run were in the configuration and are fixed: the
unread ``htrans[0]`` is now allowed with its reason, and the shift-mode entry for
the reset pins, which the crossing check never searches, is gone (structure and
crossings then passed in a run of their own). The IR figures rest on the bump
map written for the die of r03; the map was written again for this die, and its
result is in the table below if the run finished before this record.

The gate-level runs stop at the first clock edge, on a lane's credit
assertion: from a random power-up state the partitions' reset register in the
top starts high, so the lanes' assertions are live before any reset. The RTL
comparison finds 682 registers whose next states differ, with 45 RTL registers
that have no partner in the netlist (the gather buffers' counts among them),
while the equivalence of the final netlist with the synthesized one holds on
every register. Neither has been explained yet. The equivalence miss is the
partitions' scan inputs, tied off in the synthesized top and joined to the
chains at layout, which ``[[inserted]]`` cannot name because it takes ports only.

Flat timing and clocks
----------------------

``make own-checks`` read every level's final netlist and SPEF (each partition's
with ``-path`` for every placed instance), at SS and FF in both modes.

::

  func SS   setup WNS 11.0 ps    hold WNS -14.3 ps (1 endpoint)
  func FF   setup WNS 183.8 ps   hold WNS -20.0 ps (62 endpoints)
  shift SS  setup WNS 608.8 ps   hold WNS -5.5 ps (1 endpoint)
  shift FF  setup WNS 777.8 ps   hold WNS -16.1 ps (57 endpoints)

  PASS clk insertion: 526.7 ps from the top's clk pin, 564.9 ps late with OCV (limit 600 ps)
  PASS clk skew: 81.6 ps over 20663 sinks, 445.1 to 526.7 ps (limit 100 ps)
  FAIL u_lane0 clock pin: 214.2 ps at u_lane0/delaybuf_20_clk/A, budget 246.0 ps, off by -31.8 ps (limit 20 ps)
  FAIL u_lane1 clock pin: 221.9 ps at u_lane1/delaybuf_20_clk/A, budget 246.0 ps, off by -24.1 ps (limit 20 ps)
  PASS u_lane2 clock pin: 226.2 ps, off by -19.8 ps
  PASS u_lane3 clock pin: 229.0 ps, off by -17.0 ps
  PASS u_sum clock pin: 299.2 ps, off by -9.8 ps

  clock    instance     sinks    min ps   mean ps    max ps
  clk      top           2549     447.0     485.9     514.6
  clk      u_lane0       3504     445.1     464.4     504.1
  clk      u_lane1       3504     452.8     472.1     511.7
  clk      u_lane2       3504     457.1     476.5     516.2
  clk      u_lane3       3504     460.4     479.8     519.4
  clk      u_sum         4098     475.3     487.2     526.7

The top's branches were padded on placement parasitics, and the extracted
routes are faster, so every partition pin comes in early, two lanes by more than
the 20 ps allowed. The pin latency is read at the first cell inside each pin,
which adds a few ps of wire. The flat hold misses at FF are mostly the bank
address paths that the top's sign-off also reports. The flat checks also flag
``rst_n`` and ``hresetn`` as ports without an input delay, so the first stage of
each reset synchronizer reads as unconstrained in sta, while the command's own
``constrained`` check passes with the same SDC.

Hold buffers are 4.0% of the lane's cell area, 3.5% of the summing
partition's, 4.6% of the top's and 4.0% over the flat design. SLVT cells are
0.5% of the flat design. The three plain channels are 10.37 um, and no
functional net joins two partition pins.

Scan and reset simulations
--------------------------

``make scan-sim`` shifted patterns through every chain of the lane, the summing
partition, the top alone and the assembled netlist, all on the final
netlists, and every chain passed. ``make reset-sim`` passed at both partitions.
In the assembled netlist ``hreadyout`` is still unknown in one cycle, four
cycles before the fabric reset's release, and known from the next cycle on: the
fill of the slave's hold age in 3fa7ec5 clears an unknown power-up value within
two edges of the internal reset, one edge later than the check's window starts.

::

  SCAN PASS accel_lane
  SCAN PASS accel_sum
  SCAN PASS accel_top
  SCAN PASS assembled
  RESET PASS accel_lane
  RESET PASS accel_sum
  FAIL  hreadyout (hclk): unknown in 1 cycles, first at -4 from release, ends at 1

Late results
------------

LVS of the top passed (7 of 7 items). With the bump map written again for this
die, a run of the IR check alone gave:

::

  fail drop/VDD: 3.5999 % (at most 2), 25.2 mV at clkbuf_u_sum_0_delay_6 (198.369, 195.75)
  fail drop/VSS: 3.009 % (at most 2), 21.1 mV at u_bank3/u_ram (128.596, 188.88)

The worst points are the chain of padding buffers on the ``u_sum`` clock branch,
which stands in one spot near the inner corner, and the sample banks. Spreading
those buffers and adding straps over the hub are the next steps.

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC of every level into ``build/handoff``.

The full run then finished: DRC passed (3 of 3 items, the deck on a sample of
the die's windows), mutants stayed at 23 of 30 caught as listed since r03, and
``levels`` is open because ``accel_sum`` is. ``record`` has no row for the top
yet. The verdict line:

::

  SIGNOFF FAIL accel_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
  crossings, ir, slack, electrical, record; open: mutants, levels

Of these, structure and crossings pass with the corrected configuration, as a
run of those two checks alone showed.
