# Routing of the patched and placed slice, then fill

read_db $::env(RESULTS_DIR)/5_eco_place.odb
source [file join [file dirname [info script]] eco_steps.tcl]
route_again $::env(REPORTS_DIR)/eco_route_drc.rpt

filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_place.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/5_eco_place.sdc $::env(RESULTS_DIR)/6_final.sdc
