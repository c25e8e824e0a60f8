# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# The stock flow repairs setup only behind the clock tree. Repairing here as
# well leaves the placed timing to what the logic itself needs, so that the
# remaining paths point at the RTL.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(FLOW_DIR)/band_cells.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# Lane bands lifted
# The clock tree and later repairs add cells that belong to no band, so the
# fences go once the lanes stand in them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match lanes_chain* [$region getName]]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
