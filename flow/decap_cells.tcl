# ============================================================================
# decap_cells.tcl : decoupling cells where the current is drawn
# ============================================================================

# The cells go into the free sites beside the clock-tree buffers and clock
# gates, beside the lanes' accumulators and along the macro edges, once the
# tree and its repairs are placed and before the router, which must see
# their M1 obstructions. They are fixed, so later repairs place round them.

global block taken rows site_width decaps placed
set block [ord::get_db_block]

# A database that holds them already, read again for a report, keeps them.
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]]} {
    utl::info FLW 977 "Decap cells are placed already."
    return
  }
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set decaps [lmap size {10 6 4 2 1} { $db findMaster DECAPx${size}_ASAP7_75t_R }]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
# Every blockage keeps decap out, soft ones too, since a partial blockage
# turns soft after global placement (post_global_place.tcl).
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y pieces} $rows {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Fill the free sites of one row between two x, largest cells first
set placed [dict create]
proc fill_window {kind y x0 x1} {
  if {![dict exists $::rows $y]} return
  set spans [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
  foreach piece [dict get $::rows $y] {
    lassign $piece row_x0 row_x1
    set start [expr {max($x0, $row_x0)}]
    set start [expr {$row_x0 + (($start - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
    set end [expr {min($x1, $row_x1)}]
    set gaps {}
    set cursor $start
    foreach span $spans {
      lassign $span span_x0 span_x1
      if {$span_x1 <= $cursor || $span_x0 >= $end} continue
      if {$span_x0 > $cursor} { lappend gaps [list $cursor $span_x0] }
      set cursor [expr {max($cursor, $span_x1)}]
    }
    if {$cursor < $end} { lappend gaps [list $cursor $end] }
    foreach gap $gaps {
      lassign $gap x gap_end
      foreach master $::decaps {
        while {$x + [$master getWidth] <= $gap_end} {
          set inst [odb::dbInst_create $::block $master [format "decap_%s_%d" $kind [dict size $::placed]]]
          $inst setOrient [[lindex [$::block getRows] 0] getOrient]
          foreach row [$::block getRows] {
            if {[[$row getBBox] yMin] == $y} { $inst setOrient [$row getOrient]; break }
          }
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          dict lappend ::taken $y [list $x [expr {$x + [$master getWidth]}]]
          dict set ::placed [$inst getName] [list $kind [$master getName]]
          incr x [$master getWidth]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Clock buffers and gates: the free sites within DECAP_CLOCK_REACH of each,
# on its row and DECAP_CLOCK_ROWS rows above and below
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
set margin [expr {round($::env(DECAP_CLOCK_REACH) * $dbu)}]
foreach inst $clock_cells {
  set box [$inst getBBox]
  for {set row -$::env(DECAP_CLOCK_ROWS)} {$row <= $::env(DECAP_CLOCK_ROWS)} {incr row} {
    fill_window clock [expr {[$box yMin] + $row * $row_height}] [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  }
}

# Lane accumulators: the free sites within DECAP_LANE_REACH of each register
set margin [expr {round($::env(DECAP_LANE_REACH) * $dbu)}]
set accumulators 0
foreach inst [$block getInsts] {
  if {![string match {g_lane*.u_lane.g_lag*.u_lag.acc*} [$inst getName]]} continue
  set box [$inst getBBox]
  fill_window lane [$box yMin] [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  incr accumulators
}

# Macro edges: DECAP_MACRO_ROWS rows above and below each macro's halo, and
# DECAP_MACRO_SIDE beside its sides
set halo [expr {round(2.0 * $dbu)}]
set depth [expr {$::env(DECAP_MACRO_ROWS) * $row_height}]
set margin [expr {round($::env(DECAP_MACRO_SIDE) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  dict for {y pieces} $rows {
    set below [expr {$y + $row_height <= [$box yMin] - $halo + 1 && $y >= [$box yMin] - $halo - $depth}]
    set above [expr {$y >= [$box yMax] + $halo - 1 && $y < [$box yMax] + $halo + $depth}]
    if {$below || $above} {
      fill_window macro $y [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    } elseif {$y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      fill_window macro $y [expr {[$box xMin] - $halo - $margin}] [expr {[$box xMin] - $halo}]
      fill_window macro $y [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $halo + $margin}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [dict create]
set area 0.0
dict for {name entry} $placed {
  lassign $entry kind master
  dict incr counts "$kind $master"
  set cell [$db findMaster $master]
  set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}
foreach key [lsort [dict keys $counts]] {
  utl::info FLW 975 "Decap by $key: [dict get $counts $key]"
}
utl::info FLW 976 [format "Placed %d decap cells (%.1f um2) beside %d clock cells, %d accumulator registers\
  and the macro edges." [dict size $placed] $area [llength $clock_cells] $accumulators]
