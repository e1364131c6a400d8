# Flat view of the hierarchy in OpenSTA: one corner, every level's netlist and parasitics

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "accel_top"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
set partitions {u_lane0 accel_lane u_lane1 accel_lane u_lane2 accel_lane u_lane3 accel_lane u_sum accel_sum}
file mkdir $out_dir

# Results
# Each line reads PASS or FAIL, the item, its figure and its limit, or INFO for a figure
# without a limit. The file is written at the end, or when an input stops the session.
set name [expr {$check eq "clock_report" ? "clock_report_$level" : "${check}_${mode}_$corner"}]
set results {}
set failures 0

proc result {passed item figure} {
  global results failures
  set line "[expr {$passed ? "PASS" : "FAIL"}] $item: $figure"
  lappend results $line
  puts $line
  if {!$passed} {
    incr failures
  }
}

proc note {item figure} {
  global results
  lappend results "INFO $item: $figure"
  puts "INFO $item: $figure"
}

proc finish {title} {
  global results failures out_dir name
  set file [open $out_dir/$name.txt w]
  puts $file $title
  foreach line $results {
    puts $file $line
  }
  close $file
  exit [expr {$failures ? 1 : 0}]
}

proc stop {item figure} {
  global name
  result 0 $item $figure
  finish $name
}

# An input file, named by an environment variable or its default
proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file isfile $path]} {
    stop "input $variable" "$path is missing"
  }
  return $path
}

# The report text of a command. OpenSTA's with_output_to_variable swallows errors, which
# would turn a failed report into an empty, clean one.
proc capture {command} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $command} message options]} {
    sta::redirect_string_end
    return -options $options $message
  }
  return [sta::redirect_string_end]
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Libraries of the corner
suppress_msg 1212
if {$corner ni {ss ff tt}} {
  stop "input CORNER" "$corner is not ss, ff or tt"
}
set tag [string toupper $corner]
foreach vt {L R SL} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}

# The SRAM and the sample bank have a typical view only, read at every corner.
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# Netlists
# The top's netlist instantiates the partitions, whose own netlists define them, so the
# link gives the whole hierarchy. OpenSTA makes a black box of a module that it cannot
# find, with a warning only, so each placed partition is checked for its contents.
if {$level eq "accel_top"} {
  set netlists [list [input_file TOP_NETLIST build/accel_top/6_final.v] \
    [input_file LANE_NETLIST build/accel_lane/6_final.v] [input_file SUM_NETLIST build/accel_sum/6_final.v]]
  set parasitics [list "" [input_file TOP_SPEF build/accel_top/6_final.spef]]
  foreach {instance module} $partitions {
    set variable [expr {$module eq "accel_lane" ? "LANE_SPEF" : "SUM_SPEF"}]
    lappend parasitics $instance [input_file $variable build/$module/6_final.spef]
  }
} elseif {$level in {accel_lane accel_sum}} {
  set netlists [list [input_file NETLIST build/$level/6_final.v]]
  set parasitics [list "" [input_file SPEF build/$level/6_final.spef]]
} else {
  stop "input LEVEL" "$level is not accel_top, accel_lane or accel_sum"
}
set sdc_file [input_file SDC constraints/$level.$mode.sdc]

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

if {$level eq "accel_top"} {
  foreach {instance module} $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]
        || [llength [get_cells -quiet $instance/*]] == 0} {
      stop "link" "$instance is not an instance of $module with contents"
    }
  }
}

# Parasitics
# Each partition's SPEF is read into every placed instance, and joins the top's nets at
# the partition pins.
proc read_parasitics {} {
  global parasitics
  foreach {instance path} $parasitics {
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  }
}
read_parasitics

# Constraints
# The port budgets count from the registers' mean clock arrival, which the SDC takes from
# the built tree, so the parasitics are read before it. Its set_load then drops the
# annotation of the port nets, and the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only. Their own SDC derates them, and the
# top's knows only the sample banks, so the flat view derates them here.
if {$level eq "accel_top"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
read_parasitics

# Every driver of a loaded net must have parasitics. OpenSTA also lists outputs that
# drive no net or a net without loads (unused SRAM data bits, for example), which are
# left out here.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} \
      $annotation -> listed unannotated_list partial]} {
  stop "parasitics" "report_parasitic_annotation not read"
}
set unannotated {}
foreach pin_name [split [string trim $unannotated_list] \n] {
  set pin_name [string trim $pin_name]
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $pin_name]
  }
  if {$net in {"" NULL}} {
    continue
  }
  set net_report [capture {report_net [get_full_name $net]}]
  if {![regexp {Number of loads: (\d+)} $net_report -> loads] || $loads > 0} {
    lappend unannotated $pin_name
  }
}

# Clock sinks: every edge-triggered register and every SRAM and bank clock pin, as a
# dictionary of pin names and pins. OpenSTA counts the SRAM among the registers, so
# each pin is kept once, by name.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach {master pin_names} {fakeram_256x64 {clk} fakeregfile_64x64 {rclk wclk}} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin_name $pin_names {
        set pin [get_pins [get_full_name $cell]/$pin_name]
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

# A clock pin's arrival is taken midway between its early and late arrival, which
# leaves out the symmetric OCV derates of the SDC.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [expr {($early + $late) / 2.0}] $late]
}

# Partition clock pin budgets (lane and sum) from the tree stage's budget file
proc clock_budgets {budget_file} {
  set budgets {}
  if {[file isfile $budget_file]} {
    set file [open $budget_file]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set\s+(lane|sum)_clock_budget\s+([-0-9.]+)\s*$} $line -> kind value]} {
        dict set budgets $kind $value
      }
    }
    close $file
  }
  return $budgets
}

# OpenSTA keeps no arrival on a hierarchical pin, so a partition's clock pin is read at
# the earliest cell input on its net inside the partition, usually the root buffer of
# its tree a few microns from the pin. Gives the arrival and that cell input, or
# nothing when the net has no cell behind it.
proc partition_pin_arrival {instance} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
  if {[llength $loads] == 0} {
    return {}
  }
  set latency Inf
  foreach pin $loads {
    set time [lindex [arrival $pin] 0]
    if {$time < $latency} {
      set latency $time
      set nearest [get_full_name $pin]
    }
  }
  return [list $latency $nearest]
}

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so the
# shift mode's case analysis would leave every gated register without an arrival. A
# shift session frees scan_en instead, which times the shift paths together with the
# functional ones at the shift period. scan_en itself stays at 1 throughout the shift,
# so no path starts at it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
