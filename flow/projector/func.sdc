# Projector constraints, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Stream clock
create_clock -name clk_noc -period 1250 [get_ports clk_noc]
set_clock_uncertainty 25 [get_clocks clk_noc]

# Scan enable is low in functional mode. The implementation flow sets SCAN_EN_FREE and leaves the
# port free, so that the shift paths through the scan inputs get hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Hold scan_en at 0: shift paths exist only in the shift mode, which has its own constraints
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation, and 10% on the slab macros, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drive and load. Timing views are written without the driving cell, which
# write_timing_model would otherwise count into every arc of the view.
if {![info exists ::env(VIEW_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Stream ports on clk_noc, against the mean clock arrival at the port registers
set noc_outside [at_mean_arrival clk_noc]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$noc_outside -max 500 $stream_inputs
set_input_delay {*}$noc_outside -min 0 $stream_inputs
set_output_delay {*}$noc_outside -max 625 $stream_outputs
set_output_delay {*}$noc_outside -min 0 $stream_outputs

# Scan ports: chains 0 and 1 are on clk_noc, the rest on clk_core. They carry nothing in this
# mode, so they get a nominal 10% of the period each way, and the tester's budgets are timed
# in the shift mode.
set core_outside [at_mean_arrival clk_core]
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 2} {$chain < $chains} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set noc_scan_in [get_ports {scan_in[0] scan_in[1]}]
set noc_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$noc_outside -max 125 $noc_scan_in
set_input_delay {*}$noc_outside -min 0 $noc_scan_in
set_output_delay {*}$noc_outside -max 125 $noc_scan_out
set_output_delay {*}$noc_outside -min 0 $noc_scan_out
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# A free scan enable only switches in the shift mode. It is bounded here by the shift period, so
# that repair spends no buffers on a 1 GHz path that never occurs, and it keeps its hold checks.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # Scan enable: it switches only between shift and capture, with the shift clock's period to settle
  set_max_delay 10000 -from [get_ports scan_en]
}

# Clock-domain crossings. The clocks are asynchronous but are not grouped, so that a crossing
# missing below is timed against the nearest edges of the two clocks and shows as a violation.
# Each crossing is bounded from launch to capture with the clock trees left out.
set input_write_sync [get_cells u_input_fifo*u_write_pointer_sync*stage1*]
set input_read_sync [get_cells u_input_fifo*u_read_pointer_sync*stage1*]
set output_write_sync [get_cells u_output_fifo*u_write_pointer_sync*stage1*]
set output_read_sync [get_cells u_output_fifo*u_read_pointer_sync*stage1*]

# Gray pointers into clk_core. A pointer bit that changes at one source edge must reach its
# synchronizer before a bit that changes at the next edge, so each bit's delay is bounded by half the
# shorter period, and the crossing check on the routed top holds the spread of launch and capture clock
# arrivals over one pointer's bits to the other half. The launch is named by its clock, because
# synthesis shares the top Gray bit with the binary count.
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk_noc] -to [concat $input_write_sync $output_read_sync]
# Gray pointers into clk_core: the first stage resolves metastability, so no hold check applies
set_false_path -hold -from [get_clocks clk_noc] -to [concat $input_write_sync $output_read_sync]

# Gray pointers into clk_noc: bounded as above, for the same reason
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk_core] -to [concat $input_read_sync $output_write_sync]
# Gray pointers into clk_noc: the first stage resolves metastability, so no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to [concat $input_read_sync $output_write_sync]

# Window-sent toggle of the output port into clk_core, one bit into its own synchronizer, bounded by
# the shorter period so that each flip reaches the drain arbiter's count within a few core cycles
set window_sent_sync [get_cells u_drain_arbiter*u_window_sent_sync*stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to $window_sent_sync
# Window-sent toggle: the first stage resolves metastability, so no hold check applies
set_false_path -hold -from [get_clocks clk_noc] -to $window_sent_sync

# Input FIFO storage, written on clk_noc and read through the mux on clk_core. An entry is read only
# after its pointer has crossed, and the bound keeps the data ahead of the pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_input_fifo*u_storage*value*] -to [get_clocks clk_core]
# Input FIFO storage: an entry is stable for the pointer's synchronizer delay before it is read, so no hold check applies
set_false_path -hold -from [get_cells u_input_fifo*u_storage*value*] -to [get_clocks clk_core]

# Output FIFO storage, written on clk_core and read on clk_noc: bounded as the input FIFO's
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_output_fifo*u_storage*value*] -to [get_clocks clk_noc]
# Output FIFO storage: an entry is stable for the pointer's synchronizer delay before it is read, so no hold check applies
set_false_path -hold -from [get_cells u_output_fifo*u_storage*value*] -to [get_clocks clk_noc]

# Reset pins, asynchronous to both clocks. The zero delays only give the timer an arrival at
# each pin, and the bounds below replace the clock relation on every path that they start.
set reset_ports [get_ports {core_rst_n noc_rst_n}]
set_input_delay 0 -clock clk_core $reset_ports
set_input_delay 0 -clock clk_noc $reset_ports -add_delay

# Core reset pin, asynchronous, into the first stages of its synchronizers in both domains
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset_*sync*stage1*}]
# Core reset pin: the synchronizers' first stages resolve metastability, so no hold check applies
set_false_path -hold -from [get_ports core_rst_n]

# Stream reset pin, asynchronous, into the first stages of its synchronizers in both domains
set_max_delay 1000 -ignore_clock_latency -from [get_ports noc_rst_n] -to [get_cells {u_noc_reset_sync*stage1* u_noc_reset_core_sync*stage1*}]
# Stream reset pin: the synchronizers' first stages resolve metastability, so no hold check applies
set_false_path -hold -from [get_ports noc_rst_n]
