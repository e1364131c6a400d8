# Timing ECO on the routed database, judged on extracted parasitics
#
# The route stage repairs on global-route estimates. Extraction after detailed routing
# moves hold, slew and setup by some ps on some nets, so this stage extracts, repairs
# what is still missed with small margins (ECO_HOLD_MARGIN and ECO_SETUP_MARGIN in ps,
# ECO_SLEW_MARGIN in %), legalizes only the cells it added or resized, and routes
# again only the nets whose pins changed. Every other net keeps its wires.
source flow/platform.tcl
if {$level eq "accel_top"} {
  source flow/top/settings.tcl
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set top_layer [expr {$level eq "accel_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_wire_rc -clock -layer M5

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set block [ord::get_db_block]

# Names that the SPEF reader rejects are changed as in the finish stage: a net that
# carries a port's name while the port is on another net, and the escaped names of
# the SRAM clock buffers and nets.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "net [$net getName] renamed, since port [$bterm getName] is on [[$bterm getNet] getName]"
    $net rename "[$bterm getName]_internal"
  }
}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[string match {clk*_sram_*\\*} [$object getName]]} {
    $object rename [string map {\\ {}} [$object getName]]
  }
}

# Extraction, as in the finish stage, runs in a session of its own (ECO_STEP=extract):
# after extract_parasitics the detailed router reads the kept wires wrongly and meets
# hundreds of thousands of violations, which it does not with the database as read.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_3_eco_before.spef
  exit
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco_before.spef
}

# Port budgets count from the register nearest the mean clock arrival, and the SDC picks
# it when it is read. Read before the parasitics, it picks by the tree's arrivals on bare
# pins: on r07's top that was u_spec_stage1's register, with the extracted parasitics
# u_cdc's, and sign-off chose a third one. The SDC is read again here, so that the
# repairs judge the ports against the register that the extracted tree makes nearest
# the mean.
puts "port budgets first counted from [array names ::clock_arrival::chosen]"
array unset ::clock_arrival::chosen
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
puts "port budgets counted from [array names ::clock_arrival::chosen]"

proc report_state {file title} {
  set report [open $file a]
  puts $report "== $title"
  close $report
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 3 -digits 1 -format end >> $file
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -group_path_count 3 -digits 1 -format end >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}
set report_file $build_dir/5_3_eco.txt
file delete $report_file
report_state $report_file "before the ECO, extracted"

# What each net joins and where each cell stands, to find the nets that change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair: slew and capacitance first, then setup in the functional mode, then hold with
# scan_en free. The hold repair keeps the bound on hold buffers of the route stage.
global_route -start_incremental
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
# ECO_HOLD_PINS, where given, asks for more hold margin at some clock pins: pairs of a pin
# pattern and a hold uncertainty in ps. An uncertainty set on a pin replaces the clock's
# own at that pin, so the figure is the whole of it, the SDC's included. It holds for
# this repair only.
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
  foreach {pattern uncertainty} $::env(ECO_HOLD_PINS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0 || ![string is double -strict $uncertainty]} {
      error "ECO_HOLD_PINS: no pin matches $pattern, or $uncertainty is not a figure"
    }
    lappend hold_pins [list $pins $uncertainty]
    puts "hold uncertainty $uncertainty ps at [llength $pins] clock pins ($pattern)"
  }
}
# A net whose pins the repairs changed keeps the extracted parasitics of its old pins,
# so a net split behind a buffer looks slower than it is: in r15 the slew repair moved
# seven loads of a u_gather register behind a buffer, and the hold repair saw the
# register's scan hop at +10.3 ps where the routed net gave -9.1 ps at FF. Such a net is
# made again under its own name before each hold repair, so that it has no parasitics,
# as the repairs' own new nets have none.
proc renew_changed_nets {} {
  global block nets_before
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $nets_before $name]} {
      continue
    }
    if {[dict get $nets_before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  foreach name $changed {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
  }
  puts "[llength $changed] nets with changed pins made again without parasitics"
}

proc repair_hold {} {
  global hold_pins hold_margin
  renew_changed_nets
  foreach setting $hold_pins {
    lassign $setting pins uncertainty
    set_clock_uncertainty -hold $uncertainty $pins
  }
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    puts "hold repair stopped: $message"
  }
  foreach setting $hold_pins {
    unset_clock_uncertainty -hold [lindex $setting 0]
  }
}
repair_hold

# Slew once more (eco_slew_after_hold in the top's settings): a hold buffer adds its
# input to a net that the first repair judged without it. On r07's top the two pins that
# missed the slew limit at sign-off were drivers of long nets to the lanes. That repair
# can split a register's output net behind a buffer, which speeds up the loads left on
# the register, so hold is repaired again after it: in r15 it took a scan hop in u_gather
# from +18.9 to -9.1 ps at FF.
if {[info exists eco_slew_after_hold] && $eco_slew_after_hold} {
  repair_design -slew_margin $slew_margin
  repair_hold
}
report_state $report_file "after the repairs (nets that the repairs changed have no parasitics)"

# Only new and resized cells move: the others are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ECO_REROUTE says which nets lose their wires: "changed" keeps every wire that the
# repairs did not touch; "all" routes the whole level again from its global-route guides.
# In r07's trials the first left the router without an access point on one pin (DRT-1231)
# in its third iteration, on the top and on the summing partition, even with the nets
# of each changed cell's neighbours rerouted too.
set reroute $::env(ECO_REROUTE)
if {$reroute ni {changed all}} {
  error "ECO_REROUTE is $reroute, not changed or all"
}

# A net is routed again when its pins changed or one of its cells moved or changed.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}

# So is every net of a cell that stands next to a changed one: the new neighbour can
# take the access points that its kept wires reach (DRT-1231 in the first trial, on a
# scan enable pin beside a new hold buffer).
set bin 5000
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbours {}
set reach_x 500
set reach_y 300
foreach name [dict keys $changed_cells] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          dict set neighbours [$other getName] 1
        }
      }
    }
  }
}
set rerouted 0
set kept 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      if {[dict exists $changed_cells $cell] || [dict exists $neighbours $cell]} {
        set touched 1
        break
      }
    }
  }
  if {$touched || $reroute eq "all"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    } else {
      incr new_nets
    }
  } else {
    incr kept
  }
}
set summary "ECO: [dict size $changed_cells] cells added or changed, [dict size $neighbours] cells beside them, $rerouted nets rerouted, $new_nets new nets, $kept nets kept"
puts $summary
set report [open $report_file a]
puts $report $summary
close $report

global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt

# The detailed router keeps the wires that are there and routes the nets that have none,
# each along its guides.
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_3_antennas.txt
write_db $build_dir/5_3_eco.odb
