# Overflow ECO on the signed-off slice

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Parasitics from sign-off's extraction of the start database, then the constraints, since the port delays
# count from the registers' mean clock arrival. Nets that the patch adds have none until they are routed and
# extracted (estimate_parasitics over the SPEF stops the resizer with EST-0104).
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
puts "slice_eco: start database"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 5

source [file join [file dirname [info script]] eco_steps.tcl]

# The global route follows every change from here, so that each net that the patch leaves alone keeps the
# signed-off slice's guides. (Up to the sixth form the routing stage made a new global route of the whole
# slice, which took some untouched nets on long detours, such as net4281 from 14.5 to 45.1 fF and the
# register block's clock gate enable _23129_ from 16.5 to 28.2 fF: slew up to 0.55 ns and -92.7 ps of setup
# at sign-off. runs/slice_eco.rst, seventh form.)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Name lookups. A name that the database does not hold is an error.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "slice_eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "slice_eco: no net $name"
  }
  return $net
}

# Cells and places before the patch
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Patch
set new_insts {}
set new_flops {}
set removed {}
set clock_roots [dict create]
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields kind first second third
  switch -- $kind {
    net {
      odb::dbNet_create $block $first
    }
    cell - flop {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        error "slice_eco: no master $second"
      }
      lappend new_insts [odb::dbInst_create $block $master $first]
      if {$kind eq "flop"} {
        lappend new_flops [find_inst $first]
      }
    }
    connect {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} {
        error "slice_eco: no pin $first/$second"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "slice_eco: $first/$second is already connected"
      }
      $iterm connect [find_net $third]
    }
    disconnect {
      [[find_inst $first] findITerm $second] disconnect
    }
    clock {
      dict set clock_roots $first $second
    }
    remove {
      lappend removed [find_inst $first]
    }
    default {
      error "slice_eco: unknown patch line '$line'"
    }
  }
}
close $file

# Dead cells go, with the nets that only they used. Each must drive nothing by now.
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [lsearch -exact $removed [$other getInst]] < 0} {
          error "slice_eco: [$inst getName] still drives [[$other getInst] getName]"
        }
      }
    }
  }
}
set emptied {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend emptied [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
# By name, not by object handle: a handle sorts by its address, which differs from run to run, and the order in
# which nets are destroyed decides the ids that the nets made later take, and with them the order in which the
# detailed router takes the nets.
set emptied_names {}
foreach net $emptied {
  lappend emptied_names [$net getName]
}
foreach name [lsort -unique $emptied_names] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "slice_eco: [llength $new_insts] cells added ([llength $new_flops] registers), [llength $removed] removed"

# Placement beside the cells that each new cell joins: the median of the pins on its nets, in passes so
# that cells joined only to other new cells follow them. Nets of many pins (clocks, scan enable) count only
# for a cell that has no other. A new cell that an input joins to a signal net of the signed-off slice with
# more pins than that goes beside the net's driver instead: the fifth form's first layout put the selects of
# the halved flag's read-back among the banks, and the long wire that the register block's address net
# (28 loads) then carried cost the hist_data registers 242 ps of setup (runs/slice_eco.rst).
foreach inst $new_insts {
  set ::is_new([$inst getName]) 1
}
proc heavy_driver {inst limit} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getITerms]] <= $limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![info exists ::is_new([[$driver getInst] getName])]} {
      return $driver
    }
  }
  return ""
}
# Whether a new cell is on a signal net of the signed-off slice (as the median rule below reads it)
proc joins_signed_off {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![info exists ::is_new([[$driver getInst] getName])]} {
        return 1
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![info exists ::is_new([[$other getInst] getName])]} {
          return 1
        }
      }
    }
  }
  return 0
}
for {set pass 0} {$pass < 5} {incr pass} {
  set limit [expr {$pass < 4 ? 24 : 1000000}]
  foreach inst $new_insts {
    if {$pass == 4 && [info exists placed([$inst getName])]} {
      continue
    }
    set driver [heavy_driver $inst 24]
    if {$driver ne ""} {
      set box [$driver getBBox]
      set placed([$inst getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      continue
    }
    # A cell on nets of the signed-off slice takes the median of those nets' signed-off drivers (and, on its
    # output, of the signed-off cells that it drives), one point a net, so that the signed-off nets keep
    # their length and only the patch's own nets, whose drivers the timing stage may size and buffer, run
    # long. (Placed by every pin of its nets, the read-back select of the halved flag sat among the banks and
    # gave the address register's output a wire of 65 to 77 um, and the loop's next-value nets grew by up to
    # 34 um towards the loads of the increment selects.)
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set points {}
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![info exists ::is_new([[$driver getInst] getName])]} {
          lappend points $driver
        }
      } else {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![info exists ::is_new([[$other getInst] getName])]} {
            lappend points $other
          }
        }
      }
      foreach other $points {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set middle [expr {[llength $xs] / 2}]
      set placed([$inst getName]) [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists ::is_new([$neighbour getName])]} {
          if {![info exists placed([$neighbour getName])]} {
            continue
          }
          lassign $placed([$neighbour getName]) x y
        } else {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    set placed([$inst getName]) [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  }
}

# A new register goes where its clock is. The passes above place it among the cells of its data, and the
# sixth form's layout put bank 0's three new bit-63 registers (a chain of registers and inverters that joins
# no signed-off net but through other new cells) beside walker 1's registers, 75 um from the nearest leaf of
# bank 0's gated clock: 241 ps of clock slew and -77.9 ps of hold at their scan inputs (runs/slice_eco.rst).
# A register that lies more than ECO_LEAF_REACH um from every leaf of its own clock's tree that has room
# (fewer than 32 clock pins) moves to the middle of the clock pins of the leaf nearest to it, and the new
# cells that follow only other new cells are placed again after it.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set clock_pins 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        incr clock_pins
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$clock_pins > 0 && $clock_pins < 32} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc middle_of_clock_pins {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}
set reach [expr {int($::env(ECO_LEAF_REACH) * 1000)}]
set pinned {}
set followers {}
foreach flop $new_flops {
  set name [$flop getName]
  if {![info exists placed($name)]} {
    continue
  }
  lassign $placed($name) x y
  set best ""
  foreach net [clock_leaves [find_net [dict get $clock_roots $name]]] {
    lassign [middle_of_clock_pins $net] lx ly
    set away [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $away < $best_distance} {
      set best $net
      set best_distance $away
      set best_place [list $lx $ly]
    }
  }
  if {$best eq ""} {
    error "slice_eco: no clock leaf for $name"
  }
  if {$best_distance > $reach} {
    set placed($name) $best_place
    lappend pinned $name
    puts [format "slice_eco: %s moved %.1f um to the clock pins of %s" $name [expr {$best_distance / 1000.0}] [$best getName]]
  }
}
if {[llength $pinned]} {
  # The new cells whose place came only from other new cells are placed again, in the same passes.
  foreach inst $new_insts {
    set name [$inst getName]
    if {[lsearch -exact $pinned $name] < 0 && [heavy_driver $inst 24] eq "" && ![joins_signed_off $inst]} {
      unset -nocomplain placed($name)
      lappend followers $inst
    }
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    set limit [expr {$pass < 4 ? 24 : 1000000}]
    foreach inst $followers {
      if {$pass == 4 && [info exists placed([$inst getName])]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $limit} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[info exists ::is_new([$neighbour getName])]} {
            if {![info exists placed([$neighbour getName])]} {
              continue
            }
            lassign $placed([$neighbour getName]) x y
          } else {
            set box [$other getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        set middle [expr {[llength $xs] / 2}]
        set placed([$inst getName]) [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
      }
    }
  }
  puts "slice_eco: [llength $pinned] registers moved to their clock, [llength $followers] cells placed again after them"
}

foreach inst $new_insts {
  if {![info exists placed([$inst getName])]} {
    error "slice_eco: [$inst getName] joins no placed cell"
  }
  lassign $placed([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

remove_fillers
foreach inst $new_insts {
  set ::movable([$inst getName]) 1
}
legalize

# The signed-off nets that the patch lengthens most: each net's half-perimeter with and without its new pins
proc hpwl {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set growth {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [info exists ::is_new([[$driver getInst] getName])]} {
    continue
  }
  set old {}
  set new 0
  foreach iterm [$net getITerms] {
    if {[info exists ::is_new([[$iterm getInst] getName])]} {
      incr new
    } else {
      lappend old $iterm
    }
  }
  if {$new} {
    lappend growth [list [expr {([hpwl [$net getITerms]] - [hpwl $old]) / 1000.0}] [$net getName] $new]
  }
}
set growth [lsort -real -decreasing -index 0 $growth]
puts "slice_eco: [llength $growth] signed-off nets gain new pins; the most lengthened (um of half-perimeter, new pins):"
foreach item [lrange $growth 0 14] {
  puts [format "slice_eco:   %7.1f  %s  %d" {*}$item]
}

# Distance between an instance and an iterm's pins
proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# New registers: the clock from the nearest leaf net of their own clock's tree that drives fewer than 32
# clock pins, the scan enable of the nearest scan register, and a place in the nearest scan chain.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach flop $new_flops {
  set name [$flop getName]
  set leaves [clock_leaves [find_net [dict get $clock_roots $name]]]
  set best ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set away [distance $flop $driver]
    if {$best eq "" || $away < $best_distance} {
      set best $net
      set best_distance $away
    }
  }
  if {$best eq ""} {
    error "slice_eco: no clock leaf for $name"
  }
  [$flop findITerm CLK] connect $best

  # Nearest scan register whose output feeds another register's scan input
  set nearest ""
  foreach other $scan_flops {
    if {[[$other findITerm QN] getNet] eq "NULL"} {
      continue
    }
    set away [distance $flop [$other findITerm QN]]
    if {$nearest ne "" && $away >= $nearest_distance} {
      continue
    }
    set next ""
    foreach iterm [[[$other findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next ne ""} {
      set nearest $other
      set nearest_distance $away
      set nearest_next $next
    }
  }
  if {$nearest eq ""} {
    error "slice_eco: no scan chain for $name"
  }
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$flop findITerm SI] connect [[$nearest findITerm QN] getNet]
  $nearest_next disconnect
  $nearest_next connect [[$flop findITerm QN] getNet]
  puts [format "slice_eco: %s clocked from %s (driver %.1f um away), scanned after %s" $name [$best getName] \
    [expr {$best_distance / 1000.0}] [$nearest getName]]
}
global_connect

# Timing repair on the changed design, at both corners
puts "slice_eco: patched and placed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -verbose
repair_timing -setup -hold -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)] ||
      [lindex $start_place($name) 0] ne [[$inst getMaster] getName]} {
    set ::movable($name) 1
  }
}
legalize
check_placement
puts "slice_eco: repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_eco_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_place.sdc
