# Slice timing views (ps, fF)

# The views carry no driving cell, load or derate: the top's constraints add those to the
# slice's arcs, and a driving cell here would be counted twice (once inside every arc).
create_clock -name clk -period 888 [get_ports clk]
