# M6 bands reserved for the switch's pipe-to-pipe buses
# The slice abstract leaves M6 open only in the reserved bands. The same bands are blocked at the top
# from the west edge of the core to the east edge of the last column, so that no top net takes the
# switch's tracks over a slice or in a channel. The head keeps its M6.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]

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
set east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set east [expr {max($east, [$box xMax])}]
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

foreach band $bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$core xMin] $low $east $high
}
puts "m6_reservation: [llength $bands] bands blocked on M6: [lmap band $bands {format %.3f-%.3f \
  [ord::dbu_to_microns [lindex $band 0]] [ord::dbu_to_microns [lindex $band 1]]}]"
