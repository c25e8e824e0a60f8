# ============================================================================
# bands.tcl : chain bands of the lane region
# ============================================================================

# The lane region runs from the west core edge to the spine before the bank
# rows. Band c serves chain c, chain 0 north. The bands take equal shares of
# the region's free area, so a macro inside the region makes the bands that
# it crosses taller. Returns {top bottom} of each band in um.
proc chain_bands {spine} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set west [expr {[$core xMin] / $dbu}]
  set south [expr {[$core yMin] / $dbu}]
  set north [expr {[$core yMax] / $dbu}]
  set east [expr {[$core xMax] / $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
      set east [expr {min($east, [[$inst getBBox] xMin] / $dbu)}]
    }
  }
  set east [expr {$east - $spine}]

  # Macros inside the region, clipped to it
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set llx [expr {max($west, [$box xMin] / $dbu)}]
    set urx [expr {min($east, [$box xMax] / $dbu)}]
    if {$urx > $llx} {
      lappend blocked [list [expr {$urx - $llx}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }

  # Free area from the north edge down to y
  set free_above [list apply {{west east north blocked y} {
    set area [expr {($east - $west) * ($north - $y)}]
    foreach box $blocked {
      lassign $box width low high
      set overlap [expr {min($north, $high) - max($y, $low)}]
      if {$overlap > 0} {
        set area [expr {$area - $width * $overlap}]
      }
    }
    return $area
  }} $west $east $north $blocked]
  set total [{*}$free_above $south]

  # Boundaries by bisection, on the row grid
  set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
  set edges [list $north]
  for {set chain 1} {$chain < 4} {incr chain} {
    set target [expr {$total * $chain / 4.0}]
    set low $south
    set high $north
    for {set step 0} {$step < 60} {incr step} {
      set y [expr {($low + $high) / 2}]
      if {[{*}$free_above $y] > $target} {
        set low $y
      } else {
        set high $y
      }
    }
    lappend edges [expr {$south + round(($low - $south) / $row) * $row}]
  }
  lappend edges $south

  set bands {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend bands [list [lindex $edges $chain] [lindex $edges [expr {$chain + 1}]]]
  }
  return $bands
}
