# Clock insertion of a routed database at one corner: the arrival of the clock's rising edge at every
# register's and memory's clock pin (min, mean, max), by group, with propagated clocks on the given SPEF.
# Environment: INSERTION_ODB, INSERTION_SPEF, INSERTION_SDC, INSERTION_CORNER (slow or fast), INSERTION_CLOCK
# (the clock's name), INSERTION_GROUPS (name and instance pattern pairs; a pin counts in the first group
# whose pattern matches its instance), and the flow's SLOW_LIB_FILES and FAST_LIB_FILES.
# A group that matches no clock pin is reported as empty; a run that finds no clock pin at all fails.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[file exists /opt/signoff/sdc.tcl]} { source /opt/signoff/sdc.tcl }
set corner $::env(INSERTION_CORNER)
foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) { read_liberty $library }
read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks $::env(INSERTION_CLOCK)]
set groups $::env(INSERTION_GROUPS)
foreach {group pattern} $groups { set values($group) {} }
set total 0
# Register clock pins, and the memories' clock pins (their Liberty has no sequential group)
set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet -hierarchical $::env(INSERTION_MACRO_CLOCK_PINS)]]
set seen {}
foreach pin $pins {
  if {[dict exists $seen [get_full_name $pin]]} { continue }
  dict set seen [get_full_name $pin] 1
  set inst [get_full_name [get_cells -of_objects $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { continue }
  foreach {group pattern} $groups {
    if {[string match $pattern $inst]} { lappend values($group) $arrival; incr total; break }
  }
}
if {$total == 0} { puts "insertion: no clock pin found"; exit 1 }
puts "insertion: [file tail $::env(INSERTION_ODB)], [file tail $::env(INSERTION_SPEF)], $corner corner, ps"
foreach {group pattern} $groups {
  set v [lsort -real $values($group)]
  if {![llength $v]} { puts [format "insertion: %-24s empty" $group]; continue }
  set sum 0.0
  foreach x $v { set sum [expr {$sum + $x}] }
  puts [format "insertion: %-24s %6d pins  min %7.1f  mean %7.1f  median %7.1f  max %7.1f" $group [llength $v] \
    [lindex $v 0] [expr {$sum / [llength $v]}] [lindex $v [expr {[llength $v] / 2}]] [lindex $v end]]
}
