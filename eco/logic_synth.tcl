# The slice's synthesis up to technology mapping, its logic kept as generic gates

# The steps and settings are the flow's own (scripts/synth.tcl of the flow) until its ABC call. The
# netlist keeps the RTL's selects as gates, so that the patch can find the net that chooses the new logic.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_arguments [concat [env_var_or_empty SYNTH_ARGS] \
  "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"]
synth -flatten -run :fine {*}$synth_arguments
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_arguments

chformal -remove
delete t:\$print
renames -wire
opt -purge

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
splitnets
opt_clean -purge

write_verilog -noexpr -noattr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
