# ============================================================================
# band_cells.tcl : new cells join the lane band they stand in
# ============================================================================

# Buffers and resized cells made after the bands were drawn belong to no
# group, so legalization would push them out of the band they serve. Each
# free cell standing in a band joins that band's group first.
proc join_lane_bands {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    if {![string match lanes_chain* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
      if {[[$inst getMaster] getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 931 "$joined new cells joined the lane bands."
}

join_lane_bands
