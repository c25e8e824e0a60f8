# ============================================================================
# pre_global_place.tcl : partial blockages at their density
# ============================================================================

# The global placer counts the blocked share of a partial blockage as cell
# area against its target density, so a blockage of 50% at the target of
# 66% held 16% of its rows (run pnr-3.1-blockage, step b1). For this
# placement each partial blockage is given the figure that leaves its own
# density free under the target, and it turns soft afterwards
# (post_global_place.tcl).
set target [expr {100.0 * $::env(PLACE_DENSITY)}]
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0 || [$blockage isSoft]} continue
  set ::partial_densities($blockage) $density
  $blockage setMaxDensity [expr {min(100.0, 100.0 - $target + $density)}]
  utl::info FLW 935 [format "Partial blockage of %g%% at %.0f%% for global placement." \
    $density [$blockage getMaxDensity]]
}
