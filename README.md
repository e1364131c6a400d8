# Santiam-ACS

Santiam-ACS is the time-domain acceleration-search engine of a pulsar search
processor. It takes a dedispersed 8-bit time series in segments of 2,048
samples, resamples each segment for four trial accelerations at a time, computes
a 2,048-point real FFT per trial, adds 1, 2 and 4 harmonics of the power
spectrum, and sends the 32 strongest candidates of each segment to the NoC. It is
built in ASAP7 for a 1.0 GHz core clock, in two levels: a lane partition
(`accel_lane`) placed four times, a summing partition (`accel_sum`), and the
L-shaped top (`accel_top`) with 36 SRAM macros in all.

![accel_top routed, run r19](runs/images/r19_accel_top_final.png)

The picture is the routed top of run r19, built from commit 82d477e and
signed off, drawn from its final DEF by `flow/top/layout_image.py`: the lanes are the tall blocks (two in
the northwest, two in the southeast), the summing partition is in the
southwest, the eight sample banks sit at the inner corner of the L, and the
northeast notch is left to the dedispersion engine.

## Targets and results

Release 1.0 is commit 04794fa, signed off by run r16 (runs/r16_release.rst):
in a fresh clone of that commit with an empty build folder, `make -j3 signoff`
with `SIGNOFF_FLAGS=--record` built every level to GDS, wrote the hand-off
package, and gave SIGNOFF PASS at `accel_lane`, `accel_sum` and `accel_top` in
both modes, with setup and hold met at every corner; the project's own checks
and the scan and reset simulations passed at every level and on the assembled
design. Every figure below comes from that run, and `runs/signoff.csv` holds
the figures that it recorded.

| Target | Limit | Measured in r16 | Basis |
|---|---|---|---|
| Pass time, four trials | at most 5,250 cycles | 4,686 cycles | the top bench's sustained workload run on the RTL |
| Setup slack at SS, extracted | at least 0 | lane +67.3 ps, summing +10.8 ps, top +21.5 ps | `signoff` at each level on its own parasitics, propagated clocks, 5% OCV, 30 ps uncertainty, both modes |
| Hold slack at SS and FF, extracted | at least 0 | lane +2.3 ps, summing +9.7 ps (both at FF), top +8.1 ps (at FF, `u_engine/pass_coef[23]` to `u_engine/step_q[43]` SI) | as above, 8 ps uncertainty |
| Slew, pins over 320 ps at SS | none | lane 0, summing 0, top 0 (worst 271 ps) | `signoff` `electrical` |
| Clock pin slew at TT | at most 60 ps | lane 25.2 ps, summing 41.5 ps, top 24.7 ps | `signoff` `clocks` |
| Clock skew inside a partition | at most 100 ps | lane 59.0 ps, summing 34.2 ps | own clock report, every register and SRAM clock pin, port registers included |
| Utilization | lane 54%, summing 52% | 54.1%, 53.7% | cells, taps and macros over the core of the final layout, fill and decap left out (`signoff`'s figure). The requirement states the targets and no tolerance. Each outline was sized at its target from the first full pass and frozen, and the later repairs, hold buffers most of all, raise the final figure. The project's own checks hold the placed design within 3 points and the final layout within 2 points of the target; these bounds are the project's own |
| Die area, frozen outlines | lane 15,721.3 um2, summing 21,256.5 um2, top bounding box 169,723.4 um2 | 15,721.2, 21,256.5 and 169,723.3 um2 | `signoff` `goals` |
| Static IR drop | 1% a partition, 2% at the top | lane 0.38%, summing 0.26%, top VDD 1.80%, VSS 1.73% | `signoff` `ir`, static, at the workload run's activity; estimates, since the macros' power rests on typical-only models |
| DRC and LVS | clean | clean at every level: no marker outside the rules that stock blocks break too, and every wire traced to its cells' pins | `signoff` `drc` and `lvs`: ASAP7 has no sign-off deck beyond the flow's, the DRC deck runs on sampled windows, and the LVS traces metal to pins without extracting devices |
| Bench runs on RTL and netlists | all pass | top 12 runs (16 items), lane 4 runs, summing 6 runs; gate-level 24 of 24 at the top, 8 of 8 in the lane, 12 of 12 in the summing partition | `signoff` `bench` and `gatesim` |
| Mutants caught, all / control | 85% / 70% | lane 100% / 90%, summing 100% / 100%, top 90% / 85% | `signoff` `mutants`, its draw of 30 and 20 at each level |
| RTL line / branch coverage | 90% / 90% | lane 99.0% / 97.9%, summing 99.4% / 99.3%, top 98.7% / 98.1% | `signoff` `coverage` |

The flat design, measured on the routed top with the routed partitions
(`make own-checks` and the hand-off's flat reports, run r16):

| Target | Limit | Measured in r16 |
|---|---|---|
| Insertion delay, clk, flat | at most 600 ps | 557.5 ps, midway between early and late arrival (596.3 ps late with OCV) |
| Skew over all clk sinks, flat | at most 100 ps | 86.1 ps over 20,726 sinks |
| Lane clock-pin latency against its 246 ps budget | within 20 ps | +2.3, +5.1, +12.9, +18.9 ps (u_lane0 to u_lane3) |
| Summing clock-pin latency against its 309 ps budget | within 20 ps | +19.4 ps |
| Flat setup slack, SS | at least 0 | func +13.4 ps, shift +306.1 ps |
| Flat hold slack, SS and FF, both modes | at least 0 | func +10.7 ps at SS, +2.6 ps at FF; shift +14.6 ps at SS, +2.6 ps at FF |
| Hold-buffer area | under 10% per level and flat | lane 4.02%, summing 9.06%, top 6.19%, flat 5.29% |
| SLVT share | at most 32% of cells | flat 0.5% (lane 0.3%, summing 0.2%, top 2.0%) |
| Channels between partitions | at most 12 um | 10.37 um |
| Functional nets joining two partition pins | none | none |
| Scan shift through every chain | all chains | all, every level and assembled |
| Control outputs known after reset, four-state | all | all, at the partitions and in the assembled netlist |

Every clock target is met in all four lane instances.

The SRAM models have a typical view only, so every timing, power and IR figure
that passes through an SRAM is an estimate.

## Release 1.0

Release 1.0 is commit 04794fa. Run r16 built it on the project's build machine
(15 cores, 48 GB) in a fresh clone with an empty build folder: `make -j3
signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`, started at 23:21 and ended at
04:41 with exit status 0 (5 hours 20 minutes). The target built every level
from synthesis to GDS with the ECOs, the partition views and the hand-off
package, ran `signoff run --record` at each level in both modes at SS, TT and
FF, and ran the project's own checks, the flat timing and the scan and reset
simulations.

What was not run in r16:

- `signoff run --release`, which applies the release bars. Run afterwards on
  the same build with `--out` folders of their own, the lane and the summing
  partition gave SIGNOFF PASS with 29 checks passed each, their `record`
  checks comparing 14 of 14 figures with the ones that r16 wrote. The top
  was not run with it.
- `make model`, the Murphi models, which stand outside sign-off.
- A DRC deck beyond the flow's own: ASAP7 has no other, and `signoff` `drc`
  judges against a stock block's classes of error.

The hand-off package is written to `build/handoff/`, and the integration
notes (Santiam-ACS integration notes) explain each file and hold the pins,
budgets, arrivals and flat timing of the latest full run, r19 (commit
82d477e, release 1.1 in preparation), in tables:

| View | In `build/handoff/` | Built by |
|---|---|---|
| Layout, the top's with the partitions inside it | `LEVEL/LEVEL.gds` | `make finish-LEVEL` |
| Abstract | `LEVEL/LEVEL.lef` | `make views` (partitions), `make handoff` (top) |
| Timing models at SS, TT and FF | `LEVEL/LEVEL_ss.lib`, `_tt.lib`, `_ff.lib` | `make views` (partitions), `make handoff` (top) |
| Netlist and extracted parasitics | `LEVEL/LEVEL.v`, `LEVEL/LEVEL.spef` | `make finish-LEVEL` |
| Constraints of each mode | `LEVEL/LEVEL.func.sdc`, `LEVEL.shift.sdc`, with `accel_top.sdc` or `partition.sdc` | copied from `constraints/` |
| Partition port budgets | `accel_lane/accel_lane_budgets.txt`, `accel_sum/accel_sum_budgets.txt` | `make handoff-budgets` |
| Clock arrivals per placed instance, SS and FF, both modes | `flat/clock_arrivals.csv`, `.txt` | `make handoff-arrivals` |
| Flat timing on extracted parasitics of both levels | `flat/flat_paths.csv`, `.txt`, `flat_paths_MODE_CORNER.rpt` | `make handoff-paths` |
| Manifest: size, SHA-256 and commit of every file | `manifest.csv` | `make handoff` |

`make handoff` builds the whole package, and `make integration-tables`
writes the integration notes' tables from it.

CI (`.ci/run`, which runs `make ci`) passed in a fresh clone of 04794fa with
an empty `HOME` in 20 minutes 19 seconds, beside the top's routing in r16.

## Release 1.1, in preparation

Release 1.1 recovers hold-buffer area and clock margin at their causes, and
mends three faults of the top against its documents. Since release 1.0
(commits 2cb622d to 82d477e, then records and documents):

- Every level orders its scan chains by clock leaf after its tree, so that
  scan hops no longer join flops on different leaves. The lane's RTL keeps no
  wire that renames a register and no duplicate register in `u_fft`, so that
  the `signoff` `rtl` check pairs every register with the chains in that
  order (RTL freeze, below).
- The summing partition's route stage repairs hold with a 10 ps margin, as the
  lane's does, since its ECO repairs on the extracted wires.
- The ports that only the top's registers drive have a later minimum input
  budget, set from their flat arrivals at FF (lane `twd_*` 75 ps and `pass_*`
  40 ps, summing `set_*` 20 ps; Santiam-ACS specification, section Partition
  budgets). `make handoff-inputs` measures those arrivals on a built design.
- The top's own clock nets are routed with double spacing, and its tree
  stage estimates them with values measured on r16's extraction; in r16 one
  trunk net's coupling put every `clk` sink 22.7 ps late.
- The flat report puts every endpoint in a group and fails when one is left
  out.
- The benches and their cases are locked, and `tb/pending` (empty) is the
  pending list.
- The top's RTL mends three faults (commit a4f3b79, RTL freeze below): the
  TWD_LO staging register has its reset value; a fabric reset returns the
  crossing's held registers to their reset values only once it has come
  back from `clk`, after the core's side of the handshake is cleared, and
  BUSY stays 1 until the core has seen the reset end; `ts_ready` falls only
  when a word is taken and the next one would go to a held half. The top
  bench has a test for each (`twiddle_staging`, `ts_ready_idle`), and `make
  crossing-sim` runs fabric resets against messages with synchronizers that
  resolve one edge late.
- The top is laid out on 14 threads, its ECO too, since it is built alone
  after the partitions; the partitions keep 4 (ECO 8).

Run r19 (runs/r19_top_signoff.rst) built every level from an empty build
folder at commit 82d477e, which has every change above, with the top on 14
threads: SIGNOFF PASS at `accel_lane`, `accel_sum` and `accel_top`, each
with `--record` and then with `--release`; flat timing met at SS
and FF in both modes; the scan and reset simulations and the project's own
checks pass. The top was rebuilt by a new layout run from synthesis, so no
ECO script or metal patch outside the flow's own stages was needed. The
figures below are r19's, and `runs/signoff.csv` holds the figures that it
recorded at every level:

| Target | Release 1.0 (r16) | r19 |
|---|---|---|
| Summing hold buffers, at most 6% | 9.06% (hops 5.46, inputs 2.13, functional 1.48) | 2.36% (hops 0.29, inputs 1.28, functional 0.80) |
| Lane hold buffers, at most 3% | 4.02% (hops 1.88, inputs 1.11, functional 1.04) | 1.50% (hops 0.53, inputs 0.53, functional 0.44) |
| Lane setup, hold (SS, FF) | +67.3, +2.3 ps | +82.2, +6.5 ps, SIGNOFF PASS with `--record` and `--release` |
| Top setup, hold (SS, FF) | +21.5, +8.1 ps | +35.5, +7.7 ps, SIGNOFF PASS with `--record` and `--release` |
| Summing setup, hold, no setup more than 5 ps below r16 | +10.8, +9.7 ps | +4.5, +6.1 ps, SIGNOFF PASS with `--record` and `--release`; 6.3 ps below r16, open |
| Partition clock pins within 10 ps of budget, flat at SS | +2.3 to +19.4 ps | -4.1 to +9.5 ps (lanes -4.0, -2.7, -3.0, -4.1; `u_sum` +9.5) |
| Greatest clk insertion late with OCV, at most 580 ps | 596.3 ps | 576.8 ps |
| Flat clk skew, no worse than r16 | 86.1 ps | 67.5 ps |
| Top hold buffers, flat hold buffers | 6.19% (hops 4.16), flat 5.29% | 2.47% (hops 1.33), flat 1.78% |
| Flat setup func SS, no more than 5 ps below r16; flat hold SS and FF | +13.4 ps; hold +10.7 / +2.6 ps | +6.9 ps on the summing path above, open; hold +6.5 / +4.0 ps (shift +13.5 / +6.1 ps) |

Release 1.1 is not cut: the summing partition's setup and the flat setup
that it sets stay open against their bounds (below).

CI (`.ci/run`) passed in a fresh clone of 3b8e545, the r19 record's commit,
with an empty `HOME` in 1,311 s (21 minutes 51 seconds) on an otherwise idle
machine, over the 20-minute aim; the top's mutant run (350 s) takes the
largest share.

## Open items and known weaknesses

Neither release 1.0 (r16) nor the present design (r19) has a failing check
of `signoff` or of the project. What is open, and the weaknesses that a chip
team should know of:

- Release 1.1 is not cut. Every level of the present design gives SIGNOFF
  PASS (r19), but the summing partition's setup (+4.5 ps) is 6.3 ps below
  r16's, against release 1.1's bound of 5 ps, and the flat setup with it.
- The crossing simulation's twiddle trials pass on the RTL before the
  change too, so only its settings trials show the fault; only a reset one
  `hclk` cycle after the APPLY is sensitive (offset 0 always keeps the last
  set and offsets 2 to 11 always apply the new one), and the phase between
  the clocks is reached by their drift, not set. A message applied twice is
  visible at the pins only when the second copy differs. The synchronizer
  model takes every change one edge late, not only those near an edge.
- Since r17 the summing partition's setup slack is +4.5 ps (r16 +10.8 ps,
  bound for release 1.1 +5.8 ps), on its list's clock-gate enables. The
  gates take the clock edge at 114 ps and the registers that launch their
  enables at 240 ps, which leaves those cones 793 ps. Raising the ECO's setup
  margin from 5 to 15 ps gained only 1.2 ps (+5.7 ps), and was not kept; the
  next step is the gates' own tree.
- The `signoff` `rtl` check pairs registers that synthesis merged or renamed
  by their structure, and that pairing depended on the scan wiring although
  the check holds `scan_en` at 0 (r15, r17): the lane's leaf-ordered and
  scan-ordered netlists differed only in scan inputs. The lane's RTL now
  avoids such registers. A netlist that brings them back can fail the check
  again.
- The port budgets count from a register near the mean clock arrival, which
  each tool picks again from the design that it has loaded. Every stage that
  repairs on parasitics reads the constraints again to pick on them, as
  sign-off does, but the picks still differ from tool to tool (in r16 the
  lane's route stage picked `u_index/coef_hold[7]`, its ECO
  `coef_hold[17]`; the summing partition's `u_norm_thresh/product[262]` and
  `u_fifo/entries[353]`), so the hold slack of the short input paths moves
  by a few ps between them.
- The later minimum input budgets rest on the top's tree and placement of
  r16 with about 5 ps of margin. The top's hold repair holds them through the
  partitions' timing models, and `make handoff-inputs` measures them again on
  a built design; a top change that brings those drivers earlier moves hold
  buffers to the top.
- The flat check reads `u_sum`'s clock pin at the partition's first clock
  buffer, 34 um inside its pin, 4.6 ps later than the pin that the top's tree
  aims at (r16); the lanes' first buffers sit next to their pins.
- The top's static IR drop peaks at the banks' own supply pins (VDD 1.80% at
  `u_bank3/u_ram` in r16, 1.79% in r19), close to its 2% share.
- In the draw on the present RTL (CI of 3be8d9f, and the top's sign-off in
  r19), nine mutants survive the
  benches, each with a written reason why no test at the ports can see it,
  which is a reading of the code and not a proof: the lane's 99 (a bank's
  chip enable stuck on, which only costs power) and 107 (the issue valids
  not cleared by the lane reset, whose stale writes land in a pair that is
  rewritten whole before it is read), and the top's 14 (the crossbar's read
  enable stuck on), 23 (a threshold copy's reset value, loaded before its
  first use), 29 (a tag bit of lane 0 that lane 3's tag overwrites), 95 (a
  pair-tag load condition whose tag cannot change during a load), 97 (a
  post-processing start that ignores a busy flag which is always clear by
  then), 99 (the reset value of the crossing's message kind, which the core
  reads only with a toggle launched at the edge that loads it) and 103 (a
  status snapshot taken a few cycles fresher). The top's figures are 90% of
  all and 80% of control mutants (r16 90% and 85%).
- The candidate bench requires four waiting words to leave back to back
  after a back-up, the depth that the interface specification gives; the
  queue sends six. The bench's checks that `cand_valid` and `cand_data` are
  known act only in a four-state simulator, and the bench runs in Verilator;
  the four-state reset simulation checks `cand_valid` after reset.
- The SRAM models have a typical view only, so every figure through an SRAM
  is an estimate (above).


## RTL freeze

The RTL is frozen at commit 3fa7ec5, with the partition outlines of the
specification (section Floorplan): `accel_lane` 89.856 x 174.96 um,
`accel_sum` 146.88 x 144.72 um, and the top's bounding box of 400.896 x
423.36 um with a notch of 200.448 x 211.68 um (127,292.5 um2 of die). A later
RTL change needs a reason from a report, a review or a failing test. Since the
freeze, six changes were made: three for the `signoff` `rtl` check, which
change no port and no cycle of behaviour, one for the four-state reset
simulation, which changes no port and no cycle from a known state, one
for the top's timing, which keeps every word, its order and the ports'
protocol, and lets a list leave `u_sum` up to a cycle sooner under
back-pressure, and one that mends three faults of the top against its
documents:

| Commit | Level | Change | Reason |
|---|---|---|---|
| d631729 | `accel_sum` | the list queue no longer registers the slot number, a constant per slot, and restores it at its head | `rtl` found `u_list.candidate[14]` and `[15]` differing from random start states, since synthesis removed those registers (r04c) |
| 56eeaa4 | `accel_top` | the slave's state keeps its encoding, the gather buffers are packed arrays, and the crossbar keeps one half-address register and no duplicate valid stage | `rtl` paired 682 of 3,177 registers wrongly once scan was stitched (r05) |
| 8f7c5c2 | `accel_top` | the fabric slave holds a transfer captured in reset while one of the last two address phases was accepted, a history loaded at every edge, instead of counting an age that was filled only in reset | `make reset-sim` found `hreadyout` unknown one cycle before the fabric reset's release in the assembled netlist, r06 to r11; from an unknown power-up state it was known only after the fifth `hclk` edge, against the third edge that Santiam-ACS interface, section Resets at the ports, gives (r12) |
| cb484ef | `accel_top` | the candidate output keeps its four-entry credit buffer and takes words from it into a two-entry queue whose selected entry drives `cand_data`, in place of an output register whose 64 load enables `cand_ready` drove | in every routed top from r06 to r13 the worst setup path ran from `cand_ready` to those load enables and the same cone held the shortest hold paths at FF, which the tree stage could only keep by a step that found the cone by name (r15; design review, rows 21 to 26) |
| ea85bf4 | `accel_lane` | `u_fft` keeps no wire that renames a register (`capture_info`, `capture_low_bank`, `output_slot`) and no register that duplicates another (the two butterflies' rotation bits, the post-processor's twiddle half and rotation); its two read stages are two registers, `read_sent` and `read_back`, in place of an unpacked array of structs | with the lane's scan chains in clock-leaf order, `rtl` failed to pair the registers that synthesis had merged or named after those wires (`issue_stage[1]`, `slot_stage[2]`, then `read_stage[0]`), although the netlists differed only in scan wiring (r15, r17) |
| a4f3b79 | `accel_top` | the TWD_LO staging register has its reset value; the crossing's held registers and message kind take their fabric-reset values only once the fabric reset has come back from `clk` (`u_resets/u_fabric_reset_echo`), and BUSY stays 1 after a fabric reset until then; `ts_ingest` computes the next `ts_ready` from whether the offered word is taken | three faults at the top's ports, each with a bench test that fails on the RTL before it: the staging register kept its value through a fabric reset (Santiam-ACS interface, section Registers); `ts_ready` fell after a cycle without a word at the last word of a half (interface, section Time series); a fabric reset right after an APPLY let the core apply the held registers' reset values when the request synchronizer resolved one edge late (Santiam-ACS specification, section Resets) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD, KLayout (for the GDS), Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and `$PDK_ROOT`. `make model`
needs Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the vectors' check, `signoff` on sources (lock, design, bench, coverage, mutants) at every level, the crossing simulation, the lane through placement with its constraint checks, early sign-off at every level, the floorplan check |
| `make crossing-sim` | the top bench's crossing test in Verilator with a two-flop synchronizer model that takes every change one edge late (`tb/models/sync_2ff.sv`), in four sweeps (no synchronizer late, the request synchronizer, it and the fabric reset's, all seven): fabric resets 0 to 11 `hclk` cycles after an APPLY or a TWD_HI, at four phases between the clocks, must leave the new message applied whole or the last one kept |
| `make place` | both partitions through placement |
| `make place-accel_top` | the partition views and the top through placement |
| `make check-floorplan` | floorplan and scan targets of every placed level |
| `make layout` | every level through the clock tree, routing, the ECO on extracted parasitics, the top's hold stage by threshold-voltage swap, fill, extraction and GDS |
| `make handoff` | the hand-off package in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, each partition's port budgets, the flat clock arrivals per placed instance and the flat paths by group at SS and FF in both modes, and a manifest with sizes, checksums and commit (doc/integration.rst) |
| `make -j3 signoff` | all of the above from a clean checkout, then `signoff run` at every level (`make signoff-LEVEL` for one; each starts when its own layout is done) and the project's own scripts below; it took 5 hours 20 minutes in r16 with `SIGNOFF_JOBS=7` and the top on 8 threads; the top now runs on 14 once the partitions are built, and r19, run target by target, had every level's GDS 4 hours 25 minutes after it started. `SIGNOFF_JOBS` sets the command's cores (8) and `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. `signoff` takes `--record` and `--release` only in runs of their own, so a release run is `make -j3 signoff SIGNOFF_FLAGS=--record`, then `make signoff-accel_lane signoff-accel_sum signoff-accel_top SIGNOFF_FLAGS=--release`, which applies the release bars at every level, the top included, and compares each level with the figures just recorded |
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
| `tb/` | the benches of each level, the bench models (`tb/models/`) and the pending list |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | model tests, generated vectors and the own checks' bad inputs (`tests/cases/`) |
| `murphi/` | the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO, finish and GDS scripts |
| `mk/` | make rules of the scan simulations, the own checks and the hand-off reports |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configurations and the locked limits |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the run table and records |
