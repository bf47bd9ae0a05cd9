# ltm_top, mode func (ps, fF)

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan is off in functional operation; shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# clk: event lanes, straight into the slices
set event_inputs [get_ports {ev_valid[*] ev_queue[*] ev_class[*] ev_port[*] ev_sojourn[*]}]
set_input_delay {*}$core_outside -max 356 $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs

# clk: time and export ready
set late_inputs [get_ports {timestamp[*] exp_tready}]
set_input_delay {*}$core_outside -max 444 $late_inputs
set_input_delay {*}$core_outside -min 0 $late_inputs

# clk: export stream
set export_outputs [get_ports {exp_tvalid exp_tdata[*] exp_tkeep[*] exp_tlast}]
set_output_delay {*}$core_outside -max 489 $export_outputs
set_output_delay {*}$core_outside -min 0 $export_outputs

# clk: scan chain ends, which carry captured data in functional mode too. The slices' chains and
# the top's first three are on clk and take the event lanes' budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 356 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 356 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 2250 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$register_outside -max 2250 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# reg_clk: the top's register domain chain, beside the register port and on its budget
set_input_delay {*}$register_outside -max 2250 [get_ports {scan_in[67]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$register_outside -max 2250 [get_ports {scan_out[67]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[67]}]
