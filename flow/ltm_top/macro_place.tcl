# Slices in two rows of four, the north row mirrored so every slice faces the spine
source $::env(WORK_HOME)/floorplan.tcl
source $::env(TOP_FLOW_DIR)/slices.tcl

dict for {number inst} [slices_by_number] {
  lassign [dict get $slice_place $number] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
