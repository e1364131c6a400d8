# Santiam-ACS

Santiam-ACS is the time-domain acceleration-search engine of a pulsar search
processor. It takes a dedispersed 8-bit time series in segments of 2,048
samples, resamples each segment for four trial accelerations at a time, computes
a 2,048-point real FFT per trial, adds 1, 2 and 4 harmonics of the power
spectrum, and sends the 32 strongest candidates of each segment to the NoC. It is
built in ASAP7 for a 1.0 GHz core clock, in two levels: a lane partition
(`accel_lane`) placed four times, a summing partition (`accel_sum`), and the
L-shaped top (`accel_top`) with 36 SRAM macros in all.

![accel_top routed](runs/images/r05_accel_top_final.png)

The picture is the routed top of run r05, drawn from its DEF by
`flow/top/layout_image.py`: the lanes are the tall blocks (two in the northwest,
two in the southeast), the summing partition is in the southwest, the eight
sample banks sit at the inner corner of the L, and the northeast notch is left to
the dedispersion engine.

## Targets and results

The design is **not signed off**. Every level has been laid out to GDS and run
through `signoff` once, in both modes. `accel_lane` gives SIGNOFF PASS;
`accel_sum` is OPEN on four items and `accel_top` on the items listed in
`signoff/pending`. The partition figures come from commit c9dba09 (flow) and
the frozen RTL of 3fa7ec5, recorded in runs r04; the top's and the flat figures
from commit 1aca944 (flow) with the same RTL and partitions, recorded in run r05.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass time, four trials | at most 5,250 cycles | 4,686 cycles | top bench, workload run |
| Setup slack at SS, extracted | at least 0 | lane +66.1 ps, summing +8.4 ps | r04c |
| Hold slack at SS and FF, extracted | at least 0 | lane +2.6 ps, summing -12.5 ps (5 endpoints) | r04c |
| Clock skew inside a partition | at most 100 ps | lane 44.8 ps, summing 51.8 ps | r04c |
| Lane utilization | 54% | 54.1% | r04c |
| Summing partition utilization | 52% | 52.2% | r04c |
| Static IR drop in a partition | at most 1% | lane 0.38%, summing 0.26% | r04c |
| DRC and LVS, partitions | clean | clean (router 0, deck 0 beyond stock markers) | r04c |
| Bench runs on RTL | all pass | 12 of 12 top, 2 of 2 lane, 3 of 3 summing | signoff `bench` |
| Mutants caught, all modules / control | 85% / 70% | lane 93% / 90%, summing 90% / 85%, top 77% / 80% | signoff `mutants` |
| RTL line / branch coverage | 90% / 90% | lane 99.0% / 97.9%, summing 99.4% / 99.3%, top 98.3% / 97.5% | signoff `coverage` |

The top (run r05) and the flat design, measured on the routed top with the
routed partitions (`make own-checks` for the flat figures):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flat setup slack, func, SS | at least 0 | +11.0 ps | r05, flat timing |
| Flat hold slack, SS and FF, both modes | at least 0 | -20.0 ps at FF in func (62 endpoints), -16.1 ps in shift | r05, flat timing |
| Insertion delay, clk, flat | at most 600 ps | 526.7 ps (564.9 ps late with OCV) | r05, clock report |
| Skew over all clk sinks, flat | at most 100 ps | 81.6 ps over 20,663 sinks | r05, clock report |
| Lane clock-pin latency against its 246 ps budget | within 20 ps | -31.8, -24.1, -19.8, -17.0 ps (u_lane0 to u_lane3) | r05, clock report |
| Summing clock-pin latency against its 309 ps budget | within 20 ps | -9.8 ps | r05, clock report |
| Hold-buffer area | under 10% per level and flat | lane 4.0%, summing 3.5%, top 4.6%, flat 4.0% | r05, own checks |
| SLVT share | at most 32% of cells | lane 0.3%, summing 0.7%, top 1.7%, flat 0.5% | r05, own checks |
| Channels between partitions | at most 12 um | 10.4 um | r05, own checks |
| Functional nets joining two partition pins | none | none | r05, own checks |
| Scan shift through every chain | all chains | every chain of every level and of the assembled netlist | r05, `make scan-sim` |
| Static IR drop at the top | at most 2% | VDD 3.6%, VSS 3.0% | r05, signoff `ir` |

The top's `signoff` run passes DRC and LVS and misses hold, slew, IR drop, the
RTL comparison, the gate-level runs and one equivalence item; each stands with
its figure and cause in `signoff/pending`, with the flat-timing and clock-pin
misses.

The SRAM models have a typical view only, so every timing, power and IR figure
that passes through an SRAM is an estimate. Open items are listed in
`signoff/pending`, and the run records in `runs/` give each figure's run.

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
