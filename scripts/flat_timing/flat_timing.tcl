# Flat timing of ltm_top with its eight slices, one mode and one corner a session
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ltm_top

set slices [get_cells -filter "ref_name == ltm_slice" *]
foreach slice $slices {
  puts "FLAT slice [get_full_name $slice]"
}

# Constraints of the mode, as the top's sign-off resolved them
puts "FLAT sdc begin"
read_sdc $::env(FLAT_SDC)
puts "FLAT sdc end"

# The macros have only a typical view. They take twice the cells' derate, as in the slice's own constraints.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
puts "FLAT macro_views [llength $macros]"
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Parasitics, after the constraints, since a load set later is timed wrongly until the SPEF is read again. The
# top's SPEF comes first: a slice's net that leaves through a port is added to the top net's network, which
# reading the top's SPEF would replace. Neither can be read twice, as a slice's own nets would add up.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  puts "FLAT spef begin"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
  puts "FLAT spef end"

  # A driver without loads has no net in the SPEF, so unannotated drivers are counted apart when they drive nothing.
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  puts "FLAT annotation begin"
  puts $report
  puts "FLAT annotation end"
  set section ""
  set dangling 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      puts "FLAT found $section $count"
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      if {$loads} {
        puts "FLAT unannotated $name"
      } else {
        incr dangling
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      puts "FLAT partial $name"
    }
  }
  puts "FLAT dangling $dangling"
}

# Clock arrival at the port budgets' reference pins
foreach name $::env(FLAT_REFERENCE_PINS) {
  set pin [get_pins $name]
  puts "FLAT reference [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name"
}

# Worst slack
foreach {check delay} {setup max hold min} {
  puts "FLAT worst $check [worst_slack -$delay] [total_negative_slack -$delay]"
}

proc list_paths {kind check paths} {
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "FLAT $kind $check [get_property $path slack] $start $end"
  }
}

# Worst endpoints, paths through the slices' edges, and paths from and to the top's ports
set edges [get_pins -of_objects $slices]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set registers [all_registers]
foreach {check delay} {setup max hold min} {
  set options [list -path_delay $delay -endpoint_path_count 1 -sort_by_slack]
  list_paths endpoint $check [find_timing_paths {*}$options -group_path_count $::env(FLAT_PATHS)]
  list_paths crossing $check [find_timing_paths {*}$options -from $registers -through $edges \
    -group_path_count $::env(FLAT_PATHS)]
  list_paths port $check [find_timing_paths {*}$options -from $inputs -group_path_count $::env(FLAT_PATHS)]
  list_paths port $check [find_timing_paths {*}$options -to $outputs -group_path_count $::env(FLAT_PATHS)]
}

# Worst slack of each data port
foreach port [concat $inputs $outputs] {
  puts "FLAT port_slack [get_property $port slack_max] [get_property $port slack_min] [get_full_name $port]"
}

# Worst paths in full: overall, across the slices' edges and at the ports
puts "FLAT paths begin"
foreach delay {max min} {
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -through $edges -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -from $inputs -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -to $outputs -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts "FLAT paths end"
puts "FLAT done"
