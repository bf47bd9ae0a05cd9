# M6 bands reserved for the switch's pipe-to-pipe buses
# The slice abstract leaves M6 open only in the reserved bands. The same bands are blocked at the top
# over the whole width of the die, channels and head included, so that no top wire, via or strap takes
# the switch's tracks.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

proc open_spans {master layer} {
  set covered {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $layer} {
      lappend covered [list [$obstruction yMin] [$obstruction yMax]]
    }
  }
  set spans {}
  set reached 0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $reached} {
      lappend spans [list $reached $low]
    }
    set reached [expr {max($reached, $high)}]
  }
  if {$reached < [$master getHeight]} {
    lappend spans [list $reached [$master getHeight]]
  }
  return $spans
}

set bands {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  foreach span [open_spans $master $m6] {
    lassign $span low high
    if {$flipped} {
      set band [list [expr {[$box yMax] - $high}] [expr {[$box yMax] - $low}]]
    } else {
      set band [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $high}]]
    }
    if {$band ni $bands} {
      lappend bands $band
    }
  }
}
if {![llength $bands]} {
  error "m6_reservation: no slice leaves an M6 band open"
}

set die [$block getDieArea]
foreach band $bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}
puts "m6_reservation: [llength $bands] bands blocked on M6: [lmap band $bands {format %.3f-%.3f \
  [ord::dbu_to_microns [lindex $band 0]] [ord::dbu_to_microns [lindex $band 1]]}]"

# Rows in the bands east of the slices
# The grid reaches the cell rails only through M6 stacks, which the bands exclude, so the head has no
# rows there. A rail's M2 to M7 stack draws an M6 patch 0.054 um tall centred on the rail, so a row whose
# edge rail lies within that height of a band goes too.
set rail_reach [ord::microns_to_dbu 0.054]
set east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
}
set cut {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $east} {
    continue
  }
  foreach band $bands {
    lassign $band low high
    if {[$box yMax] > $low - $rail_reach && [$box yMin] < $high + $rail_reach} {
      lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
      break
    }
  }
}

# Tap and end cells already placed in those rows go with them
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $cut {
    lassign $row x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "m6_reservation: [llength $cut] head rows in the bands removed with $removed tap and end cells"
