# Scan flops: each DFFHQN becomes the SDFH of the same drive
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the slice has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_$flavor for [$inst getName]"
    }
    lappend flops $inst $scan_master
  }
}

# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name. SI stays open until the
# chains are stitched after global placement.
foreach {flop scan_master} $flops {
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}

puts "scan_swap: [expr {[llength $flops] / 2}] flops now SDFH"
