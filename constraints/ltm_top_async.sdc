# ltm_top, asynchronous inputs and register port crossings, read after each mode's constraints (ps)

# Asynchronous resets
# rst_n and reg_rst_n come from outside with no clock. The input delay of 0 only makes their
# paths timed: each is bounded to one core period into its synchronizers' first stages, and has
# no hold check, which means nothing for an asynchronous edge.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay -ignore_clock_latency 888 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Register port crossings
# reg_clk and clk have no phase relation, so each crossing is bounded by a maximum delay that
# ignores clock latency, and has no hold check. The request and the acknowledge enter two-flop
# synchronizers, and are bounded to one core period so that a synchronizer's first stage sees
# them within one cycle of the faster clock.
set request_sync [get_pins {u_reg_port/u_request_sync/first*/D}]
set_max_delay -ignore_clock_latency 888 -from [get_cells {u_reg_port/request$*}] -to $request_sync
set_false_path -hold -from [get_cells {u_reg_port/request$*}] -to $request_sync
set ack_sync [get_pins {u_reg_port/u_ack_sync/first*/D}]
set_max_delay -ignore_clock_latency 888 -from [get_cells {u_reg_port/core_ack$*}] -to $ack_sync
set_false_path -hold -from [get_cells {u_reg_port/core_ack$*}] -to $ack_sync

# The held address and write data are loaded at the reg_clk edge that raises the request and are
# taken in the core two core cycles after the synchronizer's first stage sees it. Bounded to one
# core period, they settle well before that.
set held_request [get_cells {u_reg_port/hold_*}]
set_max_delay -ignore_clock_latency 888 -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The read data and error are loaded at the core edge that raises the acknowledge and are taken
# on reg_clk only after the acknowledge has passed its synchronizer, two reg_clk cycles later.
set held_response [get_cells {u_reg_port/core_rdata* u_reg_port/core_error*}]
set_max_delay -ignore_clock_latency 888 -from $held_response -to [get_clocks reg_clk]
set_false_path -hold -from $held_response -to [get_clocks reg_clk]
