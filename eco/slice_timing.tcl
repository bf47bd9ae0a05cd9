# Timing repair of the routed slice ECO, against sign-off's extraction of it

# The ECO's placement stage repaired timing without parasitics on the patch's new nets (they have none until
# they are routed), and the routed ECO then read -84.5 ps of setup at the slow corner. This stage reads
# sign-off's SPEF of the routed ECO at each corner, repairs setup and hold by sizing first and buffering only
# where sizing is not enough, legalizes the changed cells with every other cell locked, and routes the slice
# again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_steps.tcl]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(ECO_TIMING_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "slice_timing: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
# The global router follows each change from here (a resize without it stopped in grt::addDirtyNet).
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Sizing and threshold swaps change no connection and add no cell; buffers come only in the second pass.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin $::env(ECO_TIMING_MARGIN) -verbose
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::env(ECO_TIMING_MARGIN) -verbose
}
repair_timing -hold -hold_margin 2 -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    set ::movable($name) 1
    lappend changed $inst
  }
}
legalize
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "slice_timing: [llength $changed] cells added or resized, $moved of the start's cells moved by legalization"

# Routing. An incremental route of the nets of the changed cells (the 24 cells, their 64 nets and, after
# three stops at pins without access points, 355 nets around those pins) ended with 655 shorts and spacing
# markers spread over the whole slice, so the slice is routed again in full, as the ECO's layout stage
# routes it, from a new global route.
global_route -end_incremental
route_again $::env(REPORTS_DIR)/slice_timing_route_drc.rpt
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
