# Flat timing across both levels, one corner and mode per session (sta)
set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]
set report $out_dir/$name.rpt

# Mode
if {$mode eq "shift"} {
  free_scan_enable
}

set file [open $report w]
puts $file $annotation
close $file
result [expr {[llength $unannotated] == 0 && $partial == 0}] "parasitics" \
  "[llength $unannotated] drivers of loaded nets unannotated[expr {[llength $unannotated] ? ", e.g. [lindex $unannotated 0]" : ""}], $partial partially annotated (limit 0)"

# Unclocked registers and unconstrained endpoints would leave paths out of the slack.
# Inputs of a macro that are left unconnected are no such endpoint, and neither are the
# scan enable pins in the shift session, which only scan_en drives.
set setup_check [capture {check_setup -verbose -no_input_delay -no_output_delay -no_clock \
  -unconstrained_endpoints -loops -generated_clocks}]
set file [open $report a]
puts $file $setup_check
close $file
set problems {}
set section ""
foreach line [split $setup_check \n] {
  if {[regexp {^Warning: (.*?)\.?$} $line -> section]} {
    set items($section) {}
    continue
  }
  set item [string trim $line]
  if {$section eq "" || $item eq "" || [string match "|*" $item] || [string match "--*" $item]} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    set pin [get_pins -quiet $item]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    if {$mode eq "shift" && [string match */SE $item]} {
      continue
    }
  }
  lappend items($section) $item
}
foreach section [lsort [array names items]] {
  if {![string match "*unconstrained endpoint*" $section]} {
    lappend problems "$section (first [lindex $items($section) 0])"
  } elseif {[llength $items($section)]} {
    lappend problems "[llength $items($section)] unconstrained endpoints on nets (first [lindex $items($section) 0])"
  }
}
result [expr {[llength $problems] == 0}] "constrained" \
  [expr {[llength $problems] ? [join $problems "; "] : "every register clocked, every endpoint constrained"}]

# Slack
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    result 0 "$label slack" "no path is timed"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  result [expr {$worst >= 0}] "$label slack" \
    "WNS [picoseconds $worst] ps, TNS [picoseconds $total] ps, $violations violating endpoints (limit 0)"
}

# Every register's clock pin must have the clock's rising edge. A clock gate held open by
# a constant passes the clock's name but no rising edge in OpenSTA, and check_setup
# misses that.
set registers [all_registers -edge_triggered -clock_pins]
set missing {}
foreach pin $registers {
  if {[string match *INF* [get_property $pin arrival_max_rise]]} {
    lappend missing [get_full_name $pin]
  }
}
result [expr {[llength $missing] == 0}] "clock arrivals" \
  "[llength $missing] of [llength $registers] register clock pins without an arrival[expr {[llength $missing] ? ", e.g. [lindex $missing 0]" : ""}] (limit 0)"

# Worst paths over all, then across each partition's edge
set file [open $report a]
puts $file "\nWorst setup paths, $mode mode, [string toupper $corner]\n"
close $file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $report

foreach {instance module} $partitions {
  foreach {direction wording} {input into output "out of"} {
    set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
    set clock_pin [get_pins -quiet $instance/clk]
    set pins [lsearch -all -inline -not -exact $pins $clock_pin]
    set figures {}
    set passed 1
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        set passed 0
        lappend figures "$label: no path"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < 0} {
        set passed 0
      }
      lappend figures "$label [format %.1f $slack] ps"
      set file [open $report a]
      puts $file "\nWorst $label path $wording $instance\n"
      close $file
      report_checks -through $pins -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    }
    result $passed "paths $wording $instance" [join $figures ", "]
  }
}

finish "Flat timing, $mode mode, [string toupper $corner] corner, reports in $report"
