# Scan enable to every scan flop and clock gate
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_insert: the top has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# Synthesis leaves SE open on the scan flops and ties it low on the clock gates. Each gate is opened
# by scan_en instead, so that shift reaches the flops behind it, and a tie cell left without loads
# is removed.
set flops 0
set gates 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
    continue
  }
  if {![regexp {^(SDFH|ICG)} $master]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable_net
  if {[string match ICG* $master]} {
    incr gates
  } else {
    incr flops
  }
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] != 1 || [llength [$tie_net getBTerms]]} {
    continue
  }
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  if {[string match TIELO* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
if {$plain} {
  error "scan_insert: $plain flops are not scan flops"
}

puts "scan_insert: $flops scan flops and $gates clock gates on scan_en"
