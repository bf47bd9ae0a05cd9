# Memory supply pads: each M4 landing of the macro grid's M4-M5 vias, drawn long enough to stand alone
#
# The macro grid joins its M5 straps to the memories' M4 supply rails with vias whose M4 enclosure is a
# 0.216 x 0.096 um pad. Inside a rail it merges with the rail. The kit's memories have no layout, so in the
# slice's GDS the pad stands alone wherever the memory cell is empty (at the top, and in any chip that merges
# the slice without memory layout), and there the deck's M4.W.3 flags it: an M4 shape shorter than 481 nm
# whose vertical width (96 nm) is an even multiple of 24 nm. This stage adds, on the same supply net, an M4
# rectangle of PAD_LENGTH along the rail under each such via. It lies inside the rail's pin shape, so against
# a drawn memory the merged M4 is unchanged; alone it is a 0.504 x 0.096 um shape that the rule passes.
# It stays within the pad's own x-range on the side that faces the nearer rail end, so it comes no closer to
# the memory's pins at the rail ends than the pad already did. Shapes already present are not added again.
#
# SUPPLY_PADS_START: database to read; the result is written to RESULTS_DIR/6_1_fill.odb.

read_db $::env(SUPPLY_PADS_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set dbu [$block getDbUnitsPerMicron]
set length [expr {round(0.504 * $dbu)}]

# The memories' M4 supply rails in die coordinates: {x0 y0 x1 y1 net}
set rails {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  # Die coordinates of a master's shape: the instance's box, mirrored as its orientation says
  set orient [$inst getOrient]
  if {[lsearch -exact {R0 MX MY R180} $orient] < 0} {
    error "supply_pads: [$inst getName] has orientation $orient"
  }
  set bbox [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig ne "POWER" && $sig ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "supply_pads: [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$orient eq "MY" || $orient eq "R180"} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient eq "MX" || $orient eq "R180"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set dx [$bbox xMin]
        set dy [$bbox yMin]
        lappend rails [list [expr {$dx + $x0}] [expr {$dy + $y0}] [expr {$dx + $x1}] [expr {$dy + $y1}] [$net getName]]
      }
    }
  }
}
if {[llength $rails] == 0} {
  error "supply_pads: no memory supply rail on M4"
}
# Rails by their y range
foreach rail $rails {
  lassign $rail x0 y0 x1 y1 name
  lappend rails_at($y0,$y1) $rail
}

# The M4 shapes of each supply net's special wiring: vias' M4 enclosures and M4 wires
set added 0
set present 0
set pads 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set sigtype [$net getSigType]
  if {$sigtype ne "POWER" && $sigtype ne "GROUND"} {
    continue
  }
  set swires [$net getSWires]
  if {[llength $swires] == 0} {
    continue
  }
  set swire [lindex $swires 0]
  set pad_boxes {}
  set wire_boxes {}
  foreach swire_i $swires {
    foreach sbox [$swire_i getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        foreach vbox [$via getBoxes] {
          if {[$vbox getTechLayer] eq $m4} {
            lappend pad_boxes [list [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
              [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m4} {
        lappend wire_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set have([$net getName],[$sbox xMin],[$sbox yMin],[$sbox xMax],[$sbox yMax]) 1
      }
    }
  }
  foreach pad $pad_boxes {
    lassign $pad px0 py0 px1 py1
    if {![info exists rails_at($py0,$py1)]} {
      continue
    }
    # The rail of this net that holds the pad
    set rail ""
    foreach candidate $rails_at($py0,$py1) {
      lassign $candidate rx0 ry0 rx1 ry1 rnet
      if {$rnet eq [$net getName] && $rx0 <= $px0 && $px1 <= $rx1} {
        set rail $candidate
        break
      }
    }
    if {$rail eq ""} {
      continue
    }
    incr pads
    if {$px1 - $px0 >= $length} {
      continue
    }
    lassign $rail rx0 ry0 rx1 ry1
    # Keep the pad's outer edge on the side of the nearer rail end; grow towards the rail's middle.
    if {$px0 - $rx0 <= $rx1 - $px1} {
      set x0 $px0
      set x1 [expr {$px0 + $length}]
    } else {
      set x1 $px1
      set x0 [expr {$px1 - $length}]
    }
    if {$x0 < $rx0 || $x1 > $rx1} {
      error "supply_pads: rail at y [expr {$py0 / double($dbu)}] is too short for a pad at x [expr {$px0 / double($dbu)}]"
    }
    if {[info exists have([$net getName],$x0,$py0,$x1,$py1)]} {
      incr present
      continue
    }
    odb::dbSBox_create $swire $m4 $x0 $py0 $x1 $py1 STRIPE
    set have([$net getName],$x0,$py0,$x1,$py1) 1
    incr added
  }
}
if {$pads == 0} {
  error "supply_pads: no via lands on a memory supply rail"
}
puts "supply_pads: [llength $rails] memory supply rails, $pads vias on them, $added pads added, $present already present"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
