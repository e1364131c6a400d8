# Clock of the small lane partition alone (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
