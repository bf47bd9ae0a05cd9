# The platform estimates clock wires at 51 ohm/um, well above the M5 that the clock trunks take.
set_wire_rc -clock -layer M5

# Head branch
# The clock enters at the east edge, beside the head, but the tree builder starts its tree from the
# centroid of all sinks, halfway along the spine, and brought the head's registers back from there
# 85 ps after the stations'. The head's sinks get a branch of their own, taken at the port, and its
# delay is matched to the spine's once both trees are built (post_cts.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set head_pins {}
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isOutputSignal] || [string match g_station* $name] || [string match g_slice* $name]} {
    continue
  }
  lappend head_pins $iterm
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
if {![llength $head_pins]} {
  error "pre_cts: no head sink on clk"
}
set head_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_head]
set head_net [odb::dbNet_create $block clknet_head]
$head_net setSigType CLOCK
foreach iterm $head_pins {
  $iterm disconnect
  $iterm connect $head_net
}
[$head_buffer findITerm A] connect $clock_net
[$head_buffer findITerm Y] connect $head_net
$head_buffer setLocation [expr {$sum_x / [llength $head_pins]}] [expr {$sum_y / [llength $head_pins]}]
$head_buffer setPlacementStatus PLACED
detailed_placement
puts "pre_cts: [llength $head_pins] head sinks on their own branch"
