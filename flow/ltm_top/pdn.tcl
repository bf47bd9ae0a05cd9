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
# thin M6 pin to the via nearest the centre. The M7 pitch of 87 tracks divides the column pitch of
# 2,871 tracks, so one VDD and one VSS strap hug the centre of every slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_pitch 5.568
set m7_width 0.544
set m7_spacing 0.096
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_slice"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {![llength $centres]} {
  error "pdn: no slice placed"
}
set track [expr {0.016 + round(([lindex $centres 0] - 0.016) / 0.064) * 0.064}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod($track - ($m7_width + $m7_spacing) / 2.0 - $core_west, $m7_pitch)}]

# Cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5

# Vias
# The kit's rules want more room between V6 and V8 cuts than pdngen's default arrays give.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slices -macro -cells ltm_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
