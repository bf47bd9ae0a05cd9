# The top's constraints as its sign-off resolves them, with the slices as their Liberty views
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_liberty $::env(FLAT_SLICE_LIBERTY)
read_db $::env(FLAT_TOP_ODB)

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_CLOCK_TREE)} {
  set ::clock_tree_built 1
}

# Read here, the slices are blocks that at_mean_arrival leaves out, so the port budgets count from the mean
# of the top's own registers. Read flat, the mean would take in every slice register.
puts "FLAT sdc begin"
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
puts "FLAT sdc end"

write_sdc -digits 4 $::env(FLAT_RESOLVED_SDC)
foreach clock [all_clocks] {
  puts "FLAT mean [get_name $clock] [mean_clock_arrival [get_name $clock]]"
}
puts "FLAT done"
