# Pins: each slice's event lanes and scan chain ends on the die edge beside it, straight across the
# margin from the slice's own pins, and the rest on the east edge toward the injector and the
# management block
source $::env(WORK_HOME)/floorplan.tcl
source $::env(TOP_FLOW_DIR)/slices.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set pin_width [ord::dbu_to_microns [$pin_layer getWidth]]

# Slice pins
set slice_pins 0
dict for {number inst} [slices_by_number] {
  set edge_y [ord::dbu_to_microns [expr {$number < 4 ? [$die yMin] : [$die yMax]}]]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(ev_|scan_in|scan_out)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "io_pins: [$inst getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports"
    }
    lassign [$iterm getAvgXY] found x
    if {!$found} {
      error "io_pins: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    place_pin -pin_name [[lindex $bterms 0] getName] -layer $::env(IO_PLACER_V) \
      -location [list [ord::dbu_to_microns $x] $edge_y] -pin_size [list $pin_width 0.4] \
      -force_to_die_boundary
    incr slice_pins
  }
}
puts "io_pins: $slice_pins slice pins placed on the north and south edges"

# East edge
# The clock enters at the spine, where its tree divides toward the slices and the head.
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(exp_|reg_|timestamp|rst_n$|scan_en$)} $name]
      || [regexp {^scan_(in|out)\[(65|66|67)\]$} $name]} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
lassign $spine_span spine_bottom spine_top
set spine_region [format "%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names clk -region right:$spine_region

# The chain through the western half of the spine ends on the west edge beside it.
set_io_pin_constraint -pin_names {scan_in[64] scan_out[64]} -region left:$spine_region
