# Hold slack at each input of the signed-off slice, for the ECO's timing stage
#
# The top is timed on the slice's views, and its repair left the paths into the slices 28 ps or more beyond the
# views' hold reading, since flat timing reads them 22 to 24 ps worse (flow/ltm_top/margins.tcl). An ECO that
# shortens a slice's input paths takes that margin away at the top without showing at the slice's own
# sign-off, where the port budget is met by far. So the timing stage holds each input's hold slack to at least
# what the signed-off slice had, less ECO_INPUT_HOLD_TOLERANCE ps (eco/slice_timing.tcl). This script writes
# the start's figures: one line a port, its name and its worst hold slack in ps over both corners, on
# sign-off's extraction of the start and the ECO's flow constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list {{corner}} [dict get {slow SS fast FF} $corner]] $::env(ECO_START_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set file [open $::env(ECO_INPUT_HOLD_FILE) w]
set count 0
set untimed {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_name $port}]] {
  if {$port eq "clk"} {
    continue
  }
  set worst ""
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    lappend untimed $port
    continue
  }
  puts $file [format "%s %.2f" $port $worst]
  incr count
}
close $file
puts "input_hold: $count inputs written to $::env(ECO_INPUT_HOLD_FILE); untimed: [llength $untimed] ([join $untimed { }])"
if {!$count} {
  error "input_hold: no timed input"
}
