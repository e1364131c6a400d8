# Lane partition, functional mode, with a command that the budget reader does not know
set clock_period 1000
set scan_shift 0
create_clock -name clk -period $clock_period [get_ports clk]
set_input_transition 20 [all_inputs]
