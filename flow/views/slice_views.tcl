# Slice abstract: one corner's Liberty, or the LEF, from the slice database

set design ltm_slice
set database $::env(VIEW_ODB)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# Abstract LEF
if {$::env(VIEW_CORNER) eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # The bloated M6 obstruction would cover the bands reserved for the switch's buses, so M6 is blocked only
  # between them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set rects ""
  set y [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band y0 y1
    append rects [format "     RECT  %g %g %g %g ;\n" [expr {[$die xMin] / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {$y0 / double($dbu)}]]
    set y $y1
  }
  append rects [format "     RECT  %g %g %g %g ;\n" [expr {[$die xMin] / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  set file [open $out_dir/$design.lef]
  set text [read $file]
  close $file
  set obs [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  if {$obs < 0 || ![regsub {(\n    LAYER M6 ;\n)(\s*RECT[^;]*;\n)+} $tail "\\1$rects" tail]} {
    error "slice_views: no M6 obstruction in the abstract"
  }
  set file [open $out_dir/$design.lef w]
  puts -nonewline $file $head$tail
  close $file
  exit
}

# One corner per session, because with several corners loaded every view gets the slow
# corner's clock to output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The flow keeps no typical list: the kit's typical cells, and the macros' models, which have one view only
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and clocks by stage
regexp {^(\d)} [file tail $database] -> stage
set spef [file rootname $database].spef
if {$stage >= 4} {
  set_wire_rc -clock -layer M5
}
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The source latency belongs to the top's tree, not to the view.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
