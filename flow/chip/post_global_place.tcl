# Scan stitch, then the placement regions go

source flow/common/scan_stitch.tcl

# The legalizer keeps cells outside a group out of every region, so the
# regions would push clock and repair buffers away from the logic they serve
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
