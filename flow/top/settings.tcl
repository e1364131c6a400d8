# Top floorplan settings (um)

# Outline
set die_margin 2.16
set partition_margin 5.0
set partition_channel 10.0

# Routing channel between the north lanes' pins and the hub, and between the notch and
# the east lanes' pins. It carries the crossbar returns and the spectrum buses of two
# lanes, about 600 wires, on M4 and M6 at about 20 wires per um.
set notch_channel 30.0

# Keep-outs
set partition_halo 2.0
set bank_halo 2.0
set bank_gap 7.0

# Sample banks in one row of eight, which keeps the hub low enough for the summing
# partition below it
set bank_rows 1

# West strip of fabric logic
set strip_units {u_regs u_cdc u_cand}
set strip_utilization 0.45
set strip_minimum_width 20.0

# Layers
set signal_layers M2-M7
set supply_layers {M8 M9}

# Static IR estimate
# Power at full activity in mW: the macros' figures are the specification's, and the
# partitions' logic is estimated until their own power runs exist. Bumps of each rail
# stand 54 um apart, 16 um wide.
set lane_power 40.0
set sum_power 35.0
set bank_power 1.2
set supply_voltage 0.7
set bump_pitch 54
set bump_size 16

# Routing and ECO (flow/route.tcl, flow/eco.tcl)
# Nets over max_wire_length (um) are buffered at the route stage, just over the 151 um
# below which the resizer finds a bound slows the wires, and the ECO repairs slew again
# after its hold buffers.
set max_wire_length 160
set eco_slew_after_hold 1
