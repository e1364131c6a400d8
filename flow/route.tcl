# Global route, repair on its parasitics, detailed route
source flow/platform.tcl
if {$level eq "accel_top"} {
  source flow/top/settings.tcl
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Layers
# Partitions route on M2 to M6 (M1 holds the cells' own pins), the top up to M7. Clock
# nets stay on M4 and above, where the tree's wire model put them.
set top_layer [expr {$level eq "accel_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_wire_rc -clock -layer M5

# Global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read, here before any parasitics. It is read again on the global-route
# parasitics, so that the repairs judge the ports against a register near the mean of the
# routed tree, as sign-off picks it on extracted parasitics. On r07's top, read first, it
# picked a u_spec_stage1 register; on extracted parasitics the pick was u_cdc's.
puts "port budgets first counted from [array names ::clock_arrival::chosen]"
array unset ::clock_arrival::chosen
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
puts "port budgets counted from [array names ::clock_arrival::chosen]"

# Repair on global-route parasitics
# Setup is repaired with scan_en held at 0, hold with it free, as after the tree.
# Extraction after detailed routing gives faster data wires than these estimates, so
# each level keeps its own margins (HOLD_MARGIN and SETUP_MARGIN in ps, SLEW_MARGIN in
# %). The summing partition lost 22 ps of hold and 8% of slew on its input and list
# nets in r04, and 16 ps of setup on its list's clock-gate enables in r06.
set hold_margin $::env(HOLD_MARGIN)
set slew_margin $::env(SLEW_MARGIN)
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 5}]

# A fanout bound splits the summing list's broadcast nets, whose extracted slew came out
# at 337 ps on a single BUFx10 driving 81 loads.
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
# A wire length bound (max_wire_length in um, in the top's settings) buffers long nets
# whatever their estimate says. On r07's top the two pins that missed the slew limit at sign-off drove nets of
# 165 and 228 um to the lanes, whose extracted load grew from 21 to 39 fF and from 44
# to 56 fF when the ECO routed the level again.
if {[info exists max_wire_length]} {
  repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
} else {
  repair_design -slew_margin $slew_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
unset_case_analysis [get_ports scan_en]
# The buffer bound stops hold repair near the area limit for hold buffers. A stop is
# kept in the log rather than ending the stage, so that the misses stay in view.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# Timing at global route
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set report $build_dir/5_1_groute_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
unset_case_analysis [get_ports scan_en]
write_db $build_dir/5_1_groute.odb

# Antennas
# The kit has no diode cell, so the repair may have nothing to insert. Its message is
# kept in the log, and the check after detailed routing stands.
if {[catch {repair_antennas -iterations 5 -ratio_margin 10} message]} {
  puts "repair_antennas: $message"
}
check_antennas -report_file $build_dir/5_1_antennas.txt

# Detailed route
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_2_antennas.txt
write_db $build_dir/5_route.odb
