# A period that no path meets and a hold margin that no path meets (ps, fF)
create_clock -name clk -period 100 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 100 [get_ports a]
set_output_delay -clock clk 100 [get_ports z]
