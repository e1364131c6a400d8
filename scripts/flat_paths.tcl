# Worst flat paths by group across both levels, one corner and mode (sta)
set check flat_paths
source [file join [file dirname [info script]] flat_design.tcl]
set report $out_dir/$name.rpt
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]

if {$level ne "accel_top"} {
  stop "input LEVEL" "$level: paths across both levels need the flat design"
}
if {$mode eq "shift"} {
  free_scan_enable
}

result [expr {[llength $unannotated] == 0 && $partial == 0}] "parasitics" \
  "[llength $unannotated] drivers of loaded nets unannotated[expr {[llength $unannotated] ? ", e.g. [lindex $unannotated 0]" : ""}], $partial partially annotated (limit 0)"

# Register pins by placed instance, or the top
foreach {kind option} {clock -clock_pins data -data_pins} {
  foreach pin [all_registers $option] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $partitions $owner]} {
      set owner top
    }
    lappend pins($kind,$owner) $pin
  }
}
foreach owner [concat [dict keys $partitions] top] {
  foreach kind {clock data} {
    if {![info exists pins($kind,$owner)]} {
      stop "registers" "no register $kind pin in $owner"
    }
  }
}

# Groups
# Inside a partition both ends are its own registers. Into and out of it, paths cross
# its pins, the clock pin aside. Top ports are paths from an input or to an output
# port, and the top's internal paths join two of its own registers or banks.
set groups {}
foreach {instance module} $partitions {
  set clock_pin [get_pins -quiet $instance/clk]
  foreach direction {input output} {
    set edge($direction) [lsearch -all -inline -not -exact \
      [get_pins -quiet -filter "direction == $direction" $instance/*] $clock_pin]
  }
  lappend groups "inside $instance" [list -from $pins(clock,$instance) -to $pins(data,$instance)]
  lappend groups "into $instance" [list -through $edge(input)]
  lappend groups "out of $instance" [list -through $edge(output)]
}
lappend groups "top inputs" [list -from [all_inputs -no_clocks]]
lappend groups "top outputs" [list -to [all_outputs]]
lappend groups "top internal" [list -from $pins(clock,top) -to $pins(data,top)]

proc endpoint_name {path property} {
  set object [get_property $path $property]
  return [get_full_name $object]
}

# Worst path of each group, the count of its violating endpoints, and its worst paths
set file [open $report w]
puts $file "Worst paths by group, $mode mode, [string toupper $corner] corner, $path_count endpoints per group and clock"
close $file
set csv [open $out_dir/$name.csv w]
puts $csv "mode,corner,group,check,worst_slack_ps,violating_endpoints,startpoint,endpoint"
set lines {}
lappend lines [format "%-16s %12s %6s %12s %6s  %s" group "setup ps" "fails" "hold ps" "fails" "worst setup path"]
foreach {group options} $groups {
  set figures {}
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      result 0 "paths $group" "no $label path"
      lappend figures "" "" ""
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set violations 0
    if {$slack < 0} {
      set violations [llength [find_timing_paths {*}$options -path_delay $side -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]]
    }
    set startpoint [endpoint_name $worst startpoint]
    set endpoint [endpoint_name $worst endpoint]
    puts $csv [join [list $mode $corner $group $label [format %.1f $slack] $violations $startpoint $endpoint] ,]
    lappend figures [format %.1f $slack] $violations "$startpoint to $endpoint"

    set file [open $report a]
    puts $file "\n[string repeat = 80]\n$group, $label\n"
    close $file
    report_checks {*}$options -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $report
  }
  lassign $figures setup setup_fails setup_path hold hold_fails
  if {$setup ne "" && $hold ne ""} {
    note "paths $group" "setup $setup ps ($setup_fails failing), hold $hold ps ($hold_fails failing)"
  }
  lappend lines [format "%-16s %12s %6s %12s %6s  %s" $group $setup $setup_fails $hold $hold_fails $setup_path]
}
close $csv

# The whole design, for comparison with the groups
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    result 0 "$label slack" "no path is timed"
    continue
  }
  note "all paths" [format "%s WNS %s ps, %d violating endpoints" $label [picoseconds $worst] \
    [sta::endpoint_violation_count $side]]
}

set results [concat $results [list "" "Worst slack by group in ps, with the count of failing endpoints" \
  "Paths of each group in $report"] $lines]
finish "Flat paths by group, $mode mode, [string toupper $corner] corner"
