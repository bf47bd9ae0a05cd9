# Setup and hold at the slow corner on a top database, in the functional mode as sign-off reads it
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TOP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage. Once the tree is built, the port delays count from its mean arrival.
regexp {^(\d)} [file tail $::env(TOP_ODB)] -> stage
if {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_FUNC_SDC)
read_sdc $::env(TOP_ASYNC_SDC)

puts "timing: [file tail $::env(TOP_ODB)], func, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "timing: [sta::endpoint_violation_count max] failing setup endpoints"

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

report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
