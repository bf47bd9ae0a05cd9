# Timing repair of the routed slice ECO, against sign-off's extraction of it

# The ECO's placement stage repaired timing without parasitics on the patch's new nets (they have none until
# they are routed), and the routed ECO then read -84.5 ps of setup at the slow corner. This stage reads
# sign-off's SPEF of the routed ECO at each corner and repairs slew, setup and hold. A cell of the signed-off
# slice may only take a threshold twin of the same outline and pins, so none of them moves, and no register
# changes, which keeps the clock and scan enable nets as routed. Only the nets of the patch's own new and
# resized cells are routed again.
#
# Two earlier forms of this stage failed. With every cell free and the nets of the changed cells routed
# again, resized registers took their clock and scan enable nets along; detailed routing stopped three times
# at pins without access points and ended with 655 markers. Routing the whole slice again instead gave 0
# markers, but its new wires moved the patch's long nets so far that sign-off read -280 ps of setup where
# this stage had repaired to +6.9 ps, and 4 resized cells of the signed-off slice had moved.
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
# The signed-off slice's cells, which ECO_START_CELLS names
set start_cells [dict create]
set file [open $::env(ECO_START_CELLS)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $file
# The global router follows each change from here (a resize without it stopped in grt::addDirtyNet).
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# A cell of the signed-off slice keeps its place, so it may only change to a master of the same outline and
# pin shapes (a threshold twin), and a register keeps its master, so that its clock and scan enable nets stay
# as routed. Any other change the repair made to such a cell is taken back. (Holding these cells with
# dont_touch instead stops the resizer where it buffers a net that reaches one of them: RSZ-3006.)
proc same_pins {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach master [list $first $second] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend both [lsort $shapes]
  }
  return [expr {[lindex $both 0] eq [lindex $both 1]}]
}
proc revert_start_changes {} {
  upvar #0 start_cells start_cells before before block block
  set reverted 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || ![dict exists $before $name]} {
      continue
    }
    set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    set new [$inst getMaster]
    if {$old eq $new} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [$old getName]] || ![same_pins $old $new]} {
      $inst swapMaster $old
      incr reverted
    } else {
      incr swapped
    }
  }
  puts "slice_timing: $reverted changes to cells of the signed-off slice taken back, $swapped threshold swaps kept"
}

repair_design -slew_margin 10 -verbose
revert_start_changes
# Sizing and threshold swaps first, then buffering; each round's changes to the signed-off slice's cells that
# move or reconnect them are taken back before the next.
for {set round 0} {$round < 3} {incr round} {
  if {$round == 0} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin $::env(ECO_TIMING_MARGIN)
  } else {
    repair_timing -setup -skip_buffer_removal -setup_margin $::env(ECO_TIMING_MARGIN)
  }
  revert_start_changes
  report_worst_slack -max -digits 1
  if {[sta::worst_slack_cmd max] >= 0} {
    break
  }
}
repair_timing -hold -hold_margin 2
revert_start_changes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only cells that are not the signed-off slice's move and have their nets routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] &&
      (![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName])} {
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
puts "slice_timing: [llength $changed] cells added or resized, $moved cells of the ECO's start moved by legalization"

# Routing of the nets of new and resized cells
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
puts "slice_timing: [llength $touched] nets routed again"

# The router can stop on a pin that has lost its access point (DRT-1231): the nets of the cells within
# 2 um of it are then routed again as well.
for {set attempt 1} {true} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/slice_timing_route_drc.rpt -verbose 1} message]} {
    break
  }
  flush stdout
  set log [open $::env(LOG_DIR)/slice_timing.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 8 || [llength $found] == 0} {
    error "slice_timing: detailed route failed: $message"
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
  puts "slice_timing: no access point at [lindex $found end], $cleared nets around it routed again"
}
# The route must be clean: a marker left by detailed routing stops the stage.
set report [open $::env(REPORTS_DIR)/slice_timing_route_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers > 0} {
  error "slice_timing: detailed routing left $markers markers"
}
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
