# Partition tree stage, last step: the mirroring pass on the repaired tree, in
# a session of its own so that it starts from the database alone, then the
# stage's reports
source flow/platform.tcl
read_db $build_dir/4_2_repaired.odb
load_constraints
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Timing with the tree, set up as in flow/cts.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# Reports at each corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $build_dir/4_cts_timing.txt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}

# Insertion at SS over register and SRAM clock pins, read by the top's tree
set arrivals {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies] clk] {
  lappend arrivals [expr {1e12 * [dict get $by_corner ss]}]
}
set sorted [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
set file [open $build_dir/clock_insertion.txt w]
puts $file [format "insertion_ps %.1f %.1f %.1f" $mean [lindex $sorted 0] [lindex $sorted end]]
puts $file "sinks [llength $sorted]"
close $file
