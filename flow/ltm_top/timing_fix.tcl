# Hold and slew repair on the routed top, against sign-off's extraction

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_FIX_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Grid stacks that detailed routing could not clear
# A few M2 to M7 via stacks of the grid leave their M3 landing too close to a signal wire beside a pin,
# and the router's stubborn-tile passes end with those spacing markers. Each such stack is removed (its
# rail keeps the stacks on the straps either side, 10.8 um apart) and the signal net is routed again.
# Only the stack's own vias go, from M2 up to M7: a rail's M1 to M2 via array runs the width of the die and
# lies under every marker on its row, and taking it out left the whole M1 rail unconnected (run top-L,
# PSM-0069 in the final report), and the M7 to M8 vias belong to the straps.
proc stack_via {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    error "timing_fix: a via of the grid with no via definition"
  }
  return [expr {[[$via getBottomLayer] getName] in {M2 M3 M4 M5 M6}}]
}
set grid_nets {}
set stacks_removed 0
set report [open $::env(TIMING_FIX_ROUTE_DRC)]
set text [read $report]
close $report
foreach {all type nets x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $text] {
  set supply ""
  set signal ""
  foreach source [split $nets " "] {
    regsub {^net:} $source {} name
    if {$name in {VDD VSS}} {
      set supply $name
    } else {
      set signal $name
    }
  }
  if {$supply eq "" || $signal eq ""} {
    error "timing_fix: a routing marker not between a signal and the grid: $all"
  }
  set margin 0.15
  set box [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {ord::microns_to_dbu $value}]
  set centres {}
  foreach wire [[$block findNet $supply] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] || ![stack_via $sbox] || [$sbox xMax] < [lindex $box 0] || [$sbox xMin] > [lindex $box 2] ||
          [$sbox yMax] < [lindex $box 1] || [$sbox yMin] > [lindex $box 3]} {
        continue
      }
      lappend centres [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    }
  }
  foreach centre [lsort -unique $centres] {
    lassign $centre cx cy
    foreach wire [[$block findNet $supply] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] && [stack_via $sbox] && abs(([$sbox xMin] + [$sbox xMax]) / 2 - $cx) <= 20 &&
            abs(([$sbox yMin] + [$sbox yMax]) / 2 - $cy) <= 20} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    incr stacks_removed
  }
  set net [$block findNet $signal]
  if {$net eq "NULL"} {
    error "timing_fix: no net $signal"
  }
  lappend grid_nets $net
}
puts "timing_fix: [llength $grid_nets] routing markers against the grid, $stacks_removed via stacks removed"

# Sign-off's parasitics, one SPEF for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] \
    $::env(TIMING_FIX_SPEF)]
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# The tree stage's repair margins, but none beyond the flow's on the port paths, since the parasitics are
# sign-off's here
set ::margin_port_hold 0
set ::margin_slice_hold $::env(TIMING_FIX_SLICE_HOLD_MARGIN)
set ::margin_slice_input_hold 28
source $::env(TOP_FLOW_DIR)/margins.tcl

# Hold buffers on the failing pin's own net
# A hold buffer on a net that other paths share costs those paths setup: in the top of c24ccd3 the hold repair
# put its buffers for exp_tready into u_packer on the port's shared fanout, setup fell to -71 ps at keep[0],
# and setup repair's threshold swaps then left hold at -22 ps. Each register pin that misses the hold target
# therefore first gets one buffer right ahead of it, which delays no other path: of the cells in
# ::private_hold_cells (fastest first), the first that meets the hold target while the pin keeps
# ::private_hold_setup_keep ps of setup; where none does, the one that splits the shortfall between hold and
# setup. A pin that no cell helps is left to repair_timing -hold below, which may not take setup below 0.
set ::private_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::private_hold_setup_keep 5.0
set ::private_hold_count 0

proc pin_slacks {pin} {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# Puts a buffer of master cell ahead of pin (the resizer's insert_buffer, so that the timing graph follows
# each change); returns the buffer
proc private_buffer {pin iterm cell} {
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name "hold_private_$::private_hold_count" \
    -net_name "net_hold_private_$::private_hold_count"
  incr ::private_hold_count
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
    error "timing_fix: no $cell ahead of [$iterm getName]"
  }
  return [$driver getInst]
}

# Gives the trial buffer another master, through the timing graph
proc private_swap {buffer cell} {
  replace_cell [get_cells [$buffer getName]] $cell
}

# Takes a trial buffer out again, through the resizer. (Destroying it in the database, and also remove_buffers
# itself, left repair_timing -hold to crash in the timing graph's levelization in a trial on the top of
# c24ccd3; so a pin is tried once, and only where a buffer can help.)
proc private_unbuffer {buffer} {
  set name [$buffer getName]
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "timing_fix: no trial buffer $name to take out"
  }
  remove_buffers $cells
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "timing_fix: trial buffer $name was not taken out"
  }
}

proc private_hold_buffers {target rounds} {
  set block [ord::get_db_block]
  set added 0
  set tried {}
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $target] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
    set changed 0
    dict for {pin_name pin} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [pin_slacks $pin] hold setup
      if {$hold >= $target || [dict exists $tried $pin_name]} {
        continue
      }
      dict set tried $pin_name 1
      # Score of a choice: the smaller of its hold above the target and its setup above the keep. A pin whose
      # window can't hold both gets the choice that splits the shortfall between them. Where setup is
      # already the smaller, no buffer can help.
      set best_score [expr {min($hold - $target, $setup - $::private_hold_setup_keep)}]
      if {$setup - $::private_hold_setup_keep <= $hold - $target} {
        puts [format "private_hold: %s hold %.1f setup %.1f ps: no room for a buffer" $pin_name $hold $setup]
        continue
      }
      set chosen ""
      set buffer [private_buffer $pin $iterm [lindex $::private_hold_cells 0]]
      foreach cell $::private_hold_cells {
        private_swap $buffer $cell
        lassign [pin_slacks $pin] new_hold new_setup
        set score [expr {min($new_hold - $target, $new_setup - $::private_hold_setup_keep)}]
        if {$score > $best_score} {
          set best_score $score
          set chosen $cell
          set chosen_hold $new_hold
          set chosen_setup $new_setup
        }
        if {$score >= 0} {
          break
        }
      }
      if {$chosen eq ""} {
        private_unbuffer $buffer
        puts [format "private_hold: %s hold %.1f setup %.1f ps: no buffer helps" $pin_name $hold $setup]
        continue
      }
      private_swap $buffer $chosen
      incr added
      set changed 1
      puts [format "private_hold: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps, %s" $pin_name $hold $chosen_hold \
        $setup $chosen_setup $chosen]
    }
    if {!$changed} {
      break
    }
  }
  return $added
}

puts "timing_fix: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
# The global router follows each change from here (a resize without it stopped in grt::addDirtyNet in the
# slice ECO's timing stage).
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Registers keep their size, so that the clock and scan enable nets, which reach thousands of pins, are
# not routed again for a resized register.
set held_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_registers $inst
  }
}
repair_design -slew_margin $::env(TIMING_FIX_SLEW_MARGIN)
# Hold repair buffers ahead of a register's D pin, which it refuses on a do-not-touch register: in the top of
# c24ccd3 it stopped with RSZ-3009 ("insertBufferBeforeLoads: no loads specified") on a station net whose one
# load is a register. For hold repair the registers are released, and every register master is set
# dont_use instead, so that no register changes its master here either.
foreach inst $held_registers {
  $inst setDoNotTouch 0
}
set_dont_use [get_lib_cells {*/SDF* */DFF*}]
puts "timing_fix: [private_hold_buffers $::env(TIMING_FIX_HOLD_MARGIN) 4] buffers ahead of register pins for hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(TIMING_FIX_HOLD_MARGIN)
foreach inst $held_registers {
  $inst setDoNotTouch 1
}
# The port exp_tready reaches u_packer's counters with a narrow window: at the slow corner the head's clock
# arrives 112 ps before the ports' reference register and at the fast corner 89 ps after it (run top-I at
# global route), so a hold buffer there can cost setup. Setup is repaired again without removing buffers.
puts "timing_fix: after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_buffer_removal -setup_margin 2
}
puts "timing_fix: after setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach inst $held_registers {
  $inst setDoNotTouch 0
}

# Only new and resized cells move: the routed cells are locked while the placer legalizes them. In run
# top-H an unlocked placement moved 1,620 cells and 2,999 nets had to be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized and moved cells are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set touched $grid_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "timing_fix: [llength $changed] cells added, resized or moved, [llength $touched] nets routed again"

# The router can stop on a pin that has lost its access point (DRT-1231), on a net that the repair did not
# touch. That net's wires are then destroyed too, and the route run again. (An earlier form destroyed the
# nets of every cell within 2 um of the pin, about 180 nets each time, and the route then no longer
# converged: 522, 1,118 and 752 markers at the top, 994 at the slice.)
for {set attempt 1} {true} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/timing_fix_route_drc.rpt -verbose 1} message]} {
    break
  }
  flush stdout
  set log [open $::env(LOG_DIR)/timing_fix.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 8 || [llength $found] == 0} {
    error "timing_fix: detailed route failed: $message"
  }
  set pin_name [lindex $found end]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
    error "timing_fix: no net on $pin_name, which has no access point"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "timing_fix: no access point at $pin_name, its net [$net getName] routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
