# Placement regions: each station on the spine beside its column, the head units east of column 3
source $::env(WORK_HOME)/floorplan.tcl
source $::env(TOP_FLOW_DIR)/slices.tcl

set block [ord::get_db_block]
set slices [slices_by_number]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc unit_of {inst} {
  set name [$inst getName]
  set end [string first / $name]
  if {$end < 0} {
    return ""
  }
  return [string range $name 0 [expr {$end - 1}]]
}

proc add_region {block name box units} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[unit_of $inst] in $units} {
      $group addInst $inst
      incr count
    }
  }
  puts "regions: $name holds $count cells of [join $units {, }]"
}

# Station c drives pc_ready of slice c, so the unit of that driver is the column's station.
set station_units {}
dict for {column box} $station_box {
  set ready [[dict get $slices $column] findITerm pc_ready]
  set driver [[[$ready getNet] getFirstOutput] getInst]
  set unit [unit_of $driver]
  lappend station_units $unit
  add_region $block station_$column $box [list $unit]
}

# Every other unit is head logic: the packer, register port, time distribution, top registers
# and the core reset synchronizer. Ties and cells of the top module itself stay free.
set head_units {}
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  if {$unit ne "" && $unit ni $station_units && $unit ni $head_units} {
    lappend head_units $unit
  }
}
add_region $block head $head_box $head_units
