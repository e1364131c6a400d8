# Fill, hand-off views and extracted timing of a routed level
source flow/platform.tcl
# ROUTED_DB names the routed database: the route stage's, or the ECO stage's after it.
read_db $build_dir/$::env(ROUTED_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Fill
# Plain filler only, since decap cells placed after routing can break spacing to the
# wires already there.
# Each gap takes the filler of its neighbours' flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# A net may carry a port's name while the port hangs behind a buffer on another net.
# write_verilog would then join the two into one net, so such a net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "net [$net getName] renamed, since port [$bterm getName] is on [[$bterm getNet] getName]"
    $net rename "[$bterm getName]_internal"
  }
}

# The SPEF reader rejects a name with an escaped character outside a bus index, which
# write_spef gives to the SRAM clock buffers and nets that the tree stage names after
# their SRAMs. Their backslashes are dropped.
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[string match {clk*_sram_*\\*} [$object getName]]} {
    $object rename [string map {\\ {}} [$object getName]]
  }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# Extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Extracted timing, functional mode
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
set report $build_dir/6_final_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Clock insertion at SS from the clock pin
# The mean, least and largest arrival at the register and SRAM clock pins, less the
# arrival at the pin's first loads, so that the SDC's driving cell on the port is not
# counted. The top's tree reads it.
report_worst_slack -max > /dev/null
set pin_arrivals {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $times clk ss]} {
    lappend pin_arrivals [dict get $times clk ss]
  }
}
if {[llength $pin_arrivals] == 0} {
  error "no clock arrival on the loads of the clk port"
}
set pin_arrival [tcl::mathfunc::min {*}$pin_arrivals]

set arrivals {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies] clk] {
  lappend arrivals [expr {1e12 * ([dict get $by_corner ss] - $pin_arrival)}]
}
set sorted [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
set file [open $build_dir/6_final_insertion.txt w]
puts $file [format "insertion_ps %.1f %.1f %.1f" $mean [lindex $sorted 0] [lindex $sorted end]]
puts $file [format "sinks %d" [llength $sorted]]
puts $file [format "pin_arrival_ps %.1f" [expr {1e12 * $pin_arrival}]]
close $file
