# Grid patches left alone by the routed repair
# pdngen draws each M2 to M7 via stack of the grid with small M5 and M6 patches as wires of their own. When
# timing_fix.tcl takes a stack's vias out beside a routing marker, those patches stay behind unconnected,
# and the final report's connectivity check on the supply stops the flow (PSM-0069, run top-L). This stage
# removes every supply wire on M3 to M6 that is smaller than 2 um both ways and that no via of its own net
# lands on or leaves from. It changes no signal wire and nothing that a connected supply shape needs.

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set patch_layers {M3 M4 M5 M6}

proc bins_of {box bin} {
  set keys {}
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid_cleanup: no net $net_name"
  }
  # The net's vias by the metal layers that they touch, in bins of 2 um
  array unset vias
  set patches {}
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {$via eq "NULL"} {
          error "grid_cleanup: a via of $net_name with no via definition"
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach key [bins_of $sbox $bin] {
          lappend vias($key) [list $sbox $layers]
        }
      } elseif {[[$sbox getTechLayer] getName] in $patch_layers &&
                [$sbox xMax] - [$sbox xMin] < $bin && [$sbox yMax] - [$sbox yMin] < $bin} {
        lappend patches $sbox
      }
    }
  }
  foreach patch $patches {
    set layer [[$patch getTechLayer] getName]
    set landed 0
    foreach key [bins_of $patch $bin] {
      if {![info exists vias($key)]} {
        continue
      }
      foreach entry $vias($key) {
        lassign $entry via layers
        if {$layer in $layers && [$via xMin] < [$patch xMax] && [$via xMax] > [$patch xMin] &&
            [$via yMin] < [$patch yMax] && [$via yMax] > [$patch yMin]} {
          set landed 1
          break
        }
      }
      if {$landed} {
        break
      }
    }
    if {!$landed} {
      puts [format "grid_cleanup: %s patch on %s at (%.3f, %.3f) - (%.3f, %.3f) has no via, removed" $net_name $layer \
        [expr {[$patch xMin] / double($dbu)}] [expr {[$patch yMin] / double($dbu)}] [expr {[$patch xMax] / double($dbu)}] \
        [expr {[$patch yMax] / double($dbu)}]]
      odb::dbSBox_destroy $patch
      incr removed
    }
  }
}
puts "grid_cleanup: $removed unconnected grid patches removed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
