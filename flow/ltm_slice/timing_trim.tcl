# Hold buffers on input ports that the clock trunk move left in excess, on the routed slice against sign-off's
# extraction
#
# The flow's hold repair passes worked on the registers of the misplaced trunk (timing_fix.tcl) while their
# clock was late, and strung up to eleven hold buffers from an input port to its register. Once the trunk moved those
# paths kept 115 to 134 ps of hold at the fast corner and only 7 to 21 ps of setup at the slow one. The slice
# still met its own port budgets, but its Liberty views then asked the top for data 150 ps earlier than before
# the move, and the top missed setup into every slice by up to 68 ps on ev_queue and ev_sojourn
# (runs/slice_second_read_layout.rst, The top on the views of the trunk move).
#
# For each input port whose worst setup slack is under TIMING_TRIM_SETUP (ps), the buffers named hold* on the
# single-fanout chain from the port toward its loads are taken out in order from the port while, at every loaded
# corner, the sum of their cell delays on the port's hold path stays at least TIMING_TRIM_HOLD_KEEP (ps) below
# the port's hold slack. A removed buffer's output loads move onto its input net; that net is routed again on
# new guides, every other wire stays, and the router's marker repair follows (eco/eco_steps.tcl). The next round
# (timing_repair.tcl) times the result on a new extraction and repairs what remains.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_TRIM_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. eco eco_steps.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(TIMING_TRIM_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]

set setup_limit $::env(TIMING_TRIM_SETUP)
set keep $::env(TIMING_TRIM_HOLD_KEEP)
puts "timing_trim: before: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Worst slack of the paths from a port, in ps (an empty list when none is timed)
proc port_slack {port delay {corner ""}} {
  set args [list -from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {$corner ne ""} {
    lappend args -corner $corner
  }
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# Arrival at each pin of the port's worst hold path at a corner, in ps
proc hold_arrivals {port corner} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -corner $corner]
  set arrivals {}
  foreach point [get_property [lindex $paths 0] points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

# The single-fanout buffer chain from a port's net: each element is an instance whose input is the only load of
# the previous net
proc chain {net} {
  set instances {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match "BUF*" [$master getName]] && ![string match "HB*" [$master getName]]} {
      break
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL" || [llength [$next getBTerms]] > 0} {
      break
    }
    lappend instances $inst
    set net $next
  }
  return $instances
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set corners $::env(CORNERS)
set removals {}
set ports_trimmed 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {$port in $clock_ports} {
    continue
  }
  set setup [port_slack $port max]
  if {$setup eq "" || $setup >= $setup_limit} {
    continue
  }
  set candidates [lsearch -all -inline -regexp [lmap inst [chain [$bterm getNet]] {$inst getName}] {^hold\d+$}]
  if {[llength $candidates] == 0} {
    continue
  }
  set budget {}
  set delays {}
  foreach corner $corners {
    set hold [port_slack $port min $corner]
    if {$hold eq ""} {
      error "timing_trim: no hold path from $port at $corner"
    }
    dict set budget $corner [expr {$hold - $keep}]
    set arrivals [hold_arrivals $port $corner]
    foreach name $candidates {
      if {[dict exists $arrivals $name/A] && [dict exists $arrivals $name/Y]} {
        dict set delays $name $corner [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      }
    }
  }
  set taken {}
  set gained 0.0
  foreach name $candidates {
    if {![dict exists $delays $name] || [dict size [dict get $delays $name]] != [llength $corners]} {
      continue
    }
    set fits 1
    foreach corner $corners {
      if {[dict get $delays $name $corner] > [dict get $budget $corner]} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    foreach corner $corners {
      dict set budget $corner [expr {[dict get $budget $corner] - [dict get $delays $name $corner]}]
    }
    set gained [expr {$gained + [dict get $delays $name [lindex $corners 0]]}]
    lappend taken $name
  }
  if {[llength $taken] == 0} {
    continue
  }
  incr ports_trimmed
  lappend removals {*}$taken
  puts [format "timing_trim: %s: setup %.1f ps, %d of %d hold buffers out, %.1f ps at %s, hold left %s" $port $setup \
    [llength $taken] [llength $candidates] $gained [lindex $corners 0] \
    [join [lmap corner $corners {format "%s %.1f ps" $corner [expr {[dict get $budget $corner] + $keep}]}] ", "]]
}
if {[llength $removals] == 0} {
  error "timing_trim: no hold buffer to take out (setup limit $setup_limit ps, hold keep $keep ps)"
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set touched {}
foreach name $removals {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  set touched [lsearch -all -inline -not -exact $touched $output_net]
  if {[lsearch -exact $touched $input_net] < 0} {
    lappend touched $input_net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "timing_trim: [llength $removals] hold buffers taken out on $ports_trimmed ports, [llength $touched] nets routed again"

route_with_access timing_trim $::env(REPORTS_DIR)/timing_trim_route_drc.rpt $::env(LOG_DIR)/timing_trim.log
set left [fix_markers timing_trim $::env(REPORTS_DIR)/timing_trim_route_drc.rpt $::env(LOG_DIR)/timing_trim.log]
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/timing_trim_markers.odb
  error "timing_trim: detailed routing left $left markers"
}
filler_placement [lsearch -all -inline -regexp $::env(FILL_CELLS) {^[A-Za-z]\w*$}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
