# Power grid: cell rails on M1 and M2, straps on M7, M8 and M9, and the slices joined from M7 to
# their M6 pins

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps at the slices' centres
# Sign-off's drop analysis draws a hardened block's current at the centre of each of its supply pin
# shapes, and the slice's M6 pins span its width, so a row's whole current (about 11 mA) runs along the
# thin M6 pin to the via nearest the centre. Over the slices, M7 straps stand every 87 tracks for each
# rail, with one VDD and one VSS strap hugging the slice's centre. The spine and the head keep the
# wider pitch, because every M7 strap there takes an M2 to M7 via stack through their routing layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_slice"} {
    set slice_box [$inst getBBox]
    break
  }
}
if {$slice_box eq ""} {
  error "pdn: no slice placed"
}
set slice_west [expr {[$slice_box xMin] / double($dbu)}]
set centre [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0 / $dbu}]
set track [expr {0.016 + round(($centre - 0.016) / 0.064) * 0.064}]
set slice_pitch 5.568
set slice_offset [expr {fmod($track - 0.32 - $slice_west, $slice_pitch)}]

# M8 offset
# The slices' grid ends its M7 straps at each slice's north and south edges. In run top-H an M8 strap's
# edge lay 31 nm inside such an edge, pdngen put M7 to M8 cuts into that sliver of overlap, and the cuts
# stood outside M7 (41 markers of V7.AUX.1). The M8 straps (a strap of one rail every 2.7 um, 1.6 um wide,
# centred at the core's edge plus the offset) are therefore shifted, by the least amount from 0.5 um, until
# every slice edge lies at least 0.25 um from every strap edge.
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_slice"} {
    set box [$inst getBBox]
    lappend slice_edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
proc m8_margin {offset core_south edges} {
  set margin 1e9
  foreach edge $edges {
    set phase [expr {fmod($edge - $core_south - $offset, 2.7)}]
    if {$phase < 0} {
      set phase [expr {$phase + 2.7}]
    }
    foreach strap_edge {-0.8 0.8 1.9} {
      set margin [expr {min($margin, abs($phase - $strap_edge))}]
    }
  }
  return $margin
}
set m8_offset ""
for {set step 0} {$step <= 1350} {incr step} {
  foreach offset [list [expr {0.5 + $step * 0.002}] [expr {0.5 - $step * 0.002}]] {
    if {[m8_margin $offset $core_south $slice_edges] >= 0.25} {
      set m8_offset $offset
      break
    }
  }
  if {$m8_offset ne ""} {
    break
  }
}
if {$m8_offset eq ""} {
  error "pdn: no M8 offset keeps 0.25 um between the straps' edges and the slices' edges"
}
puts [format "pdn: M8 offset %.3f um, slice edges at least %.3f um from M8 strap edges" $m8_offset \
  [m8_margin $m8_offset $core_south $slice_edges]]

# Cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5

# Vias
# The kit's rules want more room between V6 and V8 cuts than pdngen's default arrays give.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slices' grid takes M7 over them in place of the top's straps.
define_pdn_grid -name slices -macro -cells ltm_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch $slice_pitch -offset $slice_offset \
  -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
