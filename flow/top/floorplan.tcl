# Top floorplan: L-shaped die, partitions, banks, pins, the west strip, taps and ties
source flow/platform.tcl
source flow/top/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_size {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Snap up or to the nearest point of the placement grid
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# Instances of the named units, found by their hierarchical names
proc unit_instances {units} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match $unit/* $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Cell area, with flops at the size of their scan twins
proc cell_area {insts} {
  global db
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Partition and bank outlines
# The partitions' sizes are read from their abstracts. Partition corners sit on the
# 1.728 x 2.16 um grid of the partitions' own outlines, so that each placed copy keeps
# its pins and straps on the top's tracks.
set grid_x 1.728
set grid_y 2.16
lassign [master_size accel_lane] lane_width lane_height
lassign [master_size accel_sum] sum_width sum_height
lassign [master_size fakeregfile_64x64] bank_width bank_height

# West strip
# Its width follows from the area of the fabric units at the strip's utilization, over
# the height of the southwest quadrant.
set strip_insts [unit_instances $strip_units]
set strip_area [cell_area $strip_insts]
set top_cells [cell_area [$block getInsts]]

# Quadrants
# The notch is the northeast quadrant, W/2 x H/2. The northwest and southeast quadrants
# each hold two lanes side by side, and the southwest quadrant holds the summing
# partition, the hub above it and the strip to its west.
set lane_pitch [snap_up [expr {$lane_width + $partition_channel}] $grid_x]
set lane_pair_width [expr {$lane_pitch + $lane_width}]
set half_width [snap_up [expr {$partition_margin + $lane_pair_width + $partition_margin}] $grid_x]
set half_height [snap_up [expr {$partition_margin + $lane_height + $notch_channel}] $grid_y]
set bank_columns [expr {8 / $bank_rows}]
set hub_height [expr {$bank_rows * $bank_height + ($bank_rows + 1) * $bank_gap}]
set half_height [expr {max($half_height, [snap_up [expr {$partition_margin + $sum_height + $hub_height}] $grid_y])}]
set strip_height [expr {$half_height - 2 * $die_margin}]
set strip_width [expr {max($strip_minimum_width, $strip_area / ($strip_utilization * $strip_height))}]
set sum_room [expr {$die_margin + $strip_width + $partition_channel + $sum_width + $partition_channel / 2}]
set half_width [expr {max($half_width, [snap_up $sum_room $grid_x])}]
set die_width [expr {2 * $half_width}]
set die_height [expr {2 * $half_height}]

# Die and core
# The die is the bounding box, and the notch is taken out of it in two ways: the core is
# an L, so no rows and no cells are put there, and an obstruction on every layer keeps
# the router and the grid out. No pin is placed there. A die of the L's own shape, or a
# placement blockage over the notch, would do the same, but the global placer then
# counts that area into the west strip's fence and diverges.
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_width - $die_margin}]
set core_top [expr {$die_height - $die_margin}]
set notch_x [expr {$half_width - $die_margin}]
set notch_y [expr {$half_height - $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_y \
    $notch_x $notch_y $notch_x $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set notch [list $half_width $half_height $die_width $die_height]
set tech [$db getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {ord::microns_to_dbu $value}]
  }
}

# Partitions
# North lanes are mirrored so that their pins face south, into the hub. u_lane1 and
# u_lane2 stand next to the inner corner, u_sum 10 um west of u_lane2.
proc place_partition {name x y orientation} {
  global block grid_x grid_y
  set x [snap $x $grid_x]
  set y [snap $y $grid_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  return [list $x $y]
}

set north_y [expr {$half_height + $notch_channel}]
set north_y [expr {min($north_y, $die_height - $partition_margin - $lane_height)}]
set lane0_x [snap_up $partition_margin $grid_x]
place_partition u_lane0 $lane0_x $north_y MX
place_partition u_lane1 [expr {$lane0_x + $lane_pitch}] $north_y MX

set lane2_x [snap_up [expr {$half_width + $partition_channel / 2}] $grid_x]
place_partition u_lane2 $lane2_x $partition_margin R0
place_partition u_lane3 [expr {$lane2_x + $lane_pitch}] $partition_margin R0

set sum_x [expr {$lane2_x - $partition_channel - $sum_width}]
set sum_x [expr {$grid_x * floor($sum_x / $grid_x)}]
lassign [place_partition u_sum $sum_x $partition_margin R0] sum_x sum_y

# Sample banks
# In the hub's northeast corner, at the inner corner of the L, with their pins to the
# west. The gap beside each pin edge holds the crossbar's port cells and about five hold
# buffers per input.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8} {
  error "expected eight sample banks, found [llength $banks]"
}
set bank_pitch [snap_up [expr {$bank_width + $bank_gap}] 0.432]
set bank_right [expr {$half_width - $partition_channel / 2}]
if {$bank_right - $bank_columns * $bank_pitch < $core_left + $strip_width + $bank_gap} {
  error "[llength $banks] banks in $bank_rows rows do not fit east of the west strip"
}
set bank_top [expr {$half_height - $bank_gap}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % $bank_columns}]
  set row [expr {$index / $bank_columns}]
  set x [expr {0.432 * floor(($bank_right - ($bank_columns - $column) * $bank_pitch + $bank_gap) / 0.432)}]
  set y [expr {2.16 * floor(($bank_top - ($row + 1) * $bank_height - $row * $bank_gap) / 2.16)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# West strip fence
# The fabric units stay in a strip along the west edge, next to the AHB-Lite and
# candidate pins, and nothing else is placed there.
set strip_right [expr {$core_left + $strip_width}]
set strip_region [odb::dbRegion_create $block west_strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region \
  [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $core_bottom] \
  [ord::microns_to_dbu $strip_right] [ord::microns_to_dbu $notch_y]
set strip_group [odb::dbGroup_create $strip_region west_strip]
foreach inst $strip_insts {
  $strip_group addInst $inst
}

proc outline {name} {
  global block
  set box [[$block findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Pins
# Each group is spread evenly over its stretch of an edge, bits in index order. Pins on
# an upright edge use M4, on a level edge M5, and each touches the die's edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc place_pin_row {patterns x0 y0 x1 y1 inward} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no ports match $patterns"
  }
  place_pins $names $x0 $y0 $x1 $y1 $inward
}

# The named ports in the order given, evenly along the line from (x0, y0) to (x1, y1)
proc place_pins {names x0 y0 x1 y1 inward} {
  set count [llength $names]
  set upright [expr {$inward in {east west}}]
  set layer [expr {$upright ? "M4" : "M5"}]
  set size [expr {$upright ? {0.096 0.024} : {0.024 0.096}}]
  foreach name $names index [lsearch -all $names *] {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    # Centred on a track of the pin's layer (M4 rows and M5 columns both 0.048 um apart,
    # offset 0.012 um). Off the tracks, the router could not reach the pins on the notch's
    # west edge, where the notch's obstruction leaves no room for a jog.
    if {$upright} {
      set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    } else {
      set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    }
    switch $inward {
      east  { set x [expr {$x + 0.048}] }
      west  { set x [expr {$x - 0.048}] }
      north { set y [expr {$y + 0.048}] }
      south { set y [expr {$y - 0.048}] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  }
}

# Time series: the notch's two inner edges, next to the inner corner
place_pin_row {ts_data[0] ts_data[1] ts_data[2] ts_data[3] ts_data[4] ts_data[5] ts_data[6]
  ts_data[7] ts_data[8] ts_data[9] ts_data[10] ts_data[11] ts_data[12] ts_data[13] ts_data[14]
  ts_data[15] ts_data[16] ts_data[17] ts_data[18] ts_data[19] ts_data[20] ts_data[21] ts_data[22]
  ts_data[23] ts_data[24] ts_data[25] ts_data[26] ts_data[27] ts_data[28] ts_data[29] ts_data[30]
  ts_data[31] ts_valid} \
  $half_width [expr {$half_height + 2}] $half_width [expr {$half_height + $notch_channel - 2}] west
place_pin_row {ts_data[32] ts_data[33] ts_data[34] ts_data[35] ts_data[36] ts_data[37] ts_data[38]
  ts_data[39] ts_data[40] ts_data[41] ts_data[42] ts_data[43] ts_data[44] ts_data[45] ts_data[46]
  ts_data[47] ts_data[48] ts_data[49] ts_data[50] ts_data[51] ts_data[52] ts_data[53] ts_data[54]
  ts_data[55] ts_data[56] ts_data[57] ts_data[58] ts_data[59] ts_data[60] ts_data[61] ts_data[62]
  ts_data[63] ts_ready} \
  [expr {$half_width + 2}] $half_height [expr {$half_width + $notch_channel - 2}] $half_height south

# Core clock and reset: mid-south, in the channel between u_sum and u_lane2
set channel_middle [expr {($sum_x + $sum_width + $lane2_x) / 2}]
place_pin_row clk $channel_middle 0 $channel_middle 0 north
place_pin_row rst_n [expr {$channel_middle + 2}] 0 [expr {$channel_middle + 2}] 0 north

# West edge, south to north: candidates beside u_sum, then AHB-Lite with hclk and
# hresetn in its middle, then scan
set west_top [expr {$half_height - $die_margin}]
set candidate_top [expr {$sum_y + $sum_height}]
set ahb_top [expr {$candidate_top + 0.6 * ($west_top - $candidate_top)}]
# cand_ready and cand_valid sit mid-row, between cand_data[31] and cand_data[32], so
# that the candidate queue's pointer reaches every data pin over half the row. At the
# row's end (r07) cand_ready's input buffer stood 110 um of wire from its logic.
set cand_data_ports [port_names {cand_data[*]}]
if {[llength $cand_data_ports] != 64} {
  error "expected 64 cand_data ports, found [llength $cand_data_ports]"
}
place_pins [concat [lrange $cand_data_ports 0 31] cand_ready cand_valid [lrange $cand_data_ports 32 end]] \
  0 $die_margin 0 $candidate_top east
place_pin_row {hsel haddr[*] htrans[*] hwrite hsize[*] hready hclk hresetn hwdata[*] hrdata[*]
  hreadyout hresp} 0 $candidate_top 0 $ahb_top east
place_pin_row {scan_en scan_in[*] scan_out[*]} 0 $ahb_top 0 $west_top east

# Taps
# The halo keeps rows 2 um away from every partition and bank edge, so that their pins
# can be reached.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Rows east of the bank row
# A bank has every pin on its west edge, so the rows to the east of the last bank need
# no room for pin access and come to bank_east_gap of it instead of the halo. With the
# halo, the core's M5 pair east of u_bank7 fell 0.07 um short of the rows and their
# rails were fed from the next pair 5.4 um away: r07's worst static drop, 2.08% on VSS
# at a clock buffer there, against 1.8% anywhere else. The gap keeps the rows clear of
# the bank grid's 1 um halo, inside which the core grid gives way to the bank's own
# straps. The channels between banks keep the halo: with the gap there too (r08's
# first floorplan), a core strap fell inside the rows between u_bank6 and u_bank7, the
# grid then dropped the strap that it adds mid-channel, and the placed estimate of the
# drop there rose to 1.34%, over r07's 1.13% anywhere.
set bank_east_gap 1.2
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved_rows 0
set bank_boxes {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] eq "fakeregfile_64x64"} {
    lappend bank_boxes [$bank getBBox]
  }
}
foreach box $bank_boxes {
  set open 1
  foreach other $bank_boxes {
    if {[$other xMin] > [$box xMax] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set open 0
    }
  }
  if {!$open} {
    continue
  }
  set halo_end [expr {[$box xMax] + round($partition_halo * [$block getDbUnitsPerMicron])}]
  set gap_end [expr {[$box xMax] + round($bank_east_gap * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} {
      continue
    }
    set start [$row_box xMin]
    if {$start < $halo_end || $start >= $halo_end + $site_width} {
      continue
    }
    lassign [$row getOrigin] x y
    set extra [expr {($start - $gap_end) / $site_width}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] + $extra}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x - $extra * $site_width}] $y $orient HORIZONTAL $count $site_width
    incr moved_rows
  }
}
puts "rows brought to $bank_east_gap um east of the last bank: $moved_rows"
if {$moved_rows == 0} {
  error "no row starts at the halo east of the last bank"
}

# Ties
# Each constant input gets its own tie cell next to it.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0 $tie
}

# Report
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open $build_dir/2_1_floorplan.txt w]
puts $report [format "bounding box   %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height $half_width $half_height]
puts $report [format "die area       %.1f um2" [expr {3 * $half_width * $half_height}]]
puts $report [format "lane           %.3f x %.3f um" $lane_width $lane_height]
puts $report [format "summing        %.3f x %.3f um" $sum_width $sum_height]
puts $report [format "top cells      %.1f um2 (flops at scan size), of which the strip %.1f" $top_cells $strip_area]
puts $report [format "strip          %.1f x %.1f um" $strip_width $strip_height]
puts $report [format "row area       %.1f um2" $core_area]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_sum} {
  set inst [$block findInst $name]
  puts $report [format "%-14s %s at %.3f %.3f" $name [$inst getOrient] {*}[lrange [outline $name] 0 1]]
}
close $report

write_db $build_dir/2_1_floorplan.odb
