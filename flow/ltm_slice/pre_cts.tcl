# Clock tree set-up: clock wires as M5, and the macros' clock pins off the tree until the registers have theirs

# The platform estimates clock wires at 51 ohm/um, well above the M5 that the clock trunks take.
set_wire_rc -clock -layer M5

# The tree builder would put the nine macros on a tree of their own, balanced apart from the registers that
# they talk to. Their clock pins come off here and join their own clock's register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend ::macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "pre_cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the tree"
