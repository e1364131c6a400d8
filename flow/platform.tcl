# ASAP7 views and session settings shared by every OpenROAD stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Corners
# The slow corner alone unless CORNERS names more (for example "ss ff").
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

suppress_message STA 1212
foreach corner $corners {
  set tag [string toupper $corner]
  set libs {}
  foreach vt {L R SL} {
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }

  # The SRAM has a typical view only. It is read at every corner and derated in the SDC.
  lappend libs $platform_dir/lib/NLDM/fakeram_256x64.lib

  # The top also reads the sample bank, typical only like the SRAM, and the hardened
  # partitions' timing models from VIEWS_DIR, one file per corner.
  if {[info exists ::env(VIEWS_DIR)]} {
    lappend libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib
    foreach partition {accel_lane accel_sum} {
      lappend libs $::env(VIEWS_DIR)/${partition}_$corner.lib
    }
  }

  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Physical views, read by the first stage only (later ones carry them in the database)
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x64.lef
if {[info exists ::env(VIEWS_DIR)]} {
  lappend lef_files $platform_dir/lef/fakeregfile_64x64.lef
  foreach partition {accel_lane accel_sum} {
    lappend lef_files $::env(VIEWS_DIR)/$partition.lef
  }
}

# Design settings once a netlist or database is loaded
# scan_en is left free in the flow, so that its tree is buffered and shift paths are
# repaired too. Reports that stand for the functional mode hold it at 0 again.
proc load_constraints {} {
  global platform_dir level
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
    set_dont_use [get_lib_cells */$pattern]
  }
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
}
