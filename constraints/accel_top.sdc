# Top constraints shared by both modes (ps, fF)

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sample banks have only a typical view, so they get 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Mode
# scan_en selects the scan input of every flop and opens every clock gate. It is held
# at 0 for functional timing and at 1 for shift timing.
set_case_analysis $scan_shift [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every budget counts from the mean clock arrival at the port registers. In the shift
# mode every port gets 20% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
if {$scan_shift} {
  set time_series_budget [expr {0.2 * $clk_period}]
  set candidate_budget [expr {0.2 * $clk_period}]
  set ahb_budget [expr {0.2 * $hclk_period}]
} else {
  set time_series_budget 350
  set candidate_budget 500
  set ahb_budget 900
}

# Time series in
set_input_delay {*}$core -max $time_series_budget [get_ports {ts_data[*] ts_valid}]
set_input_delay {*}$core -min 0 [get_ports {ts_data[*] ts_valid}]
set_output_delay {*}$core -max $time_series_budget [get_ports ts_ready]
set_output_delay {*}$core -min 0 [get_ports ts_ready]

# Candidates out
set_input_delay {*}$core -max $candidate_budget [get_ports cand_ready]
set_input_delay {*}$core -min 0 [get_ports cand_ready]
set_output_delay {*}$core -max $candidate_budget [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$core -min 0 [get_ports {cand_data[*] cand_valid}]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan
# Chains 0 to 7 shift on clk and chain 8 on hclk. scan_en reaches both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay

# Asynchronous resets
# rst_n and hresetn are sampled by two-flop synchronizers in their own domain, so only
# the wire to the first stage is bounded, and no hold check applies.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# The settings and status crossings hold their data stable from before the toggle is
# launched until it has been acknowledged or a reset has cleared the receiving side's
# handshake, and every control bit goes through a synchronizer. A fabric reset changes
# the settings' held data only once the fabric reset has come back from clk, after the
# core's side is cleared. A bound of one core period keeps the held data ahead of the toggle,
# which needs at least two periods of the receiving clock, and hold does not apply.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
