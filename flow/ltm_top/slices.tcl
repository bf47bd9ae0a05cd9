# Slice lookup shared by the floorplan hooks

# Slice k takes event lanes 4k..4k+3, so its number follows from the port on its ev_valid[0].
proc slice_number {inst} {
  set net [[$inst findITerm {ev_valid[0]}] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^ev_valid\[(\d+)\]$} [$bterm getName] -> lane]} {
      return [expr {$lane / 4}]
    }
  }
  error "[$inst getName]: ev_valid\[0\] reaches no ev_valid port"
}

proc slices_by_number {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ltm_slice"} {
      dict set found [slice_number $inst] $inst
    }
  }
  if {[dict size $found] != 8} {
    error "found [dict size $found] slices, expected 8"
  }
  return $found
}
