# Hold fix by threshold-voltage swap on the routed top, after the ECO
#
# The ECO routes every net again from its guides, so its hold repair is judged on
# parasitics that the final wires no longer have. This stage extracts the routed
# database (HOLD_SWAP_STEP=extract, in a session of its own, as in the ECO), then reads
# the SDC again on those parasitics, so that the budgets count from a register picked on
# the extracted tree, as sign-off picks it, and for each endpoint
# whose hold slack is under HOLD_SWAP_TARGET ps it swaps a cell of its worst hold path to
# the next slower threshold voltage (SLVT to LVT, LVT to RVT). A swap keeps the cell's
# footprint and pins, so no wire changes. A swap stands only when the endpoint's hold
# improves and the worst setup slack through the cell stays at least HOLD_SWAP_SETUP ps;
# otherwise it is undone, and so is one that takes any pin of the cell lower in hold.
# The stage writes what it did, and what still misses, to 5_4_hold_swap.txt; sign-off
# judges the result.
source flow/platform.tcl
source flow/top/settings.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# Names that the SPEF reader rejects, changed as in the ECO and the finish stage
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_internal"
  }
}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[string match {clk*_sram_*\\*} [$object getName]]} {
    $object rename [string map {\\ {}} [$object getName]]
  }
}

if {$::env(HOLD_SWAP_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_4_hold_swap_before.spef
  exit
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_4_hold_swap_before.spef
}
array unset ::clock_arrival::chosen
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]

set target $::env(HOLD_SWAP_TARGET)
set setup_floor $::env(HOLD_SWAP_SETUP)
set report [open $build_dir/5_4_hold_swap.txt w]
puts $report "port budgets counted from [array names ::clock_arrival::chosen]"
puts $report "hold target $target ps, setup floor $setup_floor ps"

# The next slower threshold voltage of a cell, or nothing
proc slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match "*$from" $master]} {
      set name "[string range $master 0 end-[string length $from]]$to"
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# The worst setup slack through any pin of a cell, and its pins' hold slacks
proc worst_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc pin_holds {inst} {
  set holds {}
  foreach pin [get_pins -of_objects $inst] {
    lappend holds [get_property $pin slack_min]
  }
  return $holds
}
# A swap must not take any pin of the cell under the target that was not under it, or
# lower one that was (the cell's own hold time as a register can grow)
proc holds_kept {before after target} {
  foreach old $before new $after {
    if {$old eq "" || $new eq ""} {
      continue
    }
    if {$new < min($old, $target) - 0.05} {
      return 0
    }
  }
  return 1
}

# The worst hold slack over every path group, in ps, and its endpoint
proc worst_hold {} {
  set worst 1e9
  set where ""
  foreach end [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name [$end pin]]
    }
  }
  return [list $worst $where]
}

set swaps 0
set tried {}
for {set pass 1} {$pass <= 20} {incr pass} {
  # What each endpoint's worst path passes through is read out before any swap, since a
  # change to the netlist can free the path objects.
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    # The path's pins run from the endpoint back through the launching register into
    # the clock tree: the walk stops at the register or macro that launches, or at a
    # port, so that no clock cell is swapped.
    set cells {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
        break
      }
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock]} {
        break
      }
      lappend cells $inst
      if {[$master isSequential]} {
        break
      }
    }
    lappend misses [list [$end pin] [expr {[$end slack] * 1e12}] $cells]
  }
  puts $report "pass $pass: [llength $misses] endpoints under $target ps"
  if {[llength $misses] == 0} {
    break
  }
  set progress 0
  foreach miss $misses {
    lassign $miss endpoint before cells
    set now [get_property $endpoint slack_min]
    if {$now >= $target} {
      continue
    }
    foreach inst $cells {
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set to [slower $master]
      if {$to eq "" || [dict exists $tried "$name $to"]} {
        continue
      }
      dict set tried "$name $to" 1
      set holds [pin_holds $inst]
      replace_cell $inst $to
      set after [get_property $endpoint slack_min]
      set setup [worst_setup $inst]
      if {$after > $now + 0.1 && $setup >= $setup_floor && [holds_kept $holds [pin_holds $inst] $target]} {
        puts $report [format "%s: %s %s -> %s, hold %.1f -> %.1f ps, setup through it %.1f ps" \
          [get_full_name $endpoint] $name $master $to $now $after $setup]
        incr swaps
        incr progress
        break
      }
      replace_cell $inst $master
    }
  }
  if {$progress == 0} {
    break
  }
}

lassign [worst_hold] worst_hold worst_pin
set_case_analysis 0 [get_ports scan_en]
set worst_setup 1e9
foreach end [find_timing_paths -path_delay max -group_path_count 1] {
  set worst_setup [expr {min($worst_setup, [$end slack] * 1e12)}]
}
unset_case_analysis [get_ports scan_en]
set summary [format "hold swap: %d cells swapped; worst hold %.1f ps at %s; worst setup %.1f ps" \
  $swaps $worst_hold $worst_pin $worst_setup]
puts $summary
puts $report $summary
close $report
if {$worst_hold < 0} {
  set report [open $build_dir/5_4_hold_swap.txt a]
  puts $report [format "hold still misses by %.1f ps" [expr {-$worst_hold}]]
  close $report
}
write_db $build_dir/5_4_hold_swap.odb
