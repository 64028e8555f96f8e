# Lane constraints, scan shift mode
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan_en at 1: every scan flop takes its scan input and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation of 5% on every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the banks by 10% each way, because their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Tester budgets of 30% of the shift cycle, from the mean clock arrival
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
