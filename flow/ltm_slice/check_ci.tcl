# CI gate on a placed slice: one mode's constraints, the macros and the supplies
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode [file rootname [file tail $::env(SLICE_SDC)]]
set failures 0

# OpenSTA takes the ICG's clock arc condition as false once SE is held high, so in shift every gated register
# would read as unclocked. The slow corner's sequential libraries are read without that condition.
set library_dir $::env(RESULTS_DIR)/ci_liberty_$mode
file mkdir $library_dir
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *_SEQ_* [file tail $library]]} {
    set in [open $library]
    set text [read $in]
    close $in
    set library $library_dir/[file tail $library]
    set out [open $library w]
    puts -nonewline $out [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $out
  }
  read_liberty $library
}
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]

proc fail {message} {
  incr ::failures
  puts "check_ci FAIL $::mode: $message"
}

# Any warning while the SDC is read fails the gate, a pattern that matches nothing among them.
rename ::sta::sta_warn ::sta::unchecked_sta_warn
proc ::sta::sta_warn {id message} {
  ::fail "read_sdc: $message"
  ::sta::unchecked_sta_warn $id $message
}
read_sdc $::env(SLICE_SDC)
rename ::sta::sta_warn {}
rename ::sta::unchecked_sta_warn ::sta::sta_warn

# Unconstrained endpoints, unclocked registers, loops and clock faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock \
  -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  fail "check_setup\n$report"
}
if {[llength [all_registers]] < 1000} {
  fail "only [llength [all_registers]] registers are timed"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}

# Supplies: every supply pin on its net, and each net one grid that reaches every fixed instance. Cells are not
# legal yet after global placement, so their rail contacts wait for the detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "check_ci: $mode fails with $failures faults"
  exit 1
}
puts "check_ci: $mode passes: constraints, macros and supplies"
