# Threshold swaps on the routed top, against sign-off's extraction: a repair that changes no wire

# ASAP7's LVT and SLVT cells of one name have the same outline and the same pin shapes (this script checks
# each pair before it swaps), so a cell can take the faster threshold on the routed database without any
# routing: only the GDS is written again. Run top-I's base database missed setup by 4.5 ps on 4 endpoints
# and the slew limit by 3.5 ps on 2 pins, each behind an LVT cell. The stage swaps, one cell a path at a
# time, the LVT cell of largest delay on each path that misses setup by less than the margin, and the LVT
# driver of each net with a pin over the slew limit less the margin; a swap that leaves a hold miss is taken
# back. What it cannot close is left to the routed repair (timing_fix.tcl), which starts from its result.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_FIX_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] \
    $::env(TIMING_FIX_SPEF)]
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set ::margin_port_hold 0
set ::margin_slice_hold 0
# Hold into the slices keeps 28 ps beyond the views' reading for flat timing (margins.tcl), so that no swap
# takes it back; the flat reading was 22 to 24 ps worse than the views'.
set ::margin_slice_input_hold 28
source $::env(TOP_FLOW_DIR)/margins.tcl
set_propagated_clock [all_clocks]

set setup_margin $::env(VT_FIX_SETUP_MARGIN)
set slew_limit [expr {320.0 * (1.0 - $::env(TIMING_FIX_SLEW_MARGIN) / 100.0)}]

# The SLVT twin of an LVT cell, if its outline and every pin shape are the same
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The twin of another threshold (from and to are the name's suffixes), if its outline and every pin shape are
# the same
proc twin {inst from to} {
  set master [$inst getMaster]
  if {![regsub "_ASAP7_75t_$from\$" [$master getName] "_ASAP7_75t_$to" name]} {
    return ""
  }
  set twin [$::db findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] ||
      [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

proc faster_twin {inst} {
  return [twin $inst L SL]
}

# Clock tree cells keep their threshold: the tree was balanced with them.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [expr {[$inst findITerm CLK] ne "NULL" && [string match ICG* [[$inst getMaster] getName]]}]
}

set swaps {}
proc swap {inst} {
  set twin [faster_twin $inst]
  if {$twin eq "" || [on_clock $inst] || [dict exists $::swaps [$inst getName]]} {
    return 0
  }
  dict set ::swaps [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $twin
  return 1
}

puts "vt_fix: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup: the LVT cell of largest delay on each path below the margin, in rounds until none is left
set hold_swaps {}
proc setup_swaps {margin} {
  global swaps
  set total 0
  for {set round 0} {$round < 100} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    set progress 0
    foreach path $paths {
      set best ""
      set best_delay -1
      set previous_arrival ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$previous_arrival eq "" ? 0 : $arrival - $previous_arrival}]
        set previous_arrival $arrival
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$delay > $best_delay && [faster_twin $inst] ne "" && ![on_clock $inst] &&
            ![dict exists $swaps [$inst getName]] && ![dict exists $::hold_swaps [$inst getName]]} {
          set best $inst
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        set swapped [swap $best]
        incr progress $swapped
        incr total $swapped
      }
    }
    if {!$progress} {
      break
    }
  }
  return $total
}
setup_swaps $setup_margin
puts "vt_fix: [dict size $swaps] cells swapped for setup"

# Slew: the driver of each net with a pin over the limit less the margin. The design's limit is lowered to
# that for the report, which then lists the pins.
set slew_swaps 0
set_max_transition $slew_limit [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm ne "NULL"} {
      incr slew_swaps [swap [$iterm getInst]]
    }
  }
}
set_max_transition 320 [current_design]
puts "vt_fix: $slew_swaps drivers swapped for slew"

# A swap on a path that then misses hold is taken back.
set reverted 0
for {set round 0} {$round < 10 && [sta::worst_slack_cmd min] < 0} {incr round} {
  set found 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $swaps $name]} {
        $inst swapMaster [$db findMaster [dict get $swaps $name]]
        dict unset swaps $name
        incr reverted
        incr found
      }
    }
  }
  if {!$found} {
    break
  }
}
puts "vt_fix: $reverted swaps taken back for hold, [dict size $swaps] kept"

# Hold: the paths that miss hold by less than VT_FIX_HOLD_MARGIN after the swaps above. On each, the data
# path's SLVT cell of largest delay takes its LVT twin, which is slower. Where the data path has none, as on the
# input ports, whose paths are a hold buffer and an input buffer, both LVT already, the leaf buffer that clocks
# the capturing register takes its SLVT twin, which clocks that leaf's registers a few ps earlier; that moves
# no wire and keeps the tree's shape. A round after which setup misses takes back its swaps on the missing
# setup paths if setup swaps on those paths cannot meet them.
set hold_margin $::env(VT_FIX_HOLD_MARGIN)

# The buffer or gate that drives the clock pin of the register of pin, or "" where pin is on no register
proc leaf_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach driver [[$clock getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

# The cell that drives the clock input of a clock cell (a clock gate's CLK, a buffer's only input), or ""
proc clock_parent {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {$input ne ""} {
          return ""
        }
        set input $iterm
      }
    }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    return ""
  }
  foreach driver [[$input getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

# The buffers of the clock path of the register of pin, from its leaf up, at most six, and none that also
# clocks a port's reference register (sign-off's ports count from one register's clock pin, so a buffer above
# it would move both ends of a port path)
proc clock_buffers {pin} {
  set buffers {}
  set inst [leaf_driver $pin]
  while {$inst ne "" && [llength $buffers] < 6 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
         ![dict exists $::reference_buffers [$inst getName]]} {
    lappend buffers $inst
    set inst [clock_parent $inst]
  }
  return $buffers
}

# Every clock cell above the ports' reference registers
set reference_buffers {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  for {set inst [leaf_driver $pin]} {$inst ne ""} {set inst [clock_parent $inst]} {
    dict set reference_buffers [$inst getName] 1
  }
}
if {![dict size $reference_buffers]} {
  error "vt_fix: no clock cell above the ports' reference registers"
}
puts "vt_fix: [dict size $reference_buffers] clock cells above the ports' reference registers keep their threshold"

# The cells of a path's data path, and the leaf drivers of its start and end registers
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL"} {
      lappend names [[$iterm getInst] getName]
    }
  }
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set leaf [leaf_driver $pin]
    if {$leaf ne ""} {
      lappend names [$leaf getName]
    }
  }
  return $names
}

set hold_rejected {}
set hold_reverted 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  set round_swaps {}
  foreach path $paths {
    set best ""
    set best_delay -1
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$previous_arrival eq "" ? 0 : $arrival - $previous_arrival}]
      set previous_arrival $arrival
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$delay > $best_delay && [twin $inst SL L] ne "" && ![on_clock $inst] &&
          ![dict exists $hold_swaps [$inst getName]] && ![dict exists $swaps [$inst getName]] &&
          ![dict exists $hold_rejected [$inst getName]]} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      set to [twin $best SL L]
    } else {
      set best ""
      foreach buffer [clock_buffers [get_property $path endpoint]] {
        if {![dict exists $hold_swaps [$buffer getName]] && ![dict exists $hold_rejected [$buffer getName]] &&
            [twin $buffer L SL] ne ""} {
          set best $buffer
          break
        }
      }
      if {$best eq ""} {
        continue
      }
      set to [twin $best L SL]
    }
    dict set hold_swaps [$best getName] [[$best getMaster] getName]
    dict set round_swaps [$best getName] 1
    $best swapMaster $to
  }
  if {![dict size $round_swaps]} {
    break
  }
  # A setup miss that the round made is first met by the setup swaps, if it can be.
  if {[sta::worst_slack_cmd max] < 0} {
    foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -slack_max 0] {
      puts "vt_fix: hold round $round leaves setup [format %.1f [get_property $path slack]] ps at\
        [get_full_name [get_property $path endpoint]] from [get_full_name [get_property $path startpoint]]"
    }
    puts "vt_fix: hold round $round, [setup_swaps 0] cells swapped for setup"
  }
  if {[sta::worst_slack_cmd max] < 0} {
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach name [path_cells $path] {
        if {[dict exists $round_swaps $name] && [dict exists $hold_swaps $name]} {
          set inst [$block findInst $name]
          $inst swapMaster [$db findMaster [dict get $hold_swaps $name]]
          dict unset hold_swaps $name
          dict set hold_rejected $name 1
          incr hold_reverted
        }
      }
    }
  }
  puts "vt_fix: hold round $round, [dict size $round_swaps] swaps, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}
puts "vt_fix: [dict size $hold_swaps] cells swapped for hold, $hold_reverted taken back for setup"
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
  puts "vt_fix: hold [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]\
    from [get_full_name [get_property $path startpoint]]"
}
dict for {name old} $hold_swaps {
  dict set swaps $name $old
}

puts "vt_fix: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
set ok [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
set file [open $::env(RESULTS_DIR)/vt_fix.txt w]
puts $file "swapped [dict size $swaps]"
dict for {name old} $swaps {
  puts $file "$name $old"
}
close $file
set status [expr {$ok && [sta::max_slew_violation_count] == 0 ? "met" : "missed"}]
puts "vt_fix: setup, hold and slew $status"
set file [open $::env(RESULTS_DIR)/vt_fix.status w]
puts $file $status
close $file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
