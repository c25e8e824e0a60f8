# ============================================================================
# post_global_place.tcl : partial blockages soft after global placement
# ============================================================================

# The legalizer and every placement check, the sign-off's too, close each
# blockage that is not soft to cells, partial ones included, and a DEF
# reader refuses a blockage that is both soft and partial. Once the global
# placer has spread the cells, each partial blockage turns soft, so that
# later steps keep the cells where they stand. Its density stays in the
# floorplan's database.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![info exists ::partial_densities($blockage)]} continue
  $blockage setMaxDensity 0
  $blockage setSoft
}
