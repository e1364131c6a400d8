# Views of a routed partition for the top: its abstract, or its timing model at the one
# corner loaded
source flow/platform.tcl
read_db $build_dir/6_final.odb

set views_dir $::env(VIEWS_OUT)
file mkdir $views_dir

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# Timing model
# write_timing_model counts a port's driving cell into every arc, which would hide hold
# at the top, so the partition's SDC is read here with its driver left out. One corner
# is loaded per session, or every model gets the slow corner's clock-to-output.
if {[llength $corners] != 1} {
  error "one corner per timing model, not $corners"
}
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
load_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${level}_$corners -cell_name $level $views_dir/${level}_$corners.lib
