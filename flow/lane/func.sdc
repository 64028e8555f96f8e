# Lane constraints, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is low in functional mode. The implementation flow sets SCAN_EN_FREE and leaves the
# port free, so that the shift paths through the scan inputs get hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Hold scan_en at 0: shift paths exist only in the shift mode, which has its own constraints
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load. Timing views are written without the driving cell, which
# write_timing_model would otherwise count into every arc of the view.
if {![info exists ::env(VIEW_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation of 5% on every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the banks by 10% each way, because their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets against the mean clock arrival at the lane's registers. Every port meets a register
# inside the lane at its pin and a register of the top across the bus channel, so each side gets
# half the cycle. The 20 ps input minimum is the clock-to-output of the driving register at FF.
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
