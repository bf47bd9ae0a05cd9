# Outlines of the die, the slices and the top's cells by unit, for picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "die [box_text [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "slice [box_text [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_station\\?\[(\d)\\?\]\.u_station/} $name -> column]} {
    set unit station$column
  } elseif {[regexp {^(u_packer|u_reg_port|u_time_dist|u_top_regs)/} $name -> unit]} {
  } else {
    set unit other
  }
  puts $out "$unit [box_text [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [box_text $box]"
    }
  }
}
close $out
