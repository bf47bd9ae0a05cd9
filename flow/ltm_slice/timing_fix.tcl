# Timing repair of the routed slice against sign-off's extraction: a clock trunk buffer moved to its loads, and
# nets near the slew limit split
#
# The first layout of the lowered macro row (runs/slice_second_read_layout.rst) missed sign-off in three ways:
# - Port skew: the trunk buffer clkbuf_2_3__f_clk_regs stood in bank 2's channel, 69 um from the centre of its
#   16 leaf buffers in the north-east, and its routed net made those leaves 120 to 150 ps slow at the slow
#   corner against about 50 ps elsewhere, so 13 port registers on them were clocked up to 57 ps after the port
#   registers' mean (the limit is 44.4 ps). Each buffer that drives clock buffers and stands more than
#   TIMING_FIX_TRUNK_REACH um from the centre of its loads moves to that centre, and its two nets are routed
#   again.
# - Slew: the far loads of a 60-load net reached 332 ps at the fast corner (limit 320). As in the slice ECO's
#   slew stage (eco/slice_slew_fix.tcl), each net with a pin within TIMING_FIX_SLEW_MARGIN ps of the limit gives
#   the loads beyond the median distance from its driver to a new buffer at their centre; a net of fewer than
#   four loads gives its farthest load to a buffer half way to it.
# - Setup at pc_ready, through that same net; the split takes its far loads off it.
# Only the moved and new cells move; the nets of their pins are routed again on new guides, every other wire
# stays, and the router's marker repair follows (eco/eco_steps.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_FIX_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. .. eco eco_steps.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(TIMING_FIX_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]

# Clock trunks: buffers that drive clock buffers, far from the centre of their loads
set trunk_moves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$buffers == 0 || $buffers != [llength $loads]} {
    continue
  }
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {round($sx / double([llength $loads]))}]
  set cy [expr {round($sy / double([llength $loads]))}]
  lassign [$inst getLocation] x y
  set away [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  if {$away > $::env(TIMING_FIX_TRUNK_REACH)} {
    lappend trunk_moves [list $inst $cx $cy $away]
  }
}
puts "timing_fix: [llength $trunk_moves] clock trunk buffers more than $::env(TIMING_FIX_TRUNK_REACH) um from\
  their loads' centre"

# Pins within the margin of the slew limit, read from the checker's own report (ps)
set limit $::env(TIMING_FIX_SLEW_LIMIT)
set margin $::env(TIMING_FIX_SLEW_MARGIN)
set_max_transition [expr {$limit - $margin}] [current_design]
set file $::env(RESULTS_DIR)/timing_fix_slew.txt
sta::redirect_file_begin $file
report_check_types -max_slew -violators -digits 2
sta::redirect_file_end
set handle [open $file]
set text [read $handle]
close $handle
set pins {}
foreach {all pin pin_limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
  lappend pins $pin
}
set pins [lsort -unique $pins]
set slew_nets {}
foreach pin $pins {
  lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set slew_nets [lsort -unique $slew_nets]
puts "timing_fix: [llength $pins] pins over [expr {$limit - $margin}] ps on [llength $slew_nets] nets"
if {[llength $slew_nets] > $::env(TIMING_FIX_SLEW_MAX_NETS)} {
  error "timing_fix: [llength $slew_nets] nets over the limit, more than TIMING_FIX_SLEW_MAX_NETS"
}
if {![llength $trunk_moves] && ![llength $slew_nets]} {
  puts "timing_fix: nothing to repair, the database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
array unset ::movable
set touched {}
proc touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $::touched $net] < 0} {
      lappend ::touched $net
    }
  }
}

foreach move $trunk_moves {
  lassign $move inst cx cy away
  $inst setPlacementStatus PLACED
  $inst setLocation $cx $cy
  set ::movable([$inst getName]) 1
  touch $inst
  puts [format "timing_fix: %s moves %.1f um to the centre of its loads (%.2f %.2f um)" [$inst getName] $away \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}

set master [lindex [get_lib_cells $::env(TIMING_FIX_SLEW_BUFFER)] 0]
set index 0
foreach name $slew_nets {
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
  if {$driver eq "" || ![llength $loads]} {
    error "timing_fix: net $name has no driver or no load"
  }
  lassign [[$driver getInst] getLocation] dx dy
  set by_distance {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set by_distance [lsort -real -index 0 $by_distance]
  # Four loads or more: the far half, with the buffer at its centre. Fewer: the farthest load alone, with the
  # buffer half way along, since there the slew comes from a long wire on a weak driver (a register's QN with
  # one load 63 um away reached 334 ps at the slow corner), and a buffer at the load would see the same slew.
  if {[llength $loads] >= 4} {
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
  } else {
    set far [lrange $by_distance end end]
  }
  set sx 0
  set sy 0
  set far_pins {}
  foreach entry $far {
    lassign $entry distance iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  if {[llength $loads] < 4} {
    set cx [expr {($cx + $dx / double($dbu)) / 2.0}]
    set cy [expr {($cy + $dy / double($dbu)) / 2.0}]
  }
  incr index
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  set result [insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $far_pins \
    -location [list $cx $cy] -buffer_name timing_fix_buffer_$index -net_name timing_fix_net_$index]
  # insert_buffer may append a number to the names that it is given
  set buffer "NULL"
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] && [string match timing_fix_buffer_${index}* [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} {
    error "timing_fix: no buffer inserted on $name ($result)"
  }
  set ::movable([$buffer getName]) 1
  touch $buffer
  puts [format "timing_fix: %s: %d of %d loads to %s at %.2f %.2f um" $name [llength $far] [llength $loads] \
    [$buffer getName] $cx $cy]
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
puts "timing_fix: [llength $touched] nets routed again"

route_with_access timing_fix $::env(REPORTS_DIR)/timing_fix_route_drc.rpt $::env(LOG_DIR)/timing_fix.log
set left [fix_markers timing_fix $::env(REPORTS_DIR)/timing_fix_route_drc.rpt $::env(LOG_DIR)/timing_fix.log]
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/timing_fix_markers.odb
  error "timing_fix: detailed routing left $left markers"
}
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
