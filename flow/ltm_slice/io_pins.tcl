# Pin sides: events and scan face the traffic manager (south), everything else the spine (north)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

set south_pins {}
set north_pins {}
set chain_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    dict lappend chain_pins $chain $name
  } elseif {[regexp {^(ev_|scan_en$)} $name]} {
    lappend south_pins $name
  } elseif {[regexp {^(pc_|rb_|timestamp|decay_tick|rst_n$|slice_id|clk$)} $name]} {
    lappend north_pins $name
  } else {
    error "io_pins: no side for port $name"
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $north_pins clk] -region top:*

# Scan chain k runs through the k-th eighth of the slice from the west, so its two ports sit below it.
set chains [dict size $chain_pins]
dict for {chain names} $chain_pins {
  set x0 [expr {$die_x0 + $chain * $die_width / $chains}]
  set x1 [expr {$x0 + $die_width / $chains}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x0 $x1]
}

# The clock enters at the middle of the spine edge, so that the tree reaches both ends alike.
set middle [expr {$die_x0 + $die_width / 2}]
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]]
