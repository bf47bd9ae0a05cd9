# Repair margins of the top beyond the flow's HOLD_SLACK_MARGIN, for the paths whose sign-off or flat
# timing read worse than the flow's estimate. Sourced after the flow's constraints, ahead of timing repair,
# by the tree stage (post_cts.tcl) and the repair stage on the routed top (timing_fix.tcl). A pin's
# uncertainty replaces the clock's (27 ps setup, 8 ps hold) at the checks that it captures.
#
# - Registers fed by slice outputs: flat timing read hold on these paths up to 19 ps worse than the slice's
#   view does, because the view's early clock to output is the slice's late one less its spread
#   (runs/flat_timing.rst). They repair to 10 ps more hold, or to ::margin_slice_hold where it is set.
# - Registers fed by the top's input ports: in run top-H the flow repaired them to +10 ps of hold on
#   estimated wires and sign-off read -7.7 ps (exp_tready into u_packer). The tree stage repairs them to
#   20 ps more hold. The repair stage on the routed top reads sign-off's own extraction, so it sets
#   ::margin_port_hold to 0 before sourcing this file.
# - The slices' clock pins: flat timing read setup into a slice up to 16.6 ps worse than the top's sign-off
#   on the slice's view (ev_sojourn into slice 1 in run top-E). Paths into the slices repair to 15 ps more
#   setup.
# - The slices' clock pins, hold: flat timing read hold into a slice 22 to 24 ps worse than the top's sign-off
#   on the slice's view (scan_in[39] into slice 4, +11.0 on the view and -13.0 flat; ev_port[110], +15.2 and
#   -6.8; runs/flat_timing.rst). A view's hold check holds the slice's own clock insertion (about 340 ps at the
#   fast corner) without the constraints' 1.05 late and 0.95 early derates, which flat timing puts on it. Paths
#   into the slices repair to ::margin_slice_input_hold ps more hold: 35 in the tree stage, on estimated wires;
#   the stages on the routed top set it lower before sourcing this file.

# Registers within eight cells of a net in nets, through combinational cells only
proc margin_registers {nets} {
  set frontier $nets
  set registers {}
  set visited {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
          continue
        }
        dict set visited $name 1
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && [regexp {^(SDF|DFF)} $master]} {
          lappend registers {*}[get_pins -quiet "$name/CLK"]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

set ::margin_block [ord::get_db_block]
set margin_slice_nets {}
set margin_slice_clocks {}
foreach inst [$::margin_block getInsts] {
  if {[[$inst getMaster] getName] ne "ltm_slice"} {
    continue
  }
  lappend margin_slice_clocks {*}[get_pins "[$inst getName]/clk"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend margin_slice_nets [$iterm getNet]
    }
  }
}
set margin_port_nets {}
foreach bterm [$::margin_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend margin_port_nets $net
  }
}
if {[llength $margin_slice_clocks] != 8 || ![llength $margin_slice_nets] || ![llength $margin_port_nets]} {
  error "margins: [llength $margin_slice_clocks] slice clock pins, [llength $margin_slice_nets] slice output nets,\
    [llength $margin_port_nets] input port nets"
}
set margin_slice_fed [margin_registers $margin_slice_nets]
set margin_port_fed [margin_registers $margin_port_nets]
# Both values are given at each pin, so that neither side falls back on anything but the clock's value.
set_clock_uncertainty -setup 27 [concat $margin_slice_fed $margin_port_fed]
if {![info exists ::margin_slice_hold]} {
  set ::margin_slice_hold 10
}
set_clock_uncertainty -hold [expr {8 + $::margin_slice_hold}] $margin_slice_fed
if {![info exists ::margin_port_hold]} {
  set ::margin_port_hold 20
}
set_clock_uncertainty -hold [expr {8 + $::margin_port_hold}] $margin_port_fed
if {![info exists ::margin_slice_input_hold]} {
  set ::margin_slice_input_hold 35
}
set_clock_uncertainty -setup 42 $margin_slice_clocks
set_clock_uncertainty -hold [expr {8 + $::margin_slice_input_hold}] $margin_slice_clocks
puts "margins: [llength $margin_slice_fed] registers fed by slice outputs hold $::margin_slice_hold ps more,\
  [llength $margin_port_fed] registers fed by input ports hold $::margin_port_hold ps more, 8 slice clock pins setup 15 ps\
  and hold $::margin_slice_input_hold ps more"
