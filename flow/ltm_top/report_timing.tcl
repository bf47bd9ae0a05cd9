# Setup and hold at one corner (TOP_CORNER, slow by default) on a top database, in the functional mode
# as sign-off reads it
set corner slow
if {[info exists ::env(TOP_CORNER)] && $::env(TOP_CORNER) ne ""} {
  set corner $::env(TOP_CORNER)
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TOP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage. Once the tree is built, its wires are taken as M5, as the flow does, and the
# port delays count from its mean arrival.
regexp {^(\d)} [file tail $::env(TOP_ODB)] -> stage
set spef [file rootname $::env(TOP_ODB)].spef
if {$stage >= 4} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $::env(TOP_FUNC_SDC)
read_sdc $::env(TOP_ASYNC_SDC)

puts "timing: [file tail $::env(TOP_ODB)], func, $corner corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "timing: [sta::endpoint_violation_count max] failing setup endpoints"
puts "timing: [sta::endpoint_violation_count min] failing hold endpoints"

# Worst path into each unit and into the slices
foreach {unit pattern} {
  "station 0" {g_station[0].u_station/*}
  "station 1" {g_station[1].u_station/*}
  "station 2" {g_station[2].u_station/*}
  "station 3" {g_station[3].u_station/*}
  packer u_packer/*
  "register port" u_reg_port/*
  "top registers" u_top_regs/*
  "time" u_time_dist/*
  slices g_slice*
} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
  set path [lindex [find_timing_paths -to $pins -group_path_count 1 -path_delay max] 0]
  if {$path eq ""} {
    puts [format "timing: %-14s no constrained endpoint" $unit]
    continue
  }
  puts [format "timing: %-14s worst slack %7.1f ps to %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
foreach {interface ports} {
  "export out" {exp_*}
  "register out" {reg_ack reg_rdata* reg_error}
  "scan out" {scan_out*}
} {
  set path [lindex [find_timing_paths -to [get_ports $ports] -group_path_count 1 -path_delay max] 0]
  if {$path ne ""} {
    puts [format "timing: %-14s worst slack %7.1f ps to %s" $interface [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Clock arrival at the top's registers by unit, and at the slices' clock pins, midway between early
# and late, as sign-off's port budgets take it
if {$stage >= 4} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set arrivals {}
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {[regexp {^g_station\[(\d)\]} $name -> column]} {
        set group "station $column"
      } elseif {[regexp {^g_slice} $name]} {
        set group "slice pins"
      } elseif {![regexp {^(u_[a-z_]+)/} $name -> group]} {
        set group other
      }
      dict lappend arrivals $group [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    dict for {group times} $arrivals {
      set times [lsort -real $times]
      puts [format "clock: %-8s %-14s %5d pins, arrival %6.1f to %6.1f ps, mean %6.1f ps" $clock $group \
        [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
}

report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
