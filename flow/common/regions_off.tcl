# regions
# The floorplan's regions hold registers and their logic in place through placement. The legalizer
# keeps every cell outside a group from a group's region, so buffers added later would all stand in a
# wall along the region's edge and reach in over long wires. The placed cells stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
