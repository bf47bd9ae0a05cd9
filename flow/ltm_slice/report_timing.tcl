# Setup at the slow corner on a slice database, with the bank loop on its own
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SLICE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage. Once the tree is built, its wires are taken as M5, as the flow does, and the port delays
# count from its mean arrival.
regexp {^(\d)} [file tail $::env(SLICE_ODB)] -> stage
if {$stage >= 4} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
if {$stage >= 6 && [info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} elseif {$stage >= 6} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SLICE_SDC)

puts "timing: [file tail $::env(SLICE_ODB)], [file tail $::env(SLICE_SDC)], slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Endpoints by unit
set failing [sta::endpoint_violation_count max]
puts "timing: $failing failing setup endpoints"
foreach {unit pattern} {
  "bank loop" *histogram_bank.loop_value*
  "bank read data" *histogram_bank.fetch_*
  "bank other" *histogram_bank.*
  "collision queues" *collision_queue.*
  "event input" event_in.*
  scanner scanner.*
  "quantile table" quantile_table.*
  postcard postcard.*
  registers registers.*
} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
  if {![llength $pins]} {
    puts [format "timing: %-16s no endpoints" $unit]
    continue
  }
  set path [lindex [find_timing_paths -to $pins -group_path_count 1 -path_delay max] 0]
  if {$path eq ""} {
    puts [format "timing: %-16s unconstrained" $unit]
    continue
  }
  puts [format "timing: %-16s worst slack %7.1f ps to %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# The worst paths, and the bank loop's in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to [get_pins -of_objects [get_cells *histogram_bank.loop_value*] \
  -filter "direction == input"] -fields {slew cap fanout} -digits 1
