# ============================================================================
# post_global_place.tcl : fences released, scan chains stitched
# ============================================================================

# The band and ACS fences steer global placement only. Kept, they would
# push every repair and tree buffer that lands inside a band out to its
# mouth at each legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 941 "fences released after global placement"

source [file join [file dirname [info script]] scan_stitch.tcl]
