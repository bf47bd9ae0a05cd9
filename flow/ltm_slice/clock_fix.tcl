# Clock pin repair on the routed slice

# The tree builder left a few registers on a leaf buffer far from them (a timestamp register 110 um from
# its leaf, whose clock pin then missed sign-off's clock slew and port skew limits). Each register more
# than 40 um from its leaf moves to the nearest leaf buffer on the same branch, the same clock gate or
# none, that drives fewer than 32 pins. Only the nets whose pins change are routed again.
read_db $::env(CLOCK_FIX_START)
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 40.0]
set max_loads 32

# The clock gate ahead of a clock pin, "" on a free branch, or "other" behind any other cell
proc clock_gate_of {iterm} {
  while {true} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return other
    }
    set iterm [$inst findITerm A]
  }
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Leaf buffers: those that drive register clock pins
set clock_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  lappend clock_pins [list $pin $leaf]
  set leaves([$leaf getName]) $leaf
}
foreach name [array names leaves] {
  set leaf $leaves($name)
  set loads($name) [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
  set gate($name) [clock_gate_of [$leaf findITerm A]]
}

# Far registers
set moves {}
foreach entry $clock_pins {
  lassign $entry pin leaf
  set inst [$pin getInst]
  if {[distance $inst $leaf] <= $reach} {
    continue
  }
  set nearest ""
  foreach name [array names leaves] {
    set candidate $leaves($name)
    if {$gate($name) ne $gate([$leaf getName]) || $loads($name) >= $max_loads} {
      continue
    }
    set away [distance $inst $candidate]
    if {$nearest eq "" || $away < $best} {
      set nearest $candidate
      set best $away
    }
  }
  if {$nearest eq "" || $best >= [distance $inst $leaf]} {
    continue
  }
  lappend moves [list $pin $leaf $nearest]
  incr loads([$nearest getName])
  incr loads([$leaf getName]) -1
  puts [format "clock_fix: %s moves from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
    [expr {[distance $inst $leaf] / 1000.0}] [$nearest getName] [expr {$best / 1000.0}]]
}
if {[llength $moves] == 0} {
  puts "clock_fix: no register is more than 40 um from its leaf"
}

# Move, then route the changed nets again. Filler cells come out first, since with them in place the
# router finds no access point on some pins of untouched nets (DRT-1231).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move pin leaf nearest
  $pin disconnect
  $pin connect [[$nearest findITerm Y] getNet]
  foreach net [list [[$leaf findITerm Y] getNet] [[$nearest findITerm Y] getNet]] {
    if {[lsearch -exact $touched $net] < 0} {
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
puts "clock_fix: [llength $moves] registers moved, [llength $touched] nets routed again"

# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231). That net's
# wires are then removed as well, and the router runs again.
for {set attempt 1} {true} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/clock_fix_route_drc.rpt -verbose 1} message]} {
    break
  }
  # The error carries only its number, so the pin is read from this run's log.
  flush stdout
  set log [open $::env(LOG_DIR)/clock_fix.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 8 || [llength $found] == 0} {
    error "clock_fix: detailed route failed: $message"
  }
  set pin_name [lindex $found end]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  # Wires of neighbouring nets can cover the pin, so every net of the cells within 2 um is routed again.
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
  puts "clock_fix: no access point at $pin_name, $cleared nets around it routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
