# Top abstract for chip integration: the LEF, or one corner's Liberty, from the final top database

set design ltm_top
set database $::env(VIEW_ODB)
set out_dir $::env(TOP_VIEW_OUT)
file mkdir $out_dir

if {$::env(VIEW_CORNER) eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# One corner per session, because with several corners loaded every view gets the slow corner's clock to
# output. The slices are read as their own views of the same corner.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$corner eq "typical"} {
  set libraries $::env(TYPICAL_LIB_FILES)
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef [file rootname $database].spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
