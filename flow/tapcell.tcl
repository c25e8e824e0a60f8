# ============================================================================
# tapcell.tcl : row cuts round macros and blockages, well taps
# ============================================================================

set block [ord::get_db_block]

# Rows under blocked channels
# Taps are fixed cells that tapcell puts into every row piece, blockages or
# not, so the rows under a hard placement blockage are cut away first.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [[$blockage getBBox] getBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue

    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    set west_count [expr {max(0, ([$box xMin] - $x) / $site_width)}]
    set east_start [expr {min($count, ([$box xMax] - $x + $site_width - 1) / $site_width)}]

    odb::dbRow_destroy $row
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_count $spacing
    }
    if {$east_start < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $site_width}] $y \
        $orient $direction [expr {$count - $east_start}] $spacing
    }
  }
}

# Taps every 25 um along a row, staggered between rows, keep every cell
# within the kit's 30 um of a tap on both of its wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Spare-cell clusters, before global placement
source $::env(FLOW_DIR)/spare_cells.tcl
