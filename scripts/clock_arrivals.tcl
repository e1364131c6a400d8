# Clock arrivals per placed instance and at the top's own sinks, one corner and mode (sta)
set check clock_arrivals
source [file join [file dirname [info script]] flat_design.tcl]

if {$level ne "accel_top"} {
  stop "input LEVEL" "$level: arrivals per placed instance need the flat design"
}
if {$mode eq "shift"} {
  free_scan_enable
}

result [expr {[llength $unannotated] == 0 && $partial == 0}] "parasitics" \
  "[llength $unannotated] drivers of loaded nets unannotated[expr {[llength $unannotated] ? ", e.g. [lindex $unannotated 0]" : ""}], $partial partially annotated (limit 0)"

# Pin budgets and their tolerance, from the tree stage's budget file and the clock report
set budget_file [input_file CLOCK_BUDGET flow/top/clock_budget.tcl]
set budgets [clock_budgets $budget_file]
foreach kind {lane sum} {
  if {![dict exists $budgets $kind]} {
    stop "budgets" "no ${kind}_clock_budget in $budget_file"
  }
}
set report_script [file join [file dirname [info script]] clock_report.tcl]
set file [open $report_script]
set text [read $file]
close $file
if {![regexp -line {^set budget_tolerance\s+([0-9.]+)\s*$} $text -> tolerance]} {
  stop "budgets" "no budget_tolerance in $report_script"
}

set sinks [clock_sinks]
report_checks -path_delay max -group_path_count 1 > /dev/null

# Port registers
# Registers that take a top data input or drive a top data output. The scan ports,
# scan_en and the resets are left out, since they reach every scan flop or a reset
# synchronizer.
proc data_port {port} {
  set name [get_full_name $port]
  foreach pattern {scan_en scan_in* scan_out* rst_n hresetn} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[data_port $port]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[data_port $port]} {
    lappend outputs $port
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  stop "ports" "[llength $inputs] data inputs and [llength $outputs] data outputs"
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Groups
# Each sink counts in its placed instance or in the top, in the top's registers, banks
# or port registers, and in the whole domain.
set unclocked {}
dict for {pin_name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [string match *INF* [get_property $pin arrival_max_rise]]} {
    lappend unclocked $pin_name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set instance [lindex [split $pin_name /] 0]
  set cell [get_cells -of_objects $pin]
  set groups [list all]
  if {[dict exists $partitions $instance]} {
    lappend groups $instance
  } else {
    lappend groups top
    lappend groups [expr {[get_property $cell ref_name] eq "fakeregfile_64x64" ? "top banks" : "top registers"}]
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend groups "top ports"
    }
  }
  lassign [arrival $pin] nominal late
  foreach group $groups {
    lappend arrivals($clock,$group) $nominal
    lappend late_arrivals($clock,$group) $late
  }
}
result [expr {[llength $unclocked] == 0}] "sinks clocked" \
  "[dict size $sinks] register, SRAM and bank clock pins, [llength $unclocked] without exactly one clock and an arrival[expr {[llength $unclocked] ? ", e.g. [lindex $unclocked 0]" : ""}]"

# Every group must hold sinks, so that no row of the table reads as an empty zero. The
# partitions and the banks are on clk, and every clock has registers and port
# registers in the top.
set expected {}
foreach {instance module} $partitions {
  lappend expected clk $instance
}
lappend expected clk top clk "top registers" clk "top banks" clk "top ports" clk all
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {$clock ne "clk"} {
    lappend expected $clock top $clock "top registers" $clock "top ports" $clock all
  }
}
foreach {clock group} $expected {
  if {![info exists arrivals($clock,$group)]} {
    result 0 "group $clock $group" "no sink"
  }
}
if {$failures} {
  finish "Clock arrivals, $mode mode, [string toupper $corner] corner"
}

# Table
# Arrivals are from the top's clock pin. A partition's own insertion is its sinks'
# arrival less the arrival at its clock pin. The pin budgets are set at SS, so other
# corners get no comparison.
set csv [open $out_dir/$name.csv w]
puts $csv "mode,corner,clock,group,sinks,pin_ps,least_ps,mean_ps,greatest_ps,greatest_late_ps,skew_ps,own_mean_ps,own_greatest_ps,budget_ps,off_ps,tolerance_ps,within"
set lines {}
lappend lines [format "%-6s %-14s %6s %7s %7s %7s %8s %8s %6s %7s %8s %7s %6s %s" clock group sinks pin least mean \
  greatest "late max" skew "own mean" "own max" budget off within]
foreach {clock group} $expected {
  set values $arrivals($clock,$group)
  set count [llength $values]
  set least [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set late [tcl::mathfunc::max {*}$late_arrivals($clock,$group)]
  set fields [list $mode $corner $clock $group $count "" [format %.1f $least] [format %.1f $mean] \
    [format %.1f $greatest] [format %.1f $late] [format %.1f [expr {$greatest - $least}]] "" "" "" "" "" ""]
  if {[dict exists $partitions $group]} {
    set pin_arrival [partition_pin_arrival $group]
    if {[llength $pin_arrival] == 0} {
      result 0 "$group clock pin" "no cell behind $group/clk"
      continue
    }
    lassign $pin_arrival pin nearest
    lset fields 5 [format %.1f $pin]
    lset fields 11 [format %.1f [expr {$mean - $pin}]]
    lset fields 12 [format %.1f [expr {$greatest - $pin}]]
    if {$corner eq "ss"} {
      set budget [dict get $budgets [expr {[dict get $partitions $group] eq "accel_lane" ? "lane" : "sum"}]]
      set off [expr {$pin - $budget}]
      lset fields 13 [format %.1f $budget]
      lset fields 14 [format %+.1f $off]
      lset fields 15 [format %.0f $tolerance]
      lset fields 16 [expr {abs($off) <= $tolerance ? "yes" : "no"}]
      note "$group clock pin" [format "%.1f ps at %s, budget %.1f ps, off by %+.1f ps (tolerance %.0f ps)" \
        $pin $nearest $budget $off $tolerance]
    } else {
      note "$group clock pin" [format "%.1f ps at %s (the budgets are set at SS)" $pin $nearest]
    }
  }
  puts $csv [join $fields ,]
  lappend lines [format "%-6s %-14s %6d %7s %7s %7s %8s %8s %6s %7s %8s %7s %6s %s" $clock $group $count \
    [lindex $fields 5] [lindex $fields 6] [lindex $fields 7] [lindex $fields 8] [lindex $fields 9] \
    [lindex $fields 10] [lindex $fields 11] [lindex $fields 12] [lindex $fields 13] [lindex $fields 14] \
    [lindex $fields 16]]
}
close $csv

set results [concat $results [list "" \
  "Rising-edge arrivals in ps, midway between early and late, from the top's clock pins; late max with OCV" \
  "pin: first cell behind the partition's clock pin; greatest: insertion from the top's clock pin" \
  "own: sink arrival less the pin arrival, the partition's own insertion" \
  "top ports: registers on the data ports' paths; top banks: the sample banks' rclk and wclk"] $lines]
finish "Clock arrivals, $mode mode, [string toupper $corner] corner, table in $out_dir/$name.csv"
