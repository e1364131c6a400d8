# Top power grid: rails and straps for the top's own cells, M7 to M9 over everything,
# fed from bumps on M9
source flow/platform.tcl
source flow/top/settings.tcl
read_db $build_dir/2_2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 and M2 rails feed the top's cells through M5 and M6 straps. A pair every 5.4 um
# keeps the drop at the cells next to the banks near 1%, where 10.8 um gave over 2%.
# M7 to M9 run over the partitions and carry their current as well. The two top layers
# are wide (1.6 um) and dense (a pair every 5.4 um, 1.1 um apart, over the deck's 1 um
# for wide metal), and M9 holds the supply pins that the bumps land on. With a pair
# every 10.8 um the first routed top dropped 2.7% on each rail with the macros at the
# specification's power, against 2% for the top.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the kit's via arrays break the cut spacing rules (45 nm on V6 and V7, and
# the M8 to M9 spacing), so every connection there gets its cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Each partition brings its supply pins up on its own M6 straps, and the top's M7 straps
# cross them.
define_pdn_grid -name partitions -macro -cells {accel_lane accel_sum} -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Sample banks
# Their supply pins are M4 rails across the whole macro. Own M5 straps, 2.4 um apart,
# drop onto them on every bank, whatever the core grid's offset over it.
# The core grid gives way to them only within 1 um of a bank, half the rows' halo, so
# that a core M5 strap that lands at a row's first site next to a bank is kept. With
# the rows' halo, the strap next to u_bank7's east edge was cut over the bank's height
# and the rows there were fed from one side only, 5.4 um away: r06's worst static drop
# (2.9% on VDD at its clock and hold buffers, against 1.8% anywhere else).
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -halo 1.0
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_3_pdn.odb
