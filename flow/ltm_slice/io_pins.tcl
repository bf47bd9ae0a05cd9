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
set free_north_pins [lsearch -all -inline -not -regexp $north_pins {^(clk|pc_.*|timestamp.*)$}]
set_io_pin_constraint -pin_names $free_north_pins -region top:*

# Scan chain k runs through the k-th eighth of the slice from the west, so its two ports sit below it.
set chains [dict size $chain_pins]
dict for {chain names} $chain_pins {
  set x0 [expr {$die_x0 + $chain * $die_width / $chains}]
  set x1 [expr {$x0 + $die_width / $chains}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x0 $x1]
}

# Postcard and timestamp pins are spread along the spine edge. Left to the pin placer, all of them
# gathered over the postcard unit in the east third of the edge, and the station between the two
# slices of a column, packed under them, overflowed the spine at global route. Within a region the
# placer still packs pins at the end nearest their logic, so each group of eight bits gets a short
# region of its own: the postcard bits over the east two thirds, the timestamp west of them.
proc spread_pins {names x0 x1 per_group} {
  set groups [expr {([llength $names] + $per_group - 1) / $per_group}]
  set width [expr {($x1 - $x0) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set start [expr {$x0 + $group * $width}]
    set_io_pin_constraint -pin_names [lrange $names [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] \
      -region [format "top:%.3f-%.3f" $start [expr {$start + $width}]]
  }
}

set postcard_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend postcard_pins "pc_data\[$bit\]"
}
spread_pins $postcard_pins [expr {$die_x0 + 60.0}] [expr {$die_x0 + 178.0}] 8
set_io_pin_constraint -pin_names {pc_valid pc_ready} -region [format "top:%.3f-%.3f" [expr {$die_x0 + 116.0}] \
  [expr {$die_x0 + 122.0}]]
set timestamp_pins {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend timestamp_pins "timestamp\[$bit\]"
}
spread_pins $timestamp_pins [expr {$die_x0 + 30.0}] [expr {$die_x0 + 60.0}] 8

# The clock enters at the middle of the spine edge, so that the tree reaches both ends alike.
set middle [expr {$die_x0 + $die_width / 2}]
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]]
