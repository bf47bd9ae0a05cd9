# Top abstract for chip integration: the LEF, or one corner's Liberty, from the final top database

set design ltm_top
set database $::env(VIEW_ODB)
set out_dir $::env(TOP_VIEW_OUT)
file mkdir $out_dir

# Abstract LEF
if {$::env(VIEW_CORNER) eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # The bloated M6 obstruction would cover the switch's bands, so M6 is rewritten as the die minus the
  # bands, over the whole width. The bands are the spans that the slices leave open on M6.
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set covered {}
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $m6} {
        lappend covered [list [$obstruction yMin] [$obstruction yMax]]
      }
    }
    if {![llength $covered]} {
      error "top_views: [$master getName] has no M6 obstruction, so its bands are unknown"
    }
    lappend covered [list [$master getHeight] [$master getHeight]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set reached 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $reached} {
        switch $orient {
          R0 - MY {
            lappend spans [list [expr {[$box yMin] + $reached}] [expr {[$box yMin] + $low}]]
          }
          MX - R180 {
            lappend spans [list [expr {[$box yMax] - $low}] [expr {[$box yMax] - $reached}]]
          }
          default {
            error "top_views: [$inst getName] is $orient, and its bands would not be horizontal"
          }
        }
      }
      set reached [expr {max($reached, $high)}]
    }
  }

  # Overlapping bands of neighbouring slices merge.
  set bands {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $bands] && $low <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands $span
    }
  }

  # A top pin on M6 in a band would short to the chip's wires, so it stops the view.
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] ne $m6} {
          continue
        }
        foreach band $bands {
          if {[$pin_box yMin] < [lindex $band 1] && [lindex $band 0] < [$pin_box yMax]} {
            error "top_views: pin [$bterm getName] has an M6 shape in the band at\
              [ord::dbu_to_microns [lindex $band 0]] um"
          }
        }
      }
    }
  }

  # M6 obstructions between the bands, in microns from the die's origin
  set rects {}
  set y [$die yMin]
  foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
    lassign $band low high
    if {$low > $y} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" 0 [expr {double($y - [$die yMin]) / $dbu}] \
        [expr {double([$die dx]) / $dbu}] [expr {double($low - [$die yMin]) / $dbu}]]
    }
    set y [expr {max($y, $high)}]
  }

  # Written OBS with M6 replaced
  set file [open $out_dir/$design.lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set written {}
  set in_obs 0
  set layer ""
  set placed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M6"} {
        if {!$placed} {
          lappend written $line {*}$rects
          set placed 1
        }
        continue
      }
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      if {!$placed} {
        lappend written "    LAYER M6 ;" {*}$rects
        set placed 1
      }
      set in_obs 0
    } elseif {$in_obs && $layer eq "M6"} {
      continue
    }
    lappend written $line
  }
  if {!$placed} {
    error "top_views: the abstract has no OBS"
  }
  set file [open $out_dir/$design.lef w]
  puts $file [join $written \n]
  close $file
  set listed [lmap band $bands {format "%.3f to %.3f" [expr {double([lindex $band 0] - [$die yMin]) / $dbu}] \
    [expr {double([lindex $band 1] - [$die yMin]) / $dbu}]}]
  puts "top_views: M6 left open in [llength $bands] bands, [join $listed {, }] um"
  exit
}

# One corner per session, because with several corners loaded every view gets the slow corner's clock to
# output. The slices are read as their own views of the same corner.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$corner eq "typical"} {
  set libraries $::env(TYPICAL_LIB_FILES)
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# Sign-off's extraction of the corner where the caller names it (VIEW_SPEF, with {corner} for SS, TT or FF),
# else the flow's extraction beside the database
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef [string map [list {{corner}} [dict get {slow SS typical TT fast FF} $corner]] $::env(VIEW_SPEF)]
  if {![file exists $spef]} {
    error "top_views: no SPEF $spef"
  }
  read_spef $spef
} else {
  read_spef [file rootname $database].spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
