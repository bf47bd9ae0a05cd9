# Last hold repair of the slice ECO, on the slew stage's routed result against sign-off's extraction of it
#
# The timing stage repairs hold with a 2 ps margin on global-route parasitics of the new wires and then routes
# every net again on its guides, and the routed wires move the slack: on the ECO of the trim round's slice,
# sign-off read hold -0.68 ps at the fast corner at one scan input, g_bank[3].histogram_bank.fetch_forced/SI,
# from g_bank[2].collision_queue.entry[1][7] (runs/slice_second_read_layout.rst, Slice ECO of the trim round).
# Here the resizer repairs hold to ECO_HOLD_FIX_MARGIN (ps) on sign-off's SPEF of each corner, without
# breaking setup; only the new cells move, the nets of their pins are routed again on new guides, every other
# wire stays, and the router's marker repair follows (eco/eco_steps.tcl). With no endpoint under the margin the
# database is written unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_HOLD_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_steps.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(ECO_HOLD_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_HOLD_FIX_MARGIN)
proc summary {tag} {
  puts "slice_hold_fix: $tag: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
summary before
set paths [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
  puts "slice_hold_fix: hold [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]\
    from [get_full_name [get_property $path startpoint]]"
}
if {[llength $paths] == 0} {
  puts "slice_hold_fix: no endpoint under $margin ps of hold, the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getMaster]
}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_timing -hold -hold_margin $margin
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
  puts "slice_hold_fix: [expr {[info exists before($name)] ? {resized} : {added}}] $name ([[$inst getMaster] getName])"
}
if {[llength $changed] == 0} {
  error "slice_hold_fix: endpoints under $margin ps of hold and no repair"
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
puts "slice_hold_fix: $added cells added, $resized resized, [llength $touched] nets routed again"

route_with_access slice_hold_fix $::env(REPORTS_DIR)/slice_hold_fix_route_drc.rpt $::env(LOG_DIR)/slice_hold_fix.log
set left [fix_markers slice_hold_fix $::env(REPORTS_DIR)/slice_hold_fix_route_drc.rpt $::env(LOG_DIR)/slice_hold_fix.log]
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/slice_hold_fix_markers.odb
  error "slice_hold_fix: detailed routing left $left markers"
}
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
