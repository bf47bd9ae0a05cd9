# Hold and slew repair on the routed top, against sign-off's extraction

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_FIX_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off's parasitics, one SPEF for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] \
    $::env(TIMING_FIX_SPEF)]
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Registers that slice outputs feed
# Flat timing read hold on these paths up to 19 ps worse than the slice's view does, because the view's
# early clock to output is the slice's late one less its spread, so they repair to 10 ps more margin. A
# pin's uncertainty replaces the clock's 8 ps.
set slice_outputs [get_pins -of_objects [get_cells g_slice*] -filter "direction == output"]
set slice_fed {}
foreach endpoint [all_fanout -from $slice_outputs -endpoints_only -flat] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
  if {[llength $clock_pin]} {
    lappend slice_fed $clock_pin
  }
}
set_clock_uncertainty -hold 18 $slice_fed
puts "timing_fix: [llength $slice_fed] registers fed by slice outputs hold 10 ps more"

puts "timing_fix: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Every cell of the routed top stays where it is: only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(TIMING_FIX_HOLD_MARGIN) -allow_setup_violations
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new and resized cells are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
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
puts "timing_fix: [llength $changed] cells added or resized, [llength $touched] nets routed again"

# The router can stop on a pin that has lost its access point (DRT-1231): the nets of the cells within
# 2 um of it are then routed again as well.
for {set attempt 1} {true} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/timing_fix_route_drc.rpt -verbose 1} message]} {
    break
  }
  flush stdout
  set log [open $::env(LOG_DIR)/timing_fix.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 8 || [llength $found] == 0} {
    error "timing_fix: detailed route failed: $message"
  }
  regexp {^(.*)/([^/]+)$} [lindex $found end] -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 2.0]
  set cleared 0
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
        [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts "timing_fix: no access point at [lindex $found end], $cleared nets around it routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
