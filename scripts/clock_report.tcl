# Clock arrival table, insertion, skew and partition pin latencies at SS, functional mode (sta)
set ::env(CORNER) ss
set ::env(MODE) func
set check clock_report
source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 600.0
set skew_limit 100.0
set budget_tolerance 20.0

result [expr {[llength $unannotated] == 0 && $partial == 0}] "parasitics" \
  "[llength $unannotated] drivers of loaded nets unannotated[expr {[llength $unannotated] ? ", e.g. [lindex $unannotated 0]" : ""}], $partial partially annotated (limit 0)"

# Sinks: every edge-triggered register and every SRAM and bank clock pin
set sinks [clock_sinks]

# OpenSTA 3.1 crashes on a pin's arrival property before the first timing update, so a
# report runs first.
report_checks -path_delay max -group_path_count 1 > /dev/null
set table [open $out_dir/clock_arrivals_$level.csv w]
puts $table "pin,clock,group,arrival_ps,late_arrival_ps"
set unclocked {}
dict for {pin_name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [string match *INF* [get_property $pin arrival_max_rise]]} {
    lappend unclocked $pin_name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set group [lindex [split $pin_name /] 0]
  if {$level ne "accel_top"} {
    set group $level
  } elseif {![dict exists $partitions $group]} {
    set group top
  }
  lassign [arrival $pin] nominal late
  lappend arrivals($clock) $nominal
  lappend group_arrivals($clock,$group) $nominal
  lappend late_arrivals($clock) $late
  puts $table [format "%s,%s,%s,%.1f,%.1f" $pin_name $clock $group $nominal $late]
}
close $table
result [expr {[llength $unclocked] == 0}] "sinks clocked" \
  "[dict size $sinks] register, SRAM and bank clock pins, [llength $unclocked] without exactly one clock and an arrival[expr {[llength $unclocked] ? ", e.g. [lindex $unclocked 0]" : ""}]"
if {![info exists arrivals(clk)]} {
  result 0 "clk sinks" "no sink of clk"
  finish "Clock report, $level, SS"
}

# Arrival table per placed instance
set lines {}
lappend lines [format "%-8s %-10s %7s %9s %9s %9s" clock instance sinks "min ps" "mean ps" "max ps"]
foreach clock [lsort [array names arrivals]] {
  foreach key [lsort [array names group_arrivals $clock,*]] {
    set values $group_arrivals($key)
    lappend lines [format "%-8s %-10s %7d %9.1f %9.1f %9.1f" $clock [lindex [split $key ,] 1] [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  set all $arrivals($clock)
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  set late [tcl::mathfunc::max {*}$late_arrivals($clock)]
  set origin [expr {$level eq "accel_top" ? "the top's $clock pin" : "the partition's own $clock pin"}]

  # Insertion from a partition's own pin is only a part of the whole, which the flat
  # session judges.
  if {$level eq "accel_top"} {
    result [expr {$latest <= $insertion_limit}] "$clock insertion" \
      [format "%.1f ps from %s, %.1f ps late with OCV (limit %.0f ps)" $latest $origin $late $insertion_limit]
  } else {
    note "$clock insertion" [format "%.1f ps from %s, %.1f ps late with OCV (no limit alone)" $latest $origin $late]
  }
  result [expr {$latest - $earliest <= $skew_limit}] "$clock skew" \
    [format "%.1f ps over %d sinks, %.1f to %.1f ps (limit %.0f ps)" [expr {$latest - $earliest}] \
    [llength $all] $earliest $latest $skew_limit]
}

# Partition pin latencies against their budgets
if {$level eq "accel_top"} {
  set budget_file [expr {[info exists ::env(CLOCK_BUDGET)] ? $::env(CLOCK_BUDGET) : "flow/top/clock_budget.tcl"}]
  set budgets [clock_budgets $budget_file]
  foreach {instance module} $partitions {
    set kind [expr {$module eq "accel_lane" ? "lane" : "sum"}]
    if {![dict exists $budgets $kind]} {
      result 0 "$instance clock pin" "no ${kind}_clock_budget in $budget_file"
      continue
    }
    set pin_arrival [partition_pin_arrival $instance]
    if {[llength $pin_arrival] == 0} {
      result 0 "$instance clock pin" "no cell behind $instance/clk"
      continue
    }
    lassign $pin_arrival latency nearest
    set budget [dict get $budgets $kind]
    result [expr {abs($latency - $budget) <= $budget_tolerance}] "$instance clock pin" \
      [format "%.1f ps at %s, budget %.1f ps, off by %+.1f ps (limit %.0f ps)" $latency \
      $nearest $budget [expr {$latency - $budget}] $budget_tolerance]
  }
}

set results [concat $results [list "" "Arrival of the rising edge at SS, midway between early and late (ps)"] $lines]
foreach line $lines {
  puts $line
}
finish "Clock report, $level, SS corner, functional mode, sinks in $out_dir/clock_arrivals_$level.csv"
