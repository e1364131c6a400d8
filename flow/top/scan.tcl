# Top scan: swap flops for their SDFH twins, put the core flops ahead of the partitions
# on chains 0 to 7 and the fabric flops on chain 8
source flow/platform.tcl
source flow/top/settings.tcl
read_db $build_dir/2_1_floorplan.odb
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Swap
# odb cannot swap masters with different pins, so each flop is made again under its
# own name, with D, CLK and QN on their nets and SE on scan_en.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}

# Fenced flops are made again outside their group, so they rejoin it.
set strip_group [$block findGroup west_strip]
foreach flop $flops {
  foreach unit $strip_units {
    if {[string match $unit/* [$flop getName]]} {
      $strip_group addInst $flop
      break
    }
  }
}

# Clock domains
# A flop's domain is the port its clock comes from, through clock gates and buffers.
proc clock_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

set domains [dict create clk {} hclk {}]
foreach flop $flops {
  dict lappend domains [clock_source [[$flop findITerm CLK] getNet]] $flop
}
if {[dict size $domains] != 2} {
  error "flops on clocks other than clk and hclk: [dict keys $domains]"
}

# Rough placement for the stitching order only
global_placement -density 0.6 -overflow 0.2

# A chain never ends on the first stage of a synchronizer, because its output may be
# metastable in a capture cycle. Such a flop moves one place up the chain.
proc safe_end {cells} {
  set keep [expr {[llength $cells] - 1}]
  while {$keep >= 0 && [string match *sync_stage0* [[lindex $cells $keep] getName]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set last [lindex $cells $keep]
  return [concat [lreplace $cells $keep $keep] [list $last]]
}

# Flops in order from the scan input, and the net on the last QN
proc stitch {cells first_net} {
  global block
  set previous $first_net
  foreach flop $cells {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

proc chain_length {cells} {
  set length 0.0
  set last [location [lindex $cells 0]]
  foreach flop $cells {
    set here [location $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
  }
  return $length
}

set report [open $build_dir/2_2_scan.txt w]
set order [open $build_dir/scan_chains.txt w]

# Core chains
# The core flops are cut into eight bands from south to north. Each chain runs east along
# one half of its band and back west along the other, so that it starts next to its
# scan_in pin on the west edge. It then enters u_lane0, whose chains run on through the
# other lanes and u_sum to scan_out, as the RTL connects them.
set sorted [lsort -real -index 0 [lmap flop [dict get $domains clk] {
  list [lindex [location $flop] 1] [lindex [location $flop] 0] $flop
}]]
set size [expr {double([llength $sorted]) / 8}]
set lane0 [$block findInst u_lane0]
for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $sorted [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set cells [safe_end [lmap entry [concat $outward $inward] {lindex $entry 2}]]

  # The RTL joins scan_in straight to u_lane0. The top's band goes in between.
  set scan_in [port_net "scan_in\[$chain\]"]
  set lane_input [$lane0 findITerm "scan_in\[$chain\]"]
  if {[$lane_input getNet] ne $scan_in} {
    error "scan_in\[$chain\] does not reach u_lane0"
  }
  $lane_input disconnect
  $lane_input connect [stitch $cells $scan_in]

  foreach flop $cells {
    puts $order "$chain [$flop getName]"
  }
  puts $report [format "chain %d  clk   %5d top flops  %7.0f um  first %s  last %s, then u_lane0 to u_sum" \
    $chain [llength $cells] [chain_length $cells] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}

# Fabric chain
# All hclk flops stand in the west strip. The chain runs north along it in rows and
# drives scan_out[8], whose tie from the RTL goes.
set cells [lmap entry [lsort -real -index 0 [lmap flop [dict get $domains hclk] {
  list [expr {round([lindex [location $flop] 1] / 5.0) * 1000 + [lindex [location $flop] 0]}] $flop
}]] {lindex $entry 1}]
set cells [safe_end $cells]
set last_net [stitch $cells [port_net {scan_in[8]}]]
set out_port [$block findBTerm {scan_out[8]}]
set old_net [$out_port getNet]
if {$old_net ne "NULL"} {
  $out_port disconnect
  if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
}
$out_port connect $last_net
foreach flop $cells {
  puts $order "8 [$flop getName]"
}
puts $report [format "chain 8  hclk  %5d top flops  %7.0f um  first %s  last %s" \
  [llength $cells] [chain_length $cells] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
close $order
close $report

# Back to a floorplan: the real placement starts from scratch.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db $build_dir/2_2_scan.odb

# Netlist after stitching
# The chains now reach u_lane0 through the top's own flops, so sign-off compares the
# final netlist with this one rather than with the synthesized one.
write_verilog $build_dir/2_2_scan.v
