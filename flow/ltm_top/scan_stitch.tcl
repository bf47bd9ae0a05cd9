# Top scan chains, stitched by location after the first global placement
# Chains 64 and 65 take the western and eastern halves of the spine, 66 the head's core clock flops
# and 67 the register clock flops. Pins are placed after this step, beside each chain's ends: chain
# 64's on the west edge at the spine, the others' on the east edge.
source $::env(WORK_HOME)/floorplan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Clock port of a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch: [$inst getName] is clocked through [$driver getName] ($master)"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Order as a U: the half nearer the low side of the cross axis runs away from the port end in
# bands across the long axis, the other half comes back, so both chain ends meet at the port end.
proc u_order {flops axis from_high band} {
  set cross [expr {1 - $axis}]
  set sorted [lsort -integer -index [expr {2 - $axis}] $flops]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}] [expr {2 - $axis}]]
  set out {}
  set back {}
  foreach flop $flops {
    if {[lindex $flop [expr {1 + $cross}]] < $middle} {
      lappend out $flop
    } else {
      lappend back $flop
    }
  }
  set order {}
  foreach {half outward} [list $out 1 $back 0] {
    set away [expr {$from_high == $outward}]
    set keyed {}
    foreach flop $half {
      set along [lindex $flop [expr {1 + $axis}]]
      set index [expr {$along / $band}]
      if {$away} {
        set index [expr {-$index}]
      }
      set across [lindex $flop [expr {1 + $cross}]]
      lappend keyed [list [lindex $flop 0] $index [expr {$index % 2 ? -$across : $across}]]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A synchronizer's second stage follows its first directly, so no chain ends on a first stage and
# no first stage feeds anything but its own second stage.
proc keep_synchronizers {order} {
  set seconds {}
  foreach inst $order {
    if {[regexp {^(.*)/first\$} [$inst getName] -> prefix]} {
      dict set seconds $prefix {}
    }
  }
  set paired {}
  set rest {}
  foreach inst $order {
    if {[regexp {^(.*)/q\$} [$inst getName] -> prefix] && [dict exists $seconds $prefix]} {
      dict set paired $prefix $inst
    } else {
      lappend rest $inst
    }
  }
  set result {}
  foreach inst $rest {
    lappend result $inst
    if {[regexp {^(.*)/first\$} [$inst getName] -> prefix]} {
      if {![dict exists $paired $prefix]} {
        error "scan_stitch: [$inst getName] has no second stage"
      }
      lappend result [dict get $paired $prefix]
    }
  }
  return $result
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  return [$iterm getNet]
}

# Flops that no clock edge reaches stay out of the chains, each holding its own state in shift.
# The timer finds none behind a clock gate whose enable is constant, such as the west entry of
# station 0, whose chain input is tied off, and a chain through them would leave the next flop's
# scan input untimed.
set unclocked {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
foreach inst $unclocked {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] connect [output_net $block $inst]
  }
}
puts "scan_stitch: [llength $unclocked] flops without a clock left out of the chains"

# Flops by chain
set spine_middle [expr {[lindex [dict get $station_box 1] 2] * $dbu}]
set head_left [expr {[lindex $head_box 0] * $dbu}]
set members [dict create 64 {} 65 {} 66 {} 67 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $unclocked} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [clock_port $inst]
  if {$clock eq "reg_clk"} {
    set chain 67
  } elseif {$clock ne "clk"} {
    error "scan_stitch: [$inst getName] is clocked from $clock"
  } elseif {$x >= $head_left} {
    set chain 66
  } elseif {$x >= $spine_middle} {
    set chain 65
  } else {
    set chain 64
  }
  dict lappend members $chain [list $inst $x $y]
}

# Chain 64 starts and ends at its western end, chain 65 at its eastern end, head chains at their
# southern end.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {chain flops} $members {
  if {[llength $flops] < 2} {
    error "scan_stitch: chain $chain has [llength $flops] flops"
  }
  switch $chain {
    64 {set order [u_order $flops 0 0 $band]}
    65 {set order [u_order $flops 0 1 $band]}
    default {set order [u_order $flops 1 0 $band]}
  }
  set order [keep_synchronizers $order]

  # Head: scan_in drives the first SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }

  # Tail: the last QN drives scan_out through a buffer, in place of the RTL's constant. Synthesis
  # gives the constant either a tie cell of its own or a buffer from a shared one.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [[$out_net getFirstOutput] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[string match TIE* $driver_master]} {
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $driver setLocation {*}[[lindex $order end] getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $out_net
  } elseif {[string match BUF* $driver_master]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName] ($driver_master)"
  }
  [$driver findITerm A] connect $previous
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
