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
reason = "held data, stable from before its toggle is launched until the acknowledge returns or a reset has cleared the receiving side, and taken only once the synchronized toggle has arrived; a fabric reset changes the settings held data only after the fabric reset has come back from clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets/u_core_reset_sync/rst_n*", "u_resets/u_fabric_reset_sync/rst_n*", "u_resets/u_fabric_reset_to_clk/q*"]
reason = "each domain's reset is synchronized into the other domain to clear the handshake state there, and the fabric reset as seen in clk is synchronized back into hclk to release the reset of the held data"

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
hold = { scan_en = 0, "u_lane0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the top's flops are stitched ahead of the partitions on chains 0 to 7 and into chain 8, so u_lane0's scan inputs, which carry shift data only, come from the top's last flop of each chain rather than from the scan_in port"

# Supply sources: a regular bump array, each rail's bumps 54 um apart and 16 um wide,
# fed at three points on each M9 strap under each bump. flow/top/bumps.tcl writes these
# from the top's grid (make bumps-accel_top). They stand in for the package's bump map.
[power]
# VDD: 48 bumps, 408 points
sources.VDD = [
  ["M9", 13.260, 4.160],
  ["M9", 13.260, 10.160],
  ["M9", 13.260, 16.160],
  ["M9", 7.860, 4.160],
  ["M9", 7.860, 10.160],
  ["M9", 7.860, 16.160],
  ["M9", 67.260, 4.160],
  ["M9", 67.260, 10.160],
  ["M9", 67.260, 16.160],
  ["M9", 61.860, 4.160],
  ["M9", 61.860, 10.160],
  ["M9", 61.860, 16.160],
  ["M9", 56.460, 4.160],
  ["M9", 56.460, 10.160],
  ["M9", 56.460, 16.160],
  ["M9", 121.260, 4.160],
  ["M9", 121.260, 10.160],
  ["M9", 121.260, 16.160],
  ["M9", 115.860, 4.160],
  ["M9", 115.860, 10.160],
  ["M9", 115.860, 16.160],
  ["M9", 110.460, 4.160],
  ["M9", 110.460, 10.160],
  ["M9", 110.460, 16.160],
  ["M9", 175.260, 4.160],
  ["M9", 175.260, 10.160],
  ["M9", 175.260, 16.160],
  ["M9", 169.860, 4.160],
  ["M9", 169.860, 10.160],
  ["M9", 169.860, 16.160],
  ["M9", 164.460, 4.160],
  ["M9", 164.460, 10.160],
  ["M9", 164.460, 16.160],
  ["M9", 229.260, 4.160],
  ["M9", 229.260, 10.160],
  ["M9", 229.260, 16.160],
  ["M9", 223.860, 4.160],
  ["M9", 223.860, 10.160],
  ["M9", 223.860, 16.160],
  ["M9", 218.460, 4.160],
  ["M9", 218.460, 10.160],
  ["M9", 218.460, 16.160],
  ["M9", 283.260, 4.160],
  ["M9", 283.260, 10.160],
  ["M9", 283.260, 16.160],
  ["M9", 277.860, 4.160],
  ["M9", 277.860, 10.160],
  ["M9", 277.860, 16.160],
  ["M9", 272.460, 4.160],
  ["M9", 272.460, 10.160],
  ["M9", 272.460, 16.160],
  ["M9", 337.260, 4.160],
  ["M9", 337.260, 10.160],
  ["M9", 337.260, 16.160],
  ["M9", 331.860, 4.160],
  ["M9", 331.860, 10.160],
  ["M9", 331.860, 16.160],
  ["M9", 326.460, 4.160],
  ["M9", 326.460, 10.160],
  ["M9", 326.460, 16.160],
  ["M9", 391.260, 4.160],
  ["M9", 391.260, 10.160],
  ["M9", 391.260, 16.160],
  ["M9", 385.860, 4.160],
  ["M9", 385.860, 10.160],
  ["M9", 385.860, 16.160],
  ["M9", 380.460, 4.160],
  ["M9", 380.460, 10.160],
  ["M9", 380.460, 16.160],
  ["M9", 13.260, 58.160],
  ["M9", 13.260, 64.160],
  ["M9", 13.260, 70.160],
  ["M9", 7.860, 58.160],
  ["M9", 7.860, 64.160],
  ["M9", 7.860, 70.160],
  ["M9", 67.260, 58.160],
  ["M9", 67.260, 64.160],
  ["M9", 67.260, 70.160],
  ["M9", 61.860, 58.160],
  ["M9", 61.860, 64.160],
  ["M9", 61.860, 70.160],
  ["M9", 56.460, 58.160],
  ["M9", 56.460, 64.160],
  ["M9", 56.460, 70.160],
  ["M9", 121.260, 58.160],
  ["M9", 121.260, 64.160],
  ["M9", 121.260, 70.160],
  ["M9", 115.860, 58.160],
  ["M9", 115.860, 64.160],
  ["M9", 115.860, 70.160],
  ["M9", 110.460, 58.160],
  ["M9", 110.460, 64.160],
  ["M9", 110.460, 70.160],
  ["M9", 175.260, 58.160],
  ["M9", 175.260, 64.160],
  ["M9", 175.260, 70.160],
  ["M9", 169.860, 58.160],
  ["M9", 169.860, 64.160],
  ["M9", 169.860, 70.160],
  ["M9", 164.460, 58.160],
  ["M9", 164.460, 64.160],
  ["M9", 164.460, 70.160],
  ["M9", 229.260, 58.160],
  ["M9", 229.260, 64.160],
  ["M9", 229.260, 70.160],
  ["M9", 223.860, 58.160],
  ["M9", 223.860, 64.160],
  ["M9", 223.860, 70.160],
  ["M9", 218.460, 58.160],
  ["M9", 218.460, 64.160],
  ["M9", 218.460, 70.160],
  ["M9", 283.260, 58.160],
  ["M9", 283.260, 64.160],
  ["M9", 283.260, 70.160],
  ["M9", 277.860, 58.160],
  ["M9", 277.860, 64.160],
  ["M9", 277.860, 70.160],
  ["M9", 272.460, 58.160],
  ["M9", 272.460, 64.160],
  ["M9", 272.460, 70.160],
  ["M9", 337.260, 58.160],
  ["M9", 337.260, 64.160],
  ["M9", 337.260, 70.160],
  ["M9", 331.860, 58.160],
  ["M9", 331.860, 64.160],
  ["M9", 331.860, 70.160],
  ["M9", 326.460, 58.160],
  ["M9", 326.460, 64.160],
  ["M9", 326.460, 70.160],
  ["M9", 391.260, 58.160],
  ["M9", 391.260, 64.160],
  ["M9", 391.260, 70.160],
  ["M9", 385.860, 58.160],
  ["M9", 385.860, 64.160],
  ["M9", 385.860, 70.160],
  ["M9", 380.460, 58.160],
  ["M9", 380.460, 64.160],
  ["M9", 380.460, 70.160],
  ["M9", 13.260, 112.160],
  ["M9", 13.260, 118.160],
  ["M9", 13.260, 124.160],
  ["M9", 7.860, 112.160],
  ["M9", 7.860, 118.160],
  ["M9", 7.860, 124.160],
  ["M9", 67.260, 112.160],
  ["M9", 67.260, 118.160],
  ["M9", 67.260, 124.160],
  ["M9", 61.860, 112.160],
  ["M9", 61.860, 118.160],
  ["M9", 61.860, 124.160],
  ["M9", 56.460, 112.160],
  ["M9", 56.460, 118.160],
  ["M9", 56.460, 124.160],
  ["M9", 121.260, 112.160],
  ["M9", 121.260, 118.160],
  ["M9", 121.260, 124.160],
  ["M9", 115.860, 112.160],
  ["M9", 115.860, 118.160],
  ["M9", 115.860, 124.160],
  ["M9", 110.460, 112.160],
  ["M9", 110.460, 118.160],
  ["M9", 110.460, 124.160],
  ["M9", 175.260, 112.160],
  ["M9", 175.260, 118.160],
  ["M9", 175.260, 124.160],
  ["M9", 169.860, 112.160],
  ["M9", 169.860, 118.160],
  ["M9", 169.860, 124.160],
  ["M9", 164.460, 112.160],
  ["M9", 164.460, 118.160],
  ["M9", 164.460, 124.160],
  ["M9", 229.260, 112.160],
  ["M9", 229.260, 118.160],
  ["M9", 229.260, 124.160],
  ["M9", 223.860, 112.160],
  ["M9", 223.860, 118.160],
  ["M9", 223.860, 124.160],
  ["M9", 218.460, 112.160],
  ["M9", 218.460, 118.160],
  ["M9", 218.460, 124.160],
  ["M9", 283.260, 112.160],
  ["M9", 283.260, 118.160],
  ["M9", 283.260, 124.160],
  ["M9", 277.860, 112.160],
  ["M9", 277.860, 118.160],
  ["M9", 277.860, 124.160],
  ["M9", 272.460, 112.160],
  ["M9", 272.460, 118.160],
  ["M9", 272.460, 124.160],
  ["M9", 337.260, 112.160],
  ["M9", 337.260, 118.160],
  ["M9", 337.260, 124.160],
  ["M9", 331.860, 112.160],
  ["M9", 331.860, 118.160],
  ["M9", 331.860, 124.160],
  ["M9", 326.460, 112.160],
  ["M9", 326.460, 118.160],
  ["M9", 326.460, 124.160],
  ["M9", 391.260, 112.160],
  ["M9", 391.260, 118.160],
  ["M9", 391.260, 124.160],
  ["M9", 385.860, 112.160],
  ["M9", 385.860, 118.160],
  ["M9", 385.860, 124.160],
  ["M9", 380.460, 112.160],
  ["M9", 380.460, 118.160],
  ["M9", 380.460, 124.160],
  ["M9", 13.260, 166.160],
  ["M9", 13.260, 172.160],
  ["M9", 13.260, 178.160],
  ["M9", 7.860, 166.160],
  ["M9", 7.860, 172.160],
  ["M9", 7.860, 178.160],
  ["M9", 67.260, 166.160],
  ["M9", 67.260, 172.160],
  ["M9", 67.260, 178.160],
  ["M9", 61.860, 166.160],
  ["M9", 61.860, 172.160],
  ["M9", 61.860, 178.160],
  ["M9", 56.460, 166.160],
  ["M9", 56.460, 172.160],
  ["M9", 56.460, 178.160],
  ["M9", 121.260, 166.160],
  ["M9", 121.260, 172.160],
  ["M9", 121.260, 178.160],
  ["M9", 115.860, 166.160],
  ["M9", 115.860, 172.160],
  ["M9", 115.860, 178.160],
  ["M9", 110.460, 166.160],
  ["M9", 110.460, 172.160],
  ["M9", 110.460, 178.160],
  ["M9", 175.260, 166.160],
  ["M9", 175.260, 172.160],
  ["M9", 175.260, 178.160],
  ["M9", 169.860, 166.160],
  ["M9", 169.860, 172.160],
  ["M9", 169.860, 178.160],
  ["M9", 164.460, 166.160],
  ["M9", 164.460, 172.160],
  ["M9", 164.460, 178.160],
  ["M9", 229.260, 166.160],
  ["M9", 229.260, 172.160],
  ["M9", 229.260, 178.160],
  ["M9", 223.860, 166.160],
  ["M9", 223.860, 172.160],
  ["M9", 223.860, 178.160],
  ["M9", 218.460, 166.160],
  ["M9", 218.460, 172.160],
  ["M9", 218.460, 178.160],
  ["M9", 283.260, 166.160],
  ["M9", 283.260, 172.160],
  ["M9", 283.260, 178.160],
  ["M9", 277.860, 166.160],
  ["M9", 277.860, 172.160],
  ["M9", 277.860, 178.160],
  ["M9", 272.460, 166.160],
  ["M9", 272.460, 172.160],
  ["M9", 272.460, 178.160],
  ["M9", 337.260, 166.160],
  ["M9", 337.260, 172.160],
  ["M9", 337.260, 178.160],
  ["M9", 331.860, 166.160],
  ["M9", 331.860, 172.160],
  ["M9", 331.860, 178.160],
  ["M9", 326.460, 166.160],
  ["M9", 326.460, 172.160],
  ["M9", 326.460, 178.160],
  ["M9", 391.260, 166.160],
  ["M9", 391.260, 172.160],
  ["M9", 391.260, 178.160],
  ["M9", 385.860, 166.160],
  ["M9", 385.860, 172.160],
  ["M9", 385.860, 178.160],
  ["M9", 380.460, 166.160],
  ["M9", 380.460, 172.160],
  ["M9", 380.460, 178.160],
  ["M9", 13.260, 220.160],
  ["M9", 13.260, 226.160],
  ["M9", 13.260, 232.160],
  ["M9", 7.860, 220.160],
  ["M9", 7.860, 226.160],
  ["M9", 7.860, 232.160],
  ["M9", 67.260, 220.160],
  ["M9", 67.260, 226.160],
  ["M9", 67.260, 232.160],
  ["M9", 61.860, 220.160],
  ["M9", 61.860, 226.160],
  ["M9", 61.860, 232.160],
  ["M9", 56.460, 220.160],
  ["M9", 56.460, 226.160],
  ["M9", 56.460, 232.160],
  ["M9", 121.260, 220.160],
  ["M9", 121.260, 226.160],
  ["M9", 121.260, 232.160],
  ["M9", 115.860, 220.160],
  ["M9", 115.860, 226.160],
  ["M9", 115.860, 232.160],
  ["M9", 110.460, 220.160],
  ["M9", 110.460, 226.160],
  ["M9", 110.460, 232.160],
  ["M9", 175.260, 220.160],
  ["M9", 175.260, 226.160],
  ["M9", 175.260, 232.160],
  ["M9", 169.860, 220.160],
  ["M9", 169.860, 226.160],
  ["M9", 169.860, 232.160],
  ["M9", 164.460, 220.160],
  ["M9", 164.460, 226.160],
  ["M9", 164.460, 232.160],
  ["M9", 13.260, 274.160],
  ["M9", 13.260, 280.160],
  ["M9", 13.260, 286.160],
  ["M9", 7.860, 274.160],
  ["M9", 7.860, 280.160],
  ["M9", 7.860, 286.160],
  ["M9", 67.260, 274.160],
  ["M9", 67.260, 280.160],
  ["M9", 67.260, 286.160],
  ["M9", 61.860, 274.160],
  ["M9", 61.860, 280.160],
  ["M9", 61.860, 286.160],
  ["M9", 56.460, 274.160],
  ["M9", 56.460, 280.160],
  ["M9", 56.460, 286.160],
  ["M9", 121.260, 274.160],
  ["M9", 121.260, 280.160],
  ["M9", 121.260, 286.160],
  ["M9", 115.860, 274.160],
  ["M9", 115.860, 280.160],
  ["M9", 115.860, 286.160],
  ["M9", 110.460, 274.160],
  ["M9", 110.460, 280.160],
  ["M9", 110.460, 286.160],
  ["M9", 175.260, 274.160],
  ["M9", 175.260, 280.160],
  ["M9", 175.260, 286.160],
  ["M9", 169.860, 274.160],
  ["M9", 169.860, 280.160],
  ["M9", 169.860, 286.160],
  ["M9", 164.460, 274.160],
  ["M9", 164.460, 280.160],
  ["M9", 164.460, 286.160],
  ["M9", 13.260, 328.160],
  ["M9", 13.260, 334.160],
  ["M9", 13.260, 340.160],
  ["M9", 7.860, 328.160],
  ["M9", 7.860, 334.160],
  ["M9", 7.860, 340.160],
  ["M9", 67.260, 328.160],
  ["M9", 67.260, 334.160],
  ["M9", 67.260, 340.160],
  ["M9", 61.860, 328.160],
  ["M9", 61.860, 334.160],
  ["M9", 61.860, 340.160],
  ["M9", 56.460, 328.160],
  ["M9", 56.460, 334.160],
  ["M9", 56.460, 340.160],
  ["M9", 121.260, 328.160],
  ["M9", 121.260, 334.160],
  ["M9", 121.260, 340.160],
  ["M9", 115.860, 328.160],
  ["M9", 115.860, 334.160],
  ["M9", 115.860, 340.160],
  ["M9", 110.460, 328.160],
  ["M9", 110.460, 334.160],
  ["M9", 110.460, 340.160],
  ["M9", 175.260, 328.160],
  ["M9", 175.260, 334.160],
  ["M9", 175.260, 340.160],
  ["M9", 169.860, 328.160],
  ["M9", 169.860, 334.160],
  ["M9", 169.860, 340.160],
  ["M9", 164.460, 328.160],
  ["M9", 164.460, 334.160],
  ["M9", 164.460, 340.160],
  ["M9", 13.260, 382.160],
  ["M9", 13.260, 388.160],
  ["M9", 13.260, 394.160],
  ["M9", 7.860, 382.160],
  ["M9", 7.860, 388.160],
  ["M9", 7.860, 394.160],
  ["M9", 67.260, 382.160],
  ["M9", 67.260, 388.160],
  ["M9", 67.260, 394.160],
  ["M9", 61.860, 382.160],
  ["M9", 61.860, 388.160],
  ["M9", 61.860, 394.160],
  ["M9", 56.460, 382.160],
  ["M9", 56.460, 388.160],
  ["M9", 56.460, 394.160],
  ["M9", 121.260, 382.160],
  ["M9", 121.260, 388.160],
  ["M9", 121.260, 394.160],
  ["M9", 115.860, 382.160],
  ["M9", 115.860, 388.160],
  ["M9", 115.860, 394.160],
  ["M9", 110.460, 382.160],
  ["M9", 110.460, 388.160],
  ["M9", 110.460, 394.160],
  ["M9", 175.260, 382.160],
  ["M9", 175.260, 388.160],
  ["M9", 175.260, 394.160],
  ["M9", 169.860, 382.160],
  ["M9", 169.860, 388.160],
  ["M9", 169.860, 394.160],
  ["M9", 164.460, 382.160],
  ["M9", 164.460, 388.160],
  ["M9", 164.460, 394.160]
]
# VSS: 37 bumps, 333 points
sources.VSS = [
  ["M9", 42.960, 31.160],
  ["M9", 42.960, 37.160],
  ["M9", 42.960, 43.160],
  ["M9", 37.560, 31.160],
  ["M9", 37.560, 37.160],
  ["M9", 37.560, 43.160],
  ["M9", 32.160, 31.160],
  ["M9", 32.160, 37.160],
  ["M9", 32.160, 43.160],
  ["M9", 96.960, 31.160],
  ["M9", 96.960, 37.160],
  ["M9", 96.960, 43.160],
  ["M9", 91.560, 31.160],
  ["M9", 91.560, 37.160],
  ["M9", 91.560, 43.160],
  ["M9", 86.160, 31.160],
  ["M9", 86.160, 37.160],
  ["M9", 86.160, 43.160],
  ["M9", 150.960, 31.160],
  ["M9", 150.960, 37.160],
  ["M9", 150.960, 43.160],
  ["M9", 145.560, 31.160],
  ["M9", 145.560, 37.160],
  ["M9", 145.560, 43.160],
  ["M9", 140.160, 31.160],
  ["M9", 140.160, 37.160],
  ["M9", 140.160, 43.160],
  ["M9", 204.960, 31.160],
  ["M9", 204.960, 37.160],
  ["M9", 204.960, 43.160],
  ["M9", 199.560, 31.160],
  ["M9", 199.560, 37.160],
  ["M9", 199.560, 43.160],
  ["M9", 194.160, 31.160],
  ["M9", 194.160, 37.160],
  ["M9", 194.160, 43.160],
  ["M9", 258.960, 31.160],
  ["M9", 258.960, 37.160],
  ["M9", 258.960, 43.160],
  ["M9", 253.560, 31.160],
  ["M9", 253.560, 37.160],
  ["M9", 253.560, 43.160],
  ["M9", 248.160, 31.160],
  ["M9", 248.160, 37.160],
  ["M9", 248.160, 43.160],
  ["M9", 312.960, 31.160],
  ["M9", 312.960, 37.160],
  ["M9", 312.960, 43.160],
  ["M9", 307.560, 31.160],
  ["M9", 307.560, 37.160],
  ["M9", 307.560, 43.160],
  ["M9", 302.160, 31.160],
  ["M9", 302.160, 37.160],
  ["M9", 302.160, 43.160],
  ["M9", 366.960, 31.160],
  ["M9", 366.960, 37.160],
  ["M9", 366.960, 43.160],
  ["M9", 361.560, 31.160],
  ["M9", 361.560, 37.160],
  ["M9", 361.560, 43.160],
  ["M9", 356.160, 31.160],
  ["M9", 356.160, 37.160],
  ["M9", 356.160, 43.160],
  ["M9", 42.960, 85.160],
  ["M9", 42.960, 91.160],
  ["M9", 42.960, 97.160],
  ["M9", 37.560, 85.160],
  ["M9", 37.560, 91.160],
  ["M9", 37.560, 97.160],
  ["M9", 32.160, 85.160],
  ["M9", 32.160, 91.160],
  ["M9", 32.160, 97.160],
  ["M9", 96.960, 85.160],
  ["M9", 96.960, 91.160],
  ["M9", 96.960, 97.160],
  ["M9", 91.560, 85.160],
  ["M9", 91.560, 91.160],
  ["M9", 91.560, 97.160],
  ["M9", 86.160, 85.160],
  ["M9", 86.160, 91.160],
  ["M9", 86.160, 97.160],
  ["M9", 150.960, 85.160],
  ["M9", 150.960, 91.160],
  ["M9", 150.960, 97.160],
  ["M9", 145.560, 85.160],
  ["M9", 145.560, 91.160],
  ["M9", 145.560, 97.160],
  ["M9", 140.160, 85.160],
  ["M9", 140.160, 91.160],
  ["M9", 140.160, 97.160],
  ["M9", 204.960, 85.160],
  ["M9", 204.960, 91.160],
  ["M9", 204.960, 97.160],
  ["M9", 199.560, 85.160],
  ["M9", 199.560, 91.160],
  ["M9", 199.560, 97.160],
  ["M9", 194.160, 85.160],
  ["M9", 194.160, 91.160],
  ["M9", 194.160, 97.160],
  ["M9", 258.960, 85.160],
  ["M9", 258.960, 91.160],
  ["M9", 258.960, 97.160],
  ["M9", 253.560, 85.160],
  ["M9", 253.560, 91.160],
  ["M9", 253.560, 97.160],
  ["M9", 248.160, 85.160],
  ["M9", 248.160, 91.160],
  ["M9", 248.160, 97.160],
  ["M9", 312.960, 85.160],
  ["M9", 312.960, 91.160],
  ["M9", 312.960, 97.160],
  ["M9", 307.560, 85.160],
  ["M9", 307.560, 91.160],
  ["M9", 307.560, 97.160],
  ["M9", 302.160, 85.160],
  ["M9", 302.160, 91.160],
  ["M9", 302.160, 97.160],
  ["M9", 366.960, 85.160],
  ["M9", 366.960, 91.160],
  ["M9", 366.960, 97.160],
  ["M9", 361.560, 85.160],
  ["M9", 361.560, 91.160],
  ["M9", 361.560, 97.160],
  ["M9", 356.160, 85.160],
  ["M9", 356.160, 91.160],
  ["M9", 356.160, 97.160],
  ["M9", 42.960, 139.160],
  ["M9", 42.960, 145.160],
  ["M9", 42.960, 151.160],
  ["M9", 37.560, 139.160],
  ["M9", 37.560, 145.160],
  ["M9", 37.560, 151.160],
  ["M9", 32.160, 139.160],
  ["M9", 32.160, 145.160],
  ["M9", 32.160, 151.160],
  ["M9", 96.960, 139.160],
  ["M9", 96.960, 145.160],
  ["M9", 96.960, 151.160],
  ["M9", 91.560, 139.160],
  ["M9", 91.560, 145.160],
  ["M9", 91.560, 151.160],
  ["M9", 86.160, 139.160],
  ["M9", 86.160, 145.160],
  ["M9", 86.160, 151.160],
  ["M9", 150.960, 139.160],
  ["M9", 150.960, 145.160],
  ["M9", 150.960, 151.160],
  ["M9", 145.560, 139.160],
  ["M9", 145.560, 145.160],
  ["M9", 145.560, 151.160],
  ["M9", 140.160, 139.160],
  ["M9", 140.160, 145.160],
  ["M9", 140.160, 151.160],
  ["M9", 204.960, 139.160],
  ["M9", 204.960, 145.160],
  ["M9", 204.960, 151.160],
  ["M9", 199.560, 139.160],
  ["M9", 199.560, 145.160],
  ["M9", 199.560, 151.160],
  ["M9", 194.160, 139.160],
  ["M9", 194.160, 145.160],
  ["M9", 194.160, 151.160],
  ["M9", 258.960, 139.160],
  ["M9", 258.960, 145.160],
  ["M9", 258.960, 151.160],
  ["M9", 253.560, 139.160],
  ["M9", 253.560, 145.160],
  ["M9", 253.560, 151.160],
  ["M9", 248.160, 139.160],
  ["M9", 248.160, 145.160],
  ["M9", 248.160, 151.160],
  ["M9", 312.960, 139.160],
  ["M9", 312.960, 145.160],
  ["M9", 312.960, 151.160],
  ["M9", 307.560, 139.160],
  ["M9", 307.560, 145.160],
  ["M9", 307.560, 151.160],
  ["M9", 302.160, 139.160],
  ["M9", 302.160, 145.160],
  ["M9", 302.160, 151.160],
  ["M9", 366.960, 139.160],
  ["M9", 366.960, 145.160],
  ["M9", 366.960, 151.160],
  ["M9", 361.560, 139.160],
  ["M9", 361.560, 145.160],
  ["M9", 361.560, 151.160],
  ["M9", 356.160, 139.160],
  ["M9", 356.160, 145.160],
  ["M9", 356.160, 151.160],
  ["M9", 42.960, 193.160],
  ["M9", 42.960, 199.160],
  ["M9", 42.960, 205.160],
  ["M9", 37.560, 193.160],
  ["M9", 37.560, 199.160],
  ["M9", 37.560, 205.160],
  ["M9", 32.160, 193.160],
  ["M9", 32.160, 199.160],
  ["M9", 32.160, 205.160],
  ["M9", 96.960, 193.160],
  ["M9", 96.960, 199.160],
  ["M9", 96.960, 205.160],
  ["M9", 91.560, 193.160],
  ["M9", 91.560, 199.160],
  ["M9", 91.560, 205.160],
  ["M9", 86.160, 193.160],
  ["M9", 86.160, 199.160],
  ["M9", 86.160, 205.160],
  ["M9", 150.960, 193.160],
  ["M9", 150.960, 199.160],
  ["M9", 150.960, 205.160],
  ["M9", 145.560, 193.160],
  ["M9", 145.560, 199.160],
  ["M9", 145.560, 205.160],
  ["M9", 140.160, 193.160],
  ["M9", 140.160, 199.160],
  ["M9", 140.160, 205.160],
  ["M9", 204.960, 193.160],
  ["M9", 204.960, 199.160],
  ["M9", 204.960, 205.160],
  ["M9", 199.560, 193.160],
  ["M9", 199.560, 199.160],
  ["M9", 199.560, 205.160],
  ["M9", 194.160, 193.160],
  ["M9", 194.160, 199.160],
  ["M9", 194.160, 205.160],
  ["M9", 258.960, 193.160],
  ["M9", 258.960, 199.160],
  ["M9", 258.960, 205.160],
  ["M9", 253.560, 193.160],
  ["M9", 253.560, 199.160],
  ["M9", 253.560, 205.160],
  ["M9", 248.160, 193.160],
  ["M9", 248.160, 199.160],
  ["M9", 248.160, 205.160],
  ["M9", 312.960, 193.160],
  ["M9", 312.960, 199.160],
  ["M9", 312.960, 205.160],
  ["M9", 307.560, 193.160],
  ["M9", 307.560, 199.160],
  ["M9", 307.560, 205.160],
  ["M9", 302.160, 193.160],
  ["M9", 302.160, 199.160],
  ["M9", 302.160, 205.160],
  ["M9", 366.960, 193.160],
  ["M9", 366.960, 199.160],
  ["M9", 366.960, 205.160],
  ["M9", 361.560, 193.160],
  ["M9", 361.560, 199.160],
  ["M9", 361.560, 205.160],
  ["M9", 356.160, 193.160],
  ["M9", 356.160, 199.160],
  ["M9", 356.160, 205.160],
  ["M9", 42.960, 247.160],
  ["M9", 42.960, 253.160],
  ["M9", 42.960, 259.160],
  ["M9", 37.560, 247.160],
  ["M9", 37.560, 253.160],
  ["M9", 37.560, 259.160],
  ["M9", 32.160, 247.160],
  ["M9", 32.160, 253.160],
  ["M9", 32.160, 259.160],
  ["M9", 96.960, 247.160],
  ["M9", 96.960, 253.160],
  ["M9", 96.960, 259.160],
  ["M9", 91.560, 247.160],
  ["M9", 91.560, 253.160],
  ["M9", 91.560, 259.160],
  ["M9", 86.160, 247.160],
  ["M9", 86.160, 253.160],
  ["M9", 86.160, 259.160],
  ["M9", 150.960, 247.160],
  ["M9", 150.960, 253.160],
  ["M9", 150.960, 259.160],
  ["M9", 145.560, 247.160],
  ["M9", 145.560, 253.160],
  ["M9", 145.560, 259.160],
  ["M9", 140.160, 247.160],
  ["M9", 140.160, 253.160],
  ["M9", 140.160, 259.160],
  ["M9", 42.960, 301.160],
  ["M9", 42.960, 307.160],
  ["M9", 42.960, 313.160],
  ["M9", 37.560, 301.160],
  ["M9", 37.560, 307.160],
  ["M9", 37.560, 313.160],
  ["M9", 32.160, 301.160],
  ["M9", 32.160, 307.160],
  ["M9", 32.160, 313.160],
  ["M9", 96.960, 301.160],
  ["M9", 96.960, 307.160],
  ["M9", 96.960, 313.160],
  ["M9", 91.560, 301.160],
  ["M9", 91.560, 307.160],
  ["M9", 91.560, 313.160],
  ["M9", 86.160, 301.160],
  ["M9", 86.160, 307.160],
  ["M9", 86.160, 313.160],
  ["M9", 150.960, 301.160],
  ["M9", 150.960, 307.160],
  ["M9", 150.960, 313.160],
  ["M9", 145.560, 301.160],
  ["M9", 145.560, 307.160],
  ["M9", 145.560, 313.160],
  ["M9", 140.160, 301.160],
  ["M9", 140.160, 307.160],
  ["M9", 140.160, 313.160],
  ["M9", 42.960, 355.160],
  ["M9", 42.960, 361.160],
  ["M9", 42.960, 367.160],
  ["M9", 37.560, 355.160],
  ["M9", 37.560, 361.160],
  ["M9", 37.560, 367.160],
  ["M9", 32.160, 355.160],
  ["M9", 32.160, 361.160],
  ["M9", 32.160, 367.160],
  ["M9", 96.960, 355.160],
  ["M9", 96.960, 361.160],
  ["M9", 96.960, 367.160],
  ["M9", 91.560, 355.160],
  ["M9", 91.560, 361.160],
  ["M9", 91.560, 367.160],
  ["M9", 86.160, 355.160],
  ["M9", 86.160, 361.160],
  ["M9", 86.160, 367.160],
  ["M9", 150.960, 355.160],
  ["M9", 150.960, 361.160],
  ["M9", 150.960, 367.160],
  ["M9", 145.560, 355.160],
  ["M9", 145.560, 361.160],
  ["M9", 145.560, 367.160],
  ["M9", 140.160, 355.160],
  ["M9", 140.160, 361.160],
  ["M9", 140.160, 367.160]
]
