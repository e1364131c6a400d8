# Santiam-ACS

Santiam-ACS is the time-domain acceleration-search engine of a pulsar search
processor. It takes a dedispersed 8-bit time series in segments of 2,048
samples, resamples each segment for four trial accelerations at a time, computes
a 2,048-point real FFT per trial, adds 1, 2 and 4 harmonics of the power
spectrum, and sends the 32 strongest candidates of each segment to the NoC. It is
built in ASAP7 for a 1.0 GHz core clock, in two levels: a lane partition
(`accel_lane`) placed four times, a summing partition (`accel_sum`), and the
L-shaped top (`accel_top`) with 36 SRAM macros in all.

![accel_top routed](runs/images/r13_accel_top_final.png)

The picture is the routed top of run r13, drawn from its DEF by
`flow/top/layout_image.py`: the lanes are the tall blocks (two in the northwest,
two in the southeast), the summing partition is in the southwest, the eight
sample banks sit at the inner corner of the L, and the northeast notch is left to
the dedispersion engine.

## Targets and results

At commit f53d986 every level is signed off: `accel_lane`, `accel_sum` and
`accel_top` each give SIGNOFF PASS, in both modes, with setup and hold met at
every corner, and every one of the project's own checks passes. The flat
timing across the hierarchy meets setup and hold in both modes at SS and FF,
and every clock target is met in all four lane instances. In run r13 every
level was built again from an empty build folder, to GDS, and signed off
(runs/r13_release.rst); in run r14, `make -j3 signoff` in a fresh clone of
f53d986 with an empty build folder gave the same figures, final DEF files
and own-check reports (runs/r14_release.rst). Every layout and timing figure
in the tables below comes from commit c409d0b (run r13), and
`runs/signoff.csv` holds the figures that this run recorded; the bench and
mutant rows come from the benches of this commit (r15).

The current commit is not yet signed off as a whole. Since r14 the candidate
output has a two-entry queue in place of its output register, the top's tree
stage has lost the step that protected the old register's `cand_ready` cone,
every level reads its constraints again on parasitics at the route and ECO
stages, the lane has an ECO stage, and the ECO repairs hold without stale
parasitics. Run r15 built the changed levels in a working build
(runs/r15_closure.rst): both partitions give SIGNOFF PASS (setup and hold
+67.3 and +2.3 ps in the lane, +10.8 and +9.7 ps in the summing partition),
and the top, built on r13's partitions, passes every check but `record`,
whose comparison with r13's recorded figures finds the queue's 447 more
synthesized cells (setup +19.9 ps, hold +7.8 ps). On the r15 partitions the
top reached its hold stage with no endpoint under 5 ps (+21.5 and +8.1 ps on
the stage's own reading) and was not signed off. The full `make signoff` of
this commit from an empty build folder is the next run. `signoff/pending` is
empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass time, four trials | at most 5,250 cycles | 4,686 cycles | top bench, workload run |
| Setup slack at SS, extracted | at least 0 | lane +66.1 ps, summing +9.6 ps, top +21.2 ps | r13 |
| Hold slack at SS and FF, extracted | at least 0 | lane +2.6 ps, summing +9.0 ps, top +5.3 ps (at FF, `u_gather/read_addr[1]` to `u_gather/read_half_q` SI) | r13 |
| Slew, pins over 320 ps at SS | none | lane 0, summing 0, top 0 | r13 |
| Clock pin slew at TT | at most 60 ps | met at every level | r13 |
| Clock skew inside a partition | at most 100 ps | lane 59.2 ps, summing 37.3 ps | own clock report, r13 |
| Utilization | lane 54%, summing 52% | 54.1%, 53.8%: cells, taps and macros over the core of the final layout, fill and decap left out, against the target with 2 points either way; each outline was set at its target from the first full pass, and the later repairs, hold buffers most of all, take the summing partition above it | r13, own checks |
| Static IR drop | 1% a partition, 2% at the top | lane 0.38%, summing 0.26%, top VDD 1.80%, VSS 1.73% | r13 |
| DRC and LVS | clean | clean at every level | r13 |
| Bench runs on RTL and netlists | all pass | top 12 runs (16 items), lane 4, summing 6; gate-level 24 of 24 at the top (r13) | signoff `bench`, `gatesim` |
| Mutants caught, all / control | 85% / 70% | lane 100% / 90%, summing 100% / 100%, top 90% / 85% | signoff `mutants`, r15 benches |
| RTL line / branch coverage | 90% / 90% | every level over 97% on both | signoff `coverage` |

The flat design, measured on the routed top with the routed partitions
(`make own-checks`, run r13):

| Target | Limit | Measured |
|---|---|---|
| Insertion delay, clk, flat | at most 600 ps | 534.6 ps (572.9 ps late with OCV) |
| Skew over all clk sinks, flat | at most 100 ps | 75.5 ps over 20,655 sinks |
| Lane clock-pin latency against its 246 ps budget | within 20 ps | -4.1, -9.9, -5.4, -11.2 ps (u_lane0 to u_lane3) |
| Summing clock-pin latency against its 309 ps budget | within 20 ps | +7.2 ps |
| Flat setup slack, SS | at least 0 | func +12.0 ps, shift +322.6 ps |
| Flat hold slack, SS and FF, both modes | at least 0 | func +12.2 ps at SS, +3.1 ps at FF; shift +12.2 ps at SS, +3.1 ps at FF |
| Hold-buffer area | under 10% per level and flat | lane 4.0%, summing 9.1%, top 6.3%, flat 5.3% |
| SLVT share | at most 32% of cells | flat 0.4% |
| Channels between partitions | at most 12 um | 10.4 um |
| Functional nets joining two partition pins | none | none |
| Scan shift through every chain | all chains | all, every level and assembled |
| Control outputs known after reset, four-state | all | all, at the partitions and in the assembled netlist, from four cycles before release |

Every clock target is met in all four lane instances.
runs/r15_closure.rst gives the next steps.

The SRAM models have a typical view only, so every timing, power and IR figure
that passes through an SRAM is an estimate.

## Known weaknesses

- The port budgets count from a register near the mean clock arrival, which
  each tool picks again from the design that it has loaded. Every stage that
  repairs on parasitics now reads the constraints again to pick on them, as
  sign-off does, but the picks still differ from tool to tool (r15's lane
  route stage picked `u_index/coef_hold[7]`, its ECO `coef_hold[17]`), so the
  hold slack of the short input paths moves by a few ps between them.
- The top's hold stage after the ECO swaps cells to slower threshold voltages
  on the paths under its 5 ps target, judged against its own pick of the
  reference register; in r13 and in r15's top it swapped none.
- The summing partition's hold buffers are 9.1% of its cell area against 10%,
  most of them on scan hops between flops on different clock leaves. Chains
  ordered by clock leaf after the tree cut the hops' buffers, but then the
  `signoff` `rtl` check no longer paired registers that synthesis names after
  an alias (the lane's `issue_stage[1]`, the summing partition's
  `u_norm_thresh.product`), although the netlists differed only in scan
  wiring (runs/r15_closure.rst). The chains therefore keep the scan stage's
  order.
- The top's tree stage puts the hub's first buffers in slots east of the
  hub's point (the banks' keep-out takes the slots west of it), so the bank
  taps' routes leave eastwards and come back past the point. The top's
  static IR drop now peaks at the banks' own supply pins (1.80% in r11 to r13, as in
  r09), 0.2 points under the limit.
- Eight mutants survive the benches, each with a written reason why no test
  at the ports can see it, which is a reading of the code and not a proof:
  the lane's 99 (a bank's chip enable stuck on, which only costs power) and
  107 (the issue valids not cleared by the lane reset, whose stale writes land
  in a pair that is rewritten whole before it is read), and the top's 14 (the
  crossbar's read enable stuck on), 22 (a threshold copy's reset value, loaded
  before its first use), 29 (a tag bit of lane 0 that lane 3's tag overwrites),
  95 (a pair-tag load condition whose tag cannot change during a load), 97 (a
  post-processing start that ignores a busy flag which is always clear by
  then) and 102 (a status snapshot taken a few cycles fresher).
- The candidate bench requires four waiting words to leave back to back after
  a back-up, the depth that the interface specification gives; the queue
  sends six. The bench's checks that `cand_valid` and `cand_data` are known
  act only in a four-state simulator, and the bench runs in Verilator; the
  four-state reset simulation checks `cand_valid` after reset.
- The SRAM models have a typical view only (above).

## RTL freeze

The RTL is frozen at commit 3fa7ec5, with the partition outlines of the
specification (section Floorplan): `accel_lane` 89.856 x 174.96 um,
`accel_sum` 146.88 x 144.72 um, and the top's bounding box of 400.896 x
423.36 um with a notch of 200.448 x 211.68 um (127,292.5 um2 of die). A later
RTL change needs a reason from a report, a review or a failing test. Since the
freeze, four changes were made: two for the `signoff` `rtl` check, which
change no port and no cycle of behaviour, one for the four-state reset
simulation, which changes no port and no cycle from a known state, and one
for the top's timing, which keeps every word, its order and the ports'
protocol, and lets a list leave `u_sum` up to a cycle sooner under
back-pressure:

| Commit | Level | Change | Reason |
|---|---|---|---|
| d631729 | `accel_sum` | the list queue no longer registers the slot number, a constant per slot, and restores it at its head | `rtl` found `u_list.candidate[14]` and `[15]` differing from random start states, since synthesis removed those registers (r04c) |
| 56eeaa4 | `accel_top` | the slave's state keeps its encoding, the gather buffers are packed arrays, and the crossbar keeps one half-address register and no duplicate valid stage | `rtl` paired 682 of 3,177 registers wrongly once scan was stitched (r05) |
| 8f7c5c2 | `accel_top` | the fabric slave holds a transfer captured in reset while one of the last two address phases was accepted, a history loaded at every edge, instead of counting an age that was filled only in reset | `make reset-sim` found `hreadyout` unknown one cycle before the fabric reset's release in the assembled netlist, r06 to r11; from an unknown power-up state it was known only after the fifth `hclk` edge, against the third edge that Santiam-ACS interface, section Resets at the ports, gives (r12) |
| cb484ef | `accel_top` | the candidate output keeps its four-entry credit buffer and takes words from it into a two-entry queue whose selected entry drives `cand_data`, in place of an output register whose 64 load enables `cand_ready` drove | in every routed top from r06 to r13 the worst setup path ran from `cand_ready` to those load enables and the same cone held the shortest hold paths at FF, which the tree stage could only keep by a step that found the cone by name (r15; design review, rows 21 to 26) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD, KLayout (for the GDS), Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and `$PDK_ROOT`. `make model`
needs Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the vectors' check, `signoff` on sources (lock, design, bench, coverage, mutants) at every level, the lane through placement with its constraint checks, early sign-off at every level, the floorplan check |
| `make place` | both partitions through placement |
| `make place-accel_top` | the partition views and the top through placement |
| `make check-floorplan` | floorplan and scan targets of every placed level |
| `make layout` | every level through the clock tree, routing, the ECO on extracted parasitics, the top's hold stage by threshold-voltage swap, fill, extraction and GDS |
| `make handoff` | the hand-off package in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, each partition's port budgets, the flat clock arrivals per placed instance and the flat paths by group at SS and FF in both modes, and a manifest with sizes, checksums and commit (doc/integration.rst) |
| `make -j3 signoff` | all of the above from a clean checkout, then `signoff run` at every level (`make signoff-LEVEL` for one; each starts when its own layout is done) and the project's own scripts below; it took 4 hours 53 minutes in r14 with `SIGNOFF_JOBS=7`. `SIGNOFF_JOBS` sets the command's cores (8) and `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of each level and of the assembled netlist (Verilator), and the four-state reset simulation (Icarus) |
| `make own-checks` | flat timing in sta at SS and FF in both modes, the clock report (insertion, skew, per-instance pin latency against its budget), hold-buffer area and its split by path class, SLVT share, utilization, channel widths and partition-to-partition nets |
| `make scan-sim-selftest`, `make own-checks-selftest`, `make handoff-selftest` | the same scripts on deliberately broken inputs, where each must fail |
| `make model` | the Murphi models of the gather path and of segment ownership |

`build/` holds every result. A stage is rebuilt when the content of its inputs
changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `lane/`, `sum/`, `common/` (wrappers), `macros/` (SRAM models) |
| `tb/` | the benches of each level |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | model tests, generated vectors and the own checks' bad inputs (`tests/cases/`) |
| `murphi/` | the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, finish and GDS scripts |
| `mk/` | make rules of the scan simulations, the own checks and the hand-off reports |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the run table and records |
