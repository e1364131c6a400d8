include = "signoff/accel_top.limits.toml"
design = "design.json"

[files]
# The synthesized netlist as the scan stage leaves it. That stage puts the top's own
# flops on each chain ahead of u_lane0, whose scan inputs the RTL takes from the ports.
synth = "build/accel_top/2_2_scan.v"
odb = "build/accel_top/6_final.odb"
gds = "build/accel_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/accel_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/accel_top.shift.sdc"]

# Hardened partitions
# Their abstracts and timing models are written from the placed partitions and stand
# as estimates until the partitions are routed.
[[macro]]
name = "accel_lane"
lef = "build/accel_top/views/accel_lane.lef"
gds = "build/accel_lane/6_final.gds"
lib = { slow = "build/accel_top/views/accel_lane_ss.lib", typical = "build/accel_top/views/accel_lane_tt.lib", fast = "build/accel_top/views/accel_lane_ff.lib" }

[[macro]]
name = "accel_sum"
lef = "build/accel_top/views/accel_sum.lef"
gds = "build/accel_sum/6_final.gds"
lib = { slow = "build/accel_top/views/accel_sum_ss.lib", typical = "build/accel_top/views/accel_sum_tt.lib", fast = "build/accel_top/views/accel_sum_ff.lib" }

# Sample banks: the kit's abstract and typical view, with the project's model, since
# the kit's model has the single-port pins
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The partitions' SRAM, as at their own level
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc/request_toggle*", "u_cdc/acknowledge_toggle*", "u_cdc/status_toggle*", "u_cdc/status_acknowledge*"]
gated_by = ["u_resets/u_core_reset_sync/rst_n*", "u_resets/u_fabric_reset_sync/rst_n*", "u_resets/u_core_reset_to_hclk/q*", "u_resets/u_fabric_reset_to_clk/q*"]
reason = "toggles of the settings and status handshakes, each through a two-flop synchronizer that either reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_regs/held_*", "u_cdc/message_twiddle*", "u_cdc/status_hold*"]
reason = "held data, stable from before its toggle is launched until the acknowledge returns, and taken only once the synchronized toggle has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets/u_core_reset_sync/rst_n*", "u_resets/u_fabric_reset_sync/rst_n*"]
reason = "each domain's reset is synchronized into the other domain to clear the handshake state there"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by its domain's two-flop reset synchronizer"


# AHB-Lite
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike and reads only htrans[1], as the interface specification says"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the top's flops are stitched ahead of the partitions on chains 0 to 7 and into chain 8"

# Supply sources: a regular bump array, each rail's bumps 54 um apart and 16 um wide,
# fed at three points on the M9 strap under each bump. flow/top/bumps.tcl writes these
# from the placed grid. They stand in for the package's bump map.
[power]
sources.VDD = [
  ["M9", 8.360, 4.160],
  ["M9", 8.360, 10.160],
  ["M9", 8.360, 16.160],
  ["M9", 62.360, 4.160],
  ["M9", 62.360, 10.160],
  ["M9", 62.360, 16.160],
  ["M9", 116.360, 4.160],
  ["M9", 116.360, 10.160],
  ["M9", 116.360, 16.160],
  ["M9", 170.360, 4.160],
  ["M9", 170.360, 10.160],
  ["M9", 170.360, 16.160],
  ["M9", 224.360, 4.160],
  ["M9", 224.360, 10.160],
  ["M9", 224.360, 16.160],
  ["M9", 278.360, 4.160],
  ["M9", 278.360, 10.160],
  ["M9", 278.360, 16.160],
  ["M9", 332.360, 4.160],
  ["M9", 332.360, 10.160],
  ["M9", 332.360, 16.160],
  ["M9", 386.360, 4.160],
  ["M9", 386.360, 10.160],
  ["M9", 386.360, 16.160],
  ["M9", 8.360, 58.160],
  ["M9", 8.360, 64.160],
  ["M9", 8.360, 70.160],
  ["M9", 62.360, 58.160],
  ["M9", 62.360, 64.160],
  ["M9", 62.360, 70.160],
  ["M9", 116.360, 58.160],
  ["M9", 116.360, 64.160],
  ["M9", 116.360, 70.160],
  ["M9", 170.360, 58.160],
  ["M9", 170.360, 64.160],
  ["M9", 170.360, 70.160],
  ["M9", 224.360, 58.160],
  ["M9", 224.360, 64.160],
  ["M9", 224.360, 70.160],
  ["M9", 278.360, 58.160],
  ["M9", 278.360, 64.160],
  ["M9", 278.360, 70.160],
  ["M9", 332.360, 58.160],
  ["M9", 332.360, 64.160],
  ["M9", 332.360, 70.160],
  ["M9", 386.360, 58.160],
  ["M9", 386.360, 64.160],
  ["M9", 386.360, 70.160],
  ["M9", 8.360, 112.160],
  ["M9", 8.360, 118.160],
  ["M9", 8.360, 124.160],
  ["M9", 62.360, 112.160],
  ["M9", 62.360, 118.160],
  ["M9", 62.360, 124.160],
  ["M9", 116.360, 112.160],
  ["M9", 116.360, 118.160],
  ["M9", 116.360, 124.160],
  ["M9", 170.360, 112.160],
  ["M9", 170.360, 118.160],
  ["M9", 170.360, 124.160],
  ["M9", 224.360, 112.160],
  ["M9", 224.360, 118.160],
  ["M9", 224.360, 124.160],
  ["M9", 278.360, 112.160],
  ["M9", 278.360, 118.160],
  ["M9", 278.360, 124.160],
  ["M9", 332.360, 112.160],
  ["M9", 332.360, 118.160],
  ["M9", 332.360, 124.160],
  ["M9", 386.360, 112.160],
  ["M9", 386.360, 118.160],
  ["M9", 386.360, 124.160],
  ["M9", 8.360, 166.160],
  ["M9", 8.360, 172.160],
  ["M9", 8.360, 178.160],
  ["M9", 62.360, 166.160],
  ["M9", 62.360, 172.160],
  ["M9", 62.360, 178.160],
  ["M9", 116.360, 166.160],
  ["M9", 116.360, 172.160],
  ["M9", 116.360, 178.160],
  ["M9", 170.360, 166.160],
  ["M9", 170.360, 172.160],
  ["M9", 170.360, 178.160],
  ["M9", 224.360, 166.160],
  ["M9", 224.360, 172.160],
  ["M9", 224.360, 178.160],
  ["M9", 278.360, 166.160],
  ["M9", 278.360, 172.160],
  ["M9", 278.360, 178.160],
  ["M9", 332.360, 166.160],
  ["M9", 332.360, 172.160],
  ["M9", 332.360, 178.160],
  ["M9", 386.360, 166.160],
  ["M9", 386.360, 172.160],
  ["M9", 386.360, 178.160],
  ["M9", 8.360, 220.160],
  ["M9", 8.360, 226.160],
  ["M9", 8.360, 232.160],
  ["M9", 62.360, 220.160],
  ["M9", 62.360, 226.160],
  ["M9", 62.360, 232.160],
  ["M9", 116.360, 220.160],
  ["M9", 116.360, 226.160],
  ["M9", 116.360, 232.160],
  ["M9", 170.360, 220.160],
  ["M9", 170.360, 226.160],
  ["M9", 170.360, 232.160],
  ["M9", 8.360, 274.160],
  ["M9", 8.360, 280.160],
  ["M9", 8.360, 286.160],
  ["M9", 62.360, 274.160],
  ["M9", 62.360, 280.160],
  ["M9", 62.360, 286.160],
  ["M9", 116.360, 274.160],
  ["M9", 116.360, 280.160],
  ["M9", 116.360, 286.160],
  ["M9", 170.360, 274.160],
  ["M9", 170.360, 280.160],
  ["M9", 170.360, 286.160],
  ["M9", 8.360, 328.160],
  ["M9", 8.360, 334.160],
  ["M9", 8.360, 340.160],
  ["M9", 62.360, 328.160],
  ["M9", 62.360, 334.160],
  ["M9", 62.360, 340.160],
  ["M9", 116.360, 328.160],
  ["M9", 116.360, 334.160],
  ["M9", 116.360, 340.160],
  ["M9", 170.360, 328.160],
  ["M9", 170.360, 334.160],
  ["M9", 170.360, 340.160],
  ["M9", 8.360, 382.160],
  ["M9", 8.360, 388.160],
  ["M9", 8.360, 394.160],
  ["M9", 62.360, 382.160],
  ["M9", 62.360, 388.160],
  ["M9", 62.360, 394.160],
  ["M9", 116.360, 382.160],
  ["M9", 116.360, 388.160],
  ["M9", 116.360, 394.160],
  ["M9", 170.360, 382.160],
  ["M9", 170.360, 388.160],
  ["M9", 170.360, 394.160]
]
sources.VSS = [
  ["M9", 37.560, 31.160],
  ["M9", 37.560, 37.160],
  ["M9", 37.560, 43.160],
  ["M9", 91.560, 31.160],
  ["M9", 91.560, 37.160],
  ["M9", 91.560, 43.160],
  ["M9", 145.560, 31.160],
  ["M9", 145.560, 37.160],
  ["M9", 145.560, 43.160],
  ["M9", 199.560, 31.160],
  ["M9", 199.560, 37.160],
  ["M9", 199.560, 43.160],
  ["M9", 253.560, 31.160],
  ["M9", 253.560, 37.160],
  ["M9", 253.560, 43.160],
  ["M9", 307.560, 31.160],
  ["M9", 307.560, 37.160],
  ["M9", 307.560, 43.160],
  ["M9", 361.560, 31.160],
  ["M9", 361.560, 37.160],
  ["M9", 361.560, 43.160],
  ["M9", 37.560, 85.160],
  ["M9", 37.560, 91.160],
  ["M9", 37.560, 97.160],
  ["M9", 91.560, 85.160],
  ["M9", 91.560, 91.160],
  ["M9", 91.560, 97.160],
  ["M9", 145.560, 85.160],
  ["M9", 145.560, 91.160],
  ["M9", 145.560, 97.160],
  ["M9", 199.560, 85.160],
  ["M9", 199.560, 91.160],
  ["M9", 199.560, 97.160],
  ["M9", 253.560, 85.160],
  ["M9", 253.560, 91.160],
  ["M9", 253.560, 97.160],
  ["M9", 307.560, 85.160],
  ["M9", 307.560, 91.160],
  ["M9", 307.560, 97.160],
  ["M9", 361.560, 85.160],
  ["M9", 361.560, 91.160],
  ["M9", 361.560, 97.160],
  ["M9", 37.560, 139.160],
  ["M9", 37.560, 145.160],
  ["M9", 37.560, 151.160],
  ["M9", 91.560, 139.160],
  ["M9", 91.560, 145.160],
  ["M9", 91.560, 151.160],
  ["M9", 145.560, 139.160],
  ["M9", 145.560, 145.160],
  ["M9", 145.560, 151.160],
  ["M9", 199.560, 139.160],
  ["M9", 199.560, 145.160],
  ["M9", 199.560, 151.160],
  ["M9", 253.560, 139.160],
  ["M9", 253.560, 145.160],
  ["M9", 253.560, 151.160],
  ["M9", 307.560, 139.160],
  ["M9", 307.560, 145.160],
  ["M9", 307.560, 151.160],
  ["M9", 361.560, 139.160],
  ["M9", 361.560, 145.160],
  ["M9", 361.560, 151.160],
  ["M9", 37.560, 193.160],
  ["M9", 37.560, 199.160],
  ["M9", 37.560, 205.160],
  ["M9", 91.560, 193.160],
  ["M9", 91.560, 199.160],
  ["M9", 91.560, 205.160],
  ["M9", 145.560, 193.160],
  ["M9", 145.560, 199.160],
  ["M9", 145.560, 205.160],
  ["M9", 199.560, 193.160],
  ["M9", 199.560, 199.160],
  ["M9", 199.560, 205.160],
  ["M9", 253.560, 193.160],
  ["M9", 253.560, 199.160],
  ["M9", 253.560, 205.160],
  ["M9", 307.560, 193.160],
  ["M9", 307.560, 199.160],
  ["M9", 307.560, 205.160],
  ["M9", 361.560, 193.160],
  ["M9", 361.560, 199.160],
  ["M9", 361.560, 205.160],
  ["M9", 37.560, 247.160],
  ["M9", 37.560, 253.160],
  ["M9", 37.560, 259.160],
  ["M9", 91.560, 247.160],
  ["M9", 91.560, 253.160],
  ["M9", 91.560, 259.160],
  ["M9", 145.560, 247.160],
  ["M9", 145.560, 253.160],
  ["M9", 145.560, 259.160],
  ["M9", 37.560, 301.160],
  ["M9", 37.560, 307.160],
  ["M9", 37.560, 313.160],
  ["M9", 91.560, 301.160],
  ["M9", 91.560, 307.160],
  ["M9", 91.560, 313.160],
  ["M9", 145.560, 301.160],
  ["M9", 145.560, 307.160],
  ["M9", 145.560, 313.160],
  ["M9", 37.560, 355.160],
  ["M9", 37.560, 361.160],
  ["M9", 37.560, 367.160],
  ["M9", 91.560, 355.160],
  ["M9", 91.560, 361.160],
  ["M9", 91.560, 367.160],
  ["M9", 145.560, 355.160],
  ["M9", 145.560, 361.160],
  ["M9", 145.560, 367.160]
]

