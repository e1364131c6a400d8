# Hold ECO on the routed database, timed on extracted parasitics
source flow/platform.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set top_layer [expr {$level eq "accel_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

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

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco_before.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Repair
# Hold is repaired with scan_en free, as in the earlier stages. The margin covers the
# few ps by which hold inside a partition reads worse in flat timing.
global_route -start_incremental
repair_timing -hold -hold_margin 8 -max_buffer_percent 10

# Only the new buffers move: every other cell is locked while they are legalized.
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Nets whose pins changed lose their wires and are routed again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $added] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1
write_db $build_dir/5_3_eco.odb
