# Slew repair of the slice ECO after its touch-up: a buffer for the far loads of each net over the limit
#
# The eighth form's routing left one signed-off net, net4639 (65 loads from place4640, a BUFx6f), at 0.331 ns
# of slew at its far loads against sign-off's 0.32 ns. A threshold swap of the driver gave 0.321 ns, and
# faster loads made it worse (their inputs load it more); runs/slice_eco.rst. Here each such net keeps its
# near loads, and the loads beyond the median distance from the driver move to a new buffer at their
# centre. Only the new buffer moves; the nets of its pins are routed again on new guides, every other wire
# stays, and the router's marker repair follows (eco/eco_steps.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SLEW_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_steps.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(ECO_SLEW_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Pins over the limit less the margin, read from the checker's own report (ps)
proc slew_violators {threshold} {
  set file $::env(RESULTS_DIR)/slew_check.txt
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators -digits 2
  sta::redirect_file_end
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {all pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set limit $::env(ECO_SLEW_LIMIT)
set margin $::env(ECO_SLEW_MARGIN)
# Tighten the limit by the margin, so that the check reports the pins within the margin too
set_max_transition [expr {$limit - $margin}] [current_design]
set pins [slew_violators [expr {$limit - $margin}]]
puts "slice_slew_fix: [llength $pins] pins over [expr {$limit - $margin}] ps before"
set nets {}
foreach pin $pins {
  set net [get_nets -of_objects [get_pins $pin]]
  lappend nets [get_full_name $net]
}
set nets [lsort -unique $nets]
if {[llength $nets] > $::env(ECO_SLEW_MAX_NETS)} {
  error "slice_slew_fix: [llength $nets] nets over the limit, more than ECO_SLEW_MAX_NETS"
}
# With no net to repair the database stays as it is: the router, run on a design with nothing to route, still
# destroys and routes again every net with a pin that it finds no access point for (a rebuild of the ECO
# re-routed _03887_ and net5115 that way; runs/release.rst).
if {![llength $nets]} {
  puts "slice_slew_fix: no net to repair, the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set master [lindex [get_lib_cells $::env(ECO_SLEW_BUFFER)] 0]
set touched {}
set index 0
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    error "slice_slew_fix: net $name has no driver or too few loads to split"
  }
  lassign [[$driver getInst] getLocation] dx dy
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set by_distance [lsort -real -index 0 $by_distance]
  set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
  set sx 0
  set sy 0
  set far_pins {}
  foreach entry $far {
    lassign $entry distance iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    # The database's names escape their brackets, as a pattern of get_pins wants them
    lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set dbu [$block getDbUnitsPerMicron]
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  incr index
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  set result [insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $far_pins \
    -location [list $cx $cy] -buffer_name slew_fix_buffer_$index -net_name slew_fix_net_$index]
  # insert_buffer may append a number to the names that it is given
  set buffer "NULL"
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] && [string match slew_fix_buffer_${index}* [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} {
    error "slice_slew_fix: no buffer inserted on $name ($result)"
  }
  set ::movable([$buffer getName]) 1
  puts "slice_slew_fix: $name: [llength $far] of [llength $loads] loads to [$buffer getName] at\
    [format {%.2f %.2f} $cx $cy] um"
  foreach iterm [$buffer getITerms] {
    set bnet [$iterm getNet]
    if {$bnet ne "NULL" && [$bnet getSigType] ni {POWER GROUND} && [lsearch -exact $touched $bnet] < 0} {
      lappend touched $bnet
    }
  }
}
legalize
check_placement
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "slice_slew_fix: [llength $touched] nets routed again"

set_thread_count $::env(ECO_ROUTE_THREADS)
route_with_access slice_slew_fix $::env(REPORTS_DIR)/slice_slew_fix_route_drc.rpt $::env(LOG_DIR)/slice_slew_fix.log
set left [fix_markers slice_slew_fix $::env(REPORTS_DIR)/slice_slew_fix_route_drc.rpt $::env(LOG_DIR)/slice_slew_fix.log]
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/slice_slew_fix_markers.odb
  error "slice_slew_fix: detailed routing left $left markers"
}
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
