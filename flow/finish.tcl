# Fill, hand-off views and extracted timing of a routed level
source flow/platform.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Fill
# Plain filler only, since decap cells placed after routing can break spacing to the
# wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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

# Clock insertion from the pin
write_clock_insertion $build_dir/6_final_insertion.txt
