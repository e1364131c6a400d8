# Santiam-ACS

Santiam-ACS is the time-domain acceleration-search engine of a pulsar search
processor. It takes a dedispersed 8-bit time series in segments of 2,048
samples, resamples each segment for four trial accelerations at a time, computes
a 2,048-point real FFT per trial, adds 1, 2 and 4 harmonics of the power
spectrum, and sends the 32 strongest candidates of each segment to the NoC. It is
built in ASAP7 for a 1.0 GHz core clock, in two levels: a lane partition
(`accel_lane`) placed four times, a summing partition (`accel_sum`), and the
L-shaped top (`accel_top`) with 36 SRAM macros in all.

![accel_top routed](runs/images/r06_accel_top_final.png)

The picture is the routed top of run r06, drawn from its DEF by
`flow/top/layout_image.py`: the lanes are the tall blocks (two in the northwest,
two in the southeast), the summing partition is in the southwest, the eight
sample banks sit at the inner corner of the L, and the northeast notch is left to
the dedispersion engine.

## Targets and results

The design is **not signed off**. Every level has been laid out to GDS and run
through `signoff` in full, in both modes. `accel_lane` gives SIGNOFF PASS
(r04c, reproduced bit for bit in r06); `accel_sum` is OPEN on setup and slew;
`accel_top` misses hold on scan paths, slew and IR drop, with each item and its
figure in `signoff/pending`. The partition figures come from commit c9dba09
(lane, r04c) and 1f3c23b (summing partition, r06a); the top's and the flat
figures from commit 099c6c9, recorded in run r06 (runs/r06_second_pass.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass time, four trials | at most 5,250 cycles | 4,686 cycles | top bench, workload run |
| Setup slack at SS, extracted | at least 0 | lane +66.1 ps, summing -10.0 ps (1 endpoint), top +21.0 ps | r04c, r06 |
| Hold slack at SS and FF, extracted | at least 0 | lane +2.6 ps, summing +9.1 ps, top -10.0 ps at FF (22 scan endpoints) | r04c, r06 |
| Slew, pins over 320 ps at SS | none | lane 0, summing 4, top 24 | r04c, r06 |
| Clock skew inside a partition | at most 100 ps | lane 59.2 ps, summing 51.8 ps | own clock report |
| Utilization | lane 54%, summing 52% | 54.1%, 53.8% | r06, own checks |
| Static IR drop | 1% a partition, 2% at the top | lane 0.38%, summing 0.26%, top VDD 2.89%, VSS 2.25% | r04c, r06 |
| DRC and LVS | clean | clean at every level | r04c, r06 |
| Bench runs on RTL and netlists | all pass | top 12 runs (16 items), lane 2, summing 3; gate-level 24 of 24 at the top | signoff `bench`, `gatesim` |
| Mutants caught, all / control | 85% / 70% | lane 93% / 90%, summing 90% / 85%, top 90% / 80% | signoff `mutants` |
| RTL line / branch coverage | 90% / 90% | every level over 97% on both | signoff `coverage` |

The flat design, measured on the routed top with the routed partitions
(`make own-checks`, run r06):

| Target | Limit | Measured |
|---|---|---|
| Insertion delay, clk, flat | at most 600 ps | 549.5 ps (587.5 ps late with OCV) |
| Skew over all clk sinks, flat | at most 100 ps | 92.8 ps over 20,655 sinks |
| Lane clock-pin latency against its 246 ps budget | within 20 ps | +0.8, -11.8, -3.2, -4.7 ps (u_lane0 to u_lane3) |
| Summing clock-pin latency against its 309 ps budget | within 20 ps | +8.6 ps |
| Flat setup slack, func, SS | at least 0 | -7.2 ps (the summing partition's list enable) |
| Flat hold slack, SS and FF, both modes | at least 0 | -15.4 ps at FF in func (24 endpoints, top scan and port paths), -10.2 ps in shift |
| Hold-buffer area | under 10% per level and flat | lane 4.0%, summing 9.1%, top 6.4%, flat 5.3% |
| SLVT share | at most 32% of cells | flat 0.4% |
| Channels between partitions | at most 12 um | 10.4 um |
| Functional nets joining two partition pins | none | none |
| Scan shift through every chain | all chains | all, every level and assembled |
| Control outputs known after reset, four-state | all | all at the partitions; `hreadyout` unknown one cycle before release in the assembled netlist |

Every clock target is met in all four lane instances. The open items are the
top's hold on scan hops and scan_in ports, slew on long top nets, the top's IR
drop, and the summing partition's setup and slew; `signoff/pending` gives each.
The RTL comparison at the top stays open on a limit of the command (a 'tool:'
row): `[[inserted]]` names only ports, so the eight `u_lane0` scan inputs that
the scan stage stitches cannot be named; the equivalence of the final netlist
with the stitched one and the scan shift simulation stand in.

The SRAM models have a typical view only, so every timing, power and IR figure
that passes through an SRAM is an estimate.

## RTL freeze

The RTL is frozen at commit 3fa7ec5, with the partition outlines of the
specification (section Floorplan): `accel_lane` 89.856 x 174.96 um,
`accel_sum` 146.88 x 144.72 um, and the top's bounding box of 400.896 x
423.36 um with a notch of 200.448 x 211.68 um (127,292.5 um2 of die). A later
RTL change needs a reason from a report, a review or a failing test. Since the
freeze, two changes were made, both for the `signoff` `rtl` check, and neither
changes a port or a cycle of behaviour:

| Commit | Level | Change | Reason |
|---|---|---|---|
| d631729 | `accel_sum` | the list queue no longer registers the slot number, a constant per slot, and restores it at its head | `rtl` found `u_list.candidate[14]` and `[15]` differing from random start states, since synthesis removed those registers (r04c) |
| 56eeaa4 | `accel_top` | the slave's state keeps its encoding, the gather buffers are packed arrays, and the crossbar keeps one half-address register and no duplicate valid stage | `rtl` paired 682 of 3,177 registers wrongly once scan was stitched (r05) |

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
| `make layout` | every level through the clock tree, routing, fill, extraction and GDS |
| `make handoff` | the hand-off views of every level in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | all of the above from a clean checkout, then `signoff run` at every level and the project's own scripts below; it takes several hours |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of each level and of the assembled netlist (Verilator), and the four-state reset simulation (Icarus) |
| `make own-checks` | flat timing in sta at SS and FF in both modes, the clock report (insertion, skew, per-instance pin latency against its budget), hold-buffer area, SLVT share, utilization, channel widths and partition-to-partition nets |
| `make scan-sim-selftest`, `make own-checks-selftest` | the same scripts on deliberately broken inputs, where each must fail |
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
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, finish and GDS scripts |
| `mk/` | make rules of the scan simulations and the own checks |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, models |
| `runs/` | the run table and records |
