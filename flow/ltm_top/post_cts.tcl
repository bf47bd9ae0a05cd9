# Clock skew trim, then timing repair against the built tree

# The tree builder puts the clock gates on the slices' branch, which it pulls ahead of the registers'
# branch by the slices' internal latency, and its register tree along the thin spine spread the free
# registers of one station over 100 ps. Both showed up as thousands of hold buffers in the spine. Each
# leaf of the tree (a clock gate or the last buffer ahead of a group of registers) whose registers are
# early at the slow corner gets a chain of buffers ahead of its clock input, which moves them to the
# registers' median arrival.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hooks are sourced inside a proc, so what the procs below share is global.
set ::trim_block [ord::get_db_block]
set ::trim_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trim_count 0

# The clock gate ahead of a register's clock pin, "" on a free branch, or "other" behind any other cell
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

# {clock {leaf mean_ps}} at the slow corner, and the registers' median arrival of each clock, the slices
# left out
proc leaf_arrivals {} {
  set times {}
  set all {}
  dict for {clock pins} [::clock_arrival::latencies ltm_slice] {
    dict for {pin corners} $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf [$driver getInst]
      set time [expr {[lindex [dict values $corners] 0] * 1e12}]
      dict lappend times $clock [$leaf getName] $time
      dict lappend all $clock $time
    }
  }
  set means {}
  dict for {clock leaves} $times {
    dict for {leaf values} $leaves {
      dict set means $clock $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set sorted [lsort -real [dict get $all $clock]]
    dict set means $clock "" [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  return $means
}

# The input pin of a leaf: the clock pin of a clock gate, the input of a buffer
proc leaf_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

proc insert_trim_buffers {leaf count} {
  set leaf_inst [$::trim_block findInst $leaf]
  lassign [$leaf_inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [leaf_input $leaf_inst]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $::trim_block $::trim_master "clkbuf_skew_trim_$::trim_count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set trimmed [odb::dbNet_create $::trim_block "clknet_skew_trim_$::trim_count"]
    $trimmed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $trimmed
    $input connect $trimmed
    incr ::trim_count
  }
}

# Far registers
# In run top-H the tree builder made leaf clkbuf_leaf_7_clk_regs, at x = 500 um, drive 25 registers spread
# from x = 360 to 667 um along the spine, and their clock pins missed sign-off's clock slew limit (264.7 ps
# against 60). Each register more than 40 um from its leaf buffer moves to the nearest leaf buffer with
# fewer than 32 loads on the same branch (the same clock gate or none), as the slice's clock pin repair
# does on the routed slice. The late-leaf and trim steps below then see the moved registers.
proc far_register_moves {reach_um max_loads} {
  set reach [ord::microns_to_dbu $reach_um]
  set clock_pins {}
  array set leaves {}
  foreach inst [$::trim_block getInsts] {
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
  set moved 0
  foreach entry $clock_pins {
    lassign $entry pin leaf
    set inst [$pin getInst]
    set away [manhattan $inst $leaf]
    if {$away <= $reach} {
      continue
    }
    set nearest ""
    foreach name [array names leaves] {
      set candidate $leaves($name)
      if {$gate($name) ne $gate([$leaf getName]) || $loads($name) >= $max_loads} {
        continue
      }
      set distance [manhattan $inst $candidate]
      if {$nearest eq "" || $distance < $best} {
        set nearest $candidate
        set best $distance
      }
    }
    if {$nearest eq "" || $best >= $away} {
      puts [format "post_cts: %s stays %.1f um from %s: no nearer leaf" [$inst getName] [expr {$away / 1000.0}] \
        [$leaf getName]]
      continue
    }
    $pin disconnect
    $pin connect [[$nearest findITerm Y] getNet]
    incr loads([$nearest getName])
    incr loads([$leaf getName]) -1
    incr moved
    puts [format "post_cts: %s moves from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
      [expr {$away / 1000.0}] [$nearest getName] [expr {$best / 1000.0}]]
  }
  return $moved
}

proc manhattan {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

puts "post_cts: [far_register_moves 40.0 32] registers moved to a nearer leaf"
estimate_parasitics -placement

# Head branch delay
# The head's branch (pre_cts.tcl) is built short. A chain of buffers ahead of its root brings the head's
# median register to the spine's, in two passes: one at an assumed 20 ps a buffer, one at the measured step.
proc branch_medians {} {
  set head {}
  set spine {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match g_station* [get_full_name $pin]]} {
      lappend spine $arrival
    } else {
      lappend head $arrival
    }
  }
  if {![llength $head] || ![llength $spine]} {
    error "post_cts: no head or no spine registers on clk"
  }
  set head [lsort -real $head]
  set spine [lsort -real $spine]
  return [list [lindex $head [expr {[llength $head] / 2}]] [lindex $spine [expr {[llength $spine] / 2}]]]
}

lassign [branch_medians] head_before spine_median
set head_step 20.0
set head_count [expr {max(0, int(($spine_median - $head_before) / $head_step + 0.5))}]
insert_trim_buffers clkbuf_head $head_count
estimate_parasitics -placement
lassign [branch_medians] head_middle spine_median
if {$head_count > 0} {
  set head_step [expr {max(5.0, ($head_middle - $head_before) / $head_count)}]
  set more [expr {int(($spine_median - $head_middle) / $head_step + 0.5)}]
  if {$more > 0} {
    insert_trim_buffers clkbuf_head $more
    incr head_count $more
  }
}
estimate_parasitics -placement
lassign [branch_medians] head_after spine_median
puts [format "post_cts: head branch %d buffers, head median %.1f ps before, %.1f ps after, spine median %.1f ps" \
  $head_count $head_before $head_after $spine_median]

# Late leaves. The tree builder hung a few free leaves on branches 100 to 300 um away (a leaf in the head
# region on a branch from the west half of the spine), and the long-wire repair then added buffers on the
# way, which left their registers up to 200 ps late. Each free leaf buffer more than 30 ps behind the
# median is moved onto the parent net of the nearest free leaf that is on time, within 250 um, and the
# buffers left without loads are removed.
set lateness 30.0
set on_time 15.0
set reach [ord::microns_to_dbu 250.0]
set moved 0
set arrivals [leaf_arrivals]
dict for {clock leaves} $arrivals {
  set median [dict get $leaves ""]
  set good {}
  set late {}
  dict for {leaf mean} $leaves {
    if {$leaf eq ""} {
      continue
    }
    set leaf_inst [$::trim_block findInst $leaf]
    if {![string match BUF* [[$leaf_inst getMaster] getName]] || [clock_gate_of [$leaf_inst findITerm A]] ne ""} {
      continue
    }
    if {abs($mean - $median) <= $on_time} {
      lappend good $leaf_inst
    } elseif {$mean > $median + $lateness} {
      lappend late $leaf_inst
    }
  }
  foreach leaf_inst $late {
    lassign [$leaf_inst getLocation] x y
    set nearest ""
    foreach candidate $good {
      lassign [$candidate getLocation] good_x good_y
      set distance [expr {abs($good_x - $x) + abs($good_y - $y)}]
      if {$distance <= $reach && ($nearest eq "" || $distance < $best)} {
        set nearest $candidate
        set best $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set input [$leaf_inst findITerm A]
    $input disconnect
    $input connect [[$nearest findITerm A] getNet]
    incr moved
  }
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$::trim_block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "post_cts: $moved late leaves moved beside a leaf on time, $removed clock buffers without loads removed"
estimate_parasitics -placement

# First pass at an assumed 15 ps a buffer, the second at each leaf's measured step
set before [leaf_arrivals]
set step_guess 15.0
dict for {clock leaves} $before {
  set target [dict get $leaves ""]
  dict for {leaf mean} $leaves {
    if {$leaf ne "" && $mean < $target - $step_guess / 2} {
      set added($leaf) [expr {min(12, int(($target - $mean) / $step_guess + 0.5))}]
      insert_trim_buffers $leaf $added($leaf)
    }
  }
}
estimate_parasitics -placement
set middle [leaf_arrivals]
dict for {clock leaves} $middle {
  set target [dict get $before $clock ""]
  dict for {leaf mean} $leaves {
    if {$leaf eq "" || ![info exists added($leaf)]} {
      continue
    }
    set step [expr {max(5.0, ($mean - [dict get $before $clock $leaf]) / $added($leaf))}]
    if {$mean < $target - $step / 2} {
      set more [expr {min(12, int(($target - $mean) / $step + 0.5))}]
      insert_trim_buffers $leaf $more
      incr added($leaf) $more
    }
  }
}
estimate_parasitics -placement
set after [leaf_arrivals]
dict for {clock leaves} $after {
  set means [lsort -real [dict values [dict remove $leaves ""]]]
  set early [lsort -real [dict values [dict remove [dict get $before $clock] ""]]]
  puts [format "post_cts: %-8s %4d leaves, median register %6.1f ps, leaf means %6.1f to %6.1f ps before, %6.1f to %6.1f ps after" \
    $clock [llength $means] [dict get $before $clock ""] [lindex $early 0] [lindex $early end] [lindex $means 0] [lindex $means end]]
}
puts "post_cts: $::trim_count trim buffers ahead of [array size added] leaves"
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the tree built before timing repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
source $::env(TOP_FLOW_DIR)/margins.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
