# M6 reservation: a third of the M6 tracks, in two bands over the macro row, for the switch's pipe-to-pipe buses
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
set reserved_per_band [expr {(([llength $tracks] + 2) / 3 + 1) / 2}]

# The bands sit at the top and bottom of the macro row, where the slice routes little east-west.
set row_y0 {}
set row_y1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set row_y0 [[$inst getBBox] yMin]
    set row_y1 [[$inst getBBox] yMax]
  }
}
if {$row_y0 eq ""} {
  error "m6_reservation: the macro row is not placed"
}
set lower_first [lsearch -integer -bisect $tracks $row_y0]
set upper_last [lsearch -integer -bisect $tracks $row_y1]
set lower_first [expr {$lower_first + ([lindex $tracks $lower_first] < $row_y0)}]
set lower_last [expr {$lower_first + $reserved_per_band - 1}]
set upper_first [expr {$upper_last - $reserved_per_band + 1}]
if {$lower_last >= $upper_first} {
  error "m6_reservation: the macro row is too low for two bands of $reserved_per_band tracks"
}

# An obstruction covers the wires of its tracks exactly. Wide-metal spacing also keeps the slice off the track
# next to each band.
set half_width [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]
foreach {first last} [list $lower_first $lower_last $upper_first $upper_last] {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {[lindex $tracks $first] - $half_width}] \
    [$die xMax] [expr {[lindex $tracks $last] + $half_width}]
}
puts "m6_reservation: [expr {2 * $reserved_per_band}] of [llength $tracks] M6 tracks in two bands"
