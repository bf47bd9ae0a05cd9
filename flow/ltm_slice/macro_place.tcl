# Macro row: each bank's two 1R1W macros face an 18 um channel that holds the bank's read-modify-write loop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel 18.0
# The row keeps this clearance below the quantile table. East-west wiring of the north band passes between
# the two, since the table blocks M1 to M4. With 6.1 um (the row centred), global routing needed 23 congestion
# iterations and sent four clock nets on detours of up to 285 um; with 12 um, from the same synthesis, it needed
# 7 and sent none. The M6 bands (m6_reservation.tcl) cover all but 3.2 um in the middle of the row, and that
# gap must hold a pair of the grid's M6 straps (pdn.tcl: pitch 5.4 um), else the macros' M5 straps reach only
# one rail: at a clearance of 8 um the gap lost its VDD strap (runs/slice_second_read_layout.rst).
set clearance 12.0

# Find the bank macros by master, and the bank and pair by hierarchical name
set bank_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    error "macro_place: $name is in no bank"
  }
  dict lappend bank_macros $bank $inst
}
if {[lsort -integer [dict keys $bank_macros]] ne {0 1 2 3}} {
  error "macro_place: banks found [dict keys $bank_macros], expected 0 to 3"
}

# Quantile table at the middle of the spine edge
set quantile {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend quantile $inst
  }
}
if {[llength $quantile] != 1} {
  error "macro_place: [llength $quantile] quantile table macros"
}
set master [$quantile getMaster]
set quantile_width [expr {[$master getWidth] / double($dbu)}]
set quantile_y [expr {$core_y1 - [$master getHeight] / double($dbu)}]

# place_macro puts the pins on tracks, which can lift the table past the core edge. It then steps down by whole
# M4 pitches, so that the pins stay on tracks.
place_macro -macro_name [$quantile getName] -location [list [expr {($core_x0 + $core_x1 - $quantile_width) / 2.0}] \
  $quantile_y] -orientation R0
set overhang [expr {[[$quantile getBBox] yMax] - [$core yMax]}]
if {$overhang > 0} {
  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  lassign [$quantile getLocation] x y
  $quantile setPlacementStatus PLACED
  $quantile setLocation $x [expr {$y - ($overhang + $pitch - 1) / $pitch * $pitch}]
  $quantile setPlacementStatus LOCKED
}
set quantile_y [expr {[[$quantile getBBox] yMin] / double($dbu)}]

# Banks west to east, each centred in its quarter of the core. The macros' pins are on their west edge, so macro 0
# of a pair is mirrored on the west side and macro 1 stays unmirrored on the east side: both face the channel.
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
dict for {bank macros} $bank_macros {
  if {[llength $macros] != 2} {
    error "macro_place: bank $bank has [llength $macros] macros"
  }
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] west east
  set master [$west getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set centre [expr {$core_x0 + ($bank + 0.5) * $quarter}]
  set row_y [expr {min(($core_y0 + $core_y1 - $height) / 2.0, $quantile_y - $clearance - $height)}]
  place_macro -macro_name [$west getName] -location [list [expr {$centre - $channel / 2 - $width}] $row_y] \
    -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$centre + $channel / 2}] $row_y] -orientation R0
}

# Keep-outs: the gaps between banks and beside the row hold no cells, since the macros' backs have no pins.
# Cells stay in the channels and in the bands above and below.
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend row_boxes [$inst getBBox]
  }
}
set row_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row_boxes]
set row_y0 [[lindex $row_boxes 0] yMin]
set row_y1 [[lindex $row_boxes 0] yMax]
set gaps {}
set gap_x0 [$core xMin]
foreach {west east} $row_boxes {
  lappend gaps [list $gap_x0 [$west xMin]]
  set gap_x0 [$east xMax]
}
lappend gaps [list $gap_x0 [$core xMax]]
foreach gap $gaps {
  lassign $gap x0 x1
  if {$x1 > $x0} {
    odb::dbBlockage_create $block $x0 $row_y0 $x1 $row_y1
  }
}

# The rows under the keep-outs are cut as well, so that no tap or endcap lands there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_y0 || [$box yMin] >= $row_y1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set start [$box xMin]
  set pieces {}
  foreach gap $gaps {
    lassign $gap x0 x1
    lappend pieces [list $start [expr {$start + ($x0 - $start) / $site_width * $site_width}]]
    set start [expr {$start + ($x1 - $start + $site_width - 1) / $site_width * $site_width}]
  }
  lappend pieces [list $start [$box xMax]]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
