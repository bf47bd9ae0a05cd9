# Setup and hold repair of the routed slice against sign-off's extraction, after the clock trunk move and the
# trim of input hold buffers (timing_trim.tcl)
#
# Moving the trunk buffer (timing_fix.tcl) made its 268 registers about 60 ps earlier, as the tree builder had
# meant them. Global route's repairs had worked on the late clock, so paths into those registers lost setup and
# paths out of them lost hold: after the move sign-off read setup -25.4 ps at 5 endpoints and hold -25.0 ps at
# 42 at the fast corner (runs/slice_second_read_layout.rst). Here the resizer repairs setup, then hold, on
# sign-off's SPEF of each corner. Only new and resized cells move; the nets of their pins are routed again on new
# guides, every other wire stays, and the router's marker repair follows (eco/eco_steps.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_REPAIR_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. .. eco eco_steps.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(TIMING_REPAIR_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]

proc summary {tag} {
  puts "timing_repair: $tag: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
summary before
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
  puts "timing_repair: hold [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
  puts "timing_repair: setup [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getMaster]
}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin $::env(TIMING_REPAIR_SETUP_MARGIN)
summary "after setup repair"
repair_timing -hold -hold_margin $::env(TIMING_REPAIR_HOLD_MARGIN)
summary "after hold repair"

# New and resized cells move; every other cell stays.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {$before($name) ne [$inst getMaster]} {
    incr resized
  } else {
    continue
  }
  set ::movable($name) 1
  lappend changed $inst
}
legalize
check_placement
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "timing_repair: $added cells added, $resized resized, [llength $touched] nets routed again"

route_with_access timing_repair $::env(REPORTS_DIR)/timing_repair_route_drc.rpt $::env(LOG_DIR)/timing_repair.log
set left [fix_markers timing_repair $::env(REPORTS_DIR)/timing_repair_route_drc.rpt $::env(LOG_DIR)/timing_repair.log]
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/timing_repair_markers.odb
  error "timing_repair: detailed routing left $left markers"
}
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
