# Supply connectivity of the floorplan: every shape of VDD and VSS, the memories' pins and their M5 straps
# among them, must reach the grid. OpenROAD's check_power_grid, with placed cells left out (-floorplanning),
# since they are checked by the final report once legal.

# The memories reach M6 only through the gap between the two M6 bands over the macro row, so that gap must
# hold a strap of each rail. With GRID_DROP_GAP_STRAP set, the VDD straps in that gap and their vias from M5 are
# removed first: the check must then fail on VDD.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
if {[info exists ::env(GRID_DROP_GAP_STRAP)]} {
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set row [$inst getBBox]
    }
  }
  if {$row eq ""} {
    error "check_grid: no macro row"
  }
  set removed 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < [$row yMin] || [$box yMax] > [$row yMax]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set m6 [string match -nocase "via5_6*" [$via getName]]
      } else {
        set m6 [expr {[[$box getTechLayer] getName] eq "M6"}]
      }
      if {$m6} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "check_grid: $removed VDD shapes removed from M6 and V5 over the macro row"
  if {$removed == 0} {
    error "check_grid: no VDD strap over the macro row to remove"
  }
}
set failed {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    lappend failed $net
    puts "check_grid: FAIL $net: $message"
  } else {
    puts "check_grid: $net connected"
  }
}
if {[llength $failed]} {
  exit 1
}
