# ECO steps shared by the slice and the top: legalizing new and resized cells, and routing

# Legalizing with every other cell locked, so that only the cells named in ::movable move
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Routing of the whole block again. The start database keeps no global route for its nets, so the
# detailed router could not move an old net out of the way of a new cell: an incremental route of the slice
# ECO ended with 1,929 shorts and spacing errors around the new cells. Every signal net is therefore routed
# again from a new global route, as the flow routes, with its antenna repair.
proc route_again {drc_file} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set arguments [list -output_drc $drc_file -verbose 1]
  detailed_route {*}$arguments
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
  }
}
