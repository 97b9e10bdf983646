global_connect

# the input region holds its cells through placement only; the tree and the repairs after it
# legalize without it
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
