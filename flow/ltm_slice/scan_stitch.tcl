# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan_stitch: the slice has no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < 2 * $chains} {
  error "scan_stitch: [llength $flops] scan flops for $chains chains"
}

# Flops in bands two rows high, the direction alternating from band to band
proc snake_order {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$upward ? $y / $band : -$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties scan_out low, through the buffer that synthesis put in front of the port. The tie goes, and the
# buffer takes the chain's last flop.
proc take_tail {block bterm tail_net buffer_master} {
  set out_net [$bterm getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL"} {
    error "scan_stitch: [$bterm getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $out_net
  } elseif {[string match BUF* $master]} {
    set tie_net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan_stitch: [$bterm getName] is not tied low through a buffer"
    }
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master)"
  }
  [$inst findITerm A] connect $tail_net
}

# Chain k takes the k-th eighth of the flops from the west. It runs north through the western half of that strip
# and back south through the eastern half, so that both ends meet the south edge below it, where its ports are.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake_order [lrange $strip 0 [expr {$half - 1}]] [expr {2 * $row_height}] 1] \
    [snake_order [lrange $strip $half end] [expr {2 * $row_height}] 0]]

  set previous [port_net $block [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }
  take_tail $block [$block findBTerm "scan_out\[$chain\]"] $previous $buffer_master
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
