# Routing markers left by the routed repair
# The routed repair's detailed route (timing_fix.tcl) ends with the markers that its passes did not clear in
# timing_fix_route_drc.rpt. On the top of 709bef7 it left 19 after 64 iterations: 18 M1 and M2 spacing
# markers and one M2 short, on clock gate nets of two stations and their neighbours, around the new hold
# buffers. This stage destroys the wires of every signal net that a marker names and routes them again on
# their guides, up to ROUTE_MARKERS_ATTEMPTS times; markers that still remain stop the flow.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/timing_fix_route_drc.rpt
set attempts [expr {[info exists ::env(ROUTE_MARKERS_ATTEMPTS)] ? $::env(ROUTE_MARKERS_ATTEMPTS) : 3}]

# {count signal_nets} of a detailed route's marker report
proc marker_nets {report block} {
  if {![file exists $report]} {
    error "route_markers: no marker report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all {violation type:} $text]
  set parsed 0
  set nets {}
  foreach {all sources} [regexp -all -inline {violation type: [^\n]+\n\s*srcs: ([^\n]*)\n} $text] {
    incr parsed
    foreach source [split [string trim $sources] " "] {
      if {![regsub {^net:} $source {} name] || $name in {VDD VSS}} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route_markers: no net $name, named by a marker"
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  if {$parsed != $count} {
    error "route_markers: $count markers in $report, $parsed of them read"
  }
  return [list $count $nets]
}

for {set attempt 1} {true} {incr attempt} {
  lassign [marker_nets $report $block] count nets
  puts "route_markers: $count markers, [llength $nets] signal nets named"
  if {$count == 0} {
    break
  }
  if {$attempt > $attempts} {
    error "route_markers: $count markers remain after $attempts routes"
  }
  if {![llength $nets]} {
    error "route_markers: $count markers name no signal net"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report -verbose 1
}
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
