# Regions steer global placement only
# Buffers from repair and the clock tree join no group, and the legalizer would push them out of
# every region, so the groups and their regions are removed once the cells have their places.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr removed
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "release_regions: $removed groups removed"
