# regions
# The floorplan's regions hold registers and their logic through global placement alone. The
# legalizer keeps every cell outside a group from a group's region, so the buffers of timing repair,
# the clock tree and hold repair would all stand in a wall along the region's edge and reach in over
# long wires. The placed cells stay where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
