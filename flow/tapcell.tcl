# ============================================================================
# tapcell.tcl : row cuts round macros and blockages, well taps
# ============================================================================

set block [ord::get_db_block]

# Rows under blocked channels
# Taps are fixed cells that tapcell puts into every row piece, blockages or
# not, so the rows under a placement blockage are cut away first. The spans
# cut under a partial blockage are kept for later.
set partial_spans {}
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

    if {[$blockage getMaxDensity] > 0} {
      lappend partial_spans [list $name $site $y $orient $direction $spacing \
        [expr {$x + $west_count * $site_width}] [expr {$x + $east_start * $site_width}]]
    }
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

# Rows under partial blockages
# A partial blockage holds cells up to its density, so its rows come back
# once taps and spare clusters stand where the cut rows put them. The new
# pieces get no taps: the endcaps of the pieces beside them are tap cells,
# within the blockage's width. Spans in a macro's halo stay cut.
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set restored 0
foreach span $partial_spans {
  lassign $span name site y orient direction spacing x0 x1
  set site_width [$site getWidth]
  set pieces [list [list $x0 $x1]]
  foreach halo $halos {
    lassign $halo halo_x0 halo_y0 halo_x1 halo_y1
    if {$y >= $halo_y1 || $y + [$site getHeight] <= $halo_y0} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      set west_sites [expr {max(0, ($halo_x0 - $start) / $site_width)}]
      set east_sites [expr {max(0, ($halo_x1 - $start + $site_width - 1) / $site_width)}]
      set west_end [expr {min($end, $start + $west_sites * $site_width)}]
      set east_start [expr {$start + $east_sites * $site_width}]
      if {$west_end > $start} { lappend kept [list $start $west_end] }
      if {$east_start < $end} { lappend kept [list $east_start $end] }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece start end
    odb::dbRow_create $block ${name}_partial_${start} $site $start $y $orient $direction \
      [expr {($end - $start) / $site_width}] $spacing
    incr restored
  }
}
utl::info FLW 934 "Restored $restored row pieces under partial blockages."
