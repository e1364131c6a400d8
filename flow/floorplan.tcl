# Floorplan: outline from the measured area, macros, pins, taps and ties
source flow/platform.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Area to place
# Flops count at the size of their scan twins, which replace them in the next stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Outline
# The margin and every size are multiples of 2.16 um in y (rows and M4 and M6 tracks)
# and 1.728 um in x (sites and M3, M5 and M7 tracks), so that macros and the
# abstract's pins land on the same grids in every placed copy.
set margin 2.16
set snap_x 1.728
set snap_y 2.16
set utilization $::env(UTILIZATION)
set aspect $::env(ASPECT)
# A frozen outline (OUTLINE, die width and height) replaces the one sized from the area.
proc outline {core_area} {
  global aspect snap_x snap_y margin die_width die_height
  if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    lassign $::env(OUTLINE) die_width die_height
  } else {
    set die_width [expr {$snap_x * round((sqrt($core_area / $aspect) + 2 * $margin) / $snap_x)}]
    set core_height [expr {$core_area / ($die_width - 2 * $margin)}]
    set die_height [expr {$snap_y * round(($core_height + 2 * $margin) / $snap_y)}]
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}

# Tap cells are not in the netlist yet. A first outline without them measures their
# share of the core, and the final one makes room for it.
set target_area [expr {($cell_area + $macro_area) / $utilization}]
outline $target_area
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set tap_share [expr {$tap_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]
tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
outline [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Pin and macro procedures for the level scripts

# Port names matching any of the patterns, bus bits in index order
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# One pin on the free routing track nearest a point along an edge. Pins on the north
# and south edges are on M5, those on the east and west edges on M4.
set used_tracks {}
proc place_edge_pin {name edge along} {
  global die_width die_height used_tracks
  set layer [expr {$edge in {top bottom} ? "M5" : "M4"}]
  set track [expr {round(($along - 0.012) / 0.048)}]
  while {[dict exists $used_tracks $edge,$track]} {
    incr track
  }
  dict set used_tracks $edge,$track 1
  set along [expr {0.012 + 0.048 * $track}]
  switch $edge {
    top    { set location [list $along $die_height]; set size {0.024 0.192} }
    bottom { set location [list $along 0]; set size {0.024 0.192} }
    left   { set location [list 0 $along]; set size {0.192 0.024} }
    right  { set location [list $die_width $along]; set size {0.192 0.024} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Interfaces side by side along one edge (west to east, or south to north), each on a
# share of the edge that follows its pin count, with its bits spread evenly in order
proc place_interfaces {edge interfaces} {
  global die_width die_height margin
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set total 0
  foreach patterns $interfaces {
    incr total [llength [ports_named $patterns]]
  }
  set start $margin
  foreach patterns $interfaces {
    set names [ports_named $patterns]
    set share [expr {($length - 2 * $margin) * [llength $names] / $total}]
    set pitch [expr {$share / [llength $names]}]
    for {set index 0} {$index < [llength $names]} {incr index} {
      place_edge_pin [lindex $names $index] $edge [expr {$start + ($index + 0.5) * $pitch}]
    }
    set start [expr {$start + $share}]
  }
}

# scan_in[i] and scan_out[i] over the i-th of eight equal strips of the core, so that
# each chain can start and end next to its own pins
proc place_scan_pins {edge} {
  global die_width die_height margin
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set strip [expr {($length - 2 * $margin) / 8}]
  for {set chain 0} {$chain < 8} {incr chain} {
    place_edge_pin "scan_in\[$chain\]" $edge [expr {$margin + ($chain + 0.25) * $strip}]
    place_edge_pin "scan_out\[$chain\]" $edge [expr {$margin + ($chain + 0.75) * $strip}]
  }
}

# An SRAM on the manufacturing grid, its rows and tracks. Beside its pin edge a soft
# blockage keeps the placer's cells off a 3 um strip, which later holds the hold
# buffers of its inputs (about five an input).
proc place_sram {inst x y orientation} {
  global block
  set x [expr {0.432 * round($x / 0.432)}]
  set y [expr {2.16 * round($y / 2.16)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$orientation eq "R0"} {
    set strip [list [expr {$x - 5}] $y [expr {$x - 2}] [expr {$y + $height}]]
  } else {
    set strip [list [expr {$x + $width + 2}] $y [expr {$x + $width + 5}] [expr {$y + $height}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $strip {ord::microns_to_dbu $value}]]
  $blockage setSoft
}

# SRAM instances, by name
proc srams {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Macros and pins
source flow/floorplan_$level.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# Taps
# A 2 um halo keeps rows away from every SRAM edge, so its pins can be reached on M4.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Ties
# Each constant input gets its own tie cell next to it.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0 $tie
}

# Report
set placed_area [expr {$cell_area + $macro_area + $tap_share * $core_width * $core_height}]
set report [open $build_dir/2_1_floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um" $core_width $core_height]
puts $report [format "cells          %.1f um2 (flops at scan size)" $cell_area]
puts $report [format "macros         %.1f um2" $macro_area]
puts $report [format "taps           %.2f%% of the core" [expr {100 * $tap_share}]]
puts $report [format "utilization    %.1f%% (target %.0f%%)" [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {100 * $utilization}]]
close $report

write_db $build_dir/2_1_floorplan.odb
