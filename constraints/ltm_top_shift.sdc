# ltm_top, mode shift (ps, fF)

# Clocks
# Both clocks shift at 100 MHz; the register domain's own chain shifts on reg_clk.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# Scan shift: every chain shifts while scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# Port budgets, counted from the mean clock arrival at the registers
# Shift has no outside budgets of its own. Every port takes 30% of the period each way, so the
# chain ends are timed and the functional ports, which still reach the slices' arcs, stay
# constrained.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set port_budget 3000

# clk: scan chain ends, all but the register domain's chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $port_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $port_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# clk: event lanes, time and export
set core_inputs [get_ports {ev_valid[*] ev_queue[*] ev_class[*] ev_port[*] ev_sojourn[*] timestamp[*] exp_tready}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set export_outputs [get_ports {exp_tvalid exp_tdata[*] exp_tkeep[*] exp_tlast}]
set_output_delay {*}$core_outside -max $port_budget $export_outputs
set_output_delay {*}$core_outside -min 0 $export_outputs

# reg_clk: the register domain's chain and the register port
set_input_delay {*}$register_outside -max $port_budget [get_ports {scan_in[67]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$register_outside -max $port_budget [get_ports {scan_out[67]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[67]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max $port_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_output_delay {*}$register_outside -max $port_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs
