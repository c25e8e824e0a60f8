# ============================================================================
# spare_cells.tcl : spare-cell clusters on a lattice by region
# ============================================================================

# The clusters go in before global placement, fixed and dont_touch, so that
# the placer plans around them and no later step sizes, buffers, moves or
# removes them. A metal-only ECO takes a spare by cutting its inputs from
# the cluster's tie nets.

# The flow sources hooks inside a procedure, so what the procedures below
# share is global.
global block db dbu core rows taken blocked row_height site_width cluster_width clusters row_cells tie_pins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------

set mix {}
set mix_file [open $::env(FLOW_DIR)/spare_mix.txt]
foreach line [split [read $mix_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set ties [dict create]
  foreach pair [lrange $line 2 end] {
    lassign [split $pair =] pin tie
    dict set ties $pin $tie
  }
  set master [$db findMaster [lindex $line 1]]
  if {$master eq "NULL"} {
    utl::error FLW 970 "Spare master [lindex $line 1] is not in the libraries."
  }
  lappend mix [list [lindex $line 0] $master $ties]
}
close $mix_file
set tie_masters [dict create hi [$db findMaster TIEHIx1_ASAP7_75t_R] lo [$db findMaster TIELOx1_ASAP7_75t_R]]
set tie_pins [dict create hi H lo L]

# Two rows, widest cells first, each on the shorter row
set members [list [list tiehi [dict get $tie_masters hi] {}] [list tielo [dict get $tie_masters lo] {}] {*}$mix]
set members [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members]
set row_cells {{} {}}
set row_widths {0 0}
foreach member $members {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $member]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $member 1] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The update engine, the register file and the egress are placed in the
# centre band between the bank rows, and the bank wrappers in the pin
# channels between the macros of each pair. Functional changes are likeliest
# there, so their lattice is denser than over the lanes.
set power_banks {}
set sinr_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend power_banks [$inst getBBox] }
    fakeram_256x64  { lappend sinr_banks [$inst getBBox] }
  }
}
set spine [expr {round(12.0 * $dbu)}]
set band_west [expr {[tcl::mathfunc::min {*}[lmap box [concat $power_banks $sinr_banks] { $box xMin }]] - $spine}]
set band_south [tcl::mathfunc::max {*}[lmap box $sinr_banks { $box yMax }]]
set band_north [tcl::mathfunc::min {*}[lmap box $power_banks { $box yMin }]]
set dense_boxes [list [list $band_west $band_south [$core xMax] $band_north]]
foreach bank_row [list $power_banks $sinr_banks] {
  set boxes [lsort -integer -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $bank_row]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    if {[$east xMin] - [$west xMax] > 4 * $dbu} {
      lappend dense_boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
  }
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Row pieces by height, and what already stands on them (taps). Rows are cut
# round the macros with their halos and under hard blockages; soft ones are
# kept free of spares as well.
set row_height 0
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict for {y pieces} $rows {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# A lattice point counts where it stands on a row and off every blockage.
proc site_open {x y} {
  set row_y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
  if {![dict exists $::rows $row_y] || [in_boxes $x $y $::blocked]} { return 0 }
  foreach piece [dict get $::rows $row_y] {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} { return 1 }
  }
  return 0
}

proc span_free {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  set inside 0
  foreach piece [dict get $::rows $y] {
    if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
  }
  return 1
}

# Lower-left corner of the free two-row spot nearest to a point, or nothing
proc nearest_spot {x y} {
  set best ""
  set best_cost inf
  set origin_y [$::core yMin]
  set base [expr {$origin_y + (($y - $origin_y) / $::row_height) * $::row_height}]
  for {set step 0} {$step < 60} {incr step} {
    foreach row_y [list [expr {$base - $step * $::row_height}] [expr {$base + ($step + 1) * $::row_height}]] {
      set dy [expr {abs($row_y + $::row_height - $y)}]
      if {$dy >= $best_cost} continue
      set start [expr {[$::core xMin] + (($x - $::cluster_width / 2 - [$::core xMin]) / $::site_width) * $::site_width}]
      for {set shift 0} {$shift * $::site_width + $dy < $best_cost} {incr shift} {
        foreach left [list [expr {$start - $shift * $::site_width}] [expr {$start + $shift * $::site_width}]] {
          set right [expr {$left + $::cluster_width}]
          if {[span_free $row_y $left $right] && [span_free [expr {$row_y + $::row_height}] $left $right]} {
            set best [list $left $row_y]
            set best_cost [expr {$shift * $::site_width + $dy}]
          }
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clusters {}
proc place_cluster {left bottom} {
  set block [ord::get_db_block]
  set name [format "spare_c%02d" [llength $::clusters]]
  set nets [dict create]
  foreach kind {hi lo} {
    set net [odb::dbNet_create $block ${name}_$kind]
    $net setSigType SIGNAL
    dict set nets $kind $net
  }
  set insts {}
  set x0 inf
  set x1 -inf
  foreach row {0 1} {
    set y [expr {$bottom + $row * $::row_height}]
    set orient [lindex [lindex [dict get $::rows $y] 0] 2]
    set x $left
    foreach member [lindex $::row_cells $row] {
      lassign $member cell master ties
      set inst [odb::dbInst_create $block $master ${name}_$cell]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      if {$cell in {tiehi tielo}} {
        set kind [string range $cell 3 end]
        [$inst findITerm [dict get $::tie_pins $kind]] connect [dict get $nets $kind]
      }
      dict for {pin kind} $ties {
        [$inst findITerm $pin] connect [dict get $nets $kind]
      }
      set width [$master getWidth]
      take $y $x [expr {$x + $width}]
      set centre [expr {$x + $width / 2}]
      set x0 [expr {min($x0, $centre)}]
      set x1 [expr {max($x1, $centre)}]
      incr x $width
    }
  }

  # Connections are refused once an object is dont_touch.
  foreach object [concat $insts [dict values $nets]] {
    $object setDoNotTouch 1
  }
  set half [expr {$::row_height / 2}]
  lappend ::clusters [list $x0 [expr {$bottom + $half}] $x1 [expr {$bottom + $::row_height + $half}]]
}

# Farthest cell of a cluster from a point, Manhattan
proc reach {cluster x y} {
  lassign $cluster x0 y0 x1 y1
  expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}
}

# Lattices
# A checkerboard of pitch p leaves no point farther than p from a lattice
# point. Pitch 20 um over the lanes and 12 um in the dense regions keep every
# site within the 25 um reach with the cluster's own extent and the shift to
# a free spot.
set coarse_pitch [expr {round(20.0 * $dbu)}]
set dense_pitch [expr {round(12.0 * $dbu)}]
set lattice_clusters [dict create coarse 0 dense 0]
foreach {kind pitch} [list coarse $coarse_pitch dense $dense_pitch] {
  set column 0
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      set dense [in_boxes $x $y $dense_boxes]
      if {($column + $line) % 2 == 0 && $dense == ($kind eq "dense") && [site_open $x $y]} {
        set spot [nearest_spot $x $y]
        if {$spot ne ""} {
          place_cluster {*}$spot
          dict incr lattice_clusters $kind
        }
      }
      incr line
    }
    incr column
  }
}

# Reach
# Every fourth row is sampled each micron. Where a sample lies beyond the
# reach, with 2 um kept for the rows between the samples, a cluster goes to
# the free spot nearest to it.
set reach_limit [expr {23.0 * $dbu}]
set added 0
set worst 0
foreach y [lsort -integer [dict keys $rows]] {
  if {(($y - [$core yMin]) / $row_height) % 4 != 0} continue
  set sample_y [expr {$y + $row_height / 2}]
  foreach piece [dict get $rows $y] {
    for {set x [lindex $piece 0]} {$x <= [lindex $piece 1]} {incr x $dbu} {
      set nearest inf
      foreach cluster $clusters {
        set nearest [expr {min($nearest, [reach $cluster $x $sample_y])}]
        if {$nearest <= $reach_limit} break
      }
      if {$nearest > $reach_limit} {
        set spot [nearest_spot $x $sample_y]
        if {$spot eq ""} {
          utl::error FLW 971 "No free spot for a spare cluster near ([expr {$x / $dbu}], [expr {$sample_y / $dbu}]) um."
        }
        place_cluster {*}$spot
        incr added
        set nearest [reach [lindex $clusters end] $x $sample_y]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
}

set cells [expr {[llength $clusters] * [llength $mix]}]
utl::info FLW 972 [format "Placed %d spare clusters (%d dense, %d coarse, %d for reach) of %d cells and\
  two ties each, %d cells in all; farthest sampled site %.1f um from a whole cluster." \
  [llength $clusters] [dict get $lattice_clusters dense] [dict get $lattice_clusters coarse] $added \
  [llength $mix] $cells [expr {$worst / double($dbu)}]]
