# ltm_slice, mode func (ps, fF)

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan is off in functional operation; shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets, counted from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 450
set output_budget 450

# Event lanes
set event_inputs [get_ports {ev_valid[*] ev_queue[*] ev_class[*] ev_port[*] ev_sojourn[*]}]
set_input_delay {*}$outside -max $input_budget $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs

# Time, decay, reset and slice number from the station
set station_inputs [get_ports {timestamp[*] decay_tick rst_n slice_id[*]}]
set_input_delay {*}$outside -max $input_budget $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs

# Postcards
set_input_delay {*}$outside -max $input_budget [get_ports pc_ready]
set_input_delay {*}$outside -min 0 [get_ports pc_ready]
set postcard_outputs [get_ports {pc_valid pc_data[*]}]
set_output_delay {*}$outside -max $output_budget $postcard_outputs
set_output_delay {*}$outside -min 0 $postcard_outputs

# Register bus
set register_inputs [get_ports {rb_valid rb_write rb_addr[*] rb_wdata[*]}]
set_input_delay {*}$outside -max $input_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {rb_rvalid rb_rdata[*] rb_rerror}]
set_output_delay {*}$outside -max $output_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Scan chain ends, which carry captured data out in functional mode too
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
