set block [ord::get_db_block]

# The fences steer global placement only. Repair after it adds buffers that belong to no region,
# thousands of them inside the bands on the fenced parts' own nets, and detailed placement took
# over 20 minutes to move them out, or failed to place a group when they joined it. Without the
# fences, it legalizes every cell near where global placement and repair put it.
set count 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 921 "regions: fences released from $count cells before detailed placement"
