# Top timing views (ps, fF)

# Like the slice's views, these carry no driving cell, load or derate: the chip's constraints add them.
create_clock -name clk -period 888 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
